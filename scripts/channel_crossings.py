#!/usr/bin/env python3
"""Count the nets of a placed top that cross vertical lines through its central channel.

A net counts at a line when it has a pin in the channel (a slice pin counts as one) and its
pins lie on both sides of the line. Each such net needs at least one horizontal track there.
"""
import argparse
import re
import sys


def read_slice_pins(lef_path, master):
    pins = {}
    macro = None
    pin = None
    for line in open(lef_path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
        elif macro == master and words[0] == "PIN":
            pin = words[1]
        elif macro == master and pin and words[0] == "RECT" and pin not in pins:
            pins[pin] = (float(words[1]) + float(words[3])) / 2
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    if not pins:
        raise SystemExit(f"no pins of {master} in {lef_path}")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("slice_lef")
    parser.add_argument("--channel", nargs=2, type=float, required=True, metavar=("Y0", "Y1"),
                        help="the channel's lower and upper edge in um")
    parser.add_argument("--master", default="kdpd_slice")
    parser.add_argument("--step", type=float, default=20.0, help="distance between the lines in um")
    arguments = parser.parse_args()

    text = open(arguments.def_file).read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text)
    if not units or not die or "\nCOMPONENTS" not in text or "\nNETS" not in text:
        raise SystemExit(f"{arguments.def_file}: not a placed DEF")
    dbu = int(units.group(1))
    die_width = int(die.group(3)) / dbu
    slice_pins = read_slice_pins(arguments.slice_lef, arguments.master)
    low, high = arguments.channel
    middle = (low + high) / 2

    places = {}
    components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
        name, master, x, y, orient = match.groups()
        places[name] = (int(x) / dbu, int(y) / dbu, master, orient)
    if not any(place[2] == arguments.master for place in places.values()):
        raise SystemExit(f"{arguments.def_file}: no {arguments.master}")

    ports = {}
    if "\nPINS" in text:
        section = text[text.index("\nPINS"):text.index("END PINS")]
        for match in re.finditer(r"- (\S+) \+ NET .*?\+ PLACED \( (\S+) (\S+) \)", section, re.S):
            ports[match.group(1)] = (int(match.group(2)) / dbu, int(match.group(3)) / dbu)

    lines = [arguments.step * index for index in range(1, int(die_width / arguments.step) + 1)]
    counts = [0] * len(lines)
    nets = text[text.index("\nNETS"):text.index("END NETS")]
    for match in re.finditer(r"- (\S+)((?:\s+\( \S+ \S+ \))+)", nets):
        points = []
        for owner, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2)):
            if owner == "PIN":
                if pin in ports:
                    points.append(ports[pin])
            elif owner in places:
                x, y, master, orient = places[owner]
                if master == arguments.master:
                    if orient not in ("N", "FS") or pin not in slice_pins:
                        raise SystemExit(f"{owner}/{pin}: orientation {orient} or pin not handled")
                    points.append((x + slice_pins[pin], middle))
                else:
                    points.append((x, y))
        if len(points) < 2 or not any(low <= y <= high for _, y in points):
            continue
        left = min(x for x, _ in points)
        right = max(x for x, _ in points)
        for index, line in enumerate(lines):
            if left < line < right:
                counts[index] += 1

    print(f"{arguments.def_file}: nets with a pin in the channel from {low:g} to {high:g} um")
    for line, count in zip(lines, counts):
        print(f"  x {line:7.1f} um  {count:5d}")
    print(f"  most {max(counts)} at x {lines[counts.index(max(counts))]:.1f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
