# Worst setup and hold slack of the hand-off views at one corner and mode, as a top-level timer reads them

foreach file $::env(LIBERTY) {
  read_liberty $file
}
read_verilog $::env(NETLIST)
link_design prach_analyzer
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# recovery, removal and clock-gating checks count, as at sign-off
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

set_cmd_units -time ns
set out [open $::env(OUT) w]
puts $out "setup [format %.6f [worst_slack -max]]"
puts $out "hold [format %.6f [worst_slack -min]]"
close $out
