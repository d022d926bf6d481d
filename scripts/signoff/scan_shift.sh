#!/bin/bash
# usage: scripts/signoff/scan_shift.sh LEVEL [--revision a0|b0] [NETLIST...]
set -u -o pipefail
cd "$(dirname "$0")/../.."

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

level=${1:-}
[ -n "$level" ] || fail "no level given (drp_slice, drp_switch or civet_drp)"
shift
revision=a0
netlists=()
while [ $# -gt 0 ]; do
  case $1 in
    --revision) revision=${2:-}; shift 2 || fail "--revision needs a value" ;;
    *) netlists+=("$1"); shift ;;
  esac
done
case $revision in
  a0) folder=$level; title=$level ;;
  b0) folder=${level}_$revision; title="$level $revision" ;;
  *) fail "no revision $revision, only a0 and b0" ;;
esac
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
out=${SCAN_SHIFT_BUILD:-build/checks/scan_shift}/$folder
threads=${THREADS:-3}

# The newest final netlist of a level: the one that signoff exported, else the
# closing rounds' own (never the base flow's, which is not A0). A later revision has only its own round's variant, and sign-off
# exports it to build/signoff/LEVEL_REVISION.
final_netlist() {
  local found
  if [ "$revision" = a0 ]; then
    found=$(ls -t "build/signoff/$1/layout/final.v" "build/$1/results/asap7/$1/a0/6_final.v" 2>/dev/null | head -n 1)
    echo "${found:-build/signoff/$1/layout/final.v}"
  else
    found=$(ls -t "build/signoff/$1_$revision/layout/final.v" "build/$1/results/asap7/$1/$revision/6_final.v" 2>/dev/null | head -n 1)
    echo "${found:-build/$1/results/asap7/$1/$revision/6_final.v}"
  fi
}

# NETLISTS
# The top is simulated with the partitions' own netlists inside it, so its
# chains run through every partition as they do on silicon.
if [ ${#netlists[@]} -eq 0 ]; then
  case $level in
    drp_slice|drp_switch) netlists=("$(final_netlist "$level")") ;;
    civet_drp) netlists=("$(final_netlist civet_drp)" "$(final_netlist drp_slice)" "$(final_netlist drp_switch)") ;;
    *) fail "unknown level $level" ;;
  esac
fi
for file in "${netlists[@]}"; do
  [ -f "$file" ] || fail "missing netlist $file"
done
mkdir -p "$out" || fail "cannot create $out"

# CELL MODELS
# Verilator takes the cells from the kit's Liberty at the typical corner. A
# flop read from Liberty updates with a nonblocking assignment, so the flops
# behind a deeper branch of the clock tree still shift the old value. Checks of
# several levels and revisions may write the shared file at once, so each
# writes a part file of its own.
cells=$out/../asap7_cells.v
partial=$cells.$$.part
if [ ! -s "$cells" ]; then
  commands=""
  for vt in RVT LVT SLVT; do
    for part in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz OA_${vt}_TT_nldm_211120.lib.gz \
                SEQ_${vt}_TT_nldm_220123.lib SIMPLE_${vt}_TT_nldm_211120.lib.gz; do
      library=$platform/lib/NLDM/asap7sc7p5t_$part
      [ -f "$library" ] || fail "missing $library"
      commands+="read_liberty -ignore_miss_func -ignore_miss_dir $library; "
    done
  done
  yosys -q -l "$out/../cells.log" -p "$commands write_verilog -noattr $partial" > /dev/null 2>&1 \
    || fail "yosys could not read the Liberty files, see $out/../cells.log"
  mv "$partial" "$cells"
fi

# CHAINS AND BENCH
# The chain length is judged by targets.py, so any length is simulated here.
macros=(macros/fakeram_256x64.v macros/fakeregfile_64x64.v)
rm -f "$out/bench.sv"
python3 scripts/signoff/scan_chains.py "$level" "${netlists[@]}" --limit 0 --bench "$out/bench.sv" \
  --models "$cells" "${macros[@]}" | tee "$out/chains.txt"
traced=$?
[ -s "$out/bench.sv" ] || fail "no bench was written, see $out/chains.txt"

# BUILD AND RUN
rm -rf "$out/obj"
if ! verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    --top-module scan_shift_bench -Mdir "$out/obj" -CFLAGS -O1 \
    "$out/bench.sv" "$cells" "${macros[@]}" "${netlists[@]}" > "$out/build.log" 2>&1; then
  grep -m 20 "%Error" "$out/build.log"
  fail "verilator failed, see $out/build.log"
fi
timeout 600 "$out/obj/Vscan_shift_bench" > "$out/run.log" 2>&1
status=$?
cat "$out/run.log"
[ $status -eq 0 ] || fail "the simulation exited with $status"
grep -q "^SHIFT PASS" "$out/run.log" || fail "$title: see $out/run.log"
[ $traced -eq 0 ] || fail "$title: the chains do not trace cleanly, see $out/chains.txt"
echo "SCAN SHIFT PASS: $title"
