#!/bin/sh
# The gate picture draws the layout as it is and fails on two copies of it: one whose clk_core net has lost
# the port, and one whose first cell on clk_core has become a NAND gate.
# Usage: tests/gate_picture_missing_clock.sh [DEF] [TECHNOLOGY]
set -u
def=${1:-build/pnr/final.def}
tech=${2:-build/tech/technology.tcl}
python=${PYTHON:-python3}
if [ ! -f "$def" ] || [ ! -f "$tech" ]; then
    echo "FAIL: no layout at $def or no technology set-up at $tech (make finish)"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

if ! "$python" checks/gate_picture --def "$def" --tech "$tech" --out "$work/good.png" > "$work/good.log" \
    || [ ! -s "$work/good.png" ]; then
    cat "$work/good.log"
    echo "FAIL: the gate picture refuses the unedited layout"
    exit 1
fi
tail -1 "$work/good.log"

# refused with its message and no picture
refuses() {
    name=$1
    message=$2
    "$python" checks/gate_picture --def "$work/$name.def" --tech "$tech" --out "$work/$name.png" > "$work/$name.log"
    status=$?
    if [ $status -ne 1 ] || ! grep -qE "^gate picture: FAIL, $message" "$work/$name.log" || [ -e "$work/$name.png" ]; then
        cat "$work/$name.log"
        echo "FAIL: the gate picture did not refuse the $name layout (exit $status)"
        exit 1
    fi
    cat "$work/$name.log"
}

# port left off the clk_core net
sed '/^NETS /,/^END NETS/s/^\( *- clk_core \)( PIN clk_core ) /\1/' "$def" > "$work/portless.def"
if cmp -s "$def" "$work/portless.def"; then
    echo "FAIL: no net clk_core on the port in $def"
    exit 1
fi
refuses portless "clock port clk_core is on 0 nets"

# first load of the clk_core net made a NAND gate
first=$(sed -n 's/^ *- clk_core ( PIN clk_core ) ( \([^ ]*\) A ).*/\1/p' "$def")
if [ -z "$first" ]; then
    echo "FAIL: no cell on the clk_core net in $def"
    exit 1
fi
sed "/^COMPONENTS /,/^END COMPONENTS/s/^\( *- $first \)[^ ]*/\1NAND2xp5_ASAP7_75t_L/" "$def" > "$work/nand.def"
refuses nand "clock net clk_core reaches $first \(NAND2xp5_ASAP7_75t_L\) pin A"

echo "PASS: the gate picture draws the layout and refuses it without the clk_core port or with a NAND gate on the clock"
