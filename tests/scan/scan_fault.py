#!/usr/bin/env python3
# ------------------------------------------------------------------
# scan_fault.py : netlist copy with one scan fault put in
# ------------------------------------------------------------------

import re
import sys

SCAN_FLOP = re.compile(r"^ (SDFH\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)


def pin(body, name):
    match = re.search(r"\." + name + r"\((.*?)\)", body)
    return match.group(1) if match else None


def main():
    fault, source, target = sys.argv[1:4]
    with open(source) as handle:
        text = handle.read()
    flops = list(SCAN_FLOP.finditer(text))
    if not flops:
        sys.exit(f"no scan flip-flops in {source}")
    by_si = {pin(flop.group(3), "SI"): flop for flop in flops}

    # Two neighbours of one chain trade scan inputs, so the first of them
    # feeds itself and drops out of the chain.
    if fault == "si-swap":
        for first in flops:
            second = by_si.get(pin(first.group(3), "QN"))
            if second is not None:
                break
        else:
            sys.exit("no two scan flip-flops in direct succession")
        edits = [(first, "SI", pin(second.group(3), "SI")), (second, "SI", pin(first.group(3), "SI"))]
        print(f"scan fault: {first.group(2).strip()} and {second.group(2).strip()} trade SI")

    # One flop in the middle of the netlist loses its clock
    elif fault == "clock-cut":
        victim = flops[len(flops) // 2]
        edits = [(victim, "CLK", "1'b0")]
        print(f"scan fault: {victim.group(2).strip()} loses its clock")
    else:
        sys.exit(f"unknown fault {fault}")

    for flop, name, net in sorted(edits, key=lambda edit: -edit[0].start()):
        body = re.sub(r"\." + name + r"\(.*?\)", f".{name}({net})", flop.group(0), count=1)
        text = text[:flop.start()] + body + text[flop.end():]
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
