#!/usr/bin/env python3
"""Where a global route's overflow lies: a summary of the router's congestion
report (global_route -congestion_report_file, as make grt-headroom writes it).

Prints the overflow summed over 500 x 250 um tiles, the overflow on edges with
no capacity (those cross a macro, where the router went only because the rows
beside it were full), and the units whose nets cross the congested edges most
often. Fails on a report entry that it cannot read, and on an empty file.

usage: scripts/congestion_summary.py REPORT [REPORT...]
"""
import collections
import re
import sys

ENTRY = re.compile(
    r"violation type: (\w+) congestion\n"
    r"\tsrcs:(.*?)\n"
    r"\tcomment: capacity:(\d+) usage:(\d+) overflow:(\d+)\n"
    r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
LANE = re.compile(r"u_lanes/g_lane\\?\[(\d)\\?\]\.u_lane/")


def unit(net):
    """The design unit of a net name: a lane, the lane array's own logic
    (hub), a clock net, another top-level unit, or top."""
    if net.startswith("clk"):
        return "clock"
    lane = LANE.match(net)
    if lane:
        return "lane" + lane.group(1)
    if net.startswith("u_lanes/"):
        return "lanes_hub"
    return net.split("/")[0] if "/" in net else "top"


def summarize(path):
    text = open(path).read()
    if not text.strip():
        sys.exit(f"{path}: empty report")
    entries = ENTRY.findall(text)
    stated = text.count("violation type:")
    if len(entries) != stated:
        sys.exit(f"{path}: read {len(entries)} of {stated} entries")
    tiles = collections.Counter()
    kinds = collections.Counter()
    units = collections.Counter()
    over_macros = 0
    for kind, sources, capacity, _usage, overflow, x, y, _x2, _y2 in entries:
        overflow = int(overflow)
        tiles[(int(float(x) // 500) * 500, int(float(y) // 250) * 250)] += overflow
        kinds[kind] += overflow
        if capacity == "0":
            over_macros += overflow
        for source in sources.split():
            if source.startswith("net:"):
                units[unit(source[4:])] += 1
    total = sum(kinds.values())
    print(f"{path}: {len(entries)} congested edges, overflow {total} "
          f"({', '.join(f'{k.lower()} {v}' for k, v in sorted(kinds.items()))}), "
          f"{over_macros} on edges without capacity")
    print("overflow by 500 x 250 um tile, rows from the top (y), columns west to east (x)")
    print("    y \\ x " + "".join(f"{x:6d}" for x in range(0, 5000, 500)))
    for y in range(1500, -1, -250):
        print(f"{y:9d} " + "".join(f"{tiles.get((x, y), 0):6d}" for x in range(0, 5000, 500)))
    print("nets on congested edges by unit: "
          + ", ".join(f"{name} {count}" for name, count in units.most_common(10)))


def main():
    if len(sys.argv) < 2:
        sys.exit(__doc__)
    for path in sys.argv[1:]:
        summarize(path)


if __name__ == "__main__":
    main()
