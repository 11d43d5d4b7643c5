#!/bin/bash
# Times the macros' checks and arcs in one mode with the constraints of the project's root, or of a patched copy.
set -eo pipefail
database=$1
work=$2
patch=${3:-}
root=.
if [ -n "$patch" ]; then
  rm -rf $work
  mkdir -p $work
  cp -r constraints $work/
  patch -p1 -d $work < $patch
  root=$work
fi
status=0
for mode in func shift; do
  DATABASE=$database ROOT=$root MODE=$mode openroad -no_init -threads 1 -exit tests/sram_derates/sram_derates.tcl 2>&1 || status=1
done
exit $status
