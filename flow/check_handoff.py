#!/usr/bin/env python3
# Hand-off view check

import re
import subprocess
import sys
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
MODES = ("func", "shift")
TOP_METAL = {"tau_tile": 6, "bisque_tf": 7}
SUPPLY_LAYERS = {"tau_tile": {"M6"}, "bisque_tf": {"M8", "M9"}}


class Unparsed(Exception):
    pass


def unparsed(path, number, line):
    raise Unparsed(f"{path.name}:{number}: cannot parse: {line.strip()[:100]}")


def read_lef(path):
    macro = size = None
    pins = {}
    uses = {}
    layers = {}
    obstructions = set()
    pin = None
    in_obstruction = False
    simple = re.compile(r"(VERSION|BUSBITCHARS|DIVIDERCHAR|DATABASE|FOREIGN|CLASS|ORIGIN|SYMMETRY|SITE|SHAPE)\b.*;$")
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = " ".join(line.split())
        if not text or text in ("UNITS", "END UNITS", "END LIBRARY", "PORT", "END"):
            continue
        if simple.match(text):
            continue
        if match := re.fullmatch(r"MACRO (\S+)", text):
            macro = match[1]
        elif match := re.fullmatch(r"SIZE (\S+) BY (\S+) ;", text):
            size = (float(match[1]), float(match[2]))
        elif match := re.fullmatch(r"PIN (\S+)", text):
            pin = match[1]
            pins[pin] = None
        elif match := re.fullmatch(r"DIRECTION (INPUT|OUTPUT|INOUT) ;", text):
            pins[pin] = match[1].lower()
        elif match := re.fullmatch(r"USE (\w+) ;", text):
            uses[pin] = match[1]
        elif text == "OBS":
            in_obstruction = True
        elif match := re.fullmatch(r"LAYER (\S+) ;", text):
            if in_obstruction:
                obstructions.add(match[1])
            elif pin:
                layers.setdefault(pin, set()).add(match[1])
        elif re.fullmatch(r"(RECT|POLYGON)( MASK \d+)?( [-0-9.]+)+ ;", text):
            continue
        elif match := re.fullmatch(r"END (\S+)", text):
            if match[1] == pin:
                pin = None
            elif match[1] == macro:
                in_obstruction = False
            else:
                unparsed(path, number, line)
        else:
            unparsed(path, number, line)
    supplies = {name: layers.get(name, set()) for name, use in uses.items() if use in ("POWER", "GROUND")}
    return macro, size, pins, supplies, obstructions


def liberty_statements(path):
    # Yield (line number, kind, name, argument) for each group, attribute and group end
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match[0].count("\n"), text, flags=re.S)
    lines = text.split("\n")
    number = 0
    while number < len(lines):
        start = number
        line = lines[number].strip()
        number += 1
        while line.endswith("\\") and number < len(lines):
            line = line[:-1].strip() + lines[number].strip()
            number += 1
        if not line:
            continue
        if line == "}":
            yield start + 1, "end", None, None
        elif match := re.fullmatch(r"(\w+)\s*\(([^)]*)\)\s*\{", line):
            yield start + 1, "group", match[1], match[2].strip().strip('"')
        elif match := re.fullmatch(r"(\w+)\s*:\s*([^;{}]*?)\s*;?", line):
            yield start + 1, "attribute", match[1], match[2].strip('"')
        elif match := re.fullmatch(r"(\w+)\s*\((.*)\)\s*;", line):
            yield start + 1, "complex", match[1], match[2]
        else:
            unparsed(path, start + 1, line)


def read_liberty(path):
    stack = []
    library = None
    cells = []
    types = {}
    pins = {}
    buses = {}
    for number, kind, name, argument in liberty_statements(path):
        if kind == "group":
            stack.append((name, argument, {}))
            if name == "library":
                library = argument
            elif name == "cell":
                cells.append(argument)
            continue
        if kind == "end":
            if not stack:
                unparsed(path, number, "}")
            group, group_name, attributes = stack.pop()
            if group == "type":
                types[group_name] = (int(attributes["bit_from"]), int(attributes["bit_to"]))
            elif group == "pin" and stack and stack[-1][0] in ("cell", "bus"):
                pins[group_name] = attributes.get("direction")
            elif group == "bus":
                buses[group_name] = (attributes.get("bus_type"), attributes.get("direction"))
            continue
        if kind == "attribute" and stack:
            stack[-1][2][name] = argument
    if stack:
        raise Unparsed(f"{path.name}: {len(stack)} groups left open at the end")
    for bus, (bus_type, direction) in buses.items():
        if bus_type not in types:
            raise Unparsed(f"{path.name}: bus {bus} has an unknown type {bus_type}")
        first, last = types[bus_type]
        for bit in range(min(first, last), max(first, last) + 1):
            pins.setdefault(f"{bus}[{bit}]", direction)
    return library, cells, pins


def read_verilog(path, design):
    # Read the ports of the module named as the level, up to its first wire or instance
    lines = path.read_text().splitlines()
    header = None
    for number, line in enumerate(lines):
        if re.match(rf"module {re.escape(design)}\s*\(", line):
            header = number
            break
    if header is None:
        raise Unparsed(f"{path.name}: no module {design}")
    text = ""
    number = header
    while not text.rstrip().endswith(");"):
        text += lines[number] + " "
        number += 1
    names = re.fullmatch(rf"\s*module {re.escape(design)}\s*\((.*)\);\s*", text)
    if not names:
        raise Unparsed(f"{path.name}:{header + 1}: cannot parse the module header")
    listed = [name.strip() for name in names[1].split(",") if name.strip()]
    pins = {}
    declared = set()
    for index in range(number, len(lines)):
        text = lines[index].strip()
        if not text:
            continue
        match = re.fullmatch(r"(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);", text)
        if not match:
            if re.match(r"(wire|assign|endmodule)\b|\w+\s+\S+\s*\(", text):
                break
            unparsed(path, index + 1, text)
        direction, bus, high, low, name = match.groups()
        declared.add(name)
        if bus:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                pins[f"{name}[{bit}]"] = direction
        else:
            pins[name] = direction
    missing = [name for name in listed if name not in declared]
    if missing:
        raise Unparsed(f"{path.name}: ports without a direction: {', '.join(missing[:5])}")
    return pins


def read_database(path):
    script = f"""
read_db {path}
set block [ord::get_db_block]
set die [$block getDieArea]
puts "DIE [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
foreach bterm [$block getBTerms] {{
  puts "PIN [$bterm getName] [$bterm getIoType] [$bterm getSigType]"
}}
"""
    run = subprocess.run(["openroad", "-no_splash", "-threads", "1"], input=script,
                         capture_output=True, text=True, timeout=600)
    die = None
    pins = {}
    supplies = set()
    for line in run.stdout.splitlines():
        words = line.split()
        if words[:1] == ["DIE"]:
            die = (float(words[1]), float(words[2]))
        elif words[:1] == ["PIN"]:
            pins[words[1]] = words[2].lower()
            if words[3] in ("POWER", "GROUND"):
                supplies.add(words[1])
    if run.returncode or die is None or not pins:
        raise Unparsed(f"openroad could not read {path}: {run.stderr.strip()[-300:]}")
    return die, pins, supplies


def read_gds_top_cells(path):
    import klayout.db
    layout = klayout.db.Layout()
    layout.read(str(path))
    return sorted(cell.name for cell in layout.top_cells())


def compare(failures, label, reference, other):
    # Count each differing pin, and name the first few
    problems = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            problems.append(f"{name} missing")
        elif name not in reference:
            problems.append(f"{name} extra")
        elif reference[name] != other[name]:
            problems.append(f"{name} is {other[name]}, not {reference[name]}")
    if problems:
        failures.append(f"{label}: pins that differ ({len(problems)}): {'; '.join(problems[:5])}")
    print(f"{'FAIL' if problems else 'PASS'}  {label}: {len(other)} pins")


def check(folder, database):
    design = folder.name
    failures = []
    files = {"gds": folder / f"{design}.gds", "lef": folder / f"{design}.lef",
             "netlist": folder / f"{design}.v", "power netlist": folder / f"{design}_pg.v"}
    for corner in CORNERS:
        files[f"{corner} Liberty"] = folder / f"{design}_{corner}.lib"
        files[f"{corner} SPEF"] = folder / f"{design}_{corner}.spef"
        for mode in MODES:
            files[f"{mode} SDC at {corner}"] = folder / f"{design}_{mode}_{corner}.sdc"
    missing = [str(path) for path in files.values() if not path.is_file() or not path.stat().st_size]
    if missing:
        print(f"FAIL  missing or empty: {', '.join(missing)}")
        return [f"{len(missing)} views missing"]
    print(f"PASS  all {len(files)} views present")

    print(f"reading {database}")
    die, database_pins, database_supplies = read_database(database)
    signals = {name: direction for name, direction in database_pins.items() if name not in database_supplies}

    # Abstract
    print(f"reading {files['lef']}")
    macro, size, lef_pins, lef_supplies, obstructions = read_lef(files["lef"])
    if macro != design:
        failures.append(f"LEF macro is {macro}, not {design}")
    sized = size is not None and all(abs(a - b) < 0.0005 for a, b in zip(size, die))
    if not sized:
        failures.append(f"LEF SIZE {size} is not the die {die} of {database}")
    print(f"{'PASS' if sized else 'FAIL'}  LEF SIZE {size} against the die {die}")
    compare(failures, "database against LEF", database_pins, lef_pins)
    supplied = set(lef_supplies) == database_supplies and all(
        layers == SUPPLY_LAYERS[design] for layers in lef_supplies.values())
    if not supplied:
        failures.append(f"LEF supply pins {lef_supplies}, wanted {sorted(database_supplies)} "
                        f"on {' and '.join(sorted(SUPPLY_LAYERS[design]))}")
    print(f"{'PASS' if supplied else 'FAIL'}  LEF supply pins " + ", ".join(
        f"{name} on {' '.join(sorted(layers))}" for name, layers in sorted(lef_supplies.items())))
    metals = {f"M{layer}" for layer in range(1, TOP_METAL[design] + 1)}
    stray = {layer for layer in obstructions if re.fullmatch(r"M\d+", layer)} - metals
    if not metals <= obstructions or stray:
        failures.append(f"LEF obstructs {sorted(obstructions)}, wanted M1 to M{TOP_METAL[design]}")
    print(f"{'PASS' if metals <= obstructions and not stray else 'FAIL'}  LEF obstructions on "
          f"{' '.join(sorted(obstructions))}")

    # Liberty of each corner, where write_timing_model lists the supply pins as plain inputs
    for corner in CORNERS:
        path = files[f"{corner} Liberty"]
        print(f"reading {path}")
        library, cells, liberty_pins = read_liberty(path)
        if library != f"{design}_{corner}" or cells != [design]:
            failures.append(f"{path.name}: library {library} with cells {cells}")
        supplies = {name for name in liberty_pins if name in database_supplies}
        if supplies:
            print(f"NOTE  {path.name} lists {', '.join(sorted(supplies))} as plain pins, left out below")
        compare(failures, f"database against {path.name}",
                signals, {name: direction for name, direction in liberty_pins.items() if name not in supplies})

    # Netlists, plain and with supply pins
    print(f"reading {files['netlist']}")
    compare(failures, f"database against {files['netlist'].name}", signals, read_verilog(files["netlist"], design))
    print(f"reading {files['power netlist']}")
    compare(failures, f"database against {files['power netlist'].name}", database_pins,
            read_verilog(files["power netlist"], design))

    # Layout, parasitics and constraints
    print(f"reading {files['gds']}")
    top_cells = read_gds_top_cells(files["gds"])
    if top_cells != [design]:
        failures.append(f"GDS top cells {top_cells}, wanted {design} alone")
    print(f"{'PASS' if top_cells == [design] else 'FAIL'}  GDS top cell {', '.join(top_cells)}")
    for corner in CORNERS:
        path = files[f"{corner} SPEF"]
        with path.open() as spef:
            head = "".join(spef.readline() for _ in range(20))
        name = re.search(r'^\*DESIGN\s+"?([^"\s]+)', head, re.M)
        if not name or name[1] != design:
            failures.append(f"{path.name} names design {name[1] if name else 'none'}")
        print(f"{'PASS' if name and name[1] == design else 'FAIL'}  {path.name} design {name[1] if name else '?'}")
    for mode in MODES:
        for corner in CORNERS:
            path = files[f"{mode} SDC at {corner}"]
            text = path.read_text()
            helper = re.search(r"^[^#]*(at_mean_arrival|/opt/signoff|\{\*\})", text, re.M)
            if helper or "create_clock" not in text:
                failures.append(f"{path.name} still needs the helper script, or has no clock")
            print(f"{'FAIL' if helper or 'create_clock' not in text else 'PASS'}  {path.name} stands alone")
    return failures


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: check_handoff.py HANDOFF_FOLDER DATABASE")
    folder = Path(sys.argv[1])
    print(f"check_handoff: {folder.name} in {folder}")
    try:
        failures = check(folder, Path(sys.argv[2]))
    except Unparsed as error:
        failures = [str(error)]
    except (OSError, subprocess.TimeoutExpired, ImportError, KeyError, ValueError) as error:
        failures = [f"{type(error).__name__}: {error}"]
    for failure in failures:
        print(f"FAIL  {failure}")
    print(f"check_handoff: {folder.name} {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
