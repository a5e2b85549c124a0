#!/bin/sh
# The view comparison of a new spin must accept a new chain order on the same chains and clocks, refuse
# a chain that moved to another clock, and refuse a changed timing view whose tables it can't read.
# Usage: tests/compare_views_spin_chain_clock.sh
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
mkdir -p "$work/old" "$work/new" "$work/bad"

for folder in old new bad; do
    printf 'VERSION 5.8 ;\nMACRO prach_analyzer\n  PIN a\n  END a\n  PIN b\n  END b\nEND prach_analyzer\n' \
        > "$work/$folder/prach_analyzer.lef"
done
printf '# chain position instance clock\n0 0 u_a clk_core\n0 1 u_b clk_core\n7 0 u_c pclk\n' \
    > "$work/old/prach_analyzer.scan_chains.txt"
printf '# chain position instance clock\n0 0 u_b clk_core\n0 1 u_a clk_core\n7 0 u_c pclk\n' \
    > "$work/new/prach_analyzer.scan_chains.txt"
printf '# chain position instance clock\n0 0 u_b clk_core\n0 1 u_a clk_core\n7 0 u_c clk_core\n' \
    > "$work/bad/prach_analyzer.scan_chains.txt"

python3 eco/compare_views.py --spin --release "$work/old" --change "$work/new" --out "$work/good.txt" \
    > "$work/good.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "same chains and clocks, order changed" "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the comparison refused a new chain order on the same chains (exit $status)"
    exit 1
fi

python3 eco/compare_views.py --spin --release "$work/old" --change "$work/bad" --out "$work/bad.txt" \
    > "$work/bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "FAIL prach_analyzer.scan_chains.txt: the chains or their clocks changed" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the comparison did not refuse a chain on another clock (exit $status)"
    exit 1
fi
grep FAIL "$work/bad.log"

# a changed timing view: read and summarized, or refused where it holds no table
mkdir -p "$work/lib_old" "$work/lib_new" "$work/lib_bad"
for folder in lib_old lib_new lib_bad; do
    cp "$work/old/prach_analyzer.lef" "$work/old/prach_analyzer.scan_chains.txt" "$work/$folder/"
done
for delay in 100.0:lib_old 112.5:lib_new; do
    printf 'library(x) {\n  cell(prach_analyzer) {\n    pin("q") {\n      timing() {\n        related_pin : "clk";\n        timing_type : rising_edge;\n        cell_rise(t) {\n values("%s,%s");\n        }\n      }\n    }\n  }\n}\n' \
        "${delay%%:*}" "${delay%%:*}" > "$work/${delay#*:}/prach_analyzer_func_SS.lib"
done
printf 'library(x) {\n  cell(prach_analyzer) {\n  }\n}\n' > "$work/lib_bad/prach_analyzer_func_SS.lib"
python3 eco/compare_views.py --spin --release "$work/lib_old" --change "$work/lib_new" --out "$work/lib.txt" \
    > "$work/lib.log" 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "same 1 tables, 1 moved by over 7 ps, largest: q from clk rising_edge cell_rise +12.5" "$work/lib.log"; then
    cat "$work/lib.log"
    echo "FAIL: the comparison did not summarize a timing view whose one table moved by 12.5 ps (exit $status)"
    exit 1
fi
python3 eco/compare_views.py --spin --release "$work/lib_old" --change "$work/lib_bad" --out "$work/lib_bad.txt" \
    > "$work/lib_bad.log" 2>&1
status=$?
if [ $status -ne 1 ] || ! grep -q "no timing tables read" "$work/lib_bad.log"; then
    cat "$work/lib_bad.log"
    echo "FAIL: the comparison did not refuse a timing view without tables (exit $status)"
    exit 1
fi
grep FAIL "$work/lib_bad.log"
echo "PASS: the comparison of a new spin refuses a chain on another clock and a timing view without tables"
