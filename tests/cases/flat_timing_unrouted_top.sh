#!/bin/sh
# flat timing of the top's CI netlist, which has neither placement nor parasitics, with a placed lane
set -eu
cd "$(dirname "$0")/../.."
lane=build/jde_lane/results/asap7/jde_lane/cases_flat_timing_placed_lane
export TOP_NETLIST=build/jde_top/results/asap7/jde_top/ci/1_2_yosys.v
export TOP_SPEF=build/jde_top/results/asap7/jde_top/ci/jde_top_%s.spef
export LANE_NETLIST=$lane/jde_lane.v
export LANE_SPEF=$lane/jde_lane_%s.spef
exec scripts/flat_timing.sh
