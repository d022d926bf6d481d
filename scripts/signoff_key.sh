#!/bin/bash
# Key of the inputs of make signoff (flow/signoff.mk, RESUMING): a hash of
# the content of every tracked file outside runs/, doc/ and the README, of
# the thread count (runs repeat exactly only at a fixed one), and of the
# versions of OpenROAD, Yosys and signoff. A partition's key leaves out the
# flow, constraints and sign-off files of the other levels, and the step
# graph and hand-off (flow/signoff.mk, flow/handoff.mk), so that work on the
# top does not make the partitions build again; a change to a partition's
# own step in those two files needs SIGNOFF_FRESH=1.
# A build step's key (KIND build) leaves out what only judges a database: the
# benches, tests, models, proofs, sign-off configurations and the own checks
# but the count of touched instances and the flat-timing check, which the B0
# rounds run.
# A level's closing rounds' key (KIND close) also leaves out its B0 rounds,
# which only read the closed database: their settings and make files
# (flow/*/eco_b0*), the B0 patch (eco/), the count of touched instances and
# the flat-timing check.
# A base flow's key (KIND base) also leaves out the closing rounds, which
# only read the base database: the ECO stage and its check
# (flow/lib/eco*.tcl) and every level's rounds' settings and make files
# (flow/*/eco*, flow/eco.mk).
# The keys of kinds close and base of the top leave out the step graph and
# hand-off (flow/signoff.mk, flow/handoff.mk) as the partitions' keys do.
# Usage: scripts/signoff_key.sh THREADS [drp_slice|drp_switch|''] [base|close|build|check]
# Where no checkout can be read (no git, a tracked file missing), the key is
# one that no stamp has, so that every step runs.
set -o pipefail
cd "$(dirname "$0")/.." || exit 1
threads=${1:?usage: signoff_key.sh THREADS [LEVEL]}
level=${2:-}
kind=${3:-check}
excluded=(':!runs' ':!doc' ':!README.md')
included=()
case $kind in
  check) ;;
  build|close|base)
    excluded+=(':!tb' ':!tests' ':!model' ':!formal' ':!designs' ':!signoff' ':!.ci' ':!scripts/signoff'
      ':!scripts/ci.py' ':!scripts/signoff_resume_test.sh')
    case $kind in
      build) included+=(scripts/signoff/touched.py scripts/signoff/flat_timing.tcl scripts/signoff/common.tcl) ;;
      close) excluded+=(':!eco' ':!flow/*/eco_b0*' ':!flow/signoff.mk' ':!flow/handoff.mk') ;;
      base) excluded+=(':!eco' ':!flow/eco.mk' ':!flow/lib/eco*.tcl' ':!flow/*/eco*' ':!flow/signoff.mk'
        ':!flow/handoff.mk') ;;
    esac ;;
  *) echo "signoff_key.sh: no kind $kind" >&2; exit 1 ;;
esac
case $level in
  '') ;;
  drp_slice|drp_switch)
    for other in drp_slice drp_switch civet_drp; do
      [ "$other" = "$level" ] || excluded+=(":!flow/$other" ":!sdc/$other.*" ":!signoff/$other*")
    done
    excluded+=(':!flow/signoff.mk' ':!flow/handoff.mk') ;;
  *) echo "signoff_key.sh: no level $level" >&2; exit 1 ;;
esac
if ! files=$({ git ls-files -z -- . "${excluded[@]}" && { [ ${#included[@]} -eq 0 ] || git ls-files -z -- "${included[@]}"; }; } 2>/dev/null \
    | xargs -0 -r sha256sum 2>/dev/null) \
    || [ -z "$files" ]; then
  echo "unkeyed-$(date +%s%N)-$$"
  exit 0
fi
{ echo "$files"; echo "threads $threads level $level kind $kind"; openroad -version; yosys -V; signoff --version; } 2>&1 \
  | sha256sum | cut -c1-16
