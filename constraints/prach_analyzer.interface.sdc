# prach_analyzer ports, crossings and derates, common to both modes (ps, fF)

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# stream, west
set core_outside [at_mean_arrival clk_core]
set stream_in [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tlast s_axis_tvalid}]
set_input_delay {*}$core_outside -max 400 $stream_in
set_input_delay {*}$core_outside -min 0 $stream_in
set_output_delay {*}$core_outside -max 400 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0 [get_ports s_axis_tready]

# records, east
set_output_delay {*}$core_outside -max 450 [get_ports rec_*]
set_output_delay {*}$core_outside -min 0 [get_ports rec_*]

# APB, north
set apb_outside [at_mean_arrival pclk]
set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb* apb_pprot*}]
set apb_out [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max 4500 $apb_in
set_input_delay {*}$apb_outside -min 0 $apb_in
set_output_delay {*}$apb_outside -max 4500 $apb_out
set_output_delay {*}$apb_outside -min 0 $apb_out

# Resets, each against the ideal edge of the clock that it resets. Their maximum delays below ignore clock
# latency, which also takes the tree's mean arrival off the outputs' budgets, so the reset pins count from
# the same ideal edge. The core reset's generator gets 100 ps outside the block and the APB reset the APB
# inputs' 4.5 ns (specification, Resets).
set_input_delay -clock clk_core -max 100 [get_ports core_rst_n]
set_input_delay -clock clk_core -min 0 [get_ports core_rst_n]
set_input_delay -clock pclk -max 4500 [get_ports presetn]
set_input_delay -clock pclk -min 0 [get_ports presetn]

# planned clock arrivals, before the tree is built (SS)
if {[info exists ::clock_tree_built] && !$::clock_tree_built} {
  set_clock_latency 280 [get_clocks clk_core]
  set_clock_latency 75 [get_clocks pclk]
  # Each SRAM is clocked about 75 ps ahead of its flops.
  set_clock_latency 205 [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "name == clk"]
  # Each clock gate sits above its registers' subtree, about 100 ps ahead of them: its enable is captured
  # that much earlier (gates at 128 to 221 ps, mean 178 ps, against the registers' 281 ps at SS on release
  # 1.5's fifth layout). A latency on a pin reaches the clock network below it, so the registers behind a
  # gate are given the clock's own latency again.
  set_clock_latency -clock clk_core 180 \
    [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "name == CLK"]
  set_clock_latency -clock clk_core 280 \
    [get_pins -of_objects [get_cells -filter "ref_name =~ *DFF* || ref_name =~ SDF*"] -filter "name == CLK"]
  # What the ideal clocks hide from setup: the tree's skew between the launching and capturing registers
  # (the tree is built to 30 ps at SS) and the 5% derates on the clock paths that the two do not share (the
  # tree shares its root and first level, about 65 of 270 ps, so about 0.05 x 2 x 205 = 20 ps), 50 ps on
  # top of the 30 ps of uncertainty; and the clock pins' slew (37 ps at SS on average), which the registers'
  # clock to output and setup times follow.
  set_clock_uncertainty -setup 80 [get_clocks clk_core]
  set_clock_transition 37 [get_clocks clk_core]
  # Hold repair after the tree pads the stream inputs, whose minimum delay is 0 against the mean arrival, by
  # 100 to 220 ps at SS. Placement counts 150 ps of it as input delay.
  set_input_delay -clock clk_core -max 550 $stream_in
}

# scan ports: chains 0 to 6 on clk_core, chain 7 on pclk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 4000 [concat $core_scan_in [get_ports scan_en]]
set_input_delay {*}$core_outside -min 0 [concat $core_scan_in [get_ports scan_en]]
set_output_delay {*}$core_outside -max 4000 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out

set_input_delay {*}$apb_outside -max 4000 [get_ports {scan_in[7]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$apb_outside -max 4000 [get_ports {scan_out[7]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[7]}]

# The resets are asynchronous at the pins. Assertion must reach every flop that it clears within one cycle of
# the clock that it resets (one core cycle of the grade), and the port gates behind the first synchronizer
# pair within that cycle less the outside budgets of the reset and the port; release is synchronized inside,
# so hold does not apply.
# The port gates' paths run through the synchronizer's clear arc, which the timer leaves out unless
# sta_preset_clear_arcs_enabled is set: the layout stages and checks/reset_arcs set it.
set_max_delay $core_period -ignore_clock_latency -from [get_ports core_rst_n]
# APB reset, bounded by one pclk cycle as above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports presetn]
# Release of both resets is synchronized by reset_sync, see the maximum delays above.
set_false_path -hold -from [get_ports {core_rst_n presetn}]

# Every signal between pclk and clk_core passes a two-flop synchronizer or is held stable by a four-phase
# handshake through one. The bound keeps the bits of a word within one core cycle of each other.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
# Core to APB half, bounded as above.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
# Hold between the clocks is meaningless for the handshake above.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
# Hold between the clocks, as above.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAMs have a typical view only, so they get 10% in place of 5%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
# Typical view only, as above.
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
