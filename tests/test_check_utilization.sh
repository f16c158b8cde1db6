#!/bin/bash
cd "$(dirname "$0")/.." || exit 2
script=scripts/check_utilization.py
slice_build=${SLICE_BUILD:-build/kdpd_slice}
work=build/checks/test_utilization
mkdir -p "$work"
status=0

# $1 expected exit, $2 label, then the arguments of the check
expect() {
    local want=$1 label=$2
    shift 2
    python3 "$script" "$@" > "$work/out.txt"
    local code=$?
    if [ "$code" -eq "$want" ]; then
        echo "pass $label: exit $code, $(grep -m1 -E '^(  utilization|FAIL)' "$work/out.txt" | xargs)"
    else
        echo "FAIL $label: expected exit $want, got $code"
        cat "$work/out.txt"
        status=1
    fi
}

# $1 extra scan flops, $2 rows
small_def() {
    local extra=$1 rows=$2 count
    count=$((1 + 500 + extra + 197 + 80 + 50 + 50))
    echo "VERSION 5.8 ;"
    echo "DESIGN small ;"
    echo "UNITS DISTANCE MICRONS 1000 ;"
    echo "DIEAREA ( 0 0 ) ( 32400 21600 ) ;"
    for ((row = 0; row < rows; row++)); do
        echo "ROW ROW_$row asap7sc7p5t 0 $((row * 270)) N DO 600 BY 1 STEP 54 0 ;"
    done
    echo "COMPONENTS $count ;"
    echo "    - u_store fakeram7_128x64 + FIXED ( 0 0 ) N ;"
    for ((cell = 0; cell < 500 + extra; cell++)); do
        echo "    - flop_$cell SDFHx1_ASAP7_75t_R + PLACED ( $((16740 + cell % 10 * 1350)) $((cell / 10 * 270)) ) N ;"
    done
    for ((cell = 0; cell < 197; cell++)); do
        echo "    - buffer_$cell BUFx2_ASAP7_75t_R"
        echo "      + PLACED ( 30240 $((cell / 8 * 270)) ) N ;"
    done
    for ((row = 0; row < 80; row++)); do
        echo "    - tap_$row TAPCELL_ASAP7_75t_R + PLACED ( 32292 $((row * 270)) ) N ;"
    done
    for ((cell = 0; cell < 50; cell++)); do
        echo "    - fill_$cell FILLER_ASAP7_75t_R + PLACED ( 31000 $((cell * 270)) ) N ;"
        echo "    - decap_$cell DECAPx10_ASAP7_75t_R + PLACED ( 29000 $((cell * 270)) ) N ;"
    done
    echo "END COMPONENTS"
    echo "END DESIGN"
}

# 198.9 um2 of cells over 699.8 um2 of core less a 361.2 um2 macro: 58.74%
small_def 0 80 > "$work/small.def"
expect 0 "small block inside the freeze window" "$work/small.def"

small_def 10 80 > "$work/small_extra_cells.def"
expect 1 "small block with 10 more flops" "$work/small_extra_cells.def"

small_def 0 78 > "$work/small_core.def"
expect 1 "small block with two rows fewer" "$work/small_core.def"

expect 2 "missing DEF" "$work/absent.def"
head -n 100 "$work/small.def" > "$work/small_cut.def"
expect 2 "DEF cut short" "$work/small_cut.def"
sed 's/BUFx2_ASAP7_75t_R/BUFx2_ASAP7_75t_Q/' "$work/small.def" > "$work/small_unknown.def"
expect 2 "cell that no LEF defines" "$work/small_unknown.def"

# the routed slice, against the flow's own figure, then with every scan flop doubled
def=$slice_build/final.def
if [ ! -f "$def" ]; then
    echo "FAIL $def is missing: route the slice first"
    exit 1
fi
expect 0 "routed slice under the final limit" "$def" --revision final
measured=$(awk '$1 == "utilization" { sub("%", "", $2); print $2 }' "$work/out.txt")
flow=$(awk '$1 == "final" { for (i = 1; i < NF; i++) if ($i == "util") value = $(i + 1) } END { sub("%", "", value); print value }' \
    "$slice_build/reports/runs.txt" 2>/dev/null)
if [ -n "$flow" ] && awk -v a="$measured" -v b="$flow" 'BEGIN { exit !(a - b < 0.05 && b - a < 0.05) }'; then
    echo "pass routed slice agrees with the flow's summary: $measured% against $flow%"
else
    echo "FAIL routed slice reads $measured%, the flow's summary '${flow:-none}'"
    status=1
fi

flops=$(awk '/^COMPONENTS/ { inside = 1 } inside && $3 ~ /^SDFH/ { n++ } /^END COMPONENTS/ { print n; exit }' "$def")
awk -v flops="$flops" '
    /^COMPONENTS/ { $2 += flops }
    /^COMPONENTS/ { inside = 1 }
    { print }
    inside && $3 ~ /^SDFH/ { $2 = $2 "_copy"; print "    " $0 }
    /^END COMPONENTS/ { print "END DESIGN"; exit }' "$def" > "$work/slice_extra_cells.def"
expect 1 "routed slice with every scan flop doubled" "$work/slice_extra_cells.def" --revision final

exit $status
