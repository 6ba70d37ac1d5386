source flow/common.tcl
load_stage 6_scan

# supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# core grid, fed by the pads through the ring; Metal5 runs along the rails, so its straps
# belong to the memory grids only (core straps there gave PDN-0179 and fed no rail)
define_pdn_grid -name core_grid -voltage_domains CORE
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_core_offset
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
dict with strap_top1 {
  add_pdn_stripe -grid core_grid -layer TopMetal1 -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
dict with strap_top2 {
  add_pdn_stripe -grid core_grid -layer TopMetal2 -width $width -pitch $pitch -offset $offset -extend_to_core_ring
}
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# memories: Metal5 across their upright Metal4 supply pins
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells $macro_cells -halo $macro_halo
dict with macro_strap_metal5 {
  add_pdn_stripe -grid sram_grid -layer Metal5 -width $width -pitch $pitch -offset $offset
}
add_pdn_connect -grid sram_grid -layers {Metal4 Metal5}
add_pdn_connect -grid sram_grid -layers {Metal5 TopMetal1}

pdngen

# pdngen finds no pad pin facing the ring on these pads, so each core supply pad gets its own strap.
# the VDD ring is outside the VSS ring; a strap runs on the top layer that crosses the other net's ring
proc overlap {a b} {
  list [expr max([lindex $a 0], [lindex $b 0])] [expr max([lindex $a 1], [lindex $b 1])] \
    [expr min([lindex $a 2], [lindex $b 2])] [expr min([lindex $a 3], [lindex $b 3])]
}

proc via_array {swire via box} {
  lassign $box x0 y0 x1 y1
  set pitch 2000
  for {set x [expr $x0 + 1000]} {$x <= $x1 - 1000} {incr x $pitch} {
    for {set y [expr $y0 + 1000]} {$y <= $y1 - 1000} {incr y $pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
}

proc box_of {shape} {
  list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
}

proc to_die {inst box} {
  lassign [$inst getLocation] left bottom
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign $box x0 y0 x1 y1
  switch [$inst getOrient] {
    R0 {list [expr $left + $x0] [expr $bottom + $y0] [expr $left + $x1] [expr $bottom + $y1]}
    R90 {list [expr $left + $height - $y1] [expr $bottom + $x0] [expr $left + $height - $y0] [expr $bottom + $x1]}
    R180 {list [expr $left + $width - $x1] [expr $bottom + $height - $y1] [expr $left + $width - $x0] [expr $bottom + $height - $y0]}
    R270 {list [expr $left + $y0] [expr $bottom + $width - $x1] [expr $left + $y1] [expr $bottom + $width - $x0]}
  }
}

proc pad_strap {inst net_name} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set net [$block findNet $net_name]
  set core [box_of [$block getCoreArea]]
  set pad [box_of [$inst getBBox]]
  set side [dict get {R0 south R90 east R180 north R270 west} [$inst getOrient]]
  set vertical [expr {$side in {south north}}]
  set ring_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]
  set strap_layer [expr {$vertical && $net_name eq "VSS" ? "TopMetal1" : "TopMetal2"}]

  # the net's ring segment along this side
  set ring {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getWireShapeType] ne "RING" || [[$wire getTechLayer] getName] ne $ring_layer} {
        continue
      }
      lassign [box_of $wire] x0 y0 x1 y1
      if {($side eq "south" && $y1 <= [lindex $core 1]) || ($side eq "north" && $y0 >= [lindex $core 3]) ||
          ($side eq "west" && $x1 <= [lindex $core 0]) || ($side eq "east" && $x0 >= [lindex $core 2])} {
        set ring [list $x0 $y0 $x1 $y1]
      }
    }
  }

  # the pad's rail of the net nearest the core, on the strap layer where it has one
  set rail {}
  set rail_layer {}
  foreach layer [list $strap_layer [expr {$strap_layer eq "TopMetal1" ? "TopMetal2" : "TopMetal1"}]] {
    set best {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne $net} {
        continue
      }
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne $layer} {
            continue
          }
          set candidate [to_die $inst [box_of $shape]]
          set depth [dict get {south 3 north 1 west 2 east 0} $side]
          set value [lindex $candidate $depth]

          # the bond landing at the outer edge is no rail: a strap from it would cross the i/o rails
          if {abs($value - [lindex $pad [dict get {south 1 north 3 west 0 east 2} $side]]) < 90000} {
            continue
          }
          if {$best eq "" || ($side in {south west} && $value > [lindex $best $depth]) ||
              ($side in {north east} && $value < [lindex $best $depth])} {
            set best $candidate
          }
        }
      }
    }
    if {$best ne ""} {
      set rail $best
      set rail_layer $layer
      break
    }
  }
  if {$ring eq "" || $rail eq ""} {
    fail "no ring or rail for [$inst getName]"
  }

  # strap from the rail to the far edge of the ring, moved along the pad clear of the other net
  set other [$block findNet [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]]
  set blocked {}
  foreach swire [$other getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $strap_layer} {
        lappend blocked [box_of $wire]
      }
    }
  }
  set half 10000
  set low [lindex $pad [expr {$vertical ? 0 : 1}]]
  set high [lindex $pad [expr {$vertical ? 2 : 3}]]
  set middle [expr ($low + $high) / 2]
  set strap {}
  for {set step 0} {$step <= ($high - $low) / 2 - $half} {incr step 1000} {
    foreach centre [list [expr $middle - $step] [expr $middle + $step]] {
      if {$vertical} {
        set candidate [list [expr $centre - $half] [expr min([lindex $rail 1], [lindex $ring 1])] \
          [expr $centre + $half] [expr max([lindex $rail 3], [lindex $ring 3])]]
      } else {
        set candidate [list [expr min([lindex $rail 0], [lindex $ring 0])] [expr $centre - $half] \
          [expr max([lindex $rail 2], [lindex $ring 2])] [expr $centre + $half]]
      }
      set clear 1
      foreach box $blocked {
        lassign [overlap $candidate $box] x0 y0 x1 y1
        if {$x0 < $x1 + 2000 && $y0 < $y1 + 2000} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set strap $candidate
        break
      }
    }
    if {$strap ne ""} {
      break
    }
  }
  if {$strap eq ""} {
    fail "no room for a strap from [$inst getName] clear of [$other getName]"
  }
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $strap_layer] {*}$strap STRIPE
  set via [$tech findVia TopVia2EWNS]
  if {$ring_layer ne $strap_layer} {
    via_array $swire $via [overlap $strap $ring]
  }
  if {$rail_layer ne $strap_layer} {
    via_array $swire $via [overlap $strap $rail]
  }
}

foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "sg13g2_IOPadVdd"} {
    pad_strap $inst VDD
  } elseif {$master eq "sg13g2_IOPadVss"} {
    pad_strap $inst VSS
  }
}

# every supply pin on a net, and each core supply in one piece
set open_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
puts "pdn: [llength $open_pins] supply pins without a net"
if {[llength $open_pins] > 0} {
  fail "supply pins without a net: [lrange $open_pins 0 19]"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals -error_file $flow_dir/pdn_$net.rpt} message]} {
    fail "check_power_grid $net: $message"
  }
}

# each core supply pad reaches its ring
set unfed {}
foreach {pad_master net_name} {sg13g2_IOPadVdd VDD sg13g2_IOPadVss VSS} {
  set net [[ord::get_db_block] findNet $net_name]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $pad_master} {
      continue
    }
    set pad_box [$inst getBBox]
    set fed 0
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire xMin] <= [$pad_box xMax] && [$wire xMax] >= [$pad_box xMin] &&
            [$wire yMin] <= [$pad_box yMax] && [$wire yMax] >= [$pad_box yMin]} {
          set fed 1
        }
      }
    }
    if {!$fed} {
      lappend unfed [$inst getName]
    }
  }
}
if {[llength $unfed] > 0} {
  fail "supply pads without a wire to their ring: $unfed"
}

save_stage 7_pdn
