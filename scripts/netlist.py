#!/usr/bin/env python3
# =============================================================================
# netlist.py : gate netlist reader and scan chain tracer
# =============================================================================
"""Reads structural Verilog as written by Yosys and OpenROAD, flattens it over
the modules it defines, and traces scan chains from scan_in to scan_out."""

import fnmatch
import gzip
import os
import re
from collections import defaultdict
from pathlib import Path

PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_?]+|\d+|[\[\]{}():,.=#;]")
PLAIN = re.compile(r"[A-Za-z_][\w$]*$")

BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")
SYNC_FIRST_STAGE = "*sync_stage1*"


# =============================================================================
# Reading
# =============================================================================
def span(msb, lsb):
    return range(msb, lsb - 1, -1) if msb >= lsb else range(msb, lsb + 1)


def constant_bits(token):
    width, value = token.split("'")
    base, digits = value[0].lower(), value[1:].replace("_", "").lower()
    if base == "d":
        text = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        text = "".join(c * step if c in "xz?" else format(int(c, 16), f"0{step}b") for c in digits)
    text = text.replace("?", "z").rjust(int(width), "0")[-int(width):]
    return [f"1'b{c}" for c in text]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.order = []
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def port_bits(self, port):
        if port in self.ranges:
            return [f"{port}[{b}]" for b in span(*self.ranges[port])]
        return [port]

    def expand(self, tokens, i=0):
        """Bits of the expression at tokens[i], most significant first, and the next index."""
        token = tokens[i]
        if token == "{":
            if tokens[i + 1].isdigit() and tokens[i + 2] == "{":
                count = int(tokens[i + 1])
                inner, i = self.expand(tokens, i + 2)
                return inner * count, i + 1
            bits = []
            i += 1
            while True:
                part, i = self.expand(tokens, i)
                bits += part
                if tokens[i] == ",":
                    i += 1
                    continue
                return bits, i + 1
        if "'" in token:
            return constant_bits(token), i + 1
        if token.isdigit():
            return constant_bits(f"32'd{token}"), i + 1
        name = token
        i += 1
        if i < len(tokens) and tokens[i] == "[":
            msb = int(tokens[i + 1])
            if tokens[i + 2] == ":":
                return [f"{name}[{b}]" for b in span(msb, int(tokens[i + 3]))], i + 5
            return [f"{name}[{msb}]"], i + 3
        if name in self.ranges:
            return [f"{name}[{b}]" for b in span(*self.ranges[name])], i
        return [name], i


def identifier(token):
    if token.startswith("\\") and PLAIN.match(token[1:]):
        return token[1:]
    return token


def read_verilog(paths):
    modules = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"(?m)(^|\s)//.*$", " ", text)
        tokens = [identifier(t) for t in TOKEN.findall(text)]
        statements, current = [], []
        for token in tokens:
            if token == "endmodule":
                statements.append(["endmodule"])
            elif token == ";":
                statements.append(current)
                current = []
            else:
                current.append(token)
        module = None
        pending = []
        for statement in statements:
            if not statement:
                continue
            head = statement[0]
            if head == "module":
                module = Module(statement[1])
                modules[module.name] = module
                pending = []
            elif head == "endmodule":
                for kind, *rest in pending:
                    if kind == "assign":
                        lhs, at = module.expand(rest[0])
                        rhs, _ = module.expand(rest[0], at + 1)
                        module.assigns.append((lhs, rhs))
                    else:
                        master, name, connections = rest
                        pins = {pin: module.expand(expression)[0] if expression else []
                                for pin, expression in connections}
                        module.instances.append((master, name, pins))
                module = None
            elif head in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                body = [t for t in statement[1:] if t not in ("wire", "reg", "logic", "signed")]
                if body and body[0] == "[":
                    module.ranges.update({name: (int(body[1]), int(body[3])) for name in body[5:] if name != ","})
                    body = body[5:]
                for name in body:
                    if name != "," and head in ("input", "output", "inout"):
                        module.ports[name] = head
                        module.order.append(name)
            elif head == "assign":
                pending.append(("assign", statement[1:]))
            elif module is not None:
                master, i = head, 1
                if statement[i] == "#":
                    depth, i = 0, i + 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(statement[i], 0)
                        i += 1
                        if depth == 0:
                            break
                name = statement[i]
                connections = []
                i += 2
                while i < len(statement) - 1:
                    if statement[i] == ".":
                        pin, depth, j = statement[i + 1], 1, i + 3
                        while depth:
                            depth += {"(": 1, ")": -1}.get(statement[j], 0)
                            j += 1
                        connections.append((pin, statement[i + 3:j - 1]))
                        i = j
                    else:
                        i += 1
                pending.append(("instance", master, name, connections))
    return modules


def read_lefs(extra=()):
    """Pin directions of every cell and macro in the kit's LEF files and any given."""
    paths = sorted((PLATFORM / "lef").glob("asap7sc7p5t_28_*_1x_*.lef")) + \
        sorted((PLATFORM / "lef").glob("fake*.lef")) + [Path(p) for p in extra]
    masters = {}
    for path in paths:
        text = Path(path).read_text()
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.S | re.M):
            pins = dict(re.findall(r"PIN (\S+)\s.*?DIRECTION (\w+)", body, re.S))
            masters[name] = {"pins": pins, "class": re.search(r"CLASS (\w+)", body).group(1)}
    return masters


# =============================================================================
# Flat design
# =============================================================================
class Design:
    def __init__(self, modules, top, masters):
        if top not in modules:
            raise ValueError(f"no module {top} in the netlists")
        self.top = modules[top]
        self.masters = masters
        self.parent = {}
        self.cells = {}
        self.walk(modules, self.top, "", {})
        self.ports = {}
        for port in self.top.order:
            for bit in self.top.port_bits(port):
                self.ports[bit] = (self.top.ports[port], self.find(bit))
        self.cells = {name: (master, {pin: self.find(net) for pin, net in pins.items()})
                      for name, (master, pins) in self.cells.items()}
        self.loads = defaultdict(list)
        self.driver = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if masters[master]["pins"].get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for bit, (direction, net) in self.ports.items():
            if direction == "input":
                self.driver[net] = ("port", bit)
            else:
                self.loads[net].append(("port", bit))
        self.clocks = {}

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(key, key) != root:
            self.parent[key], key = root, self.parent[key]
        return root

    def union(self, a, b):
        a, b = self.find(a), self.find(b)
        if a != b:
            if a.startswith("1'b"):
                a, b = b, a
            self.parent[a] = b

    def walk(self, modules, module, prefix, binding):
        def key(bit):
            if bit.startswith("1'b"):
                return bit
            return binding.get(bit, prefix + bit)

        for lhs, rhs in module.assigns:
            for a, b in zip(reversed(lhs), reversed(rhs)):
                self.union(key(a), key(b))
        for master, name, pins in module.instances:
            if master in modules:
                child = modules[master]
                inner = {}
                for pin, bits in pins.items():
                    for port_bit, bit in zip(reversed(child.port_bits(pin)), reversed(bits)):
                        inner[port_bit] = key(bit)
                self.walk(modules, child, f"{prefix}{name}/", inner)
            elif master not in self.masters:
                raise ValueError(f"{prefix}{name}: no netlist or LEF for {master}")
            else:
                nets = {}
                for pin, bits in pins.items():
                    if len(bits) == 1:
                        nets[pin] = key(bits[0])
                    else:
                        nets.update({f"{pin}[{len(bits) - 1 - k}]": key(bit) for k, bit in enumerate(bits)})
                self.cells[prefix + name] = (master, nets)

    def master(self, cell):
        return self.cells[cell][0]

    def net_of(self, cell, pin):
        return self.cells[cell][1].get(pin)

    def clock_source(self, net):
        """Input port behind a clock net, through buffers, inverters and clock gates."""
        start = net
        if start in self.clocks:
            return self.clocks[start]
        source = None
        for _ in range(64):
            driver = self.driver.get(net)
            if driver is None:
                break
            cell, pin = driver
            if cell == "port":
                source = re.sub(r"\[\d+\]$", "", pin)
                break
            master = self.master(cell)
            if master.startswith("ICG"):
                net = self.net_of(cell, "CLK")
            elif master.startswith(BUFFERS + INVERTERS):
                net = self.net_of(cell, "A")
            else:
                break
        self.clocks[start] = source
        return source


# =============================================================================
# Scan chains
# =============================================================================
class Chain:
    def __init__(self, index):
        self.index = index
        self.flops = []
        self.inversions = 0
        self.end = None
        self.fault = None

    @property
    def name(self):
        return f"chain {self.index} (scan_in[{self.index}] to scan_out[{self.index}])"


def is_scan_flop(master):
    return master.startswith("SDF")


def is_flop(master):
    return master.startswith(("SDF", "DFF"))


def trace_chains(design):
    enable = set()
    if "scan_en" in design.ports:
        frontier = [design.ports["scan_en"][1]]
        while frontier:
            net = frontier.pop()
            enable.add(net)
            for cell, pin in design.loads.get(net, []):
                if cell != "port" and design.master(cell).startswith(BUFFERS):
                    frontier.append(design.net_of(cell, "Y"))

    def follow(net):
        """Scan inputs and output ports reached through buffers, inverters and the scan_out gate."""
        reached, frontier, seen = [], [(net, 0)], set()
        while frontier:
            net, parity = frontier.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in design.loads.get(net, []):
                if cell == "port":
                    if pin.startswith("scan_out"):
                        reached.append(("port", pin, parity))
                    continue
                master = design.master(cell)
                if is_scan_flop(master) and pin == "SI":
                    reached.append(("flop", cell, parity))
                elif master.startswith(BUFFERS) and pin == "A":
                    frontier.append((design.net_of(cell, "Y"), parity))
                elif master.startswith(INVERTERS) and pin == "A":
                    frontier.append((design.net_of(cell, "Y"), parity ^ 1))
                elif master.startswith("AND2") and pin in ("A", "B"):
                    other = design.net_of(cell, "B" if pin == "A" else "A")
                    if other in enable:
                        frontier.append((design.net_of(cell, "Y"), parity))
        return reached

    inputs = sorted((bit for bit, (direction, _) in design.ports.items()
                     if direction == "input" and re.match(r"scan_in\[\d+\]$", bit)),
                    key=lambda bit: int(re.search(r"\d+", bit).group()))
    chains, on_chain = [], set()
    for bit in inputs:
        chain = Chain(int(re.search(r"\d+", bit).group()))
        net = design.ports[bit][1]
        while True:
            reached = follow(net)
            if len(reached) != 1:
                where = chain.flops[-1] if chain.flops else bit
                chain.fault = f"{'forks' if reached else 'ends'} after {len(chain.flops)} flops, at {where}"
                break
            kind, target, parity = reached[0]
            chain.inversions += parity
            if kind == "port":
                chain.end = target
                if target != f"scan_out[{chain.index}]":
                    chain.fault = f"reaches {target}"
                break
            if target in on_chain:
                chain.fault = f"runs into {target}, which is on another chain or on this one"
                break
            on_chain.add(target)
            chain.flops.append(target)
            chain.inversions += 1
            net = design.net_of(target, "QN")
        chains.append(chain)
    orphans = sorted(cell for cell, (master, _) in design.cells.items() if is_flop(master) and cell not in on_chain)
    return chains, orphans


def load(netlists, top, lefs=()):
    return Design(read_verilog(netlists), top, read_lefs(lefs))


def is_sync_first_stage(cell):
    return fnmatch.fnmatch(cell, SYNC_FIRST_STAGE)
