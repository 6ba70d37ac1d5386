source flow/common.tcl
read_views 0
read_db $::env(CTS_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_derates

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
# fewer tracks on the lower layers spread the demand, so the detailed router has less to repair on Metal2
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_report_file $flow_dir/12_grt_congestion.rpt -congestion_iterations 50 -verbose -allow_congestion

# the guides give the figures over the memory rows and the picture
write_guides $flow_dir/12_grt.guide

estimate_parasitics -global_routing
report_timing_figures 12_grt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flow_dir/12_grt_setup.rpt
save_stage 12_grt
