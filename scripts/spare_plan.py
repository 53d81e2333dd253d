#!/usr/bin/env python3
"""Places the spare-cell clusters of one level from its routed DEF."""

import argparse
import sys

import numpy

from check_floorplan import (CheckError, FLOP, PARTITION, TOP, Netlist, bbox, read_config, read_def,
                             read_lef)

# GRID AND WINDOW
GRID_UM = 10.0
WINDOW_BINS = 3  # bins each side of the centre's bin: a 70 um square
MIN_GAP_UM = 4.0  # narrower gaps take no spare
ROOM_FACTOR = 1.5  # free area round a centre, in cluster areas
WIDE_FACTOR = 2  # gaps of a flop's width round a centre, per spare flop
FILL = ("sg13g2_fill_",)
NOT_COUNTED = FILL


def zones(layout, masters, core, halo, margin):
    """Rectangles that no cluster centre may come near."""
    blocked = []
    partitions = []
    for component in layout["components"].values():
        master = masters[component["master"]]
        if master["class"] == "BLOCK":
            box = bbox(component, masters)
            blocked.append((box[0] - halo - margin, box[1] - halo - margin,
                            box[2] + halo + margin, box[3] + halo + margin))
            if component["master"] == PARTITION:
                partitions.append(box)
    # The partition row with its channels is closed from its lowest edge up.
    if partitions:
        bottom = min(box[1] for box in partitions)
        blocked.append((core[0], bottom - halo - margin, core[2], core[3]))
    for blockage in layout["blockages"]:
        if not blockage["soft"]:
            box = blockage["rect"]
            blocked.append((box[0] - margin, box[1] - margin, box[2] + margin, box[3] + margin))
    return blocked


def free_runs(layout, masters):
    """Runs of abutting fill cells in each row: the free space of a routed layout."""
    cells = []
    for component in layout["components"].values():
        if component["master"].startswith(NOT_COUNTED):
            box = bbox(component, masters)
            cells.append((box[1], box[0], box[2], box[3] - box[1]))
    cells.sort()
    runs = []
    for y, x0, x1, height in cells:
        if runs and runs[-1][0] == y and abs(runs[-1][2] - x0) < 1e-3:
            runs[-1][2] = x1
        else:
            runs.append([y, x0, x1, height])
    return runs


def room(runs, core, flop_width):
    """Usable free area and wide gaps per grid bin."""
    columns = int((core[2] - core[0]) // GRID_UM) + 1
    rows = int((core[3] - core[1]) // GRID_UM) + 1
    usable = numpy.zeros((rows, columns))
    wide = numpy.zeros((rows, columns))
    for y, x0, x1, height in runs:
        length = x1 - x0
        if length < MIN_GAP_UM:
            continue
        row = int((y - core[1]) // GRID_UM)
        if length >= flop_width:
            wide[row, int(((x0 + x1) / 2 - core[0]) // GRID_UM)] += 1
        first = int((x0 - core[0]) // GRID_UM)
        last = int((x1 - core[0] - 1e-6) // GRID_UM)
        for column in range(first, last + 1):
            left = max(x0, core[0] + column * GRID_UM)
            right = min(x1, core[0] + (column + 1) * GRID_UM)
            usable[row, column] += max(0.0, right - left) * height
    return usable, wide


def window_sum(values, half):
    padded = numpy.pad(values, half)
    total = padded.cumsum(0).cumsum(1)
    total = numpy.pad(total, ((1, 0), (1, 0)))
    size = 2 * half + 1
    return (total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--config", required=True, help="flow/LEVEL/config.mk")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--reach", type=float, required=True, help="um, register to cluster centre")
    parser.add_argument("--control-reach", type=float, required=True, help="um, for control registers")
    parser.add_argument("--control", action="append", default=[], help="instance prefix of control logic")
    parser.add_argument("--group", action="append", default=[],
                        help="name prefix of registers that a planned fix takes, given a cluster of their own")
    parser.add_argument("--cluster-area", type=float, required=True, help="um2 of one cluster's cells")
    parser.add_argument("--flops", type=int, required=True, help="spare flops in one cluster")
    parser.add_argument("--flop-width", type=float, required=True, help="um, one spare flop")
    parser.add_argument("--wide-factor", type=float, default=WIDE_FACTOR,
                        help="gaps of a flop's width round a centre, per spare flop")
    parser.add_argument("--margin", type=float, default=30.0, help="um kept from halos and the partition row")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    try:
        layout = read_def(arguments.def_path)
        masters = {}
        for path in arguments.lef:
            read_lef(path, masters)
        settings = read_config(arguments.config)
    except CheckError as error:
        print(f"spare plan: {error}")
        return 1
    level = layout["design"]
    if level not in (PARTITION, TOP):
        print(f"spare plan: unknown level {level}")
        return 1
    core = [float(value) for value in settings["CORE_AREA"].split()]
    halo = float(settings["MACRO_PLACE_HALO"].split()[0])

    # REGISTERS
    names = []
    points = []
    control = []
    for name, component in sorted(layout["components"].items()):
        if FLOP.match(component["master"]):
            box = bbox(component, masters)
            names.append(name)
            points.append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
            control.append(any(name.startswith(prefix + ".") for prefix in arguments.control))
    if not points:
        print("spare plan: no registers in the DEF")
        return 1
    registers = numpy.array(points)
    reach = numpy.where(numpy.array(control), arguments.control_reach, arguments.reach)

    # CANDIDATE CENTRES
    # Bin centres whose window holds twice a cluster's area in gaps of at
    # least MIN_GAP_UM, with room for the spare flops in gaps of their width.
    runs = free_runs(layout, masters)
    if not runs:
        print("spare plan: the DEF holds no fill, so its free space is unknown")
        return 1
    bin_area, bin_wide = room(runs, core, arguments.flop_width)
    rows, columns = bin_area.shape
    gy, gx = numpy.mgrid[0:rows, 0:columns]
    all_x = (core[0] + (gx + 0.5) * GRID_UM).ravel()
    all_y = (core[1] + (gy + 0.5) * GRID_UM).ravel()
    allowed = (all_x < core[2]) & (all_y < core[3])
    for box in zones(layout, masters, core, halo, arguments.margin):
        allowed &= ~((all_x > box[0]) & (all_x < box[2]) & (all_y > box[1]) & (all_y < box[3]))

    def candidates():
        usable = window_sum(bin_area, WINDOW_BINS).ravel()
        wide = window_sum(bin_wide, WINDOW_BINS).ravel()
        fits = allowed & (usable >= ROOM_FACTOR * arguments.cluster_area) & (wide >= arguments.wide_factor * arguments.flops)
        return all_x[fits], all_y[fits]

    # A chosen cluster takes its area and its flops' gaps from the bins
    # nearest its centre, so that later clusters do not count on them.
    def take(x, y):
        row = int((y - core[1]) // GRID_UM)
        column = int((x - core[0]) // GRID_UM)
        window = [(abs(r - row) + abs(c - column), r, c)
                  for r in range(max(0, row - WINDOW_BINS), min(rows, row + WINDOW_BINS + 1))
                  for c in range(max(0, column - WINDOW_BINS), min(columns, column + WINDOW_BINS + 1))]
        area = arguments.cluster_area
        flops = arguments.wide_factor * arguments.flops
        for _, r, c in sorted(window):
            used = min(area, bin_area[r, c])
            bin_area[r, c] -= used
            area -= used
            gaps = min(flops, bin_wide[r, c])
            bin_wide[r, c] -= gaps
            flops -= gaps

    xs, ys = candidates()
    if len(xs) == 0:
        print("spare plan: no candidate centre has room for a cluster")
        return 1

    # COVER
    # Control units get a cluster at their registers' centre first, then the
    # register farthest from every cluster picks the candidate within its
    # reach that covers the most uncovered registers, until none is left.
    centres = []
    for prefix in arguments.control:
        members = [index for index, name in enumerate(names) if name.startswith(prefix + ".")]
        if not members:
            print(f"spare plan: no registers under {prefix}")
            return 1
        mean = registers[members].mean(axis=0)
        pick = int(numpy.argmin(numpy.abs(xs - mean[0]) + numpy.abs(ys - mean[1])))
        centres.append((xs[pick], ys[pick], prefix))
        take(xs[pick], ys[pick])
        xs, ys = candidates()

    for prefix in arguments.group:
        members = [index for index, name in enumerate(names) if name.startswith(prefix)]
        if not members:
            print(f"spare plan: no registers named {prefix}*")
            return 1
        mean = registers[members].mean(axis=0)
        pick = int(numpy.argmin(numpy.abs(xs - mean[0]) + numpy.abs(ys - mean[1])))
        centres.append((xs[pick], ys[pick], prefix.rstrip("._") + "*"))
        take(xs[pick], ys[pick])
        xs, ys = candidates()

    def distances():
        if not centres:
            return numpy.full(len(registers), numpy.inf)
        cx = numpy.array([c[0] for c in centres])
        cy = numpy.array([c[1] for c in centres])
        return (numpy.abs(registers[:, 0:1] - cx) + numpy.abs(registers[:, 1:2] - cy)).min(axis=1)

    while True:
        nearest = distances()
        uncovered = nearest > reach
        if not uncovered.any():
            break
        worst = int(numpy.argmax(numpy.where(uncovered, nearest - reach, -numpy.inf)))
        near = numpy.abs(xs - registers[worst, 0]) + numpy.abs(ys - registers[worst, 1]) <= reach[worst]
        if not near.any():
            print(f"spare plan: no candidate within {reach[worst]:g} um of {names[worst]}")
            return 1
        cand_x, cand_y = xs[near], ys[near]
        open_points = registers[uncovered]
        open_reach = reach[uncovered]
        gain = ((numpy.abs(open_points[:, 0:1] - cand_x) + numpy.abs(open_points[:, 1:2] - cand_y))
                <= open_reach[:, None]).sum(axis=0)
        pick = int(numpy.argmax(gain))
        centres.append((cand_x[pick], cand_y[pick], "cover"))
        take(cand_x[pick], cand_y[pick])
        xs, ys = candidates()

    # OUTPUT
    order = sorted(range(len(centres)), key=lambda index: (round(centres[index][0], 2), round(centres[index][1], 2)))
    clusters = [(f"c{rank:02d}", centres[index][0], centres[index][1], centres[index][2])
                for rank, index in enumerate(order)]
    cx = numpy.array([c[1] for c in clusters])
    cy = numpy.array([c[2] for c in clusters])
    spread = numpy.abs(registers[:, 0:1] - cx) + numpy.abs(registers[:, 1:2] - cy)
    owner = spread.argmin(axis=1)
    nearest = spread.min(axis=1)
    # Each cluster's flops take the clock that most of its registers have.
    try:
        netlist = Netlist(layout, masters)
        roots = [netlist.clock_root(name) for name in names]
    except CheckError as error:
        print(f"spare plan: {error}")
        return 1
    domains = []
    for index in range(len(clusters)):
        counts = {}
        for member in numpy.flatnonzero(owner == index):
            if roots[member] is not None:
                counts[roots[member]] = counts.get(roots[member], 0) + 1
        if not counts:
            print(f"spare plan: no clocked register near cluster {clusters[index][0]}")
            return 1
        domains.append(max(sorted(counts), key=counts.get))

    with open(arguments.tcl, "w") as tcl:
        tcl.write(f"# Written by scripts/spare_plan.py from {arguments.def_path}\n")
        tcl.write("set spare_clusters {\n")
        for (name, x, y, reason), domain in zip(clusters, domains):
            tcl.write(f"  {{{name} {x:.2f} {y:.2f} {domain} {reason}}}\n")
        tcl.write("}\n")
    with open(arguments.report, "w") as report:
        report.write(f"level {level}, {len(registers)} registers, {len(clusters)} clusters, "
                     f"reach {arguments.reach:g} um, control reach {arguments.control_reach:g} um\n")
        report.write(f"largest register distance {nearest.max():.1f} um "
                     f"({names[int(nearest.argmax())]})\n")
        control_mask = numpy.array(control)
        if control_mask.any():
            report.write(f"largest control register distance {nearest[control_mask].max():.1f} um\n")
        report.write("cluster  x_um      y_um      registers  farthest_um  clock      placed_for\n")
        for index, (name, x, y, reason) in enumerate(clusters):
            members = owner == index
            farthest = nearest[members].max() if members.any() else 0.0
            report.write(f"{name}      {x:8.2f}  {y:8.2f}  {int(members.sum()):9d}  {farthest:11.1f}  "
                         f"{domains[index]:<9}  {reason}\n")
    print(open(arguments.report).read(), end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
