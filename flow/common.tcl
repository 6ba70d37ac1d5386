source flow/settings.tcl

set flow_dir $::env(FLOW_DIR)
set sdc_file $::env(SDC_FILE)
set_thread_count $::env(THREADS)

proc read_views {{with_lef 1}} {
  global tech_lef cell_lef pad_lefs macro_lefs cell_lib pad_lib macro_libs
  if {$with_lef} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef [concat $pad_lefs $macro_lefs] {
      read_lef $lef
    }
  }
  read_liberty $cell_lib
  read_liberty $pad_lib
  foreach lib $macro_libs {
    read_liberty $lib
  }
}

proc load_stage {name} {
  global flow_dir sdc_file rc_script
  read_views 0
  read_db $flow_dir/$name.odb
  read_sdc $sdc_file
  source $rc_script
  set_derates
}

# hold is repaired at both corners in one session, since a slow-only repair leaves fast misses
proc load_corners {odb} {
  global slow_libs fast_libs sdc_file rc_script
  define_corners slow fast
  foreach corner {slow fast} {
    foreach lib [set ${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  read_sdc $sdc_file
  source $rc_script
  set_derates
}

# the specification's 5% on-chip variation, on cells and nets, early and late
proc set_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
}

# test_mode is a constant in every mode, so the timer gives its net no slew and design repair passes it by,
# while the sign-off limits the slew of every net; the constant is lifted for the repair
proc drive_repair {args} {
  unset_case_analysis [get_ports test_mode]
  repair_design {*}$args
  set_case_analysis 0 [get_ports test_mode]
}

proc connect_gate_clones {} {
  set block [ord::get_db_block]
  set connected 0
  foreach inst [$block getInsts] {
    if {![regexp {^clone_\d+_(.+)$} [$inst getName] -> original_name]} {
      continue
    }
    set original [$block findInst $original_name]
    if {$original eq "NULL"} {
      fail "gate clone [$inst getName] has no original"
    }
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm getNet] eq "NULL" && [$iterm isInputSignal]} {
        set net [[$original findITerm $pin] getNet]
        if {$net ne "NULL"} {
          $iterm connect $net
          incr connected
        }
      }
    }
  }
  puts "place: $connected open input pins of cloned cells joined their original's nets"
}

# a clock gate cloned by a repair came without its clock (clone_1_u_core.u_unmix.u_mag1_gate.u_icg in the
# tree stage of closing_4), so every clock pin of a flop or gate must have a net
proc check_clock_pins {stage} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] in {CLK GATE_CLK}} {
        if {[$iterm getNet] eq "NULL"} {
          lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {[llength $open] > 0} {
    fail "$stage: [llength $open] clock pins without a net: [lrange $open 0 9]"
  }
  puts "checks $stage: every clock pin has a net"
}

proc report_timing_figures {stage} {
  global flow_dir
  tee -variable worst -quiet {report_worst_slack -max -digits 3}
  tee -variable total -quiet {report_tns -max -digits 3}
  tee -variable hold -quiet {report_worst_slack -min -digits 3}
  set worst [lindex $worst end]
  set total [lindex $total end]
  set hold [lindex $hold end]
  set wns [expr min(0, $worst)]
  puts "timing $stage: wns $wns ns, tns $total ns, worst setup slack $worst ns, worst hold slack $hold ns"
  set channel [open $flow_dir/$stage.timing w]
  puts $channel "wns $wns\ntns $total\nworst_setup $worst\nworst_hold $hold"
  close $channel
}

# repair and tree buffers join no group, so every free cell that lies in a region joins it before legalization;
# a cell over a macro or its halo joins the nearest region when that is nearer than the macro's side ends,
# since legalization keeps free cells out of every region and pushed such cells up to 400 um into the gaps
proc join_regions {} {
  global macro_halo
  set block [ord::get_db_block]
  set halo [expr {$macro_halo * [$block getDbUnitsPerMicron]}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend macros [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  set boxes {}
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
      lappend boxes [list [lindex [$region getGroups] 0] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set joined 0
  set moved_in 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] ne "CORE" || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] x y
    set best ""
    set best_distance 0
    foreach box $boxes {
      lassign $box group x0 y0 x1 y1
      set dx [expr {max($x0 - $x, 0, $x - $x1 + 1)}]
      set dy [expr {max($y0 - $y, 0, $y - $y1 + 1)}]
      set distance [expr {$dx + $dy}]
      if {$best eq "" || $distance < $best_distance} {
        set best $group
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      continue
    }
    if {$best_distance > 0} {
      set side_distance ""
      foreach macro $macros {
        lassign $macro x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set side_distance [expr {min($x - $x0, $x1 - $x)}]
          break
        }
      }
      if {$side_distance eq "" || $best_distance >= $side_distance} {
        continue
      }
      incr moved_in
    }
    $best addInst $inst
    incr joined
  }
  puts "place: $joined free cells joined a region, $moved_in of them from over a macro"
}

# setup repair can string dozens of rebuffer cells in series on one side path, each a few tenths of a
# nanosecond, which legalization then spreads; runs of three or more are taken out again
proc remove_buffer_chains {} {
  set block [ord::get_db_block]
  set next [dict create]
  set later [dict create]
  foreach inst [$block getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
    if {$net eq "NULL" || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]] != 1} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        dict set next [[$iterm getInst] getName] [$inst getName]
        dict set later [$inst getName] 1
      }
    }
  }
  set names {}
  dict for {head -} $next {
    if {[dict exists $later $head]} {
      continue
    }
    set run [list $head]
    while {[dict exists $next [lindex $run end]]} {
      lappend run [dict get $next [lindex $run end]]
    }
    if {[llength $run] >= 3} {
      lappend names {*}$run
    }
  }
  puts "repair: [llength $names] rebuffer cells in runs of three or more taken out"
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}
