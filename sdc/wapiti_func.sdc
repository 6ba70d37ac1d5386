source [file join [file dirname [info script]] wapiti_ports.tcl]

# clocks
create_clock -name clk -period 7.35 [get_ports clk]
create_clock -name afex_clk -period 40.0 [get_ports afex_clk]
create_clock -name afey_clk -period 40.0 [get_ports afey_clk]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# functional mode holds both test pins low, so every stagger group takes
# clk and each receiver takes its own AFE clock
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# the clock multiplexers' unselected arcs have no condition in the library,
# so the delayed stagger clocks and the core clock would also reach the
# groups and the receivers; the arcs that test mode selects are cut here
set_disable_timing -from A1 -to X [get_cells {u_core.u_stagger.g_select*.u_mux.u_mux u_core.u_afex_clock.u_mux u_core.u_afey_clock.u_mux}]

# afe receivers
foreach axis {x y} {
  set afe_clock afe${axis}_clk
  set_input_delay -clock $afe_clock -max 9.0 $afe_data($axis)
  set_input_delay -clock $afe_clock -min 1.0 $afe_data($axis)
  set_input_delay -clock $afe_clock -clock_fall -max 9.0 -add_delay $afe_data($axis)
  set_input_delay -clock $afe_clock -clock_fall -min 1.0 -add_delay $afe_data($axis)
  set_output_delay -clock $afe_clock -max 18.0 $afe_ctrl($axis)
  set_output_delay -clock $afe_clock -min 0.0 $afe_ctrl($axis)
}

# host and display inputs
set_input_delay -clock clk 0.0 $host_inputs

# each pin feeds a two-stage synchronizer, so it is bounded by one core
# period to the first stage, and a hold check means nothing for an edge
# that comes at any time
set_max_delay 7.35 -ignore_clock_latency -from $host_inputs
set_false_path -hold -from $host_inputs

# chip reset
set_input_delay -clock clk 0.0 [get_ports rst_n]

# rst_n asserts asynchronously and is released through a reset
# synchronizer in each domain, so its pin is bounded like the host inputs
# and has no removal check
set_max_delay 7.35 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# spi miso and status outputs
set_output_delay -clock clk 0.0 [get_ports spi_miso]
set_output_delay -clock clk 0.0 $status_outputs

# miso changes three core edges after sclk reaches the first stage, so
# 7.35 ns on the pin, 22.05 ns of edges and 7.6 ns from the register's
# clock to the pin keep it within 37 ns of sclk
set_max_delay 7.6 -ignore_clock_latency -to [get_ports spi_miso]

# irq, bist_done and bist_fail are registered levels that the host or
# tester reads at any time, so each is bounded from the clk pin to its pin
set_max_delay 10.0 -to $status_outputs

# sample fifo pointers
# gray pointers cross through two-stage synchronizers, bounded by one core
# period so that no two bits of a pointer arrive a period apart
set crossing_stages [get_pins {*u_wr_to_rd.u_stage1/D *u_rd_to_wr.u_stage1/D}]
set_max_delay 7.35 -ignore_clock_latency -to $crossing_stages
set_false_path -hold -to $crossing_stages

# sample fifo words
# a word is read only once its write pointer has passed the synchronizer,
# at least one core period after the word settles within this bound
set fifo_words [get_cells *.g_word*.word*]
set_max_delay 7.35 -ignore_clock_latency -from $fifo_words -to [get_clocks clk]
set_false_path -hold -from $fifo_words -to [get_clocks clk]

# frame start and acknowledge toggles
# each toggle crosses through a two-stage synchronizer
set toggle_stages [get_pins {*u_start_sync.u_stage1/D *u_ack_sync.u_stage1/D}]
set_max_delay 7.35 -ignore_clock_latency -to $toggle_stages
set_false_path -hold -to $toggle_stages

# receiver settings
# the hold register is still from the start toggle until its acknowledge
# returns, and the receiver loads it only after the synchronized toggle
set settings [get_cells *.hold_*]
set afe_clocks [get_clocks {afex_clk afey_clk}]
set_max_delay 7.35 -ignore_clock_latency -from $settings -to $afe_clocks
set_false_path -hold -from $settings -to $afe_clocks

# receiver soft reset
# srst asserts the receiver's reset synchronizer asynchronously, and the
# release is synchronized to the AFE clock
set soft_resets [get_cells *.srst*]
set_max_delay 7.35 -ignore_clock_latency -from $soft_resets -to $afe_clocks
set_false_path -hold -from $soft_resets -to $afe_clocks

# receiver reset status
# the AFE domain's reset crosses to clk through a two-stage synchronizer
set status_stages [get_pins *u_afe*_running.u_stage1/D]
set_max_delay 7.35 -ignore_clock_latency -to $status_stages
set_false_path -hold -to $status_stages

# scan chains
# scan_en is low, so no flop takes its scan input. Chains join core flops
# with those of an AFE domain, so each hop keeps the one-period bound of a
# crossing and leaves its hold to the test modes. Before scan replacement
# the netlist has no scan inputs.
set scan_inputs [get_pins -quiet -of_objects [all_registers -edge_triggered] -filter "name == SCD"]
if {[llength $scan_inputs]} {
  set_max_delay 7.35 -ignore_clock_latency -to $scan_inputs
  set_false_path -hold -to $scan_inputs
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
