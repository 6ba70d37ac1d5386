source [file join [file dirname [info script]] .. .. .. flow settings.tcl]

# a test die with two stagger groups of six flops on four chains, where chain 1 ends on a synchronizer first stage
set utilization 0.0
set utilization_tolerance 1.0
set pads_per_side {north 0 east 0 south 2 west 2}
set pads_north {}
set pads_east {}
set pads_south {afey_data[0] afey_data[1]}
set pads_west {afex_data[0] afex_data[1]}
set scan_inputs {afex_data[0] afex_data[1] afey_data[0] afey_data[1]}
set scan_outputs {afex_ctrl[0] afex_ctrl[1] afey_ctrl[0] afey_ctrl[1]}
set scan_group_share {0.4 0.6}
