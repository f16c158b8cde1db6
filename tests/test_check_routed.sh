#!/bin/bash
cd "$(dirname "$0")/.." || exit 2
script=scripts/check_routed.py
work=build/checks/test_check_routed
build=${SLICE_BUILD:-build/kdpd_slice}
status=0
rm -rf "$work"
mkdir -p "$work/good"

# a routed slice that meets everything in every mode but the setup misses of the open items, at
# SS in func and scan_capture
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
sed -i 's|^setup/SS .*|setup/SS 41.5 0.0|' "$work/good/routed_scan_shift.txt"
cat > "$work/pending" <<'EOF'
kdpd_slice:slack:setup/func/SS  -12.7 ps at SS in func after the ECO
kdpd_slice:slack:setup/scan_capture/SS  -12.7 ps at SS in scan_capture after the ECO
EOF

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
printf 'flow/kdpd_slice:slack:hold/scan_shift/FF  -3.2 ps, a hold miss that only the layout timing reads\n' >> "$work/pending"
expect hold_flow_row 0 "" "$work/hold_flow_row" "$work/hold_flow_row/drc.rpt"
mv "$work/pending_good" "$work/pending"

# setup misses beyond the rows: worse than listed, and in a mode or at a corner that no row names
copy setup_worse
sed -i 's|^setup/SS .*|setup/SS -12.8 -2301.0|' "$work/setup_worse/routed_func.txt"
expect setup_worse 1 slack:setup/func/SS "$work/setup_worse" "$work/setup_worse/drc.rpt"

copy setup_other_mode
sed -i 's|^setup/SS .*|setup/SS -5.0 -80.0|' "$work/setup_other_mode/routed_scan_shift.txt"
expect setup_other_mode 1 slack:setup/scan_shift/SS "$work/setup_other_mode" "$work/setup_other_mode/drc.rpt"

copy setup_other_corner
sed -i 's|^setup/FF .*|setup/FF -1.0 -1.0|' "$work/setup_other_corner/routed_scan_capture.txt"
expect setup_other_corner 1 slack:setup/scan_capture/FF "$work/setup_other_corner" "$work/setup_other_corner/drc.rpt"

# -150 ps at SS in every mode under a row whose wildcard would take every mode and corner
copy wide_row
sed -i 's|^setup/SS .*|setup/SS -150.0 -90210.0|' "$work"/wide_row/routed_*[a-z].txt
cp "$work/pending" "$work/pending_good"
printf 'kdpd_slice:slack:setup/*  -150.0 ps at SS in every mode\n' > "$work/pending"
expect wide_row 1 slack:setup/scan_shift/SS "$work/wide_row" "$work/wide_row/drc.rpt"

# a row whose reason does not begin with its figure
printf 'kdpd_slice:slack:setup/func/SS  setup miss at SS after the ECO\n' > "$work/pending"
expect row_without_figure 1 slack:setup/func/SS "$work/good" "$work/good/drc.rpt"
mv "$work/pending_good" "$work/pending"

# a listed setup miss whose summary lost its figure
copy setup_unread
sed -i 's|^setup/SS .*|setup/SS n/a|' "$work/setup_unread/routed_func.txt"
expect setup_unread 1 slack:setup/func/SS "$work/setup_unread" "$work/setup_unread/drc.rpt"

copy sdc_warning
echo "[WARNING STA-0366] port 'cap_strobe' not found." > "$work/sdc_warning/routed_func_sdc.log"
expect sdc_warning 1 sdc:read/func "$work/sdc_warning" "$work/sdc_warning/drc.rpt"

copy unconstrained
printf 'Warning: There are 4 unconstrained endpoints.\n  u_front/cap_reg_0_/D\n  u_front/cap_reg_1_/D\n  u_front/cap_reg_2_/D\n  u_front/cap_reg_3_/D\n' \
    > "$work/unconstrained/routed_scan_capture_check_setup.rpt"
expect unconstrained 1 constrained:check_setup/scan_capture "$work/unconstrained" "$work/unconstrained/drc.rpt"

# the same endpoints under a row with their count, then one more than it, then another finding
cp "$work/pending" "$work/pending_good"
printf 'kdpd_slice:constrained:check_setup/scan_capture  4 unconstrained endpoints, the capture inputs in scan capture\n' >> "$work/pending"
expect unconstrained_row 0 "" "$work/unconstrained" "$work/unconstrained/drc.rpt"

copy unconstrained_more
cp "$work/unconstrained/routed_scan_capture_check_setup.rpt" "$work/unconstrained_more/"
sed -i 's/There are 4 /There are 5 /; $a\  u_front/cap_reg_4_/D' "$work/unconstrained_more/routed_scan_capture_check_setup.rpt"
expect unconstrained_more 1 constrained:check_setup/scan_capture "$work/unconstrained_more" "$work/unconstrained_more/drc.rpt"

copy unclocked
cp "$work/unconstrained/routed_scan_capture_check_setup.rpt" "$work/unclocked/"
printf 'Warning: There is 1 unclocked register/latch pin.\n  u_front/cap_reg_4_/CLK\n' >> "$work/unclocked/routed_scan_capture_check_setup.rpt"
expect unclocked 1 constrained:check_setup/scan_capture "$work/unclocked" "$work/unclocked/drc.rpt"

copy unconstrained_mode
cp "$work/unconstrained/routed_scan_capture_check_setup.rpt" "$work/unconstrained_mode/routed_func_check_setup.rpt"
expect unconstrained_mode 1 constrained:check_setup/func "$work/unconstrained_mode" "$work/unconstrained_mode/drc.rpt"
mv "$work/pending_good" "$work/pending"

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
