#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys

MODES = ("func", "scan_shift", "scan_capture")


class Report:
    def __init__(self, level):
        self.level = level
        self.items = []

    # a figure of kind slack or count is compared with the figure of the row that lists the item
    def add(self, key, good, text, kind=None, figure=None):
        self.items.append(("%s:%s" % (self.level, key), good, text, kind, figure))


def read_text(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        return handle.read()


def read_summary(path):
    text = read_text(path)
    if text is None:
        return None
    values = {}
    for line in text.splitlines():
        words = line.split()
        if not words or words[0].startswith("#"):
            continue
        values[words[0]] = words[1:]
    return values


def count(summary, name):
    try:
        return int(summary[name][0])
    except (KeyError, IndexError, ValueError):
        return None


def judge_count(report, key, value, source, what):
    if value is None:
        report.add(key, False, "no count of %s in %s" % (what, source))
    else:
        report.add(key, value == 0, "%d %s" % (value, what))


def check_layout(report, directory, mode):
    path = os.path.join(directory, "routed_%s.txt" % mode)
    summary = read_summary(path)
    if summary is None:
        report.add("routing:report", False, "%s is missing: run the routed report stage" % path)
        return
    placement_report = os.path.join(directory, "routed_%s_placement.rpt" % mode)
    judge_count(report, "placement:legal", count(summary, "placement_faults"), path, "placement checks failed")
    if os.path.isfile(placement_report) and os.path.getsize(placement_report) > 0:
        report.add("placement:legal", False, "faults listed in %s" % placement_report)
    judge_count(report, "macros:placed", count(summary, "macro_faults"), path, "macros outside the die or overlapping")
    judge_count(report, "grid:supply_pins", count(summary, "unconnected_supply_pins"), path, "supply pins on no net")
    judge_count(report, "routing:unrouted", count(summary, "unrouted_nets"), path, "nets of two or more pins without a wire")
    check_parasitics(report, directory, mode)


def check_slack(report, directory, mode):
    path = os.path.join(directory, "routed_%s.txt" % mode)
    summary = read_summary(path)
    for check in ("setup", "hold"):
        for corner in ("SS", "FF"):
            key = "slack:%s/%s/%s" % (check, mode, corner)
            try:
                worst, total = (float(word) for word in summary["%s/%s" % (check, corner)][:2])
            except (TypeError, KeyError, ValueError):
                report.add(key, False, "no %s slack at %s in %s" % (check, corner, path), "slack")
                continue
            report.add(key, worst >= 0.0, "worst %.1f ps, total %.1f ps" % (worst, total), "slack", worst)


def check_sdc(report, directory, mode):
    path = os.path.join(directory, "routed_%s_sdc.log" % mode)
    text = read_text(path)
    if text is None:
        report.add("sdc:read/%s" % mode, False, "%s is missing" % path)
        return
    warnings = [line.strip() for line in text.splitlines() if re.match(r"\s*\[(WARNING|ERROR)\b", line)]
    detail = "; first: %s" % warnings[0] if warnings else ""
    report.add("sdc:read/%s" % mode, not warnings, "%d warnings while the SDC was read%s" % (len(warnings), detail))


def check_setup(report, directory, mode):
    key = "constrained:check_setup/%s" % mode
    path = os.path.join(directory, "routed_%s_check_setup.rpt" % mode)
    text = read_text(path)
    if text is None:
        report.add(key, False, "%s is missing" % path, "count")
        return
    # the report is empty when every check passes; each finding opens with a warning, and -verbose
    # lists its pins below it
    lines = [line.strip() for line in text.splitlines() if line.strip()]
    if not lines:
        report.add(key, True, "no findings")
        return
    headers = [line for line in lines if line.startswith("Warning:")]
    unconstrained = None
    others = []
    for line in headers:
        match = re.fullmatch(r"Warning: There (?:is|are) (\d+) unconstrained endpoints?\.", line)
        if match and unconstrained is None:
            unconstrained = int(match.group(1))
        else:
            others.append(line)
    if not lines[0].startswith("Warning:"):
        others.insert(0, lines[0])
    if others or unconstrained is None:
        report.add(key, False, "%d lines of findings, first: %s" % (len(lines), (others or lines)[0]), "count")
    else:
        report.add(key, False, "%d unconstrained endpoints" % unconstrained, "count", unconstrained)


def check_parasitics(report, directory, mode):
    path = os.path.join(directory, "routed_%s_parasitics.rpt" % mode)
    text = read_text(path)
    match = re.search(r"Found (\d+) partially unannotated drivers", text or "")
    if match is None:
        report.add("routing:open", False, "no count of partly annotated drivers in %s" % path)
        return
    report.add("routing:open", int(match.group(1)) == 0, "%s drivers whose loads the extraction reaches only in part" % match.group(1))


def check_drc(report, path):
    text = read_text(path)
    if text is None:
        report.add("routing:drc", False, "%s is missing" % path)
        return
    violations = re.findall(r"^violation type:\s*(.*)$", text, re.M)
    if text.strip() and not violations:
        report.add("routing:drc", False, "%s holds text but no violation could be read from it" % path)
        return
    kinds = {}
    for kind in violations:
        kinds[kind.strip()] = kinds.get(kind.strip(), 0) + 1
    detail = ", ".join("%d %s" % (number, kind) for kind, number in sorted(kinds.items()))
    report.add("routing:drc", not violations, "%d router violations in %s%s" % (
        len(violations), os.path.basename(path), " (%s)" % detail if detail else ""))


def read_pending(path):
    rows = []
    if not path:
        return rows
    with open(path) as handle:
        for line in handle:
            words = line.split(None, 1)
            if not words or words[0].startswith("early/"):
                continue
            # rows under flow/ name what only the layout's own timing reads, and sign-off passes
            key = words[0][len("flow/"):] if words[0].startswith("flow/") else words[0]
            if key.count(":") >= 1:
                rows.append((key, words[1].strip() if len(words) > 1 else ""))
    return rows


# the figure that opens a row's reason: the worst slack in ps that it accepts, or the most
# unconstrained endpoints
FIGURES = {
    "slack": (r"([-+]?\d+(?:\.\d+)?) ps\b", float),
    "count": (r"(\d[\d,]*) unconstrained endpoints?\b", lambda text: int(text.replace(",", ""))),
}


def row_figure(kind, reason):
    pattern, convert = FIGURES[kind]
    match = re.match(pattern, reason)
    return convert(match.group(1)) if match else None


def matches(key, row, exact):
    name, check, item = key.split(":", 2)
    parts = row.split(":", 2)
    if not fnmatch.fnmatchcase(name, parts[0]):
        return False
    if parts[1] != "*" and not fnmatch.fnmatchcase(check, parts[1]):
        return False
    if exact:
        return len(parts) == 3 and parts[2] == item
    if len(parts) < 3:
        return True
    # * stays within one field of mode/corner, as fnmatch alone would let it take the slash too
    patterns = parts[2].split("/")
    fields = item.split("/")
    return len(patterns) == len(fields) and all(map(fnmatch.fnmatchcase, fields, patterns))


# the row that covers a failing item, or the reason why none does
def listed(key, kind, figure, rows):
    # a row for a figure names its item whole, so that it states each mode and corner that it covers
    found = [(row, reason) for row, reason in rows if matches(key, row, kind is not None)]
    if not found:
        return None, "not listed as open"
    row, reason = found[0]
    if kind is None:
        return row, None
    listed_figure = row_figure(kind, reason)
    if listed_figure is None:
        return None, "row %s gives no figure at the start of its reason" % row
    if figure is None:
        return None, "row %s lists a figure, and this item gives none to compare" % row
    if kind == "slack" and figure < listed_figure:
        return None, "worse than the %.1f ps of row %s" % (listed_figure, row)
    if kind == "count" and figure > listed_figure:
        return None, "more than the %d of row %s" % (listed_figure, row)
    return row, None


def main():
    parser = argparse.ArgumentParser(description="routed database of one level against its open items")
    parser.add_argument("--level", required=True, help="design name, as in the pending keys")
    parser.add_argument("--reports", required=True, help="report folder of the routed report stage")
    parser.add_argument("--drc", required=True, help="violations report of the last detailed route")
    parser.add_argument("--pending", help="open-items list")
    parser.add_argument("--modes", nargs="+", default=MODES, help="modes of the report stage; the first also gives the layout")
    args = parser.parse_args()

    report = Report(args.level)
    check_layout(report, args.reports, args.modes[0])
    check_drc(report, args.drc)
    for mode in args.modes:
        check_sdc(report, args.reports, mode)
        check_setup(report, args.reports, mode)
        check_slack(report, args.reports, mode)

    rows = read_pending(args.pending)
    new = 0
    open_items = 0
    for key, good, text, kind, figure in report.items:
        if good:
            print("ok    %s  %s" % (key, text))
            continue
        row, why = listed(key, kind, figure, rows)
        if row:
            open_items += 1
            print("OPEN  %s  %s (listed as %s)" % (key, text, row))
        else:
            new += 1
            print("MISS  %s  %s (%s)" % (key, text, why))
    if new:
        print("check_routed: %s has %d misses not covered by the open items" % (args.level, new))
        return 1
    if open_items:
        print("check_routed: %s misses only what is listed as open (%d)" % (args.level, open_items))
        return 0
    print("check_routed: %s passes every item" % args.level)
    return 0


if __name__ == "__main__":
    sys.exit(main())
