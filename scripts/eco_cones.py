#!/usr/bin/env python3
"""Functional ECO: the fan-in cones of changed and new registers, as layout edits."""
import argparse
import re
import sys
from collections import deque

SEQUENTIAL = re.compile(r"^sg13g2_(s?df|dllr|dlh|dll|s?lgcp)")
BUFFER = re.compile(r"^sg13g2_(buf|dlygate)")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


class EcoError(Exception):
    pass


# NETLIST

def name_of(token):
    """A name as the layout database holds it: escaped identifiers keep their brackets escaped."""
    if token.startswith("\\"):
        return token[1:].replace("[", "\\[").replace("]", "\\]")
    return token


def split_concatenation(tokens, path, instance):
    parts, current = [], []
    for token in tokens + [","]:
        if token != ",":
            current.append(token)
            continue
        if len(current) == 1:
            parts.append(name_of(current[0]))
        elif len(current) == 4 and current[1] == "[":
            parts.append(f"{name_of(current[0])}[{current[2]}]")
        else:
            raise EcoError(f"{path}: instance {instance} has a connection that is not a net or a bit")
        current = []
    return parts


def read_netlist(path, top):
    """Ports and instances of one flat module: {port: direction}, {inst: (master, {pin: net})}."""
    text = re.sub(r"/\*.*?\*/|//[^\n]*|\(\*.*?\*\)", " ", open(path).read(), flags=re.S)
    tokens = TOKEN.findall(text)
    position = 0
    while position < len(tokens) and not (tokens[position] == "module" and name_of(tokens[position + 1]) == top):
        position += 1
    if position == len(tokens):
        raise EcoError(f"{path}: no module {top}")
    ports, ranges, instances = {}, {}, {}
    while position < len(tokens) and tokens[position] != ";":
        position += 1
    position += 1
    while True:
        if position >= len(tokens):
            raise EcoError(f"{path}: module {top} has no endmodule")
        word = tokens[position]
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            position += 1
            width = None
            if tokens[position] == "[":
                width = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while tokens[position] != ";":
                if tokens[position] != ",":
                    name = name_of(tokens[position])
                    if word != "wire":
                        ports[name] = word
                    if width:
                        ranges[name] = width
                position += 1
            position += 1
            continue
        if word == "assign":
            raise EcoError(f"{path}: assign statements are not expected in a mapped netlist")
        master = word
        instance = name_of(tokens[position + 1])
        if tokens[position + 2] != "(":
            raise EcoError(f"{path}: cannot read the statement at '{master} {instance}'")
        position += 3
        pins = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                raise EcoError(f"{path}: instance {instance} has a connection by position")
            pin = tokens[position + 1]
            position += 3
            net = []
            while tokens[position] != ")":
                net.append(tokens[position])
                position += 1
            position += 1
            if net and net[0] == "{" and net[-1] == "}":
                parts = split_concatenation(net[1:-1], path, instance)
                for index, part in enumerate(parts):
                    pins[f"{pin}[{len(parts) - 1 - index}]"] = part
            elif net:
                pins[pin] = split_concatenation(net, path, instance)[0]
        position += 2
        instances[instance] = (master, pins)
    bits = {}
    for port, direction in ports.items():
        if port in ranges:
            high, low = ranges[port]
            for index in range(min(high, low), max(high, low) + 1):
                bits[f"{port}[{index}]"] = direction
        else:
            bits[port] = direction
    return bits, instances


def read_directions(paths, functions):
    """Output pins of every cell in the Liberty files, and the function of each output."""
    outputs = {}
    pattern = re.compile(r'\bcell\s*\(\s*"?([^")\s]+)"?\s*\)|\b(?:pin|bus)\s*\(\s*"?([^")\s]+)"?\s*\)'
                         r'|\bdirection\s*:\s*"?(\w+)|\bfunction\s*:\s*"([^"]*)"')
    for path in paths:
        cell = pin = None
        for match in pattern.finditer(open(path).read()):
            if match.group(1):
                cell, pin = match.group(1), None
                outputs.setdefault(cell, set())
            elif match.group(2):
                pin = match.group(2)
            elif cell and pin and match.group(3) == "output":
                outputs[cell].add(pin)
            elif cell and pin and match.group(4) is not None:
                functions[(cell, pin)] = match.group(4)
    return outputs


def evaluator(function):
    """A Python expression for a Liberty function of plain pins."""
    expression = function.replace("!", " not ").replace("*", " and ").replace("+", " or ").replace("^", " != ")
    if re.search(r"[^A-Za-z0-9_() ]|\bI?QN?\b", expression.replace("!=", "")):
        return None
    return compile(expression.strip(), function, "eval")


def truth_table(master, output, pins, functions, compiled):
    """Inputs and truth table of one gate output, in terms of its distinct nets."""
    key = (master, output)
    if key not in compiled:
        compiled[key] = evaluator(functions[key]) if key in functions else None
    code = compiled[key]
    if code is None:
        return None
    nets = sorted(set(pins.values()))
    if len(nets) > 6:
        return None
    table = 0
    for row in range(1 << len(nets)):
        values = {net: bool(row >> index & 1) for index, net in enumerate(nets)}
        scope = {pin: values[net] for pin, net in pins.items()}
        if eval(code, {"__builtins__": {}}, scope):
            table |= 1 << row
    return tuple(nets), table


def family(master):
    """A cell's function, whatever its drive strength."""
    return re.sub(r"_\d+$", "", master)


# CONES

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="netlist of the patched RTL")
    parser.add_argument("--start", required=True, help="netlist of the start layout")
    parser.add_argument("--top", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state changed, one RTL bit a line")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--scan-twin", action="append", default=[], help="FLOP=SCANFLOP")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    functions = {}
    compiled = {}
    outputs = read_directions(args.liberty, functions)
    ports, cells = read_netlist(args.netlist, args.top)
    _, start_cells = read_netlist(args.start, args.top)
    twins = dict(item.split("=") for item in args.scan_twin)

    def output_pins(master):
        if master not in outputs:
            raise EcoError(f"cell {master} is in no Liberty file")
        return outputs[master]

    driver = {}
    for instance, (master, pins) in cells.items():
        for pin, net in pins.items():
            if pin in output_pins(master):
                if net in driver:
                    raise EcoError(f"net {net} has two drivers")
                driver[net] = (instance, pin)
    for port, direction in ports.items():
        if direction == "input":
            driver[port] = (None, port)

    registers = {name for name, (master, _) in cells.items() if SEQUENTIAL.match(master)}
    by_output = {}
    for name in registers:
        for pin, net in cells[name][1].items():
            if pin in output_pins(cells[name][0]):
                by_output[net] = name

    changed = []
    for line in open(args.changed):
        bit = line.split("#")[0].strip()
        if not bit:
            continue
        escaped = bit.replace("[", "\\[").replace("]", "\\]")
        if escaped not in by_output and bit not in by_output:
            raise EcoError(f"changed register {bit} drives no net of that name in {args.netlist}")
        changed.append(by_output.get(escaped, by_output.get(bit)))
    added = sorted(name for name in registers if name not in start_cells)
    for name in added:
        if cells[name][0] not in twins:
            raise EcoError(f"new register {name} is a {cells[name][0]}, which has no scan twin given")
    if not changed and not added:
        raise EcoError("no changed and no new register")

    # Walk back from every D pin through combinational cells.
    cone = set()
    queue = deque(cells[name][1]["D"] for name in changed + added)
    while queue:
        net = queue.popleft()
        if net not in driver:
            raise EcoError(f"net {net} has no driver in {args.netlist}")
        instance, _ = driver[net]
        if instance is None or instance in cone or instance in registers:
            continue
        master, pins = cells[instance]
        if master not in outputs or not master.startswith("sg13g2_"):
            continue
        cone.add(instance)
        for pin, input_net in pins.items():
            if pin not in output_pins(master):
                queue.append(input_net)

    # SHARING
    # A cone gate whose inputs and function equal those of a start gate is
    # taken from the start layout, from the leaves up, so that the patch adds
    # only the logic that really changed.
    start_driver = {}
    start_index = {}
    start_gates = []
    for instance, (master, pins) in start_cells.items():
        if master not in outputs:
            continue
        for pin, net in pins.items():
            if pin in outputs[master]:
                start_driver[net] = (instance, pin)
        if SEQUENTIAL.match(master) or not master.startswith("sg13g2_") or len(outputs[master]) != 1:
            continue
        start_gates.append((instance, master, pins))

    # Buffers and delay cells that layout added are looked through.
    def unbuffered(net):
        for _ in range(64):
            if net not in start_driver:
                return net
            instance = start_driver[net][0]
            master, pins = start_cells[instance]
            if not BUFFER.match(master):
                return net
            (net,) = [value for pin, value in pins.items() if pin not in outputs[master]]
        return net

    for instance, master, pins in start_gates:
        if BUFFER.match(master):
            continue
        (output,) = outputs[master]
        inputs = {pin: unbuffered(net) for pin, net in pins.items() if pin != output}
        key = truth_table(master, output, inputs, functions, compiled)
        if key is not None:
            start_index.setdefault(key, pins[output])

    shared = {}

    def start_net(net):
        """The start layout's net that carries this net of the patched netlist, if any."""
        if net in shared:
            return shared[net]
        instance, pin = driver[net]
        if instance is None:
            return net
        if instance in cone or instance in added:
            return None
        net = start_cells[instance][1].get(pin)
        return unbuffered(net) if net is not None else None

    order = []
    placed = set()

    def visit(instance):
        if instance in placed:
            return
        placed.add(instance)
        master, pins = cells[instance]
        for pin, net in pins.items():
            source = driver[net][0]
            if pin not in output_pins(master) and source in cone:
                visit(source)
        order.append(instance)

    for instance in sorted(cone):
        visit(instance)
    for instance in order:
        master, pins = cells[instance]
        if len(output_pins(master)) != 1:
            continue
        (output,) = output_pins(master)
        inputs = {pin: start_net(net) for pin, net in pins.items() if pin != output}
        if any(net is None for net in inputs.values()):
            continue
        key = truth_table(master, output, inputs, functions, compiled)
        match = start_index.get(key) if key is not None else None
        if match is not None:
            shared[pins[output]] = match
    reused = {instance for instance in cone if all(net in shared for pin, net in cells[instance][1].items()
                                                   if pin in output_pins(cells[instance][0]))}
    cone -= reused

    def reference(net):
        if net in shared:
            return f"net:{shared[net]}"
        instance, pin = driver[net]
        if instance is None:
            return f"port:{pin}"
        if instance in cone or instance in added:
            return f"new:{args.prefix}{net}" if instance in cone else f"new:{net}"
        if instance not in start_cells:
            raise EcoError(f"cone leaf {instance} is not in the start netlist")
        return f"pin:{instance}/{pin}"

    def like(name, pin):
        """An unchanged register that shares this register's net on the pin."""
        net = cells[name][1][pin]
        module = name.rsplit(".", 1)[0] + "."
        for other in sorted(registers, key=lambda other: (not other.startswith(module), other)):
            if other not in added and other in start_cells and cells[other][1].get(pin) == net:
                return other
        raise EcoError(f"no start register shares net {net} on {pin} with {name}")

    # TCL EDITS
    lines = []
    for instance in sorted(cone):
        master, pins = cells[instance]
        connections = []
        for pin in sorted(pins):
            connections += [pin, reference(pins[pin]) if pin not in output_pins(master) else f"new:{args.prefix}{pins[pin]}"]
        lines.append(f"eco::cell {{{args.prefix}{instance}}} {master} {{{' '.join('{' + c + '}' for c in connections)}}}")
    for name in added:
        master, pins = cells[name]
        connections = ["D", reference(pins["D"]), "Q", f"new:{pins['Q']}"]
        for pin in ("CLK", "RESET_B"):
            if pin in pins:
                connections += [pin, f"like:{like(name, pin)}/{pin}"]
        lines.append(f"eco::register {{{name}}} {twins[master]} {{{' '.join('{' + c + '}' for c in connections)}}}")
    for name in sorted(changed):
        lines.append(f"eco::rewire {{{name}}} D {{{reference(cells[name][1]['D'])}}}")

    with open(args.tcl, "w") as handle:
        handle.write(f"# Generated by scripts/eco_cones.py from {args.netlist}\n")
        handle.write("\n".join(lines) + "\n")

    masters = {}
    for instance in cone:
        masters[cells[instance][0]] = masters.get(cells[instance][0], 0) + 1
    with open(args.report, "w") as handle:
        handle.write(f"changed_registers {len(changed)}\nnew_registers {len(added)}\ncone_cells {len(cone)}\n")
        handle.write(f"shared_cells {len(reused)}\n")
        handle.write(f"patch_cells {len(cone) + len(added)}\n")
        for master in sorted(masters):
            handle.write(f"cell {master} {masters[master]}\n")
        for name in added:
            handle.write(f"new {name}\n")
        for name in sorted(changed):
            handle.write(f"changed {name}\n")
    print(f"eco_cones: {len(changed)} changed and {len(added)} new registers, {len(cone)} new cone cells, "
          f"{len(reused)} taken from the start layout")


if __name__ == "__main__":
    try:
        main()
    except EcoError as error:
        print(f"eco_cones: {error}", file=sys.stderr)
        sys.exit(1)
