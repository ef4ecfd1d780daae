include = "signoff/rwv_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def"
gds = "build/top/results/ihp-sg13g2/rwv_top/eco/6_final.gds"

# The clock and load ECO on the routed top adds, removes and resizes buffers and delay cells only
[frozen]
start = "build/top/results/ihp-sg13g2/rwv_top/base/6_final.def"
keep = ["logic", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/rwv_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwv_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "rwv_part"
lef = "build/part/abstract/rwv_part.lef"
gds = "build/part/results/ihp-sg13g2/rwv_part/eco/6_final.gds"
lib = { slow = "build/part/abstract/rwv_part_slow.lib", typical = "build/part/abstract/rwv_part_typ.lib", fast = "build/part/abstract/rwv_part_fast.lib" }

# Ports that the specification's limits leave to the implementation
[[timing.port]]
name = ["grade_ready"]
input_ns = [0.0, 4.6]

[[timing.port]]
name = ["scan_in*"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["rst_core_n", "rst_ring_n"]
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flops are swapped in after the floorplan and their chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, with scan_en low in functional mode"

# Crossings between clk_ring and clk_core, all inside ring_node (the specification, Clocks and gating)
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.core_acknowledge", "u_ring_node.hs_request", "u_ring_node.snapshot_ask"]
reason = "the four-phase handshake of the configuration snapshot and of core reads: the request, the acknowledge and the core side's call for a snapshot each pass sync_2ff"

[[crossing]]
scheme = "reset"
from = ["u_ring_node.core_up", "u_ring_node.ring_up"]
reason = "each side's in-reset state passes sync_2ff to the other side, which then leaves its handshake"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.hold_*"]
reason = "the holding register is loaded before the request rises and has no reset; the clk_core shadow takes it only on the synchronized request, so it is stable whenever it is read"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.answer_rdata", "u_ring_node.answer_resp"]
reason = "a core read's data and response are held on the clk_core side until the ring side takes them on the synchronized acknowledge"

# The resets assert asynchronously and are released through rst_sync in their own domain
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_rst_core_sync.release_first", "u_rst_core_sync.release_second"]
reason = "the core reset port, released through rst_sync on clk_core"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_ring_n"]
to = ["u_rst_ring_sync.release_first", "u_rst_ring_sync.release_second"]
reason = "the ring reset port, released through rst_sync on clk_ring"
