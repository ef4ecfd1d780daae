include = "signoff/rwv_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/synth.v"
def = "build/top/results/ihp-sg13g2/rwv_top/base/6_final.def"
gds = "build/top/results/ihp-sg13g2/rwv_top/base/6_final.gds"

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
gds = "build/part/results/ihp-sg13g2/rwv_part/base/6_final.gds"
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
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# Scan flops are swapped in after the floorplan and their chains stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added in the layout, with scan_en low in functional mode"
