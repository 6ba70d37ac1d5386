source [file join [file dirname [info script]] wapiti_ports.tcl]

# clocks
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# capture holds test_mode high and scan_en low, so every group and both
# receivers take clk on one edge
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# capture clocks every group on the plain clock, while the receivers take
# their group clocks, so the stagger delays and the held AFE clock pins
# are cut from the multiplexers
set_disable_timing -from A1 -to X [get_cells u_core.u_stagger.g_select*.u_mux.u_mux]
set_disable_timing -from A0 -to X [get_cells {u_core.u_afex_clock.u_mux u_core.u_afey_clock.u_mux}]

# the receivers run on group clocks in test mode, and the tester holds the
# AFE clock pins low
set_case_analysis 0 [get_ports {afex_clk afey_clk}]

# tester ports
# inputs change early enough for the falling-edge AFE capture flops, and
# test mode bypasses the reset synchronizers, so rst_n is timed as data
set capture_inputs [concat $tester_inputs [get_ports rst_n]]
set_input_delay -clock clk -min 5.0 $capture_inputs
set_input_delay -clock clk -max 10.0 $capture_inputs
set_output_delay -clock clk -min 0.0 [all_outputs]
set_output_delay -clock clk -max 5.0 [all_outputs]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
