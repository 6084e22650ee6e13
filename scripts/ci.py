#!/usr/bin/env python3
# Continuous integration steps

import subprocess
import sys
import time

BAD_SETTINGS = "build/ci/settings_bad_utilization.tcl"

STEPS = [
    ("model unit tests", ["make", "--no-print-directory", "model-test"]),
    ("test generator on small netlists", ["make", "--no-print-directory", "atpg-test"]),
    ("vectors match their generator", ["sh", "-c", "python3 tests/gen_cases.py >/dev/null && git diff --exit-code --stat -- tests/cases"]),
    ("partition bench", ["make", "--no-print-directory", "bench-resolver"]),
    ("top bench", ["make", "--no-print-directory", "bench-top"]),
    ("partition coverage", ["signoff", "run", "signoff/mrr_resolver.toml", "--only", "coverage"]),
    ("top coverage", ["signoff", "run", "signoff/mrr_top.toml", "--only", "coverage"]),
    ("mutants", ["signoff", "run", "signoff/mrr_top.toml", "--only", "mutants"]),
    ("partition flow to global placement and floorplan targets", ["make", "--no-print-directory", "check-floorplan-resolver"]),
    ("floorplan check fails on a bad input", ["sh", "-c",
        "mkdir -p build/ci && sed 's/^set utilization .*/set utilization 0.50/' flow/mrr_resolver/settings.tcl > " + BAD_SETTINGS
        + " && ! openroad -python -exit scripts/check_floorplan.py build/mrr_resolver/placed.odb " + BAD_SETTINGS]),
    ("early sign-off, partition", ["signoff", "run", "signoff/mrr_resolver.toml", "--early", "build/mrr_resolver/placed.odb"]),
    ("top synthesis", ["make", "--no-print-directory", "synth-top"]),
    ("early sign-off, top", ["signoff", "run", "signoff/mrr_top.toml", "--early", "build/mrr_top/synth.v"]),
]


def verdict_ok(output):
    lines = [line for line in output.strip().splitlines() if line.strip()]
    if not lines:
        return True
    last = lines[-1]
    if "SIGNOFF" in last:
        return "SIGNOFF PASS" in last or "SIGNOFF PARTIAL" in last or "SIGNOFF OPEN" in last
    return True


def main():
    passed = 0
    failed = []
    for name, command in STEPS:
        print(f"== {name}: {' '.join(command)}", flush=True)
        start = time.time()
        result = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        sys.stdout.write(result.stdout[-6000:])
        ok = result.returncode == 0 and verdict_ok(result.stdout)
        print(f"== {name}: {'passed' if ok else 'FAILED'} in {time.time() - start:.0f} s", flush=True)
        if ok:
            passed += 1
        else:
            failed.append(name)
    for name in failed:
        print(f"failed: {name}")
    print(f"{passed} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
