#!/bin/bash
set -eo pipefail
work=$1
patch=${2:-}
trap 'echo "FAIL run: line $LINENO exited $?"; echo "RESULT stale_words FAIL"' ERR
rm -rf $work
mkdir -p $work/rtl $work/tests/delay_line
cp rtl/cdpc_delay_line.v $work/rtl/
cp tests/delay_line/stale_words.sv tests/delay_line/stale_words.sby $work/tests/delay_line/
if [ -n "$patch" ]; then
  patch -p1 -d $work < $patch
fi

# PROOF
status=0
(cd $work && timeout 600 sby -f -d proof tests/delay_line/stale_words.sby > sby.log 2>&1) || status=$?
grep -E "summary: (engine|successful|  failed)|DONE" $work/sby.log | sed 's/^SBY [0-9:]* \[proof\] //' || true

# VERDICT
if [ $status -eq 0 ] && grep -q "DONE (PASS, rc=0)" $work/sby.log && grep -q "successful proof by k-induction" $work/sby.log; then
  echo "PASS stale_words: no SRAM word held at a reset reaches the lane select, proved by k-induction"
  echo "RESULT stale_words PASS proof k-induction depth $(sed -n 's/^depth //p' tests/delay_line/stale_words.sby)"
else
  echo "FAIL stale_words: sby exited $status, $(grep -o 'DONE ([A-Z]*' $work/sby.log | tail -1 || echo 'no verdict'))"
  echo "RESULT stale_words FAIL"
  exit 1
fi
