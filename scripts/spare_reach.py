#!/usr/bin/env python3
"""Delay that a fix adds when its spare stands D um from its registers."""

import argparse
import re
import sys

import numpy

# WIRE AND LOADS
WIRE_FF_PER_UM = 0.173  # the flow's signal wire estimate
WIRE_OHM_PER_UM = 2.07
LOCAL_LOAD_FF = 5.0  # what the start cell drives today
START_SLEW_NS = 0.1
DISTANCES_UM = (50, 100, 150, 200, 250, 300, 350, 400)

# START CELL (its falling output) AND SPARE (its rising output)
CASES = (
    ("sg13g2_nand2_1", "A", "Y", "sg13g2_nor2_1", "A", "Y"),
    ("sg13g2_nand2_1", "A", "Y", "sg13g2_nor3_1", "A", "Y"),
    ("sg13g2_nand2_1", "A", "Y", "sg13g2_nand2_1", "A", "Y"),
    ("sg13g2_sdfrbpq_1", "CLK", "Q", "sg13g2_nor2_1", "A", "Y"),
)


class LibertyError(Exception):
    pass


def cell_text(text, name):
    match = re.search(r'\n\s*cell\s*\(\s*"?%s"?\s*\)' % re.escape(name), text)
    if not match:
        raise LibertyError(f"no cell {name}")
    end = re.search(r"\n\s*cell\s*\(", text[match.end():])
    return text[match.start():match.end() + (end.start() if end else len(text))]


def block(text, head):
    """The braced body that follows head."""
    start = text.find("{", text.find(head))
    depth = 0
    for index in range(start, len(text)):
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        if depth == 0:
            return text[start + 1:index]
    raise LibertyError(f"unclosed {head}")


def pin_block(cell, pin):
    match = re.search(r'\n\s*pin\s*\(\s*"?%s"?\s*\)' % re.escape(pin), cell)
    if not match:
        raise LibertyError(f"no pin {pin}")
    return block(cell[match.start():], match.group(0).strip())


def table(arc, name):
    match = re.search(r"\b%s\s*\(" % name, arc)
    if not match:
        raise LibertyError(f"no table {name}")
    body = block(arc[match.start():], name)
    index_1 = [float(v) for v in re.search(r'index_1\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    index_2 = [float(v) for v in re.search(r'index_2\s*\(\s*"([^"]*)"', body).group(1).split(",")]
    rows = re.findall(r'"([^"]*)"', re.search(r"values\s*\((.*?)\)\s*;", body, re.S).group(1))
    values = numpy.array([[float(v) for v in row.split(",")] for row in rows])
    return numpy.array(index_1), numpy.array(index_2), values


def lookup(entry, slew, load):
    """Bilinear in slew (ns) and load (pF), extrapolated at the edges."""
    index_1, index_2, values = entry

    def bracket(axis, value):
        position = int(numpy.clip(numpy.searchsorted(axis, value) - 1, 0, len(axis) - 2))
        return position, (value - axis[position]) / (axis[position + 1] - axis[position])

    i, u = bracket(index_1, slew)
    j, v = bracket(index_2, load)
    return ((1 - u) * (1 - v) * values[i, j] + u * (1 - v) * values[i + 1, j]
            + (1 - u) * v * values[i, j + 1] + u * v * values[i + 1, j + 1])


def arc(text, cell_name, related, output):
    cell = cell_text(text, cell_name)
    body = pin_block(cell, output)
    for match in re.finditer(r"\btiming\s*\(\s*\)", body):
        timing = block(body[match.start():], "timing")
        if re.search(r'related_pin\s*:\s*"?%s"?\s*;' % related, timing):
            return timing
    raise LibertyError(f"no arc {related} to {output} in {cell_name}")


def input_cap(text, cell_name, pin):
    body = pin_block(cell_text(text, cell_name), pin)
    match = re.search(r"\bcapacitance\s*:\s*([\d.eE+-]+)", body)
    if not match:
        raise LibertyError(f"no capacitance on {cell_name}/{pin}")
    return float(match.group(1))


def added_delay(text, case, distance):
    start, start_in, start_out, spare, spare_in, spare_out = case
    start_arc = arc(text, start, start_in, start_out)
    spare_arc = arc(text, spare, spare_in, spare_out)
    wire_pf = WIRE_FF_PER_UM * distance / 1000.0
    wire_kohm = WIRE_OHM_PER_UM * distance / 1000.0
    spare_pin = input_cap(text, spare, spare_in)
    local = LOCAL_LOAD_FF / 1000.0

    before = lookup(table(start_arc, "cell_fall"), START_SLEW_NS, local)
    driven = lookup(table(start_arc, "cell_fall"), START_SLEW_NS, local + wire_pf + spare_pin)
    slew = lookup(table(start_arc, "fall_transition"), START_SLEW_NS, local + wire_pf + spare_pin)
    out_wire = wire_kohm * (wire_pf / 2 + spare_pin)
    slew_far = slew + 2.2 * out_wire
    spare_delay = lookup(table(spare_arc, "cell_rise"), slew_far, wire_pf + local)
    back_wire = wire_kohm * (wire_pf / 2 + local)
    return driven - before + out_wire + spare_delay + back_wire


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--liberty", required=True, help="the slow corner's standard-cell Liberty")
    arguments = parser.parse_args()
    try:
        text = open(arguments.liberty).read()
        rows = []
        for case in CASES:
            rows.append((case, [added_delay(text, case, d) for d in DISTANCES_UM]))
    except (OSError, LibertyError, AttributeError, ValueError) as error:
        print(f"spare reach: {error}")
        return 1
    print(f"added delay in ns at the slow corner, wire {WIRE_FF_PER_UM} fF/um and {WIRE_OHM_PER_UM} ohm/um")
    print("start (fall)      spare (rise)      " + "".join(f"{d:>7d}" for d in DISTANCES_UM))
    for case, delays in rows:
        label = f"{case[0][7:]} {case[2]:<4} {case[3][7:]:<17}"
        print(f"{label:<36}" + "".join(f"{value:7.3f}" for value in delays))
    return 0


if __name__ == "__main__":
    sys.exit(main())
