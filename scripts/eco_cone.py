#!/usr/bin/env python3
# ------------------------------------------------------------------
# eco_cone.py : new registers' fan-in cones for a netlist ECO
# ------------------------------------------------------------------

import argparse
import re
import sys

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
TIE  = re.compile(r"^TIE(HI|LO)")
CLOCK_PINS = {"CLK"}


class ConeError(Exception):
    pass


# ------------------------------------------------------------------
# Netlist reader
# ------------------------------------------------------------------

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(\s*$")
PIN      = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")
PORT     = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if not text or text[0] in "{'" or re.match(r"^\d", text):
        raise ConeError(f"unsupported connection {text!r}")
    return text


def read_netlist(path):
    ports = {}
    cells = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.lstrip().startswith("assign"):
                raise ConeError(f"{path}:{number}: assign statements are not supported")
            match = PORT.match(line)
            if match:
                direction, _, high, low, name = match.groups()
                if high is None:
                    ports[name] = direction
                else:
                    for bit in range(int(low), int(high) + 1):
                        ports[f"{name}[{bit}]"] = direction
                continue
            match = INSTANCE.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                name = match.group(2)
                name = name[1:] if name.startswith("\\") else name
                current = {"master": match.group(1), "pins": {}}
                cells[name] = current
                continue
            if current is not None:
                match = PIN.match(line)
                if match:
                    pin, text = match.groups()
                    text = text.strip()
                    if text.startswith("{"):
                        if not text.endswith("}"):
                            raise ConeError(f"{path}:{number}: unparsed bus {text[:40]!r}")
                        parts = [part for part in text[1:-1].split(",")]
                        for index, part in enumerate(reversed(parts)):
                            current["pins"][f"{pin}[{index}]"] = part.strip()
                    else:
                        current["pins"][pin] = net_name(text)
                elif line.strip() == ");":
                    current = None
                else:
                    raise ConeError(f"{path}:{number}: unparsed line {line.strip()!r}")
    if not cells:
        raise ConeError(f"{path}: no cells read")
    return ports, cells


def output_pins(master):
    # ASAP7 outputs: Y, QN, Q, H (tie high), L (tie low), CON/SN (adders)
    return {"Y", "QN", "Q", "H", "L", "CON", "SN", "GCLK"}


def drivers_of(cells):
    drivers = {}
    for name, cell in cells.items():
        outs = output_pins(cell["master"])
        for pin, net in cell["pins"].items():
            if pin in outs:
                if net in drivers:
                    raise ConeError(f"net {net} has two drivers")
                drivers[net] = (name, pin)
    return drivers


# ------------------------------------------------------------------
# Cone tracing
# ------------------------------------------------------------------

def trace(start_nets, cells, drivers, ports, registers):
    """Combinational cells behind start_nets, and the cone's boundary."""
    logic = {}
    boundary = {}
    stack = list(start_nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in drivers:
            name, pin = drivers[net]
            master = cells[name]["master"]
            if name in registers:
                boundary[net] = ("register", name, pin)
                continue
            if TIE.match(master):
                raise ConeError(f"constant {name} in a cone is not supported")
            logic[name] = cells[name]
            outs = output_pins(master)
            for in_pin, in_net in cells[name]["pins"].items():
                if in_pin not in outs:
                    stack.append(net_name(in_net))
        elif ports.get(net) == "input":
            boundary[net] = ("port", net, "")
        else:
            raise ConeError(f"net {net} has no driver")
    return logic, boundary


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--patched", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base_ports, base_cells = read_netlist(args.base)
    ports, cells = read_netlist(args.patched)
    if base_ports != ports:
        raise ConeError("the patched netlist changes the ports")

    base_registers = {n for n, c in base_cells.items() if FLOP.match(c["master"])}
    registers = {n for n, c in cells.items() if FLOP.match(c["master"])}
    removed = sorted(base_registers - registers)
    if removed:
        raise ConeError(f"registers removed by the patch: {' '.join(removed[:5])}")
    added = sorted(registers - base_registers)
    if not added:
        raise ConeError("the patched netlist adds no register")

    drivers = drivers_of(cells)

    # Data pins of the new registers, and outputs driven from them
    starts = []
    clocks = {}
    for name in added:
        for pin, net in cells[name]["pins"].items():
            if pin in CLOCK_PINS:
                clocks[name] = net
            elif pin not in output_pins(cells[name]["master"]):
                starts.append(net)
    new_outputs = {}
    for net, (name, pin) in drivers.items():
        if name in added and ports.get(net) == "output":
            new_outputs[net] = (name, pin)
    logic, boundary = trace(starts, cells, drivers, ports, registers)

    # An existing register whose data cone now reads a new register would
    # be a changed register, which this copy does not handle.
    added_outputs = {net for net, (name, _) in drivers.items() if name in added}
    for name in sorted(registers - set(added)):
        for pin, net in cells[name]["pins"].items():
            if pin not in CLOCK_PINS and pin not in output_pins(cells[name]["master"]) and net in added_outputs:
                raise ConeError(f"register {name} reads the new register net {net}")
    for clock in set(clocks.values()):
        if ports.get(clock) != "input":
            raise ConeError(f"new register clock {clock} is not an input port")

    nets = set()
    for cell in list(logic.values()) + [cells[n] for n in added]:
        nets.update(cell["pins"].values())

    with open(args.out, "w") as out:
        out.write("# Generated by scripts/eco_cone.py from\n")
        out.write(f"# {args.base} and {args.patched}\n\n")
        out.write("set eco_registers {\n")
        for name in added:
            pins = " ".join(f"{p} {{{n}}}" for p, n in sorted(cells[name]["pins"].items()))
            out.write(f"  {{{{{name}}} {cells[name]['master']} {{{pins}}}}}\n")
        out.write("}\n\nset eco_logic {\n")
        for name in sorted(logic):
            pins = " ".join(f"{p} {{{n}}}" for p, n in sorted(logic[name]["pins"].items()))
            out.write(f"  {{{{{name}}} {logic[name]['master']} {{{pins}}}}}\n")
        out.write("}\n\nset eco_boundary {\n")
        for net in sorted(boundary):
            kind, name, pin = boundary[net]
            out.write(f"  {{{net}}} {{{kind} {{{name}}} {pin}}}\n")
        out.write("}\n\nset eco_outputs {\n")
        for net in sorted(new_outputs):
            out.write(f"  {{{net}}}\n")
        out.write("}\n")

    inner = nets - set(boundary) - set(clocks.values())
    print(f"eco_cone: {len(added)} new registers, {len(logic)} logic cells, "
          f"{len(boundary)} boundary nets, {len(inner)} new nets, {len(new_outputs)} outputs")
    for name in added:
        print(f"eco_cone: register {name} ({cells[name]['master']})")
    for net in sorted(boundary):
        print(f"eco_cone: boundary {net} from {boundary[net][0]} {boundary[net][1]}")


if __name__ == "__main__":
    try:
        main()
    except ConeError as error:
        print(f"eco_cone: FAIL: {error}", file=sys.stderr)
        sys.exit(1)
