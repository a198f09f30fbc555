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

# The lane is tested where it stands, in the top's bench, which also needs
# the top's memories and the PLL's model.
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "mc_pll"
lef = "views/mc_pll.lef"
lib = { slow = "views/mc_pll_slow.lib", typical = "views/mc_pll_typ.lib", fast = "views/mc_pll_fast.lib" }
model = ["tb/mc_pll_model.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
