#!/bin/bash
cd "$(dirname "$0")/.." || exit 2
build=${SLICE_BUILD:-build/kdpd_slice}
netlist=$build/final.v
work=build/checks/test_equiv
status=0

if [ ! -f "$netlist" ]; then
    echo "FAIL $netlist is missing: finish the slice first"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# $1 name, $2 netlist, $3 word that the equivalence line must give
expect() {
    local name=$1 candidate=$2 word=$3
    make --no-print-directory equiv-slice SLICE_BUILD="$build" SLICE_EQUIV_NETLIST="$candidate" \
        SLICE_EQUIV_DIR="$work/$name" > "$work/$name.log" 2>&1
    local code=$?
    local line
    line=$(grep "^equiv kdpd_slice:" "$work/$name.log" | tail -1)
    if grep -q "^equiv kdpd_slice: $word," "$work/$name.log"; then
        echo "pass $name: ${line%%, exit *}"
    else
        echo "FAIL $name: expected '$word', got make exit $code: ${line:-no result line, see $work/$name.log}"
        status=1
    fi
}

# $1 name, then a Python program that edits the instance statements of the copy
plant() {
    local name=$1 program=$2
    python3 - "$netlist" "$work/$name.v" "$program" <<'PY'
import re
import sys

source, target, program = sys.argv[1:4]
text = open(source).read()
statements = re.compile(r"^ (\S+) (\S+)\s+\((.*?)\);$", re.M | re.S)


def pins(body):
    return dict(re.findall(r"\.(\w+)\(([^()]*)\)", body))


def driver_of(net):
    for match in statements.finditer(text):
        for pin, connected in pins(match.group(3)).items():
            if connected.strip() == net and pin in ("Y", "QN", "Q", "CON", "SN"):
                return match
    raise SystemExit("no driver of %s" % net)


exec(program)
if text == open(source).read():
    raise SystemExit("the edit changed nothing")
open(target, "w").write(text)
PY
}

expect clean "$netlist" "proved equal"

# the port buffer of sts_busy becomes an inverter
plant inverted_output '
match = driver_of("sts_busy")
text = text[:match.start(1)] + re.sub(r"^BUFx\w+?_ASAP7_75t_", "INVx2_ASAP7_75t_", match.group(1)) + text[match.end(1):]
' && expect inverted_output "$work/inverted_output.v" differs || { echo "FAIL the fault was not planted"; status=1; }

# two address pins of the first capture buffer macro are swapped
plant swapped_macro_pins '
match = next(found for found in statements.finditer(text) if found.group(1) == "fakeram7_128x64")
address = re.search(r"\.addr_in\(\{([^{}]*)\}\)", match.group(3))
nets = [net.strip() for net in address.group(1).split(",")]
nets[0], nets[1] = nets[1], nets[0]
body = match.group(3)[:address.start(1)] + ", ".join(nets) + match.group(3)[address.end(1):]
text = text[:match.start(3)] + body + text[match.end(3):]
' && expect swapped_macro_pins "$work/swapped_macro_pins.v" differs || { echo "FAIL the fault was not planted"; status=1; }

exit $status
