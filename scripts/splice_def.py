#!/usr/bin/env python3
# ------------------------------------------------------------------
# splice_def.py : copy routed nets' wiring into a DEF
# ------------------------------------------------------------------
"""Replace the NETS entries of the listed nets in a base DEF by their
entries in a routed DEF, leaving every other line of the base as it is.
Both DEFs must hold the same pins on each listed net."""

import argparse
import re
import sys

PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def net_entries(lines):
    """Map each net name in the NETS section to its first and last line."""
    entries = {}
    inside = False
    name = None
    start = 0
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if re.match(r"^NETS\s+\d+\s*;", stripped):
                inside = True
            continue
        if stripped.startswith("END NETS"):
            if name is not None:
                sys.exit(f"splice_def: net {name} has no end")
            return entries
        if name is None and stripped.startswith("- "):
            name = stripped.split()[1]
            start = index
        if name is not None and stripped.endswith(";"):
            entries[name] = (start, index)
            name = None
    sys.exit("splice_def: no complete NETS section")


def pins(lines, first, last):
    text = " ".join(lines[first:last + 1])
    head = re.split(r"\+\s", text, maxsplit=1)[0]
    return sorted(PIN.findall(head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    base = open(args.base).read().splitlines(keepends=True)
    routed = open(args.routed).read().splitlines(keepends=True)
    names = [line.strip() for line in open(args.nets) if line.strip()]
    if not names:
        sys.exit("splice_def: no nets listed")

    base_entries = net_entries(base)
    routed_entries = net_entries(routed)

    replacements = {}
    for name in names:
        for entries, where in ((base_entries, args.base), (routed_entries, args.routed)):
            if name not in entries:
                sys.exit(f"splice_def: net {name} not in {where}")
        base_first, base_last = base_entries[name]
        routed_first, routed_last = routed_entries[name]
        if pins(base, base_first, base_last) != pins(routed, routed_first, routed_last):
            sys.exit(f"splice_def: net {name} has other pins in {args.routed}")
        entry = routed[routed_first:routed_last + 1]
        if not any("ROUTED" in line for line in entry):
            sys.exit(f"splice_def: net {name} has no wiring in {args.routed}")
        replacements[base_first] = (base_last, entry)

    out = []
    index = 0
    while index < len(base):
        if index in replacements:
            last, entry = replacements[index]
            out.extend(entry)
            index = last + 1
        else:
            out.append(base[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.writelines(out)
    print(f"splice_def: {len(names)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
