#!/bin/sh
cd "$(dirname "$0")/.." || exit 2
work=build/checks/test_slvt
mkdir -p "$work"
status=0

expect() {
    want=$1
    shift
    python3 scripts/check_slvt.py "$@" > "$work/out.txt"
    code=$?
    if [ "$code" -eq "$want" ]; then
        echo "pass $*: exit $code"
    else
        echo "FAIL $*: expected exit $want, got $code"
        cat "$work/out.txt"
        status=1
    fi
}

# a small netlist: 2 SLVT cells in 10, beside a macro, taps and fill
cat > "$work/small.v" <<'EOF'
module small (a, y);
  input a;
  output y;
  wire [8:0] n;
  INVx1_ASAP7_75t_R u0 (.A(a), .Y(n[0]));
  INVx1_ASAP7_75t_R u1 (.A(n[0]), .Y(n[1]));
  BUFx2_ASAP7_75t_L u2 (.A(n[1]), .Y(n[2]));
  BUFx2_ASAP7_75t_L u3 (.A(n[2]), .Y(n[3]));
  BUFx2_ASAP7_75t_L u4 (.A(n[3]), .Y(n[4]));
  INVx1_ASAP7_75t_R u5 (.A(n[4]), .Y(n[5]));
  INVx1_ASAP7_75t_R u6 (.A(n[5]), .Y(n[6]));
  INVx1_ASAP7_75t_SL u7 (.A(n[6]), .Y(n[7]));
  INVx1_ASAP7_75t_SL u8 (.A(n[7]), .Y(n[8]));
  INVx1_ASAP7_75t_R u9 (.A(n[8]), .Y(y));
  fakeram7_128x64 \u_store.u_macro  (.clk(a));
  TAPCELL_ASAP7_75t_R tap_0 ();
  FILLERxp5_ASAP7_75t_R fill_0 ();
  DECAPx2_ASAP7_75t_R decap_0 ();
endmodule
EOF
expect 0 "$work/small.v"

# one more SLVT cell takes it to 30%
sed 's/BUFx2_ASAP7_75t_L u4/BUFx2_ASAP7_75t_SL u4/' "$work/small.v" > "$work/small_broken.v"
expect 1 "$work/small_broken.v"

# a share over the limit is printed but does not fail where it is only shown
expect 0 --shown "$work/small_broken.v" "$work/small.v"

# the judged routed netlist and the synthesized one, with every LVT cell turned SLVT in the copy
for netlist in build/kdpd_slice/synth.v build/kdpd_slice/final.def; do
    if [ ! -f "$netlist" ]; then
        echo "FAIL $netlist is missing: build the slice first"
        status=1
        continue
    fi
    expect 0 "$netlist"
    broken=$work/broken_$(basename "$netlist")
    sed 's/_ASAP7_75t_L\b/_ASAP7_75t_SL/g' "$netlist" > "$broken"
    expect 1 "$broken"
done

exit $status
