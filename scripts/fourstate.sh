#!/bin/bash
# usage: scripts/fourstate.sh [RTL_DIR]
set -u -o pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
out=${FOURSTATE_BUILD:-build/fourstate}
icg_model=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

fail() {
  echo "FOURSTATE FAIL: $*"
  exit 1
}

for file in "$rtl/drp_pkg.sv" "$rtl/civet_drp.sv" "$icg_model"; do
  [ -f "$file" ] || fail "missing $file"
done
mkdir -p "$out" || fail "cannot create $out"

# BUILD
# The clock gate is the kit's own model, read without its specify block, because the run has no
# delays and Icarus does not support the timing checks in it.
sources=("$rtl/drp_pkg.sv")
for file in "$rtl"/*.sv; do
  [ "$file" = "$rtl/drp_pkg.sv" ] || sources+=("$file")
done
sources+=(macros/fakeram_256x64.v macros/fakeregfile_64x64.v tb/fourstate/civet_drp_fourstate_tb.sv "$icg_model")

# Icarus lists every constant select in an always_comb and every ifnone path of the kit model as
# unsupported. Both are harmless here, so they are left out of what is shown.
if ! iverilog -g2012 -gno-assertions -gno-specify -s civet_drp_fourstate_tb -o "$out/fourstate.vvp" \
    "${sources[@]}" > "$out/build.log" 2>&1; then
  grep -v "constant selects in always_\|sorry: ifnone" "$out/build.log" | head -20
  fail "iverilog failed, see $out/build.log"
fi

# RUN
timeout 60 vvp -n "$out/fourstate.vvp" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "vvp exited with $status"
grep -q "^FOURSTATE PASS" "$out/run.log" || fail "no pass line in $out/run.log"
