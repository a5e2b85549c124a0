#!/bin/sh
# The floorplan check's rule for spare flop scan enables must accept scan_en through a pair of inverters and
# refuse it through one.
# Usage: tests/floorplan_check_inverted_scan_enable.sh
set -u
python3 - <<'PY'
import importlib.machinery
import sys

check = importlib.machinery.SourceFileLoader("floorplan_check", "checks/floorplan_check").load_module()
masters = {"inv_0": "INVx2_ASAP7_75t_L", "inv_1": "INVx2_ASAP7_75t_L", "spare_0_flop_0": "SDFHx1_ASAP7_75t_L"}
lef_pins = {"INVx2_ASAP7_75t_L": {"A": "INPUT", "Y": "OUTPUT"}, "SDFHx1_ASAP7_75t_L": {"SE": "INPUT"}}
pair = {"scan_en": [("PIN", "scan_en"), ("inv_0", "A")], "a": [("inv_0", "Y"), ("inv_1", "A")],
        "b": [("inv_1", "Y"), ("spare_0_flop_0", "SE")]}
single = {"scan_en": [("PIN", "scan_en"), ("inv_0", "A")], "a": [("inv_0", "Y"), ("spare_0_flop_0", "SE")]}


def net_of(nets):
    return {(inst, pin): net for net, pins in nets.items() for inst, pin in pins}


good = check.port_with_inversions("b", pair, net_of(pair), masters, lef_pins)
bad = check.port_with_inversions("a", single, net_of(single), masters, lef_pins)
if good != ("scan_en", 2):
    sys.exit(f"FAIL: an inverter pair from scan_en read as {good}")
if bad[0] != "scan_en" or bad[1] % 2 == 0:
    sys.exit(f"FAIL: a single inverter from scan_en read as {bad}, which the rule would accept")
print("PASS: the spare scan enable rule refuses scan_en through one inverter and takes an inverter pair")
PY
