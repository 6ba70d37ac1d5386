source flow/common.tcl
load_stage 7_pdn

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use
# timing-driven mode stopped in its buffering (RSZ-2008 on a max_cap buffer), so timing repair waits
# for the detailed placement stage
global_placement -density $place_density -routability_driven

report_timing_figures 8_global_place
write_def $flow_dir/8_global_place.def
save_stage 8_global_place
