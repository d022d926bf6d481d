import argparse
import concurrent.futures
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"

# STEPS
# Each step is a name and a shell command run from the project root. Steps in
# one stage run side by side; a stage starts when the one before it has ended.
STAGES = [
    [
        ("bench civet_drp", "signoff run signoff/civet_drp.toml --only lock,design,bench --out build/ci/bench_civet_drp -j 4"),
        ("bench drp_switch", "signoff run signoff/drp_switch.toml --only lock,design,bench --out build/ci/bench_drp_switch -j 2"),
        ("bench drp_slice", "signoff run signoff/drp_slice.toml --only lock,design,bench --out build/ci/bench_drp_slice -j 2"),
        ("place drp_slice", "make ci-place THREADS=4"),
        ("synth drp_switch", "make switch-synth THREADS=2"),
        ("synth civet_drp", "make top-synth-ci THREADS=1"),
    ],
    [
        ("coverage and mutants civet_drp", "signoff run signoff/civet_drp.toml --only coverage,mutants --out build/ci/mutants_civet_drp -j 8"),
        ("early drp_slice", "make early-slice"),
        ("early drp_switch", "make early-switch"),
        ("early civet_drp", "make early-top"),
        ("four-state", "bash scripts/fourstate.sh"),
        ("reference model", "python3 model/drp_ref.py --selftest"),
        ("signoff resume", "bash scripts/signoff_resume_test.sh && "
         "! bash scripts/signoff_resume_test.sh tests/cases/signoff_step_stale_resume.mk"),
        ("top outline", "python3 scripts/check_top_outline.py && "
         "! python3 scripts/check_top_outline.py --outline tests/cases/top_outline_narrow.tcl"),
    ],
]


def run(step):
    name, command = step
    log = LOGS / (name.replace(" ", "_") + ".log")
    start = time.time()
    with open(log, "w") as stream:
        code = subprocess.run(command, shell=True, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
    tail = log.read_text(errors="replace").strip().splitlines()[-1:] or [""]
    return name, code, time.time() - start, tail[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--only", help="comma-separated step names to run")
    args = parser.parse_args()
    chosen = set(args.only.split(",")) if args.only else None
    LOGS.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for stage in STAGES:
        steps = [step for step in stage if chosen is None or step[0] in chosen]
        with concurrent.futures.ThreadPoolExecutor(len(steps) or 1) as pool:
            for name, code, seconds, last in pool.map(run, steps):
                verdict = "PASS" if code == 0 else "FAIL"
                print(f"{verdict} {name} ({seconds:.0f} s): {last}", flush=True)
                passed += code == 0
                failed += code != 0
    print(f"ci: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
