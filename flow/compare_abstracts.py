#!/usr/bin/env python3
"""Compare the tile abstract that placed the top with the routed tile's abstract."""
import re
import sys

TOLERANCE_UM = 0.0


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


def main():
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
