import argparse
import json
import re
import sys
from pathlib import Path

KINDS = ["setup", "hold", "output_setup", "output_hold"]


def slack_items(path):
    report = json.loads(Path(path).read_text())
    check = report.get("checks", {}).get("slack")
    if check is None:
        raise SystemExit(f"FAIL {path}: no slack check in the report")
    items = {}
    for item in check["items"]:
        match = re.fullmatch(r"(-?[\d.e-]+) ns \(at least 0\), (.*)", item["text"])
        if not match:
            raise SystemExit(f"FAIL {path}: slack item {item['name']} not read: {item['text']}")
        items[item["name"]] = (float(match.group(1)) * 1000.0, match.group(2))
    return items


def endpoint(path):
    return path.split(" to ")[-1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="LABEL=report.json, one or two")
    options = parser.parse_args()
    columns = []
    for entry in options.reports:
        label, path = entry.split("=", 1)
        columns.append((label, slack_items(path)))
    names = [name for name in columns[0][1] if name.split("/")[0] in KINDS]
    if not names:
        raise SystemExit("FAIL no setup or hold items in the first report")
    header = ["check", "mode", "corner"] + [f"{label} ps" for label, _ in columns] + [f"{label} worst endpoint" for label, _ in columns]
    rows = []
    for name in names:
        kind, mode, corner = name.split("/")
        row = [kind, mode, corner]
        for label, items in columns:
            row.append(f"{items[name][0]:+.1f}" if name in items else "missing")
        for label, items in columns:
            row.append(endpoint(items[name][1]) if name in items else "missing")
        rows.append(row)
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
