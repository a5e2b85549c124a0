#!/bin/sh
# The layer fit must recover known values from a made-up layout and its extraction, must copy kept rows from
# the flow's table unchanged, and must fail when the extraction belongs to other nets or a kept row is missing.
set -u
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# 300 nets on M2 to M7 with cuts, one in ten a clock net, extracted with known values
python3 - "$work" <<'PY' || exit 1
import random
import sys

folder = sys.argv[1]
layers = {"M2": (0.046, 0.18), "M3": (0.036, 0.15), "M4": (0.020, 0.19), "M5": (0.019, 0.17),
          "M6": (0.012, 0.18), "M7": (0.0125, 0.15)}
cuts = {"V1": 0.0172, "V2": 0.0172, "V3": 0.0172, "V4": 0.0118, "V5": 0.0118, "V6": 0.0082}
generator = random.Random(7)
nets, spef = [], []
for index in range(300):
    wires, total_r, total_c = [], 0.0, 0.0
    for layer, (r, c) in layers.items():
        if generator.random() < 0.6:
            length = generator.randint(1000, 60000)
            wires.append(f"{layer} ( 0 0 ) ( {length} * )")
            total_r += r * length / 1000
            total_c += c * length / 1000
    for cut, r in cuts.items():
        for _ in range(generator.randint(0, 4)):
            level = cut[1]
            wires.append(f"M{level} ( 0 0 ) VIA{level}{int(level) + 1}")
            total_r += r
    if not wires:
        continue
    use = "CLOCK" if index % 10 == 0 else "SIGNAL"
    nets.append(f"- n{index} ( a{index} Y ) ( b{index} A ) + USE {use}\n  + ROUTED "
                + "\n  NEW ".join(wires) + " ;")
    spef.append(f"*D_NET n{index} {total_c / 1000:.9f}\n*RES\n1 n{index}:1 n{index}:2 {total_r * 1000:.6f}\n*END\n")
open(f"{folder}/good.def", "w").write("UNITS DISTANCE MICRONS 1000 ;\nNETS %d ;\n%s\nEND NETS\n"
                                      % (len(nets), "\n".join(nets)))
header = "*SPEF \"ieee 1481-1999\"\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n"
open(f"{folder}/good.spef", "w").write(header + "\n".join(spef))
open(f"{folder}/other.spef", "w").write(header + "\n".join(spef).replace("*D_NET n", "*D_NET m"))
PY

status=0
if ! python3 checks/fit_layer_rc --def "$work/good.def" --spef "$work/good.spef" --flow-values none \
        --out "$work/layer_rc.tsv" > "$work/good.log"; then
    cat "$work/good.log"
    echo "FAIL: the fit refused a clean made-up layout"
    status=1
elif ! awk -F'\t' '$1 == "M2" { exit !($2 > 0.0455 && $2 < 0.0465 && $3 > 0.178 && $3 < 0.182) }
                   $1 == "V4" { exit !($2 > 0.0116 && $2 < 0.0120) }' "$work/layer_rc.tsv"; then
    cat "$work/layer_rc.tsv"
    echo "FAIL: the fit missed the known values of M2 or V4"
    status=1
fi
if python3 checks/fit_layer_rc --def "$work/good.def" --spef "$work/other.spef" --flow-values none \
        --out "$work/other.tsv" > "$work/bad.log"; then
    echo "FAIL: the fit passed an extraction of other nets"
    status=1
else
    grep FAIL "$work/bad.log"
fi
# kept rows are copied from the flow's table unchanged, and a table without such a row is refused
printf 'name\tresistance\tcapacitance\tlength_um\nsignal\t3.72463e-02\t1.64474e-01\t1\nclock\t5.32175e-02\t1.34067e-01\t1\n' \
    > "$work/table.tsv"
if ! python3 checks/fit_layer_rc --def "$work/good.def" --spef "$work/good.spef" --flow-values "$work/table.tsv" \
        --keep signal clock --out "$work/kept.tsv" > "$work/kept.log"; then
    cat "$work/kept.log"
    echo "FAIL: the fit refused to keep rows that the table holds"
    status=1
elif ! grep -q "^signal	3.72463e-02	1.64474e-01	" "$work/kept.tsv"; then
    grep "^signal" "$work/kept.tsv"
    echo "FAIL: the kept signal row is not the table's"
    status=1
fi
grep -v "^clock" "$work/table.tsv" > "$work/no_clock.tsv"
if python3 checks/fit_layer_rc --def "$work/good.def" --spef "$work/good.spef" --flow-values "$work/no_clock.tsv" \
        --keep signal clock --out "$work/no_clock_out.tsv" > "$work/no_clock.log"; then
    echo "FAIL: the fit kept a clock row that the table does not hold"
    status=1
else
    grep FAIL "$work/no_clock.log"
fi
[ $status -eq 0 ] && echo "PASS: the fit recovers known values, keeps the table's rows unchanged and refuses an extraction of other nets"
exit $status
