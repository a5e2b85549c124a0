#!/bin/sh
# The gate enable report must fail when an SRAM's clock pin is moved from its clock gate's output to the
# gate's own clock, so that a layout with an ungated SRAM is never reported as gated.
# Usage: LAYOUT="..." tests/gate_enable_paths_bypassed_gate.sh DATABASE SPEF TECH_DIR
set -u
database=$1
spef=$2
tech_dir=$3

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# the first SRAM's clock pin on its gate's input net
cat > "$work/bypass.tcl" <<TCL
read_db $database
set block [ord::get_db_block]
foreach inst [\$block getInsts] {
  if {[[\$inst getMaster] isBlock]} {
    set pin [\$inst findITerm clk]
    foreach iterm [[\$pin getNet] getITerms] {
      if {[\$iterm isOutputSignal]} {
        set gate [\$iterm getInst]
      }
    }
    set clock [[\$gate findITerm CLK] getNet]
    \$pin disconnect
    \$pin connect \$clock
    puts "bypassed [\$gate getName] for [\$inst getName]"
    break
  }
}
write_db $work/bypassed.odb
TCL
$LAYOUT "$work/bypass.tcl" > "$work/bypass.log" 2>&1 || { echo "FAIL: could not bypass a gate"; tail -5 "$work/bypass.log"; exit 1; }
grep -q "^bypassed" "$work/bypass.log" || { echo "FAIL: no gate was bypassed"; exit 1; }

if env TECH_DIR="$tech_dir" SDC_DIR=constraints MODE=func CORNER=SS DATABASE="$work/bypassed.odb" \
    PARASITICS="$spef" OUT="$work/paths.txt" $LAYOUT checks/gate_enable_paths.tcl > "$work/check.log" 2>&1; then
    echo "FAIL: the report passed with an SRAM clocked past its gate"
    exit 1
fi
if ! grep -q "not a clock gate" "$work/check.log"; then
    echo "FAIL: the report failed for another reason"
    tail -5 "$work/check.log"
    exit 1
fi
echo "PASS: the gate enable report refuses an SRAM clocked past its gate"
