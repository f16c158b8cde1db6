#!/usr/bin/env python3
import argparse
import sys
from collections import Counter

import netlist

LIMIT_PCT = 28.0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the standard cells in a netlist")
    parser.add_argument("netlists", nargs="+", help="Verilog netlist or DEF")
    parser.add_argument("--shown", action="append", default=[],
                        help="netlist whose share is printed but not judged, such as a stage before the last repair")
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="largest share allowed, percent")
    arguments = parser.parse_args()

    status = 0
    for path in arguments.shown + arguments.netlists:
        judged = path not in arguments.shown
        masters = netlist.count_masters(path)
        flavors = Counter()
        left_out = Counter()
        for master, count in masters.items():
            # taps, fill and decap carry no logic and are absent from synthesis
            if not netlist.is_cell(master):
                left_out["macros and blocks"] += count
            elif netlist.PHYSICAL.match(master):
                left_out["taps, fill and decap"] += count
            else:
                flavors[netlist.flavor(master)] += count
        cells = sum(flavors.values())
        if not cells:
            print(f"{path}: no standard cells")
            status = 1
            continue
        share = 100.0 * flavors["SL"] / cells
        verdict = "ok" if share <= arguments.limit else f"FAIL, over {arguments.limit:g}%"
        if not judged:
            verdict = "(shown, not judged)"
        counts = ", ".join(f"{name} {flavors[name]}" for name in netlist.FLAVORS)
        skipped = ", ".join(f"{count} {name}" for name, count in sorted(left_out.items()))
        print(f"{path}: SLVT {share:.1f}% of {cells} cells ({counts}) {verdict}")
        if skipped:
            print(f"  not counted: {skipped}")
        if judged and share > arguments.limit:
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
