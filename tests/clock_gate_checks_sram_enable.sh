#!/bin/sh
# The SRAM clock gate assertions must pass a bench run on the RTL, fail it on a late or missing gate enable,
# on a gate held open by its enable and on a macro clocked from another macro's gate, and stay quiet on a
# gate held open by its test enable.
# Usage: SIMULATOR="..." tests/clock_gate_checks_sram_enable.sh MODEL..
set -u
run="+test=drops +seed=2"
root_macro='u_root_store\.u_sram_gate_checks\.g_macro\[[0-3]\]'
set_macro='u_lane\.u_sram_gate_checks\.g_set\[[01]\]\.g_bank\[[01]\]'
lane_checks='u_lane\.u_sram_gate_checks'

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0

checks() {
    python3 checks/clock_gate_runs --simulator "$SIMULATOR" --models "$@" --run "$run" \
        > "$work/$name.log" 2>&1
}

# copy of the RTL with one change made by sed, which must take
changed() {
    rm -rf "$work/rtl"
    cp -r rtl "$work/rtl"
    sed -i "$2" "$work/rtl/$1"
    if cmp -s "rtl/$1" "$work/rtl/$1" || ! grep -qF "$3" "$work/rtl/$1"; then
        echo "FAIL: $name: the change to $1 was not made"
        exit 1
    fi
}

# the run fails, on every assertion given
refused() {
    if checks "$@" --rtl "$work/rtl" --work "$work/$name"; then
        cat "$work/$name.log"
        echo "FAIL: $name: the clock gate checks passed"
        status=1
        return
    fi
    echo "$name: the run failed"
    for assertion in $expected; do
        if grep -q "$assertion" "$work/$name"/*.log; then
            grep -h -B1 "Scope: .*$assertion" "$work/$name"/*.log | head -2 | sed 's/^/  /'
        else
            cat "$work/$name.log"
            echo "FAIL: $name: the run failed, but not on $assertion"
            status=1
        fi
    done
}

# unchanged RTL
name=good
if ! checks "$@" --work "$work/good"; then
    cat "$work/good.log"
    echo "FAIL: the clock gate checks failed on the unchanged RTL"
    exit 1
fi

# root store gates enabled one edge late
name=late_enable
after='.enable      (ce_late_q),'
changed root_store.sv "s/\.enable      (ce_q\[m\]),/$after/
/clock_gate u_sram_clock_gate (/i\\
    logic ce_late_q;\\
    always_ff @(posedge clk) ce_late_q <= ce_q[m];\\
" "$after"
expected="$root_macro\.u_sram_clock_gate_ce_in $root_macro\.u_sram_clock_gate_clk"
refused "$@"

# work set gates never enabled
name=closed_enable
after='.enable      (1'"'"'b0),'
changed lane.sv "s/\.enable      (set_ce\[index\]\[bank\]),/$after/" "$after"
expected="$set_macro\.u_sram_clock_gate_ce_in $set_macro\.u_sram_clock_gate_clk"
refused "$@"

# The profile gate held open by its test enable gives the macro every edge, which the checks must accept.
name=open_gate
after='.test_enable (1'"'"'b1),'
changed lane.sv "/clock_gate u_profile_clock_gate (/,/);/s/\.test_enable (scan_en),/$after/" "$after"
if ! checks "$@" --rtl "$work/rtl" --work "$work/$name"; then
    cat "$work/$name.log"
    echo "FAIL: $name: the clock gate checks refused a profile gate held open"
    status=1
else
    echo "$name: the run passed"
fi

# The profile gate held open by its enable gives the macro edges without an access.
name=always_open
after='.enable      (1'"'"'b1),'
changed lane.sv "/clock_gate u_profile_clock_gate (/,/);/s/\.enable      (profile_ce),/$after/" "$after"
expected="$lane_checks\.u_profile_clock_gate_idle"
refused "$@"

# profile store clocked from the twiddle gate
name=wrong_gate
after='.clk   (twiddle_clk),'
changed lane.sv "s/\.clk   (profile_clk),/$after/" "$after"
expected="$lane_checks\.u_profile_clock_gate_clk"
refused "$@"

if [ "$status" -ne 0 ]; then
    exit 1
fi
echo "PASS: the SRAM clock gate checks refuse a late enable, a closed enable, an open gate and a macro on another gate"
