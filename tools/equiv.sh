#!/usr/bin/env bash
# tools/equiv.sh --work DIR --top TOP --netlist FILE --stages DIR [OPTION VALUE]... RTL_FILE...
set -euo pipefail

libs=()
boxes=()
clocks=()
holds=()
removed=()
physical=()
threads=4
wall=3600
while [ $# -gt 0 ]; do
  case $1 in
    --work) work=$2; shift 2 ;;
    --top) top=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --stages) stages=$2; shift 2 ;;
    --library) libs+=("$2"); shift 2 ;;
    --box) boxes+=("$2"); shift 2 ;;
    --clock-port) clocks+=("$2"); shift 2 ;;
    --held) holds+=("$2"); shift 2 ;;
    --drop-output) removed+=("$2"); shift 2 ;;
    --no-logic) physical+=("$2"); shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --wall) wall=$2; shift 2 ;;
    -*) echo "equiv: unknown option $1" >&2; exit 5 ;;
    *) break ;;
  esac
done
rtl=("$@")

for file in "$netlist" "${rtl[@]}"; do
  [ -f "$file" ] || { echo "equiv: $file is missing" >&2; exit 5; }
done
[ -f "$stages/ladder.txt" ] || { echo "equiv: no synthesis stages in $stages, synthesize again" >&2; exit 5; }

# eqcheck refuses a path through a link and inputs in its own folder
root=$(pwd -P)
mkdir -p "$work"
work=$(readlink -f "$work")
rm -rf "$work/in" "$work/out"
mkdir -p "$work/in" "$work/out"

quoted() {
  local first=1 item
  printf '['
  for item in "$@"; do
    [ $first = 1 ] || printf ', '
    printf "'%s'" "$item"
    first=0
  done
  printf ']'
}

# reference, written from the RTL with every box kept at its pins
ref_options=(--top "$top" --threads "$threads" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${libs[@]}"; do ref_options+=(--lib "$lib"); done
for box in "${boxes[@]}"; do ref_options+=(--blackbox "$box"); done
for port in "${removed[@]}"; do ref_options+=(--remove-port "$port"); done
gatesyn ref "${ref_options[@]}" "${rtl[@]}" > "$work/out/ref.log" 2>&1 || { tail -20 "$work/out/ref.log"; exit 4; }

# netlist copy without the removed outputs
if [ ${#removed[@]} -gt 0 ]; then
  python3 "$root/scripts/remove_ports.py" "$netlist" "$work/in/net.v" --top "$top" \
    $(for port in "${removed[@]}"; do echo --port "$port"; done)
else
  cp "$netlist" "$work/in/net.v"
fi
cp -r "$stages" "$work/in/stages"

constants=""
for hold in "${holds[@]}"; do
  constants+="${constants:+, }${hold%%=*}: ${hold#*=}"
done

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: $(quoted "${libs[@]}")"
  echo "mode: replace"
  # the RTL leaves some case defaults as x, which synthesis may fill either way
  echo "golden_x: dont_care"
  echo "coarse_cells: true"
  echo "clock: $(quoted "${clocks[@]}")"
  if [ ${#clocks[@]} -gt 1 ]; then
    echo "control_rule: off"
  fi
  [ -z "$constants" ] || echo "constants: {$constants}"
  [ ${#physical[@]} -eq 0 ] || echo "ignored_cells: $(quoted "${physical[@]}")"
  echo "hints: ['in/stages']"
  echo "threads: $threads"
  echo "budget_wall_s: $wall"
  echo "report_json: 'out/report.json'"
} > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml) > "$work/out/equiv.log" 2>&1 || status=$?
case $status in
  0) result="proved equal" ;;
  1) result="differs" ;;
  2) result="no answer" ;;
  *) result="not run" ;;
esac
verdict=$(grep -h "Verdict:" "$work/out/equiv.log" | tail -1 | sed 's/.*Verdict: //')
echo "equiv $top: $result, exit $status, ${verdict:-see $work/out/equiv.log}"
exit $status
