source flow/common.tcl
source flow/routing.tcl

set area_dir $flow_dir/13_area
file mkdir $area_dir
set area_modes {func shift capture}
set area_corners {slow fast}
# a region's synthesized cells are brought this far under the floorplan check's bound, so that the check's
# rounding and the router's pin access leave it passing
set area_guard 0.0005
# a cell is made smaller only with this much setup room through it in every view, and this much hold room at
# the drivers of its inputs, which the smaller input load makes a little faster
set setup_room 0.5
set hold_room 0.08
# and its output edge at the slow corner stays under this, well inside the repair target of 0.8 ns
set slew_bar 0.6

# the synthesized cell area of each region and its bound, in um2
proc region_areas {} {
  global core_instance utilization utilization_tolerance area_guard
  set block [ord::get_db_block]
  set scale [expr {double([$block getDbUnitsPerMicron]) ** 2}]
  set areas [dict create]
  foreach region [$block getRegions] {
    set box_area 0.0
    foreach box [$region getBoundaries] {
      set box_area [expr {$box_area + double([$box getDX]) * [$box getDY] / $scale}]
    }
    set cells 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[string match $core_instance.* [$inst getName]]} {
          set master [$inst getMaster]
          set cells [expr {$cells + double([$master getWidth]) * [$master getHeight] / $scale}]
        }
      }
    }
    dict set areas [$region getName] [list $cells [expr {($utilization + $utilization_tolerance - $area_guard) * $box_area}] $box_area]
  }
  return $areas
}

# combinational synthesized cells of the regions over their bound, with the next smaller size of their kind
proc smaller_cells {} {
  global core_instance dont_use
  set candidates {}
  dict for {name entry} [region_areas] {
    lassign $entry cells bound
    if {$cells <= $bound} {
      continue
    }
    set region [[ord::get_db_block] findRegion $name]
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        set master [$inst getMaster]
        if {![string match $core_instance.* [$inst getName]] || [$inst isDoNotTouch] || [$master isSequential] ||
            ![regexp {^(sg13g2_\w+?)_(\d+)$} [$master getName] -> base size] || [regexp {slgcp|dlygate|IOPad} $base]} {
          continue
        }
        set next {}
        foreach cell [get_lib_cells */${base}_*] {
          if {[regexp {_(\d+)$} [get_name $cell] -> other] && $other < $size && [lsearch -glob $dont_use [get_name $cell]] < 0 &&
              ($next eq "" || $other > [lindex $next 0])} {
            set next [list $other [get_name $cell]]
          }
        }
        if {$next ne ""} {
          lappend candidates [list [$inst getName] [lindex $next 1] $name]
        }
      }
    }
  }
  return $candidates
}

# room views and, once the sizes are picked, their check: one mode at one corner a session, as the sign-off
# times them
if {[info exists ::env(AREA_STEP)] && $::env(AREA_STEP) ne "pick"} {
  lassign $::env(AREA_STEP) step mode corner
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $flow_dir/13_eco.odb
  set ::clock_tree_built 1
  read_sdc sdc/wapiti_$mode.sdc
  set_derates
  read_spef $area_dir/eco_[expr {$corner eq "slow" ? "max" : "min"}].spef
  if {$step eq "check"} {
    set setup [sta::worst_slack_cmd max]
    set hold [sta::worst_slack_cmd min]
    set channel [open $area_dir/sizes.txt]
    foreach line [split [string trim [read $channel]] \n] {
      replace_cell [get_cells [lindex $line 0]] [lindex $line 1]
    }
    close $channel
    set channel [open $area_dir/check_${mode}_$corner.txt w]
    puts $channel [list $mode $corner [expr {$setup * 1e9}] [expr {[sta::worst_slack_cmd max] * 1e9}] \
      [expr {$hold * 1e9}] [expr {[sta::worst_slack_cmd min] * 1e9}]]
    close $channel
    exit
  }
  set channel [open $area_dir/room_${mode}_$corner.txt w]
  foreach candidate [smaller_cells] {
    set inst [get_cells [lindex $candidate 0]]
    set setup 1e9
    set hold 1e9
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] eq "output"} {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set setup [expr {min($setup, $slack)}]
        }
        continue
      }
      foreach driver [sta::net_driver_pins [get_nets -of_objects $pin]] {
        set slack [get_property $driver slack_min]
        if {[string is double -strict $slack]} {
          set hold [expr {min($hold, $slack)}]
        }
      }
    }
    puts $channel [list [lindex $candidate 0] $setup $hold]
  }
  close $channel
  exit
}

# the sizes, one at a time at the slow corner in func, each kept only while its edge and its setup room hold
if {[info exists ::env(AREA_STEP)]} {
  foreach lib $slow_libs {
    read_liberty $lib
  }
  read_db $flow_dir/13_eco.odb
  set ::clock_tree_built 1
  read_sdc sdc/wapiti_func.sdc
  set_derates
  read_spef $area_dir/eco_max.spef
  set room [dict create]
  foreach mode $area_modes {
    foreach corner $area_corners {
      set channel [open $area_dir/room_${mode}_$corner.txt]
      while {[gets $channel line] >= 0} {
        lassign $line name setup hold
        lassign [expr {[dict exists $room $name] ? [dict get $room $name] : {1e9 1e9}}] least_setup least_hold
        dict set room $name [list [expr {min($least_setup, $setup)}] [expr {min($least_hold, $hold)}]]
      }
      close $channel
    }
  }

  set areas [region_areas]
  set scale [expr {double([[ord::get_db_block] getDbUnitsPerMicron]) ** 2}]
  set ranked {}
  foreach candidate [smaller_cells] {
    lassign $candidate name cell region
    if {![dict exists $room $name]} {
      fail "$name has no room in some view"
    }
    lassign [dict get $room $name] setup hold
    if {$setup < $setup_room || $hold < $hold_room} {
      continue
    }
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set smaller [[ord::get_db] findMaster $cell]
    set gain [expr {(double([$master getWidth]) - [$smaller getWidth]) * [$master getHeight] / $scale}]
    lappend ranked [list $name $cell $region $gain [$master getName]]
  }
  set ranked [lsort -real -decreasing -index 3 $ranked]

  set channel [open $area_dir/sizes.txt w]
  set refused 0
  set kept 0
  foreach entry $ranked {
    lassign $entry name cell region gain old
    lassign [dict get $areas $region] cells bound box_area
    if {$cells <= $bound} {
      continue
    }
    set inst [get_cells $name]
    replace_cell $inst $cell
    set keep 1
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {[get_property $pin slew_max] > $slew_bar || ([string is double -strict $slack] && $slack < $setup_room)} {
        set keep 0
      }
    }
    if {!$keep} {
      replace_cell $inst $old
      incr refused
      continue
    }
    dict set areas $region [list [expr {$cells - $gain}] $bound $box_area]
    incr kept
    puts $channel [list $name $cell $old]
  }
  close $channel
  puts [format "area: %d candidates with room, %d sizes kept, %d kept back by their edge or setup room" \
    [llength $ranked] $kept $refused]
  dict for {name entry} $areas {
    lassign $entry cells bound box_area
    if {$cells > $bound} {
      fail [format "region %s stays at %.3f%% of its area after every size with room" $name [expr {100 * $cells / $box_area}]]
    }
  }
  exit
}

# main session: extraction, the room views, the pick and its check on the ECO stage's database
proc view_sessions {step} {
  global area_modes area_corners area_dir
  set running {}
  foreach mode $area_modes {
    foreach corner $area_corners {
      set ::env(AREA_STEP) [list $step $mode $corner]
      lappend running [open "|openroad -exit -no_init -threads 1 flow/area_eco.tcl >& $area_dir/${step}_${mode}_$corner.log" w]
    }
  }
  foreach channel $running {
    if {[catch {close $channel} message]} {
      fail "a $step view stopped ($message), see the logs in $area_dir"
    }
  }
  unset ::env(AREA_STEP)
}

set ::clock_tree_built 1
load_stage 13_eco
set before [region_areas]
set over 0
dict for {name entry} $before {
  lassign $entry cells bound box_area
  puts [format "area: region %s at %.3f%% of its area in synthesized cells before" $name [expr {100 * $cells / $box_area}]]
  if {$cells > $bound} {
    incr over
  }
}

if {$over > 0} {
  set ::env(ECO_STEP) extract
  set ::env(ECO_ODB) $flow_dir/13_eco.odb
  set ::env(ECO_SPEF) $area_dir/eco.spef
  if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl >& $area_dir/extract.log} message]} {
    fail "extraction stopped ($message), see $area_dir/extract.log"
  }
  unset ::env(ECO_STEP)

  view_sessions room
  set ::env(AREA_STEP) pick
  if {[catch {exec openroad -exit -no_init -threads 1 flow/area_eco.tcl >& $area_dir/pick.log} message]} {
    fail "the size pick stopped ($message), see $area_dir/pick.log"
  }
  unset ::env(AREA_STEP)
  set channel [open $area_dir/pick.log]
  foreach line [split [read $channel] \n] {
    if {[string match area:* $line]} {
      puts $line
    }
  }
  close $channel

  # no view may lose setup slack below the room or hold slack below the margin that the ECO stage repairs to
  view_sessions check
  foreach mode $area_modes {
    foreach corner $area_corners {
      set channel [open $area_dir/check_${mode}_$corner.txt]
      lassign [read $channel] - - setup setup_after hold hold_after
      close $channel
      puts [format "area: %s %s worst setup %.3f -> %.3f ns, worst hold %.3f -> %.3f ns" $mode $corner $setup $setup_after $hold $hold_after]
      if {($setup_after < $setup - 0.001 && $setup_after < $setup_room) || ($hold_after < $hold - 0.001 && $hold_after < $hold_margin)} {
        fail "the sizes cost $mode $corner timing"
      }
    }
  }

  # the sizes in place: a smaller cell keeps its origin, so only its nets are routed again
  global_connect
  set_dont_use $dont_use
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  remove_fillers
  global_route -start_incremental
  set block [ord::get_db_block]
  set channel [open $area_dir/sizes.txt]
  set sizes [split [string trim [read $channel]] \n]
  close $channel
  set nets [dict create]
  foreach entry $sizes {
    lassign $entry name cell
    replace_cell [get_cells $name] $cell
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "area: [llength $sizes] cells made smaller, [dict size $nets] nets to route again"
  global_route -end_incremental -congestion_report_file $area_dir/congestion.rpt
  detailed_route -output_drc $flow_dir/13_area_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  repair_antenna_passes "area sizes" $flow_dir/13_area_drc.rpt
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "route: [router_markers $flow_dir/13_area_drc.rpt] router markers after the area sizes"
}

dict for {name entry} [region_areas] {
  lassign $entry cells bound box_area
  puts [format "area: region %s at %.3f%% of its area in synthesized cells after" $name [expr {100 * $cells / $box_area}]]
}
check_clock_pins 13_area
save_stage 13_area
