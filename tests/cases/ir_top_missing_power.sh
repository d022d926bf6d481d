#!/bin/bash
set -e
mkdir -p "$BAD_SIGNOFF/ir"
ln -sf "$(realpath "$GOOD_SIGNOFF/ir/VDD.tcl")" "$BAD_SIGNOFF/ir/VDD.tcl"
if [ -e "$BAD_SIGNOFF/power/instances.tsv" ]; then
  echo "$BAD_SIGNOFF already holds a power file"
  exit 1
fi
