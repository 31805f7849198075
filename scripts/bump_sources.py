# ------------------------------------------------------------------
# bump_sources.py : IR-drop feed points under the supply bumps
# ------------------------------------------------------------------

"""Print the [power] sources of the top's sign-off configuration.

Each supply is fed at bumps on a square grid of PITCH microns, the VSS
grid shifted by half a pitch in y, and the rows are centred on the die. A bump stands on one of its net's
straps of LAYER, and is modelled by points along that strap under its
pad, STEP microns apart. Only bumps whose pad lies on the die are kept.

Run as: python3 scripts/bump_sources.py build/pnr/top/6_final.def
"""

import argparse
import re
import sys

# ------------------------------------------------------------------
# Straps from the DEF
# ------------------------------------------------------------------


def read_straps(path, layer):
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(
        r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
    start = text.index("\nSPECIALNETS")
    special = text[start:text.index("\nEND SPECIALNETS", start)]
    straps = {}
    for block in special.split("\n    - ")[1:]:
        net = block.split()[0]
        found = re.findall(
            rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", block)
        for width, x0, y0, x1, y1 in found:
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if x0 != x1:
                continue
            straps.setdefault(net, []).append(
                (int(x0) / units, int(y0) / units, int(y1) / units, int(width) / units))
    return die, straps


# ------------------------------------------------------------------
# Bumps
# ------------------------------------------------------------------


def bump_points(die, straps, pitch, pad, step, row_offset):
    _, _, die_x, die_y = die
    points = []
    half = pad / 2
    columns = sorted(x for x, _, _, _ in straps)
    first_x = columns[0]
    kept = [x for x in columns if abs(((x - first_x) / pitch) - round((x - first_x) / pitch)) < 1e-6]
    y = row_offset
    while y + half <= die_y:
        if y - half >= 0:
            for x in kept:
                if x - half < 0 or x + half > die_x:
                    continue
                strap = [s for s in straps if s[0] == x and s[1] <= y - half and s[2] >= y + half]
                if not strap:
                    continue
                count = int(pad // step)
                offsets = [(index - (count - 1) / 2) * step for index in range(count)]
                points.append([(x, round(y + offset, 3)) for offset in offsets])
        y += pitch
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--step", type=float, default=2.0)
    parser.add_argument("--nets", default="VDD,VSS")
    args = parser.parse_args()

    die, straps = read_straps(args.def_file, args.layer)
    nets = args.nets.split(",")
    lines = []
    for index, net in enumerate(nets):
        if net not in straps:
            print(f"bump_sources: no {args.layer} straps of {net}", file=sys.stderr)
            return 1
        # The nets' rows alternate every half pitch, and the whole array is
        # centred on the die, as a bump map is laid out over a block
        half_pitch = args.pitch / 2
        rows = int((die[3] - args.pad) // half_pitch) + 1
        first_row = (die[3] - (rows - 1) * half_pitch) / 2
        row_offset = first_row + half_pitch * index
        bumps = bump_points(die, straps[net], args.pitch, args.pad, args.step, row_offset)
        if not bumps:
            print(f"bump_sources: no bump of {net} fits on the die", file=sys.stderr)
            return 1
        lines.append(f"# {net}: {len(bumps)} bumps, {len(bumps[0])} points each")
        lines.append(f"sources.{net} = [")
        for bump in bumps:
            lines.append("  " + ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in bump) + ",")
        lines.append("]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
