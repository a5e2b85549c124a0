#!/bin/sh
# Each directed test must fail on a copy of the RTL with its fault put back as release 2.2 had it: a root read
# checked against the active bank alone, STATUS bit 2 registered one edge after the first beat, and SRS_LEN of 1
# legal with first beats held for a lane.
# Usage: SIMULATOR="..." tests/directed_faults.sh
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
status=0
for test in root_race status_edge srs_length; do
    rm -rf "$work/rtl"
    cp -r rtl "$work/rtl"
    python3 - "$work/rtl" "$test" <<'PY' || exit 1
import sys
from pathlib import Path

rtl, test = Path(sys.argv[1]), sys.argv[2]
faults = {
    "root_race": [
        ("ctrl_regs.sv",
         "| ((bank_write_q | root_q) & ((target_bank_q == active_bank) | swap_pending))",
         "| ((bank_write_q | (root_q & access_write)) & ((target_bank_q == active_bank) | swap_pending))\n"
         "                     | (root_q & !access_write & (target_bank_q == active_bank))"),
    ],
    "status_edge": [
        ("ctrl_regs.sv",
         "assign in_flight = ingest_busy | (|lane_busy_q);",
         "logic in_flight_late;\n"
         "  always_ff @(posedge clk) if (!rst_n) in_flight_late <= 1'b0; else in_flight_late <= ingest_busy | (|lane_busy);\n"
         "  assign in_flight = in_flight_late;"),
    ],
    "srs_length": [
        ("ctrl_regs.sv", "(wdata_srs_length < 11'd2)", "(wdata_srs_length == 11'd0)"),
        ("axis_ingest.sv",
         "assign beat_is_end = in_occasion_q & end_q;",
         "logic effective_one_q;\n"
         "  always_ff @(posedge clk) if (!rst_n) effective_one_q <= 1'b0; "
         "else effective_one_q <= (effective_length_next == 11'd1);\n"
         "  assign beat_is_end = in_occasion_q ? end_q : (format == 2'd2) & effective_one_q;"),
        ("axis_ingest.sv", "tready_next = stream_en;",
         "tready_next = stream_en & ((effective_length_next != 11'd1) | lane_ready[turn_next]);"),
    ],
}
for name, old, new in faults[test]:
    path = rtl / name
    text = path.read_text()
    if text.count(old) != 1:
        sys.exit(f"{name}: the mended line '{old}' is not there once")
    path.write_text(text.replace(old, new))
PY
    if python3 checks/directed_runs --simulator "$SIMULATOR" --rtl "$work/rtl" --run "$test" \
            --work "$work/$test" > "$work/$test.log" 2>&1; then
        cat "$work/$test.log"
        echo "FAIL: the $test test passed with its fault put back"
        status=1
    elif [ "$(grep -c "^FAIL $test" "$work/$test.log")" -ne 2 ] \
            || [ "$(cat "$work/$test"/*.log | grep -c "^DIRECTED FAIL")" -ne 2 ]; then
        cat "$work/$test.log"
        echo "FAIL: the $test test did not fail at both periods on its fault alone"
        status=1
    else
        grep -i -m 2 "error" "$work/$test.log"
    fi
done
[ $status -eq 0 ] && echo "PASS: every directed test fails with its fault put back"
exit $status
