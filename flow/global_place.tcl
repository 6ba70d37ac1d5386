source flow/common.tcl
load_stage 7_pdn

set_routing_layers -signal $min_signal_layer-$max_signal_layer
set_dont_use $dont_use

# pin-edge buffers
# each buffer sits in the row next to its macro's halo, under its pin, and is fixed there, so the macro
# pin drives a few microns and the buffer drives the way round the macro
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set edge_master [[ord::get_db] findMaster $pin_edge_buffer]
set edge_buffers 0
set edge_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $pin_edge_macros [string map {\\ {}} [$inst getName]]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set macro_buffers 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![string match $pin_edge_pins [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found pin_x pin_y
    set below [expr {$pin_y - [$box yMin] < [$box yMax] - $pin_y}]
    set edge [expr {$below ? [$box yMin] - $macro_halo * $dbu : [$box yMax] + $macro_halo * $dbu}]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {$pin_x < [$row_box xMin] || $pin_x > [$row_box xMax]} {
        continue
      }
      set gap [expr {$below ? $edge - [$row_box yMax] : [$row_box yMin] - $edge}]
      if {$gap >= 0 && ($best eq "" || $gap < $best_gap)} {
        set best $row
        set best_gap $gap
      }
    }
    if {$best eq ""} {
      fail "no row beside [$inst getName] for [[$iterm getMTerm] getName]"
    }
    lassign [$best getOrigin] row_x row_y
    set step [[$best getSite] getWidth]
    set x [expr {$row_x + (($pin_x - [$edge_master getWidth] / 2 - $row_x) / $step) * $step}]
    set name "pin_edge_[incr edge_buffers]"
    set buffer [odb::dbInst_create $block $edge_master $name]
    set load_net [odb::dbNet_create $block "${name}_net"]
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        $load disconnect
        $load connect $load_net
      }
    }
    foreach load [$net getBTerms] {
      fail "[$net getName] at a macro pin edge reaches a port"
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $load_net
    $buffer setOrient [$best getOrient]
    $buffer setLocation $x $row_y
    $buffer setPlacementStatus FIRM
    lappend edge_cells $buffer
    incr macro_buffers
  }
  puts "place: $macro_buffers pin-edge buffers at [$inst getName]"
}
if {$edge_buffers == 0} {
  fail "no pin-edge buffer placed"
}

# dont_touch also bars the supply connections, so it follows them
global_connect
foreach buffer $edge_cells {
  $buffer setDoNotTouch 1
}

# with the buffers there, placement drew the read data flops and their unit into the channels, and the
# first global route could not clear them in 250 iterations, so the channels take no cell but the buffers
foreach inst [$block getInsts] {
  if {[lsearch -exact $pin_edge_macros [string map {\\ {}} [$inst getName]]] < 0} {
    continue
  }
  set box [$inst getBBox]
  set top [expr {[$box yMin] - $macro_halo * $dbu}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $macro_halo * $dbu}] \
    [expr {$top - $amp_channel * $dbu}] [expr {[$box xMax] + $macro_halo * $dbu}] $top]
  $blockage setSoft
  puts "place: soft blockage over the channel of [$inst getName]"
}
# timing-driven mode stopped in its buffering (RSZ-2008 on a max_cap buffer), so timing repair waits
# for the detailed placement stage
global_placement -density $place_density -routability_driven

report_timing_figures 8_global_place
write_def $flow_dir/8_global_place.def
save_stage 8_global_place
