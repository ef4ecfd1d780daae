include = "signoff/rwv_part.limits.toml"
design = "designs/rwv_part.json"

[files]
synth = "build/part/synth.v"
def = "build/part/results/ihp-sg13g2/rwv_part/eco/6_final.def"
gds = "build/part/results/ihp-sg13g2/rwv_part/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rwv_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rwv_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

# The history memory is not in the partition, but the top's bench, which tests the partition where it stands, needs its model
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets of the partition, from the wire lengths of the top floorplan (specification, Floorplan)
[[timing.port]]
name = ["smp_*"]
input_ns = [0.0, 1.5]

[[timing.port]]
name = ["kb_*", "trk_*", "flush"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = ["cfg_*"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["reg_req", "reg_addr*", "rec_ready", "rst_n"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
input_ns = [0.0, 3.5]

[[timing.port]]
name = ["rec_data*", "rec_valid", "reg_rdata*", "reg_ack", "lost*", "idle", "scan_out*"]
output_ns = [0.0, 3.5]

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

# Inputs of the fixed port list that the partition has no use for
[[allow]]
what = "unread_input"
names = ["scan_mode", "reg_addr[11]"]
reason = "the partition's reset is synchronized in the top, so no reset bypass reads scan_mode here; its register addresses end at 0x7FF, so reg_master never sets reg_addr[11]"
