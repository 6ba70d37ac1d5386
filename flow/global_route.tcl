source flow/common.tcl
source flow/routing.tcl
set ::clock_tree_built 1
load_corners $flow_dir/11_cts.odb

set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
set_dont_use $dont_use
foreach port [concat [all_inputs] [all_outputs]] {
  set_dont_touch [get_nets [get_name $port]]
}
set_dont_touch [get_cells $stagger_instances]

# fewer tracks on the lower layers spread the demand, so the detailed router has less to repair on Metal2
dict for {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# the incremental routes write their congestion to the file named in the stage's first route (closing_10 and the
# trials had no file of their own names, and the first name held the last route's gcells), so each route's file
# is renamed as soon as it ends
set congestion_routes {first repair final}
file delete -force $flow_dir/12_grt_congestion.rpt {*}[lmap route $congestion_routes {string cat $flow_dir/12_grt_congestion_ $route .rpt}]
proc keep_congestion_report {route} {
  global flow_dir
  if {[file exists $flow_dir/12_grt_congestion.rpt]} {
    file rename -force $flow_dir/12_grt_congestion.rpt $flow_dir/12_grt_congestion_$route.rpt
  }
}
global_route -congestion_report_file $flow_dir/12_grt_congestion.rpt -congestion_iterations 50 -verbose -allow_congestion
keep_congestion_report first
estimate_parasitics -global_routing
report_timing_figures 12_grt_routed

report_checks -path_delay min -format full_clock_expanded -digits 3 > $flow_dir/12_grt_routed_hold.rpt
report_checks -path_delay max -format full_clock_expanded -digits 3 > $flow_dir/12_grt_routed_setup.rpt

# drive repair on the routed lengths, which see the detours round the memories that placement does not
# (the memories' output and BIST nets routed at up to four times their placement estimate); margins of 20%
# on slew and capacitance took the repair from 4 to 21 minutes, so what detailed routing adds is left to the
# ECO stage
# the resizer cannot buffer ahead of a dont_touch pin and stops with an error when it tries, so the
# stagger cells' input nets are held for the repair, and released for the antenna diodes
set stagger_nets [get_nets -of_objects [get_pins -of_objects [get_cells $stagger_instances] -filter "direction == input"]]
set_dont_touch $stagger_nets
set block [ord::get_db_block]
set before_repair [dict create]
foreach inst [$block getInsts] {
  dict set before_repair [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
drive_repair
report_timing_figures 12_grt_drive
# the cells that the repair neither added nor resized stay where they are while the new ones are legalized: the
# channel between the AMP macros was 93% full after the tree in closing_10, and a free legalization made room
# there by moving 231 cells up to 188 um across the macros, whose nets the incremental route then could not
# place (340 congested gcells, WNS -7.238 ns); with the rest locked, 34 gcells and -1.116 ns (trial grt_lock)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before_repair $name]} continue
  lassign [dict get $before_repair $name] master status
  if {$master eq [[$inst getMaster] getName] && $status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "locked [llength $locked] cells for the legalization after repair"

# setup repair here gave WNS -0.41 ns before legalization and -4.20 ns after, where cells were pushed along
# the full west strip, and with the unchanged cells locked the incremental route ran over 40 minutes without
# converging, so setup is left to the tree stage and the ECO stage's sizing
unset_dont_touch $stagger_nets

global_route -start_incremental
join_regions
detailed_placement -max_displacement {800 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
keep_congestion_report repair
estimate_parasitics -global_routing
report_timing_figures 12_grt_repair

# antennas by the technology LEF's rules, with diodes and a reroute of the nets they join
lift_regions
# the diodes likewise go into free sites, with every placed cell locked
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "locked [llength $locked] cells for the antenna repair"
# congestion is allowed in the repair's own routes of the diode nets as in the flow's routes: without it, where the
# route after drive repair left congested gcells (34 at the ends of the channel between the AMP macros on
# closing_10's tree database), the repair's route took the non-default rule off one clock net after another and
# had not ended after 40 minutes (trial grt_lock); with it the stage ended in 9 minutes at 4 threads with 43
# congested gcells at those channel ends and 6 nets left for the detailed route's antenna passes (trial grt_antenna)
repair_antennas -ratio_margin $antenna_ratio_margin -iterations 5 -allow_congestion

# the regions come back with their members, which stayed locked in place, and legalization places the diodes
global_route -start_incremental
restore_regions
detailed_placement -max_displacement {800 600}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion
keep_congestion_report final
global_connect
check_placement -verbose
puts "antenna: [check_antennas] nets over the limit after repair"

# overflow left by each route, for the record; the reset trees and the tree's new buffers leave a few overflowed
# gcells at the ends of the AMP channels, which the incremental routes stop on unless congestion is allowed, and
# detailed routing and the sign-off's routing check judge what is left; a route without a report is printed as
# such, never as a zero
foreach route $congestion_routes {
  set file $flow_dir/12_grt_congestion_$route.rpt
  set count "no report"
  if {[file exists $file]} {
    set count [regexp -all -line {^violation type} [read [set channel [open $file]]]]
    close $channel
  }
  puts "overflow: $count congested places after the $route route"
}

write_guides $flow_dir/12_grt.guide
estimate_parasitics -global_routing
report_timing_figures 12_grt
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $flow_dir/12_grt_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 3 > $flow_dir/12_grt_hold.rpt
check_clock_pins 12_grt
save_stage 12_grt
