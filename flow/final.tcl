source flow/common.tcl
source flow/routing.tcl
set ::clock_tree_built 1
load_stage 13_area

# the database and DEF come before any extraction, which drops the router's patches
write_db $flow_dir/final.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
write_verilog -include_pwr_gnd $flow_dir/final_pg.v

# extracted parasitics at the slow corner for the flow's own figures; sign-off extracts its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $flow_dir/final.spef
read_spef $flow_dir/final.spef
report_timing_figures final_extracted
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flow_dir/final_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $flow_dir/final_hold.rpt
puts "final: [llength [get_cells *]] instances"
