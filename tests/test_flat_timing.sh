#!/bin/bash
cd "$(dirname "$0")/.." || exit 2
slice_build=${SLICE_BUILD:-build/kdpd_slice}
work=build/checks/test_flat_timing
threads=${TIMING_THREADS:-4}
status=0
rm -rf "$work"

# the table's verdict, on every session of the three runs made from one passing session
tables=$work/tables
mkdir -p "$tables/good"
for run in slice top flat; do
    for mode in func scan_shift scan_capture; do
        for corner in SS FF; do
            cp tests/timing_table/session.tsv "$tables/good/$run-$mode-$corner.tsv"
        done
    done
done

# $1 expected exit, $2 label, $3 text the output must hold; the case's folder is $tables/$2
table() {
    local want=$1 label=$2 text=$3
    local log=$tables/$label.log
    python3 scripts/timing_table.py "$tables/$label" > "$log" 2>&1
    local code=$?
    if [ "$code" -eq "$want" ] && grep -q "$text" "$log"; then
        echo "pass table $label: exit $code, $(grep -m1 "$text" "$log")"
    else
        echo "FAIL table $label: expected exit $want and '$text', got exit $code"
        tail -5 "$log"
        status=1
    fi
}

copy() {
    cp -r "$tables/good" "$tables/$1"
}

table 0 good "not negative in any of 18 sessions"

copy negative_slack
for file in "$tables"/negative_slack/flat-*.tsv; do
    sed -i -e 's/^setup_wns\t.*/setup_wns\t-120.0/' -e 's/^setup_failing\t.*/setup_failing\t812/' \
        -e 's/^hold_wns\t.*/hold_wns\t-30.0/' -e 's/^hold_failing\t.*/hold_failing\t17/' "$file"
done
table 1 negative_slack "FAIL  flat scan_capture FF: setup WNS -120.0 ps on 812"
if ! grep -q "^flat  *scan_capture  *FF  *-120.0" "$tables/negative_slack.log"; then
    echo "FAIL table negative_slack: the last flat session is not in the table"
    status=1
fi

copy hold_rounds_to_zero
sed -i -e 's/^hold_wns\t.*/hold_wns\t-0.0/' -e 's/^hold_failing\t.*/hold_failing\t1/' "$tables/hold_rounds_to_zero/top-func-FF.tsv"
table 1 hold_rounds_to_zero "FAIL  top func FF: hold WNS -0.0 ps on 1"

copy missing_session
rm "$tables/missing_session/flat-scan_shift-SS.tsv"
table 1 missing_session "FAIL  flat scan_shift SS: no session figures"

copy missing_section
sed -i '/^hold_out_of_failing/d' "$tables/missing_section/slice-func-SS.tsv"
table 1 missing_section "FAIL  slice func SS: no hold_out_of_failing"

copy unparsed_value
sed -i 's/^setup_wns\t.*/setup_wns\tinf/' "$tables/unparsed_value/top-scan_capture-SS.tsv"
table 1 unparsed_value "FAIL  top scan_capture SS: setup_wns reads 'inf', not a number"

copy unparsed_line
echo "setup_wns -3.0" >> "$tables/unparsed_line/flat-func-SS.tsv"
table 1 unparsed_line "flat-func-SS.tsv:31: no figure in 'setup_wns -3.0'"

for file in "$slice_build/final.v" "$slice_build/final_rcx.spef"; do
    if [ ! -f "$file" ]; then
        echo "FAIL $file is missing: route the slice first"
        exit 1
    fi
done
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

# the first net that a cell drives into a load taken out of the SPEF (a net from an input
# port has no driving cell, and the session counts drivers)
ln -s "$(realpath "$slice_build/final.v")" "$work/broken/final.v"
awk '
    /^\*D_NET/ { inside = 1; block = ""; loaded = 0; driven = 0 }
    inside {
        block = block $0 "\n"
        if ($1 == "*I" && $3 == "I") loaded = 1
        if ($1 == "*I" && $3 == "O") driven = 1
        if ($1 == "*END") {
            inside = 0
            if (loaded && driven && !dropped) { dropped = 1; next }
            printf "%s", block
        }
        next
    }
    { print }' "$slice_build/final_rcx.spef" > "$work/broken/final_rcx.spef"
session 1 spef_short_of_a_net "nets with loads but no parasitics: 1," scripts/flat_timing.tcl "$work/broken"

ln -s "$(realpath "$slice_build/final_rcx.spef")" "$work/no_netlist/final_rcx.spef"
session 1 netlist_missing "final.v is missing" scripts/flat_timing.tcl "$work/no_netlist"
session 1 clock_report_netlist_missing "final.v is missing" scripts/clock_report.tcl "$work/no_netlist"

exit $status
