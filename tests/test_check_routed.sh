#!/bin/bash
cd "$(dirname "$0")/.." || exit 2
script=scripts/check_routed.py
work=build/checks/test_check_routed
build=${SLICE_BUILD:-build/kdpd_slice}
status=0
rm -rf "$work"
mkdir -p "$work/good"

# a routed slice that meets everything in every mode but the setup miss of the open items
for mode in func scan_shift scan_capture; do
    cat > "$work/good/routed_$mode.txt" <<'EOF'
placement_faults 0
macro_faults 0
unconnected_supply_pins 0
unrouted_nets 0
setup/SS -12.0 -2276.0
hold/SS 34.6 0.0
setup/FF 222.4 0.0
hold/FF 9.1 0.0
EOF
    : > "$work/good/routed_${mode}_sdc.log"
    : > "$work/good/routed_${mode}_check_setup.rpt"
    printf 'Found 12 unannotated drivers.\nFound 0 partially unannotated drivers.\n' > "$work/good/routed_${mode}_parasitics.rpt"
done
: > "$work/good/drc.rpt"
printf 'kdpd_slice:slack:setup/*  setup miss at SS after the ECO\n' > "$work/pending"

# $1 name, $2 expected exit, $3 item that must read as a miss, $4 report folder, $5 DRC report
expect() {
    local name=$1 want=$2 item=$3 reports=$4 drc=$5
    python3 "$script" --level kdpd_slice --reports "$reports" --drc "$drc" --pending "$work/pending" > "$work/$name.log"
    local code=$?
    if [ "$code" -ne "$want" ]; then
        echo "FAIL $name: expected exit $want, got $code"
        grep "^MISS" "$work/$name.log"
        status=1
    elif [ -n "$item" ] && ! grep -q "^MISS  kdpd_slice:$item " "$work/$name.log"; then
        echo "FAIL $name: exit $code, but '$item' is not a miss"
        status=1
    else
        echo "pass $name: exit $code"
    fi
}

# $1 name; the copy of the good folder is then edited by the caller
copy() {
    rm -rf "$work/$1"
    cp -r "$work/good" "$work/$1"
}

expect good 0 "" "$work/good" "$work/good/drc.rpt"

violation='violation type: Short\n\tsrcs: net:_007757_ inst:_101343_\n\tbbox = (81.7740, 34.1410) - (81.7920, 34.1870) on Layer M1\n'
copy planted_drc
printf "$violation" > "$work/planted_drc/drc.rpt"
expect planted_drc 1 routing:drc "$work/planted_drc" "$work/planted_drc/drc.rpt"

copy unread_drc
echo "0 violations" > "$work/unread_drc/drc.rpt"
expect unread_drc 1 routing:drc "$work/unread_drc" "$work/unread_drc/drc.rpt"

copy hold_miss
sed -i 's|^hold/FF .*|hold/FF -3.2 -41.0|' "$work/hold_miss/routed_scan_shift.txt"
expect hold_miss 1 slack:hold/scan_shift/FF "$work/hold_miss" "$work/hold_miss/drc.rpt"

# the same miss under a row of the flow's own open items
copy hold_flow_row
sed -i 's|^hold/FF .*|hold/FF -3.2 -41.0|' "$work/hold_flow_row/routed_scan_shift.txt"
cp "$work/pending" "$work/pending_good"
printf 'flow/kdpd_slice:slack:hold/*  hold miss that only the layout timing reads\n' >> "$work/pending"
expect hold_flow_row 0 "" "$work/hold_flow_row" "$work/hold_flow_row/drc.rpt"
mv "$work/pending_good" "$work/pending"

copy sdc_warning
echo "[WARNING STA-0366] port 'cap_strobe' not found." > "$work/sdc_warning/routed_func_sdc.log"
expect sdc_warning 1 sdc:read/func "$work/sdc_warning" "$work/sdc_warning/drc.rpt"

copy unconstrained
echo "Warning: There are 4 unconstrained endpoints." > "$work/unconstrained/routed_scan_capture_check_setup.rpt"
expect unconstrained 1 constrained:check_setup/scan_capture "$work/unconstrained" "$work/unconstrained/drc.rpt"

copy open_net
sed -i 's/Found 0 partially/Found 2 partially/' "$work/open_net/routed_func_parasitics.rpt"
expect open_net 1 routing:open "$work/open_net" "$work/open_net/drc.rpt"

copy supply_pin
sed -i 's/^unconnected_supply_pins 0/unconnected_supply_pins 1/' "$work/supply_pin/routed_func.txt"
expect supply_pin 1 grid:supply_pins "$work/supply_pin" "$work/supply_pin/drc.rpt"

copy no_summary
rm "$work/no_summary/routed_func.txt"
expect no_summary 1 routing:report "$work/no_summary" "$work/no_summary/drc.rpt"

# the last routed report of the slice build, with one violation added to its router report
if [ -f "$build/reports/routed_func.txt" ]; then
    mkdir -p "$work/built"
    cp "$build"/reports/routed_* "$work/built/"
    cp "$build/reports/11_area_drc.rpt" "$work/built/drc.rpt"
    python3 "$script" --level kdpd_slice --reports "$work/built" --drc "$work/built/drc.rpt" --pending signoff/pending > "$work/built.log"
    if [ $? -ne 0 ]; then
        echo "FAIL built: the slice's own routed reports do not pass"
        grep "^MISS" "$work/built.log"
        status=1
    else
        printf "$violation" >> "$work/built/drc.rpt"
        python3 "$script" --level kdpd_slice --reports "$work/built" --drc "$work/built/drc.rpt" --pending signoff/pending > "$work/built_drc.log"
        if [ $? -eq 1 ] && grep -q "^MISS  kdpd_slice:routing:drc " "$work/built_drc.log"; then
            echo "pass built_drc: exit 1"
        else
            echo "FAIL built_drc: the planted violation was not reported"
            status=1
        fi
    fi
else
    echo "FAIL built: $build/reports/routed_func.txt is missing, run make check-routed-slice"
    status=1
fi

exit $status
