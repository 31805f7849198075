#!/usr/bin/env python3
# ------------------------------------------------------------------
# spare_fault.py : copy of a placed DEF with one spare group broken
# ------------------------------------------------------------------

import argparse
import re
import sys


def move_group(text, group, dx, dy):
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    pattern = re.compile(r"(-\s+spare_%s_\w+\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+)(-?\d+)" % re.escape(group))

    def shifted(match):
        x = int(match.group(2)) + round(dx * units)
        y = int(match.group(4)) + round(dy * units)
        return "%s%d%s%d" % (match.group(1), x, match.group(3), y)

    return pattern.subn(shifted, text)


# The instance leaves COMPONENTS and the pin lists of its nets
def remove_instance(text, instance):
    components = re.search(r"\nCOMPONENTS (\d+) ;(.*?)\nEND COMPONENTS", text, re.S)
    body, removed = re.subn(r"\n\s*-\s+%s\s[^;]*;" % re.escape(instance), "", components.group(2))
    if not removed:
        return text, 0
    text = (text[:components.start()] + "\nCOMPONENTS %d ;" % (int(components.group(1)) - removed) +
            body + text[components.end(2):])
    text = re.sub(r" \( %s \S+ \)" % re.escape(instance), "", text)
    return text, removed


def main():
    parser = argparse.ArgumentParser(description="Write a DEF with one spare group moved or one spare cell removed.")
    parser.add_argument("source")
    parser.add_argument("target")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--move", nargs=3, metavar=("GROUP", "DX", "DY"), help="shift a group by DX DY um")
    fault.add_argument("--remove", metavar="INSTANCE", help="take out one instance")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    if args.move:
        text, changed = move_group(text, args.move[0], float(args.move[1]), float(args.move[2]))
        what = "spare group %s" % args.move[0]
    else:
        text, changed = remove_instance(text, args.remove)
        what = args.remove
    if not changed:
        print("spare_fault: %s not found in %s" % (what, args.source))
        return 2
    with open(args.target, "w") as handle:
        handle.write(text)
    print("spare_fault: %s, %d instances changed, in %s" % (what, changed, args.target))
    return 0


if __name__ == "__main__":
    sys.exit(main())
