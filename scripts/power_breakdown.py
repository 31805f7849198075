#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_breakdown.py : sign-off power by kind, unit and SRAM
# ------------------------------------------------------------------

import argparse
import json
import math
import re
import sys
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

# ------------------------------------------------------------------
# Units of each level
# ------------------------------------------------------------------

# Hierarchical prefixes, matched against the first name of an instance
UNITS = {
    "mfsr_lane": {
        "u_writer":   "strip writer",
        "u_fetch":    "window fetcher",
        "u_memory":   "strip memory logic",
        "u_datapath": "datapath (kernel and accumulator)",
    },
    "mfsr": {
        "u_distributor":           "distributor",
        "u_normalizer":            "normalizer",
        "u_regblock":              "register block",
        "u_merge_reset_sync":      "reset synchronizers",
        "u_fabric_reset_sync":     "reset synchronizers",
        "u_merge_reset_to_fabric": "reset synchronizers",
        "u_fabric_reset_to_merge": "reset synchronizers",
    },
}

# Registers of the level's own scope, and clock gates outside the SRAMs
LEVEL_REGISTERS = {
    "mfsr_lane": "port, queue, output, status and gate control registers",
    "mfsr":      "top registers",
}
LEVEL_GATES = {
    "mfsr_lane": "unit clock gates",
    "mfsr":      "lane clock gates",
}

GATE_CLOCKS = {
    "u_writer_gate.u_icg":   "writer_clk",
    "u_fetch_gate.u_icg":    "fetch_clk",
    "u_datapath_gate.u_icg": "datapath_clk",
}

FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]

STANDARD_CELL = re.compile(r"_ASAP7_75t_[RLS]+$")
PHYSICAL      = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SEQUENTIAL    = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE    = re.compile(r"^ICG")
CLOCK_BUFFER  = re.compile(r"^(clkbuf_|sram_clock_buffer_)")
HOLD          = re.compile(r"^(hold|eco_hold_pin_)\d+$")
REPAIR        = re.compile(r"^(rebuffer|load_slew|max_length|fanout|wire)\d+$")
PORT_BUFFER   = re.compile(r"^(input|output)\d+$")
UNNAMED       = re.compile(r"^_\d+_$")
BIT_INDEX     = re.compile(r"\[\d+\]")
OWN_RUN       = re.compile(r"each (\S+) counts with the ([0-9.]+) mW of its own run")


class BreakdownError(Exception):
    pass


# ------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise BreakdownError(f"{path} lacks the figures {', '.join(missing)}")
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    return figures, notes


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    try:
        lines = path.read_text().splitlines()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    if not lines or lines[0].split("\t") != HEADER:
        raise BreakdownError(f"{path} does not start with the header {' '.join(HEADER)}")

    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        try:
            if len(fields) != 6 or not fields[0] or not fields[1]:
                raise ValueError
            values = [float(field) * 1000.0 for field in fields[2:]]
            if not all(math.isfinite(value) and value >= 0.0 for value in values):
                raise ValueError
        except ValueError:
            raise BreakdownError(f"{path} line {number} is not a row of six fields: {line[:120]}")
        if abs(sum(values[:3]) - values[3]) > 1e-6 * (1.0 + values[3]):
            raise BreakdownError(f"{path} line {number}: internal, switching and leakage do not add up to total_w")
        rows.append((fields[0], fields[1], *values))
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    return rows


def read_estimates(level, limits):
    path = limits or ROOT / "signoff" / f"{level}.limits.toml"
    try:
        table = tomllib.loads(Path(path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise BreakdownError(f"cannot read {path}: {error}")
    return {cell: float(value) for cell, value in table.get("power", {}).get("macro_mw", {}).items()}


def read_clock_roots(folder):
    path = folder / "layout" / "final.v"
    try:
        text = path.read_text()
    except OSError as error:
        raise BreakdownError(f"cannot read {path}: {error}")

    # Output net of every buffer, inverter and clock gate
    drivers = {}
    statement = re.compile(r"^\s*((?:BUF|INV|HB|ICG)\w*)\s+(\\\S+|\S+)\s*\(([^;]*)\);", re.M)
    pin = re.compile(r"\.(\w+)\(([^)]*)\)")
    for cell, name, body in statement.findall(text):
        pins = {key: net.strip() for key, net in pin.findall(body)}
        if cell.startswith("ICG") and "GCLK" in pins and "CLK" in pins:
            drivers[pins["GCLK"]] = (name.lstrip("\\"), pins["CLK"], True)
        elif "Y" in pins and "A" in pins:
            drivers[pins["Y"]] = (name.lstrip("\\"), pins["A"], False)
    if not drivers:
        raise BreakdownError(f"{path} holds no buffer or clock gate")

    # The first gate above a buffer names its clock, else the port at the root
    roots = {}
    for name, source, gate in drivers.values():
        if gate:
            continue
        clock = None
        seen = set()
        while source in drivers and source not in seen:
            seen.add(source)
            upper, upper_source, upper_gate = drivers[source]
            if upper_gate:
                clock = GATE_CLOCKS.get(upper, f"{upper} output")
                break
            source = upper_source
        roots[name] = clock or source
    return roots


# ------------------------------------------------------------------
# Grouping
# ------------------------------------------------------------------

def kind_of(name, cell):
    if not STANDARD_CELL.search(cell):
        return "macro"
    if CLOCK_BUFFER.match(name) or CLOCK_GATE.match(cell):
        return "clock"
    if SEQUENTIAL.match(cell):
        return "sequential"
    return "combinational"


def unit_of(level, name, cell, roots):
    prefix = name.split(".")[0] if "." in name else None
    if PHYSICAL.match(cell):
        return "fill, tap and decap cells"
    if name.startswith("spare_"):
        return "spare cells"
    if CLOCK_GATE.match(cell):
        return "SRAM clock gates" if prefix == "u_memory" else LEVEL_GATES[level]
    if CLOCK_BUFFER.match(name):
        if name not in roots:
            raise BreakdownError(f"clock buffer {name} is not in the layout's netlist")
        if name.startswith("sram_clock_buffer_"):
            return f"SRAM clock buffers ({roots[name]})"
        return f"clock tree ({roots[name]})"
    if HOLD.match(name):
        return "hold buffers"
    if REPAIR.match(name):
        return "repair buffers"
    if PORT_BUFFER.match(name):
        return "port buffers"
    if prefix in UNITS[level]:
        return UNITS[level][prefix]
    if prefix is None and SEQUENTIAL.match(cell):
        return LEVEL_REGISTERS[level]
    if UNNAMED.match(name):
        return "unassigned: logic named by synthesis"
    return f"unassigned: {prefix or name}"


def register_group(name):
    return BIT_INDEX.sub("", name.split("$")[0])


def fixed_estimates(macros, figures, notes, estimates):
    """Power that the sign-off adds to each macro beyond its Liberty view."""
    fixed = {name: estimates[cell] for name, cell, *_ in macros if cell in estimates}

    # A hardened block counts with the power of its own run, which only a
    # note of the report states.
    own_run = {match.group(1): float(match.group(2)) for match in map(OWN_RUN.search, notes) if match}
    blocks = [(name, cell) for name, cell, *_ in macros if name not in fixed]
    for name, cell in blocks:
        if cell not in own_run:
            raise BreakdownError(f"macro {name} ({cell}) has neither a fixed estimate nor an own run")
    if blocks:
        liberty = sum(row[5] for row in macros)
        each = (figures["macro_power_mw"] - liberty - sum(fixed.values())) / len(blocks)
        for name, cell in blocks:
            if abs(own_run[cell] - each) > 0.01:
                raise BreakdownError(f"{cell} counts {each:.3f} mW here, the report says {own_run[cell]}")
            fixed[name] = each
    return fixed


# ------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------

def table(title, header, rows, align):
    widths = [max(len(str(row[k])) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "", rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        cells = [str(cell).rjust(width) if side == "r" else str(cell).ljust(width)
                 for cell, width, side in zip(row, widths, align)]
        lines.append("  ".join(cells).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def mw(value):
    return f"{value:,.3f}"


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "n/a"


def agrees(ours, theirs):
    return abs(ours - theirs) <= max(0.002, 0.001 * abs(theirs))


def add(entry, row):
    entry[0] += 1
    for k in range(4):
        entry[k + 1] += row[k + 2]


def breakdown(folder, level, limits):
    figures, notes = read_report(folder)
    rows = read_instances(folder)
    estimates = read_estimates(level, limits)
    roots = read_clock_roots(folder)

    macros = [row for row in rows if kind_of(row[0], row[1]) == "macro"]
    fixed = fixed_estimates(macros, figures, notes, estimates)
    fixed_sum = sum(fixed.values())
    total = sum(row[5] for row in rows) + fixed_sum

    # Kinds, checked against the report
    kinds = {kind: [0, 0.0, 0.0, 0.0, 0.0] for kind in ["clock", "sequential", "combinational", "macro"]}
    for row in rows:
        if not PHYSICAL.match(row[1]):
            add(kinds[kind_of(row[0], row[1])], row)
    cells = [sum(kinds[kind][k] for kind in ["clock", "sequential", "combinational"]) for k in range(5)]
    whole = [cells[k] + kinds["macro"][k] for k in range(5)]
    checks = [("internal_power_mw", whole[1]), ("switching_power_mw", whole[2]), ("leakage_power_mw", whole[3]),
              ("clock_power_mw", kinds["clock"][4]), ("sequential_power_mw", kinds["sequential"][4]),
              ("combinational_power_mw", kinds["combinational"][4]),
              ("macro_power_mw", kinds["macro"][4] + fixed_sum), ("power_mw", total)]
    for figure, ours in checks:
        if not agrees(ours, figures[figure]):
            raise BreakdownError(f"the instances give {ours:.3f} mW for {figure}, the report {figures[figure]:.3f}")

    out = [f".. Made by scripts/power_breakdown.py from {folder} ({level}).\n"]

    # By kind
    kind_rows = []
    for label, entry, extra in [("Clock network", kinds["clock"], 0.0), ("Sequential", kinds["sequential"], 0.0),
                                ("Combinational", kinds["combinational"], 0.0), ("Standard cells", cells, 0.0),
                                ("Macros", kinds["macro"], fixed_sum), ("Total", whole, fixed_sum)]:
        kind_rows.append([label, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(extra) if extra else "",
                          mw(entry[4] + extra), share(entry[4] + extra, total)])
    out.append(table(f"The power of {level} by kind over the {figures['workload_ns']:,.1f} ns workload is listed below (mW).",
                     ["Kind", "Instances", "Internal", "Switching", "Leakage", "Fixed", "Total", "Share"],
                     kind_rows, "lrrrrrrr"))

    # By unit
    units = {}
    for row in rows:
        if kind_of(row[0], row[1]) != "macro":
            add(units.setdefault(unit_of(level, row[0], row[1], roots), [0, 0.0, 0.0, 0.0, 0.0]), row)
    unit_rows = []
    if level == "mfsr_lane":
        entry = kinds["macro"]
        unit_rows.append(["SRAMs, Liberty view", str(entry[0]), mw(entry[1]), mw(entry[2]), mw(entry[3]),
                          mw(entry[4]), share(entry[4], total)])
        unit_rows.append(["SRAMs, fixed estimate", str(entry[0]), "", "", "", mw(fixed_sum), share(fixed_sum, total)])
    else:
        for name, cell, internal, switching, leakage, power in sorted(macros):
            unit_rows.append([f"{name} ({cell}, own run)", "1", "", "", "", mw(power + fixed[name]),
                              share(power + fixed[name], total)])
    for unit, entry in sorted(units.items(), key=lambda item: (item[0].startswith("unassigned"), -item[1][4])):
        unit_rows.append([unit, f"{entry[0]:,}", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]),
                          share(entry[4], total)])
    unit_rows.append(["Total", f"{len(rows):,}", "", "", "", mw(total), "100.0%"])
    out.append(table(f"The power of {level} by unit is listed below (mW).",
                     ["Unit", "Instances", "Internal", "Switching", "Leakage", "Total", "Share"],
                     unit_rows, "lrrrrrr"))

    # By SRAM
    if level == "mfsr_lane":
        sram_rows = []
        for name, cell, internal, switching, leakage, power in sorted(macros):
            sram_rows.append([name.removesuffix(".u_macro"), cell, mw(internal), mw(switching), mw(leakage),
                              mw(power), mw(fixed[name]), mw(power + fixed[name])])
        entry = kinds["macro"]
        sram_rows.append(["Total", "", mw(entry[1]), mw(entry[2]), mw(entry[3]), mw(entry[4]), mw(fixed_sum),
                          mw(entry[4] + fixed_sum)])
        out.append(table(f"The power of each SRAM of {level} is listed below (mW).",
                         ["SRAM", "Cell", "Internal", "Switching", "Leakage", "Liberty", "Fixed", "Total"],
                         sram_rows, "llrrrrrr"))

    # Register groups
    groups = {}
    for name, cell, internal, switching, leakage, power in rows:
        if SEQUENTIAL.match(cell) and STANDARD_CELL.search(cell) and not name.startswith("spare_"):
            entry = groups.setdefault(register_group(name), [0, 0.0])
            entry[0] += 1
            entry[1] += power
    flops = sum(entry[0] for entry in groups.values())
    flop_power = sum(entry[1] for entry in groups.values())
    group_rows = []
    for group, (count, power) in sorted(groups.items(), key=lambda item: -item[1][1])[:12]:
        group_rows.append([group, f"{count:,}", mw(power), f"{1000.0 * power / count:.2f}",
                           share(power, flop_power)])
    group_rows.append([f"All {len(groups):,} groups", f"{flops:,}", mw(flop_power),
                       f"{1000.0 * flop_power / flops:.2f}" if flops else "n/a", "100.0%"])
    out.append(table(f"The 12 register groups of {level} with the most power are listed below.",
                     ["Register group", "Flip-flops", "Total (mW)", "Each (uW)", "Share"],
                     group_rows, "lrrrr"))

    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser(description="Sums the sign-off power of one level by kind, unit and SRAM.")
    parser.add_argument("folder", type=Path, help="sign-off output folder, holding report.json")
    parser.add_argument("level", choices=sorted(UNITS), help="design level")
    parser.add_argument("--limits", type=Path,
                        help="limits file with the fixed macro estimates (default signoff/LEVEL.limits.toml)")
    args = parser.parse_args()
    try:
        print(breakdown(args.folder, args.level, args.limits), end="")
    except BreakdownError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
