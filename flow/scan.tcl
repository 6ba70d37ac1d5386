source flow/common.tcl
load_stage 5_regions

# every flop gets its scan twin before the grid, since scan_replace fails once the grid exists
scan_replace

set plain {}
foreach {flop twin} $scan_twins {
  foreach inst [get_cells -hierarchical -filter "ref_name == $flop" *] {
    lappend plain [get_full_name $inst]
  }
}
set scan_count 0
foreach {flop twin} $scan_twins {
  incr scan_count [llength [get_cells -hierarchical -filter "ref_name == $twin" *]]
}
puts "scan: $scan_count scan flops, [llength $plain] flops left without a twin"
if {[llength $plain] > 0} {
  fail "flops without scan: [lrange $plain 0 9]"
}

# until the chains are stitched, each enable takes the scan_en pin and each scan input its own flop's
# output, so that no scan pin floats or is left as an unconstrained endpoint
set block [ord::get_db_block]
set enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$enable eq "NULL"} {
  fail "the scan_en pad drives no net"
}
set tied 0
foreach inst [$block getInsts] {
  set sce [$inst findITerm SCE]
  set scd [$inst findITerm SCD]
  if {$sce eq "NULL" || $scd eq "NULL" || [[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  if {[$sce getNet] eq "NULL"} {
    $sce connect $enable
  }
  if {[$scd getNet] eq "NULL"} {
    set output [$inst findITerm Q]
    set own [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    $scd connect [expr {$own eq "NULL" ? $enable : $own}]
    incr tied
  }
}
puts "scan: $tied scan inputs held on their own outputs until stitching"

save_stage 6_scan
