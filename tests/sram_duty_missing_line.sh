#!/bin/sh
# The SRAM duty check must pass on a workload log and fail once a macro's line is missing or unparsed.
# Usage: SIMULATOR="..." tests/sram_duty_missing_line.sh MODEL..
set -u
macro='g_lane\[1\]\.u_lane\.u_twiddle_sram\.u_macro'

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# unchanged log
if ! python3 checks/sram_duty --simulator "$SIMULATOR" --models "$@" --period 0.909 --work "$work/run" \
    --out "$work/good.rst" > "$work/good.log" 2>&1; then
    cat "$work/good.log"
    echo "FAIL: the SRAM duty check failed on the workload as it is"
    exit 1
fi
log="$work/run/workload_909ps.log"
if ! grep -q "^SRAM_DUTY .*$macro " "$log"; then
    echo "FAIL: the workload log holds no line for $macro"
    exit 1
fi

# line removed
grep -v "^SRAM_DUTY .*$macro " "$log" > "$work/missing.log"
if python3 checks/sram_duty --period 0.909 --log "$work/missing.log" > "$work/missing.out" 2>&1; then
    cat "$work/missing.out"
    echo "FAIL: the SRAM duty check passed without the line of $macro"
    exit 1
fi
if ! grep -q "no line for $macro" "$work/missing.out"; then
    cat "$work/missing.out"
    echo "FAIL: the check failed, but not on the missing line"
    exit 1
fi

# count no longer a number
sed "/^SRAM_DUTY .*$macro /s/ engine=\([0-9]*\)/ engine=\1x/" "$log" > "$work/unparsed.log"
if cmp -s "$log" "$work/unparsed.log"; then
    echo "FAIL: the engine count of $macro was not found"
    exit 1
fi
if python3 checks/sram_duty --period 0.909 --log "$work/unparsed.log" > "$work/unparsed.out" 2>&1; then
    cat "$work/unparsed.out"
    echo "FAIL: the SRAM duty check passed with an unparsed line for $macro"
    exit 1
fi
if ! grep -q "unparsed line" "$work/unparsed.out"; then
    cat "$work/unparsed.out"
    echo "FAIL: the check failed, but not on the unparsed line"
    exit 1
fi
grep -h "no line for\|unparsed line" "$work/missing.out" "$work/unparsed.out"
echo "PASS: the SRAM duty check refuses a log with a macro's line missing or unparsed"
