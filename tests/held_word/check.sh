#!/bin/bash
set -eo pipefail
work=$1
patch=${2:-}
seeds="1 2"
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT held_word FAIL"' ERR
rm -rf $work/rtl
mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
if [ -n "$patch" ]; then
  patch -p1 -d $work < $patch
fi
python3 tests/scan_shift/kit_cells.py $work/cells.v --flop-delay 0.01

# SIMULATION
rtl="$work/rtl/cdpc_delay_line.v $work/rtl/cdpc_sram.v $work/rtl/cdpc_clock_gate.v $work/rtl/cdpc_clock_control.v"
iverilog -g2012 -o $work/held_word.vvp -s held_word_tb tests/held_word/held_word_tb.v $rtl tb/fakeregfile_128x64.v \
  $work/cells.v > $work/compile.log 2>&1 || { tail -20 $work/compile.log; false; }
passed=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  timeout 60 vvp -n $work/held_word.vvp +seed=$seed > $log 2>&1 || { tail -20 $log; false; }
  grep -E "^(PASS|FAIL|delay changes|stops|edges)" $log || true
  if grep -q "^PASS held_word_tb" $log && ! grep -q "^FAIL" $log; then
    passed=$((passed + 1))
  fi
done

# VERDICT
count=$(echo $seeds | wc -w)
figure=$(sed -n 's/^edges at delay \([0-9]*\): \([0-9]*\) lane, \([0-9]*\) read .*, \([0-9]*\) write .*/delay \1 lane_edges \2 read_edges \3 write_edges \4/p' \
  $work/seed_1.log)
if [ "$passed" -eq "$count" ]; then
  echo "RESULT held_word PASS seeds $passed of $count ${figure:-no figure}"
else
  echo "RESULT held_word FAIL seeds_passed $passed of $count"
  exit 1
fi
