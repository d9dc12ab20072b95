# -----------------------------------------------------------------------------
# bus_way_split.py  Bank ways split at the bank channel
# -----------------------------------------------------------------------------
# Reads a bus report written with BUS_WAY_CELLS=1 and prints, for each bank
# command and bank result segment, the pin-to-pin hops of its longest way
# inside the bank's channel and beyond it.
import re
import sys

# Channel x ranges in um, from the bus plan's channel points (106.2 and
# 264.4) and the 26 um channel, widened by 0.5 um for cells on the edge
WEST_CHANNEL = (93.0, 120.0)
EAST_CHANNEL = (251.0, 278.0)
CENTRE_X = 185.3

SEGMENT = re.compile(
    r"^(bank_cmd|bank_rsp)\s+g_bank\[(\d)\]\S*\s+(\S+)\s+(forward|backward)"
    r"\s+\S+\s+\d+\s+\d+\s+\d+\s+(\d+)\s+(\d+)\s+[\d.]+\s+([\d.]+)")
POINT = re.compile(r"\(([-\d.]+), ([-\d.]+)\)")


def hop(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def in_channel(point, east):
    low, high = EAST_CHANNEL if east else WEST_CHANNEL
    return low <= point[0] <= high


if len(sys.argv) != 2:
    sys.exit("usage: bus_way_split.py REPORT")
lines = open(sys.argv[1]).read().split("\n")
if not any(line.startswith("      ") for line in lines):
    sys.exit("bus_way_split: no way cells in the report, run the check with BUS_WAY_CELLS=1")

print(f"{'bus':9} {'bank':>4} {'limit':>5} {'routed':>7} {'hops':>5} "
      f"{'channel':>7} {'cells':>5} {'beyond':>6} {'cells':>5}  far end")
count = 0
index = 0
while index < len(lines):
    match = SEGMENT.match(lines[index])
    if not match:
        index += 1
        continue
    bus, bank, segment, direction, plan, limit, routed = match.groups()
    start = end = None
    cells = []
    index += 1
    while index < len(lines) and lines[index].startswith("    "):
        text = lines[index]
        points = [tuple(map(float, p)) for p in POINT.findall(text)]
        if text.startswith("    longest between"):
            start, end = points[0], points[-1]
        elif text.startswith("      ") and points:
            cells.append(points[-1])
        index += 1
    if start is None:
        sys.exit(f"bus_way_split: {bus} bank {bank} has no longest way")

    # Drivers are listed from the start pin outward. A forward way's first
    # net is driven by its start pin itself.
    way = [start] + (cells if direction == "backward" else cells[1:]) + [end]
    east = start[0] > CENTRE_X
    split = 0
    while split + 1 < len(way) and in_channel(way[split + 1], east):
        split += 1
    channel = sum(hop(a, b) for a, b in zip(way[:split + 1], way[1:split + 1]))
    beyond = sum(hop(a, b) for a, b in zip(way[split:], way[split + 1:]))
    print(f"{bus:9} {bank:>4} {limit:>5} {routed:>7} {channel + beyond:5.0f} "
          f"{channel:7.0f} {split:5d} {beyond:6.0f} {len(way) - 1 - split:5d}  "
          f"({end[0]:.1f}, {end[1]:.1f})")
    count += 1

if count != 16:
    sys.exit(f"bus_way_split: {count} bank segments read, 16 expected")
