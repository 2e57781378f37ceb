#!/usr/bin/env python3
# Release figures against an earlier run

import argparse
import json
import re
import sys
from pathlib import Path

REPORT = Path("signoff/market_pag/report.json")
CLOCK = Path("checks/clock_tree.json")
CELLS = Path("checks/cells.log")


class Missing(Exception):
    pass


def load_report(build):
    path = build / REPORT
    if not path.is_file():
        raise Missing(f"no sign-off report {path}")
    try:
        figures = json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Missing(f"{path} has no figures ({error})")
    return path, figures


def load_clock(build):
    path = build / CLOCK
    if not path.is_file():
        raise Missing(f"no clock check figures {path}; run make check-clock-tree on this build")
    try:
        return path, json.loads(path.read_text())
    except ValueError as error:
        raise Missing(f"{path} is not JSON ({error})")


# Read the kinds of make count-cells
# Every line that the count writes must parse, so that a changed format
# stops the table rather than dropping a row.
def load_cells(build):
    path = build / CELLS
    if not path.is_file():
        raise Missing(f"no cell count {path}; run make count-cells on this build")
    kinds = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if re.match(r"(\[ERROR|Error)", line):
            raise Missing(f"{path}:{number}: {line}")
        if not line.startswith("Cells: "):
            continue
        text = line[len("Cells: "):]
        match = re.fullmatch(r"(\w+)\s+(\d+)", text)
        if match:
            kinds[match.group(1)] = int(match.group(2))
        elif not re.match(r"(reading |\d+ taps, fill cells and macros not counted)", text):
            raise Missing(f"{path}:{number}: unexpected line '{line}'")
    if "placed" not in kinds:
        raise Missing(f"{path} has no placed total, so make count-cells did not finish")
    return path, kinds


def dig(data, keys):
    for key in keys:
        if not isinstance(data, dict) or key not in data:
            return None
        data = data[key]
    return data


# Rows: label, source, key, unit and aim
ROWS = [
    ("Latest insertion, SS", "clock", "corners.slow.insertion_ps", "ps", ("at most", 300)),
    ("Latest insertion, FF", "clock", "corners.fast.insertion_ps", "ps", ("at most", 300)),
    ("Port-register spread, SS", "clock", "corners.slow.spread_ps", "ps", ("at most", 30)),
    ("Port-register spread, FF", "clock", "corners.fast.spread_ps", "ps", ("at most", 30)),
    ("Worst skew on the 20 worst paths, SS", "clock", "corners.slow.path_skew_ps", "ps", ("at most", 25)),
    ("Worst skew on the 20 worst paths, FF", "clock", "corners.fast.path_skew_ps", "ps", ("at most", 25)),
    ("Setup slack, functional, SS", "report", "setup_slack_func_SS_ns", "ns", ("at least", 20)),
    ("Setup slack, shift, SS", "report", "setup_slack_shift_SS_ns", "ns", ("at least", 20)),
    ("Hold slack, functional, FF", "report", "hold_slack_func_FF_ns", "ns", ("at least", 6)),
    ("Hold slack, shift, FF", "report", "hold_slack_shift_FF_ns", "ns", ("at least", 6)),
    ("Clock power", "report", "clock_power_mw", "mW", None),
    ("Total power", "report", "power_mw", "mW", None),
    ("Placed cells", "cells", "placed", "", None),
    ("Spare cells", "cells", "spares", "", None),
    ("Hold buffers", "cells", "hold_buffers", "", None),
    ("Clock tree cells", "cells", "clock_tree", "", None),
]


def aim_text(aim):
    if aim is None:
        return "-"
    bound, limit = aim
    return f"{bound} {limit:+d} ps" if bound == "at least" else f"{bound} {limit} ps"


# Show a figure in its unit, slacks in ps with their sign
def show(value, unit):
    if unit == "ns":
        return f"{value * 1000:+.1f} ps"
    if unit == "ps":
        return f"{value:.1f} ps"
    if unit == "mW":
        return f"{value:.1f} mW"
    return f"{value:,}"


def meets(value, unit, aim):
    if aim is None:
        return "-"
    bound, limit = aim
    if unit == "ns":
        value *= 1000
    return "yes" if (value <= limit if bound == "at most" else value >= limit) else "no"


# Collect one run's column, or stop on a figure that it must have
def column(build, before):
    sources = {"report": load_report(build), "clock": load_clock(build), "cells": load_cells(build)}
    values = []
    for label, source, key, unit, aim in ROWS:
        path, data = sources[source]
        value = dig(data, key.split("."))
        if value is None:
            if before:
                values.append(("n/a", "-"))
                continue
            raise Missing(f"{path} has no {key} ({label})")
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Missing(f"{path}: {key} is {value!r}, not a number ({label})")
        values.append((show(value, unit), meets(value, unit, aim)))
    return values


def rst_table(header, rows):
    widths = [max(len(cell) for cell in cells) for cells in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def markdown_table(header, rows):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join("---" for _ in header) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(row) + " |")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Print the release figures of a build, beside an earlier build.")
    parser.add_argument("build", type=Path, help="build root of the run")
    parser.add_argument("--before", type=Path, help="build root of the earlier run")
    parser.add_argument("--names", nargs="+", help="column names, the earlier run first")
    parser.add_argument("--markdown", action="store_true", help="print a Markdown table instead of reStructuredText")
    arguments = parser.parse_args()

    builds = [(arguments.before, True)] if arguments.before else []
    builds.append((arguments.build, False))
    names = arguments.names or (["before", "after"] if arguments.before else ["measured"])
    if len(names) != len(builds):
        parser.error(f"--names takes one name for each run, {len(builds)} here")

    try:
        columns = [column(build, before) for build, before in builds]
    except Missing as error:
        print(f"Release table: FAIL, {error}", file=sys.stderr)
        return 1

    header = ["Figure", "Aim"]
    for name in names:
        header += [name, "met"]
    rows = []
    for index, (label, _, _, _, aim) in enumerate(ROWS):
        row = [label, aim_text(aim)]
        for values in columns:
            row += list(values[index])
        rows.append(row)
    print(markdown_table(header, rows) if arguments.markdown else rst_table(header, rows))
    return 0


if __name__ == "__main__":
    sys.exit(main())
