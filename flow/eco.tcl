source flow/common.tcl
source flow/routing.tcl

set eco_dir $flow_dir/13_eco
file mkdir $eco_dir
set eco_modes {func shift capture}
set eco_corners {slow fast}
# the views list setup slack up to this much, and an endpoint that they leave out has at least this room
set setup_window 4.0
# memory inputs are listed from this share of their slew limit: the sign-off's extraction read an AMP data
# pin at 0.6234 ns where this stage's read 0.5744 ns (closing_6), 8.5% more
set macro_slew_share 0.9
# register clock pins are listed from this slew at the slow corner: the sign-off holds them to 150 ps at the
# typical corner, and the slow views, on max RC, read the pin nearest that limit 25.7% slower (187.8 against
# 149.5 ps for u_rx_y.data_rise[10], closing_8), so 150 ps there is 188 ps here; the receivers' pins just
# under it stay on their leaves, since a buffer would move their capture against the AFE's input budget
set clock_slew_bar 0.188

# the stage's cells and nets that no repair may touch, and the routing layers with their reserves
proc prepare_routing {} {
  global dont_use stagger_instances min_signal_layer max_signal_layer routing_adjustments
  set_dont_use $dont_use
  foreach port [concat [all_inputs] [all_outputs]] {
    set_dont_touch [get_nets [get_name $port]]
  }
  set_dont_touch [get_cells $stagger_instances]
  set_routing_layers -signal $min_signal_layer-$max_signal_layer -clock $min_signal_layer-$max_signal_layer
  dict for {layer adjustment} $routing_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# fill, the router's markers and the antenna count, then the stage's database
proc finish_routing {label} {
  global flow_dir fill_cells
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "route: [router_markers $flow_dir/13_eco_drc.rpt] router markers after $label"
  puts "antenna: [check_antennas] nets over the limit after $label"
  check_clock_pins 13_eco
  save_stage 13_eco
}

# each antenna pass after the last round runs in a session of its own, which reads the stage's database, repairs,
# routes again and saves it: in the stage's own session, where the router had run before, the first pass after
# closing_11_eco's round 3 began from 15,816 router violations and took 61 minutes, while the same pass on the
# same database in a new session began from 5,584 (trial eco_pass_fresh, runs/closure.rst)
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "antenna"} {
  load_stage 13_eco
  prepare_routing
  remove_fillers
  lift_regions
  repair_antennas -ratio_margin $antenna_ratio_margin
  restore_regions
  keep_regions
  global_connect
  detailed_route -output_drc $flow_dir/13_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  finish_routing "antenna pass $::env(ECO_PASS)"
  exit
}

# extraction and timing views run in sessions of their own: extraction drops the router's patches from the
# database it runs on, and sign-off times one mode at one corner per session
if {[info exists ::env(ECO_STEP)] && $::env(ECO_STEP) eq "extract"} {
  read_views 0
  read_db $::env(ECO_ODB)
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $::env(ECO_SPEF)

  # the kit's rules are nominal, and the sign-off takes max and min RC as their capacitance times 1.12 and
  # 0.88 (closing_8: these views read func slow setup at +0.011 ns where the sign-off read -0.188 ns, on a
  # path through 126 to 180 fF nets); the slow views, which judge setup, read the max file and the fast views,
  # which judge hold, the min file
  foreach {kind factor} {max 1.12 min 0.88} {
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    write_spef [file rootname $::env(ECO_SPEF)]_$kind.spef
    adjust_rc -res_factor 1.0 -cc_factor [expr {1.0 / $factor}] -gndc_factor [expr {1.0 / $factor}]
  }
  exit
}

if {[info exists ::env(ECO_STEP)]} {
  lassign $::env(ECO_STEP) tag mode corner
  foreach lib [set ${corner}_libs] {
    read_liberty $lib
  }
  read_db $::env(ECO_ODB)
  set ::clock_tree_built 1
  read_sdc sdc/wapiti_$mode.sdc
  set_derates
  read_spef [file rootname $::env(ECO_SPEF)]_[expr {$corner eq "slow" ? "max" : "min"}].spef

  # clock lag candidates: the setup room after each listed register, the hold and removal room at its data and
  # reset pins, and apart from them the hold room at its scan data pin, which counts in shift: a lag on
  # u_unmix.g_field[1].field_q[4], whose scan input these views had not read, took its shift hold at slow
  # to -0.536 ns, where round 2's view had not listed that pin (closing_11_eco, round 3)
  if {[string match lag* $tag]} {
    set channel [open $eco_dir/${tag}_registers.txt]
    set names [split [string trim [read $channel]] \n]
    close $channel
    set channel [open $eco_dir/${tag}_${mode}_$corner.txt w]
    foreach name $names {
      set inst [get_cells -of_objects [get_pins $name]]
      set after $setup_window
      set before $setup_window
      set scan $setup_window
      foreach pin [get_pins -of_objects $inst] {
        set kind [get_property $pin lib_pin_name]
        set slack [get_property $pin [expr {[get_property $pin direction] eq "output" ? "slack_max" : "slack_min"}]]
        if {![string is double -strict $slack]} {
          continue
        }
        if {[get_property $pin direction] eq "output"} {
          set after [expr {min($after, $slack)}]
        } elseif {$kind in {D RESET_B SET_B}} {
          set before [expr {min($before, $slack)}]
        } elseif {$kind eq "SCD"} {
          set scan [expr {min($scan, $slack)}]
        }
      }
      puts $channel [list lag $name $after $before $scan]
    }
    close $channel
    exit
  }

  report_timing_figures 13_eco_${tag}_${mode}_$corner
  set channel [open $eco_dir/${tag}_${mode}_$corner.txt w]

  # hold misses with the margin, and endpoints with little setup slack
  foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 -slack_max $hold_margin] {
    puts $channel [list hold [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach path [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $setup_window] {
    puts $channel [list setup [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }

  # electrical misses with their net's load in pF and its driver's slew; sign-off counts no antenna diode as
  # fanout
  foreach kind {slew capacitance fanout} {
    tee -variable text -quiet "report_check_types -max_$kind -violators -no_line_splits -digits 4"
    foreach line [split $text \n] {
      if {![regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name limit value]} {
        continue
      }
      set pin [get_pins $name]
      set net [get_nets -of_objects $pin]
      set db_net [sta::sta_to_db_net $net]
      if {[sta::is_clock $pin]} {
        set class clock
      } elseif {[llength [$db_net getBTerms]] > 0} {
        set class pad
      } else {
        set class signal
      }
      if {$kind eq "fanout"} {
        set value 0
        foreach iterm [$db_net getITerms] {
          if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getType] ne "CORE_ANTENNACELL"} {
            incr value
          }
        }
        if {$value <= $limit} {
          continue
        }
      }
      set driver_slew 0.0
      foreach driver [sta::net_driver_pins $net] {
        set driver_slew [get_property $driver slew_max]
      }
      set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
      puts $channel [list $kind $name $limit $value [get_full_name $net] $class $load $driver_slew]
    }
  }

  # memory inputs near their slew limit, listed as slew misses against the share of the limit, and register
  # clock pins over the bar, at the slow corner
  if {$corner eq "slow"} {
    set limit 1e9
    foreach lib $macro_libs {
      set file [open $lib]
      foreach {- value} [regexp -all -inline {max_transition\s*:\s*"?([0-9.]+)} [read $file]] {
        set limit [expr {min($limit, $value)}]
      }
      close $file
    }
    set_max_transition [expr {$macro_slew_share * $limit}] [current_design]
    tee -variable text -quiet "report_check_types -max_slew -violators -no_line_splits -digits 4"
    foreach line [split $text \n] {
      if {![regexp {^(\S+/\S+)\s+(\S+)\s+(\S+)\s+\S+ \(VIOLATED\)} $line -> name share value]} {
        continue
      }
      set pin [get_pins $name]
      set db_pin [sta::sta_to_db_pin $pin]
      if {![[[$db_pin getInst] getMaster] isBlock] || ![$db_pin isInputSignal] || [sta::is_clock $pin]} {
        continue
      }
      set net [get_nets -of_objects $pin]
      set driver_slew 0.0
      foreach driver [sta::net_driver_pins $net] {
        set driver_slew [get_property $driver slew_max]
      }
      set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e12}]
      puts $channel [list slew $name $share $value [get_full_name $net] signal $load $driver_slew]
    }
    foreach pin [all_registers -clock_pins] {
      set slew [get_property $pin slew_max]
      if {$slew > $clock_slew_bar} {
        puts $channel [list clock_slew [get_full_name $pin] $slew [get_full_name [get_nets -of_objects $pin]]]
      }
    }
  }

  # setup misses by sizing alone, which leaves the wires and so the extraction as they are: a driver on a
  # failing path whose edge is slow takes the next size up, in passes with a falling slew bar, while the
  # worst slack improves
  if {$mode eq "func" && $corner eq "slow"} {
    set sizes [dict create]
    foreach threshold {0.25 0.15} {
      set pass [dict create]
      foreach path [find_timing_paths -path_delay max -slack_max 0.05 -group_path_count 1000 -endpoint_path_count 1] {
        foreach point [get_property $path points] {
          set pin [get_property $point pin]
          if {[get_property $pin direction] ne "output" || [get_property $pin slew_max] < $threshold} {
            continue
          }
          set inst [get_cells -of_objects $pin]
          set master [get_property $inst ref_name]
          if {[dict exists $pass [get_full_name $inst]] || [sta::sta_to_db_inst $inst] eq "NULL" ||
              [[sta::sta_to_db_inst $inst] isDoNotTouch] || ![regexp {^(sg13g2_\w+?)_(\d+)$} $master -> base size] ||
              [regexp {slgcp|dlygate|IOPad} $master]} {
            continue
          }
          set bigger {}
          foreach cell [get_lib_cells */${base}_*] {
            if {[regexp {_(\d+)$} [get_name $cell] -> other] && $other > $size && [lsearch -glob $dont_use [get_name $cell]] < 0} {
              lappend bigger [list $other [get_name $cell]]
            }
          }
          if {[llength $bigger] > 0} {
            set bigger [lsort -integer -index 0 $bigger]
            set step [expr {[get_property $pin slew_max] > 0.6 && [llength $bigger] > 1 ? 1 : 0}]
            dict set pass [get_full_name $inst] [list $master [lindex $bigger $step 1]]
          }
        }
      }
      set before [sta::worst_slack_cmd max]
      dict for {inst cells} $pass {
        replace_cell [get_cells $inst] [lindex $cells 1]
      }
      if {[sta::worst_slack_cmd max] < $before} {
        dict for {inst cells} $pass {
          replace_cell [get_cells $inst] [lindex $cells 0]
        }
        break
      }
      set sizes [dict merge $sizes $pass]
    }
    dict for {inst cells} $sizes {
      puts $channel [list size $inst [lindex $cells 1]]
    }
    puts [format "eco sizing: %d cells, worst setup slack %.3f ns after" [dict size $sizes] [expr {[sta::worst_slack_cmd max] * 1e9}]]
  }
  close $channel
  exit
}

# main session
proc time_views {tag odb spef} {
  global eco_modes eco_corners eco_dir
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  set running {}
  foreach mode $eco_modes {
    foreach corner $eco_corners {
      set ::env(ECO_STEP) [list $tag $mode $corner]
      lappend running [open "|openroad -exit -no_init -threads 1 flow/eco.tcl >& $eco_dir/${tag}_${mode}_$corner.log" w]
      if {[llength $running] >= $::env(THREADS)} {
        finish_view [lindex $running 0]
        set running [lrange $running 1 end]
      }
    }
  }
  foreach channel $running {
    finish_view $channel
  }
  unset ::env(ECO_STEP)
}

proc finish_view {channel} {
  global eco_dir
  if {[catch {close $channel} message]} {
    fail "a timing view stopped ($message), see the logs in $eco_dir"
  }
}

proc extract {odb spef} {
  set ::env(ECO_STEP) extract
  set ::env(ECO_ODB) $odb
  set ::env(ECO_SPEF) $spef
  if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl >& [file rootname $spef]_extract.log} message]} {
    fail "extraction stopped ($message), see [file rootname $spef]_extract.log"
  }
  unset ::env(ECO_STEP)
}

# hold needs and setup room by pin and corner, electrical misses on signal nets, and each view's figures
proc collect_misses {tag} {
  global eco_modes eco_corners eco_dir flow_dir hold_margin hold_need setup_room drive_misses clock_slews
  set ::setup_sizes {}
  set clock_slews [dict create]
  set hold_need [dict create]
  set setup_room [dict create]
  set drive_misses {}
  foreach mode $eco_modes {
    foreach corner $eco_corners {
      set counts [dict create hold 0 slew 0 capacitance 0 fanout 0 clock 0]
      set channel [open $eco_dir/${tag}_${mode}_$corner.txt]
      while {[gets $channel line] >= 0} {
        lassign $line kind pin value
        if {$kind eq "hold"} {
          dict incr counts hold
          set need [expr {$hold_margin - $value}]
          if {![dict exists $hold_need $pin $corner] || $need > [dict get $hold_need $pin $corner]} {
            dict set hold_need $pin $corner $need
          }
        } elseif {$kind eq "clock_slew"} {
          dict set clock_slews [lindex $line 3] $pin $value
        } elseif {$kind eq "size"} {
          lappend ::setup_sizes [list $pin $value]
        } elseif {$kind eq "setup"} {
          if {![dict exists $setup_room $pin $corner] || $value < [dict get $setup_room $pin $corner]} {
            dict set setup_room $pin $corner $value
          }
        } elseif {[lindex $line 5] eq "signal"} {
          dict incr counts $kind
          lappend drive_misses [list $corner {*}$line]
        } elseif {[lindex $line 5] eq "clock"} {
          dict incr counts clock
        }
      }
      close $channel
      set channel [open $flow_dir/13_eco_${tag}_${mode}_$corner.timing]
      set figures [dict create {*}[read $channel]]
      close $channel
      puts [format "timing 13_eco_%s_%s_%s: wns %s ns, tns %s ns, worst setup slack %s ns, worst hold slack %s ns" \
        $tag $mode $corner {*}[dict values $figures]]
      dict set ::view_summary $tag $mode $corner [list [dict get $figures worst_setup] [dict get $figures worst_hold] \
        [dict get $counts slew] [dict get $counts capacitance] [dict get $counts fanout] [dict get $counts hold]]
      puts [format "eco %s %s %s: %d hold endpoints under the %.2f ns margin; %d slew, %d capacitance, %d fanout misses on signal nets; %d slew or fanout misses on clock nets" \
        $tag $mode $corner [dict get $counts hold] $hold_margin [dict get $counts slew] [dict get $counts capacitance] \
        [dict get $counts fanout] [dict get $counts clock]]
    }
  }
}

# one timing table of a cell's first arc, the smaller or larger of rise and fall, at an input slew in ns and a
# load in pF
proc liberty_lookup {file cell table slew load {pick max}} {
  global liberty_text
  if {![info exists liberty_text($file)]} {
    set channel [open $file]
    set liberty_text($file) [read $channel]
    close $channel
  }
  set start [string first "cell ($cell)" $liberty_text($file)]
  if {$start < 0} {
    fail "$cell is not in $file"
  }
  set edges {}
  foreach edge {rise fall} {
    set at [string first "[string map [list EDGE $edge] $table] (" $liberty_text($file) $start]
    set block [string range $liberty_text($file) $at [string first "\}" $liberty_text($file) $at]]
    regexp {index_1 \("([^"]*)"\)} $block -> slews
    regexp {index_2 \("([^"]*)"\)} $block -> loads
    regexp {values \((.*)\)} $block -> values
    set rows [lmap row [regexp -all -inline {"[^"]*"} $values] {split [string map {" " "" "\"" ""} $row] ,}]
    lassign [bracket [split [string map {" " ""} $slews] ,] $slew] row x
    lassign [bracket [split [string map {" " ""} $loads] ,] $load] column y
    lappend edges [expr {(1 - $x) * ((1 - $y) * [lindex $rows $row $column] + $y * [lindex $rows $row $column+1]) +
      $x * ((1 - $y) * [lindex $rows $row+1 $column] + $y * [lindex $rows $row+1 $column+1])}]
  }
  return [tcl::mathfunc::$pick {*}$edges]
}

proc bracket {axis value} {
  set index 0
  while {$index < [llength $axis] - 2 && $value > [lindex $axis $index+1]} {
    incr index
  }
  set low [lindex $axis $index]
  set high [lindex $axis $index+1]
  return [list $index [expr {($value - $low) / ($high - $low)}]]
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc centroid {iterms} {
  global dbu
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [location $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms] / $dbu}] [expr {$sum_y / [llength $iterms] / $dbu}]]
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc is_diode {iterm} {
  expr {[[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the smallest buffer whose own slew at the load, with the wire's share of the slew that the view measured,
# stays within four fifths of the limit at each corner that missed
proc pick_buffer {load limits wires} {
  global drive_buffers table_libs
  foreach cell $drive_buffers {
    set fits 1
    dict for {corner limit} $limits {
      set own [liberty_lookup [dict get $table_libs $corner] $cell EDGE_transition 0.1 $load]
      if {hypot($own, [dict get $wires $corner]) > 0.8 * $limit} {
        set fits 0
      }
    }
    if {$fits} {
      return $cell
    }
  }
  return ""
}

# loads in groups of at most the fanout limit, in order along the wider side of their box, and with a span a
# group also ends at a load further than that from its first, in um; diodes go with their neighbours and are
# not counted
proc group_loads {iterms {span 0}} {
  global dbu
  global fanout_limit
  set xs [lmap iterm $iterms {lindex [location $iterm] 0}]
  set ys [lmap iterm $iterms {lindex [location $iterm] 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set order [lsort -real -index 0 [lmap iterm $iterms {list [lindex [location $iterm] $axis] $iterm}]]
  set groups {}
  set group {}
  set gates 0
  foreach entry $order {
    set iterm [lindex $entry 1]
    if {![is_diode $iterm]} {
      set far 0
      if {$span > 0 && [llength $group] > 0} {
        lassign [location [lindex $group 0]] first_x first_y
        lassign [location $iterm] x y
        set far [expr {abs($x - $first_x) + abs($y - $first_y) > $span * $dbu}]
      }
      if {$gates == $fanout_limit || $far} {
        lappend groups $group
        set group {}
        set gates 0
      }
      incr gates
    }
    lappend group $iterm
  }
  if {[llength $group] > 0} {
    lappend groups $group
  }
  return $groups
}

# every new buffer with the pin it serves and the place it was meant for
proc add_buffer {kind target location args} {
  global placed_fixes
  set inst [insert_buffer {*}$args -location $location -buffer_name eco_$kind -net_name eco_${kind}_net]
  lappend placed_fixes [list $kind [list [get_full_name $inst]] $location $target]
}

proc buffer_groups {groups kind} {
  global load_buffer
  foreach group $groups {
    add_buffer $kind [pin_name [lindex $group 0]] [centroid $group] -buffer_cell $load_buffer \
      -load_pins [lmap iterm $group {pin_name $iterm}]
  }
}

# whether a cell lies on the side of a memory that the memory's pin faces, so that no wire runs round it
proc facing {iterm box} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return 1
  }
  set macro [$inst getBBox]
  lassign [location $iterm] x y
  set edges [list [expr {$y - [$macro yMin]}] bottom [expr {[$macro yMax] - $y}] top \
    [expr {$x - [$macro xMin]}] left [expr {[$macro xMax] - $x}] right]
  switch [lindex [lsort -real -stride 2 -index 0 $edges] 1] {
    bottom {return [expr {[$box yMax] <= [$macro yMin]}]}
    top {return [expr {[$box yMin] >= [$macro yMax]}]}
    left {return [expr {[$box xMax] <= [$macro xMin]}]}
    right {return [expr {[$box xMin] >= [$macro xMax]}]}
  }
}

load_stage 13_route
prepare_routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set table_libs [dict create slow $cell_lib fast [lindex $fast_libs 0]]

# repair cells
set delay_cells {}
foreach cell {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1} {
  if {[lsearch -glob $dont_use $cell] < 0} {
    lappend delay_cells $cell
  }
}
set drive_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set load_buffer sg13g2_buf_4
set clock_slew_buffer sg13g2_buf_8

# delay chains of up to four cells, shortest first; the hold gain is the faster edge at a light load, each cell
# driving the next or the capture pin beside it, and the setup cost the slower edge at a slower input and a
# few tens of um of wire
proc chain_entry {chain} {
  global eco_corners table_libs
  set gains [dict create]
  set costs [dict create]
  foreach corner $eco_corners {
    set file [dict get $table_libs $corner]
    dict set gains $corner [tcl::mathop::+ {*}[lmap cell $chain {liberty_lookup $file $cell cell_EDGE 0.1 0.005 min}]]
    dict set costs $corner [tcl::mathop::+ {*}[lmap cell $chain {liberty_lookup $file $cell cell_EDGE 0.4 0.02}]]
  }
  return [list [llength $chain] [dict get $gains slow] $chain $gains $costs]
}
set chains {}
set frontier [lmap cell $delay_cells {list $cell}]
for {set length 1} {$length <= 4} {incr length} {
  set longer {}
  foreach chain $frontier {
    lappend chains [chain_entry $chain]
    foreach cell [lrange $delay_cells [lsearch $delay_cells [lindex $chain end]] end] {
      lappend longer [concat $chain $cell]
    }
  }
  set frontier $longer
}
set chains [lsort -command {apply {{a b} {
  expr {[lindex $a 0] != [lindex $b 0] ? [lindex $a 0] - [lindex $b 0] : [lindex $a 1] < [lindex $b 1] ? -1 : 1}
}}} $chains]
puts "eco: [llength $chains] delay chains from [join $delay_cells {, }]"
# buffers as finer steps of delay, for the even split only: at fast one sg13g2_buf_1 or buf_2 gains 0.068 or
# 0.074 ns for a setup cost at slow of 0.29 or 0.28 ns, where the shortest delay cell gains 0.112 ns for 0.45 ns
set split_chains $chains
foreach chain {sg13g2_buf_1 sg13g2_buf_2 {sg13g2_buf_1 sg13g2_buf_1}} {
  lappend split_chains [chain_entry $chain]
}
regexp {default_max_fanout\s*:\s*([0-9]+)} $liberty_text($cell_lib) -> fanout_limit

# clock lag: a register that misses setup at slow takes its clock later through a chain of buffers, where the
# paths that it launches keep the setup margin and its data and reset pins the hold margin in every view;
# buffers and not delay cells, so that the register's clock pin keeps a sharp edge
set lag_stage sg13g2_buf_2
set lag_driver sg13g2_buf_4
set lag_margin 0.03
set lag_chains {}
for {set length 1} {$length <= 8} {incr length} {
  set chain [concat [lrepeat [expr {$length - 1}] $lag_stage] $lag_driver]
  set delays [dict create]
  foreach corner $eco_corners {
    set file [dict get $table_libs $corner]
    dict set delays $corner [expr {[tcl::mathop::+ 0.0 {*}[lmap cell [lrange $chain 0 end-1] {
      liberty_lookup $file $cell cell_EDGE 0.1 0.005}]] + [liberty_lookup $file $lag_driver cell_EDGE 0.1 0.03]}]
  }
  lappend lag_chains [list $chain $delays]
}

# the floorplan check holds each region's synthesized cells, at their present sizes, to the utilization target
# and its tolerance; a setup size or an upsize that would take its region over that bound, less a guard, is left
# out: closing_13's round-1 sizes took lanes_23 from 53.994% of its area at route to 54.011%
proc region_areas {} {
  global core_instance utilization utilization_tolerance
  set areas [dict create]
  foreach region [[ord::get_db_block] getRegions] {
    set box_area 0.0
    foreach box [$region getBoundaries] {
      set box_area [expr {$box_area + double([$box getDX]) * [$box getDY]}]
    }
    set cells 0.0
    foreach group [$region getGroups] {
      foreach inst [$group getInsts] {
        if {[string match $core_instance.* [$inst getName]]} {
          set cells [expr {$cells + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
        }
      }
    }
    dict set areas [$region getName] [list $cells [expr {($utilization + $utilization_tolerance - 0.0001) * $box_area}] $box_area]
  }
  return $areas
}

# whether the instance may take the cell within its region's bound, which then counts the change
proc size_fits {inst cell} {
  global core_instance region_area
  set group [$inst getGroup]
  if {$group eq "NULL" || [$group getRegion] eq "NULL" || ![string match $core_instance.* [$inst getName]]} {
    return 1
  }
  set name [[$group getRegion] getName]
  lassign [dict get $region_area $name] cells bound box_area
  set master [[ord::get_db] findMaster $cell]
  set grown [expr {$cells + double([$master getWidth]) * [$master getHeight] -
    double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
  if {$grown > $bound} {
    dict incr ::region_refused $name
    return 0
  }
  dict set region_area $name [list $grown $bound $box_area]
  return 1
}

# a delay chain ahead of the load pins, its cells at the location, the last one next to the loads; the names of
# its cells
proc insert_chain {chain loads location} {
  global delay_count
  set target $loads
  set cells {}
  foreach cell $chain {
    set inst [insert_buffer -buffer_cell $cell -load_pins $target -location $location \
      -buffer_name eco_hold -net_name eco_hold_net]
    set target [get_full_name $inst]/A
    lappend cells [get_full_name $inst]
    incr delay_count
  }
  return $cells
}

# the shortest delay chain whose hold gain covers the needs and whose setup cost leaves the margin in the room,
# by corner, else the most even split of what there is, or none; a pin whose chain leaves less than the setup
# margin is held to this floor when its cells are placed
set chain_floor 0.01
proc pick_chain {needs room} {
  global chains eco_corners setup_margin hold_margin setup_window
  foreach entry $chains {
    lassign $entry length - chain gains costs
    set fits 1
    foreach corner $eco_corners {
      set need [expr {[dict exists $needs $corner] ? [dict get $needs $corner] : 0.0}]
      if {0.95 * [dict get $gains $corner] < $need || [dict get $room $corner] - 1.05 * [dict get $costs $corner] < $setup_margin} {
        set fits 0
      }
    }
    if {$fits} {
      set ::picked_floor $setup_margin
      return $chain
    }
  }
  # none covers the need with both margins: the chain that leaves the most of the smaller slack after it, hold
  # or setup, at any corner, as long as that is at least the floor; the margins guard the difference between
  # these views and the sign-off's, which read u_track.new_vel_x[7] 0.031 ns better in hold at fast than the
  # view did (-0.021 against -0.052 ns, closing_13), while the one delay cell that covers its need with the hold
  # margin left 0.050 ns of its 0.519 ns of setup room at slow, under the setup margin
  set best ""
  set best_score $::chain_floor
  foreach entry $::split_chains {
    lassign $entry length - chain gains costs
    set score $setup_window
    foreach corner $eco_corners {
      if {[dict exists $needs $corner] && [dict get $needs $corner] > 0} {
        set score [expr {min($score, 0.95 * [dict get $gains $corner] - ([dict get $needs $corner] - $hold_margin))}]
      }
      set score [expr {min($score, [dict get $room $corner] - 1.05 * [dict get $costs $corner])}]
    }
    if {$score >= $best_score} {
      set best $chain
      set best_score $score
    }
  }
  set ::picked_floor $::chain_floor
  return $best
}

proc plan_lags {round odb spef} {
  global setup_room eco_dir eco_modes eco_corners lag_margin lag_chains setup_margin hold_margin chains
  set ::lag_scan_need [dict create]
  set need [dict create]
  dict for {name rooms} $setup_room {
    if {![dict exists $rooms slow] || [dict get $rooms slow] >= 0} {
      continue
    }
    set pin [get_pins $name]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    if {[get_property $pin lib_pin_name] ne "D" || ![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] ||
        [$inst isDoNotTouch]} {
      continue
    }
    dict set need $name [expr {$lag_margin - [dict get $rooms slow]}]
  }
  if {[dict size $need] == 0} {
    return {}
  }

  set channel [open $eco_dir/lag${round}_registers.txt w]
  puts $channel [join [dict keys $need] \n]
  close $channel
  time_views lag$round $odb $spef
  set after [dict create]
  set before [dict create]
  set scan [dict create]
  foreach mode $eco_modes {
    foreach corner $eco_corners {
      set channel [open $eco_dir/lag${round}_${mode}_$corner.txt]
      while {[gets $channel line] >= 0} {
        lassign $line - name setup hold scan_hold
        foreach {table value} [list after $setup before $hold scan $scan_hold] {
          if {![dict exists [set $table] $name $corner] || $value < [dict get [set $table] $name $corner]} {
            dict set $table $name $corner $value
          }
        }
      }
      close $channel
    }
  }
  # a lag that takes the scan data pin's hold room gets a delay chain at that pin, which only shift times, as
  # long as the longest chain covers it: in eco_scd's round 3, 22 of 29 registers had no room for a lag, most
  # of them for their scan data pin
  set longest_gain [dict create]
  foreach corner $eco_corners {
    dict set longest_gain $corner [tcl::mathfunc::max {*}[lmap entry $chains {dict get [lindex $entry 3] $corner}]]
  }

  # registers on one clock net share a chain in groups of at most the fanout limit; the chain is the shortest
  # that covers the group's worst miss, or the longest that every member has room for, and a member with room
  # for none leaves the group
  set by_net [dict create]
  set name_of [dict create]
  set left 0
  dict for {name wanted} $need {
    if {![dict exists $after $name]} {
      fail "no lag view gave $name"
    }
    set clock_pin [[[sta::sta_to_db_pin [get_pins $name]] getInst] findITerm CLK]
    dict set name_of $clock_pin $name
    dict lappend by_net [[$clock_pin getNet] getName] $clock_pin
  }
  set groups {}
  dict for {net clock_pins} $by_net {
    foreach group [group_loads $clock_pins] {
      set longest -1
      set members {}
      foreach iterm $group {
        set name [dict get $name_of $iterm]
        set fits -1
        foreach entry $lag_chains {
          set room 1
          foreach corner $eco_corners {
            set delay [expr {1.05 * [dict get [lindex $entry 1] $corner]}]
            if {[dict get $after $name $corner] - $delay < $setup_margin || [dict get $before $name $corner] - $delay < $hold_margin ||
                $hold_margin - ([dict get $scan $name $corner] - $delay) > 0.95 * [dict get $longest_gain $corner]} {
              set room 0
            }
          }
          if {!$room} {
            break
          }
          incr fits
        }
        if {$fits < 0} {
          incr left
          continue
        }
        lappend members $iterm
        set longest [expr {$longest < 0 ? $fits : min($longest, $fits)}]
      }
      if {[llength $members] == 0} {
        continue
      }
      set wanted [tcl::mathfunc::max {*}[lmap iterm $members {dict get $need [dict get $name_of $iterm]}]]
      set index 0
      while {$index < $longest && [dict get [lindex $lag_chains $index 1] slow] < $wanted} {
        incr index
      }
      lappend groups [list [lindex $lag_chains $index 0] $members]
      foreach iterm $members {
        set name [dict get $name_of $iterm]
        foreach corner $eco_corners {
          set scan_need [expr {$hold_margin - ([dict get $scan $name $corner] - 1.05 * [dict get [lindex $lag_chains $index 1] $corner])}]
          if {$scan_need > 0} {
            dict set ::lag_scan_need [regsub {/D$} $name /SCD] $corner $scan_need
          }
        }
      }
    }
  }
  puts "eco round $round: [dict size $need] registers miss setup at slow, [expr {[dict size $need] - $left}] of them\
    take a clock lag in [llength $groups] groups, $left have no room for one"
  return $groups
}

# the routed database as it stands
set tag before
extract $flow_dir/13_route.odb $eco_dir/$tag.spef
time_views $tag $flow_dir/13_route.odb $eco_dir/$tag.spef
collect_misses $tag

set current_odb $flow_dir/13_route.odb
set current_spef $eco_dir/$tag.spef

# a net whose violating loads spread wider than this, in um, gets a buffer tree from the resizer
set cluster_span 200
# rounds go on while some class improves, up to this many: in closing_8_eco the second round still took func
# slow setup from -0.297 to -0.186 ns and left 13 hold endpoints under the margin at fast
set eco_rounds [expr {[info exists ::env(ECO_ROUNDS)] ? $::env(ECO_ROUNDS) : 4}]

set tie_count 0
set unplaceable [dict create]
set changed_any 0
for {set round 1} {$round <= $eco_rounds} {incr round} {

  # electrical misses by net
  array unset miss_net
  array unset miss_kinds
  array unset miss_loads
  array unset miss_limits
  array unset miss_wires
  array unset miss_cap
  foreach miss $drive_misses {
    lassign $miss corner kind name limit value - - load driver_slew
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    set key [$net getName]
    if {![info exists miss_net($key)]} {
      set miss_net($key) $net
      set miss_kinds($key) {}
      set miss_loads($key) {}
      set miss_limits($key) [dict create]
      set miss_wires($key) [dict create]
      set miss_cap($key) 0.0
    }
    if {$kind ni $miss_kinds($key)} {
      lappend miss_kinds($key) $kind
    }
    if {$kind eq "slew"} {
      if {[$iterm isInputSignal] && $iterm ni $miss_loads($key)} {
        lappend miss_loads($key) $iterm
      }
      if {[$iterm isOutputSignal] && "driver" ni $miss_kinds($key)} {
        lappend miss_kinds($key) driver
      }
      if {![dict exists $miss_limits($key) $corner] || $limit < [dict get $miss_limits($key) $corner]} {
        dict set miss_limits($key) $corner $limit
      }
      set wire [expr {sqrt(max(0.0, $value * $value - $driver_slew * $driver_slew))}]
      if {![dict exists $miss_wires($key) $corner] || $wire > [dict get $miss_wires($key) $corner]} {
        dict set miss_wires($key) $corner $wire
      }
    }
    set miss_cap($key) [expr {max($miss_cap($key), $load)}]
  }

  # one fix a net; a net whose driver's input misses its slew limit on a net repaired in this round may only
  # inherit that slew, so it waits for the next round
  set candidates [dict create]
  set left [dict create]
  foreach key [array names miss_net] {
    set driver [driver_of $miss_net($key)]
    if {[$miss_net($key) isDoNotTouch] || $driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
      dict incr left "dont_touch or undriven"
    } else {
      dict set candidates $key $driver
    }
  }
  set electrical {}
  dict for {key driver} $candidates {
    set net $miss_net($key)
    set kinds $miss_kinds($key)
    set inherited 0
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [dict exists $candidates [[$iterm getNet] getName]] &&
          $iterm in $miss_loads([[$iterm getNet] getName])} {
        set inherited 1
      }
    }
    set xs [lmap iterm $miss_loads($key) {lindex [location $iterm] 0}]
    set ys [lmap iterm $miss_loads($key) {lindex [location $iterm] 1}]
    set gates [llength [lmap iterm $miss_loads($key) {expr {[is_diode $iterm] ? [continue] : 1}}]]
    set spread [expr {[llength $xs] > 1 && ($gates > $fanout_limit ||
      max(0, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs], [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > $cluster_span * $dbu)}]
    set master [[[$driver getInst] getMaster] getName]
    set sized [pick_buffer $miss_cap($key) $miss_limits($key) $miss_wires($key)]
    if {"fanout" in $kinds} {
      lappend electrical [list split $key]
    } elseif {$inherited && "capacitance" ni $kinds} {
      dict incr left "inherited slew"
    } elseif {$master in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
      lappend electrical [list tie $key]
    } elseif {[regexp {^sg13g2_buf_(\d+)$} $master -> strength] && $sized ne "" &&
              [regexp {_(\d+)$} $sized -> larger] && $larger > $strength} {
      lappend electrical [list upsize $key $sized]
    } elseif {$spread} {
      lappend electrical [list tree $key]
    } elseif {("capacitance" in $kinds || "driver" in $kinds) && [dict exists $unplaceable [pin_name $driver]]} {
      dict incr left "no free site by the driver"
    } elseif {"capacitance" in $kinds || "driver" in $kinds} {
      lappend electrical [list driver $key [expr {$sized eq "" ? [lindex $drive_buffers end] : $sized}]]
    } else {
      lappend electrical [list load $key]
    }
  }

  # lags first, since a lag can add a hold need at its register's scan data pin
  set lags [plan_lags $round $current_odb $current_spef]
  dict for {name needs} $::lag_scan_need {
    dict for {corner need} $needs {
      if {![dict exists $hold_need $name $corner] || $need > [dict get $hold_need $name $corner]} {
        dict set hold_need $name $corner $need
      }
    }
  }

  # hold: the shortest delay chain that covers the miss at both corners and leaves the setup margin in every mode
  set holds {}
  # a pin where an earlier round found no free site takes its chain at the net's driver instead, ahead of every
  # load of the net, when each load has the setup room; closing_12's round 3 left AMP0's A_DIN[63] at -0.186 ns
  # and CFG's A_BIST_ADDR[6] at -0.118 ns so, in rows that were full beside the pins
  set aheads {}
  set hold_floor [dict create]
  set covered [dict create]
  dict for {name needs} $hold_need {
    if {![dict exists $unplaceable $name] || [dict exists $unplaceable ahead:$name] || [dict exists $covered $name]} {
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getInst] isDoNotTouch]} {
      continue
    }
    # the timer's names, as in the views, without the database's escapes
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] && ![is_diode $load] ?
      [string map {\\ {}} [pin_name $load]] : [continue]}}]
    set wanted [dict create slow 0.0 fast 0.0]
    set room [dict create slow $setup_window fast $setup_window]
    foreach load $loads {
      foreach corner $eco_corners {
        if {[dict exists $hold_need $load $corner]} {
          dict set wanted $corner [expr {max([dict get $wanted $corner], [dict get $hold_need $load $corner])}]
        }
        if {[dict exists $setup_room $load $corner]} {
          dict set room $corner [expr {min([dict get $room $corner], [dict get $setup_room $load $corner])}]
        }
      }
    }
    set picked [pick_chain $wanted $room]
    if {$picked ne ""} {
      dict set hold_floor $name $::picked_floor
      lappend aheads [list $name $picked $loads [string map {\\ {}} [pin_name $driver]]]
      foreach load $loads {
        dict set covered $load 1
      }
    }
  }
  dict for {name needs} $hold_need {
    if {[string first / $name] < 0} {
      dict incr left "hold at a port"
      continue
    }
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch] || [[$iterm getInst] isDoNotTouch]} {
      dict incr left "hold behind dont_touch"
      continue
    }
    if {[dict exists $covered $name]} {
      continue
    }
    if {[dict exists $unplaceable $name]} {
      dict incr left "hold without a free site by the pin or its driver"
      continue
    }
    set room [dict create]
    foreach corner $eco_corners {
      dict set room $corner [expr {[dict exists $setup_room $name $corner] ? [dict get $setup_room $name $corner] : $setup_window}]
    }
    set picked [pick_chain $needs $room]
    if {$picked eq ""} {
      dict incr left "hold without setup room"
      puts "eco: no delay chain fits $name (needs $needs, setup room [expr {[dict exists $setup_room $name] ? [dict get $setup_room $name] : {}}])"
    } else {
      dict set hold_floor $name $::picked_floor
      if {$::picked_floor < $setup_margin} {
        puts "eco: $name takes $picked, short of the margins (needs $needs, setup room $room)"
      }
      lappend holds [list $name $picked]
    }
  }

  # a lag whose scan data pin got no chain is taken back
  set chained [lmap fix $holds {lindex $fix 0}]
  set dropped 0
  dict for {name needs} $::lag_scan_need {
    if {$name in $chained} {
      continue
    }
    set clock_pin [[[sta::sta_to_db_pin [get_pins $name]] getInst] findITerm CLK]
    set lags [lmap group $lags {
      lassign $group chain members
      set members [lsearch -all -inline -not -exact $members $clock_pin]
      expr {[llength $members] ? [list $chain $members] : [continue]}
    }]
    incr dropped
  }
  puts "eco round $round: [dict size $::lag_scan_need] scan data pins take a delay chain for their register's lag,\
    $dropped lags taken back without one"

  set counts [dict create]
  foreach fix $electrical {
    dict incr counts [lindex $fix 0]
  }
  puts "eco round $round: [llength $aheads] hold chains ahead of a net whose pin had no free site"
  puts "eco round $round: [llength $holds] hold chains, electrical fixes [expr {[dict size $counts] ? $counts : {none}}], left [expr {[dict size $left] ? $left : {none}}]"
  puts "eco round $round: [dict size $clock_slews] clock nets with register clock pins over [format %.3f $clock_slew_bar] ns at slow"
  if {[llength $holds] == 0 && [llength $aheads] == 0 && [llength $electrical] == 0 && [llength $setup_sizes] == 0 && [dict size $clock_slews] == 0 &&
      [llength $lags] == 0} {
    break
  }
  set changed_any 1
  set channel [open $eco_dir/round${round}_fixes.txt w]
  foreach fix $electrical {
    puts $channel $fix
  }
  foreach fix $holds {
    puts $channel [list hold {*}$fix]
  }
  foreach fix $aheads {
    puts $channel [list hold_ahead {*}$fix]
  }
  close $channel

  # edits, with the fill taken out so that the new cells find free sites
  remove_fillers
  global_route -start_incremental
  set placed_fixes {}
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }

  # trees on placement estimates, with the test pins free, since a constant hides its net's slew; a net that
  # reads clean on the estimate, as a detour does, gets buffered groups of its violating loads instead
  set trees [lmap fix $electrical {expr {[lindex $fix 0] eq "tree" ? [lindex $fix 1] : [continue]}}]
  if {[llength $trees] > 0} {
    estimate_parasitics -placement
    unset_case_analysis [get_ports {test_mode scan_en}]
    set max_wire [rsz::check_max_wire_length 0 true]
    foreach key $trees {
      set before [llength [$block getInsts]]
      rsz::repair_net_cmd [get_nets -of_objects [get_pins [pin_name [driver_of $miss_net($key)]]]] $max_wire 0 0
      if {[llength [$block getInsts]] == $before} {
        buffer_groups [group_loads $miss_loads($key)] group
      }
    }
    set_case_analysis 0 [get_ports {test_mode scan_en}]
  }

  set region_area [region_areas]
  set region_refused [dict create]
  foreach fix $electrical {
    lassign $fix action key cell
    set net $miss_net($key)
    set driver [driver_of $net]
    switch $action {
      split {
        # the nearest loads stay on the driver and the rest go behind buffers; diodes stay where they are
        lassign [location $driver] driver_x driver_y
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal] && ![is_diode $iterm]} {
            lassign [location $iterm] x y
            lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $iterm]
          }
        }
        set moved [lmap entry [lrange [lsort -real -index 0 $loads] [expr {$fanout_limit - 1}] end] {lindex $entry 1}]
        buffer_groups [group_loads $moved] fanout
      }
      tie {
        # a tie cell of its own for each group of loads, so that no constant runs along a macro edge
        set master [[$driver getInst] getMaster]
        set output [[$driver getMTerm] getName]
        lassign [centroid [list $driver]] tie_x tie_y
        set groups [lsort -real -index 0 [lmap group [group_loads [lmap iterm [$net getITerms] {
          expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] {
          lassign [centroid $group] x y
          list [expr {abs($x - $tie_x) + abs($y - $tie_y)}] $group
        }]]
        foreach group [lmap entry [lrange $groups 1 end] {lindex $entry 1}] {
          incr tie_count
          set tie [odb::dbInst_create $block $master eco_tie$tie_count]
          lassign [centroid $group] x y
          $tie setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
          $tie setPlacementStatus PLACED
          set tie_net [odb::dbNet_create $block eco_tie_net$tie_count]
          [$tie findITerm $output] connect $tie_net
          foreach iterm $group {
            $iterm disconnect
            $iterm connect $tie_net
          }
        }
      }
      driver {
        add_buffer drive [pin_name $driver] [centroid [list $driver]] -buffer_cell $cell \
          -net [get_nets -of_objects [get_pins [pin_name $driver]]]
      }
      upsize {
        if {[size_fits [$driver getInst] $cell]} {
          replace_cell [get_cells -of_objects [get_pins [pin_name $driver]]] $cell
        }
      }
      load {
        buffer_groups [list $miss_loads($key)] load
      }
    }
  }

  # register clock pins over the bar: a clock buffer beside each group of them takes them off the long leaf
  # wire; a group spans at most the tree's cluster diameter, since one buffer between pins 570 um apart drove
  # u_rx_y.data_even[10] at 234.5 ps (closing_8_eco)
  dict for {net_name pins} $clock_slews {
    set iterms [lmap name [dict keys $pins] {sta::sta_to_db_pin [get_pins $name]}]
    foreach group [group_loads $iterms $cts_cluster_diameter] {
      add_buffer clock [pin_name [lindex $group 0]] [centroid $group] -buffer_cell $clock_slew_buffer \
        -load_pins [lmap iterm $group {pin_name $iterm}]
    }
  }

  # the views give the timer's names, in which brackets are not escaped as in the database's
  set resized 0
  foreach size $setup_sizes {
    lassign $size name cell
    set inst [get_cells -quiet $name]
    if {[llength $inst] == 1 && ![[sta::sta_to_db_inst $inst] isDoNotTouch] && [size_fits [sta::sta_to_db_inst $inst] $cell]} {
      replace_cell $inst $cell
      incr resized
    }
  }
  puts "eco round $round: $resized of [llength $setup_sizes] setup sizes applied"
  dict for {name entry} $region_area {
    lassign $entry cells bound box_area
    puts [format "eco round %d: region %s at %.3f%% of its area in synthesized cells, %d sizes left out at its bound" \
      $round $name [expr {100 * $cells / $box_area}] [expr {[dict exists $::region_refused $name] ? [dict get $::region_refused $name] : 0}]]
  }

  # clock lags, from the buffer that drives the registers back to the clock net
  set lag_count 0
  foreach group $lags {
    lassign $group chain iterms
    set location [centroid $iterms]
    set target [lmap iterm $iterms {pin_name $iterm}]
    set cells {}
    foreach cell [lreverse $chain] {
      set inst [insert_buffer -buffer_cell $cell -load_pins $target -location $location \
        -buffer_name eco_lag -net_name eco_lag_net]
      set target [get_full_name $inst]/A
      lappend cells [get_full_name $inst]
      incr lag_count
    }
    lappend placed_fixes [list lag $cells $location [pin_name [lindex $iterms 0]]]
  }
  puts "eco round $round: $lag_count lag buffers before [llength $lags] groups of registers"

  set delay_count 0
  foreach fix $holds {
    lassign $fix name chain
    set location [centroid [list [sta::sta_to_db_pin [get_pins $name]]]]
    lappend placed_fixes [list hold [insert_chain $chain $name $location] $location $name]
  }
  foreach fix $aheads {
    lassign $fix name chain loads driver
    set location [centroid [list [sta::sta_to_db_pin [get_pins $driver]]]]
    lappend placed_fixes [list hold [insert_chain $chain [get_pins $loads] $location] $location $name ahead]
  }

  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  set added 0
  dict for {name inst} $changed {
    if {![dict exists $masters $name]} {
      incr added
    }
  }
  puts "eco round $round: $added cells added ($delay_count delay cells), [expr {[dict size $changed] - $added}] resized"

  # only new and resized cells move; the regions are lifted for them, as for hold and antenna repair, since a
  # cell at a memory pin would otherwise be kept out of the region that the pin faces, and a second pass puts
  # the cells that straddle a region's edge on one side of it
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  lift_regions
  detailed_placement -max_displacement {800 600}
  restore_regions
  detailed_placement -max_displacement {800 600}
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # a fix is taken out again where the legalizer put its cells round a memory from their pin, a driver's buffer
  # further than this from its driver, in um, or a delay chain where its wire would use up the setup room;
  # the memory channels have no free sites next to some pins
  set site_reach 50
  set wire_cap [expr {[est::wire_signal_capacitance [sta::cmd_scene]] * 1e6}]
  set undone [dict create]
  set removed {}
  set drivers {}
  set channel [open $eco_dir/round${round}_undone.txt w]
  foreach fix $placed_fixes {
    lassign $fix kind cells location target
    if {$kind ni {hold drive}} {
      continue
    }
    lassign $location x y
    set iterm [sta::sta_to_db_pin [get_pins $target]]
    set far 0
    set costs [dict create slow 0.0 fast 0.0]
    foreach name $cells {
      set inst [$block findInst $name]
      lassign [$inst getLocation] cell_x cell_y
      set distance [expr {abs($cell_x / $dbu - $x) + abs($cell_y / $dbu - $y)}]
      if {![facing $iterm [$inst getBBox]] || ($kind eq "drive" && $distance > $site_reach)} {
        set far 1
      }
      dict for {corner file} $table_libs {
        dict set costs $corner [expr {[dict get $costs $corner] +
          [liberty_lookup $file [[$inst getMaster] getName] cell_EDGE 0.4 [expr {0.005 + $wire_cap * $distance}]]}]
      }
    }
    if {$kind eq "hold"} {
      dict for {corner cost} $costs {
        set room [expr {[dict exists $setup_room $target $corner] ? [dict get $setup_room $target $corner] : $setup_window}]
        if {$room - 1.05 * $cost < [dict get $hold_floor $target]} {
          set far 1
        }
      }
    }
    if {$far} {
      dict incr undone $kind
      dict set unplaceable [expr {[lindex $fix 4] eq "ahead" ? "ahead:$target" : $target}] 1
      puts $channel [list $kind $target]
      foreach name $cells {
        lappend removed $name
        set driver [driver_of [[[$block findInst $name] findITerm A] getNet]]
        if {$driver ne "NULL"} {
          lappend drivers [list [[$driver getInst] getName] [[$driver getMTerm] getName]]
        }
      }
    }
  }
  close $channel

  # each cell's two nets are joined again under the older name, and the emptied net stays until the global
  # route is done, since the incremental global route stops on a net deleted under it (remove_buffers crashed it)
  set emptied {}
  foreach name $removed {
    set inst [$block findInst $name]
    set keep [[$inst findITerm A] getNet]
    set empty [[$inst findITerm X] getNet]
    if {![string match eco_* [$empty getName]]} {
      lassign [list $empty $keep] keep empty
    }
    foreach iterm [$empty getITerms] {
      if {[$iterm getInst] ne $inst} {
        $iterm disconnect
        $iterm connect $keep
      }
    }
    odb::dbInst_destroy $inst
    lappend emptied $empty
  }
  puts "eco round $round: [llength $removed] cells taken out again, too far from their pins\
    ([expr {[dict size $undone] ? $undone : {none}}])"

  # every net on a new or resized cell is routed again, and so is each net that a removed cell joined up
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      dict set changed $name $inst
    }
  }
  set rerouted [dict create]
  foreach entry $drivers {
    lassign $entry name pin
    set inst [$block findInst $name]
    if {$inst ne "NULL" && [[$inst findITerm $pin] getNet] ne "NULL"} {
      set net [[$inst findITerm $pin] getNet]
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $rerouted [$net getName]]} {
        continue
      }
      dict set rerouted [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts "eco round $round: [dict size $rerouted] nets to route again"
  global_route -end_incremental -congestion_report_file $eco_dir/round${round}_congestion.rpt
  foreach net $emptied {
    odb::dbNet_destroy $net
  }
  detailed_route -output_drc $flow_dir/13_eco_drc.rpt -droute_end_iter $route_end_iteration -verbose 1

  # the antenna passes wait for the last round (below): each pass reroutes every net that takes a diode, and in
  # closing_11 the first round's passes started from 12,583, 8,038 and 4,504 router violations and took about
  # 35 minutes each, while the next round's edits and reroute would break the rule on other nets again
  finish_routing "eco round $round"

  set previous $tag
  set tag round$round
  extract $flow_dir/13_eco.odb $eco_dir/$tag.spef
  time_views $tag $flow_dir/13_eco.odb $eco_dir/$tag.spef
  set current_odb $flow_dir/13_eco.odb
  set current_spef $eco_dir/$tag.spef
  collect_misses $tag

  # rounds go on while some class improves in some view
  set improved 0
  foreach mode $eco_modes {
    foreach corner $eco_corners {
      lassign [dict get $view_summary $previous $mode $corner] setup hold slew capacitance fanout endpoints
      lassign [dict get $view_summary $tag $mode $corner] setup_after hold_after slew_after capacitance_after fanout_after endpoints_after
      if {$setup_after > $setup + 0.001 && $setup < $setup_margin || $hold_after > $hold + 0.001 && $hold < 0 ||
          $slew_after < $slew || $capacitance_after < $capacitance || $fanout_after < $fanout || $endpoints_after < $endpoints} {
        set improved 1
      }
    }
  }
  if {!$improved} {
    puts "eco round $round: no class improved in any view, so the rounds stop"
    break
  }
}

# the antenna passes on the last round's routes; the diodes come after the last views, which read 1.1 fF
# less per diode (the kit's slow Liberty)
if {$changed_any} {
  set violations [check_antennas]
  for {set pass 1} {$violations > 0 && $pass < $antenna_passes} {incr pass} {
    puts "antenna: $violations nets over the limit after the last eco round, routing pass $pass"
    set ::env(ECO_STEP) antenna
    set ::env(ECO_PASS) $pass
    set log $eco_dir/antenna_pass$pass.log
    if {[catch {exec openroad -exit -no_init -threads $::env(THREADS) flow/eco.tcl >& $log} message]} {
      fail "antenna pass $pass stopped ($message), see $log"
    }
    unset ::env(ECO_STEP)
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp -line "^antenna: (\\d+) nets over the limit after antenna pass $pass\$" $text line violations]} {
      fail "antenna pass $pass printed no antenna count, see $log"
    }
    foreach line [regexp -all -inline -line {^(?:route|antenna): .*$} $text] {
      puts $line
    }
  }
  puts "antenna: $violations nets over the limit after the antenna passes"
} else {
  check_clock_pins 13_eco
  save_stage 13_eco
}

# before and after, and the delay cells against the cell area
foreach mode $eco_modes {
  foreach corner $eco_corners {
    lassign [dict get $view_summary before $mode $corner] setup hold slew capacitance fanout endpoints
    lassign [dict get $view_summary $tag $mode $corner] setup_after hold_after slew_after capacitance_after fanout_after endpoints_after
    puts [format "eco summary %s %s: worst setup %s -> %s ns, worst hold %s -> %s ns, hold endpoints %d -> %d, slew %d -> %d, capacitance %d -> %d, fanout %d -> %d" \
      $mode $corner $setup $setup_after $hold $hold_after $endpoints $endpoints_after $slew $slew_after \
      $capacitance $capacitance_after $fanout $fanout_after]
  }
}
set hold_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^(eco_)?hold\d+$} [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
  }
}
puts [format "hold buffers: %.0f um2 of %.0f um2 cell area, %.2f%% (limit %.0f%%)" \
  $hold_area $cell_area [expr {100 * $hold_area / $cell_area}] [expr {100 * $hold_buffer_share}]]
