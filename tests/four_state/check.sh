#!/bin/bash
set -eo pipefail
work=$1
patch=${2:-}
version=${ID_VERSION:-02}
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT four_state FAIL"' ERR
rm -rf $work/rtl
mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
if [ -n "$patch" ]; then
  patch -p1 -d $work < $patch
fi
python3 tests/scan_shift/kit_cells.py $work/cells.v --flop-delay 0.01

# SIMULATION
passed=0
for taps in 2 3 4; do
  iverilog -g2005 -DTAPS=$taps -DID_VERSION=8\'h$version -o $work/reset_$taps.vvp -s reset_tb tests/four_state/reset_tb.v $work/rtl/*.v tb/fakeregfile_128x64.v \
    $work/cells.v > $work/compile_$taps.log 2>&1 || { tail -20 $work/compile_$taps.log; false; }
  timeout 600 vvp -n $work/reset_$taps.vvp > $work/reset_$taps.log 2>&1 || { tail -20 $work/reset_$taps.log; false; }
  grep -E "^(PASS|FAIL|four-state)" $work/reset_$taps.log || true
  if grep -q "^PASS taps$taps" $work/reset_$taps.log && ! grep -q "^FAIL" $work/reset_$taps.log; then
    passed=$((passed + 1))
  fi
done

# VERDICT
cycles=$(sed -n 's/^four-state: \([0-9]*\) clk cycles.*/\1/p' $work/reset_3.log)
if [ "$passed" -eq 3 ]; then
  echo "RESULT four_state PASS taps 2-4 cycles_after_reset ${cycles:-0} unknown_outputs 0 unknown_state 0"
else
  echo "RESULT four_state FAIL taps_passed $passed of 3"
  exit 1
fi
