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

# the specification's 5% on-chip variation, on cells and nets, early and late
proc set_derates {} {
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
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

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}
