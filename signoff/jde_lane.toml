include = "signoff/jde_lane.limits.toml"
design = "designs/jde_lane.json"
patience = 2

# adc_clk is frequency-locked to core_clk at a fixed bring-up phase and is timed as synchronous
related_clocks = [["adc_clk", "core_clk"]]

# the routed lane's flow variant (base, eco to eco5), as LANE_FINAL_VARIANT in the flow
[vars]
variant = "base"

[files]
synth = "build/jde_lane/results/asap7/jde_lane/base/1_2_yosys.v"
odb = "build/jde_lane/results/asap7/jde_lane/$variant/6_final.odb"
gds = "build/jde_lane/results/asap7/jde_lane/$variant/6_final.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["model/fakeregfile_32x46.sv"]

# port budgets of the lane, from the top's registers beside its east edge
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

[[timing.port]]
name = "adc_data*"
modes = ["func"]
input_ns = [0.06, 0.45]
against = "pin"

# in shift the samples count from scan_clk's mean arrival, like every other port
[[timing.port]]
name = "adc_data*"
modes = ["shift"]
input_ns = [0.04, 0.47]

[[timing.port]]
name = "ctx_in_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "phase_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "bin_grant_*"
input_ns = [0.0, 0.20]

[[timing.port]]
name = "cfg_*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "frame_valid"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "core_reset"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 0.25]

[[timing.port]]
name = "scan_out*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "rec_records*"
output_ns = [0.0, 0.3]

[[timing.port]]
name = "bin_data_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "stat_*"
output_ns = [0.0, 0.4]

[[timing.port]]
name = "ctx_out_*"
output_ns = [0.0, 0.5]

[[timing.port]]
name = "pd_value*"
output_ns = [0.0, 0.6]

[[timing.port]]
name = "bin_req_*"
output_ns = [0.0, 0.6]

[[mode]]
name = "func"
sdc = ["constraints/jde_lane_func.sdc", "constraints/jde_lane.sdc", "constraints/jde_lane_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/jde_lane_shift.sdc", "constraints/jde_lane.sdc", "constraints/jde_lane_scan.sdc"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the RTL leaves scan_in unread and scan_out low"

[[allow]]
what = "latch"
names = ["scan_chain_*_lockup_*"]
reason = "lockup latches where a scan chain passes from the adc_clk branch to the core_clk branch"

# crossings
[[crossing]]
scheme = "reset"
from = ["adc_rst_n"]
modes = ["func"]
reason = "the adc reset is asynchronous at the pin and is asserted and released through the adc reset synchronizer"
