#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_shift_sim.py  Shift simulation through every scan chain
# -----------------------------------------------------------------------------
import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
RING_CHAIN = 7
MIN_COMPARED = 64


class CheckError(Exception):
    pass


def fail(message):
    raise CheckError(message)


# =============================================================================
# Chain report and order
# =============================================================================
def read_report(path):
    header = ["chain", "length", "clock", "inverts", "first", "last"]
    chains = {}
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines or lines[0].split() != header:
        fail(f"{path}: first line is not the chain report header")
    for line in lines[1:]:
        match = re.fullmatch(r"(\d+)\s+(\d+)\s+(core_clk|ring_clk)\s+(yes|no)\s+(\S+)\s+(\S+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line: {line}")
        chain = int(match.group(1))
        length = int(match.group(2))
        if chain in chains:
            fail(f"{path}: chain {chain} listed twice")
        if length < 1:
            fail(f"{path}: chain {chain} is empty")
        expected_clock = "ring_clk" if chain == RING_CHAIN else "core_clk"
        if match.group(3) != expected_clock:
            fail(f"{path}: chain {chain} is clocked by {match.group(3)}, not {expected_clock}")
        inverts = match.group(4) == "yes"
        if inverts != bool(length % 2):
            fail(f"{path}: chain {chain} of {length} flops is reported with inverts {match.group(4)}")
        chains[chain] = {"length": length, "inverts": int(inverts)}
    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path}: chains {sorted(chains)} instead of 0 to {CHAINS - 1}")
    return chains


def read_order(path, chains):
    positions = {chain: 0 for chain in chains}
    names = set()
    for line in path.read_text().splitlines():
        if not line.strip():
            continue
        match = re.fullmatch(r"(\d+) (\d+) (\S+)", line.strip())
        if not match:
            fail(f"{path}: unparsed line: {line}")
        chain = int(match.group(1))
        if chain not in positions:
            fail(f"{path}: unknown chain {chain}")
        if int(match.group(2)) != positions[chain]:
            fail(f"{path}: chain {chain} position {match.group(2)} out of order")
        positions[chain] += 1
        names.add(match.group(3))
    for chain, count in positions.items():
        if count != chains[chain]["length"]:
            fail(f"{path}: chain {chain} lists {count} flops, the report {chains[chain]['length']}")
    return names


# =============================================================================
# Tools
# =============================================================================
def run(command, log, timeout, environment=None):
    started = time.monotonic()
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT,
                                    timeout=timeout, cwd=ROOT, env=environment)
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
    parser.add_argument("--database", required=True, type=Path)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--order", required=True, type=Path)
    parser.add_argument("--models", required=True, nargs="+", type=Path)
    parser.add_argument("--work", required=True, type=Path)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    for path in [arguments.database, arguments.report, arguments.order, *arguments.models]:
        if not path.is_file():
            fail(f"missing input {path}")
    for tool in ["openroad", "verilator", "make"]:
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    chains = read_report(arguments.report)
    chained = read_order(arguments.order, chains)

    work = arguments.work
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Netlist
    netlist = work / "placed.v"
    environment = dict(os.environ, SCAN_DB=str(arguments.database), SCAN_NETLIST=str(netlist))
    seconds = run(["openroad", "-no_init", "-exit", "-threads", "1", "scripts/scan_shift_netlist.tcl"],
                  work / "netlist.log", arguments.timeout, environment)
    if not netlist.is_file():
        fail(f"openroad wrote no {netlist}")
    print(f"scan_shift: netlist written in {seconds:.0f} s")

    # Every flop belongs to a chain
    netlist_text = netlist.read_text()
    plain_flops = re.findall(r"^\s*DFF\w+\s+\\?(\S+)", netlist_text, re.M)
    if plain_flops:
        fail(f"{len(plain_flops)} flops without scan, such as {plain_flops[0]}")
    scan_flops = set(re.findall(r"^\s*SDFH\w+\s+\\?(\S+)", netlist_text, re.M))
    if scan_flops != chained:
        outside = sorted(scan_flops - chained)
        unknown = sorted(chained - scan_flops)
        fail(f"{len(outside)} scan flops in no chain {outside[:3]}, "
             f"{len(unknown)} chained flops not in the netlist {unknown[:3]}")

    # Build
    # Any warning stops the build, except the clock gate's intended latch.
    macros = sorted((ROOT / "rtl" / "macros").glob("*.sv"))
    models = [ROOT / "tb/netlist/icg_cell.v", *arguments.models, *macros]
    check_models(netlist, models)
    sources = [ROOT / "tb/netlist/scan_shift_tb.sv", *models, netlist]
    build = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb", "-Wno-LATCH",
             "--x-initial", "unique", "-j", str(arguments.threads),
             "--Mdir", str(work / "obj"), "-o", "scan_shift_sim", "-CFLAGS", "-O1",
             *[str(source) for source in sources]]
    seconds = run(build, work / "build.log", arguments.timeout)
    print(f"scan_shift: verilator build in {seconds:.0f} s")

    # Shift
    plusargs = []
    for chain, entry in chains.items():
        plusargs += [f"+chain_length{chain}={entry['length']}", f"+chain_inverts{chain}={entry['inverts']}"]
    log = work / "sim.log"
    seconds = run([str(work / "obj" / "scan_shift_sim"), "+verilator+rand+reset+2", *plusargs],
                  log, arguments.timeout)
    print(f"scan_shift: simulation in {seconds:.0f} s")

    # Verdict
    results = {}
    verdict = None
    cycles = None
    chain_pattern = re.compile(r"SCAN chain (\d+) length (\d+) inverts (\d) compared (\d+) mismatches (\d+) "
                               r"measured (-?\d+) measured_inverts (-?\d+) source (-?\d+)")
    for line in log.read_text().splitlines():
        if not line.strip():
            continue
        if match := chain_pattern.fullmatch(line):
            results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
        elif match := re.fullmatch(r"SCAN cycles (\d+)", line):
            cycles = int(match.group(1))
        elif match := re.fullmatch(r"SCAN (PASS|FAIL)", line):
            verdict = match.group(1)
        elif re.fullmatch(r"- \S+:\d+: Verilog \$finish|- S i m u l a t i o n .*|- Verilator: (\$finish at|cpu) .*", line):
            continue
        else:
            fail(f"{log}: unparsed line: {line}")
    if verdict is None or cycles is None:
        fail(f"{log}: the testbench gave no verdict")
    if sorted(results) != list(range(CHAINS)):
        fail(f"{log}: results for chains {sorted(results)}")

    failed = []
    print(f"{'chain':<6} {'clock':<9} {'length':>7} {'inverts':>8} {'compared':>9} {'errors':>7} {'measured':>9}")
    for chain in range(CHAINS):
        length, inverts, compared, errors, measured, measured_inverts, _ = results[chain]
        expected = chains[chain]
        clock = "ring_clk" if chain == RING_CHAIN else "core_clk"
        found = "none" if measured < 0 else f"{measured}{' inv' if measured_inverts else ''}"
        print(f"{chain:<6} {clock:<9} {length:>7} {'yes' if inverts else 'no':>8} {compared:>9} {errors:>7} {found:>9}")
        if length != expected["length"] or inverts != expected["inverts"]:
            fail(f"chain {chain}: the testbench shifted {length} flops, the report gives {expected['length']}")
        if compared < MIN_COMPARED or errors or measured != length or measured_inverts != inverts:
            failed.append(chain)
    for chain in failed:
        length, inverts, _, errors, measured, measured_inverts, source = results[chain]
        if source >= 0:
            cause = f"output follows scan_in[{source}]"
        elif measured < 0:
            cause = "no delay of the input matches the output (stuck or broken)"
        else:
            cause = f"output follows the input after {measured} cycles, {'inverted' if measured_inverts else 'not inverted'}"
        print(f"scan_shift: FAIL chain {chain}: {errors} bits differ, expected {length} cycles "
              f"{'inverted' if inverts else 'not inverted'}, {cause}")
    if failed or verdict != "PASS":
        print(f"scan_shift: FAIL {len(failed)} of {CHAINS} chains")
        return 1
    print(f"scan_shift: PASS {CHAINS} chains, {sum(entry['length'] for entry in chains.values())} flops, "
          f"{cycles} shift cycles")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"scan_shift: FAIL {error}")
        sys.exit(1)
