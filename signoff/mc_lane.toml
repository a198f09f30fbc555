include = "signoff/mc_lane.limits.toml"
design = "designs/mc_lane.json"

[files]
synth = "build/mc_lane/synth/synth.v"
def = "build/mc_lane/final.def"
gds = "build/mc_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/mc_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mc_lane.sdc"]

[[timing.port]]
name = ["blk_*", "rsd_*", "fill_*", "miss_*", "pix_*", "scan_in*", "scan_out*"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["rst_n", "scan_en"]
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top counts each lane at this run's power, so it must be the subsystem's workload
[power]
workload = "test=workload"

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mc_lane.lef"
built = "build/handoff/lef/mc_lane.lef"

[[rebuilt]]
committed = "views/mc_lane_*.lib"
built = "build/handoff/liberty/mc_lane_*.lib"
