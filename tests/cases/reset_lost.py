#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# reset_lost.py  Netlist copy with one control flop's reset tied off
# -----------------------------------------------------------------------------
import argparse
import re
import sys
from pathlib import Path

OUTPUT_PINS = {"Y", "QN", "H", "L", "GCLK"}
RESET_NET = re.compile(r"core_rst_n|\\?rst_n|\\?u_core_reset\.stage\[\d+\]")

parser = argparse.ArgumentParser()
parser.add_argument("netlist", type=Path)
parser.add_argument("copy", type=Path)
parser.add_argument("--register", default="rej_valid")
arguments = parser.parse_args()

text = arguments.netlist.read_text()
instance_pattern = re.compile(r"^  (\w+) (\\\S+ |\S+) \((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(([^()]*)\)")

# Drivers
instances = {}
driver = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.group(1), match.group(2).strip(), match.group(3)
    pins = {pin: net.strip() for pin, net in pin_pattern.findall(body)}
    instances[name] = (master, pins, match.start(3), match.end(3))
    for pin, net in pins.items():
        if pin in OUTPUT_PINS:
            driver[net] = name

# Register
flops = [name for name in instances if name.lstrip("\\").startswith(arguments.register + "$")]
if len(flops) != 1:
    sys.exit(f"reset_lost: {len(flops)} flops named {arguments.register}$*")
flop = flops[0]
gate = driver.get(instances[flop][1]["D"])
if gate is None:
    sys.exit(f"reset_lost: nothing drives D of {flop}")
gate_master, gate_pins, body_start, body_end = instances[gate]


# Follows buffers and inverters back to a reset net
# A net is a reset source when its cone reaches only the reset pins and
# synchronizer stages through simple gates. Its value with every reset
# inactive (1) is the level to tie it to.
GATES = {
    "BUF": lambda values: values[0],
    "INV": lambda values: 1 - values[0],
    "AND": lambda values: int(all(values)),
    "NAND": lambda values: 1 - int(all(values)),
    "OR": lambda values: int(any(values)),
    "NOR": lambda values: 1 - int(any(values)),
}


def inactive_value(net, depth=0):
    if RESET_NET.fullmatch(net):
        return 1
    name = driver.get(net)
    if name is None or depth > 40:
        return None
    master, pins, _, _ = instances[name]
    if master.startswith("DFF") and RESET_NET.fullmatch(name.lstrip("\\").split("$")[0]):
        return 0 if pins.get("QN") == net else 1
    function = next((GATES[prefix] for prefix in sorted(GATES, key=len, reverse=True)
                     if master.startswith(prefix)), None)
    if function is None:
        return None
    values = []
    for pin, input_net in sorted(pins.items()):
        if pin in OUTPUT_PINS:
            continue
        value = inactive_value(input_net, depth + 1)
        if value is None:
            return None
        values.append(value)
    return function(values)


def reset_source(net):
    value = inactive_value(net)
    if value is None:
        return None
    return net, value


found = []
for pin, net in gate_pins.items():
    if pin in OUTPUT_PINS:
        continue
    source = reset_source(net)
    if source is not None:
        found.append((pin, net, *source))
if len(found) != 1:
    sys.exit(f"reset_lost: {gate} ({gate_master}) before {flop} has {len(found)} reset inputs")

# Tie the reset input to its inactive level
pin, net, source, value = found[0]
level = f"1'b{value}"
body = text[body_start:body_end]
body = re.sub(rf"\.{pin}\({re.escape(net)}\s*\)", f".{pin}({level})", body, count=1)
arguments.copy.write_text(text[:body_start] + body + text[body_end:])
print(f"reset_lost: {gate} ({gate_master}) pin {pin} tied to {level}, was {net} from {source}, "
      f"so {flop} is never reset")
