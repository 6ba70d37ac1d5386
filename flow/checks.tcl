source flow/common.tcl
set stage $::env(CHECK_STAGE)
read_views 0
read_db $flow_dir/$stage.odb

# constraints that match nothing
tee -variable sdc_messages -quiet [list read_sdc $sdc_file]
set unmatched [regexp -all -inline -line {^\[WARNING STA-[0-9]+\].*} $sdc_messages]
source $rc_script
set_derates
puts "checks: [llength $unmatched] warnings reading the constraints"
foreach line $unmatched {
  puts "  $line"
}

# unconstrained endpoints, unclocked registers, loops
tee -variable setup_messages -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set setup_lines [regexp -all -inline -line {^Warning:.*} $setup_messages]
puts "checks: [llength $setup_lines] check_setup findings"
foreach line $setup_lines {
  puts "  $line"
}
set channel [open $flow_dir/$stage.check_setup.rpt w]
puts $channel $setup_messages
close $channel

# supply pins and grids
set open_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
puts "checks: $open_pins supply pins without a net"
set grid_errors {}
# cells are legal only after detailed placement, so before it the grid is checked without them
set grid_options [expr {$stage eq "10_place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -dont_require_terminals {*}$grid_options -error_file $flow_dir/$stage.grid_$net.rpt} message]} {
    lappend grid_errors "$net: $message"
  }
}

if {[llength $unmatched] || [llength $setup_lines] || $open_pins || [llength $grid_errors]} {
  fail "constraints or supplies of $stage: [llength $unmatched] unmatched, [llength $setup_lines] setup findings, $open_pins open supply pins, grid: $grid_errors"
}
puts "checks: $stage passed"
