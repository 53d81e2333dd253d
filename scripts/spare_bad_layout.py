#!/usr/bin/env python3
"""Writes a copy of a spares DEF with three faults: one spare moved 100 um,
one spare input off its tie, and one spare flop clocked behind a clock gate."""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: spare_bad_layout.py GOOD.def BAD.def")
        return 2
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # MOVED SPARE
    moved = re.search(r"(- spare_c\d+_nand2_1_0 sg13g2_nand2_1 \+ PLACED \( )(\d+) (\d+)", text)
    if not moved:
        print("spare_bad_layout: no spare NAND2 in the DEF")
        return 1
    x = int(moved.group(2)) + 100 * units
    text = text[:moved.start(2)] + str(x) + text[moved.end(2):]

    # INPUT OFF ITS TIE
    cut = re.search(r" \( spare_c\d+_inv_1_0 A \)", text)
    if not cut:
        print("spare_bad_layout: no tied spare inverter in the DEF")
        return 1
    text = text[:cut.start()] + text[cut.end():]

    # FLOP BEHIND A CLOCK GATE
    gate = re.search(r"- (\S+) sg13g2_s?lgcp_1 ", text)
    flop = re.search(r" \( (spare_c\d+_sdfrbpq_1_0) CLK \)", text)
    if not gate or not flop:
        print("spare_bad_layout: no clock gate or no spare flop in the DEF")
        return 1
    text = text[:flop.start()] + text[flop.end():]
    pin = re.search(r"\( %s GCLK \)" % re.escape(gate.group(1)), text)
    if not pin:
        print("spare_bad_layout: the clock gate drives no net")
        return 1
    text = text[:pin.end()] + f" ( {flop.group(1)} CLK )" + text[pin.end():]
    open(sys.argv[2], "w").write(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
