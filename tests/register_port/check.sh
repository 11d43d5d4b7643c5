#!/bin/bash
set -eo pipefail
work=$1
patch=${2:-}
seeds="1 2"
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT register_port FAIL"' ERR
rm -rf $work/rtl $work/obj
mkdir -p $work/rtl
cp rtl/*.v $work/rtl/
if [ -n "$patch" ]; then
  patch -p1 -d $work < $patch
fi

# BUILD
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
  -j 4 --top-module register_port_tb --Mdir $work/obj -o register_port_tb tests/register_port/cells.v \
  tb/fakeregfile_128x64.v $work/rtl/*.v tests/register_port/register_port_tb.sv > $work/build.log 2>&1 \
  || { tail -20 $work/build.log; false; }

# RUNS
# The core clock's period goes last, as sign-off appends it. Verilator's own closing lines begin with a dash.
passed=0
for seed in $seeds; do
  log=$work/seed_$seed.log
  timeout 60 $work/obj/register_port_tb +verilator+seed+$seed +seed=$seed +period_ns=0.833 > $log 2>&1 || true
  grep -E "^(FAIL|BENCH)" $log || true
  last=$(grep -v "^- " $log | tail -n 1)
  if [ "$last" = "BENCH PASS" ]; then
    passed=$((passed + 1))
  elif ! grep -q "^FAIL" $log; then
    echo "FAIL run: seed $seed ended with '$last'"
  fi
done

# VERDICT
count=$(echo $seeds | wc -w)
if [ "$passed" -eq "$count" ]; then
  echo "RESULT register_port PASS seeds $passed of $count"
else
  echo "RESULT register_port FAIL seeds_passed $passed of $count"
  exit 1
fi
