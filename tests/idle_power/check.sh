#!/bin/bash
set -eo pipefail
database=$1
work=$2
parasitics=$3
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT idle_power FAIL"' ERR
mkdir -p $work
rm -f $work/*.vcd $work/*.log $work/*.json $work/full_load.txt

# NETLIST AND SIMULATOR
DATABASE=$database OUTPUT=$work/netlist.v timeout 600 openroad -no_init -threads 1 -exit tests/idle_power/netlist.tcl \
  > $work/netlist.log 2>&1 || { tail -5 $work/netlist.log; false; }
python3 tests/scan_shift/kit_cells.py $work/cells.v --ports-traced --flop-delay 0.01
rm -rf $work/obj
timeout 3600 verilator --binary --timing --trace --trace-underscore -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
  -Wno-TIMESCALEMOD --top-module power_tb -Mdir $work/obj --build-jobs 4 -o power_sim tests/idle_power/power_tb.sv \
  tb/cdpc_tb.sv $work/netlist.v tb/fakeregfile_128x64.v $work/cells.v > $work/build.log 2>&1 || { tail -20 $work/build.log; false; }

# BENCH RUNS
# Each run goes once in full, which must pass and gives the window, and once more to dump the window alone.
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')
simulate() {
  timeout 3600 $work/obj/power_sim "${@:2}" +period_ns=$period_ns > $work/$1.log 2>&1 || true
}
window() {
  sed -n "s/^FIGURE $2 \([0-9]*\)$/\1/p" $work/$1.log
}

simulate workload +test=workload +seed=1 &
simulate idle +test=idle +seed=2 &
wait
for test in workload idle; do
  if ! grep -q "^BENCH PASS" $work/$test.log; then
    grep -m5 -E "ERROR|FAIL" $work/$test.log || tail -5 $work/$test.log
    echo "FAIL $test: the bench does not pass on the netlist"
    false
  fi
done
workload_window="+dump_from_ns=$(window workload sustained_from_ns) +dump_to_ns=$(window workload sustained_to_ns)"
idle_window="+dump_from_ns=$(window idle idle_from_ns) +dump_to_ns=$(window idle idle_to_ns)"
echo "windows: workload $workload_window, idle $idle_window"
simulate workload_dump +test=workload +seed=1 +dump=$work/workload.vcd $workload_window &
simulate idle_dump +test=idle +seed=2 +dump=$work/idle.vcd $idle_window &
wait
for test in workload idle; do
  grep -q "^POWER WINDOW" $work/${test}_dump.log || { tail -5 $work/${test}_dump.log; echo "FAIL $test: no window dumped"; false; }
done

# POWER
trap - ERR
DATABASE=$database WORKLOAD_VCD=$work/workload.vcd IDLE_VCD=$work/idle.vcd SCOPE=power_tb/bench/dut SPEF=$parasitics/TT.spef \
  FULL_LOAD_FIGURE=$work/full_load.txt \
  timeout 1800 openroad -no_init -threads 1 -exit tests/idle_power/power.tcl > $work/power.log 2>&1
status=$?
grep -E "^(workload|idle|FAIL|RESULT)" $work/power.log
if ! grep -q "^RESULT" $work/power.log; then
  tail -5 $work/power.log
  echo "FAIL run: power analysis exited $status"
  echo "RESULT idle_power FAIL"
  exit 1
fi
exit $status
