#!/bin/bash
cd "$(dirname "$0")/.." || exit 2
script=scripts/check_floorplan.py
top_def=build/kdpd_top/6_placed.def
slice_def=build/kdpd_slice/6_placed.def
work=build/check_floorplan
status=0

for def in "$top_def" "$slice_def"; do
    if [ ! -f "$def" ]; then
        echo "FAIL $def is missing: place both levels first"
        exit 1
    fi
done
mkdir -p "$work"

python3 "$script" --pending signoff/pending > "$work/clean.log"
if [ $? -eq 0 ]; then
    echo "pass placed slice and top"
else
    echo "FAIL placed slice and top:"
    grep "^MISS" "$work/clean.log"
    status=1
fi

# $1 name, $2 level, $3 check that must turn from ok to MISS, $4 source DEF, $5 awk program that breaks it
fault() {
    local name=$1 level=$2 item=$3 source=$4 program=$5
    local broken=$work/$name.def
    awk "$program" "$source" > "$broken"
    if cmp -s "$source" "$broken"; then
        echo "FAIL fault $name: the edit changed nothing"
        status=1
        return
    fi
    local detail=$6
    python3 "$script" --level "$level" "--$level-def" "$broken" > "$work/$name.log"
    local code=$?
    if grep -qF "ok    $item" "$work/clean.log"; then
        if [ $code -eq 1 ] && grep -qF "MISS  $item" "$work/$name.log"; then
            echo "pass fault $name"
        else
            echo "FAIL fault $name: expected exit 1 and a miss of '$item', got exit $code"
            status=1
        fi
    elif [ -n "$detail" ] && grep -qF "MISS  $item" "$work/clean.log"; then
        # a check that already misses on the placed design (an open item) must still name the new fault
        if [ $code -eq 1 ] && grep -F "MISS  $item" "$work/$name.log" | grep -qF "$detail" \
            && ! grep -F "MISS  $item" "$work/clean.log" | grep -qF "$detail"; then
            echo "pass fault $name (on an open item, by its detail '$detail')"
        else
            echo "FAIL fault $name: expected exit 1 and '$detail' in the miss of '$item', got exit $code"
            status=1
        fi
    else
        echo "FAIL fault $name: '$item' is not ok on the placed design"
        status=1
    fi
}

fault slice_moved top "top: slices in two rows of columns, R0 south and MX north" "$top_def" \
    '$2 == "u_slice_5" && $3 == "kdpd_slice" { $7 += 1000 } { print }'
fault channel_narrowed top "top: every channel and margin is 12 um" "$top_def" \
    '$2 == "u_slice_0" && $3 == "kdpd_slice" { $7 += 500 } { print }' "vertical channel 11.500 um"
fault slice_unmirrored top "top: slices in two rows of columns, R0 south and MX north" "$top_def" \
    '$2 == "u_slice_6" && $3 == "kdpd_slice" { $10 = "N" } { print }'
fault pin_other_side top "top: pins on the edge of their interface" "$top_def" \
    '/^ *- coef_ready / { moving = 1 } moving && /PLACED/ { sub(/\( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "( 0 100000 ) E"); moving = 0 } { print }'
fault slice_pin_off_edge slice "slice: every signal pin on the north edge" "$slice_def" \
    '/^ *- cap_valid / { moving = 1 } moving && /PLACED/ { sub(/\( -?[0-9]+ -?[0-9]+ \) [A-Z]+/, "( 100000 0 ) N"); moving = 0 } { print }'
fault macro_facing_edge slice "slice: 14 macros face logic across 5 um" "$slice_def" \
    '$3 == "fakeram7_64x256" && $6 == "(" && $7 == 0 { $10 = ($10 == "FN" ? "N" : "FN") } { print }'

exit $status
