#!/usr/bin/env python3
"""Writes the table of spare clusters of a routed DEF for the integration notes."""

import argparse
import sys
from collections import defaultdict

from check_floorplan import (CheckError, FLOP, SCAN_PORTS, SPARE, Netlist, bbox, read_clusters, read_def,
                             read_lef)


def chains(layout, netlist, level):
    """Chain index and position of every flop."""
    place = {}
    for index in sorted(SCAN_PORTS[level]):
        port_net = next((net for net, pins in layout["nets"].items() if ("PIN", f"scan_in[{index}]") in pins), None)
        visited = set()
        end = netlist.follow(port_net, visited)
        position = 0
        while end is not None and end[0] == "flop":
            place[end[1]] = (index, position)
            position += 1
            end = netlist.follow(netlist.pin_net.get((end[1], "Q")), visited)
    return place


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--clusters", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--title", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        layout = read_def(arguments.def_path)
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        clusters = read_clusters(arguments.clusters)
        netlist = Netlist(layout, masters)
    except CheckError as error:
        print(f"spare table: {error}")
        return 1
    level = layout["design"]
    on_chain = chains(layout, netlist, level)

    cells = defaultdict(list)
    buffers = defaultdict(int)
    for name, component in layout["components"].items():
        match = SPARE.match(name)
        if match:
            cells[match.group(1)].append((name, component))
        elif name.startswith("spare_c") and "_clock_" in name:
            buffers[name.split("_")[1]] += 1
    rows = []
    for cluster in sorted(clusters):
        members = cells.get(cluster, [])
        if not members:
            print(f"spare table: cluster {cluster} has no cells")
            return 1
        boxes = [bbox(component, masters) for _, component in members]
        x = sum((b[0] + b[2]) / 2 for b in boxes) / len(boxes)
        y = sum((b[1] + b[3]) / 2 for b in boxes) / len(boxes)
        flops = sorted(name for name, component in members if FLOP.match(component["master"]))
        links = [on_chain.get(flop) for flop in flops]
        if any(link is None for link in links):
            print(f"spare table: a flop of {cluster} is on no chain")
            return 1
        chain = ", ".join(sorted({str(link[0]) for link in links}))
        positions = ", ".join(str(link[1]) for link in links)
        leaf = netlist.pin_net.get((flops[0], "CLK"), "none")
        rows.append((cluster, f"{x:,.1f}", f"{y:,.1f}", str(len(members)), clusters[cluster][2],
                     leaf.replace("\\", ""), chain, positions))

    header = ("cluster", "x um", "y um", "cells", "clock", "clock net of its flops", "chain", "positions")
    widths = [max(len(header[i]), *(len(row[i]) for row in rows)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f".. Written by scripts/spare_table.py from the routed DEF; do not edit.", "",
             arguments.title, "", rule, "  ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines))
    print(f"spare table: {len(rows)} clusters of {level} to {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
