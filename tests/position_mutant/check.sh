#!/bin/bash
set -eo pipefail
work=$1
patch=${2:-}
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT position_mutant FAIL"' ERR
rm -rf $work
mkdir -p $work/rtl $work/mutant $work/tests/position_mutant
cp rtl/cdpc_delay_line.v $work/rtl/
cp tests/position_mutant/position_mutant.sv tests/position_mutant/position_mutant.sby $work/tests/position_mutant/
if [ -n "$patch" ]; then
  patch -p1 -d $work < $patch
fi

# MUTANT 6
# The delay line with bit 7 of the position's reset value inverted.
sed -e 's/^module cdpc_delay_line (/module cdpc_delay_line_mutant (/' \
  -e "s/^    position <= 9'd0;/    position <= 9'd128;/" \
  $work/rtl/cdpc_delay_line.v > $work/mutant/cdpc_delay_line_mutant.v
changed=$(diff $work/rtl/cdpc_delay_line.v $work/mutant/cdpc_delay_line_mutant.v | grep -c '^>' || true)
if [ "$changed" -ne 2 ]; then
  echo "FAIL mutant: cdpc_delay_line_mutant.v differs from cdpc_delay_line.v in $changed lines, 2 expected"
  echo "RESULT position_mutant FAIL"
  exit 1
fi

# PROOF
start=$(date +%s)
failed=0
for task in outputs proof cover; do
  status=0
  task_start=$(date +%s)
  (cd $work && timeout 300 sby -f -d $task tests/position_mutant/position_mutant.sby $task > $task.log 2>&1) || status=$?
  log=$work/$task.log
  took="$(( $(date +%s) - task_start )) s"
  depth=$(sed -n "s/^$task: depth //p" $work/tests/position_mutant/position_mutant.sby)
  engine=$(sed -n 's/.*summary: engine_0 (\(.*\)) returned.*/\1/p' $log | head -1)
  passed=0
  if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $log; then
    case $task in
      outputs) passed=1 ;;
      proof) grep -q "successful proof by k-induction" $log && passed=1 ;;
      cover) grep -q "reached cover statement position_mutant.reached" $log && passed=1 ;;
    esac
  fi
  if [ $passed -eq 1 ]; then
    case $task in
      outputs)
        echo "PASS outputs: outputs equal through the first $((depth - 1)) edges from any equal states ($engine, bmc $depth, $took)" ;;
      proof)
        echo "PASS proof: delay-line outputs equal in every cycle with and without mutant 6 ($engine, k-induction depth $depth, $took)" ;;
      cover)
        step=$(sed -n 's/.*reached cover statement position_mutant.reached .* step \([0-9]*\)$/\1/p' $log)
        echo "PASS cover: a watched word passes the lane select after a reset, at step $step ($engine, $took)" ;;
    esac
  else
    assertions=$(sed -n 's/.*failed assertion [a-z_]*\.\([a-z_]*\) .*/\1/p' $log | sort -u | tr '\n' ' ')
    steps=$(sed -n 's/.*failed assertion .* step \([0-9]*\)$/\1/p' $log | sort -un | tr '\n' ' ')
    verdict=$(grep -o 'DONE ([A-Z]*' $log | tail -1 | sed 's/DONE (//' || true)
    if [ $task = cover ] && [ -z "$assertions" ] && [ "$verdict" = FAIL ]; then
      echo "FAIL cover: reached not reached in $depth steps (sby exited $status, ${verdict:-no verdict})"
    else
      echo "FAIL $task: ${assertions:-no assertion named }fails${steps:+ at step ${steps% }} (sby exited $status, ${verdict:-no verdict})"
    fi
    failed=1
  fi
done
seconds=$(( $(date +%s) - start ))

# VERDICT
if [ $failed -eq 0 ]; then
  echo "RESULT position_mutant PASS outputs proof cover seconds $seconds"
else
  echo "RESULT position_mutant FAIL"
  exit 1
fi
