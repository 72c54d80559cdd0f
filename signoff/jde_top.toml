include = "signoff/jde_top.limits.toml"
design = "designs/jde_top.json"
patience = 4

[files]
synth = "build/jde_top/results/asap7/jde_top/base/1_2_yosys.v"
odb = "build/jde_top/results/asap7/jde_top/base/6_final.odb"
gds = "build/jde_top/results/asap7/jde_top/base/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

# supply feed points at the bump sites, 50 um apart for each rail and one more over every memory group,
# printed by scripts/bump_sites.tcl from the floorplan (make bump-sites)
[power]
sources.VDD = [["M9", 259.279, 39.000], ["M9", 259.279, 112.656], ["M9", 259.279, 186.312], ["M9", 259.279, 259.968], ["M9", 259.279, 333.624], ["M9", 32.681, 25.000], ["M9", 82.681, 25.000], ["M9", 132.681, 25.000], ["M9", 182.681, 25.000], ["M9", 232.681, 25.000], ["M9", 282.681, 25.000], ["M9", 32.681, 75.000], ["M9", 82.681, 75.000], ["M9", 132.681, 75.000], ["M9", 182.681, 75.000], ["M9", 232.681, 75.000], ["M9", 282.681, 75.000], ["M9", 32.681, 125.000], ["M9", 82.681, 125.000], ["M9", 132.681, 125.000], ["M9", 182.681, 125.000], ["M9", 232.681, 125.000], ["M9", 282.681, 125.000], ["M9", 32.681, 175.000], ["M9", 82.681, 175.000], ["M9", 132.681, 175.000], ["M9", 182.681, 175.000], ["M9", 232.681, 175.000], ["M9", 282.681, 175.000], ["M9", 32.681, 225.000], ["M9", 82.681, 225.000], ["M9", 132.681, 225.000], ["M9", 182.681, 225.000], ["M9", 232.681, 225.000], ["M9", 282.681, 225.000], ["M9", 32.681, 275.000], ["M9", 82.681, 275.000], ["M9", 132.681, 275.000], ["M9", 182.681, 275.000], ["M9", 232.681, 275.000], ["M9", 282.681, 275.000], ["M9", 32.681, 325.000], ["M9", 82.681, 325.000], ["M9", 132.681, 325.000], ["M9", 182.681, 325.000], ["M9", 232.681, 325.000], ["M9", 282.681, 325.000], ["M9", 32.681, 375.000], ["M9", 82.681, 375.000], ["M9", 132.681, 375.000], ["M9", 182.681, 375.000], ["M9", 232.681, 375.000], ["M9", 282.681, 375.000]]
sources.VSS = [["M9", 280.281, 39.000], ["M9", 280.281, 112.656], ["M9", 280.281, 186.312], ["M9", 280.281, 259.968], ["M9", 280.281, 333.624], ["M9", 55.281, 25.000], ["M9", 105.281, 25.000], ["M9", 155.281, 25.000], ["M9", 205.281, 25.000], ["M9", 255.281, 25.000], ["M9", 281.879, 25.000], ["M9", 55.281, 75.000], ["M9", 105.281, 75.000], ["M9", 155.281, 75.000], ["M9", 205.281, 75.000], ["M9", 255.281, 75.000], ["M9", 281.879, 75.000], ["M9", 55.281, 125.000], ["M9", 105.281, 125.000], ["M9", 155.281, 125.000], ["M9", 205.281, 125.000], ["M9", 255.281, 125.000], ["M9", 281.879, 125.000], ["M9", 55.281, 175.000], ["M9", 105.281, 175.000], ["M9", 155.281, 175.000], ["M9", 205.281, 175.000], ["M9", 255.281, 175.000], ["M9", 281.879, 175.000], ["M9", 55.281, 225.000], ["M9", 105.281, 225.000], ["M9", 155.281, 225.000], ["M9", 205.281, 225.000], ["M9", 255.281, 225.000], ["M9", 281.879, 225.000], ["M9", 55.281, 275.000], ["M9", 105.281, 275.000], ["M9", 155.281, 275.000], ["M9", 205.281, 275.000], ["M9", 255.281, 275.000], ["M9", 281.879, 275.000], ["M9", 55.281, 325.000], ["M9", 105.281, 325.000], ["M9", 155.281, 325.000], ["M9", 205.281, 325.000], ["M9", 255.281, 325.000], ["M9", 281.879, 325.000], ["M9", 55.281, 375.000], ["M9", 105.281, 375.000], ["M9", 155.281, 375.000], ["M9", 205.281, 375.000], ["M9", 255.281, 375.000], ["M9", 281.879, 375.000]]

[[mode]]
name = "func"
sdc = ["constraints/jde_top_func.sdc", "constraints/jde_top.sdc", "constraints/jde_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jde_top_shift.sdc", "constraints/jde_top.sdc", "constraints/jde_top_scan.sdc"]

[[macro]]
name = "jde_lane"
lef = "build/jde_lane/results/asap7/jde_lane/views/jde_lane.lef"
gds = "build/jde_lane/results/asap7/jde_lane/base/6_final.gds"
lib = { slow = "build/jde_lane/results/asap7/jde_lane/views/jde_lane_slow.lib", typical = "build/jde_lane/results/asap7/jde_lane/views/jde_lane_typical.lib", fast = "build/jde_lane/results/asap7/jde_lane/views/jde_lane_fast.lib" }

# drivers and loads of the chip around the block
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# scan chains, strobed at the pins by the tester
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.3]

# in shift the tester clocks every functional port on scan_clk, at the functional budgets
[[timing.port]]
name = "adc_data_*"
modes = ["shift"]
input_ns = [0.060, 0.450]

[[timing.port]]
name = "tie_*"
modes = ["shift"]
output_ns = [0.040, 0.500]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 1.6]
output_ns = [0.0, 1.6]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and in the RTL scan_out comes straight from the lanes"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain passes from a lane to the top, and from the top's core_clk branch to its ctl_clk branch"
