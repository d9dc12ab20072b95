#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_sim.py  Four-state reset simulation of the netlist
# -----------------------------------------------------------------------------
import argparse
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CONTROL_OUTPUTS = ["ing_ready", "rej_valid", "disp_req_ready", "disp_rsp_valid", "ring_out_valid"]
MUST_RISE = ["ing_ready", "disp_req_ready"]


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# =============================================================================
# Tools
# =============================================================================
def run(command, log, timeout):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT)
        except subprocess.TimeoutExpired:
            fail(f"{command[0]} timed out after {timeout} s (log {log})")
    if result.returncode != 0:
        tail = "".join(Path(log).read_text().splitlines(keepends=True)[-20:])
        fail(f"{command[0]} exited with {result.returncode} (log {log})\n{tail}")
    return time.monotonic() - started


def check_models(netlist, model_files):
    defined = set()
    for path in model_files:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", Path(netlist).read_text(), re.M))
    used -= {"module"}
    missing = sorted(used - defined)
    if missing:
        fail(f"no simulation model for {', '.join(missing)}")


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--models", required=True, nargs="+", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    for path in [arguments.netlist, *arguments.models]:
        if not path.is_file():
            fail(f"missing input {path}")
    for tool in ["iverilog", "vvp"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Build
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    models = [ROOT / "tb/netlist/icg_cell.v", *arguments.models, *macros]
    check_models(arguments.netlist, models)
    program = work / "reset_sim.vvp"
    sources = [ROOT / "tb/netlist/reset_tb.sv", *models, arguments.netlist]
    seconds = run(["iverilog", "-g2012", "-s", "reset_tb", "-o", str(program), *[str(source) for source in sources]],
                  work / "build.log", arguments.timeout)
    print(f"reset_sim: iverilog build in {seconds:.0f} s")
    build_lines = [line for line in (work / "build.log").read_text().splitlines() if line.strip()]
    if build_lines:
        fail(f"{work / 'build.log'}: unexpected compiler output: {build_lines[0]}")

    # Reset
    log = work / "sim.log"
    seconds = run(["vvp", "-n", str(program)], log, arguments.timeout)
    print(f"reset_sim: simulation in {seconds:.0f} s")

    # Verdict
    results = {}
    release = None
    data_unknown = None
    done = False
    output_pattern = re.compile(r"RESET output (\w+) domain (core|ring) samples (\d+) unknown (\d+) "
                                r"first_unknown (-?\d+) first_one (-?\d+)")
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        if match := output_pattern.fullmatch(line):
            results[match.group(1)] = [match.group(2), *[int(value) for value in match.groups()[2:]]]
        elif match := re.fullmatch(r"RESET release core (\d+) ring (\d+)", line):
            release = {"core": int(match.group(1)), "ring": int(match.group(2))}
        elif match := re.fullmatch(r"RESET data_unknown rej (\d+) disp_rsp (\d+) ring_out (\d+)", line):
            data_unknown = match.groups()
        elif re.fullmatch(r"RESET cycles core \d+ ring \d+", line):
            continue
        elif line == "RESET done":
            done = True
        elif re.fullmatch(r"\S+:\d+: \$finish called at \d+ \(1ps\)", line):
            continue
        else:
            fail(f"{log}: unparsed line: {line}")
    if not done or release is None or data_unknown is None:
        fail(f"{log}: the testbench did not finish its report")
    if sorted(results) != sorted(CONTROL_OUTPUTS):
        fail(f"{log}: results for {', '.join(sorted(results))}")

    failures = []
    print(f"{'output':<16} {'clock':<6} {'samples':>8} {'unknown':>8} {'first 1':>8}")
    for name in CONTROL_OUTPUTS:
        domain, samples, unknown, first_unknown, first_one = results[name]
        start = release[domain]
        rise = "-" if first_one < 0 else str(first_one - start)
        print(f"{name:<16} {domain:<6} {samples:>8} {unknown:>8} {rise:>8}")
        if samples == 0:
            failures.append(f"{name} was never sampled")
        if unknown:
            phase = "with the reset held" if first_unknown < start else "after the reset"
            failures.append(f"{name} is unknown in {unknown} of {samples} samples, "
                            f"first {phase} ({first_unknown - start} {domain} cycles from the release)")
        if name in MUST_RISE and first_one < 0:
            failures.append(f"{name} never rose after the reset")
    print(f"reset_sim: unknown data output bits at the end: rej {data_unknown[0]} of 46, "
          f"disp_rsp {data_unknown[1]} of 42, ring_out {data_unknown[2]} of 47 (not judged)")
    for failure in failures:
        print(f"reset_sim: FAIL {failure}")
    if failures:
        return 1
    print(f"reset_sim: PASS {len(CONTROL_OUTPUTS)} control outputs known in every sample from the second half of the reset on")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_sim: FAIL {error}")
        sys.exit(1)
