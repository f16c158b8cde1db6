#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

RUNS = ("slice", "top", "flat")
RUN_TITLES = {
    "slice": "slice alone",
    "top": "top with views",
    "flat": "flat",
}
MODES = ("func", "scan_shift", "scan_capture")
CORNERS = ("SS", "FF")
CHECKS = ("setup", "hold")
WAYS = ("into", "out_of")

# figures that every session writes, whatever paths it finds
REQUIRED = [f"{check}_{figure}" for check in CHECKS for figure in ("wns", "tns", "failing", "listed")] + \
    [f"{check}_{way}_failing" for check in CHECKS for way in WAYS]


def read_figures(folders, faults):
    figures = {}
    for folder in folders:
        if not os.path.isdir(folder):
            faults.append(f"{folder} is not a folder of session figures")
            continue
        for name in sorted(os.listdir(folder)):
            match = re.fullmatch(r"(slice|top|flat)-(\w+)-(SS|FF|TT)\.tsv", name)
            if not match:
                continue
            path = os.path.join(folder, name)
            values = {}
            for line_number, line in enumerate(open(path), 1):
                key, tab, value = line.rstrip("\n").partition("\t")
                if not key or not tab:
                    faults.append(f"{path}:{line_number}: no figure in '{line.strip()}'")
                    continue
                values[key] = value
            figures[match.groups()] = values
    return figures


def number(values, key):
    if values is None or key not in values:
        return None
    try:
        value = float(values[key])
    except ValueError:
        return None
    return value if math.isfinite(value) else None


def judge(session, values):
    title = " ".join(session)
    faults = []
    missing = [key for key in REQUIRED if key not in values]
    if missing:
        faults.append(f"{title}: no {', '.join(missing)}")
    for key, text in values.items():
        if not key.endswith("_path") and number(values, key) is None:
            faults.append(f"{title}: {key} reads '{text}', not a number")
    for check in CHECKS:
        slack, failing = number(values, f"{check}_wns"), number(values, f"{check}_failing")
        if slack is None or failing is None:
            continue
        if slack < 0 or failing > 0:
            faults.append(f"{title}: {check} WNS {slack:.1f} ps on {failing:.0f} failing endpoints")
    return faults


def worst(*values):
    present = [value for value in values if value is not None]
    return min(present) if present else None


def cell(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def rule(widths):
    return "  ".join("=" * width for width in widths)


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    lines = [rule(widths), "  ".join(str(text).ljust(width) for text, width in zip(header, widths)), rule(widths)]
    lines += ["  ".join(str(text).ljust(width) for text, width in zip(row, widths)) for row in rows]
    lines.append(rule(widths))
    return lines


def flow_summary(path):
    # the last line of the flow's own summary, which times SS and FF in one session
    if not os.path.exists(path):
        return None
    last = None
    for line in open(path):
        if line.startswith("final"):
            last = line
    if last is None:
        return None
    found = re.search(r"setup wns\s+(-?[\d.]+) tns\s+(-?[\d.]+)\s+hold wns\s+(-?[\d.]+)", last)
    return tuple(float(value) for value in found.groups()) if found else None


def main():
    parser = argparse.ArgumentParser(description="flat timing against each level's own timing")
    parser.add_argument("folders", nargs="+", help="folders with the sessions' figures")
    parser.add_argument("--runs", default=",".join(RUNS),
                        help="runs whose every mode and corner must be present, separated by commas")
    parser.add_argument("--slice-summary", help="the slice flow's runs.txt")
    arguments = parser.parse_args()
    arguments.runs = arguments.runs.split(",")
    if not set(arguments.runs) <= set(RUNS):
        parser.error(f"--runs takes {', '.join(RUNS)}, not {', '.join(arguments.runs)}")

    faults = []
    figures = read_figures(arguments.folders, faults)
    for run in arguments.runs:
        for mode in MODES:
            for corner in CORNERS:
                values = figures.get((run, mode, corner))
                if values is None:
                    faults.append(f"{run} {mode} {corner}: no session figures in {', '.join(arguments.folders)}")
                else:
                    faults += judge((run, mode, corner), values)
    lines = ["Flat timing against each level's own timing, in ps", ""]

    header = ["run", "mode", "corner", "setup WNS", "setup TNS", "failing", "hold WNS", "hold TNS", "failing"]
    rows = []
    for run in RUNS:
        for mode in MODES:
            for corner in CORNERS:
                values = figures.get((run, mode, corner))
                if values is None:
                    continue
                rows.append([RUN_TITLES[run], mode, corner] +
                            [values.get(f"{check}_{figure}", "-") for check in CHECKS
                             for figure in ("wns", "tns", "failing")])
    lines += table(header, rows) + [""]

    # paths inside a slice, in the top's own logic and across the slices' pins, by run
    header = ["check", "mode", "corner",
              "inside, alone", "inside, flat",
              "top, views", "top, flat",
              "across, slice ports", "across, views", "across, flat"]
    rows = []
    for check in ("setup", "hold"):
        for mode in MODES:
            for corner in CORNERS:
                alone = figures.get(("slice", mode, corner))
                views = figures.get(("top", mode, corner))
                flat = figures.get(("flat", mode, corner))
                if not (alone or views or flat):
                    continue

                def across(values):
                    return worst(number(values, f"{check}_into_wns"), number(values, f"{check}_out_of_wns"))

                rows.append([check, mode, corner,
                             cell(number(alone, f"{check}_inside_wns")), cell(number(flat, f"{check}_inside_wns")),
                             cell(number(views, f"{check}_top_wns")), cell(number(flat, f"{check}_top_wns")),
                             cell(across(alone)), cell(across(views)), cell(across(flat))])
    lines += ["Worst slack by class of path. Inside and top come from the worst endpoints of each",
              "session, across from every path through the slices' pins (the ports for the slice",
              "alone). A dash is a class without a path among them, or a run that is absent.", ""]
    lines += table(header, rows) + [""]

    # the worst path each way across the boundary, per session
    header = ["run", "mode", "corner", "check", "way", "slack", "failing", "path"]
    rows = []
    for run in RUNS:
        for mode in MODES:
            for corner in CORNERS:
                values = figures.get((run, mode, corner))
                if values is None:
                    continue
                for check in ("setup", "hold"):
                    for way, title in (("into", "into"), ("out_of", "out of")):
                        if f"{check}_{way}_wns" in values:
                            rows.append([RUN_TITLES[run], mode, corner, check, title,
                                         values[f"{check}_{way}_wns"], values.get(f"{check}_{way}_failing", "-"),
                                         values.get(f"{check}_{way}_path", "-")])
    lines += ["Worst path into and out of the slices (for the slice alone, from its inputs and to",
              "its outputs).", ""]
    lines += table(header, rows)

    if arguments.slice_summary:
        summary = flow_summary(arguments.slice_summary)
        lines.append("")
        if summary:
            lines.append("The slice flow's final summary, with SS and FF in one session and the flow's own mode, "
                         f"reads setup WNS {summary[0]:.1f}, TNS {summary[1]:.1f} and hold WNS {summary[2]:.1f}.")
        else:
            lines.append(f"No final line in {arguments.slice_summary}.")

    # verdict, after every session has been read and shown
    lines.append("")
    lines += [f"FAIL  {fault}" for fault in faults]
    sessions = len(arguments.runs) * len(MODES) * len(CORNERS)
    if faults:
        lines.append(f"timing_table: {len(faults)} {'fault' if len(faults) == 1 else 'faults'} in {sessions} sessions")
    else:
        lines.append(f"timing_table: setup and hold slack are not negative in any of {sessions} sessions")
    print("\n".join(lines))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
