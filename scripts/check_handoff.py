#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_handoff.py : views of each hand-off folder and their names
# ------------------------------------------------------------------

import argparse
import hashlib
import json
import mmap
import os
import re
import struct
import sys

# ------------------------------------------------------------------
# Expected views
# ------------------------------------------------------------------

# Each level's folder holds views named by its cell. The compact top
# keeps the module mfsr, and its outline is the top's settings with the
# compact ones read over them.
LEVELS = {
    "mfsr_lane":    {"cell": "mfsr_lane", "settings": ["lane"]},
    "mfsr":         {"cell": "mfsr",      "settings": ["top"]},
    "mfsr_compact": {"cell": "mfsr",      "settings": ["top", "compact"]},
}

FLOW = os.path.join(os.path.dirname(os.path.abspath(__file__)), os.pardir, "flow")

# DIEAREA layer of the platform's KLayout layer map, which the streaming
# writes into the top cell of each level's GDS
GDS_OUTLINE_LAYER = (235, 0)

# Outlines agree to half a DEF unit
OUTLINE_TOLERANCE = 0.0005

CORNERS = {
    "slow":    {"voltage": 0.63, "temperature": 100.0},
    "typical": {"voltage": 0.70, "temperature": 25.0},
    "fast":    {"voltage": 0.77, "temperature": 0.0},
}

# Clock periods in ps, the time unit of the kit's Liberty
CLOCKS = {
    "mfsr_lane": {"func":  {"merge_clk": 869.0},
                  "shift": {"merge_clk": 10000.0},
                  "capture": {"merge_clk": 10000.0}},
    "mfsr":      {"func":  {"merge_clk": 869.0, "fabric_clk": 2500.0},
                  "shift": {"merge_clk": 10000.0, "fabric_clk": 10000.0},
                  "capture": {"merge_clk": 10000.0, "fabric_clk": 10000.0}},
}


def views(design):
    found = {
        "gds": f"{design}.gds",
        "lef": f"{design}.lef",
        "netlist": f"{design}.v",
        "power netlist": f"{design}.pg.v",
        "database": f"{design}.odb",
        "def": f"{design}.def",
        "counts": f"{design}.counts.txt",
    }
    for corner in CORNERS:
        found[f"liberty {corner}"] = f"{design}_{corner}.lib"
        found[f"spef {corner}"] = f"{design}_{corner}.spef"
    for mode in CLOCKS[design]:
        found[f"sdc {mode}"] = f"{design}.{mode}.sdc"
    return found


class CheckError(Exception):
    pass


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

def head(path, size=1 << 16):
    with open(path, "rb") as handle:
        return handle.read(size).decode("utf-8", "replace")


def real8(data):
    sign = -1.0 if data[0] & 0x80 else 1.0
    exponent = (data[0] & 0x7F) - 64
    return sign * int.from_bytes(data[1:8], "big") / (1 << 56) * 16.0 ** exponent


def gds_scan(path):
    """Top cells, and the outline-layer boxes of each structure in um."""
    defined, referenced = [], set()
    outlines = {}
    unit = None
    structure = element = layer = datatype = None
    with open(path, "rb") as handle, mmap.mmap(handle.fileno(), 0, access=mmap.ACCESS_READ) as data:
        at, end = 0, len(data)
        while at + 4 <= end:
            length, kind = struct.unpack_from(">HB", data, at)
            if length < 4:
                raise CheckError(f"record of length {length} at byte {at}")
            if kind == 0x03:
                unit = real8(data[at + 12:at + 20]) * 1e6
            elif kind in (0x06, 0x12):
                name = data[at + 4:at + length].rstrip(b"\0").decode("ascii", "replace")
                if kind == 0x06:
                    defined.append(name)
                    structure = name
                else:
                    referenced.add(name)
            elif kind == 0x08:
                element, layer, datatype = "boundary", None, None
            elif kind == 0x0D:
                layer = struct.unpack_from(">h", data, at + 4)[0]
            elif kind == 0x0E:
                datatype = struct.unpack_from(">h", data, at + 4)[0]
            elif kind == 0x10 and element == "boundary" and (layer, datatype) == GDS_OUTLINE_LAYER:
                if unit is None:
                    raise CheckError("outline before the UNITS record")
                points = struct.unpack_from(f">{(length - 4) // 4}i", data, at + 4)
                xs, ys = points[0::2], points[1::2]
                box = tuple(round(value * unit, 6) for value in (min(xs), min(ys), max(xs), max(ys)))
                outlines.setdefault(structure, []).append(box)
            elif kind == 0x11:
                element = None
            elif kind == 0x04:
                break
            at += length
        else:
            raise CheckError("no ENDLIB record")
    return [name for name in defined if name not in referenced], outlines


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def netlist_modules(path):
    with open(path, errors="replace") as handle:
        return re.findall(r"^module\s+(\S+)", handle.read(), re.M)


def die_area(level):
    """The level's die from its settings files, the last set winning."""
    die, sources = None, []
    for folder in LEVELS[level]["settings"]:
        path = os.path.normpath(os.path.join(FLOW, folder, "config.tcl"))
        sources.append(os.path.relpath(path, os.path.join(FLOW, os.pardir)))
        with open(path) as handle:
            for line in handle:
                if not re.match(r"\s*set\s+die_area\b", line):
                    continue
                found = re.match(r"\s*set\s+die_area\s+\{\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*\}\s*$", line)
                try:
                    die = tuple(float(value) for value in found.groups())
                except (AttributeError, ValueError):
                    raise CheckError(f"unread die_area in {path}: {line.strip()}")
    if die is None:
        raise CheckError(f"no die_area in {', '.join(sources)}")
    return die, sources


def outline_text(box):
    left, bottom, right, top = box
    return f"{right - left:g} x {top - bottom:g} um at ({left:g}, {bottom:g})"


def check_outline(box, die, level):
    if die is None:
        raise CheckError(f"outline {outline_text(box)}, and the die of {level} is unknown")
    if any(abs(found - expected) > OUTLINE_TOLERANCE for found, expected in zip(box, die)):
        raise CheckError(f"outline {outline_text(box)}, but the die of {level} is {outline_text(die)}")
    return f"{box[2] - box[0]:g} x {box[3] - box[1]:g} um"


# ------------------------------------------------------------------
# Checks of one view each
# ------------------------------------------------------------------

def check_gds(design, path, die, level):
    tops, outlines = gds_scan(path)
    if tops != [design]:
        raise CheckError(f"top cells {tops}, expected [{design!r}]")
    boxes = outlines.get(design, [])
    if len(boxes) != 1:
        raise CheckError(f"{len(boxes)} outlines on layer {GDS_OUTLINE_LAYER[0]}/{GDS_OUTLINE_LAYER[1]} in {design}, expected 1")
    return f"top cell {design}, outline {check_outline(boxes[0], die, level)}"


def check_lef(design, path, die, level):
    with open(path, errors="replace") as handle:
        text = handle.read()
    macros = re.findall(r"^\s*MACRO\s+(\S+)", text, re.M)
    if macros != [design]:
        raise CheckError(f"macros {macros}, expected [{design!r}]")
    size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.M)
    if not size:
        raise CheckError("no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)", text, re.M)
    left, bottom = (-float(origin.group(1)), -float(origin.group(2))) if origin else (0.0, 0.0)
    outline = check_outline((left, bottom, left + float(size.group(1)), bottom + float(size.group(2))), die, level)
    for supply in ("VDD", "VSS"):
        if not re.search(rf"^\s*PIN\s+{supply}\s*$", text, re.M):
            raise CheckError(f"no {supply} pin")
    return f"macro {design}, {outline}, VDD and VSS pins"


def check_liberty(design, corner, path):
    text = head(path)
    library = re.search(r"^\s*library\s*\(\s*\"?([\w.]+)\"?\s*\)", text, re.M)
    if not library or library.group(1) != f"{design}_{corner}":
        raise CheckError(f"library {library.group(1) if library else None}, expected {design}_{corner}")
    with open(path, errors="replace") as handle:
        cells = re.findall(r"^\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", handle.read(), re.M)
    if cells != [design]:
        raise CheckError(f"cells {cells}, expected [{design!r}]")
    expected = CORNERS[corner]
    for name, key in (("nom_voltage", "voltage"), ("nom_temperature", "temperature")):
        found = re.search(rf"^\s*{name}\s*:\s*([-\d.]+)", text, re.M)
        if not found or abs(float(found.group(1)) - expected[key]) > 1e-6:
            raise CheckError(f"{name} {found.group(1) if found else None}, expected {expected[key]} for {corner}")
    return f"library {design}_{corner}, {expected['voltage']} V, {expected['temperature']:g} C"


def check_netlist(design, path, power):
    modules = netlist_modules(path)
    if modules != [design]:
        raise CheckError(f"modules {modules}, expected [{design!r}]")
    text = head(path, 1 << 22)
    header = text[:text.find(";")]
    has_supply = bool(re.search(r"\bVDD\b", header)) and bool(re.search(r"\bVSS\b", header))
    if power and not has_supply:
        raise CheckError("no VDD and VSS ports")
    if not power and has_supply:
        raise CheckError("VDD or VSS ports in the netlist without power pins")
    return f"module {design}" + (", VDD and VSS ports" if power else "")


def check_spef(design, path):
    found = re.search(r'^\*DESIGN\s+"([^"]*)"', head(path, 4096), re.M)
    if not found or found.group(1) != design:
        raise CheckError(f"*DESIGN {found.group(1) if found else None}, expected {design}")
    return f"*DESIGN {design}"


def check_sdc(design, mode, path):
    with open(path, errors="replace") as handle:
        text = handle.read()
    current = re.findall(r"^current_design\s+(\S+)", text, re.M)
    if current != [design]:
        raise CheckError(f"current_design {current}, expected [{design!r}]")
    clocks = {}
    for line in re.findall(r"^create_clock\s.*$", text, re.M):
        name = re.search(r"-name\s+(\S+)", line)
        period = re.search(r"-period\s+([\d.]+)", line)
        if not name or not period:
            raise CheckError(f"unread clock: {line}")
        clocks[name.group(1)] = float(period.group(1))
    expected = CLOCKS[design][mode]
    if sorted(clocks) != sorted(expected):
        raise CheckError(f"clocks {sorted(clocks)}, expected {sorted(expected)}")
    for name, period in expected.items():
        if abs(clocks[name] - period) > 1e-3:
            raise CheckError(f"{name} period {clocks[name]}, expected {period} ps in {mode}")
    return ", ".join(f"{name} {period:g} ps" for name, period in sorted(expected.items()))


def check_def(design, path, die, level):
    text = head(path)
    found = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    if not found or found.group(1) != design:
        raise CheckError(f"DESIGN {found.group(1) if found else None}, expected {design}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    area = re.search(r"^\s*DIEAREA\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+);", text, re.M)
    if not units or not area:
        raise CheckError("no UNITS DISTANCE or DIEAREA in the header")
    points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    scale = float(units.group(1))
    xs, ys = [x / scale for x, _ in points], [y / scale for _, y in points]
    return f"DESIGN {design}, die {check_outline((min(xs), min(ys), max(xs), max(ys)), die, level)}"


def check_counts(design, path):
    text = head(path)
    if not text.startswith(f"Cell counts of {design}\n"):
        raise CheckError("not a count report of this level")
    result = re.search(r"^result\s+(\S+)", text, re.M)
    if not result or result.group(1) != "PASS":
        raise CheckError(f"result {result.group(1) if result else None}")
    return "result PASS"


# ------------------------------------------------------------------
# Sign-off run behind the views
# ------------------------------------------------------------------

def check_signoff(level, design, signoff, hashes, lane_hashes):
    """The GDS and DEF must be the ones that the level's sign-off run
    judged, and a top's run must have read the handed-off lane views."""
    path = os.path.join(signoff, level, "report.json")
    try:
        with open(path) as handle:
            report = json.load(handle)
        inputs = report["inputs"]
        verdict = report["verdict"]
        run = (report["name"], report["top"])
    except (OSError, ValueError, KeyError) as error:
        raise CheckError(f"{path}: {error}")
    if run != (level, design):
        raise CheckError(f"{path} is the run of {run[0]} on {run[1]}, expected {level} on {design}")
    judged = set(inputs.values())
    for name in (f"{design}.gds", f"{design}.def"):
        if hashes[name] not in judged:
            raise CheckError(f"{name} is not among the inputs of {path}")
    if lane_hashes is not None:
        lane_inputs = {key: value for key, value in inputs.items()
                       if re.search(r"/mfsr_lane[\w.]*\.(lef|lib|gds)$", key)}
        if not lane_inputs:
            raise CheckError(f"{path} lists no lane view")
        for key, value in sorted(lane_inputs.items()):
            if value not in lane_hashes:
                raise CheckError(f"{key} of the sign-off run is not among the handed-off lane views")
    return verdict


def check_level(folder, level, signoff, lane_hashes):
    failures = 0
    design = LEVELS[level]["cell"]
    print(f"hand-off of {level} in {folder}" + (f", cell {design}" if design != level else ""))

    # The outline that the GDS, LEF and DEF must carry
    die = None
    try:
        die, sources = die_area(level)
        print(f"  ok    {'die area':16s} {level:28s} {outline_text(die)} from {', '.join(sources)}")
    except (CheckError, OSError) as error:
        failures += 1
        print(f"  FAIL  {'die area':16s} {level:28s} {error}")

    for view, name in sorted(views(design).items()):
        path = os.path.join(folder, name)
        try:
            if not os.path.isfile(path):
                raise CheckError("missing")
            if os.path.getsize(path) == 0:
                raise CheckError("empty")
            kind = view.split()[0]
            if kind == "gds":
                detail = check_gds(design, path, die, level)
            elif kind == "lef":
                detail = check_lef(design, path, die, level)
            elif kind == "liberty":
                detail = check_liberty(design, view.split()[1], path)
            elif kind in ("netlist", "power"):
                detail = check_netlist(design, path, kind == "power")
            elif kind == "spef":
                detail = check_spef(design, path)
            elif kind == "sdc":
                detail = check_sdc(design, view.split()[1], path)
            elif kind == "def":
                detail = check_def(design, path, die, level)
            elif kind == "counts":
                detail = check_counts(design, path)
            else:
                detail = f"{os.path.getsize(path)} bytes"
            print(f"  ok    {view:16s} {name:28s} {detail}")
        except (CheckError, OSError, UnicodeError, struct.error) as error:
            failures += 1
            print(f"  FAIL  {view:16s} {name:28s} {error}")

    hashes = {}
    for name in (f"{design}.gds", f"{design}.def"):
        path = os.path.join(folder, name)
        if os.path.isfile(path):
            hashes[name] = sha256(path)
    run = os.path.join(signoff, level)
    try:
        if len(hashes) < 2:
            raise CheckError("GDS or DEF missing, so the run behind them is unknown")
        verdict = check_signoff(level, design, signoff, hashes, lane_hashes)
        print(f"  ok    {'sign-off run':16s} {run:28s} judged this GDS and DEF, verdict {verdict}")
        if verdict != "PASS":
            print(f"  note  the sign-off run of {level} gave {verdict}, so these views are not signed off")
    except CheckError as error:
        failures += 1
        print(f"  FAIL  {'sign-off run':16s} {run:28s} {error}")
    return failures


def main():
    parser = argparse.ArgumentParser(description="Check the hand-off folders of the merger.")
    parser.add_argument("--handoff", required=True, help="folder holding one folder a level")
    parser.add_argument("--signoff", required=True, help="folder holding one sign-off run a level")
    parser.add_argument("levels", nargs="+", choices=sorted(LEVELS))
    arguments = parser.parse_args()

    # Both tops' runs read the lane's views, so their checks need the
    # lane folder's hashes
    tops = [level for level in arguments.levels if level != "mfsr_lane"]
    lane_folder = os.path.join(arguments.handoff, "mfsr_lane")
    lane_hashes = set()
    if tops and os.path.isdir(lane_folder):
        for name in sorted(os.listdir(lane_folder)):
            if name.endswith((".lef", ".lib", ".gds")):
                lane_hashes.add(sha256(os.path.join(lane_folder, name)))

    failures = {}
    for level in arguments.levels:
        failures[level] = check_level(os.path.join(arguments.handoff, level), level, arguments.signoff,
                                      lane_hashes if level in tops else None)
    for level, count in failures.items():
        print(f"HANDOFF CHECK {'PASS' if count == 0 else 'FAIL'} {level}" + (f", {count} failed" if count else ""))
    return 1 if any(failures.values()) else 0


if __name__ == "__main__":
    sys.exit(main())
