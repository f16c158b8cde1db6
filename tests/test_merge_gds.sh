#!/bin/bash
# the slice's GDS merge must stop on a cell that has no layout
cd "$(dirname "$0")/.." || exit 2
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7
work=build/checks/test_merge_gds
mkdir -p "$work"

cat > "$work/orphan.lef" <<'LEF'
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO orphan_cell
  CLASS CORE ;
  ORIGIN 0 0 ;
  SIZE 0.216 BY 0.27 ;
  SITE asap7sc7p5t ;
END orphan_cell
END LIBRARY
LEF

cat > "$work/orphan.def" <<'DEF'
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN orphan ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2160 2700 ) ;
COMPONENTS 2 ;
    - kept INVx1_ASAP7_75t_R + PLACED ( 216 270 ) N ;
    - lost orphan_cell + PLACED ( 1080 270 ) N ;
END COMPONENTS
END DESIGN
DEF

lefs="$platform/lef/asap7_tech_1x_201209.lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef"
status=0

klayout -zz -r flow/merge_gds.py -rd def="$work/orphan.def" -rd out="$work/orphan.gds" -rd platform="$platform" \
    -rd lefs="$lefs" > "$work/orphan.log" 2>&1
code=$?
if [ $code -ne 0 ] && grep -q "orphan_cell" "$work/orphan.log"; then
    echo "pass fault cell_without_layout: exit $code"
else
    echo "FAIL fault cell_without_layout: expected a non-zero exit naming orphan_cell, got exit $code"
    status=1
fi

grep -v "lost orphan_cell" "$work/orphan.def" | sed 's/COMPONENTS 2/COMPONENTS 1/' > "$work/clean.def"
klayout -zz -r flow/merge_gds.py -rd def="$work/clean.def" -rd out="$work/clean.gds" -rd platform="$platform" \
    -rd lefs="$lefs" > "$work/clean.log" 2>&1
code=$?
if [ $code -eq 0 ] && [ -s "$work/clean.gds" ]; then
    echo "pass clean: exit 0"
else
    echo "FAIL clean: exit $code"
    cat "$work/clean.log"
    status=1
fi
exit $status
