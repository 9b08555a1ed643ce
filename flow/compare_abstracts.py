#!/usr/bin/env python3
"""Compare the tile's abstracts, and the tile pins' timing by view and flat."""
import csv
import re
import statistics
import sys

TOLERANCE_UM = 0.0
TOLERANCE_PS = 10.0

# Sign of a difference (view less flat) that makes the view optimistic
OPTIMISTIC = {"arrival_min_rise": 1, "arrival_min_fall": 1, "arrival_max_rise": -1,
              "arrival_max_fall": -1, "slack_min": 1, "slack_max": 1}


def read_abstract(path):
    """Return the pin shapes and the obstruction rectangles by layer."""
    pins, obstructions = [], {}
    section, layer = None, None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == "PIN":
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "END" and section == "obs":
                section = None
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                box = tuple(float(value) for value in words[1:5])
                if section == "obs":
                    obstructions.setdefault(layer, []).append(box)
                elif section == "pin":
                    pins.append((layer, box))
            if section != "obs" and words[0] not in ("RECT", "LAYER"):
                pins.append(tuple(words))
    return pins, obstructions


def read_pins(path):
    """Return the figures of a pin table by tile, port and figure."""
    figures = {}
    with open(path) as table:
        rows = csv.DictReader(table, delimiter="\t")
        if rows.fieldnames != ["tile", "port", "figure", "ps"]:
            raise SystemExit(f"FAIL unparsed header in {path}")
        for row in rows:
            if row["figure"] not in OPTIMISTIC:
                raise SystemExit(f"FAIL unknown figure {row['figure']} in {path}")
            figures[(int(row["tile"]), row["port"], row["figure"])] = float(row["ps"])
    if not figures:
        raise SystemExit(f"FAIL no figures in {path}")
    return figures


def compare_timing(flat_path, view_path):
    """Hold every tile pin's view figure to the flat one within the tolerance."""
    flat, view = read_pins(flat_path), read_pins(view_path)
    faults = [f"{len(set(flat) ^ set(view))} figures are in one table only"] if set(flat) != set(view) else []
    groups = {}
    for key in sorted(set(flat) & set(view)):
        tile, port, figure = key
        groups.setdefault((re.sub(r"\[\d+\]$", "", port), figure), []).append(
            (view[key] - flat[key], f"u_tile_{tile}/{port}"))
    print(f"{'port group':16} {'figure':17} {'pins':>5} {'least':>8} {'median':>8} {'most':>8}  view less flat (ps)")
    for (group, figure), differences in sorted(groups.items()):
        values = sorted(difference for difference, _ in differences)
        print(f"{group:16} {figure:17} {len(values):5d} {values[0]:8.1f} {statistics.median(values):8.1f} "
              f"{values[-1]:8.1f}")
        worst, pin = max(differences, key=lambda item: abs(item[0]))
        if abs(worst) > TOLERANCE_PS:
            side = "optimistic" if worst * OPTIMISTIC[figure] > 0 else "pessimistic"
            count = sum(abs(difference) > TOLERANCE_PS for difference, _ in differences)
            faults.append(f"{group} {figure}: {count} pins beyond {TOLERANCE_PS:.0f} ps, "
                          f"{pin} {worst:+.1f} ps ({side})")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS every tile pin within {TOLERANCE_PS:.0f} ps of flat timing")
    return 0


def main():
    if sys.argv[1:2] == ["timing"] and len(sys.argv) == 4:
        return compare_timing(*sys.argv[2:4])
    early_path, final_path = sys.argv[1:3]
    early_pins, early_obs = read_abstract(early_path)
    final_pins, final_obs = read_abstract(final_path)
    faults = []
    if early_pins != final_pins:
        faults.append("the pins, sizes or header differ")
    if sorted(early_obs) != sorted(final_obs):
        faults.append(f"obstructed layers differ: {sorted(early_obs)} against {sorted(final_obs)}")
    for layer in sorted(set(early_obs) & set(final_obs)):
        early, final = early_obs[layer], final_obs[layer]
        if len(early) != len(final):
            faults.append(f"{layer}: {len(early)} obstructions against {len(final)}")
            continue
        for old, new in zip(early, final):
            shift = max(abs(a - b) for a, b in zip(old, new))
            if shift > TOLERANCE_UM:
                faults.append(f"{layer}: obstruction {old} moved to {new}")
            elif shift:
                print(f"note: {layer} obstruction {old} is {new} in the routed abstract ({shift:.3f} um)")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS same pins and obstructed layers, obstructions within {TOLERANCE_UM} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
