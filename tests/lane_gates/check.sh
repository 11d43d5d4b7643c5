#!/bin/bash
set -eo pipefail
work=$1
patch=${2:-}
taps_list=${LANE_GATES_TAPS:-"4 3 2"}
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT lane_gates FAIL"' ERR
rm -rf $work/rtl $work/obj_*
mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
if [ -n "$patch" ]; then
  patch -p1 -d $work < $patch
fi

# BUILD AND RUN
# One build per TAPS value, since the tap copy and the register map change with it.
passed=0
for taps in $taps_list; do
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
    -j 4 --top-module lane_gates_tb -GTAPS=$taps --Mdir $work/obj_$taps -o lane_gates_tb tests/register_port/cells.v \
    tb/fakeregfile_128x64.v $work/rtl/*.v tests/lane_gates/lane_gates_tb.sv > $work/build_$taps.log 2>&1 \
    || { tail -20 $work/build_$taps.log; false; }
  log=$work/taps_$taps.log
  timeout 60 $work/obj_$taps/lane_gates_tb +verilator+seed+1 +seed=1 > $log 2>&1 || true
  grep -E "^(PASS|FAIL|tap writes|register-port resets|core resets|lane gates)" $log || true
  if grep -q "^PASS taps$taps" $log && ! grep -q "^FAIL" $log; then
    passed=$((passed + 1))
  elif ! grep -q "^FAIL" $log; then
    echo "FAIL run: TAPS $taps ended with '$(grep -v '^- ' $log | tail -n 1)'"
  fi
done

# VERDICT
count=$(echo $taps_list | wc -w)
figures=$(sed -n 's/^register-port resets: \([0-9]*\) trials, \([0-9]*\) writes landed (\([0-9]*\) .*, \([0-9]*\) abandoned/port_resets \1 landed \2 next_cycle \3 abandoned \4/p' \
  $work/taps_$(echo $taps_list | cut -d' ' -f1).log)
if [ "$passed" -eq "$count" ]; then
  echo "RESULT lane_gates PASS taps $(echo $taps_list | tr ' ' ',') ${figures:-no figures}"
else
  echo "RESULT lane_gates FAIL taps_passed $passed of $count"
  exit 1
fi
