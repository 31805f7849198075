#!/usr/bin/env python3
# ------------------------------------------------------------------
# pin_places.py : signal pin places of a routed DEF as Tcl
# ------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path


class PinError(Exception):
    pass


def read_pins(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        raise PinError(f"{path} has no units or no PINS section")
    scale = int(units.group(1))
    entries = re.split(r"\n\s*(?=- )", "\n" + section.group(2).strip())
    entries = [entry.strip() for entry in entries if entry.strip()]
    if len(entries) != int(section.group(1)):
        raise PinError(f"{path} declares {section.group(1)} pins and holds {len(entries)}")

    pins = []
    for entry in entries:
        name = re.match(r"- (\S+) \+ NET ", entry)
        if not name:
            raise PinError(f"unparsed pin entry: {entry[:80]}")
        if "+ USE POWER" in entry or "+ USE GROUND" in entry:
            continue
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.findall(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if len(layers) != 1 or len(place) != 1:
            raise PinError(f"pin {name.group(1)} has {len(layers)} shapes and {len(place)} places, expected one of each")
        layer, xl, yl, xh, yh = layers[0]
        x, y, orient = place[0]
        if orient != "N":
            raise PinError(f"pin {name.group(1)} has orientation {orient}, only N is written")
        xl, yl, xh, yh, x, y = (int(value) for value in (xl, yl, xh, yh, x, y))
        pins.append((name.group(1), layer,
                     (x + (xl + xh) / 2) / scale, (y + (yl + yh) / 2) / scale,
                     (xh - xl) / scale, (yh - yl) / scale))
    if not pins:
        raise PinError(f"{path} holds no signal pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description="Write the signal pin places of a DEF as place_pin commands.")
    parser.add_argument("def_file", type=Path)
    parser.add_argument("source", help="what the DEF is, for the file's header")
    args = parser.parse_args()
    try:
        pins = read_pins(args.def_file)
    except (OSError, ValueError, PinError) as error:
        print(f"pin_places: FAIL {error}", file=sys.stderr)
        return 1

    print("# Written by scripts/pin_places.py from " + args.source + ".")
    print("# Do not edit: run the script again on the DEF instead.")
    print(f"set pin_place_count {len(pins)}")
    for name, layer, x, y, width, height in pins:
        print(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x:.3f} {y:.3f}}} "
              f"-pin_size {{{width:.3f} {height:.3f}}}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
