#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# run_bench.py  Runs the bench builds of bench.mk and judges them
# -----------------------------------------------------------------------------
import argparse
import json
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

UNITS = ("_permille", "_cycles", "_ns")
REPORTED = ("dispatch_rate_permille", "dispatch_latency_cycles", "sparse_dispatch_rate_permille",
            "jump_response_gap_cycles", "same_bucket_cycles", "ready_rise_cycles")
FAILURES = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error|%Fatal")

# Flops, memories and unset bench variables start random, as in the sign-off's
# gate-level runs, where the sign-off bench itself starts from zeros.
RANDOM_START = ("+verilator+rand+reset+2", "+verilator+seed+5")


def figure_name(name, banks):
    for unit in UNITS:
        if name.endswith(unit):
            return f"bench_{name[:-len(unit)]}_{banks}banks{unit}"
    return f"bench_{name}_{banks}banks"


def run_one(binary, banks, plusargs, period_ns, seconds, log):
    command = [str(binary), *RANDOM_START, *plusargs.split(), f"+period_ns={period_ns}"]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
        output = result.stdout + result.stderr
        code = result.returncode
    except subprocess.TimeoutExpired as error:
        output = (error.stdout or b"").decode(errors="replace") + f"\ntimed out after {seconds} s\n"
        code = -1
    log.write_text(" ".join(command) + "\n" + output)
    lines = [line for line in output.splitlines() if line.strip() and not line.startswith("- ")]
    passed = code == 0 and lines and lines[-1].strip() == "BENCH PASS" and not FAILURES.search(output)
    reported = re.search(r"^FIGURE calendar_banks (\S+)$", output, re.M)
    if reported and reported.group(1) != str(banks):
        output += f"\nbuild for {banks} banks ran {reported.group(1)}\n"
        passed = False
    return passed, output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", default="build/bench")
    parser.add_argument("--banks", nargs="+", type=int, default=[4, 8])
    parser.add_argument("--seconds", type=int, default=60)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--only", nargs="*", default=None, help="plusargs entries to run")
    options = parser.parse_args()

    design = json.load(open("design.json"))
    period_ns = design["clocks"][0]["period_ns"]
    runs = options.only or design["bench"]["plusargs"]

    jobs = []
    for banks in options.banks:
        binary = Path(options.build) / f"banks{banks}" / "bench"
        for plusargs in runs:
            name = plusargs.replace("+", "").replace(" ", ",")
            jobs.append((banks, plusargs, binary, Path(options.build) / f"banks{banks}" / f"{name}.log"))

    def job(entry):
        banks, plusargs, binary, log = entry
        if not binary.exists():
            return entry, False, f"missing build {binary}"
        return (entry, *run_one(binary, banks, plusargs, period_ns, options.seconds, log))

    failed = 0
    with ThreadPoolExecutor(max_workers=options.jobs) as pool:
        for (banks, plusargs, _, log), passed, output in pool.map(job, jobs):
            print(f"{'PASS' if passed else 'FAIL'}  {banks} banks  {plusargs}  ({log})")
            if not passed:
                failed += 1
                print("\n".join(output.splitlines()[-12:]))
                continue
            for match in re.finditer(r"^FIGURE (\S+) (\S+)$", output, re.M):
                if match.group(1) in REPORTED:
                    print(f"FIGURE {figure_name(match.group(1), banks)} {match.group(2)}")

    print(f"bench builds: {len(jobs) - failed} of {len(jobs)} runs passed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
