#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
from collections import defaultdict, deque

MAX_LENGTH = 800
SCAN_PERIOD_NS = 40.0
MARGIN_SHIFTS = 32
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
CELL_LIBERTY = os.path.join(KIT, "sg13g2_stdcell", "lib", "sg13g2_stdcell_typ_1p20V_25C.lib")
SRAM_DIR = os.path.join(KIT, "sg13g2_sram")
SRAM_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
CLOCK_GATE_MODEL = "tb/cells/sg13g2_slgcp_1.v"

SCAN_DATA_PIN = "SCD"
SCAN_ENABLE_PIN = "SCE"
CONSTANTS = {"1'b0", "1'b1", "1'bx", "1'bz"}


class CheckError(Exception):
    pass


# LIBERTY PINS

def liberty_pins(path):
    """Pin and bus directions of every cell in a Liberty file."""
    cells = {}
    cell = None
    pin = None
    pattern = re.compile(r'\b(cell|pin|bus)\s*\(\s*"?([^")\s]+)\s*"?\s*\)|\bdirection\s*:\s*"?(\w+)')
    with open(path) as handle:
        for match in pattern.finditer(handle.read()):
            kind, name, direction = match.groups()
            if kind == "cell":
                cell = cells.setdefault(name, {})
            elif kind in ("pin", "bus"):
                pin = name
            elif direction and cell is not None and pin is not None:
                cell.setdefault(pin, direction)
    return cells


# NETLIST PARSER

TOKEN = re.compile(r"""
    (?P<space>\s+) | (?P<line>//[^\n]*) | (?P<block>/\*.*?\*/) | (?P<attribute>\(\*.*?\*\)) |
    (?P<directive>`[^\n]*) | (?P<escaped>\\\S+) |
    (?P<number>\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+ | \d+) |
    (?P<name>[A-Za-z_][A-Za-z0-9_$]*) | (?P<symbol>.)
    """, re.S | re.X)
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")


def tokens_of(text):
    result = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "line", "block", "attribute", "directive"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            if not PLAIN_NAME.match(value):
                value = "\\" + value
            kind = "name"
        result.append((kind, value))
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []           # names in header order
        self.directions = {}      # port -> input/output/inout
        self.ranges = {}          # name -> (msb, lsb)
        self.assigns = []         # (lhs tokens, rhs tokens)
        self.instances = []       # (type, name, {pin: tokens})

    def bits(self, name):
        if name in self.ranges:
            msb, lsb = self.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "")

    def next(self):
        token = self.peek()
        self.position += 1
        return token

    def expect(self, value):
        token = self.next()
        if token[1] != value:
            raise CheckError(f"{self.path}: expected '{value}', found '{token[1]}' near token {self.position}")
        return token

    def until(self, value):
        """Tokens up to the closing value at depth zero, which is consumed."""
        depth = 0
        collected = []
        while True:
            token = self.next()
            if token[0] == "end":
                raise CheckError(f"{self.path}: unexpected end of file")
            if token[1] in "({[" and token[0] == "symbol":
                depth += 1
            elif token[1] in ")}]" and token[0] == "symbol":
                if depth == 0 and token[1] == value:
                    return collected
                depth -= 1
            elif token[1] == value and depth == 0:
                return collected
            collected.append(token)

    def range_of(self):
        if self.peek()[1] != "[":
            return None
        self.next()
        msb = int(self.next()[1])
        self.expect(":")
        lsb = int(self.next()[1])
        self.expect("]")
        return msb, lsb

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            token = self.next()
            if token[1] in ("module", "macromodule"):
                module = self.module()
                found[module.name] = module
        return found

    def declaration(self, module, kind):
        for word in ("wire", "reg", "logic", "signed"):
            if self.peek()[1] == word:
                self.next()
        width = self.range_of()
        names = []
        while True:
            name = self.next()[1]
            names.append(name)
            if width is not None:
                module.ranges[name] = width
            if self.peek()[1] == ",":
                self.next()
                if self.peek()[1] in ("input", "output", "inout"):
                    break
                continue
            break
        if kind in ("input", "output", "inout"):
            for name in names:
                module.directions[name] = kind
        return names

    def module(self):
        module = Module(self.next()[1])
        if self.peek()[1] == "#":
            self.next()
            self.expect("(")
            self.until(")")
        if self.peek()[1] == "(":
            self.next()
            while self.peek()[1] != ")":
                token = self.peek()
                if token[1] in ("input", "output", "inout"):
                    self.next()
                    module.ports.extend(self.declaration(module, token[1]))
                    continue
                self.next()
                if token[1] != ",":
                    module.ports.append(token[1])
            self.next()
        self.expect(";")

        while True:
            token = self.next()
            word = token[1]
            if token[0] == "end":
                raise CheckError(f"{self.path}: module {module.name} has no endmodule")
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "logic"):
                self.declaration(module, word)
                self.expect(";")
            elif word == "assign":
                body = self.until(";")
                split = [i for i, part in enumerate(body) if part[1] == "=" and part[0] == "symbol"]
                if not split:
                    raise CheckError(f"{self.path}: assign without '=' in {module.name}")
                module.assigns.append((body[:split[0]], body[split[0] + 1:]))
            elif token[0] == "name":
                if self.peek()[1] == "#":
                    self.next()
                    self.expect("(")
                    self.until(")")
                name = self.next()[1]
                self.expect("(")
                pins = {}
                while self.peek()[1] != ")":
                    part = self.next()
                    if part[1] == ",":
                        continue
                    if part[1] != ".":
                        raise CheckError(f"{self.path}: instance {name} in {module.name} is connected by position")
                    pin = self.next()[1]
                    self.expect("(")
                    pins[pin] = self.until(")")
                self.next()
                self.expect(";")
                module.instances.append((word, name, pins))
            else:
                self.until(";")


def expression_bits(tokens, module, path):
    """Net names of an expression, most significant bit first."""
    result = []
    position = 0

    def item():
        nonlocal position
        kind, value = tokens[position]
        if value == "{":
            position += 1
            if tokens[position][0] == "number" and position + 1 < len(tokens) and tokens[position + 1][1] == "{":
                count = int(tokens[position][1])
                position += 2
                inner = items("}")
                position += 1
                return inner * count
            inner = items("}")
            position += 1
            return inner
        if kind == "number":
            position += 1
            return constant_bits(value)
        position += 1
        if position < len(tokens) and tokens[position][1] == "[":
            first = int(tokens[position + 1][1])
            if tokens[position + 2][1] == ":":
                last = int(tokens[position + 3][1])
                position += 5
                step = -1 if first >= last else 1
                return [f"{value}[{i}]" for i in range(first, last + step, step)]
            position += 3
            return [f"{value}[{first}]"]
        return module.bits(value)

    def items(closing):
        nonlocal position
        collected = []
        while position < len(tokens) and tokens[position][1] != closing:
            if tokens[position][1] == ",":
                position += 1
                continue
            collected.extend(item())
        return collected

    result = items(None)
    if position != len(tokens):
        raise CheckError(f"{path}: cannot read expression {' '.join(v for _, v in tokens)}")
    return result


def constant_bits(text):
    text = text.replace(" ", "").replace("_", "")
    if "'" not in text:
        return [f"1'b{b}" for b in format(int(text), "032b")]
    width, body = text.split("'")
    base = body[0].lower() if body[0] not in "sS" else body[1].lower()
    digits = body[1:] if body[0] not in "sS" else body[2:]
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = format(int(digits), "b")
    else:
        value = "".join(d * per_digit if d.lower() in "xz?" else format(int(d, 16), f"0{per_digit}b")
                        for d in digits)
    width = int(width) if width else len(value)
    value = value.rjust(width, "0")[-width:]
    return [f"1'b{b.lower().replace('?', 'z')}" for b in value]


# FLAT GRAPH

class Graph:
    def __init__(self):
        self.parent = {}
        self.cells = []           # (path, type, {pin: [nets]})
        self.top = None

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second in CONSTANTS:
            first, second = second, first
        self.parent[second] = first


def flatten(modules, top_name, paths):
    graph = Graph()
    graph.top = modules[top_name]
    stack = [(top_name, "", {})]
    while stack:
        name, prefix, port_nets = stack.pop()
        module = modules[name]

        def net_of(local):
            if local in CONSTANTS:
                return local
            return port_nets.get(local, prefix + local)

        for left, right in module.assigns:
            left_bits = expression_bits(left, module, paths)
            right_bits = expression_bits(right, module, paths)
            if len(left_bits) != len(right_bits):
                raise CheckError(f"{name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for a, b in zip(left_bits, right_bits):
                graph.union(net_of(a), net_of(b))

        for cell_type, instance, pins in module.instances:
            path = prefix + instance
            if cell_type in modules:
                child = modules[cell_type]
                child_nets = {}
                for pin, tokens in pins.items():
                    if pin not in child.directions:
                        raise CheckError(f"{path}: module {cell_type} has no port {pin}")
                    port_bits = child.bits(pin)
                    bits = expression_bits(tokens, module, paths)
                    if bits and len(bits) != len(port_bits):
                        raise CheckError(f"{path}.{pin}: {len(bits)} bits for a port of {len(port_bits)}")
                    for port_bit, bit in zip(port_bits, bits):
                        child_nets[port_bit] = net_of(bit)
                stack.append((cell_type, path + "/", child_nets))
            else:
                graph.cells.append((path, cell_type,
                                    {pin: [net_of(b) for b in expression_bits(tokens, module, paths)]
                                     for pin, tokens in pins.items()}))
    return graph


# TRACING

def classify(cell_type):
    if re.match(r"sg13g2_(buf|clkbuf|dlygate)", cell_type):
        return "buffer"
    if re.match(r"sg13g2_(inv|clkinv)", cell_type):
        return "inverter"
    if re.match(r"sg13g2_dl", cell_type):
        return "latch"
    if re.match(r"sg13g2_(s?lgcp)", cell_type):
        return "clock_gate"
    return "other"


class Design:
    def __init__(self, graph, directions):
        self.graph = graph
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.cell_pins = {}
        self.cell_type = {}
        missing = set()
        for path, cell_type, pins in graph.cells:
            if cell_type not in directions:
                missing.add(cell_type)
                continue
            self.cell_type[path] = cell_type
            resolved = {}
            for pin, nets in pins.items():
                nets = [graph.find(n) for n in nets]
                resolved[pin] = nets
                direction = directions[cell_type].get(pin)
                if direction is None:
                    raise CheckError(f"{path}: {cell_type} has no pin {pin} in its Liberty")
                for net in nets:
                    if direction == "output":
                        self.drivers[net].append((path, pin))
                    else:
                        self.loads[net].append((path, pin))
            self.cell_pins[path] = resolved
        if missing:
            raise CheckError("no netlist module or Liberty view for " + ", ".join(sorted(missing)))

        top = graph.top
        self.port_net = {}
        for port in top.ports:
            for bit in top.bits(port):
                net = graph.find(bit)
                self.port_net[bit] = net
                if top.directions.get(port) == "input":
                    self.drivers[net].append(("<port>", bit))
                else:
                    self.loads[net].append(("<port>", bit))
        self.scan_flops = [path for path, pins in self.cell_pins.items()
                           if SCAN_DATA_PIN in pins and SCAN_ENABLE_PIN in pins]

    def pin_net(self, path, pin):
        nets = self.cell_pins[path].get(pin) or []
        return nets[0] if nets else None

    def output_net(self, path):
        for pin, nets in self.cell_pins[path].items():
            if nets and (path, pin) in self.drivers[nets[0]]:
                return nets[0]
        return None

    def successors(self, start):
        """Scan data pins and scan output ports fed from nets, through buffers, inverters and latches."""
        found = []
        seen = set()
        queue = deque(start)
        while queue:
            net, parity = queue.popleft()
            if net is None or (net, parity) in seen or net in CONSTANTS:
                continue
            seen.add((net, parity))
            for path, pin in self.loads[net]:
                if path == "<port>":
                    if pin.startswith("scan_out["):
                        found.append(("port", pin, parity))
                    continue
                kind = classify(self.cell_type[path])
                if pin == SCAN_DATA_PIN and path in self.scan_flop_set:
                    found.append(("flop", path, parity))
                elif kind == "buffer":
                    queue.append((self.output_net(path), parity))
                elif kind == "inverter":
                    queue.append((self.output_net(path), parity ^ 1))
                elif kind == "latch" and pin == "D":
                    queue.append((self.pin_net(path, "Q"), parity))
        return found

    def root(self, net, through_gates):
        """Port behind a net through buffers, inverters and (for clocks) clock gates."""
        parity = 0
        for _ in range(256):
            if net in CONSTANTS:
                return net, parity
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return (f"{len(drivers)} drivers", parity)
            path, pin = drivers[0]
            if path == "<port>":
                return pin, parity
            kind = classify(self.cell_type[path])
            if kind == "buffer":
                net = self.pin_net(path, "A")
            elif kind == "inverter":
                net = self.pin_net(path, "A")
                parity ^= 1
            elif kind == "clock_gate" and through_gates:
                net = self.pin_net(path, "CLK")
            else:
                return f"{self.cell_type[path]} {path}", parity
        return "a loop", parity

    def trace(self, scan_in, scan_out):
        chain = []
        on_chain = set()
        parity = 0
        start = [(self.port_net.get(scan_in), 0)]
        while True:
            found = self.successors(start)
            where = chain[-1] if chain else scan_in
            if not found:
                raise CheckError(f"{scan_in}: chain breaks after {where} ({len(chain)} flops)")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}" for kind, name, _ in found[:4])
                raise CheckError(f"{scan_in}: chain forks after {where} into {names}")
            kind, name, step_parity = found[0]
            parity ^= step_parity
            if kind == "port":
                if name != scan_out:
                    raise CheckError(f"{scan_in}: chain ends at {name}, not {scan_out}")
                return chain, parity
            if name in on_chain:
                raise CheckError(f"{scan_in}: chain loops back to {name}")
            chain.append(name)
            on_chain.add(name)
            start = [(self.pin_net(name, "Q"), 0), (self.pin_net(name, "Q_N"), 1)]


def read_design(level, netlists):
    modules = {}
    for path in netlists:
        with open(path) as handle:
            text = handle.read()
        for name, module in Parser(tokens_of(text), path).modules().items():
            # a later definition with cells replaces an empty stub
            if name not in modules or module.instances:
                modules[name] = module
    if level not in modules:
        raise CheckError(f"no module {level} in {' '.join(netlists)}")
    graph = flatten(modules, level, " ".join(netlists))

    directions = liberty_pins(CELL_LIBERTY)
    used = {cell_type for _, cell_type, _ in graph.cells}
    for cell_type in used - set(directions):
        macro_liberty = os.path.join(SRAM_DIR, "lib", f"{cell_type}_typ_1p20V_25C.lib")
        if os.path.exists(macro_liberty):
            directions.update(liberty_pins(macro_liberty))
    design = Design(graph, directions)
    design.scan_flop_set = set(design.scan_flops)
    return design, used


def trace_chains(design):
    top = design.graph.top
    if "scan_in" not in top.directions or "scan_out" not in top.directions:
        raise CheckError(f"{top.name} has no scan_in or scan_out port")
    chains = []
    errors = []
    for scan_in in reversed(top.bits("scan_in")):
        index = int(scan_in[scan_in.index("[") + 1:-1]) if "[" in scan_in else 0
        scan_out = f"scan_out[{index}]" if "[" in scan_in else "scan_out"
        try:
            flops, parity = design.trace(scan_in, scan_out)
        except CheckError as error:
            errors.append(str(error))
            continue
        domains = set()
        for flop in flops:
            port, clock_parity = design.root(design.pin_net(flop, "CLK"), True)
            domains.add(("~" if clock_parity else "") + port)
            enable, enable_parity = design.root(design.pin_net(flop, SCAN_ENABLE_PIN), False)
            if enable != "scan_en" or enable_parity:
                errors.append(f"{scan_in}: {flop} takes its scan enable from {'~' if enable_parity else ''}{enable}")
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out, "flops": flops,
                       "parity": parity, "domains": sorted(domains)})
    return chains, errors


# HARNESS

def write_harness(path, design, chains, capture):
    top = design.graph.top
    clocks = sorted({d for chain in chains for d in chain["domains"] if d in top.directions})
    width = len(top.bits("scan_in"))
    # the last marker must leave the longest chain inside the run
    shifts = max(len(chain["flops"]) for chain in chains) + 16 + 5 * len(chains) + MARGIN_SHIFTS
    lines = ["`timescale 1ns / 1ps", "", "module scan_flush_tb;", ""]
    lines.append(f"  localparam int CHAINS = {len(chains)};")
    lines.append(f"  localparam int SHIFTS = {shifts};")
    lines.append(f"  localparam real HALF_PERIOD = {SCAN_PERIOD_NS / 2};")
    lines.append("  localparam int BIT [CHAINS] = '{" + ", ".join(str(c["index"]) for c in chains) + "};")
    lines.append("  localparam int LENGTH [CHAINS] = '{" + ", ".join(str(len(c["flops"])) for c in chains) + "};")
    lines.append("  localparam bit INVERT [CHAINS] = '{" + ", ".join(str(c["parity"]) for c in chains) + "};")
    lines.append(f"  localparam bit CAPTURE = 1'b{int(capture)};")
    lines += ["", "  logic scan_clock = 1'b0;", "  logic scan_enable = 1'b1;", "  logic reset_n = 1'b0;",
              f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;", ""]

    connections = []
    for port in top.ports:
        direction = top.directions[port]
        if port == "scan_in":
            value = "scan_in"
        elif port == "scan_out":
            value = "scan_out"
        elif direction != "input":
            value = ""
        elif port in clocks:
            value = "scan_clock"
        elif port == "scan_en":
            value = "scan_enable"
        elif port == "test_mode":
            value = "1'b1"
        elif re.search(r"rst_n$|reset_n$", port):
            value = "reset_n"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    lines.append(f"  {top.name} dut (")
    lines.append(",\n".join(connections))
    lines += ["  );", ""]

    lines += """  // 0011 repeated, offset by chain and phase, with one bit flipped at a
  // chain's own place so that a chain of another length cannot match.
  function automatic logic stimulus(input int chain, input int step, input int phase);
    logic value;
    value = ((step + chain + 2 * phase) % 4) >= 2;
    if (step == 16 + 5 * chain + 3 * phase)
      value = !value;
    return value;
  endfunction

  int errors [CHAINS];
  int first_error [CHAINS];
  int checked [CHAINS];

  initial begin
    #(HALF_PERIOD);
    forever begin
      scan_clock = 1'b1;
      #(HALF_PERIOD);
      scan_clock = 1'b0;
      #(HALF_PERIOD);
    end
  end

  // Sampled while the clock is low: the value after `step` rising edges.
  task automatic shift(input int phase);
    for (int step = 0; step < SHIFTS; step++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (step >= LENGTH[chain]) begin
          checked[chain]++;
          if (scan_out[BIT[chain]] !== (stimulus(chain, step - LENGTH[chain], phase) ^ INVERT[chain])) begin
            if (errors[chain] == 0)
              first_error[chain] = phase * SHIFTS + step;
            errors[chain]++;
          end
        end
        scan_in[BIT[chain]] = stimulus(chain, step, phase);
      end
      @(negedge scan_clock);
    end
  endtask

  initial begin
    int failed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      checked[chain] = 0;
      first_error[chain] = -1;
    end
    #(HALF_PERIOD / 4.0);
    reset_n = 1'b1;
    #(HALF_PERIOD / 4.0);
    shift(0);
    if (CAPTURE) begin
      scan_enable = 1'b0;
      @(negedge scan_clock);
      scan_enable = 1'b1;
      shift(1);
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("FLUSH scan_out[%0d] length %0d checked %0d errors %0d first %0d", BIT[chain], LENGTH[chain],
               checked[chain], errors[chain], first_error[chain]);
      if (errors[chain] != 0 || checked[chain] == 0)
        failed++;
    end
    if (failed == 0)
      $display("FLUSH PASS");
    else
      $display("FLUSH FAIL %0d chains", failed);
    $finish;
  end

endmodule
""".splitlines()
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def write_cell_models(folder):
    """Functional models of the kit's cells from its Liberty, plus the clock gate."""
    if not os.path.exists(CLOCK_GATE_MODEL):
        raise CheckError(f"missing {CLOCK_GATE_MODEL}")
    models = os.path.join(folder, "cells.v")
    log = os.path.join(folder, "cells.log")
    with open(log, "w") as handle:
        status = subprocess.run(["yosys", "-q", "-p",
                                 f"read_liberty -ignore_miss_func {CELL_LIBERTY}; write_verilog -noattr {models}"],
                                stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(models):
        raise CheckError(f"cell models were not written, see {log}")
    with open(models) as handle:
        written = set(re.findall(r"^module\s+(\w+)", handle.read(), re.M))
    return models, written


def simulate(folder, netlists, design, used, chains, capture):
    for tool in ("yosys", "verilator"):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    models, written = write_cell_models(folder)
    sources = list(netlists) + [models, CLOCK_GATE_MODEL]
    for cell_type in sorted(used):
        if cell_type.startswith("RM_IHPSG13"):
            sources.append(os.path.join(SRAM_DIR, "verilog", f"{cell_type}.v"))
    if any(s.startswith("RM_IHPSG13") for s in used):
        sources += [os.path.join(SRAM_DIR, "verilog", core) for core in SRAM_CORES]
    missing = {c for c in used if not c.startswith("RM_IHPSG13") and c not in written and c != "sg13g2_slgcp_1"}
    if missing:
        raise CheckError("no model for " + ", ".join(sorted(missing)))
    for source in sources:
        if not os.path.exists(source):
            raise CheckError(f"missing {source}")

    harness = os.path.join(folder, "scan_flush_tb.sv")
    write_harness(harness, design, chains, capture)
    sources.append(harness)

    build_log = os.path.join(folder, "build.log")
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "scan_flush_tb", "--timescale", "1ns/1ps", "-j", "2", "--x-assign", "unique",
               "--x-initial", "unique", "-Mdir", os.path.join(folder, "obj"), "-o", "scan_flush_tb"] + sources
    print(f"building the harness from {len(sources)} files, log in {build_log}", flush=True)
    with open(build_log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=7200).returncode
    if status != 0:
        raise CheckError(f"harness build failed (exit {status}), see {build_log}")

    run_log = os.path.join(folder, "run.log")
    with open(run_log, "w") as handle:
        status = subprocess.run([os.path.join(folder, "obj", "scan_flush_tb"), "+verilator+rand+reset+2",
                                 "+verilator+seed+7"], stdout=handle, stderr=subprocess.STDOUT,
                                timeout=7200).returncode
    with open(run_log) as handle:
        output = handle.read().splitlines()
    results = [line for line in output if line.startswith("FLUSH ")]
    for line in results:
        print(line)
    if status != 0:
        raise CheckError(f"harness exit status {status}, see {run_log}")
    if not results or results[-1] != "FLUSH PASS":
        raise CheckError(f"flush failed, see {run_log}")
    if len([line for line in results if line.startswith("FLUSH scan_out")]) != len(chains):
        raise CheckError(f"harness reported another number of chains, see {run_log}")


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a stitched netlist and flush them in simulation.",
        epilog="The netlists hold LEVEL and every module under it. Output goes to build/scanflush/NAME/.")
    parser.add_argument("level", help="top module of the netlists")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--name", help="output folder name, LEVEL by default")
    parser.add_argument("--no-capture", action="store_true")
    parser.add_argument("--trace-only", action="store_true")
    arguments = parser.parse_args()

    os.chdir(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    folder = os.path.join("build", "scanflush", arguments.name or arguments.level)
    os.makedirs(folder, exist_ok=True)
    try:
        for netlist in arguments.netlists:
            if not os.path.exists(netlist):
                raise CheckError(f"missing {netlist}")
        for required in (CELL_LIBERTY,):
            if not os.path.exists(required):
                raise CheckError(f"missing {required}")
        design, used = read_design(arguments.level, arguments.netlists)
        chains, errors = trace_chains(design)

        # CHAIN REPORT
        chained = 0
        for chain in chains:
            length = len(chain["flops"])
            chained += length
            domains = chain["domains"]
            print(f"CHAIN {chain['scan_in']} -> {chain['scan_out']} length {length} "
                  f"clock {'+'.join(domains) or '-'}{' inverting' if chain['parity'] else ''}")
            if length == 0:
                errors.append(f"{chain['scan_in']}: chain holds no flops")
            if length > MAX_LENGTH:
                errors.append(f"{chain['scan_in']}: {length} flops, more than {MAX_LENGTH}")
            if len(domains) > 1:
                errors.append(f"{chain['scan_in']}: chain mixes clocks {', '.join(domains)}")
            for domain in domains:
                if domain not in design.graph.top.directions:
                    errors.append(f"{chain['scan_in']}: clock from {domain}, not from a port")
        plain = [path for path, cell_type in design.cell_type.items()
                 if re.match(r"sg13g2_s?df", cell_type) and path not in design.scan_flop_set]
        print(f"scan flops {len(design.scan_flops)}, on chains {chained}, plain flops {len(plain)}")
        if chained != len(design.scan_flops):
            errors.append(f"{len(design.scan_flops) - chained} scan flops are on no chain")
        if errors:
            for error in errors:
                print(f"ERROR {error}")
            raise CheckError(f"{len(errors)} tracing errors")

        if arguments.trace_only:
            print("SCAN FLUSH TRACED (no simulation run)")
            return 0
        simulate(folder, arguments.netlists, design, used, chains, not arguments.no_capture)
    except (CheckError, subprocess.TimeoutExpired, OSError, ValueError, IndexError, KeyError) as error:
        print(f"SCAN FLUSH FAIL {error}")
        return 1
    print(f"SCAN FLUSH PASS {len(chains)} chains{'' if not arguments.no_capture else ', capture not checked'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
