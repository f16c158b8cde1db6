#!/usr/bin/env python3
import argparse
import os
import re
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
DEFAULT_LEFS = [os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")] + \
    [os.path.join(PLATFORM_LEF, "%s.lef" % macro) for macro in ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_64x64")]

# freeze window of the routed base and the limit that the final revision must keep
BASE_WINDOW_PCT = (58.5, 59.0)
LIMIT_PCT = 64.0

NOT_COUNTED = re.compile(r"^(FILLER|DECAP)")
ORIENT_SWAPS = {"E", "W", "FE", "FW"}


class InputError(Exception):
    pass


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise InputError(f"{path}: {error.strerror}")
        site = None
        macro = None
        depth = 0
        for line in lines:
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2 and macro is None:
                site = words[1]
            elif words[0] == "MACRO" and len(words) == 2:
                macro = words[1]
                masters[macro] = {"class": None, "size": None}
            elif macro and words[0] in ("PIN", "PORT", "OBS"):
                depth += 1
            elif macro and words[0] == "END" and depth:
                depth -= 1
            elif words[0] == "END" and len(words) == 2 and words[1] in (site, macro):
                if words[1] == macro:
                    macro = None
                else:
                    site = None
            elif words[0] == "CLASS" and macro and not depth:
                masters[macro]["class"] = " ".join(words[1:])
            elif words[0] == "SIZE" and len(words) >= 4:
                size = (float(words[1]), float(words[3]))
                if macro and not depth:
                    masters[macro]["size"] = size
                elif site and not macro:
                    sites[site] = size
    missing = [name for name, master in masters.items() if master["size"] is None]
    if missing:
        raise InputError(f"no SIZE for {len(missing)} masters in the LEFs, such as {missing[0]}")
    return masters, sites


def def_statements(handle, path):
    # one statement per yield, joined across lines, up to the end of the components
    pending = []
    for line in handle:
        stripped = line.strip()
        if not stripped or stripped.startswith("#"):
            continue
        pending.append(stripped)
        if stripped.endswith(";") or stripped.startswith("END "):
            statement = " ".join(pending)
            pending = []
            yield statement
            if statement == "END COMPONENTS":
                return
    raise InputError(f"{path}: ends before END COMPONENTS")


def read_def(path, sites):
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")
    dbu = None
    rows = []
    components = []
    declared = None
    inside = False
    with handle:
        for statement in def_statements(handle, path):
            words = statement.rstrip(";").split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                dbu = int(words[3])
            elif words[0] == "ROW":
                site = words[2]
                if site not in sites:
                    raise InputError(f"{path}: row {words[1]} on site {site}, which no LEF defines")
                x, y = int(words[3]), int(words[4])
                count_x = count_y = 1
                step_x = step_y = 0
                if "DO" in words:
                    at = words.index("DO")
                    count_x, count_y = int(words[at + 1]), int(words[at + 3])
                if "STEP" in words:
                    at = words.index("STEP")
                    step_x, step_y = int(words[at + 1]), int(words[at + 2])
                rows.append((site, x, y, count_x, count_y, step_x, step_y))
            elif words[0] == "COMPONENTS":
                declared = int(words[1])
                inside = True
            elif inside and words[0] == "-":
                components.append(words)
    if dbu is None:
        raise InputError(f"{path}: no UNITS DISTANCE MICRONS")
    if not rows:
        raise InputError(f"{path}: no rows, so no core area")
    if declared is None or declared != len(components):
        raise InputError(f"{path}: COMPONENTS declares {declared} but lists {len(components)}")
    return dbu, rows, components


def core_box(rows, sites, dbu):
    # the bounding box of the rows, as the layout database takes it
    boxes = []
    for site, x, y, count_x, count_y, step_x, step_y in rows:
        width, height = (value * dbu for value in sites[site])
        boxes.append((x, y, x + (count_x - 1) * step_x + width, y + (count_y - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def placement(words):
    for status in ("PLACED", "FIXED", "COVER"):
        if status in words:
            at = words.index(status)
            return int(words[at + 2]), int(words[at + 3]), words[at + 5]
    return None


def measure(def_path, lef_paths):
    masters, sites = read_lefs(lef_paths)
    dbu, rows, components = read_def(def_path, sites)
    core = core_box(rows, sites, dbu)
    to_um2 = 1.0 / dbu ** 2
    figures = {"cells": 0, "cell_area": 0.0, "taps": 0, "left_out": 0, "left_out_area": 0.0,
               "macros": 0, "macro_area": 0.0}
    for words in components:
        name, master_name = words[1], words[2]
        master = masters.get(master_name)
        if master is None:
            raise InputError(f"{def_path}: {name} is a {master_name}, which no LEF defines")
        width, height = master["size"]
        area = width * height
        if master["class"].startswith("BLOCK"):
            # only the part of a macro inside the core is taken from it
            placed = placement(words)
            if placed is None:
                raise InputError(f"{def_path}: macro {name} is not placed")
            x, y, orient = placed
            if orient in ORIENT_SWAPS:
                width, height = height, width
            overlap_x = min(x + width * dbu, core[2]) - max(x, core[0])
            overlap_y = min(y + height * dbu, core[3]) - max(y, core[1])
            figures["macros"] += 1
            figures["macro_area"] += max(overlap_x, 0) * max(overlap_y, 0) * to_um2
        elif NOT_COUNTED.match(master_name) or master["class"] == "CORE SPACER":
            figures["left_out"] += 1
            figures["left_out_area"] += area
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
            if master_name.startswith("TAPCELL"):
                figures["taps"] += 1
    figures["core"] = [value / dbu for value in core]
    figures["core_area"] = (core[2] - core[0]) * (core[3] - core[1]) * to_um2
    figures["free_area"] = figures["core_area"] - figures["macro_area"]
    if figures["free_area"] <= 0:
        raise InputError(f"{def_path}: the macros cover the whole core")
    figures["utilization"] = 100.0 * figures["cell_area"] / figures["free_area"]
    return figures


def main():
    parser = argparse.ArgumentParser(
        description="standard-cell utilization of a routed DEF, over the core less the macros")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--lef", action="append", help="cell and macro LEF, repeated (the kit's by default)")
    parser.add_argument("--revision", choices=("base", "final"), default="base",
                        help="base is held to the freeze window as well as the limit")
    arguments = parser.parse_args()

    try:
        figures = measure(arguments.def_file, arguments.lef or DEFAULT_LEFS)
    except InputError as error:
        print(f"FAIL {error}")
        return 2

    x0, y0, x1, y1 = figures["core"]
    print(arguments.def_file)
    print(f"  standard cells   {figures['cells']:,} ({figures['taps']:,} taps), {figures['cell_area']:,.1f} um2")
    print(f"  left out         {figures['left_out']:,} fill and decap, {figures['left_out_area']:,.1f} um2")
    print(f"  core             ({x0:g} {y0:g}) to ({x1:g} {y1:g}) um, {figures['core_area']:,.1f} um2")
    print(f"  macros           {figures['macros']}, {figures['macro_area']:,.1f} um2 inside the core")
    print(f"  free area        {figures['free_area']:,.1f} um2")
    print(f"  utilization      {figures['utilization']:.2f}%")

    status = 0
    share = figures["utilization"]
    if arguments.revision == "base":
        low, high = BASE_WINDOW_PCT
        good = low <= share <= high
        print(f"  {'ok' if good else 'FAIL':4s} base freeze window {low:g}% to {high:g}%")
        status |= not good
    good = share <= LIMIT_PCT
    print(f"  {'ok' if good else 'FAIL':4s} at most {LIMIT_PCT:g}%")
    status |= not good
    return int(status)


if __name__ == "__main__":
    sys.exit(main())
