#!/bin/bash
# Test of make signoff's resume rule (flow/signoff.mk, RESUMING) on two
# dummy steps, b depending on a (tests/cases/signoff_resume.mk). Each case
# names the steps that must run; a step that resumes runs nothing.
# Usage: scripts/signoff_resume_test.sh [MAKEFILE that defines signoff_step]
set -uo pipefail
cd "$(dirname "$0")/.." || exit 1
step_file=${1:-flow/signoff.mk}
build=$(mktemp -d)
trap 'rm -rf "$build"' EXIT
failures=0

# case NAME EXPECTED_TRACE [make variables]
case_run() {
  local name=$1 expected=$2
  shift 2
  : > "$build/trace"
  if ! make --no-print-directory -s -f tests/cases/signoff_resume.mk resume RESUME_BUILD="$build" \
      SIGNOFF_STEP_FILE="$step_file" "$@" > "$build/make.log" 2>&1; then
    echo "FAIL $name: make failed"; cat "$build/make.log"; failures=$((failures + 1)); return
  fi
  local ran
  ran=$(tr '\n' ' ' < "$build/trace" | sed 's/ $//')
  if [ "$ran" = "$expected" ]; then
    echo "ok   $name: ran '${ran}'"
  else
    echo "FAIL $name: ran '${ran}', expected '${expected}'"; failures=$((failures + 1))
  fi
}

case_run "first run" "a b" SIGNOFF_KEY=k1
case_run "same key resumes both" "" SIGNOFF_KEY=k1
grep -q '^a .*PASS.*(resumed)$' "$build/checks/summary.txt" \
  || { echo "FAIL summary: no '(resumed)' line for a"; failures=$((failures + 1)); }
case_run "new key runs both" "a b" SIGNOFF_KEY=k2
case_run "failed step runs, and what depends on it" "a b" SIGNOFF_KEY=k3 STEP_A_FAILS=1
grep -q '^a .*FAIL' "$build/checks/summary.txt" \
  || { echo "FAIL summary: no FAIL line for a"; failures=$((failures + 1)); }
case_run "a step that failed runs again" "a b" SIGNOFF_KEY=k3
case_run "then both resume" "" SIGNOFF_KEY=k3
rm -f "$build/checks/stamps/b"
case_run "missing stamp runs its step only" "b" SIGNOFF_KEY=k3
rm -f "$build/checks/stamps/a"
case_run "missing stamp runs what depends on it" "a b" SIGNOFF_KEY=k3
case_run "SIGNOFF_FRESH runs both" "a b" SIGNOFF_KEY=k3 SIGNOFF_FRESH=1

# The key follows the content of the tracked files, not their dates, and a
# copy without git gets a key that no stamp has.
clone="$build/clone"
git clone -q . "$clone" && cp scripts/signoff_key.sh "$clone/scripts/"
key_of() { (cd "$clone" && scripts/signoff_key.sh $1 "${@:2}"); }
first=$(key_of 4)
touch "$clone/Makefile"
[ "$(key_of 4)" = "$first" ] || { echo "FAIL key: a new date changed the key"; failures=$((failures + 1)); }
[ "$(key_of 8)" != "$first" ] || { echo "FAIL key: THREADS is not in the key"; failures=$((failures + 1)); }
slice_key=$(key_of "4 drp_slice")
echo "# changed" >> "$clone/flow/civet_drp/config.mk"
[ "$(key_of "4 drp_slice")" = "$slice_key" ] || { echo "FAIL key: the top's flow changed the slice's key"; failures=$((failures + 1)); }
[ "$(key_of 4)" != "$first" ] || { echo "FAIL key: the top's flow kept the top's key"; failures=$((failures + 1)); }
build_key=$(key_of "4 drp_slice build")
base_key=$(key_of "4 drp_slice base")
echo "# changed" >> "$clone/flow/drp_slice/eco.tcl"
[ "$(key_of "4 drp_slice base")" = "$base_key" ] || { echo "FAIL key: a closing round changed the slice's base key"; failures=$((failures + 1)); }
[ "$(key_of "4 drp_slice build")" != "$build_key" ] || { echo "FAIL key: a closing round kept the slice's build key"; failures=$((failures + 1)); }
close_key=$(key_of "4 drp_slice close")
build_key=$(key_of "4 drp_slice build")
echo "# changed" >> "$clone/flow/drp_slice/eco_b0_2.tcl"
[ "$(key_of "4 drp_slice close")" = "$close_key" ] || { echo "FAIL key: a B0 round changed the slice's close key"; failures=$((failures + 1)); }
[ "$(key_of "4 drp_slice build")" != "$build_key" ] || { echo "FAIL key: a B0 round kept the slice's build key"; failures=$((failures + 1)); }
echo "# changed" >> "$clone/flow/drp_slice/eco.mk"
[ "$(key_of "4 drp_slice close")" != "$close_key" ] || { echo "FAIL key: the slice's closing make file kept its close key"; failures=$((failures + 1)); }
[ "$(key_of "4 drp_slice base")" = "$base_key" ] || { echo "FAIL key: the slice's closing make file changed its base key"; failures=$((failures + 1)); }
top_base=$(key_of 4 '' base)
top_close=$(key_of 4 '' close)
top_check=$(key_of 4)
echo "# changed" >> "$clone/flow/civet_drp/eco_b0.mk"
[ "$(key_of 4 '' close)" = "$top_close" ] || { echo "FAIL key: the top's B0 rounds changed its close key"; failures=$((failures + 1)); }
echo "# changed" >> "$clone/flow/civet_drp/eco.mk"
[ "$(key_of 4 '' base)" = "$top_base" ] || { echo "FAIL key: the top's closing rounds changed its base key"; failures=$((failures + 1)); }
[ "$(key_of 4 '' close)" != "$top_close" ] || { echo "FAIL key: the top's closing rounds kept its close key"; failures=$((failures + 1)); }
echo "# changed" >> "$clone/flow/signoff.mk"
[ "$(key_of 4 '' base)" = "$top_base" ] || { echo "FAIL key: the step graph changed the top's base key"; failures=$((failures + 1)); }
[ "$(key_of 4)" != "$top_check" ] || { echo "FAIL key: the step graph kept the top's check key"; failures=$((failures + 1)); }
echo "# changed" >> "$clone/flow/civet_drp/civet_drp.mk"
[ "$(key_of 4 '' base)" != "$top_base" ] || { echo "FAIL key: the top's flow kept its base key"; failures=$((failures + 1)); }
build_key=$(key_of "4 drp_slice build")
echo "# changed" >> "$clone/flow/drp_slice/config.mk"
[ "$(key_of "4 drp_slice base")" != "$base_key" ] || { echo "FAIL key: the slice's flow kept its base key"; failures=$((failures + 1)); }
build_key=$(key_of "4 drp_slice build")
echo "// changed" >> "$clone/tb/civet_drp_tb.sv"
[ "$(key_of "4 drp_slice build")" = "$build_key" ] || { echo "FAIL key: a bench changed a build key"; failures=$((failures + 1)); }
[ "$(key_of "4 drp_slice")" != "$slice_key" ] || { echo "FAIL key: a bench kept the slice's check key"; failures=$((failures + 1)); }
echo "# changed" >> "$clone/flow/lib/eco.tcl"
[ "$(key_of "4 drp_slice build")" != "$build_key" ] || { echo "FAIL key: the shared flow kept a build key"; failures=$((failures + 1)); }
[ "$(key_of "4 drp_slice")" != "$slice_key" ] || { echo "FAIL key: the shared flow kept the slice's key"; failures=$((failures + 1)); }
echo "# changed" >> "$clone/Makefile"
[ "$(key_of 4)" != "$first" ] || { echo "FAIL key: a changed file kept the key"; failures=$((failures + 1)); }
[ -z "$(key_of "4 no_such_level" 2>/dev/null)" ] || { echo "FAIL key: an unknown level got a key"; failures=$((failures + 1)); }
rm -rf "$clone/.git"
case $(key_of 4) in
  unkeyed-*) echo "ok   key: content, THREADS, levels, and no checkout" ;;
  *) echo "FAIL key: a copy without git got a content key"; failures=$((failures + 1)) ;;
esac

if [ $failures -gt 0 ]; then
  echo "SIGNOFF RESUME FAIL: $failures cases ($step_file)"
  exit 1
fi
echo "SIGNOFF RESUME PASS ($step_file)"
