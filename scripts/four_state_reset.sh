#!/bin/sh
set -eu
cd "$(dirname "$0")/.."
work=build/four_state
rm -rf $work
mkdir -p $work/rtl

# icarus 13 reads no unpacked array parameter, no assignment of a whole unpacked array or sub-array,
# no write to a field of a struct held in an unpacked array and no enum assigned from a conditional
# without a cast, so a copy of the rtl gets the equivalent forms from the patch. a rejected hunk
# stops the check.
cp rtl/*.sv $work/rtl/
patch -s -d $work/rtl -p1 < tb/four_state/icarus_rtl.patch

sources="$work/rtl/jde_pkg.sv $(ls $work/rtl/*.sv | grep -v /jde_pkg.sv) model/fakeregfile_32x46.sv"
if ! iverilog -g2012 -s four_state_tb -o $work/four_state.vvp $sources tb/four_state/*.sv > $work/compile.log 2>&1; then
  grep -v "constant selects in always_" $work/compile.log | head -40
  echo "FAIL four_state_reset: iverilog stopped"
  exit 1
fi

status=0
vvp -n $work/four_state.vvp "$@" > $work/simulation.log 2>&1 || status=$?
cat $work/simulation.log
[ $status -eq 0 ] && grep -q "^PASS four_state_reset" $work/simulation.log
