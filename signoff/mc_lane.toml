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

# PORT BUDGETS
# The lane budgets of the specification (Lane budgets), as constraints/mc_lane_budgets.tcl sets them.
[[timing.port]]
name = ["blk_valid", "blk_ready"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 6.4]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "blk_data*"
input_ns = [0.0, 5.8]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["rsd_valid", "rsd_ready"]
input_ns = [0.0, 3.1]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rsd_data*"
input_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["fill_valid", "fill_pic", "fill_beat", "fill_entry*"]
input_ns = [0.0, 4.8]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "fill_data*"
input_ns = [0.0, 5.8]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "fill_credit*"
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["miss_ready", "miss_valid"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "miss_data*"
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["pix_ready", "pix_valid"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "pix_data*"
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 3.8]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 2.3]
output_ns = [0.0, 5.9]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "clk"
driver = "sg13g2_buf_8"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

# IDLE GATE
# The idle gate's testbench at the ports alone: the reference lane and the
# bound checks reach inside the lane, whose netlists and mutants keep only its
# ports. make idle-bench runs the whole bench.
[[extra_bench]]
top = "idle_lane_tb"
files = ["tb/lane_ref.sv", "tests/idle/idle_lane_tb.sv"]
defines = ["PORTS_ONLY"]
plusargs = ["+test=reset_idle", "+test=one_block", "+test=stretches", "+test=paced"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The top counts each lane at this run's power, so it must be the subsystem's
# workload: all of it as lane 0 takes it, at the operating point of one
# macroblock every 540 cycles, measured from the first block descriptor taken
# to the last pixel word taken. `-D workload="+test=workload"` gives the
# throughput workload.
[vars]
workload = "+test=workload +case=lane_workload_paced"

[power]
workload = "$workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Lane power on the lane bench's paced run after clock gating
[[goal]]
figure = "power_mw"
max = 17

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/mc_lane.lef"
built = "build/handoff/lef/mc_lane.lef"

[[rebuilt]]
committed = "views/mc_lane_*.lib"
built = "build/handoff/liberty/mc_lane_*.lib"
