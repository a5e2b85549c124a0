#!/bin/sh
# The power budget must split a small layout's power by gate and class, and fail on an activity line that
# it can't read and on an SRAM or logic part over its limit.
# Usage: tests/power_budget_unread_activity.sh
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# one free register and one behind a gate, each on its own buffer
cat > "$work/pair.def" <<'DEF'
VERSION 5.8 ;
DESIGN pair ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 7 ;
    - clkbuf_0 BUFx4_ASAP7_75t_L + PLACED ( 1000 1000 ) N ;
    - u_gate.u_icg ICGx1_ASAP7_75t_L + PLACED ( 3000 1000 ) N ;
    - u_free.q_reg$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 1000 ) N ;
    - u_held.q_reg$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 1000 ) N ;
    - u_free.p_reg$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 5000 3000 ) N ;
    - u_held.p_reg$_DFFE_PP_ SDFHx1_ASAP7_75t_L + PLACED ( 7000 3000 ) N ;
    - out_inv INVx1_ASAP7_75t_L + PLACED ( 9000 1000 ) N ;
END COMPONENTS
PINS 3 ;
    - clk_core + NET clk_core + DIRECTION INPUT ;
    - pclk + NET pclk + DIRECTION INPUT ;
    - q_out + NET q_out + DIRECTION OUTPUT ;
END PINS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( clkbuf_0 A ) ;
    - pclk ( PIN pclk ) ;
    - clk_leaf ( clkbuf_0 Y ) ( u_gate.u_icg CLK ) ( u_free.q_reg$_DFF_P_ CLK ) ( u_free.p_reg$_DFF_P_ CLK ) ;
    - gated_clk ( u_gate.u_icg GCLK ) ( u_held.q_reg$_DFFE_PP_ CLK ) ( u_held.p_reg$_DFFE_PP_ CLK ) ;
    - free_qn ( u_free.q_reg$_DFF_P_ QN ) ( u_held.q_reg$_DFFE_PP_ D ) ( u_held.p_reg$_DFFE_PP_ D )
      ( u_free.p_reg$_DFF_P_ D ) ( out_inv A ) ;
    - q_out ( out_inv Y ) ( PIN q_out ) ;
END NETS
END DESIGN
DEF

printf 'instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n' > "$work/instances.tsv"
printf '%s\t%s\t%s\t%s\t%s\t%s\n' \
    clkbuf_0 BUFx4_ASAP7_75t_L 2e-6 3e-6 1e-9 5.001e-6 \
    u_gate.u_icg ICGx1_ASAP7_75t_L 1e-6 1e-6 1e-9 2.001e-6 \
    'u_free.q_reg$_DFF_P_' SDFHx1_ASAP7_75t_L 1.33e-6 1e-7 1e-9 1.431e-6 \
    'u_held.q_reg$_DFFE_PP_' SDFHx1_ASAP7_75t_L 1.51e-7 0 1e-9 1.52e-7 \
    'u_free.p_reg$_DFF_P_' SDFHx1_ASAP7_75t_L 1.52e-6 1e-7 1e-9 1.621e-6 \
    'u_held.p_reg$_DFFE_PP_' SDFHx1_ASAP7_75t_L 1.46e-7 0 1e-9 1.47e-7 \
    out_inv INVx1_ASAP7_75t_L 1e-8 2e-8 1e-9 3.1e-8 >> "$work/instances.tsv"

cat > "$work/activity.tcl" <<'ACT'
set "::so::activity(clk_core)" {2e+09 0.5}
set "::so::activity(u_gate.u_icg.GCLK)" {2e+08 0.05}
set "::so::activity(u_free.q_reg\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_free.q_reg\$_DFF_P_.D)" {1e+08 0.5}
set "::so::activity(u_free.q_reg\$_DFF_P_.QN)" {1e+08 0.5}
set "::so::activity(u_held.q_reg\$_DFFE_PP_.CLK)" {2e+08 0.05}
set "::so::activity(u_held.q_reg\$_DFFE_PP_.D)" {1e+08 0.5}
set "::so::activity(u_held.q_reg\$_DFFE_PP_.QN)" {1e+06 0.5}
set "::so::activity(u_free.p_reg\$_DFF_P_.CLK)" {2e+09 0.5}
set "::so::activity(u_free.p_reg\$_DFF_P_.D)" {4e+08 0.5}
set "::so::activity(u_free.p_reg\$_DFF_P_.QN)" {2e+08 0.5}
set "::so::activity(u_held.p_reg\$_DFFE_PP_.CLK)" {2e+08 0.05}
set "::so::activity(u_held.p_reg\$_DFFE_PP_.D)" {2e+07 0.5}
set "::so::activity(u_held.p_reg\$_DFFE_PP_.QN)" {2e+07 0.5}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
}
ACT
sed 's/{2e+08 0.05}$/{2e+08}/' "$work/activity.tcl" > "$work/unread.tcl"

python3 checks/power_budget --instances "$work/instances.tsv" --activity "$work/activity.tcl" \
    --def "$work/pair.def" > "$work/good.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -Eq "^u_gate.u_icg +2 +0.100 " "$work/good.log" \
    || ! grep -Eq "^clk_core +2 +1.000 +0.007 +0.003$" "$work/good.log" \
    || ! grep -q "energy fitted over every register: 0.600 fJ" "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the power budget did not split the gated and the free register (exit $status)"
    exit 1
fi

python3 checks/power_budget --instances "$work/instances.tsv" --activity "$work/unread.tcl" \
    --def "$work/pair.def" > "$work/bad.log" 2>&1
status=$?
if [ $status -eq 0 ] || ! grep -q "power budget: .*unread line" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the power budget did not refuse an unread activity line (exit $status)"
    exit 1
fi
# the same layout with an SRAM, judged against limits just under each part
cp "$work/instances.tsv" "$work/sram.tsv"
printf '%s\t%s\t%s\t%s\t%s\t%s\n' u_ram.u_macro fakeram_256x64 1e-3 1e-5 1.289e-4 1.13890e-3 >> "$work/sram.tsv"
python3 checks/power_budget --instances "$work/sram.tsv" --activity "$work/activity.tcl" \
    --def "$work/pair.def" --sram-max 1.2 --other-max 0.02 > "$work/limits.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^power budget: pass$" "$work/limits.log"; then
    cat "$work/limits.log"
    echo "FAIL: the power budget refused parts within their limits (exit $status)"
    exit 1
fi
for limits in "--sram-max 1.1 --other-max 0.02" "--sram-max 1.2 --other-max 0.01"; do
    python3 checks/power_budget --instances "$work/sram.tsv" --activity "$work/activity.tcl" \
        --def "$work/pair.def" $limits > "$work/over.log" 2>&1
    status=$?
    if [ $status -ne 1 ] || ! grep -q "^power budget: over for " "$work/over.log"; then
        cat "$work/over.log"
        echo "FAIL: the power budget passed a part over its limit ($limits, exit $status)"
        exit 1
    fi
    grep "^power budget: over" "$work/over.log"
done

cat "$work/bad.log"
echo "PASS: the power budget refuses an unread activity line and a part over its limit"
