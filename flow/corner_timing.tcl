source flow/common.tcl
set stage $::env(CHECK_STAGE)
set corner $::env(CORNER)

# one corner's views in a session of its own, so that no other corner's figure mixes in
foreach lib [set ${corner}_libs] {
  read_liberty $lib
}
read_db $flow_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $rc_script
set_derates

estimate_parasitics -placement
report_timing_figures ${stage}_$corner
report_checks -path_delay min -format full_clock_expanded -digits 3 > $flow_dir/${stage}_${corner}_hold.rpt
set misses [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
puts "timing ${stage}_$corner: [llength $misses] endpoints miss hold"
set channel [open $flow_dir/${stage}_${corner}_hold_endpoints.rpt w]
foreach path $misses {
  puts $channel [format "%.3f %s %s" [get_property $path slack] [get_full_name [get_property $path endpoint]] \
    [get_full_name [get_property $path startpoint]]]
}
close $channel

# clock advance of each macro over the flops that launch into it and capture from it
proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
set channel [open $flow_dir/${stage}_${corner}_advance.rpt w]
puts $channel "macro clock_ns launch_flops launch_mean_ns capture_flops capture_mean_ns advance_ns"
foreach macro [get_cells -hierarchical -filter "ref_name =~ $macro_pattern"] {
  set clocks [get_pins -of_objects $macro -filter "is_register_clock == 1"]
  set macro_clock [mean [lmap pin $clocks {get_property $pin arrival_max_rise}]]
  set inputs [get_pins -of_objects $macro -filter "direction == input && is_register_clock == 0"]
  set launch {}
  foreach pin [get_fanin -to $inputs -startpoints_only -flat] {
    if {[get_property $pin is_register_clock]} {
      lappend launch [get_property $pin arrival_max_rise]
    }
  }
  set capture {}
  foreach pin [get_fanout -from [get_pins -of_objects $macro -filter "direction == output"] -endpoints_only -flat] {
    set flop_clock [get_pins -of_objects [get_cells -of_objects $pin] -filter "is_register_clock == 1"]
    if {[llength $flop_clock] == 1} {
      lappend capture [get_property $flop_clock arrival_max_rise]
    }
  }
  set advance [expr {[mean [concat $launch $capture]] - $macro_clock}]
  set line [format "%s %.3f %d %.3f %d %.3f %.3f" [get_full_name $macro] $macro_clock \
    [llength $launch] [mean $launch] [llength $capture] [mean $capture] $advance]
  puts $channel $line
  puts "advance ${stage}_$corner: $line"
}
close $channel
