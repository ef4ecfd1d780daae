include = "signoff/rwv_top.limits.toml"
design = "designs/rwv_top_eco.json"

[files]
synth = "build/eco/synth/synth.v"
def = "build/top/results/ihp-sg13g2/rwv_top/function/6_final.def"
gds = "build/top/results/ihp-sg13g2/rwv_top/function/6_final.gds"

# Release 1.1's final routed top, after its clock and load ECO. The rewrite count adds cells and nets,
# and the ECO keeps every cell of 1.1 in its place.
[frozen]
start = "build/top/results/ihp-sg13g2/rwv_top/eco/6_final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
reason = """The ECO adds the rewrite count's cells and leaves every start cell in its place, but for the
exceptions listed: the new flops and their own leaf buffers join the ungated clock tree, the base's
clock rounds resized tree cells where the ECO's wiring had made a region late, and the gates of the old
read-data cones, which the copied cones replace, are removed."""
# Written by flow/eco/frozen_exceptions.py from the ECO stage's lists
except = [
  # leaf buffers of the new flops, and the new flops as clock sinks
  'eco_clock_leaf_0',
  'eco_clock_leaf_1',
  'eco_clock_leaf_2',
  'u_rec_merge.flagged_taken$_DFF_PP0_',
  'u_rec_merge.flagged_total\[0\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[10\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[11\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[12\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[13\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[14\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[15\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[1\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[2\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[3\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[4\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[5\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[6\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[7\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[8\]$_DFF_PP0_',
  'u_rec_merge.flagged_total\[9\]$_DFF_PP0_',
  # tree cells that the clock rounds changed, moved or put in
  'clock_pad24860',
  'clock_part0_1',
  'clock_part1_1',
  'clock_part1_2',
  'clock_part2_1',
  # gates of the old cones that nothing reads after the patch, removed
  '_33976_',
  '_37714_',
  '_37716_',
  '_37717_',
  '_37718_',
  '_37719_',
  '_37720_',
  '_37721_',
  '_37722_',
  '_37723_',
  '_37724_',
  '_37725_',
  '_37726_',
  '_37727_',
  '_37728_',
  '_37729_',
  '_37730_',
  '_37731_',
  '_37732_',
  '_37733_',
  '_37739_',
  '_37740_',
  '_37742_',
  '_37746_',
  '_37752_',
  '_37753_',
  '_37754_',
  '_37756_',
  '_37759_',
  '_37760_',
  '_37761_',
  '_37762_',
  '_37763_',
  '_37764_',
  '_37765_',
  '_37766_',
  '_37767_',
  '_37768_',
  '_37770_',
  '_37771_',
  '_37772_',
  '_37773_',
  '_37774_',
  '_37775_',
  '_37776_',
  '_37777_',
  '_37778_',
  '_37779_',
  '_37780_',
  '_37781_',
  '_37786_',
  '_37787_',
  '_37789_',
  '_37790_',
  '_37791_',
  '_37792_',
  '_37793_',
  '_37794_',
  '_37796_',
  '_37797_',
  '_37799_',
  '_37800_',
  '_37801_',
  '_37802_',
  '_37803_',
  '_37804_',
  '_37806_',
  '_37807_',
  '_37808_',
  '_37809_',
  '_37810_',
  '_37811_',
  '_37812_',
  '_37813_',
  '_37815_',
  '_37816_',
  '_37817_',
  '_37818_',
  '_37819_',
  '_37820_',
  '_37821_',
  '_37822_',
  '_37823_',
  '_37824_',
  '_37825_',
  '_37826_',
  '_37827_',
  '_37828_',
  '_37829_',
  '_37830_',
  'fanout23414',
  'hold24584',
  'hold25053',
  'hold25083',
  'hold25088',
  'hold25119',
  'hold25219',
  'hold25220',
  'hold25221',
  'hold25250',
  'hold25271',
  'hold25304',
  'hold25320',
  'hold25336',
  'hold25406',
  'hold25407',
  'hold25412',
  'hold25509',
  'hold25510',
  'hold25573',
  'load_slew15535',
  'load_slew15536',
  'load_slew15537',
  'load_slew15538',
  'load_slew15539',
  'load_slew15540',
  'load_slew15541',
  'load_slew15542',
  'load_slew15543',
  'load_slew15544',
  'load_slew15545',
  'load_slew15546',
  'load_slew15548',
  'load_slew15549',
  'rebuffer14052',
  'rebuffer14551',
  'rebuffer17172',
  'rebuffer17173',
  'rebuffer18187',
  'rebuffer18207',
  'rebuffer18210',
  'rebuffer18212',
  'rebuffer18214',
  'rebuffer23626',
  'rebuffer2746',
  'rebuffer2747',
  'rebuffer2748',
  'rebuffer2749',
  'rebuffer6815',
  'rebuffer6816',
  'rebuffer8217',
  'rebuffer8503',
  'rebuffer8504',
  'rebuffer8505',
  'rebuffer8769',
  'rebuffer8770',
  'rebuffer8772',
  'rebuffer8774',
  'rebuffer8775',
  'rebuffer8776',
  'rebuffer8777',
  'rebuffer8778',
  'rebuffer8779',
  'rebuffer8851',
  'rebuffer8852',
  'rebuffer9026',
  'remap17483',
  'remap17484',
  'remap17485',
  'remap17515',
  'remap17541',
  'remap17542',
  'remap18302',
  'remap18326',
  'remap18327',
  'remap18330',
  'remap18341',
  'remap18342',
]

# The ECO's own bounds, set from the patch's synthesis before its first layout run: 17 new registers
# and 236 cells in their cones, and 115 cells of the old cones that nothing else reads. Each bound is
# twice that, for the layout's repair buffers and the two leaf buffers. Rerouted nets: some 500 new and
# touched nets, and the router also moves their neighbours (2,537 nets for 661 cells in 1.1's own ECO).
[[goal]]
figure = "cells_added"
max = 510

[[goal]]
figure = "cells_removed"
max = 230

[[goal]]
figure = "nets_rerouted"
max = 2000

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
