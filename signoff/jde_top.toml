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
sources.VDD = [["M9", 259.279, 45.720], ["M9", 259.279, 120.504], ["M9", 259.279, 195.552], ["M9", 259.279, 270.624], ["M9", 259.279, 345.672], ["M9", 32.681, 25.000], ["M9", 82.681, 25.000], ["M9", 132.681, 25.000], ["M9", 182.681, 25.000], ["M9", 232.681, 25.000], ["M9", 282.681, 25.000], ["M9", 332.681, 25.000], ["M9", 32.681, 75.000], ["M9", 82.681, 75.000], ["M9", 132.681, 75.000], ["M9", 182.681, 75.000], ["M9", 232.681, 75.000], ["M9", 282.681, 75.000], ["M9", 332.681, 75.000], ["M9", 32.681, 125.000], ["M9", 82.681, 125.000], ["M9", 132.681, 125.000], ["M9", 182.681, 125.000], ["M9", 232.681, 125.000], ["M9", 282.681, 125.000], ["M9", 332.681, 125.000], ["M9", 32.681, 175.000], ["M9", 82.681, 175.000], ["M9", 132.681, 175.000], ["M9", 182.681, 175.000], ["M9", 232.681, 175.000], ["M9", 282.681, 175.000], ["M9", 332.681, 175.000], ["M9", 32.681, 225.000], ["M9", 82.681, 225.000], ["M9", 132.681, 225.000], ["M9", 182.681, 225.000], ["M9", 232.681, 225.000], ["M9", 282.681, 225.000], ["M9", 332.681, 225.000], ["M9", 32.681, 275.000], ["M9", 82.681, 275.000], ["M9", 132.681, 275.000], ["M9", 182.681, 275.000], ["M9", 232.681, 275.000], ["M9", 282.681, 275.000], ["M9", 332.681, 275.000], ["M9", 32.681, 325.000], ["M9", 82.681, 325.000], ["M9", 132.681, 325.000], ["M9", 182.681, 325.000], ["M9", 232.681, 325.000], ["M9", 282.681, 325.000], ["M9", 332.681, 325.000], ["M9", 32.681, 375.000], ["M9", 82.681, 375.000], ["M9", 132.681, 375.000], ["M9", 182.681, 375.000], ["M9", 232.681, 375.000], ["M9", 282.681, 375.000], ["M9", 332.681, 375.000]]
sources.VSS = [["M9", 280.281, 45.720], ["M9", 280.281, 120.504], ["M9", 280.281, 195.552], ["M9", 280.281, 270.624], ["M9", 280.281, 345.672], ["M9", 55.281, 25.000], ["M9", 105.281, 25.000], ["M9", 155.281, 25.000], ["M9", 205.281, 25.000], ["M9", 255.281, 25.000], ["M9", 305.281, 25.000], ["M9", 355.281, 25.000], ["M9", 55.281, 75.000], ["M9", 105.281, 75.000], ["M9", 155.281, 75.000], ["M9", 205.281, 75.000], ["M9", 255.281, 75.000], ["M9", 305.281, 75.000], ["M9", 355.281, 75.000], ["M9", 55.281, 125.000], ["M9", 105.281, 125.000], ["M9", 155.281, 125.000], ["M9", 205.281, 125.000], ["M9", 255.281, 125.000], ["M9", 305.281, 125.000], ["M9", 355.281, 125.000], ["M9", 55.281, 175.000], ["M9", 105.281, 175.000], ["M9", 155.281, 175.000], ["M9", 205.281, 175.000], ["M9", 255.281, 175.000], ["M9", 305.281, 175.000], ["M9", 355.281, 175.000], ["M9", 55.281, 225.000], ["M9", 105.281, 225.000], ["M9", 155.281, 225.000], ["M9", 205.281, 225.000], ["M9", 255.281, 225.000], ["M9", 305.281, 225.000], ["M9", 355.281, 225.000], ["M9", 55.281, 275.000], ["M9", 105.281, 275.000], ["M9", 155.281, 275.000], ["M9", 205.281, 275.000], ["M9", 255.281, 275.000], ["M9", 305.281, 275.000], ["M9", 355.281, 275.000], ["M9", 55.281, 325.000], ["M9", 105.281, 325.000], ["M9", 155.281, 325.000], ["M9", 205.281, 325.000], ["M9", 255.281, 325.000], ["M9", 305.281, 325.000], ["M9", 355.281, 325.000], ["M9", 55.281, 375.000], ["M9", 105.281, 375.000], ["M9", 155.281, 375.000], ["M9", 205.281, 375.000], ["M9", 255.281, 375.000], ["M9", 305.281, 375.000], ["M9", 355.281, 375.000]]

[[mode]]
name = "func"
sdc = ["constraints/jde_top_func.sdc", "constraints/jde_top.sdc", "constraints/jde_top_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jde_top_shift.sdc", "constraints/jde_top.sdc", "constraints/jde_top_scan.sdc"]

[[macro]]
name = "jde_lane"
lef = "build/jde_lane/results/asap7/jde_lane/views/jde_lane.lef"
gds = "build/jde_lane/results/asap7/jde_lane/views/jde_lane.gds"
lib = { slow = "build/jde_lane/results/asap7/jde_lane/views/jde_lane_slow.lib", typical = "build/jde_lane/results/asap7/jde_lane/views/jde_lane_typical.lib", fast = "build/jde_lane/results/asap7/jde_lane/views/jde_lane_fast.lib" }

# in shift the functional clocks still reach the pins and the lanes' clock muxes, which pass scan_clk
# alone, so they keep their functional periods and uncertainty there
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ctl_clk"
modes = ["shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "adc_clk_*"
modes = ["shift"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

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
hold = { scan_en = 0, "u_lane_*/scan_in" = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and in the RTL scan_out comes straight from the lanes. each chain now enters its lane through a lockup latch, so the lane's scan_in no longer follows the port. the lane's RTL leaves scan_in unread, and the lane's own equivalence check proves that its netlist ignores scan_in while scan_en is low, so the lanes' scan inputs are held here"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain passes from a lane to the top, and from the top's core_clk branch to its ctl_clk branch"

# crossings
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "the core and link resets are asynchronous at the pins and reach each clock only through a two-stage reset synchronizer, which passes assertion and release alike"

[[crossing]]
scheme = "other"
from = ["adc_rst_n"]
to = ["u_lane_*.adc_rst_n"]
modes = ["func"]
reason = "the adc reset is asynchronous at the pin and enters each lane only at the lane's adc reset synchronizer, which the lane's own crossings check judges"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_port.u_reset_control.core_hold", "u_link_port.u_reset_control.ctl_hold"]
reason = "each side's hold is a register of its own clock and reaches the other side through a two-stage synchronizer, and a side clears its fifo state only while both holds are seen"

[[crossing]]
scheme = "synchroniser"
from = ["u_link_port.u_*_fifo.write_gray", "u_link_port.u_*_fifo.read_gray", "u_link_port.u_*_fifo.write_pointer[3]"]
reason = "link fifo pointers cross in Gray code, one two-stage synchronizer a bit, and synthesis keeps the write pointer's top bit, which equals the Gray top bit, in place of that Gray register"

[[crossing]]
scheme = "qualified"
from = ["u_link_port.u_*_fifo.gen_entry[*].entry_word"]
to = ["u_link_port.u_*_fifo.read_data"]
reason = "a fifo word is written on the edge that advances the Gray write pointer, and the read register loads it only once that pointer has passed the synchronizer, through the clock gate of the read register and the read pointer's select"

[[crossing]]
scheme = "other"
from = ["u_link_port.u_rx_fifo.gen_entry[*].entry_word"]
to = ["scan_out"]
modes = ["func"]
reason = "a scan chain ends on a link fifo word, and scan_out carries chain data only, which the tester reads in shift, where every register runs on scan_clk"
