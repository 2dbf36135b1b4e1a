#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

UNITS = [
    ("input FIFO", ["u_input_fifo"]),
    ("delta decoder and frame control", ["u_decoder", "u_frame_control"]),
    ("reorder buffer", ["u_reorder"]),
    ("slice encoder 0", ["u_slice0"]),
    ("slice encoder 1", ["u_slice1"]),
    ("link packer, link FIFO and lane control", ["u_link"]),
    ("lane output stages", ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]),
    ("ring node and configuration", ["u_ring", "u_config_shadow"]),
    ("clock and reset cells", ["u_core_clock_mux", "u_fetch_clock_mux", "u_lane_clock_mux",
                               "u_ring_clock_mux", "u_core_reset_sync", "u_fetch_reset_sync",
                               "u_lane_reset_sync", "u_ring_reset_sync", "u_slice*.u_gate*"]),
    ("scan outputs before stitching", [""]),
]

HISTORY = ["u_slice0.u_history", "u_slice1.u_history"]
FLOP = re.compile(r"^(DFF|SDF|DLL)")
MACRO = re.compile(r"^fakeram")
INSTANCE = re.compile(r"^  (\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "assign", "module", "endmodule"}


def read_netlist(path):
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if line.startswith("module "):
                current = line.split()[1].split("(")[0].lstrip("\\")
                modules[current] = []
            elif line.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[current].append((match.group(1).lstrip("\\"), match.group(2).lstrip("\\")))
    return modules


def flatten(modules, module, path, cells):
    for cell_type, name in modules[module]:
        child = f"{path}.{name}" if path else name
        if cell_type in modules:
            flatten(modules, cell_type, child, cells)
        else:
            cells.append((path, cell_type))


def owner(path):
    # the deepest pattern wins, so clock gates inside a slice go to the clock cells
    best = None
    for unit, patterns in UNITS:
        for pattern in patterns:
            regex = "^" + re.escape(pattern).replace(r"\*", r"[^.]*") + r"(\.|$)" if pattern else r"^$"
            if re.match(regex, path):
                depth = pattern.count(".") + 1 if pattern else 0
                if best is None or depth > best[1]:
                    best = (unit, depth)
    return best[0] if best else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="dsc_link")
    parser.add_argument("--expect", type=int, help="standard cells that the flow reported")
    args = parser.parse_args()

    modules = read_netlist(args.netlist)
    if args.top not in modules:
        sys.exit(f"FAIL top module {args.top} not in {args.netlist}")
    cells = []
    flatten(modules, args.top, "", cells)

    counts = Counter()
    flops = Counter()
    macros = 0
    unowned = []
    for path, cell_type in cells:
        if MACRO.match(cell_type):
            macros += 1
            continue
        unit = owner(path)
        if unit is None:
            unowned.append(path)
            continue
        counts[unit] += 1
        if FLOP.match(cell_type):
            flops[unit] += 1
        for history in HISTORY:
            if path == history or path.startswith(history + "."):
                counts[history] += 1
                if FLOP.match(cell_type):
                    flops[history] += 1

    print(f"{'unit':42s} {'cells':>8s} {'flops':>7s}")
    for unit, _ in UNITS:
        print(f"{unit:42s} {counts[unit]:8d} {flops[unit]:7d}")
        if unit.startswith("slice encoder"):
            history = HISTORY[int(unit[-1])]
            print(f"{'  of which ' + history:42s} {counts[history]:8d} {flops[history]:7d}")
    total = sum(counts[unit] for unit, _ in UNITS)
    total_flops = sum(flops[unit] for unit, _ in UNITS)
    print(f"{'standard cells':42s} {total:8d} {total_flops:7d}")
    print(f"{'SRAM macros':42s} {macros:8d}")
    print(f"{'instances':42s} {total + macros:8d}")

    if unowned:
        sys.exit(f"FAIL {len(unowned)} cells in no unit, first in '{unowned[0]}'")
    if args.expect is not None and total != args.expect:
        sys.exit(f"FAIL standard cells {total}, expected {args.expect}")


if __name__ == "__main__":
    main()
