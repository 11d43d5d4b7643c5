#!/bin/bash
# measure.sh BUILD OUT: figures of the integration notes from a release build, one 'name value' line each in
# OUT/figures.txt. Run from a checkout whose flow, constraints and tests equal the build's.
set -eo pipefail
build=$1
out=$2
here=$(cd $(dirname $0) && pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p $out
database=$build/flow/final.odb
parasitics=$build/signoff/cdpc/parasitics

for file in $database $parasitics/SS.spef $parasitics/TT.spef $parasitics/FF.spef; do
  [ -f $file ] || { echo "measure: $file is missing"; exit 1; }
done

# One OpenROAD session at a time, so the flow keeps the rest of the machine.
run() {
  local log=$out/$1.log
  shift
  env "$@" timeout 1800 openroad -no_init -threads 4 -exit ${script} > $log 2>&1 \
    || { tail -5 $log; echo "measure: $log failed"; exit 1; }
  grep -q "done$" $log || { echo "measure: $log did not finish"; exit 1; }
  if grep -E "^(Error|\[ERROR)" $log; then echo "measure: $log has errors"; exit 1; fi
}

script=$here/geometry.tcl
run geometry DATABASE=$database
script=$here/timing.tcl
for session in func:SS func:TT func:FF shift:SS shift:FF; do
  mode=${session%:*}
  corner=${session#*:}
  run timing_${mode}_$corner DATABASE=$database CORNER=$corner MODE=$mode SPEF=$parasitics/$corner.spef
done

# The views' parasitics against sign-off's, the date line aside.
for corner in SS FF; do
  if [ -f $build/views/cdpc_$corner.spef ]; then
    if cmp -s <(grep -v '^\*DATE' $build/views/cdpc_$corner.spef) <(grep -v '^\*DATE' $parasitics/$corner.spef); then
      echo "FIGURE spef_views_equal_signoff_$corner yes"
    else
      echo "FIGURE spef_views_equal_signoff_$corner no"
    fi
  fi
done > $out/spef.log

cat $out/geometry.log $out/timing_*.log $out/spef.log | grep "^FIGURE " > $out/raw.txt
python3 $here/collect.py $build $out/raw.txt $out/figures.txt --repository .
echo "measure: $(wc -l < $out/figures.txt) figures in $out/figures.txt"
