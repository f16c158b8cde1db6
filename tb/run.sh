#!/usr/bin/env bash
# usage: [LANES=1|2] tb/run.sh top|slice RUN [plusargs...]
set -euo pipefail

cd "$(dirname "$0")/.."
bench=${1:?bench: top or slice}
run=${2:?run name}
shift 2
lanes=${LANES:-2}

list=tb/kdpd_${bench}.f
folder=build/bench/$bench
defines=(+define+KDPD_SLICE_PROBES)
case $lanes in
  2) ;;
  1) folder=build/bench/${bench}_lanes1; defines+=(+define+KDPD_LANES=1) ;;
  *) echo "LANES is $lanes, not 1 or 2"; exit 1 ;;
esac
program=$folder/obj/bench
mkdir -p "$folder"

if [ ! -x "$program" ] || [ -n "$(find $(cat "$list") "$list" tb/run.sh -newer "$program" 2>/dev/null)" ]; then
  verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique -j 4 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
    --top-module "kdpd_${bench}_tb" --Mdir "$folder/obj" -o bench "${defines[@]}" -f "$list" \
    > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }
fi

log=$folder/$run.log
"$program" +test="$run" "$@" +period_ns=0.74 > "$log" 2>&1 || true

grep -E "^(ERROR|FIGURE|summary)" "$log" | head -30 || true
verdict=$(grep -E "BENCH (PASS|FAIL)" "$log" | tail -1 || true)
cpu=$(grep -oE "cpu [0-9.]+ s" "$log" | tail -1 || true)
echo "$bench $run: ${verdict:-no verdict} ${cpu:+($cpu)}, log in $log"
