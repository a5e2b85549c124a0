#!/bin/sh
# The hold buffer check must class a gated-to-free hold buffer with its clock offset, fail when the
# capture register's clock pin is missing from the clock tree pins, and fail on a count over its limit.
# Usage: tests/hold_buffers_missing_clock_pin.sh
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# one hold buffer from a gated register to a free one
cat > "$work/pair.v" <<'EOF'
module pair (clk,
    enable,
    scan_en,
    scan_in,
    d_in,
    q_out);
 input clk;
 input enable;
 input scan_en;
 input scan_in;
 input d_in;
 output q_out;

 wire clk_leaf;
 wire gated_clk;
 wire launch_qn;
 wire net1;
 wire capture_qn;

 BUFx4_ASAP7_75t_L clkbuf_0 (.A(clk),
    .Y(clk_leaf));
 ICGx1_ASAP7_75t_L \u_gate.u_icg  (.ENA(enable),
    .GCLK(gated_clk),
    .SE(scan_en),
    .CLK(clk_leaf));
 SDFHx1_ASAP7_75t_L \u_launch.q_reg$_DFF_P_  (.CLK(gated_clk),
    .QN(launch_qn),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in));
 BUFx2_ASAP7_75t_L hold1 (.A(launch_qn),
    .Y(net1));
 SDFHx1_ASAP7_75t_L \u_capture.q_reg$_DFF_P_  (.CLK(clk_leaf),
    .QN(capture_qn),
    .D(net1),
    .SE(scan_en),
    .SI(launch_qn));
 INVx1_ASAP7_75t_L out_inv (.A(capture_qn),
    .Y(q_out));
endmodule
EOF

printf '%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n' \
    clk buffer BUFx4_ASAP7_75t_L clkbuf_0/A 5.0 505.0 10.0 free \
    clk driver BUFx4_ASAP7_75t_L clkbuf_0/Y 12.0 512.0 12.0 free \
    clk gate ICGx1_ASAP7_75t_L u_gate.u_icg/CLK 14.0 514.0 12.0 free \
    clk driver ICGx1_ASAP7_75t_L u_gate.u_icg/GCLK 18.0 518.0 9.0 gated \
    clk register SDFHx1_ASAP7_75t_L 'u_launch.q_reg$_DFF_P_/CLK' 20.0 520.0 9.0 gated \
    clk register SDFHx1_ASAP7_75t_L 'u_capture.q_reg$_DFF_P_/CLK' 32.5 532.5 12.0 free \
    > "$work/pins.tsv"
grep -v u_capture "$work/pins.tsv" > "$work/missing.tsv"

python3 checks/hold_buffers --netlist "$work/pair.v" --clock-pins "$work/pins.tsv" > "$work/good.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -Eq "^gated to free +1 +1 +1 +12.5 +12.5$" "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the hold buffer check did not class the gated-to-free buffer (exit $status)"
    exit 1
fi

python3 checks/hold_buffers --netlist "$work/pair.v" --clock-pins "$work/missing.tsv" > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q 'hold buffers: FAIL, .*u_capture.q_reg\$_DFF_P_/CLK' "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the hold buffer check did not refuse a missing clock pin (exit $status)"
    exit 1
fi
grep "FAIL" "$work/bad.log"
echo "PASS: the hold buffer check refuses a missing clock pin"

# a count over the allowed total must fail
python3 checks/hold_buffers --netlist "$work/pair.v" --max-total 0 > "$work/over.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q 'hold buffers: FAIL, 1 hold buffers, over 0' "$work/over.log"; then
    cat "$work/over.log"
    echo "FAIL: the hold buffer check did not refuse a count over its limit (exit $status)"
    exit 1
fi
echo "PASS: the hold buffer check refuses a count over its limit"
