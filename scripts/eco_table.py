#!/usr/bin/env python3
# Release 1.2 figures against release 1.1

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path


class Missing(Exception):
    pass


def load_figures(path):
    if not path.is_file():
        raise Missing(f"no sign-off report {path}")
    try:
        return json.loads(path.read_text())["figures"]
    except (ValueError, KeyError) as error:
        raise Missing(f"{path} has no figures ({error})")


def figure(figures, name, path):
    if name not in figures:
        raise Missing(f"{path} has no figure {name}")
    return figures[name]


# Read the new paths' slack that the ECO's final stage prints
def load_paths(path):
    if not path.is_file():
        raise Missing(f"no ECO final stage log {path}")
    paths = {}
    for line in path.read_text().splitlines():
        match = re.fullmatch(r"Timing: eco: (.+) (setup|hold) slack (-?[\d.]+) ps at (slow|fast)", line)
        if match:
            paths[(match.group(1), match.group(2))] = (float(match.group(3)), match.group(4))
    if len(paths) != 4:
        raise Missing(f"{path} gives {len(paths)} new-path slacks, not 4")
    return paths


# Count the spares that the change list uses, by kind and by group
def load_spares(paths):
    cells = set()
    for path in paths:
        if not path.is_file():
            raise Missing(f"no change list {path}")
        for number, line in enumerate(path.read_text().splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) < 3:
                raise Missing(f"{path}:{number}: cannot read '{line}'")
            match = re.fullmatch(r"spare_(\d+)_(\w+)", fields[0])
            if match:
                cells.add((int(match.group(1)), match.group(2)))
    if not cells:
        raise Missing(f"{' '.join(map(str, paths))} use no spare cell")
    by_kind = defaultdict(list)
    for group, kind in sorted(cells):
        by_kind[re.sub(r"^inverter\d$", "inverter", kind)].append(group)
    return len(cells), by_kind


# Read the layers and instances that the mask report lists as changed
def load_masks(path):
    if not path.is_file():
        raise Missing(f"no mask change report {path}")
    changed = []
    instances = None
    for line in path.read_text().splitlines():
        match = re.match(r"\s*(\S+)\s+(\d+/\d+)\s+(\d+)\s+(\d+)\s+(\d+)\s*$", line)
        if match and (int(match.group(4)) or int(match.group(5))):
            changed.append(f"{match.group(1)} (+{match.group(4)} -{match.group(5)})")
        match = re.match(r"(VIA\w+)\s+((?:[A-Z]\w* )+)\s*(\d+)\s+(\d+)\s+(\d+)\s*$", line)
        if match and (int(match.group(3)) or int(match.group(4))):
            changed.append(f"{match.group(1)} cells on {' '.join(match.group(2).split())} "
                           f"(+{match.group(3)} -{match.group(4)})")
        match = re.match(r"Instances: (\d+) in \S+, (\d+) added, (\d+) removed, (\d+) moved", line)
        if match:
            instances = (int(match.group(2)), int(match.group(3)), int(match.group(4)))
    if instances is None:
        raise Missing(f"{path} has no instance line")
    return changed, instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", type=Path, default=Path("build/signoff/market_pag/report.json"))
    parser.add_argument("--after", type=Path, default=Path("build/signoff/market_pag_eco/report.json"))
    parser.add_argument("--final-log", type=Path, default=Path("build/eco/logs/eco_final.log"))
    parser.add_argument("--changes", type=Path, nargs="+",
                        default=[Path("eco/start_flag.changes"), Path("eco/scan_enable.changes")])
    parser.add_argument("--masks", type=Path, default=Path("build/eco/reports/mask_changes.txt"))
    parser.add_argument("--names", nargs=2, default=["1.1", "1.2"])
    args = parser.parse_args()

    try:
        before = load_figures(args.before)
        after = load_figures(args.after)
        paths = load_paths(args.final_log)
        used, by_kind = load_spares(args.changes)
        changed, instances = load_masks(args.masks)
        rows = []

        # Slack by mode, from both sign-off runs
        for mode in ("func", "shift"):
            for kind, corner in (("setup", "SS"), ("hold", "FF")):
                name = f"{kind}_slack_{mode}_{corner}_ns"
                rows.append((f"{kind.capitalize()} slack, {mode}, {corner}",
                             f"{1000 * figure(before, name, args.before):+.1f} ps",
                             f"{1000 * figure(after, name, args.after):+.1f} ps"))
        for (name, kind), (slack, corner) in paths.items():
            rows.append((f"{name}, {kind} at {'SS' if corner == 'slow' else 'FF'}", "-", f"{slack:+.1f} ps"))

        # Cells, spares, wires and masks
        for name in ("cells_added", "cells_removed", "cells_moved", "cells_resized", "nets_rerouted"):
            rows.append((name.replace("_", " ").capitalize(), "-", f"{figure(after, name, args.after):.0f}"))
        rows.append(("Spares used", "0", f"{used}: " + ", ".join(
            f"{len(groups)} {kind} ({', '.join(map(str, groups))})" for kind, groups in sorted(by_kind.items()))))
        rows.append(("Changed GDS layers", "-", ", ".join(changed) if changed else "none"))
        rows.append(("GDS instances (vias) added, removed, moved", "-", ", ".join(map(str, instances))))

        # Power and wire
        for label, name, form in (("Power", "power_mw", "{:,.1f} mW"), ("Clock power", "clock_power_mw", "{:,.1f} mW"),
                                  ("Wire length", "wire_length_um", "{:,.0f} um"), ("Placed cells", "placed_cells", "{:,.0f}")):
            rows.append((label, form.format(figure(before, name, args.before)),
                         form.format(figure(after, name, args.after))))
    except Missing as error:
        print(f"ECO table: FAIL, {error}")
        return 1

    print(f"| Figure | {args.names[0]} | {args.names[1]} |")
    print("|---|---|---|")
    for row in rows:
        print("| " + " | ".join(row) + " |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
