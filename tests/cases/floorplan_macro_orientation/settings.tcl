source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

# a four-pad test die with no standard cells
set utilization 0.0
set utilization_tolerance 0.01
set pads_per_side {north 1 east 1 south 1 west 1}
set pads_north {clk}
set pads_east {u_pad_vdd_east}
set pads_south {u_pad_vss_south_0}
set pads_west {afex_clk}
set scan_inputs {}
