#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import subprocess
import sys
from collections import defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PLATFORM_LEF = os.path.join(FLOW_HOME, "platforms", "asap7", "lef")
CELL_LEFS = [os.path.join(PLATFORM_LEF, "asap7sc7p5t_28_%s_1x_220121a.lef" % vt) for vt in ("R", "L", "SL")]

CHANNEL_UM = 12.0
SLICE_COLUMNS = 4
SLICE_TOP_LAYER = "M6"
TOP_TOP_LAYER = "M7"
SLICE_CHAINS = 4
TOP_CHAINS = {"clk": 4, "pclk": 1}
CHAIN_LIMIT = 2500
MACRO_CLEARANCE_UM = 5.0
SYNCHRONIZER_FIRST = ["*.stage1$*", "*.meta$*"]
SLICE_MACROS = ("fakeram7_64x256", "fakeram7_128x64", "fakeregfile_64x64")

# DEF orientation: (swaps width and height, mirror x, mirror y) after placing at the lower left
ORIENT = {
    "N": (False, False, False), "S": (False, True, True),
    "FN": (False, True, False), "FS": (False, False, True),
    "E": (True, False, False), "W": (True, False, False),
    "FE": (True, False, False), "FW": (True, False, False),
}
MIRROR_SIDE = {"west": "east", "east": "west", "south": "north", "north": "south"}


class Report:
    def __init__(self):
        self.misses = []

    def ok(self, text):
        print("ok    " + text)

    def miss(self, text):
        print("MISS  " + text)
        self.misses.append(text)

    def check(self, good, text, detail=""):
        if good:
            self.ok(text)
        else:
            self.miss(text + (": " + detail if detail else ""))


def miss_key(text):
    # the level and the target, without the measured detail
    head = ":".join(text.split(":")[:2])
    return "floorplan-" + re.sub(r"[^a-z0-9]+", "-", head.lower()).strip("-")


def unescape(name):
    return name.replace("\\", "")


def read_lef(paths):
    macros = {}
    sites = {}
    for path in paths:
        name = None
        pin = None
        use = None
        layer = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE" and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and name is None and len(words) >= 4:
                sites[site] = (float(words[1]), float(words[3]))
            elif words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": None, "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                use = "SIGNAL"
                macros[name]["pins"][pin] = {"use": use, "rects": []}
            elif pin and words[0] == "USE":
                macros[name]["pins"][pin]["use"] = words[1].rstrip(";")
            elif pin and words[0] == "LAYER":
                layer = words[1]
            elif pin and words[0] == "RECT":
                values = [float(word) for word in words[1:5]]
                macros[name]["pins"][pin]["rects"].append((layer, values))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros, sites


def statements(text):
    return [statement.strip() for statement in text.split(";") if statement.strip()]


def section(text, name):
    match = re.search(r"^%s\s+\d+\s*;(.*?)^END %s" % (name, name), text, re.S | re.M)
    return match.group(1) if match else ""


def read_def(path):
    text = open(path).read()
    design = {"path": path}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    design["dbu"] = int(units.group(1))
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) for value in die.groups())

    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        site, x, y, _, count_x, count_y, step_x, step_y = match.groups()
        rows.append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
    design["rows"] = rows

    components = {}
    for statement in statements(section(text, "COMPONENTS")):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        components[unescape(name)] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) if place else None,
            "y": int(place.group(3)) if place else None,
            "orient": place.group(4) if place else None,
        }
    design["components"] = components

    pins = {}
    for statement in statements(section(text, "PINS")):
        match = re.match(r"- (\S+)", statement)
        if not match:
            continue
        use = re.search(r"\+ USE (\S+)", statement)
        place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", statement)
        layer = re.search(r"\+ LAYER (\S+)", statement)
        pins[unescape(match.group(1))] = {
            "use": use.group(1) if use else "SIGNAL",
            "x": int(place.group(1)) if place else None,
            "y": int(place.group(2)) if place else None,
            "layer": layer.group(1) if layer else None,
        }
    design["pins"] = pins

    nets = {}
    terms = {}
    for statement in statements(section(text, "NETS")):
        match = re.match(r"- (\S+)", statement)
        if not match:
            continue
        net = unescape(match.group(1))
        connections = [(unescape(inst), unescape(pin)) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
        nets[net] = connections
        for connection in connections:
            terms[connection] = net
    design["nets"] = nets
    design["terms"] = terms
    return design


def flow_settings(config, build_dir, names):
    script = ("set build_dir {%s}\nset design x\n"
              "if {![info exists ::env(FLOW_SLICE_BUILD)]} { set ::env(FLOW_SLICE_BUILD) build/kdpd_slice }\n"
              "source {%s}\n") % (build_dir, config)
    for name in names:
        script += "if {[info exists %s]} { puts \"%s [string map {\\n { }} $%s]\" } else { puts %s }\n" % (name, name, name, name)
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise RuntimeError("%s: %s" % (config, result.stderr.strip()))
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition(" ")
        settings[name] = value.strip()
    return settings


def placed_box(component, macros):
    width, height = macros[component["master"]]["size"]
    if ORIENT[component["orient"]][0]:
        width, height = height, width
    return component["x"], component["y"], width, height


def utilization(design, cells, report, label):
    dbu = design["dbu"]
    site_height = {name: size[1] for name, size in cells["sites"].items()}
    core = None
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        right = x + count_x * max(step_x, 1)
        top = y + round(site_height.get(site, 0.27) * dbu) * max(count_y, 1)
        box = (x, y, right, top)
        core = box if core is None else (min(core[0], x), min(core[1], y), max(core[2], right), max(core[3], top))
    if core is None:
        report.miss("%s: the DEF has no rows" % label)
        return
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2
    cell_area = 0.0
    macro_area = 0.0
    for component in design["components"].values():
        master = cells["macros"].get(component["master"])
        if master is None:
            report.miss("%s: no LEF for %s" % (label, component["master"]))
            return
        area = master["size"][0] * master["size"][1]
        if master["class"] == "BLOCK":
            macro_area += area
        elif not re.search(r"FILL|DECAP", component["master"]):
            cell_area += area
    share = 100.0 * cell_area / (core_area - macro_area)
    print("note  %s utilization %.1f%% (cells and taps %.1f um2 over core %.1f um2 less macros %.1f um2)"
          % (label, share, cell_area, core_area, macro_area))


def layer_range(text):
    match = re.fullmatch(r"M(\d+)-M(\d+)", text or "")
    return (int(match.group(1)), int(match.group(2))) if match else None


def check_layers(settings, top_layer, report, label):
    highest = int(top_layer[1:])
    for name in ("signal_layers", "clock_layers"):
        span = layer_range(settings.get(name))
        report.check(span is not None and span[0] >= 1 and span[1] == highest,
                     "%s: %s reach %s" % (label, name, top_layer),
                     "the flow sets %r" % settings.get(name))


def clock_port(design, flop):
    net = design["terms"].get((flop, "CLK"))
    for _ in range(16):
        if net is None:
            return None
        connections = design["nets"].get(net, [])
        for inst, pin in connections:
            if inst == "PIN":
                return pin
        driver = [(inst, pin) for inst, pin in connections if pin in ("GCLK", "Y")]
        if not driver:
            return None
        inst = driver[0][0]
        net = design["terms"].get((inst, "CLK")) or design["terms"].get((inst, "A"))
    return None


def reach(design, net):
    # repair puts buffers and inverters on scan nets, so the chain is followed through them
    inputs = []
    loads = set()
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net in visited:
            continue
        visited.add(net)
        for inst, pin in design["nets"].get(net, []):
            if inst != "PIN" and pin == "SI":
                inputs.append(inst)
            elif inst != "PIN" and pin == "A" and re.match(r"(BUF|INV|HB|CKINV|CKBUF)", design["components"][inst]["master"]):
                pending.append(design["terms"].get((inst, "Y")))
            else:
                loads.add((inst, pin))
    return inputs, loads


def trace_chain(design, in_port, out_port):
    net = design["terms"].get(("PIN", in_port))
    flops = []
    seen = set()
    while net is not None:
        inputs, loads = reach(design, net)
        if ("PIN", out_port) in loads and flops:
            return flops
        following = [inst for inst in inputs if inst not in seen]
        if len(following) != 1:
            return None if flops else []
        flop = following[0]
        seen.add(flop)
        flops.append(flop)
        net = design["terms"].get((flop, "QN"))
    return None


def check_chains(design, chains, settings, report, label):
    limit = int(settings.get("scan_chain_limit") or 0)
    report.check(0 < limit <= CHAIN_LIMIT, "%s: the stitch limit is within %d" % (label, CHAIN_LIMIT),
                 "the flow allows %d" % limit)
    lengths = {}
    for in_port, out_port in chains:
        flops = trace_chain(design, in_port, out_port)
        if flops is None:
            report.miss("%s: %s does not reach %s through scan flops" % (label, in_port, out_port))
        elif flops:
            lengths[in_port] = flops
    if not lengths:
        print("note  %s: no chain is stitched yet, so chains were not checked" % label)
        return None
    report.check(len(lengths) == len(chains), "%s: %d chains stitched" % (label, len(chains)),
                 "found %d" % len(lengths))
    longest = max(len(flops) for flops in lengths.values())
    report.check(longest <= CHAIN_LIMIT, "%s: chains hold at most %d flops" % (label, CHAIN_LIMIT),
                 "the longest holds %d (%s)" % (longest, ", ".join("%s %d" % (port, len(flops)) for port, flops in sorted(lengths.items()))))
    for in_port, flops in sorted(lengths.items()):
        last = flops[-1]
        report.check(not any(fnmatch.fnmatchcase(last, pattern) for pattern in SYNCHRONIZER_FIRST),
                     "%s: %s ends off a synchronizer's first stage" % (label, in_port), "it ends on %s" % last)
    return lengths


def pin_side(pin, die):
    x, y = pin["x"], pin["y"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def top_pin_rule(name):
    if name in ("clk", "rst_n"):
        return "south", True
    if name in ("pclk", "presetn"):
        return "north", True
    if name.startswith("cap_"):
        return "south", False
    if name.startswith("coef_") or name == "irq":
        return "east", False
    if name.startswith("apb_"):
        return "north", False
    if name.startswith("scan_") or name == "test_mode":
        return "west", False
    return None, False


def check_top(args, report):
    label = "top"
    design = read_def(args.top_def)
    macros, sites = read_lef(CELL_LEFS + [args.slice_lef])
    settings = flow_settings(os.path.join(ROOT, "flow", "kdpd_top.cfg.tcl"), os.path.dirname(args.top_def),
                             ["channel", "slice_master", "signal_layers", "clock_layers", "scan_chains", "scan_chain_limit"])
    dbu = design["dbu"]
    channel = round(CHANNEL_UM * dbu)
    report.check(float(settings["channel"]) == CHANNEL_UM, "top: the flow's channel is %g um" % CHANNEL_UM,
                 "it is %s" % settings["channel"])

    master = settings["slice_master"]
    slice_lef = macros.get(master)
    if slice_lef is None:
        report.miss("top: %s has no LEF in %s" % (master, args.slice_lef))
        return
    width = round(slice_lef["size"][0] * dbu)
    height = round(slice_lef["size"][1] * dbu)
    off_edge = [name for name, pin in slice_lef["pins"].items() if pin["use"] == "SIGNAL"
                and not all(abs(rect[3] - slice_lef["size"][1]) < 1e-6 for _, rect in pin["rects"])]
    report.check(not off_edge, "top: every signal pin of the slice abstract is on its north edge",
                 "%d are not, such as %s" % (len(off_edge), ", ".join(sorted(off_edge)[:3])))

    x0, y0, x1, y1 = design["die"]
    die_width, die_height = x1 - x0, y1 - y0
    report.check(die_width == SLICE_COLUMNS * width + (SLICE_COLUMNS + 1) * channel,
                 "top: die width is 4W + 60 um", "%.3f against W = %.3f" % (die_width / dbu, width / dbu))
    report.check(die_height == 2 * height + 3 * channel,
                 "top: die height is 2H + 36 um", "%.3f against H = %.3f" % (die_height / dbu, height / dbu))
    report.check(die_width == 2 * die_height, "top: die is exactly 2:1",
                 "%.3f x %.3f um (the slice's W - H is %.3f, not 3)" % (die_width / dbu, die_height / dbu, (width - height) / dbu))

    slices = {name: component for name, component in design["components"].items() if component["master"] == master}
    report.check(len(slices) == 2 * SLICE_COLUMNS, "top: %d slices" % (2 * SLICE_COLUMNS), "found %d" % len(slices))
    # the arrangement alone: the channel widths are judged on their own below
    misplaced = []
    column_x = {}
    row_y = {}
    for name, component in sorted(slices.items()):
        number = int(re.search(r"(\d+)$", name).group(1))
        column = number % SLICE_COLUMNS
        south = number < SLICE_COLUMNS
        column_x.setdefault(column, set()).add(component["x"])
        row_y.setdefault(south, set()).add(component["y"])
        orient = "N" if south else "FS"
        if component["orient"] != orient:
            misplaced.append("%s is %s, expected %s" % (name, component["orient"], orient))
    for column, xs in sorted(column_x.items()):
        if len(xs) != 1:
            misplaced.append("column %d at x %s" % (column, ", ".join("%.3f" % (x / dbu) for x in sorted(xs))))
    for south, ys in sorted(row_y.items()):
        if len(ys) != 1:
            misplaced.append("%s row at y %s" % ("south" if south else "north",
                                                  ", ".join("%.3f" % (y / dbu) for y in sorted(ys))))
    if all(len(xs) == 1 for xs in column_x.values()):
        order = [min(column_x[column]) for column in sorted(column_x)]
        if order != sorted(order) or len(set(order)) != len(order):
            misplaced.append("columns out of order")
    if len(row_y.get(True, ())) == 1 and len(row_y.get(False, ())) == 1:
        if min(row_y[True]) >= min(row_y[False]):
            misplaced.append("slices 0-3 are not south of slices 4-7")
    report.check(not misplaced, "top: slices in two rows of columns, R0 south and MX north", "; ".join(misplaced))

    # the slice's pins must land on the top's routing tracks of their layer
    tracks = {}
    for line in open(os.path.join(FLOW_HOME, "platforms", "asap7", "openRoad", "make_tracks.tcl")):
        match = re.match(r"make_tracks (\S+) -x_offset (\S+) -x_pitch (\S+)", line)
        if match:
            tracks[match.group(1)] = (round(float(match.group(2)) * dbu), round(float(match.group(3)) * dbu))
    off_track = set()
    for name, component in slices.items():
        for pin_name, pin in slice_lef["pins"].items():
            if pin["use"] != "SIGNAL":
                continue
            for layer, rect in pin["rects"]:
                offset, pitch = tracks[layer]
                centre = component["x"] + round((rect[0] + rect[2]) / 2 * dbu)
                if (centre - offset) % pitch:
                    off_track.add("%s (%d nm)" % (name, (centre - offset) % pitch))
    report.check(not off_track, "top: slice pins on the top's tracks", "off track in " + ", ".join(sorted(off_track)))

    # every gap between slices and to the die edge, measured from the placed boxes
    gaps = []
    boxes = [(c["x"], c["y"], c["x"] + width, c["y"] + height) for c in slices.values()]
    for edge, value in (("west", min(b[0] for b in boxes) - x0), ("east", x1 - max(b[2] for b in boxes)),
                        ("south", min(b[1] for b in boxes) - y0), ("north", y1 - max(b[3] for b in boxes))):
        if value != channel:
            gaps.append("%s margin %.3f um" % (edge, value / dbu))
    lefts = sorted({b[0] for b in boxes})
    rights = sorted({b[2] for b in boxes})
    for left, right in zip(lefts[1:], rights[:-1]):
        if left - right != channel:
            gaps.append("vertical channel %.3f um" % ((left - right) / dbu))
    bottoms = sorted({b[1] for b in boxes})
    tops = sorted({b[3] for b in boxes})
    for bottom, top in zip(bottoms[1:], tops[:-1]):
        if bottom - top != channel:
            gaps.append("central channel %.3f um" % ((bottom - top) / dbu))
    report.check(not gaps, "top: every channel and margin is %g um" % CHANNEL_UM, "; ".join(gaps))

    wrong = []
    x_centre = (x0 + x1) / 2
    for name, pin in sorted(design["pins"].items()):
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if pin["x"] is None:
            wrong.append("%s is not placed" % name)
            continue
        side, centred = top_pin_rule(name)
        found = pin_side(pin, design["die"])
        if side is None:
            wrong.append("%s has no side in the plan" % name)
        elif found != side:
            wrong.append("%s on the %s edge, not %s" % (name, found, side))
        elif centred and abs(pin["x"] - x_centre) > channel:
            wrong.append("%s at %.3f um, not at the centre" % (name, pin["x"] / dbu))
        else:
            bit = re.fullmatch(r"cap_data\[(\d+)\]", name)
            if bit:
                column = int(bit.group(1)) // 64 % SLICE_COLUMNS
                left = x0 + channel + column * (width + channel)
                if not left <= pin["x"] <= left + width:
                    wrong.append("%s at %.3f um, not under column %d" % (name, pin["x"] / dbu, column))
    report.check(not wrong, "top: pins on the edge of their interface",
                 "%d misplaced: %s" % (len(wrong), "; ".join(wrong[:5])))

    check_layers(settings, TOP_TOP_LAYER, report, label)
    utilization(design, {"macros": macros, "sites": sites}, report, label)

    chains = [chain.split()[:3] for chain in re.findall(r"\{([^{}]*)\}", settings["scan_chains"])]
    domains = defaultdict(int)
    for chain in chains:
        domains[chain[2]] += 1
    report.check(dict(domains) == TOP_CHAINS, "top: own chains 4 on clk and 1 on pclk", "the flow sets %s" % dict(domains))
    lengths = check_chains(design, [chain[:2] for chain in chains], settings, report, label)
    if lengths:
        crossing = []
        for chain in chains:
            for flop in lengths.get(chain[0], []):
                port = clock_port(design, flop)
                if port != chain[2]:
                    crossing.append("%s holds %s on %s" % (chain[0], flop, port))
                    break
        report.check(not crossing, "top: each chain stays in its clock domain", "; ".join(crossing))
        wrong = []
        for name in sorted(slices):
            number = int(re.search(r"(\d+)$", name).group(1))
            for chain in range(SLICE_CHAINS):
                port = SLICE_CHAINS * number + chain
                _, loads = reach(design, design["terms"].get(("PIN", "scan_in[%d]" % port)))
                if (name, "scan_in[%d]" % chain) not in loads:
                    wrong.append("scan_in[%d] does not reach %s/scan_in[%d]" % (port, name, chain))
                _, loads = reach(design, design["terms"].get((name, "scan_out[%d]" % chain)))
                if ("PIN", "scan_out[%d]" % port) not in loads:
                    wrong.append("%s/scan_out[%d] does not reach scan_out[%d]" % (name, chain, port))
        report.check(not wrong, "top: slice chains 4s+c reach chain c of slice s", "; ".join(wrong[:4]))


def macro_pin_side(lef):
    rects = [rect for pin in lef["pins"].values() if pin["use"] == "SIGNAL" for _, rect in pin["rects"]]
    width, height = lef["size"]
    x = sum((rect[0] + rect[2]) / 2 for rect in rects) / len(rects)
    y = sum((rect[1] + rect[3]) / 2 for rect in rects) / len(rects)
    distances = {"west": x, "east": width - x, "south": y, "north": height - y}
    return min(distances, key=distances.get)


def check_slice(args, report):
    label = "slice"
    design = read_def(args.slice_def)
    macros, sites = read_lef(CELL_LEFS + [os.path.join(PLATFORM_LEF, name + ".lef") for name in SLICE_MACROS])
    settings = flow_settings(os.path.join(ROOT, "flow", "kdpd_slice.cfg.tcl"), os.path.dirname(args.slice_def),
                             ["signal_layers", "clock_layers", "scan_chains", "scan_chain_limit"])
    dbu = design["dbu"]
    x0, y0, x1, y1 = design["die"]

    off_edge = [name for name, pin in design["pins"].items()
                if pin["use"] not in ("POWER", "GROUND") and (pin["y"] is None or pin_side(pin, design["die"]) != "north")]
    report.check(not off_edge, "slice: every signal pin on the north edge",
                 "%d are not, such as %s" % (len(off_edge), ", ".join(sorted(off_edge)[:3])))

    clearance = round(MACRO_CLEARANCE_UM * dbu)
    placed = {name: c for name, c in design["components"].items() if c["master"] in SLICE_MACROS}
    boxes = {}
    for name, component in placed.items():
        x, y, width, height = placed_box(component, macros)
        boxes[name] = (x, y, x + round(width * dbu), y + round(height * dbu))
    blocked = []
    for name, component in sorted(placed.items()):
        side = macro_pin_side(macros[component["master"]])
        swap, mirror_x, mirror_y = ORIENT[component["orient"]]
        if swap:
            blocked.append("%s is turned %s" % (name, component["orient"]))
            continue
        if (mirror_x and side in ("west", "east")) or (mirror_y and side in ("south", "north")):
            side = MIRROR_SIDE[side]
        left, bottom, right, top = boxes[name]
        front = {"west": (left - clearance, bottom, left, top), "east": (right, bottom, right + clearance, top),
                 "south": (left, bottom - clearance, right, bottom), "north": (left, top, right, top + clearance)}[side]
        if front[0] < x0 or front[2] > x1 or front[1] < y0 or front[3] > y1:
            blocked.append("%s faces the %s die edge" % (name, side))
            continue
        for other, box in boxes.items():
            if other != name and box[0] < front[2] and box[2] > front[0] and box[1] < front[3] and box[3] > front[1]:
                blocked.append("%s stands within %g um of the pins of %s" % (other, MACRO_CLEARANCE_UM, name))
    report.check(placed and not blocked, "slice: %d macros face logic across %g um" % (len(placed), MACRO_CLEARANCE_UM),
                 "; ".join(blocked[:4]) or "no macros")

    check_layers(settings, SLICE_TOP_LAYER, report, label)
    utilization(design, {"macros": macros, "sites": sites}, report, label)

    chains = [chain.split()[:2] for chain in re.findall(r"\{([^{}]*)\}", settings["scan_chains"])]
    report.check(len(chains) == SLICE_CHAINS, "slice: the flow stitches %d chains" % SLICE_CHAINS, "it sets %d" % len(chains))
    check_chains(design, chains, settings, report, label)


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets of the slice and the top")
    parser.add_argument("--top-def", default=os.path.join(ROOT, "build", "kdpd_top", "6_placed.def"))
    parser.add_argument("--slice-lef", default=os.path.join(ROOT, "build", "kdpd_top", "kdpd_slice.lef"))
    parser.add_argument("--slice-def", default=os.path.join(ROOT, "build", "kdpd_slice", "6_placed.def"))
    parser.add_argument("--level", choices=("top", "slice", "both"), default="both")
    parser.add_argument("--pending", help="open-items list whose floorplan- rows are known misses")
    args = parser.parse_args()

    report = Report()
    for level, check, path in (("slice", check_slice, args.slice_def), ("top", check_top, args.top_def)):
        if args.level not in (level, "both"):
            continue
        if not os.path.exists(path):
            report.miss("%s: %s does not exist" % (level, path))
            continue
        check(args, report)
    # misses listed as open items stay printed but do not fail the check
    listed = set()
    if args.pending and os.path.exists(args.pending):
        with open(args.pending) as handle:
            for line in handle:
                words = line.split()
                if words and words[0].startswith("floorplan-"):
                    listed.add(words[0])
    keys = [miss_key(text) for text in report.misses]
    for key in sorted(listed - set(keys)):
        if args.level == "both":
            print("STALE %s is listed as open but nothing misses under it" % key)
            report.misses.append(key)
            keys.append(key)
    unlisted = [key for key in keys if key not in listed]
    for key in keys:
        print("%s %s" % ("OPEN " if key in listed else "NEW  ", key))
    if unlisted:
        print("check_floorplan: %d misses, %d of them not listed as open" % (len(keys), len(unlisted)))
        return 1
    if keys:
        print("check_floorplan: %d misses, all listed as open" % len(keys))
        return 0
    print("check_floorplan: all targets met")
    return 0


if __name__ == "__main__":
    sys.exit(main())
