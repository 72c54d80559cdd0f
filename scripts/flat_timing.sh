#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
root=$PWD
mkdir -p build/jde_lane build/flat_timing

# the standard cell views of each corner come from the lane's flow settings, and the memory from
# its run-time copy beside the top, so the lane is read from its netlist and never from a view
lane_flow="make --no-print-directory -s -C build/jde_lane -f $FLOW_HOME/Makefile DESIGN_CONFIG=$root/flow/jde_lane/config.mk WORK_HOME=$root/build/jde_lane"

failures=0
for corner in slow fast typical; do
  cells=$($lane_flow print-$(echo $corner | tr a-z A-Z)_LIB_FILES | sed 's/^[A-Z_]*: //')
  memory=build/jde_top/macros/fakeregfile_32x46_$corner.lib
  for mode in func shift; do
    log=build/flat_timing/$mode-$corner.log
    if ! FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_LIBS="$cells $memory" JDE_ROOT=$root \
        sta -no_init -no_splash -threads ${FLAT_THREADS:-2} -exit scripts/flat_timing.tcl > $log 2>&1; then
      failures=$((failures + 1))
    fi
    if ! grep -E "^(pass|FAIL) " $log; then
      tail -5 $log
      echo "FAIL  flat_timing $mode $corner: no result, see $log"
    fi
  done
done

[ $failures -eq 0 ]
