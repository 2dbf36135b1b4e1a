import gzip
import os
import random
import re
from pathlib import Path

LIBRARY_GLOBS = ["asap7sc7p5t_*_RVT_TT_nldm_*.lib*", "asap7sc7p5t_*_LVT_TT_nldm_*.lib*", "asap7sc7p5t_*_SLVT_TT_nldm_*.lib*"]
WORDS = 8192
MASK = (1 << WORDS) - 1


# liberty functions

def read_liberty(platform_dir):
    cells = {}
    for pattern in LIBRARY_GLOBS:
        for path in sorted(Path(platform_dir, "lib", "NLDM").glob(pattern)):
            opener = gzip.open if path.suffix == ".gz" else open
            with opener(path, "rt") as stream:
                parse_liberty(stream.read(), cells)
    return cells


def parse_liberty(text, cells):
    for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        body = cell_body(text, match.end())
        sequential = re.search(r"\n\s*(ff|latch|clock_gating_integrated_cell)\s*[\(:]", body) is not None
        pins = {}
        for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            pin_body = cell_body(body, pin.end())
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            pins[pin.group(1)] = (direction.group(1) if direction else "input", function.group(1) if function else None)
        cells[name] = {"sequential": sequential, "pins": pins}


def cell_body(text, start):
    depth = 1
    index = start
    while depth:
        character = text[index]
        if character == "{":
            depth += 1
        elif character == "}":
            depth -= 1
        index += 1
    return text[start:index - 1]


def compile_function(expression):
    python = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    python = re.sub(r"\b([A-Za-z_]\w*)\b", r"pins['\1']", python)
    python = re.sub(r"\b1\b", "MASK", python)
    python = re.sub(r"\b0\b", "0", python)
    return eval("lambda pins: (" + python + ") & MASK", {"MASK": MASK})


# structural netlists from yosys and OpenROAD

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\[|\]|:|\{|\}|,")


def parse_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"\(\*.*?\*\)", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = {}
    for match in re.finditer(r"^\s*module\s+(\S+)\s*\((.*?)\);(.*?)^\s*endmodule", text, re.S | re.M):
        name = match.group(1).lstrip("\\")
        body = match.group(3)
        module = {"ports": {}, "widths": {}, "cells": [], "assigns": []}
        for declaration in re.finditer(r"^\s*(input|output|inout|wire)\s+(\[\s*(-?\d+)\s*:\s*(-?\d+)\s*\]\s*)?([^;]+);", body, re.M):
            kind = declaration.group(1)
            for signal in declaration.group(5).split(","):
                signal = signal.strip().lstrip("\\").strip()
                if declaration.group(2):
                    module["widths"][signal] = (int(declaration.group(3)), int(declaration.group(4)))
                else:
                    module["widths"].setdefault(signal, None)
                if kind != "wire":
                    module["ports"][signal] = kind
        for assign in re.finditer(r"^\s*assign\s+(.*?)\s*=\s*(.*?);", body, re.M | re.S):
            module["assigns"].append((assign.group(1), assign.group(2)))
        for cell in re.finditer(r"^\s*(\\?\S+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", body, re.M | re.S):
            kind = cell.group(1).lstrip("\\")
            if kind in ("input", "output", "inout", "wire", "assign", "module"):
                continue
            connections = {}
            for pin in re.finditer(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", cell.group(3)):
                connections[pin.group(1)] = pin.group(2).strip()
            module["cells"].append((kind, cell.group(2).lstrip("\\"), connections))
        modules[name] = module
    return modules


def expand(expression, widths):
    tokens = TOKEN.findall(expression)
    bits = []
    index = 0

    def item():
        nonlocal index
        token = tokens[index]
        index += 1
        if token == "{":
            result = []
            while tokens[index] != "}":
                if tokens[index] == ",":
                    index += 1
                    continue
                result.extend(item())
            index += 1
            return result
        constant = re.fullmatch(r"(\d+)'([bhdBHD])([0-9a-fA-FxXzZ_]+)", token)
        if constant:
            width = int(constant.group(1))
            digits = constant.group(3).replace("_", "")
            if "x" in digits.lower() or "z" in digits.lower():
                return ["1'bx"] * width
            value = int(digits, {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
            return ["1'b%d" % ((value >> bit) & 1) for bit in reversed(range(width))]
        name = token.lstrip("\\")
        if index < len(tokens) and tokens[index] == "[" and not token.startswith("\\"):
            high = int(tokens[index + 1])
            if tokens[index + 2] == ":":
                low = int(tokens[index + 3])
                index += 5
                step = -1 if high >= low else 1
                return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
            index += 3
            return ["%s[%d]" % (name, high)]
        width = widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]

    while index < len(tokens):
        if tokens[index] == ",":
            index += 1
            continue
        bits.extend(item())
    return bits


class Netlist:
    """A netlist flattened to leaf cells, nets named by their highest-level name, hierarchy joined by '/'."""

    def __init__(self, path, top="dsc_link"):
        self.modules = parse_verilog(path)
        self.parent = {}
        self.level = {}
        self.cells = {}
        self.flatten(top, "", {})
        self.resolve()

    def find(self, net):
        while self.parent[net] != net:
            self.parent[net] = self.parent[self.parent[net]]
            net = self.parent[net]
        return net

    def union(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first == second:
            return
        if self.level[second] < self.level[first] or (self.level[second] == self.level[first] and second < first):
            first, second = second, first
        self.parent[second] = first

    def net(self, prefix, bit, bindings):
        if bit.startswith("1'b"):
            key = bit
        elif bit in bindings:
            return bindings[bit]
        else:
            key = prefix + bit
        if key not in self.parent:
            self.parent[key] = key
            self.level[key] = prefix.count("/")
        return key

    def flatten(self, module_name, prefix, bindings):
        module = self.modules[module_name]
        widths = module["widths"]
        for left, right in module["assigns"]:
            for a, b in zip(expand(left, widths), expand(right, widths)):
                self.union(self.net(prefix, a, bindings), self.net(prefix, b, bindings))
        for kind, instance, connections in module["cells"]:
            if kind in self.modules:
                child = self.modules[kind]
                child_bindings = {}
                for port, expression in connections.items():
                    outer = [self.net(prefix, bit, bindings) for bit in expand(expression, widths)]
                    inner = expand(port, child["widths"])
                    for a, b in zip(inner, outer):
                        child_bindings[a] = b
                self.flatten(kind, prefix + instance + "/", child_bindings)
            else:
                pins = {}
                for port, expression in connections.items():
                    bits = expand(expression, widths)
                    if bits:
                        pins[port] = self.net(prefix, bits[0], bindings)
                self.cells[prefix + instance] = (kind, pins)

    def resolve(self):
        for name, (kind, pins) in self.cells.items():
            for pin in pins:
                pins[pin] = self.find(pins[pin])


# random simulation with registers, macros and ports cut

def seed_value(name):
    generator = random.Random(name)
    return generator.getrandbits(WORDS)


def simulate(netlist, library, top_inputs, fixed=None, flip=None):
    fixed = fixed or {}
    values = {"1'b0": 0, "1'b1": MASK, "1'bx": seed_value("x")}
    for port in top_inputs:
        if port in netlist.parent:
            values[netlist.find(port)] = seed_value("port " + port)
    drivers = {}
    registers = {}
    macros = []
    for name, (kind, pins) in netlist.cells.items():
        cell = library.get(kind)
        if cell is None:
            macros.append(name)
            continue
        outputs = [pin for pin, (direction, _) in cell["pins"].items() if direction == "output" and pin in pins]
        if cell["sequential"]:
            state = fixed.get(name, seed_value("register " + name))
            if "D" in pins:
                registers[name] = pins["D"]
            for pin in outputs:
                function = cell["pins"][pin][1] or ""
                inverted = function.strip().startswith("!") or pin.startswith("QN")
                values[pins[pin]] = (~state & MASK) if inverted else state
            continue
        for pin in outputs:
            drivers[pins[pin]] = (name, kind, pin)

    # a macro pin that no cell drives is one of its outputs
    for name in macros:
        for pin, net in netlist.cells[name][1].items():
            if net not in drivers and net not in values:
                values[net] = seed_value("macro " + name + "/" + pin)

    def evaluate(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            if current not in drivers:
                values[current] = seed_value("floating " + current)
                stack.pop()
                continue
            name, kind, pin = drivers[current]
            pins = netlist.cells[name][1]
            inputs = [pins[p] for p, (direction, _) in library[kind]["pins"].items() if direction == "input" and p in pins]
            missing = [n for n in inputs if n not in values]
            if missing:
                stack.extend(missing)
                continue
            function = library[kind]["pins"][pin][1]
            if function is None:
                values[current] = seed_value("opaque " + name + "/" + pin)
            else:
                compiled = FUNCTIONS.setdefault((kind, pin), compile_function(function))
                values[current] = compiled({p: values[pins[p]] for p in pins if p != pin})
                if current == flip:
                    values[current] ^= MASK
            stack.pop()
        return values[net]

    for net in list(drivers):
        evaluate(net)
    return values, registers, drivers


FUNCTIONS = {}


def platform_dir():
    return os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
