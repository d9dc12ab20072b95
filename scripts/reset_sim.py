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
EVENTS = {
    "ready": "end of the sweep",
    "ingest": "ingest",
    "request": "request",
    "beyond": "ingest beyond the horizon",
    "group": "change of group",
}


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

    # Simulation
    log = work / "sim.log"
    seconds = run(["vvp", "-n", str(program)], log, arguments.timeout)
    print(f"reset_sim: simulation in {seconds:.0f} s")

    # Report lines
    results = {}
    events = {}
    answers = {}
    release = None
    answer_wait = None
    final = None
    data_unknown = None
    done = False
    hex_value = r"([0-9a-fA-FxXzZ]+)"
    expected_values = " ".join([hex_value] * 4)
    output_pattern = re.compile(r"RESET output (\w+) domain (core|ring) samples (\d+) unknown (\d+) "
                                r"first_unknown (-?\d+) at (\d+) first_one (-?\d+)")
    response_pattern = re.compile(rf"RESET response count (\d+) cycle (-?\d+) flow {hex_value} "
                                  rf"handle {hex_value} class {hex_value} thread {hex_value} expected {expected_values}")
    reject_pattern = re.compile(rf"RESET reject count (\d+) cycle (-?\d+) flow {hex_value} "
                                rf"handle {hex_value} slot {hex_value} cause {hex_value} expected {expected_values}")
    final_pattern = re.compile(r"RESET final ing_ready (\S) rej_valid (\S) disp_req_ready (\S) disp_rsp_valid (\S)")
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        if match := output_pattern.fullmatch(line):
            results[match.group(1)] = [match.group(2), *[int(value) for value in match.groups()[2:]]]
        elif match := re.fullmatch(r"RESET event (\w+) cycle (-?\d+) at (\d+)", line):
            events[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := response_pattern.fullmatch(line):
            answers["response"] = (int(match.group(1)), int(match.group(2)),
                                   ["flow", "handle", "class", "thread"], match.groups()[2:])
        elif match := reject_pattern.fullmatch(line):
            answers["reject"] = (int(match.group(1)), int(match.group(2)),
                                 ["flow", "handle", "slot", "cause"], match.groups()[2:])
        elif match := final_pattern.fullmatch(line):
            final = dict(zip(CONTROL_OUTPUTS, match.groups()))
        elif match := re.fullmatch(r"RESET release core (\d+) ring (\d+)", line):
            release = {"core": int(match.group(1)), "ring": int(match.group(2))}
        elif match := re.fullmatch(r"RESET wait answer (\d+)", line):
            answer_wait = int(match.group(1))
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
    if not done or None in (release, answer_wait, final, data_unknown):
        fail(f"{log}: the testbench did not finish its report")
    if sorted(results) != sorted(CONTROL_OUTPUTS):
        fail(f"{log}: results for {', '.join(sorted(results))}")
    if sorted(events) != sorted(EVENTS) or sorted(answers) != ["reject", "response"]:
        fail(f"{log}: events for {', '.join(sorted(events))}, answers for {', '.join(sorted(answers))}")

    # Control outputs
    failures = []
    print(f"{'output':<16} {'clock':<6} {'samples':>8} {'unknown':>8} {'first 1':>8}")
    for name in CONTROL_OUTPUTS:
        domain, samples, unknown, first_unknown, unknown_time, first_one = results[name]
        start = release[domain]
        rise = "-" if first_one < 0 else str(first_one - start)
        print(f"{name:<16} {domain:<6} {samples:>8} {unknown:>8} {rise:>8}")
        if samples == 0:
            failures.append(f"{name} was never sampled")
        if unknown:
            passed = [event for event in EVENTS if events[event][0] >= 0 and events[event][1] <= unknown_time]
            traffic = [event for event in passed if event != "ready"]
            since = f"{first_unknown - start} {domain} cycles from the release"
            if first_unknown < start:
                phase = f"with the reset held ({since})"
            elif not passed:
                phase = f"during the sweep ({since})"
            elif not traffic:
                phase = f"after the sweep, before any traffic ({since})"
            elif domain == "core":
                first = traffic[0]
                phase = f"after traffic began ({since}, {first_unknown - events[first][0]} after the {EVENTS[first]})"
            else:
                phase = f"after traffic began ({since})"
            failures.append(f"{name} is unknown in {unknown} of {samples} samples, first {phase}")
        if name in MUST_RISE and first_one < 0:
            failures.append(f"{name} never rose after the reset")

    # Stimuli
    print(f"{'stimulus':<16} {'cycle':>8} {'from release':>13}")
    for event, description in EVENTS.items():
        cycle = events[event][0]
        print(f"{event:<16} {cycle if cycle >= 0 else '-':>8} {cycle - release['core'] if cycle >= 0 else '-':>13}")
        if cycle < 0:
            failures.append(f"the {description} never happened")

    # Response and reject
    for kind, (count, cycle, fields, values) in answers.items():
        got, expected = values[:len(fields)], values[len(fields):]
        start_event = "request" if kind == "response" else "beyond"
        start = events[start_event][0]
        carried = " ".join(f"{field} {value}" for field, value in zip(fields, got))
        if count == 0:
            print(f"reset_sim: no {kind}")
            failures.append(f"no {kind} within {answer_wait} core cycles of the {EVENTS[start_event]}")
            continue
        delay = f"{cycle - start} cycles after the {EVENTS[start_event]}" if start >= 0 else "without its stimulus"
        print(f"reset_sim: {kind} at cycle {cycle}, {delay}, {carried}")
        if count != 1:
            failures.append(f"{count} {kind}s, expected 1")
        if [value.lower() for value in got] != [value.lower() for value in expected]:
            wanted = " ".join(f"{field} {value}" for field, value in zip(fields, expected))
            failures.append(f"the {kind} carries {carried}, expected {wanted}")

    # Idle ports at the end, unknown values being reported above
    idle = {"ing_ready": "1", "rej_valid": "0", "disp_req_ready": "1", "disp_rsp_valid": "0"}
    for name, level in idle.items():
        if final[name] in "01" and final[name] != level:
            failures.append(f"{name} is {final[name]} at the end, expected {level} with the ports idle")

    print(f"reset_sim: unknown data output bits at the end: rej {data_unknown[0]} of 46, "
          f"disp_rsp {data_unknown[1]} of 42, ring_out {data_unknown[2]} of 47 (not judged)")
    for failure in failures:
        print(f"reset_sim: FAIL {failure}")
    if failures:
        return 1
    print(f"reset_sim: PASS {len(CONTROL_OUTPUTS)} control outputs known in every sample from the second half "
          f"of the reset on, through an ingest, a request and its response, a reject and a change of group")
    return 0

if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset_sim: FAIL {error}")
        sys.exit(1)
