# prach_analyzer, function mode (ps, fF)

# clocks
source [file join [file dirname [info script]] prach_analyzer.grade.sdc]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
set_max_transition 100 -clock_path [all_clocks]

# Scan is off in function: the shift mode times the chains and the test enables of the clock gates.
set_case_analysis 0 [get_ports test_mode]
# Scan is off in function, see test_mode above.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] prach_analyzer.interface.sdc]

# The chains carry data only in shift mode, which times them at 100 MHz; with scan_en at 0 here nothing
# that enters at scan_in is captured, and scan_out shows a chain's last flop.
set_false_path -from [get_ports scan_in*]
# Scan outputs matter in shift mode only, as for scan_in above.
set_false_path -to [get_ports scan_out*]
