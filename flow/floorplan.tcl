source flow/common.tcl
source $flow_dir/floorplan_figures.tcl

read_views
read_verilog $flow_dir/synth.v
link_design $top
read_sdc $sdc_file

initialize_floorplan -die_area $die_area -core_area $core_area -site $site

# tracks on the cell grid; the kit's own pitches miss it
foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# abc buffers go, the ones named in the rtl stay
set abc_buffers {}
foreach inst [get_cells -hierarchical *] {
  set master [get_property [get_lib_cells -of_objects $inst] name]
  if {[string match sg13g2_buf_* $master]} {
    if {[regexp {(^|\.)_[0-9]+_$} [get_name $inst]]} {
      lappend abc_buffers [get_name $inst]
    }
  }
}
# remove_buffers strips every buffer when its argument matches nothing, so each name is passed alone
set buffer_count [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*" *]]
if {[llength $abc_buffers] > 0} {
  remove_buffers {*}$abc_buffers
}
set kept [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_buf_*" *]]
puts "floorplan: [llength $abc_buffers] abc buffers removed, $kept of $buffer_count buffers kept"
if {$buffer_count - $kept > [llength $abc_buffers]} {
  fail "remove_buffers took buffers that abc did not insert"
}

save_stage 2_floorplan
