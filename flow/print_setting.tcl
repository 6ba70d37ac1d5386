source flow/settings.tcl
puts [set [lindex $argv 0]]
