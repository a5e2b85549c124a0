# prach_analyzer, scan shift mode (ps, fF)

# clocks
source [file join [file dirname [info script]] prach_analyzer.grade.sdc]
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 -clock_path [all_clocks]

# Test mode takes both resets past their synchronizers, so that the tester drives them straight.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] prach_analyzer.interface.sdc]

# scan_en is launched against clk_core only. Its path to the pclk flops' scan enables crosses to the other
# clock, so it gets its own bound of one shift period in place of the 1 ns bound between the clocks.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks pclk]
