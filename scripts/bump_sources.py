"""Print the [power] sources of a top's sign-off configuration from the bump pins in its DEF.

Each bump is a pin on every M9 strap of its net under the pad. The pins are fed along their length, at points
one strap width apart, so that the feed covers the pad's contact with each strap.
Usage: python3 scripts/bump_sources.py build/kv_array/final/kv_array.def
"""
import re
import sys


def bump_points(def_text):
    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", def_text, re.S | re.M)
    if not pins:
        raise SystemExit("no PINS section")
    points = {}
    for entry in pins.group(1).split(";"):
        head = re.search(r"-\s+(\S+)\s+\+\s+NET\s+(\S+).*?\+\s+SPECIAL", entry, re.S)
        if not head:
            continue
        net = head.group(2)
        ports = re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)"
                           r"\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+N", entry)
        for layer, x1, y1, x2, y2, x, y in ports:
            left, right = int(x) + int(x1), int(x) + int(x2)
            bottom, top = int(y) + int(y1), int(y) + int(y2)
            width = min(right - left, top - bottom)
            length = max(right - left, top - bottom)
            count = max(1, round(length / width))
            for index in range(count):
                along = (length / 2 if count == 1 else width / 2 + index * (length - width) / (count - 1))
                if right - left >= top - bottom:
                    points.setdefault(net, []).append((layer, left + along, (bottom + top) / 2))
                else:
                    points.setdefault(net, []).append((layer, (left + right) / 2, bottom + along))
    return points


def main():
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise SystemExit("no UNITS line")
    dbu = int(units.group(1))
    points = bump_points(text)
    if not points:
        raise SystemExit("no special pins")
    for net in sorted(points):
        items = ", ".join(f'["{layer}", {x / dbu:g}, {y / dbu:g}]' for layer, x, y in sorted(points[net], key=lambda p: (p[1], p[2])))
        print(f"sources.{net} = [{items}]")


if __name__ == "__main__":
    main()
