#!/usr/bin/env python3
import argparse
import re
import sys
from bisect import bisect_left
from pathlib import Path

CORNERS = ["SS", "TT", "FF"]
LANES = [0, 1, 2, 3]
CELL = "dsc_link"
CLOCK = "lane_clk"
LOAD_AXIS = "total_output_net_capacitance"
SLEW_AXES = {"input_net_transition", "input_transition_time"}
TIME_UNITS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}
CAPACITANCE_UNITS = {"ff": 1.0, "pf": 1e3}


class WindowError(Exception):
    pass


class Group:
    def __init__(self, kind, arguments, line):
        self.kind = kind
        self.arguments = arguments
        self.line = line
        self.attributes = {}
        self.complex = {}
        self.children = []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def groups(self, kind):
        return [child for child in self.children if child.kind == kind]


# tokens
TOKEN = re.compile(r'''
    (?P<space>[ \t\r\f]+|\\\n) |
    (?P<newline>\n) |
    (?P<comment>/\*.*?\*/) |
    (?P<string>"(?:[^"\\\n]|\\.)*") |
    (?P<punct>[(){}:;,]) |
    (?P<word>[^\s(){}:;,"]+)
''', re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    line = 1
    position = 0
    fresh = False
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise WindowError(f"{path}:{line}: cannot read {text[position:position + 20]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "string":
            tokens.append(("value", value[1:-1].replace("\\\n", ""), line, fresh))
        elif kind == "word":
            tokens.append(("value", value, line, fresh))
        elif kind == "punct":
            tokens.append((value, value, line, fresh))
        if kind in ("string", "word", "punct"):
            fresh = False
        elif kind == "newline" or kind == "comment" and "\n" in value:
            fresh = True
        line += value.count("\n")
        position = match.end()
    tokens.append(("end", "", line, True))
    return tokens


# groups and attributes
class Parser:
    def __init__(self, text, path):
        self.path = path
        self.tokens = tokenize(text, path)
        self.index = 0

    def peek(self):
        return self.tokens[self.index]

    def take(self, kind):
        token = self.tokens[self.index]
        if token[0] != kind:
            found = "end of file" if token[0] == "end" else repr(token[1])
            raise WindowError(f"{self.path}:{token[2]}: expected {kind!r}, found {found}")
        self.index += 1
        return token

    def statements(self, group, closing):
        while self.peek()[0] != closing:
            _, name, line, _ = self.take("value")
            if self.peek()[0] == ":":
                self.take(":")
                # a simple attribute may also end at the end of its line
                words = []
                while self.peek()[0] == "value" and not (words and self.peek()[3]):
                    words.append(self.take("value")[1])
                if not words:
                    raise WindowError(f"{self.path}:{line}: attribute {name} has no value")
                if self.peek()[0] == ";":
                    self.take(";")
                elif not self.peek()[3] and self.peek()[0] != "}":
                    self.take(";")
                group.attributes[name] = " ".join(words)
                continue
            self.take("(")
            arguments = []
            while self.peek()[0] != ")":
                arguments.append(self.take("value")[1])
                if self.peek()[0] == ",":
                    self.take(",")
            self.take(")")
            if self.peek()[0] == "{":
                self.take("{")
                child = Group(name, arguments, line)
                self.statements(child, "}")
                self.take("}")
                group.children.append(child)
            else:
                if self.peek()[0] == ";":
                    self.take(";")
                group.complex[name] = (arguments, line)

    def parse(self):
        top = Group("file", [], 1)
        self.statements(top, "end")
        return top


def numbers(text, path, line):
    try:
        return [float(item) for item in text.replace(",", " ").split()]
    except ValueError:
        raise WindowError(f"{path}:{line}: not a list of numbers: {text!r}") from None


def read_units(library, path):
    unit = library.attributes.get("time_unit")
    match = re.fullmatch(r"\s*([0-9.]+)\s*([a-z]+)\s*", (unit or "").lower())
    if not match or match.group(2) not in TIME_UNITS:
        raise WindowError(f"{path}: time_unit {unit!r} is not one of 1fs, 1ps, 1ns, 1us and their multiples")
    time_scale = float(match.group(1)) * TIME_UNITS[match.group(2)]

    if "capacitive_load_unit" not in library.complex:
        raise WindowError(f"{path}: no capacitive_load_unit")
    arguments, line = library.complex["capacitive_load_unit"]
    if len(arguments) != 2 or arguments[1].lower() not in CAPACITANCE_UNITS:
        raise WindowError(f"{path}:{line}: capacitive_load_unit {arguments} is not in ff or pf")
    capacitance_scale = numbers(arguments[0], path, line)[0] * CAPACITANCE_UNITS[arguments[1].lower()]
    return time_scale, capacitance_scale


# A 2-D table is read at its first slew index, the fastest input edge the model was made with.
def table_at_load(table, templates, load, path):
    where = f"{path}:{table.line}"
    if table.name == "scalar":
        raise WindowError(f"{where}: {table.kind} is a scalar and has no load axis")
    template = templates.get(table.name)
    if template is None:
        raise WindowError(f"{where}: {table.kind} uses unknown template {table.name!r}")
    variables = [template.attributes.get(f"variable_{n}") for n in (1, 2)]
    variables = [variable for variable in variables if variable]
    if LOAD_AXIS not in variables:
        raise WindowError(f"{where}: {table.kind} has no {LOAD_AXIS} axis ({variables or 'scalar'})")
    if any(variable not in SLEW_AXES | {LOAD_AXIS} for variable in variables):
        raise WindowError(f"{where}: {table.kind} has an axis other than load and input slew: {variables}")

    indices = []
    for n in range(1, len(variables) + 1):
        source = table if f"index_{n}" in table.complex else template
        if f"index_{n}" not in source.complex:
            raise WindowError(f"{where}: {table.kind} has no index_{n}")
        arguments, line = source.complex[f"index_{n}"]
        indices.append(numbers(" ".join(arguments), path, line))
    if "values" not in table.complex:
        raise WindowError(f"{where}: {table.kind} has no values")
    arguments, line = table.complex["values"]
    rows = [numbers(row, path, line) for row in arguments]
    if len(variables) == 1:
        rows = [[value for row in rows for value in row]]
    sizes_match = all(len(row) == len(indices[-1]) for row in rows)
    if len(variables) == 2:
        sizes_match = sizes_match and len(rows) == len(indices[0])
    if not sizes_match:
        raise WindowError(f"{path}:{line}: {table.kind} values do not match its index sizes")

    if len(variables) == 1:
        axis, values = indices[0], rows[0]
    elif variables[0] == LOAD_AXIS:
        axis, values = indices[0], [row[0] for row in rows]
    else:
        axis, values = indices[1], rows[0]
    if any(low >= high for low, high in zip(axis, axis[1:])):
        raise WindowError(f"{where}: {table.kind} load index is not increasing")
    if not axis[0] <= load <= axis[-1]:
        raise WindowError(f"{where}: {table.kind} load index {axis[0]:g} to {axis[-1]:g} "
                          f"does not bracket {load:g}")

    i = min(max(bisect_left(axis, load), 1), len(axis) - 1)
    low, high = axis[i - 1], axis[i]
    return values[i - 1] + (values[i] - values[i - 1]) * (load - low) / (high - low)


def lane_clock_arcs(pin, timing_types):
    return [timing for timing in pin.groups("timing")
            if timing.attributes.get("related_pin") == CLOCK
            and timing.attributes.get("timing_type", "combinational") in timing_types]


def single_table(arc, kind, pin_name, path):
    tables = arc.groups(kind)
    if len(tables) != 1:
        raise WindowError(f"{path}:{arc.line}: {len(tables)} {kind} tables in the {CLOCK} arc of {pin_name}")
    return tables[0]


def bus_bits(bus, types, path):
    bus_type = types.get(bus.attributes.get("bus_type"))
    if bus_type is None:
        raise WindowError(f"{path}:{bus.line}: bus {bus.name} has no known bus_type")
    try:
        first, last = (int(bus_type.attributes[key]) for key in ("bit_from", "bit_to"))
    except (KeyError, ValueError):
        raise WindowError(f"{path}:{bus_type.line}: type {bus_type.name} has no bit range") from None
    step = 1 if last >= first else -1
    return range(first, last + step, step)


def corner_windows(path, corner, load_fF):
    if not path.is_file():
        raise WindowError(f"{path}: no such file")
    top = Parser(path.read_text(), path).parse()
    libraries = top.groups("library")
    if len(libraries) != 1:
        raise WindowError(f"{path}: {len(libraries)} library groups")
    library = libraries[0]
    time_scale, capacitance_scale = read_units(library, path)
    load = load_fF / capacitance_scale
    cells = [cell for cell in library.groups("cell") if cell.name == CELL]
    if len(cells) != 1:
        raise WindowError(f"{path}: {len(cells)} cells named {CELL}")
    cell = cells[0]

    templates = {group.name: group for group in library.groups("lu_table_template")}
    types = {group.name: group for group in library.groups("type") + cell.groups("type")}
    buses = {bus.name: bus for bus in cell.groups("bus")}
    pins = {pin.name: pin for pin in cell.groups("pin")}
    for bus in buses.values():
        pins.update((pin.name, pin) for pin in bus.groups("pin"))

    def delay(arc, kind, pin_name):
        table = single_table(arc, kind, pin_name, path)
        return table_at_load(table, templates, load, path) * time_scale

    def pin(name, lane):
        if name not in pins:
            raise WindowError(f"no pin {name} in {path}")
        return pins[name]

    windows = {}
    failures = []
    for lane in LANES:
        try:
            # forwarded clock, rising output for a rising lane_clk
            clock_name = f"tx_lclk[{lane}]"
            arcs = [arc for arc in lane_clock_arcs(pin(clock_name, lane), {"rising_edge", "combinational"})
                    if arc.attributes.get("timing_type") == "rising_edge"
                    or arc.attributes.get("timing_sense") == "positive_unate"]
            if len(arcs) != 1:
                raise WindowError(f"{len(arcs)} rising {CLOCK} arcs on {clock_name} in {path}")
            clock_rise = delay(arcs[0], "cell_rise", clock_name)

            data_bus = f"tx_d{lane}"
            if data_bus not in buses:
                raise WindowError(f"no bus {data_bus} in {path}")
            data_names = [f"{data_bus}[{bit}]" for bit in bus_bits(buses[data_bus], types, path)]
            data_names.append(f"tx_v[{lane}]")
            changes = []
            for name in data_names:
                arcs = lane_clock_arcs(pin(name, lane), {"rising_edge"})
                if len(arcs) != 1:
                    raise WindowError(f"{len(arcs)} rising_edge {CLOCK} arcs on {name} in {path}")
                changes += [delay(arcs[0], kind, name) - clock_rise for kind in ("cell_rise", "cell_fall")]
            windows[lane] = (min(changes), max(changes))
        except WindowError as error:
            failures.append(f"FAIL lane {lane} at {corner}: {error}")
    return windows, failures


def plain_table(rows):
    lines = [f"{'lane':<6}{'corner':<8}{'earliest ps':>12}{'latest ps':>12}"]
    lines += [f"{lane:<6}{corner:<8}{earliest:>12.1f}{latest:>12.1f}" for lane, corner, earliest, latest in rows]
    return "\n".join(lines) + "\n"


def rst_table(rows):
    rule = "====  ======  ===========  ==========="
    lines = [rule, "lane  corner  earliest ps    latest ps", rule]
    lines += [f"{lane:<4}  {corner:<6}  {earliest:>11.1f}  {latest:>11.1f}"
              for lane, corner, earliest, latest in rows]
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(
        description="Lane output window of the dsc_link timing models: every lane_clk rising arc of "
                    "tx_d<k>[*] and tx_v[k] less the lane_clk to tx_lclk[k] rise, at one output load.")
    parser.add_argument("--views", type=Path, default=Path(__file__).resolve().parent.parent / "views",
                        help="folder with dsc_link_SS.lib, dsc_link_TT.lib and dsc_link_FF.lib")
    parser.add_argument("--load", type=float, default=5.0, help="output load in fF (default 5)")
    parser.add_argument("--rst", type=Path, help="also write the table as a reStructuredText simple table")
    arguments = parser.parse_args()

    windows = {}
    failures = []
    for corner in CORNERS:
        try:
            found, missed = corner_windows(arguments.views / f"{CELL}_{corner}.lib", corner, arguments.load)
        except WindowError as error:
            found, missed = {}, [f"FAIL {corner}: {error}"]
        windows[corner] = found
        failures += missed
    if failures:
        print("\n".join(failures), file=sys.stderr)
        return 1

    rows = [(lane, corner, *windows[corner][lane]) for lane in LANES for corner in CORNERS]
    sys.stdout.write(plain_table(rows))
    if arguments.rst:
        arguments.rst.write_text(rst_table(rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
