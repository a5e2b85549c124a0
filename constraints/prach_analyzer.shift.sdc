# prach_analyzer, scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Test mode takes both resets past their synchronizers, so that the tester drives them straight.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] prach_analyzer.interface.sdc]

# scan_en is timed against each clock for that clock's flops. Its arrival for one clock says nothing of
# the other clock's flops, which the bound between the clocks would otherwise take for a crossing.
set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk_core]
# As above, for the core's arrival at the APB half.
set_false_path -from [get_clocks clk_core] -through [get_ports scan_en] -to [get_clocks pclk]
