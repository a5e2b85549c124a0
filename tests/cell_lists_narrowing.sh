#!/bin/sh
# The technology set-up is written from a copy of the platform as installed, and refused where an edited
# copy of the platform's config.mk leaves the set-up wider than the platform.
# Usage: tests/cell_lists_narrowing.sh [PLATFORM_DIR]
set -u
platform=${1:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
python=${PYTHON:-python3}
if [ ! -f "$platform/config.mk" ]; then
    echo "FAIL: no platform at $platform"
    exit 1
fi

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# a platform folder of links but for config.mk, which each case edits
make_platform() {
    mkdir -p "$work/$1/platform"
    for entry in "$platform"/*; do
        [ "$(basename "$entry")" = config.mk ] || ln -s "$entry" "$work/$1/platform/"
    done
    cp "$platform/config.mk" "$work/$1/platform/config.mk"
}

generate() {
    "$python" flow/technology.py --platform "$work/$1/platform" --out "$work/$1/tech" > "$work/$1/log" 2>&1
}

make_platform installed
if ! generate installed || [ ! -f "$work/installed/tech/technology.tcl" ]; then
    cat "$work/installed/log"
    echo "FAIL: the set-up is refused on the installed platform"
    exit 1
fi
cat "$work/installed/log"

status=0
check_case() {
    name=$1
    expected=$2
    if generate "$name"; then
        echo "FAIL: $name: the set-up was written"
        status=1
    elif ! grep -qF "$expected" "$work/$name/log"; then
        cat "$work/$name/log"
        echo "FAIL: $name: no '$expected'"
        status=1
    elif [ -e "$work/$name/tech/technology.tcl" ]; then
        echo "FAIL: $name: refused, but technology.tcl was still written"
        status=1
    else
        echo "$name: $(grep -F "$expected" "$work/$name/log" | sed 's/^ *//')"
    fi
}

# the platform bars the set-up's hold buffer
make_platform hold_barred
echo 'export DONT_USE_CELLS += BUFx2_*' >> "$work/hold_barred/platform/config.mk"
check_case hold_barred "hold buffer BUFx2_ASAP7_75t_L is barred"

# the platform names another hold buffer
make_platform hold_other
sed -i 's/^export HOLD_BUF_CELL .*/export HOLD_BUF_CELL ?= BUFx4_ASAP7_75t_$(PRIMARY_VT_TAG)/' \
    "$work/hold_other/platform/config.mk"
check_case hold_other "hold buffer BUFx2_ASAP7_75t_L is not the platform's (BUFx4_ASAP7_75t_L)"

# the platform fills without the largest decap
make_platform fill
sed -i '/DECAPx10_ASAP7_75t_$/d; s/DECAPx6_ASAP7_75t_ \\$/DECAPx6_ASAP7_75t_/' "$work/fill/platform/config.mk"
check_case fill "fill cell DECAPx10_ASAP7_75t_L is not among the platform's FILL_CELLS"

# the platform routes no higher than M6
make_platform layers
sed -i 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER ?= M6/' "$work/layers/platform/config.mk"
check_case layers "signal layers M2-M7 reach beyond the platform's M2-M6"

[ $status -eq 0 ] && echo "PASS: the set-up is written on the installed platform and refused on each widened copy"
exit $status
