# =============================================================================
# det_top.shift.sdc
# Scan-shift constraints of the detector top level
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------
create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]

set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------
# Scan shift: the tester holds test mode on for the whole test.
set_case_analysis 1 [get_ports test_mode]
# Scan shift: every scan flop takes its scan input. scan_en is held on the
# scan flops' SE pins and not on the port, because OpenSTA passes no rising
# edge through a clock gate whose SE is held at 1, which would leave every
# flop behind a gate unclocked. The gates take scan_en as a timed input.
# A netlist before scan insertion has no scan flop to hold.
set scan_enables [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ SDFH*"] -filter "lib_pin_name == SE"]
if {[llength $scan_enables]} {
    set_case_analysis 1 $scan_enables
}
# Scan shift: the tester holds the detector reset released while the chains
# shift. In test mode rst_n passes the synchronizers and gates smp_ready and
# llr_valid and llr_data, and a port-to-port path cannot fit in the two half
# periods that the ports get outside.
set_case_analysis 1 [get_ports rst_n]

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5  [all_outputs]
set_load 10 [get_ports {llr_valid llr_data[*]}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The engine's timing view gives each output one clock-to-output arc, the
# late one, for both analyses. Flat timing of run G7 found the early arrival
# at the first top load 11 to 21 ps earlier at FF and 15 to 30 ps at SS,
# 0.884 and 0.903 of the view's at the worst output. The view's early arcs
# are derated to 0.84 (0.95 x 0.884) so that hold across the boundary is
# timed no later than flat. Flat timing has no such cell, and an empty list
# would derate every cell.
set engine_timing_views [get_lib_cells -quiet */det_engine]
if {[llength $engine_timing_views]} {
    set_timing_derate -early -cell_delay 0.84 $engine_timing_views
}

# The reorder banks have a typical view only, so they carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_64x21]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram7_64x21]

# -----------------------------------------------------------------------------
# clk interfaces
# -----------------------------------------------------------------------------
# Port delays count from the registers' mean clock arrival once the tree is
# built, so the flow sources this file again after clock tree synthesis.
# Every port has half the shift period outside.
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]

# Sample port, west edge
set_input_delay  {*}$clk_outside -max 5000 [get_ports {smp_valid smp_data[*]}]
set_input_delay  {*}$clk_outside -min 0    [get_ports {smp_valid smp_data[*]}]
set_output_delay {*}$clk_outside -max 5000 [get_ports smp_ready]
set_output_delay {*}$clk_outside -min 0    [get_ports smp_ready]

# LLR port, east edge
set_input_delay  {*}$clk_outside -max 5000 [get_ports llr_ready]
set_input_delay  {*}$clk_outside -min 0    [get_ports llr_ready]
set_output_delay {*}$clk_outside -max 5000 [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$clk_outside -min 0    [get_ports {llr_valid llr_data[*]}]

# Scan chains 0 to 18
set clk_scan_in  [get_ports {scan_in[18:0]}]
set clk_scan_out [get_ports {scan_out[18:0]}]
set_input_delay  {*}$clk_outside -max 5000 $clk_scan_in
set_input_delay  {*}$clk_outside -min 0    $clk_scan_in
set_output_delay {*}$clk_outside -max 5000 $clk_scan_out
set_output_delay {*}$clk_outside -min 0    $clk_scan_out

# Scan enable, into the clock gates and the engines
set_input_delay  {*}$clk_outside -max 5000 [get_ports scan_en]
set_input_delay  {*}$clk_outside -min 0    [get_ports scan_en]

# -----------------------------------------------------------------------------
# hclk interfaces
# -----------------------------------------------------------------------------
set hclk_outside [at_mean_arrival hclk]

# AHB-Lite slave, south edge
set ahb_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set_input_delay  {*}$hclk_outside -max 5000 $ahb_inputs
set_input_delay  {*}$hclk_outside -min 0    $ahb_inputs
set_output_delay {*}$hclk_outside -max 5000 $ahb_outputs
set_output_delay {*}$hclk_outside -min 0    $ahb_outputs

# Scan chain 19
set_input_delay  {*}$hclk_outside -max 5000 [get_ports {scan_in[19]}]
set_input_delay  {*}$hclk_outside -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$hclk_outside -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$hclk_outside -min 0    [get_ports {scan_out[19]}]

# -----------------------------------------------------------------------------
# Detector reset
# -----------------------------------------------------------------------------
# rst_n is held by case analysis above and gets half a period outside like
# any other input.
set_input_delay  {*}$clk_outside -max 5000 [get_ports rst_n]
set_input_delay  {*}$clk_outside -min 0    [get_ports rst_n]

# -----------------------------------------------------------------------------
# Crossings between clk and hclk
# -----------------------------------------------------------------------------
# The chains never cross between clk and hclk, but paths through flops that
# are not on a chain can. Bound them to one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# Same bound towards hclk.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
# The clocks are asynchronous, so a hold check between them means nothing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
