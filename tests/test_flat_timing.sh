#!/bin/bash
cd "$(dirname "$0")/.." || exit 2
slice_build=${SLICE_BUILD:-build/kdpd_slice}
work=build/checks/test_flat_timing
threads=${TIMING_THREADS:-4}
status=0

for file in "$slice_build/final.v" "$slice_build/final.spef"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file is missing: route the slice first"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work/broken" "$work/no_netlist"

# $1 expected exit, $2 label, $3 text the log must hold, $4 script, $5 slice build
session() {
    local want=$1 label=$2 text=$3 script=$4 build=$5
    local log=$work/$label.log
    TIMING_RUN=slice SIGNOFF_MODE=func TIMING_CORNER=SS TIMING_WORK=$work/$label SLICE_BUILD=$build TOP_BUILD=$work \
        sta -threads "$threads" -no_splash -exit "$script" > "$log" 2>&1
    local code=$?
    if [ "$code" -eq "$want" ] && grep -q "$text" "$log"; then
        echo "pass $label: exit $code, $(grep -m1 "$text" "$log")"
    else
        echo "FAIL $label: expected exit $want and '$text', got exit $code"
        tail -5 "$log"
        status=1
    fi
}

session 0 slice_alone "figures in" scripts/flat_timing.tcl "$slice_build"
if ! grep -q "^setup_wns" "$work/slice_alone/slice-func-SS.tsv" 2>/dev/null; then
    echo "FAIL slice_alone: no setup figure"
    status=1
fi

# the first net with a load taken out of the SPEF
ln -s "$(realpath "$slice_build/final.v")" "$work/broken/final.v"
awk '
    /^\*D_NET/ { inside = 1; block = ""; loaded = 0 }
    inside {
        block = block $0 "\n"
        if ($1 == "*I" && $3 == "I") loaded = 1
        if ($1 == "*END") {
            inside = 0
            if (loaded && !dropped) { dropped = 1; next }
            printf "%s", block
        }
        next
    }
    { print }' "$slice_build/final.spef" > "$work/broken/final.spef"
session 1 spef_short_of_a_net "nets with loads but no parasitics: 1," scripts/flat_timing.tcl "$work/broken"

ln -s "$(realpath "$slice_build/final.spef")" "$work/no_netlist/final.spef"
session 1 netlist_missing "final.v is missing" scripts/flat_timing.tcl "$work/no_netlist"
session 1 clock_report_netlist_missing "final.v is missing" scripts/clock_report.tcl "$work/no_netlist"

exit $status
