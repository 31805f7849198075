#!/usr/bin/env python3
# ------------------------------------------------------------------
# drop_reset.py : netlist copy with one output flop left without reset
# ------------------------------------------------------------------

import re
import sys
from collections import deque

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
PASS_CELLS = ("BUF", "HB", "INV")
INSTANCE = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def read_netlist(path):
    text = open(path).read()
    statements = text.split(";")
    instances = {}
    drivers = {}
    for index, statement in enumerate(statements):
        match = INSTANCE.match(statement)
        if not match or match.group(1) in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        cell, name, pins = match.groups()
        connections = dict(CONNECTION.findall(pins))
        instances[name] = (cell, connections, index)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                drivers[net] = name
    return statements, instances, drivers


def is_flop(cell):
    return cell.startswith(("SDF", "DFF"))


# back through buffers and inverters: the first other driver and the
# number of inversions on the way
def source(net, instances, drivers):
    inversions = 0
    while net in drivers:
        name = drivers[net]
        cell, connections, _ = instances[name]
        if not cell.startswith(PASS_CELLS):
            return name, inversions
        inversions += cell.startswith("INV")
        net = connections["A"]
    return None, inversions


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: drop_reset.py NETLIST COPY PORT")
    netlist, copy, port = sys.argv[1:]
    statements, instances, drivers = read_netlist(netlist)

    flop, _ = source(port, instances, drivers)
    if flop is None or not is_flop(instances[flop][0]):
        sys.exit(f"drop_reset: no flop found behind port {port}")

    # The first gate input in the D cone that a reset synchronizer drives
    # through buffers and inverters alone is tied to its level after reset.
    # Every entry of the reset into the D cone is tied off, since the
    # synthesized logic may bring the reset in on more than one gate.
    queue = deque([instances[flop][1]["D"]])
    seen = set()
    entries = []
    while queue:
        gate, _ = source(queue.popleft(), instances, drivers)
        if gate is None or gate in seen or is_flop(instances[gate][0]):
            continue
        seen.add(gate)
        cell, connections, index = instances[gate]
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                continue
            origin, inversions = source(net, instances, drivers)
            if origin is not None and instances[origin][0].startswith("DFFASRHQN"):
                level = "1'b1" if inversions % 2 else "1'b0"
                old = f".{pin}({net})"
                text = re.sub(r"\.%s\(\s*%s\s*\)" % (pin, re.escape(net)), f".{pin}({level})", statements[index])
                if text == statements[index]:
                    sys.exit(f"drop_reset: could not rewrite {old} of {gate}")
                statements[index] = text
                entries.append(f"pin {pin} of {cell} {gate.strip()} ({old} tied to {level})")
                continue
            queue.append(net)
    if not entries:
        sys.exit(f"drop_reset: no reset synchronizer found in the D cone of flop {flop.strip()}")
    open(copy, "w").write(";".join(statements))
    print(f"drop_reset: {port} comes from flop {flop.strip()}, whose reset enters at {len(entries)} pins: "
          + "; ".join(entries))

if __name__ == "__main__":
    main()
