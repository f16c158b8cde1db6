#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist with some output ports of its top module turned into wires.")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--port", action="append", required=True)
    args = parser.parse_args()
    ports = set(args.port)

    header_start = re.compile(r"^\s*module\s+%s\s*\(" % re.escape(args.top))
    declaration = re.compile(r"^(\s*)output\s+(?:wire\s+)?(\[[^\]]*\]\s*)?([^\s;]+)\s*;\s*$")
    removed = set()
    header = None
    in_top = False
    with open(args.netlist) as source, open(args.output, "w") as target:
        for line in source:
            if header is None and not in_top and header_start.match(line):
                header = ""
            if header is not None:
                header += line
                if ");" not in line:
                    continue
                opening = header.index("(")
                closing = header.rindex(")")
                names = [name.strip() for name in header[opening + 1:closing].split(",")]
                kept = [name for name in names if name not in ports]
                removed.update(name for name in names if name in ports)
                target.write(header[:opening + 1] + ",\n    ".join(kept) + header[closing:])
                header = None
                in_top = True
                continue
            if in_top:
                match = declaration.match(line)
                if match and match.group(3) in ports:
                    line = "%swire %s%s;\n" % (match.group(1), match.group(2) or "", match.group(3))
                elif line.lstrip().startswith("endmodule"):
                    in_top = False
            target.write(line)

    missing = ports - removed
    if missing:
        print("remove_ports: %s not among the ports of %s" % (", ".join(sorted(missing)), args.top), file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
