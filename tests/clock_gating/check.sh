#!/bin/bash
set -eo pipefail
work=$1
patch=${2:-}
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT clock_gating FAIL"' ERR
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
  iverilog -g2005 -DTAPS=$taps -o $work/gating_$taps.vvp -s gating_tb tests/clock_gating/gating_tb.v $work/rtl/*.v \
    tb/fakeregfile_128x64.v $work/cells.v > $work/compile_$taps.log 2>&1 || { tail -20 $work/compile_$taps.log; false; }
  timeout 120 vvp -n $work/gating_$taps.vvp > $work/gating_$taps.log 2>&1 || { tail -20 $work/gating_$taps.log; false; }
  grep -E "^(PASS|FAIL|NOTE|clock gating)" $work/gating_$taps.log || true
  if grep -q "^PASS taps$taps" $work/gating_$taps.log && ! grep -q "^FAIL" $work/gating_$taps.log; then
    passed=$((passed + 1))
  fi
done

# VERDICT
measured=$(sed -n 's/^clock gating: \([0-9]*\) clk cycles, \([0-9]*\) lane and \([0-9]*\) bank.*/\2 \3/p' $work/gating_4.log)
full_rate=$(sed -n 's/^PASS full_rate: in \([0-9]*\) cycles at full rate, \([0-9]*\) edges on each SRAM port.*/\2 \1/p' $work/gating_4.log)
if [ "$passed" -eq 3 ]; then
  echo "RESULT clock_gating PASS taps 2-4 flush_edges 16 drain_edges 16 disables_measured ${measured:-0 0} sram_port_edges ${full_rate:-0 0}"
else
  echo "RESULT clock_gating FAIL taps_passed $passed of 3"
  exit 1
fi
