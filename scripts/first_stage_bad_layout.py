#!/usr/bin/env python3
"""Writes a copy of a top's DEF whose last flop on the chain to scan_out[31]
samples the reset pin core_rst_n, as a side reset synchronizer's first stage
does."""

import re
import sys

REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate4sd[123])_")


def main():
    if len(sys.argv) != 3:
        print("usage: first_stage_bad_layout.py GOOD.def BAD.def")
        return 2
    text = open(sys.argv[1]).read()
    masters = dict(re.findall(r"^\s*- (\S+) (sg13g2_\S+) ", text, re.M))
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S)
    if not section:
        print("first_stage_bad_layout: no NETS section")
        return 1
    nets = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section.group(1), re.M | re.S):
        nets[match.group(1)] = (match, re.findall(r"\( (\S+) (\S+) \)", match.group(2)))

    # LAST FLOP OF THE LINK CHAIN
    def net_of(component, pin):
        for name, (_, pins) in nets.items():
            if (component, pin) in pins:
                return name
        return None

    net = net_of("PIN", "scan_out[31]") or net_of("PIN", r"scan_out\[31\]")
    flop = None
    for _ in range(16):
        if net is None:
            break
        drivers = [(c, p) for c, p in nets[net][1] if c != "PIN" and p in ("Q", "X", "Y")]
        if not drivers:
            break
        component, pin = drivers[0]
        master = masters.get(component, "")
        if master.startswith("sg13g2_sdf"):
            flop = component
            break
        if not REPEATER.match(master):
            break
        net = net_of(component, "A")
    if flop is None:
        print("first_stage_bad_layout: no flop drives scan_out[31]")
        return 1

    # ITS D ON THE RESET PIN
    data_net = net_of(flop, "D")
    reset_net = net_of("PIN", "core_rst_n")
    if data_net is None or reset_net is None:
        print("first_stage_bad_layout: no D net or no core_rst_n net")
        return 1
    edits = []
    match = nets[data_net][0]
    body = match.group(0).replace(f" ( {flop} D )", "", 1)
    edits.append((match.start() + section.start(1), match.end() + section.start(1), body))
    match = nets[reset_net][0]
    body = match.group(0).replace(" ( PIN core_rst_n )", f" ( PIN core_rst_n ) ( {flop} D )", 1)
    edits.append((match.start() + section.start(1), match.end() + section.start(1), body))
    for start, end, body in sorted(edits, reverse=True):
        text = text[:start] + body + text[end:]
    open(sys.argv[2], "w").write(text)
    print(f"first_stage_bad_layout: {flop} D moved onto core_rst_n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
