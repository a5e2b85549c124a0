#!/bin/sh
# The RC path report must stop on a sample line that it can't read, and on a missing input, before it starts
# a session; it must not print its table.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
printf 'a/CLK\tb/D\t100.0\t0.0\t500.0\ta,b\n' > "$work/good.tsv"
printf 'a/CLK\tb/D\t100.0\t0.0\n' > "$work/bad.tsv"
: > "$work/db.odb"
: > "$work/final.def"
: > "$work/SS.spef"
status=0
if python3 checks/rc_paths --worst "$work/good.tsv" --estimated "$work/bad.tsv" --estimated-database "$work/db.odb" \
        --def "$work/final.def" --parasitics "$work/SS.spef" --layout false --tech-dir "$work" \
        --work "$work/out" > "$work/bad.log" 2>&1 || ! grep -q "FAIL, .*can't read" "$work/bad.log"; then
    cat "$work/bad.log"
    echo "FAIL: the report passed an estimate line with four fields"
    status=1
fi
if python3 checks/rc_paths --worst "$work/good.tsv" --estimated "$work/good.tsv" --estimated-database "$work/none.odb" \
        --def "$work/final.def" --parasitics "$work/SS.spef" --layout false --tech-dir "$work" \
        --work "$work/out" > "$work/missing.log" 2>&1 || ! grep -q "FAIL, no file" "$work/missing.log"; then
    cat "$work/missing.log"
    echo "FAIL: the report passed a missing global-route database"
    status=1
fi
if python3 checks/rc_paths --worst "$work/good.tsv" --estimated "$work/good.tsv" --estimated-database "$work/db.odb" \
        --def "$work/final.def" --parasitics "$work/SS.spef" --layout false --tech-dir "$work" \
        --work "$work/out" > "$work/session.log" 2>&1 || ! grep -q "FAIL, the session stopped" "$work/session.log"; then
    cat "$work/session.log"
    echo "FAIL: the report passed a session that stopped"
    status=1
fi
[ $status -eq 0 ] && echo "PASS: the RC path report stops on an unread line, a missing input and a stopped session"
exit $status
