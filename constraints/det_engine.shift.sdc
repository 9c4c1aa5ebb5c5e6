# =============================================================================
# det_engine.shift.sdc
# Scan-shift constraints of the engine partition
# =============================================================================

# -----------------------------------------------------------------------------
# Clock
# -----------------------------------------------------------------------------
create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift: every scan flop takes its scan input. The engine has no
# test_mode port, so scan_en alone sets the mode. It is held on the scan
# flops' SE pins and not on the port, because OpenSTA passes no rising edge
# through a clock gate whose SE is held at 1, which would leave every flop
# behind a gate unclocked. The gates take scan_en as a timed input. A
# netlist before scan insertion has no scan flop to hold.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
# The top's timing view is written with timing_view set to 1, which leaves
# these out, because write_timing_model would count the driver into every arc.
if {![info exists ::timing_view] || !$::timing_view} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
    set_load 5 [all_outputs]
}

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAMs have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram7_64x28 */fakeregfile_64x64}]

# -----------------------------------------------------------------------------
# clk interfaces
# -----------------------------------------------------------------------------
# The functional budgets stand in shift too.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Lanes, levels and busy, west edge
set west_inputs [get_ports {lane_valid lane_data[*] lane_last levels[*]}]
set_input_delay  {*}$clk_outside -max 700 $west_inputs
set_input_delay  {*}$clk_outside -min 0   $west_inputs
set_output_delay {*}$clk_outside -max 700 [get_ports busy]
set_output_delay {*}$clk_outside -min 0   [get_ports busy]

# LLR words and room, east edge
set east_outputs [get_ports {out_valid out_position[*] out_window out_last out_data[*]}]
set_input_delay  {*}$clk_outside -max 700 [get_ports llr_room]
set_input_delay  {*}$clk_outside -min 0   [get_ports llr_room]
set_output_delay {*}$clk_outside -max 700 $east_outputs
set_output_delay {*}$clk_outside -min 0   $east_outputs

# Reset and scan enable, south edge. The scan enable's delay stands for the
# budget that the top gives it.
set_input_delay  {*}$clk_outside -max 400 [get_ports {rst_n scan_en}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {rst_n scan_en}]

# Scan chains, south edge
set_input_delay  {*}$clk_outside -max 700 [get_ports {scan_in[*]}]
set_input_delay  {*}$clk_outside -min 0   [get_ports {scan_in[*]}]
set_output_delay {*}$clk_outside -max 700 [get_ports {scan_out[*]}]
set_output_delay {*}$clk_outside -min 0   [get_ports {scan_out[*]}]
