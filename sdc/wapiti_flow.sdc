source [file join [file dirname [info script]] wapiti_func.sdc]

# the flow leaves scan_en free, so its net gets a buffer tree and the shift
# paths between scan flops get hold repair; sign-off's modes hold it by case
# analysis. test_mode stays low, so every group is on clk as in capture.
unset_case_analysis [get_ports scan_en]
set_input_delay -clock clk 0.0 [get_ports scan_en]

# scan_en changes only while the tester runs the shift clock at 40 ns, so the
# flow bounds it by that period alone; no sign-off mode times it, since each
# holds it by case analysis (1 in shift, 0 in func and capture)
set_max_delay 40.0 -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]

# the cells allow 2.5 ns edges and the memories 1 ns; repair aims at 0.8 ns,
# since slower edges on long nets cost more delay than their buffers
set_max_transition 0.8 [current_design]
