#!/usr/bin/env python3
# ------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ------------------------------------------------------------------

import argparse
import glob
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# ------------------------------------------------------------------
# Targets
# ------------------------------------------------------------------

UTILIZATION_TOLERANCE = 2.0
LANE_UTILIZATION = 52.0
LANE_TOP_LAYER = "M5"
TOP_TOP_LAYER = "M7"
TOP_CHANNEL_MAX = 12.0
PAIR_CHANNEL = 16.0
CHAIN_MAX = 1000
EPSILON = 0.002

# The floorplan moves each SRAM by less than one M4 track pitch so that its
# pins lie on M4 tracks, which the router needs to reach them.
M4_PITCH = 0.048

LANE_WEST = ("merge_clk", "merge_rst_n", "in_", "cfg_", "scan_")
LANE_EAST = ("out_", "sts_")
TOP_WEST = ("s_axis_",)
TOP_EAST = ("m_axis_",)
TOP_NORTH_WEST = ("ahb_", "irq")

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
# DEF orientations as named in the floorplan scripts
ORIENT = {"N": "R0", "FN": "MY", "FS": "MX", "S": "R180",
          "E": "R270", "W": "R90", "FE": "MX90", "FW": "MY90"}

# Spare group contents by role, named spare_<region><n>_<role>
SPARE_ROLES = {
    "dff0":  "SDFHx1_ASAP7_75t_R",
    "dff1":  "SDFHx1_ASAP7_75t_R",
    "nand2": "NAND2x1_ASAP7_75t_R",
    "nor2":  "NOR2x1_ASAP7_75t_R",
    "and2":  "AND2x2_ASAP7_75t_R",
    "or2":   "OR2x2_ASAP7_75t_R",
    "xor2":  "XOR2x1_ASAP7_75t_R",
    "inv0":  "INVx1_ASAP7_75t_R",
    "inv1":  "INVx1_ASAP7_75t_R",
    "buf0":  "BUFx2_ASAP7_75t_R",
    "buf1":  "BUFx2_ASAP7_75t_R",
    "ao22":  "AO22x1_ASAP7_75t_R",
    "oa22":  "OA22x2_ASAP7_75t_R",
    "ao21":  "AO21x1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
}
# The spare flip-flops are not dont_touch, so timing repair may resize
# them. The larger drive is accepted and reported.
SPARE_FLOP_RESIZED = ("SDFHx2_ASAP7_75t_R",)

# Spare sites and their reach, in um
SPARE_REACH           = 10.0
SPARE_GATE_REACH      = 15.0
SPARE_REGBLOCK_MARGIN = 12.0
SPARE_REGBLOCK_REACH  = 6.0
SPARE_BAND_COLUMNS    = 8
SPARE_BAND_ROWS       = (0.25, 0.6)
SPARE_MOUTHS          = 4
SPARE_MOUTH_DEPTH     = 4.0
SPARE_REGBLOCK_GROUPS = 3
LANES                 = 6


class Misses:
    def __init__(self):
        self.items = []
        self.notes = []

    def check(self, condition, message):
        if not condition:
            self.items.append(message)
        return condition


# ------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------

# A value in braces may run over several lines and is kept as its words
def read_settings(paths):
    settings = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\S.*)$", text, re.M):
            name, value = match.groups()
            if value.startswith("["):
                continue
            if not value.startswith("{"):
                settings[name] = value.split()[0]
                continue
            start = match.start(2)
            depth = 0
            for end in range(start, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            settings[name] = text[start + 1:end].replace("{", " { ").replace("}", " } ").split()
    return settings


def numbers(settings, name, count):
    words = settings.get(name, [])
    if isinstance(words, list) and len(words) == count:
        try:
            return [float(word) for word in words]
        except ValueError:
            pass
    raise ValueError("setting %s is not %d numbers: %r" % (name, count, words))


# {name: (x, y)} from a setting of names each followed by {x y}
def origins(settings, name):
    words = [word for word in settings.get(name, []) if word not in "{}"]
    if not words or len(words) % 3:
        raise ValueError("setting %s is not a list of names with {x y}: %r" % (name, words))
    return {words[i]: (float(words[i + 1]), float(words[i + 2])) for i in range(0, len(words), 3)}


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = words[1]
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"components": {}, "pins": {}, "die": None, "units": 1000.0, "global": False}
    with open(path) as handle:
        text = handle.read()
    design["units"] = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = design["units"]
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) / scale for value in die.groups())

    components = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    for entry in components.split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+"
                          r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", entry, re.S)
        if match:
            name, master, status, x, y, orient = match.groups()
            design["components"][name] = (master, int(x) / scale, int(y) / scale, orient, status)
        else:
            match = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if match:
                design["components"][match.group(1)] = (match.group(2), None, None, None, None)

    design["nets"] = {}
    nets = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    for entry in (nets.group(1).split(" ;\n") if nets else []):
        name = re.match(r"\s*-\s+(\S+)", entry)
        if name:
            design["nets"][name.group(1)] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)

    pins = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    for entry in (pins.group(1).split(";") if pins else []):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        if not name:
            continue
        use = re.search(r"\+\s+USE\s+(\w+)", entry)
        layers = re.findall(r"\+\s+LAYER\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        design["pins"][name.group(1)] = {
            "use": use.group(1) if use else "SIGNAL",
            "layers": layers,
            "at": (int(place.group(1)) / scale, int(place.group(2)) / scale) if place else None,
        }
    return design


def box_of(component, sizes):
    master, x, y, orient = component[:4]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def layer_above(layer, limit):
    return LAYER_ORDER.index(layer) > LAYER_ORDER.index(limit)


def edge_of(point, die):
    x, y = point
    distances = {"west": abs(x - die[0]), "east": abs(die[2] - x),
                 "south": abs(y - die[1]), "north": abs(die[3] - y)}
    return min(distances, key=distances.get)


# ------------------------------------------------------------------
# Checks shared by both levels
# ------------------------------------------------------------------

def check_scan(design, misses):
    plain = [name for name, component in design["components"].items()
             if re.match(r"DFFH", component[0])]
    scan = [name for name, component in design["components"].items()
            if re.match(r"SDFH", component[0])]
    misses.check(not plain, "%d plain flops remain, such as %s" % (len(plain), plain[:3]))
    misses.check(scan, "no scan flops")
    return len(scan)


def check_chains(design, misses, chain_max):
    components = design["components"]
    scan = {name for name, component in components.items() if component[0].startswith("SDFH")}
    outputs = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if pin in ("QN", "Y"):
                outputs[inst] = net

    # Repair may put buffers or inverter pairs into a chain, so each step
    # looks through them for the next scan input or scan output.
    def next_stop(net):
        found = []
        frontier = [net]
        for _ in range(64):
            following = []
            for current in frontier:
                for inst, pin in design["nets"].get(current, []):
                    if inst == "PIN" and pin.startswith("scan_out"):
                        found.append(("PIN", pin))
                    elif inst in scan and pin == "SI":
                        found.append((inst, pin))
                    elif (pin == "A" and inst in components and
                          re.match(r"(BUF|INV|HB)", components[inst][0]) and inst in outputs):
                        following.append(outputs[inst])
            frontier = following
        return found

    chained = set()
    chains = 0
    for net, pins in design["nets"].items():
        start = [pin for inst, pin in pins if inst == "PIN" and pin.startswith("scan_in")]
        if not start:
            continue
        stops = next_stop(net)
        if not stops:
            continue
        chains += 1
        length = 0
        while len(stops) == 1 and stops[0][0] != "PIN" and stops[0][0] not in chained:
            flop = stops[0][0]
            chained.add(flop)
            length += 1
            stops = next_stop(outputs.get(flop))
        misses.check(len(stops) == 1 and stops[0][0] == "PIN",
                     "chain from %s breaks after %d flops" % (start[0], length))
        misses.check(length <= chain_max, "chain from %s holds %d flops" % (start[0], length))
    misses.check(len(chained) == len(scan), "%d of %d scan flops on no chain" % (len(scan) - len(chained), len(scan)))
    return chains


def check_layers(design, settings, top_layer, misses):
    routing = settings.get("routing_layers", "")
    match = re.match(r"(M\d)-(M\d)$", routing)
    if misses.check(match, "routing_layers setting %r unreadable" % routing):
        misses.check(match.group(2) == top_layer,
                     "signal routing ends on %s, not %s" % (match.group(2), top_layer))
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for layer in pin["layers"]:
            misses.check(not layer_above(layer, top_layer),
                         "signal pin %s on %s above %s" % (name, layer, top_layer))


# After global placement the cells are not yet legal, so only the fixed
# ones (taps) are held to the keep-out there.
def check_halos(design, sizes, classes, macros, halo, misses):
    boxes = [box_of(design["components"][name], sizes) for name in macros]
    intruders = 0
    for name, component in design["components"].items():
        master = component[0]
        if component[1] is None or classes.get(master) == "BLOCK":
            continue
        if design["global"] and component[4] == "PLACED":
            continue
        box = box_of(component, sizes)
        for macro in boxes:
            if (box[0] < macro[2] + halo - EPSILON and box[2] > macro[0] - halo + EPSILON and
                    box[1] < macro[3] + halo - EPSILON and box[3] > macro[1] - halo + EPSILON):
                intruders += 1
                break
    misses.check(intruders == 0, "%d cells inside the %.2f um macro keep-out" % (intruders, halo))


def utilization(design, sizes, classes, core, extra=0.0):
    cells = extra
    blocks = 0.0
    for component in design["components"].values():
        width, height = sizes[component[0]]
        if classes.get(component[0]) == "BLOCK":
            blocks += width * height
        else:
            cells += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return 100.0 * cells / (core_area - blocks)


# The die of both DEFs is the outline that the settings fix
def check_outline(floorplan, placed, settings, misses):
    die = tuple(numbers(settings, "die_area", 4))
    for design, stage in ((floorplan, "floorplan"), (placed, "placement")):
        misses.check(all(abs(a - b) < EPSILON for a, b in zip(design["die"], die)),
                     "die %s after %s, not the fixed %s" % (design["die"], stage, die))
    return tuple(numbers(settings, "core_area", 4))


# ------------------------------------------------------------------
# Spare groups
# ------------------------------------------------------------------

# A site is either a point that every cell centre of the group must lie
# near, or a box that holds every cell.
def point_site(x, y, reach):
    return {"point": (x, y), "reach": reach}


def box_site(box, slack):
    return {"box": box, "reach": slack}


def beyond_site(site, box):
    x = (box[0] + box[2]) / 2.0
    y = (box[1] + box[3]) / 2.0
    if "point" in site:
        return ((x - site["point"][0]) ** 2 + (y - site["point"][1]) ** 2) ** 0.5 - site["reach"]
    area = site["box"]
    return max(area[0] - box[0], box[2] - area[2], area[1] - box[1], box[3] - area[3]) - site["reach"]


def describe_site(site):
    if "point" in site:
        return "more than %.1f um from its site (%.2f, %.2f)" % ((site["reach"],) + site["point"])
    return "more than %.1f um outside its box (%.2f, %.2f) (%.2f, %.2f)" % ((site["reach"],) + tuple(site["box"]))


def plain_name(name):
    return name.replace("\\", "")


def spare_area(design, sizes):
    area = 0.0
    for name, component in design["components"].items():
        if plain_name(name).startswith("spare_"):
            width, height = sizes[component[0]]
            area += width * height
    return area


# Bounding box of the placed instances below one hierarchical name
def cells_under(design, sizes, prefix):
    boxes = [box_of(component, sizes) for name, component in design["components"].items()
             if component[1] is not None and re.match(re.escape(prefix) + r"[./]", plain_name(name))]
    if not boxes:
        return None
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def check_spares(design, sizes, sites, misses):
    components = design["components"]
    members = {}
    strays = []
    for name in components:
        plain = plain_name(name)
        if not plain.startswith("spare_"):
            continue
        match = re.match(r"spare_([a-z]+\d+)_(\w+)$", plain)
        if not match or match.group(1) not in sites or match.group(2) not in SPARE_ROLES:
            strays.append(plain)
            continue
        members.setdefault(match.group(1), {})[match.group(2)] = name
    misses.check(not strays, "%d spare instances in no expected group, such as %s" % (len(strays), strays[:3]))

    found = 0
    for group, site in sites.items():
        cells = members.get(group, {})
        if not misses.check(cells, "spare group %s is missing" % group):
            continue
        if not misses.check(site, "spare group %s has no site, since its region was not found" % group):
            continue
        clean = True
        absent = [role for role in SPARE_ROLES if role not in cells]
        clean &= misses.check(not absent, "spare group %s lacks %s" % (group, " ".join(absent)))
        far = []
        for role, name in sorted(cells.items()):
            master, x = components[name][:2]
            if master != SPARE_ROLES[role]:
                resized = role.startswith("dff") and master in SPARE_FLOP_RESIZED
                clean &= misses.check(resized, "spare_%s_%s is %s, not %s" % (group, role, master, SPARE_ROLES[role]))
                if resized:
                    misses.notes.append("spare_%s_%s resized to %s" % (group, role, master))
            if not misses.check(x is not None, "spare_%s_%s is not placed" % (group, role)):
                clean = False
                continue
            excess = beyond_site(site, box_of(components[name], sizes))
            if excess > EPSILON:
                far.append(excess + site["reach"])
        clean &= misses.check(not far, "spare group %s has %d cells %s, the farthest at %.2f um" %
                              (group, len(far), describe_site(site), max(far + [0.0])))
        found += clean
    return found


# Band of 8 by 2 groups south of the SRAM row and west of the record
# SRAM, and one group at the mouth of each pair's channel.
def lane_spare_sites(placed, sizes, frames, records, core, misses):
    components = placed["components"]
    sites = {"band%d" % index: None for index in range(SPARE_BAND_COLUMNS * len(SPARE_BAND_ROWS))}
    sites.update({"mouth%d" % index: None for index in range(SPARE_MOUTHS)})
    if not misses.check(len(frames) == 8 and len(records) == 1, "spare sites need the SRAM row and the record SRAM"):
        return sites

    frame_boxes = [box_of(components[name], sizes) for name in frames]
    row_bottom = min(box[1] for box in frame_boxes)
    band_west = core[0]
    band_south = core[1]
    band_width = box_of(components[records[0]], sizes)[0] - band_west
    band_height = row_bottom - band_south
    for row, fraction in enumerate(SPARE_BAND_ROWS):
        for column in range(SPARE_BAND_COLUMNS):
            x = band_west + (column + 0.5) * band_width / SPARE_BAND_COLUMNS
            y = band_south + fraction * band_height
            sites["band%d" % (row * SPARE_BAND_COLUMNS + column)] = point_site(x, y, SPARE_REACH)

    for index, (west, east) in enumerate(zip(frame_boxes[0::2], frame_boxes[1::2])):
        x = (west[2] + east[0]) / 2.0
        sites["mouth%d" % index] = point_site(x, row_bottom - SPARE_MOUTH_DEPTH, SPARE_REACH)
    return sites


# The register block's cells from west to east in three parts, each
# part's centre of lower-left corners, as global placement left them
# when the groups were sited, and at least 12 um west of the lanes. A
# site within four rows of one before it moves north past it. A group
# spans about 4 um east of its site, so a reach of 6 um refuses a
# group moved 10 um in any direction.
def regblock_sites(global_placed, lanes_west, misses):
    corners = [(component[1], component[2]) for name, component in global_placed["components"].items()
               if component[1] is not None and re.match(r"u_regblock[./]", plain_name(name))]
    corners.sort(key=lambda corner: corner[0])
    part = len(corners) // SPARE_REGBLOCK_GROUPS
    if not misses.check(part > 0 and lanes_west is not None,
                        "no u_regblock cells in the global placement for the register block's spare groups"):
        return [None] * SPARE_REGBLOCK_GROUPS
    sites = []
    for index in range(SPARE_REGBLOCK_GROUPS):
        members = corners[index * part:(index + 1) * part]
        x = sum(corner[0] for corner in members) / len(members)
        y = sum(corner[1] for corner in members) / len(members)
        x = min(x, lanes_west - SPARE_REGBLOCK_MARGIN)
        for site in sites:
            if abs(x - site["point"][0]) < 10.0 and abs(y - site["point"][1]) < 1.08:
                y = site["point"][1] + 1.08
        sites.append(point_site(x, y, SPARE_REGBLOCK_REACH))
    return sites


# Strips west and east of the lanes on the grid of the settings, the
# register block, and each lane clock gate.
def top_spare_sites(placed, global_placed, sizes, boxes, core, settings, misses):
    sites = {}
    misses.check(boxes, "spare sites need the lanes")
    lanes_west = min((box[0] for box in boxes.values()), default=None)
    lanes_east = max((box[2] for box in boxes.values()), default=None)
    core_height = core[3] - core[1]
    columns = int(settings["spare_strip_columns"])
    rows = int(settings["spare_strip_rows"])
    for strip, west, east in (("west", core[0], lanes_west), ("east", lanes_east, core[2])):
        for row in range(rows):
            for column in range(columns):
                site = None
                if boxes:
                    x = west + (column + 0.5) / columns * (east - west)
                    y = core[1] + (row + 0.5) / rows * core_height
                    site = point_site(x, y, SPARE_REACH)
                sites["%s%d" % (strip, row * columns + column)] = site

    for index, site in enumerate(regblock_sites(global_placed, lanes_west, misses)):
        sites["regblock%d" % index] = site

    for index in range(LANES):
        name = "u_lane_gate%d" % index
        component = placed["components"].get(name)
        gate = box_of(component, sizes) if component and component[1] is not None else cells_under(placed, sizes, name)
        misses.check(gate, "no lane clock gate %s" % name)
        sites["gate%d" % index] = None
        if gate:
            sites["gate%d" % index] = point_site((gate[0] + gate[2]) / 2.0, (gate[1] + gate[3]) / 2.0,
                                                 SPARE_GATE_REACH)
    return sites


# ------------------------------------------------------------------
# Lane
# ------------------------------------------------------------------

def check_lane(floorplan, placed, sizes, classes, settings, misses):
    halo = float(settings["macro_halo"])
    target = float(settings["target_utilization"])
    misses.check(abs(target - LANE_UTILIZATION) < EPSILON,
                 "target_utilization is %.1f, not %.1f" % (target, LANE_UTILIZATION))
    bound = float(settings["utilization_bound"])
    misses.check(abs(bound - UTILIZATION_TOLERANCE) < EPSILON,
                 "utilization_bound is %.1f, not %.1f" % (bound, UTILIZATION_TOLERANCE))
    core = check_outline(floorplan, placed, settings, misses)
    start = utilization(floorplan, sizes, classes, core)
    misses.check(abs(start - LANE_UTILIZATION) <= UTILIZATION_TOLERANCE,
                 "starting utilization %.2f%% is off %.1f%%" % (start, LANE_UTILIZATION))

    components = placed["components"]
    frames = sorted((name for name, c in components.items() if c[0] == settings["frame_sram"]),
                    key=lambda name: components[name][1])
    records = [name for name, c in components.items() if c[0] == settings["record_sram"]]
    misses.check(len(frames) == 8 and len(records) == 1,
                 "%d frame SRAMs and %d record SRAMs" % (len(frames), len(records)))

    # Frame SRAMs in facing pairs along the north edge
    for index, name in enumerate(frames):
        orient = ORIENT.get(components[name][3], components[name][3])
        wanted = "MY" if index % 2 == 0 else "R0"
        misses.check(orient == wanted, "%s is %s, not %s" % (name, orient, wanted))
        box = box_of(components[name], sizes)
        misses.check(-EPSILON < core[3] - box[3] < M4_PITCH, "%s is not flush with the north core edge" % name)
    for west, east in zip(frames[0::2], frames[1::2]):
        channel = box_of(components[east], sizes)[0] - box_of(components[west], sizes)[2]
        misses.check(channel >= PAIR_CHANNEL - EPSILON and channel < PAIR_CHANNEL + 0.1,
                     "channel of %.3f um between %s and %s" % (channel, west, east))
    for name in records:
        orient = ORIENT.get(components[name][3], components[name][3])
        misses.check(orient == "R0", "%s is %s, pins not facing west" % (name, orient))
        box = box_of(components[name], sizes)
        misses.check(abs(box[2] - core[2]) < EPSILON, "%s is not at the east end" % name)

    check_halos(placed, sizes, classes, frames + records, halo, misses)

    # Signal pins on the south edge, inputs west and results east
    middle = (placed["die"][0] + placed["die"][2]) / 2.0
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            misses.check(set(pin["layers"]) == {settings["strap_layer"]},
                         "supply pin %s on %s" % (name, pin["layers"]))
            continue
        if not misses.check(pin["at"], "pin %s not placed" % name):
            continue
        misses.check(edge_of(pin["at"], placed["die"]) == "south", "pin %s off the south edge" % name)
        misses.check(pin["layers"] == [settings["pin_layer"]], "pin %s on %s" % (name, pin["layers"]))
        if name.startswith(LANE_WEST):
            misses.check(pin["at"][0] < middle, "pin %s not at the west end" % name)
        elif name.startswith(LANE_EAST):
            misses.check(pin["at"][0] > middle, "pin %s not at the east end" % name)
        else:
            misses.check(False, "pin %s belongs to no group" % name)

    check_layers(placed, settings, LANE_TOP_LAYER, misses)
    flops = check_scan(placed, misses)
    chains = check_chains(placed, misses, CHAIN_MAX)
    misses.check(chains == 8, "%d lane chains, not 8" % chains)

    sites = lane_spare_sites(placed, sizes, frames, records, core, misses)
    groups = check_spares(placed, sizes, sites, misses)
    with_spares = utilization(floorplan, sizes, classes, core, spare_area(placed, sizes))
    return ("utilization %.2f%% (%.2f%% with spares), %d scan flops on %d chains, %d of %d spare groups" %
            (start, with_spares, flops, chains, groups, len(sites)))


# ------------------------------------------------------------------
# Top
# ------------------------------------------------------------------

def check_top(floorplan, placed, global_placed, sizes, classes, settings, misses):
    halo = float(settings["lane_halo"])
    core = check_outline(floorplan, placed, settings, misses)
    die = placed["die"]
    ratio = (die[2] - die[0]) / (die[3] - die[1])
    misses.check(abs(ratio - 2.0) < 0.01, "die ratio %.3f, not 2:1" % ratio)

    components = placed["components"]
    lanes = sorted(name for name, c in components.items() if c[0] == settings["lane"])
    misses.check(len(lanes) == 6, "%d lanes" % len(lanes))
    for name, (x, y) in sorted(origins(settings, "lane_origins").items()):
        component = components.get(name, (None, None, None))
        misses.check(component[1] is not None and abs(component[1] - x) < EPSILON and abs(component[2] - y) < EPSILON,
                     "%s at %s, not at its origin %.3f %.3f" % (name, component[1:3], x, y))
    boxes = {name: box_of(components[name], sizes) for name in lanes}
    words = [word for word in settings.get("lane_orientations", []) if word not in "{}"]
    wanted = dict(zip(words[0::2], words[1::2]))
    misses.check(sorted(wanted) == sorted(origins(settings, "lane_origins")),
                 "lane_orientations names %s" % sorted(wanted))
    for name in lanes:
        orient = ORIENT.get(components[name][3], components[name][3])
        misses.check(orient == wanted.get(name), "%s is %s, not %s" % (name, orient, wanted.get(name)))
    columns = sorted({round(box[0], 3) for box in boxes.values()})
    rows = sorted({round(box[1], 3) for box in boxes.values()})
    misses.check(len(columns) == 2 and len(rows) == 3, "lanes not in two columns of three")

    # Channels between neighbouring lanes
    for name, box in boxes.items():
        east = [neighbour[0] - box[2] for other, neighbour in boxes.items()
                if neighbour[0] >= box[2] - EPSILON and
                min(box[3], neighbour[3]) > max(box[1], neighbour[1])]
        north = [neighbour[1] - box[3] for other, neighbour in boxes.items()
                 if neighbour[1] >= box[3] - EPSILON and
                 min(box[2], neighbour[2]) > max(box[0], neighbour[0])]
        for direction, gaps in (("east", east), ("north", north)):
            if gaps:
                misses.check(min(gaps) <= TOP_CHANNEL_MAX + EPSILON,
                             "channel %.3f um %s of %s" % (min(gaps), direction, name))
    west_column = [name for name in lanes if round(boxes[name][0], 3) == columns[0]]
    misses.check(sorted(west_column) == ["u_lane0", "u_lane1", "u_lane2"],
                 "west column holds %s" % west_column)

    check_halos(placed, sizes, classes, lanes, halo, misses)

    west_strip_end = min(box[0] for box in boxes.values())
    middle = (die[0] + die[2]) / 2.0
    for name, pin in placed["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            misses.check(not [layer for layer in pin["layers"] if layer != "M9"],
                         "supply pin %s on %s" % (name, pin["layers"]))
            continue
        if not misses.check(pin["at"], "pin %s not placed" % name):
            continue
        edge = edge_of(pin["at"], die)
        if name.startswith(TOP_WEST):
            misses.check(edge == "west", "pin %s on the %s edge" % (name, edge))
        elif name.startswith(TOP_EAST):
            misses.check(edge == "east", "pin %s on the %s edge" % (name, edge))
        elif name.startswith(TOP_NORTH_WEST):
            misses.check(edge == "north" and pin["at"][0] <= west_strip_end,
                         "pin %s not on the north edge over the west strip" % name)
        elif name == "merge_clk":
            misses.check(edge == "north" and abs(pin["at"][0] - middle) < 0.05 * (die[2] - die[0]),
                         "merge_clk not at the middle of the north edge")

    check_layers(placed, settings, TOP_TOP_LAYER, misses)
    flops = check_scan(placed, misses)
    chains = check_chains(placed, misses, CHAIN_MAX)

    sites = top_spare_sites(placed, global_placed, sizes, boxes, core, settings, misses)
    groups = check_spares(placed, sizes, sites, misses)
    return ("die %.1f x %.1f um, %d scan flops on %d chains, %d of %d spare groups" %
            (die[2] - die[0], die[3] - die[1], flops, chains, groups, len(sites)))


# ------------------------------------------------------------------
# Main
# ------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check a placed level against its floorplan targets.")
    parser.add_argument("level", choices=["lane", "top", "compact"])
    parser.add_argument("--floorplan", help="DEF after the floorplan stage")
    parser.add_argument("--placed", help="DEF after placement")
    parser.add_argument("--global", dest="global_stage", action="store_true",
                        help="the placed DEF is from global placement, not yet legal")
    parser.add_argument("--kit", default=os.path.join(ROOT, "build", "kit"))
    parser.add_argument("--pnr", default=os.path.join(ROOT, "build", "pnr"))
    args = parser.parse_args()

    floorplan_def = args.floorplan or os.path.join(args.pnr, args.level, "1_floorplan.def")
    placed_def = args.placed or os.path.join(args.pnr, args.level, "3_place.def")
    global_def = os.path.join(args.pnr, args.level, "2_place_global.def")
    top = args.level in ("top", "compact")
    # The compact top's settings are read over the top's, as its flow reads them
    settings_files = [os.path.join(ROOT, "flow", level, "config.tcl")
                      for level in (["top", args.level] if args.level == "compact" else [args.level])]
    lefs = sorted(glob.glob(os.path.join(args.kit, "lef", "*.lef")))
    if top:
        lefs.append(os.path.join(args.pnr, "lane", "mfsr_lane.lef"))
    for path in [floorplan_def, placed_def] + ([global_def] if top else []) + settings_files + lefs:
        if not os.path.exists(path):
            print("check_floorplan: FAIL, %s not found" % path)
            return 1
    if not lefs:
        print("check_floorplan: FAIL, no LEF under %s" % args.kit)
        return 1

    settings = read_settings(settings_files)
    try:
        numbers(settings, "die_area", 4)
        numbers(settings, "core_area", 4)
        if top:
            origins(settings, "lane_origins")
            for name in ("spare_strip_columns", "spare_strip_rows"):
                if not str(settings.get(name, "")).isdigit():
                    raise ValueError("setting %s is not a count: %r" % (name, settings.get(name)))
    except ValueError as error:
        print("check_floorplan: FAIL, %s" % error)
        return 1
    sizes, classes = read_lef_sizes(lefs)
    floorplan = read_def(floorplan_def)
    placed = read_def(placed_def)
    placed["global"] = args.global_stage
    unknown = {c[0] for c in list(placed["components"].values()) + list(floorplan["components"].values())
               if c[0] not in sizes}
    if unknown:
        print("check_floorplan: FAIL, masters without a LEF: %s" % sorted(unknown)[:5])
        return 1

    misses = Misses()
    if args.level == "lane":
        summary = check_lane(floorplan, placed, sizes, classes, settings, misses)
    else:
        global_placed = placed if args.global_stage else read_def(global_def)
        summary = check_top(floorplan, placed, global_placed, sizes, classes, settings, misses)

    for item in misses.notes:
        print("check_floorplan: note: %s" % item)
    for item in misses.items:
        print("check_floorplan: miss: %s" % item)
    verdict = "FAIL" if misses.items else "PASS"
    print("check_floorplan: %s %s, %s, %d misses" % (args.level, verdict, summary, len(misses.items)))
    return 1 if misses.items else 0


if __name__ == "__main__":
    sys.exit(main())
