#!/bin/sh
# lockstep check of the lane queue's second-record age (runs/queue_age.rst): builds the testbench
# with tests/cases/queue_age_check.sv bound into every queue, runs the bench's seven runs and fails
# unless each passes, each of the eight queues reports, some pops were compared and none differed.
# QUEUE_AGE_FLIP=1 adds +queue_age_check_flip to every run, which must make it fail.
set -e
out=${QUEUE_AGE_OUT:-build/queue_age_check}
jobs=${QUEUE_AGE_JOBS:-2}
rtl=$($PYTHON_EXE -c "import json; print(' '.join(json.load(open('designs/jde_top.json'))['files']))")
mkdir -p $out
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -j $jobs --Mdir $out/obj --top-module jde_tb -o bench \
  --x-initial unique --x-assign unique -Itb -Imodel -Irtl \
  tb/four_state/ICGx1_ASAP7_75t_L.sv model/fakeregfile_32x46.sv $rtl \
  model/jde_model_pkg.sv tb/jde_signal_pkg.sv tb/jde_tb.sv tests/cases/queue_age_check.sv \
  > $out/build.log 2>&1 || { tail -20 $out/build.log; echo "QUEUE AGE CHECK FAIL: build"; exit 1; }

flip=""
if [ "${QUEUE_AGE_FLIP:-0}" = 1 ]; then
  flip="+queue_age_check_flip"
fi

status=0
run=0
for args in "+test=workload" "+test=slow_rate" "+test=cdr_step" "+test=bin_path" "+test=link" \
            "+test=resets" "+test=reset_min +ctl_ns=4.013 +verilator+rand+reset+2"; do
  run=$((run + 1))
  log=$out/run_$run.log
  $out/obj/bench +verilator+seed+1 $args $flip > $log 2>&1 || true
  reports=$(grep -c "^QUEUE AGE CHECK compared" $log || true)
  compared=$(awk '/^QUEUE AGE CHECK compared/ {sum += $5} END {print sum + 0}' $log)
  differed=$(awk '/^QUEUE AGE CHECK compared/ {sum += $7} END {print sum + 0}' $log)
  passed=$(grep -c "^BENCH PASS" $log || true)
  echo "$args: bench pass $passed, queues $reports, compared $compared, differed $differed"
  grep "QUEUE AGE CHECK mismatch" $log | head -3
  if [ "$passed" != 1 ] || [ "$reports" != 8 ] || [ "$compared" = 0 ] || [ "$differed" != 0 ]; then
    status=1
  fi
done

if [ $status = 0 ]; then
  echo "QUEUE AGE CHECK PASS"
else
  echo "QUEUE AGE CHECK FAIL"
fi
exit $status
