include = "signoff/ickworth_mc.limits.toml"
design = "design.json"
patience = 3

[vars]
workload = "+test=workload +mb_pace=540"

[files]
synth = "build/ickworth_mc/synth/synth.v"
def = "build/ickworth_mc/final.def"
gds = "build/ickworth_mc/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/ickworth_mc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ickworth_mc.sdc"]

[[timing.port]]
name = ["scan_in*", "scan_out*", "test_mode"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "scan_en"
input_ns = [0.0, 1.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["core_rst_n", "ring_rst_n", "ref_clk", "ring_clk", "clk_out"]
driver = "sg13g2_buf_2"
load_ff = 15

# Scan shift keeps the functional budgets, counted from ref_clk.
[[timing.port]]
name = "syn_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = "res_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["axr_*", "axw_*"]
modes = ["shift"]
input_ns = [0.0, 4.1]
output_ns = [0.0, 4.1]
driver = "sg13g2_buf_2"
load_ff = 15

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 15

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mc_pll"
lef = "views/mc_pll.lef"
lib = { slow = "views/mc_pll_slow.lib", typical = "views/mc_pll_typ.lib", fast = "views/mc_pll_fast.lib" }
model = ["tb/mc_pll_model.sv"]

[[macro]]
name = "mc_lane"
lef = "build/mc_lane/views/mc_lane.lef"
gds = "build/mc_lane/final.gds"
lib = { slow = "build/mc_lane/views/mc_lane_slow.lib", typical = "build/mc_lane/views/mc_lane_typ.lib", fast = "build/mc_lane/views/mc_lane_fast.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "lockup latches between each chain's ring segment and its core segment, open while the ring clock is low"

[[allow]]
what = "unread_input"
names = ["axr_rlast"]
reason = "every read burst is two beats, and the read master counts them itself"

[[allow]]
what = "constant_output"
names = ["axr_arlen*", "axr_arsize*", "axr_arburst*", "axw_awlen*", "axw_awsize*", "axw_awburst*", "axw_wstrb*"]
reason = "every burst is two aligned beats of 16 bytes, INCR, with all bytes written"

[[inserted]]
hold = { scan_en = 0, "u_lane*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement, each chain's top segment ending at a lane's scan input, which the lane reads only while scan_en is high"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_regs.start_req", "u_pic_ctrl.start_ack", "u_pic_ctrl.core_done", "u_pic_ctrl.core_axi_err", "u_clk_rst.lock_lost", "u_pll.LOCK"]
reason = "start request and acknowledge, status, the core's lost-lock flag and the PLL lock, each a level through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
reason = "the ring reset, released through its own synchronizer and with the core reset through the joint synchronizers"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "u_pll.LOCK"]
reason = "the core reset, released through its synchronizer, which a low LOCK also holds"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_regs.snap_w", "u_cfg_regs.snap_h", "u_cfg_regs.snap_ref", "u_cfg_regs.snap_bgin", "u_cfg_regs.snap_dec", "u_cfg_regs.snap_bgout"]
reason = "the start snapshot stays still from the start request to its acknowledge, and the core copies it on the synchronized request"

[[crossing]]
scheme = "static"
from = ["u_cfg_regs.pll_en", "u_cfg_regs.pll_div"]
to = ["u_pll.EN", "u_pll.DIVR", "u_pll.DIVF", "u_pll.DIVQ"]
reason = "the ring node writes the dividers only while EN is 0 and sets EN four ring cycles after them, so the PLL samples settled values"

# POWER
# The decoder's operating point, one macroblock every 540 cycles, measured
# from the first syntax word taken to the last write response, so that the
# ring programming before the traffic is left out. `-D workload="+test=workload"`
# gives the throughput workload.
[power]
workload = "$workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# Subsystem power at the operating point after clock gating (each lane copy
# counted at the lane's own run)
[[goal]]
figure = "power_mw"
max = 85

# HAND-OFF VIEWS
[[rebuilt]]
committed = "views/ickworth_mc.lef"
built = "build/handoff/lef/ickworth_mc.lef"

[[rebuilt]]
committed = "views/ickworth_mc_*.lib"
built = "build/handoff/liberty/ickworth_mc_*.lib"
