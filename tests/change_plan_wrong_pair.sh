#!/bin/sh
# The plan's own check of the changed netlist passes the planned gates and fails them with the count's full state
# taken from bits 0 to 13 alone (a pair that is also 1 at 0x3FFF).
# Usage: tests/change_plan_wrong_pair.sh [START_DEF] [TECH_TCL]
set -u
start=${1:-build/pnr/final.def}
tech=${2:-build/tech/technology.tcl}
if [ ! -f "$start" ] || [ ! -f "$tech" ]; then
    echo "FAIL: no layout $start or technology set-up $tech (make layout)"
    exit 1
fi

python3 - "$start" "$tech" <<'SCRIPT'
import sys
sys.dont_write_bytecode = True
sys.path.insert(0, "eco")
import plan

start, tech = sys.argv[1:]
library = plan.read_liberty(plan.technology_libraries(tech))
components, nets, layers = plan.read_layout(start)
netlist = plan.Netlist(components, nets, library)
groups = plan.spare_groups(netlist)
found = plan.plan_dropped(netlist, layers)
names, texts = ("eco_dropped_not_full", "eco_dropped_enable"), ("not full", "enable = {tap} AND not full")
check = lambda rewired, gates: plan.check_dropped(rewired, found, gates)
plan.gate_net(netlist, groups, set(), "DROPPED", found["pair"], found["tap"], names, texts, check)

# the AND of bits 0 to 13 in place of the carry into bit 15
carry = found["pair"][0]
driver = netlist.driver[carry][0]
count, simulate = found["count"], found["simulation"]
lower = [net for net in netlist.pins[driver].values()
         if net != carry and (simulate(net) == ((count & 0x3FFF) == 0x3FFF)).all()]
if len(lower) != 1:
    print(f"FAIL: the carry's driver {driver} has no single input from the lower bits: {lower}")
    sys.exit(1)
try:
    plan.gate_net(netlist, groups, set(), "DROPPED", (lower[0], found["pair"][1]), found["tap"], names, texts, check)
except plan.PlanError as error:
    print(f"plan: {error}")
    print(f"PASS: the plan's check refuses {lower[0]} in place of {carry}")
    sys.exit(0)
print(f"FAIL: the plan's check passed {lower[0]} in place of {carry}")
sys.exit(1)
SCRIPT
