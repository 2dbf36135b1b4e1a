import argparse
import re
import sys
from pathlib import Path

# the lane branch is not touched by the ECO, so its figures stay within this of release 1.1's
TOLERANCE_PS = 1.0


def name_values(path):
    values = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
        if match:
            values[match.group(1)] = float(match.group(2))
    return values


def lane_skew(path):
    values = {}
    for line in path.read_text().splitlines():
        row = re.fullmatch(r"\|\s*(\d+)\s*\|\s*(\w+)\s*\|\s*(-?[\d.]+)\s*\|\s*(-?[\d.]+)\s*\|\s*(-?[\d.]+)\s*\|", line.strip())
        if row:
            lane, corner = row.group(1), row.group(2)
            for index, figure in enumerate(["insertion", "earliest", "latest"]):
                values[f"lane{lane}_{corner}_{figure}"] = float(row.group(3 + index))
        spread = re.fullmatch(r"tx_lclk spread at (\w+): (-?[\d.]+) ps", line.strip())
        if spread:
            values[f"tx_lclk_spread_{spread.group(1)}"] = float(spread.group(2))
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, type=Path)
    parser.add_argument("--eco", required=True, type=Path)
    options = parser.parse_args()
    failures = 0
    rows = []

    def compare(label, reader, file_name, keys=None):
        nonlocal failures
        paths = [options.frozen / file_name, options.eco / file_name]
        for path in paths:
            if not path.is_file():
                print(f"FAIL {label}: {path} missing")
                failures += 1
                return
        frozen, eco = (reader(path) for path in paths)
        names = keys if keys is not None else sorted(frozen)
        if not names:
            print(f"FAIL {label}: no figures in {paths[0]}")
            failures += 1
            return
        for name in names:
            if name not in frozen or name not in eco:
                print(f"FAIL {label}: {name} missing from {paths[0] if name not in frozen else paths[1]}")
                failures += 1
                continue
            difference = eco[name] - frozen[name]
            verdict = "ok" if abs(difference) <= TOLERANCE_PS else "FAIL"
            if verdict == "FAIL":
                failures += 1
            rows.append((label, name, frozen[name], eco[name], difference, verdict))

    for mode in ["func", "shift"]:
        for corner in ["SS", "FF"]:
            compare(f"lane window {mode} {corner}", name_values, f"lane_window.{mode}.{corner}.txt")
    compare("lane skew", lane_skew, "lane_skew.txt")
    lane_clock = ["lane_clk_launch_insertion", "lane_clk_forwarded_insertion", "tx_lclk_lane_skew"] + [f"tx_lclk{lane}_insertion" for lane in range(4)]
    compare("clock report SS", name_values, "clock_report.SS.txt", lane_clock)
    compare("clock report FF", name_values, "clock_report.FF.txt", lane_clock)

    print(f"{'check':24s} {'figure':32s} {'1.1 ps':>8s} {'ECO ps':>8s} {'change':>7s}")
    for label, name, frozen, eco, difference, verdict in rows:
        print(f"{label:24s} {name:32s} {frozen:8.1f} {eco:8.1f} {difference:+7.1f} {verdict}")

    frozen_pins = options.frozen / "pin_order.rst"
    eco_pins = options.eco / "pin_order.rst"
    if not frozen_pins.is_file() or not eco_pins.is_file():
        print("FAIL pin order: a report is missing")
        failures += 1
    elif frozen_pins.read_text() != eco_pins.read_text():
        print(f"FAIL pin order: {eco_pins} differs from {frozen_pins}")
        failures += 1
    else:
        print("pin order report equal to release 1.1's")

    print(f"ECO COMPARE {'PASS' if failures == 0 else 'FAIL'}: {len(rows)} figures, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
