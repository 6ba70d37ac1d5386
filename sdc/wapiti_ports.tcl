# port groups
set afe_data(x) [get_ports {afex_data[*]}]
set afe_data(y) [get_ports {afey_data[*]}]
set afe_ctrl(x) [get_ports {afex_ctrl[*]}]
set afe_ctrl(y) [get_ports {afey_ctrl[*]}]
set host_inputs [get_ports {spi_sclk spi_cs_n spi_mosi vsync}]
set status_outputs [get_ports {irq bist_done bist_fail}]

# scan ports by stagger group, chains 2k and 2k+1 in group k
set scan_in_names {
  {afex_data[0] afex_data[1]}
  {afex_data[2] afex_data[3]}
  {afey_data[0] afey_data[1]}
  {afey_data[2] afey_data[3]}
}
set scan_out_names {
  {afex_ctrl[0] afex_ctrl[1]}
  {afex_ctrl[2] afex_ctrl[3]}
  {afey_ctrl[0] afey_ctrl[1]}
  {afey_ctrl[2] afey_ctrl[3]}
}

# inputs that the tester drives as plain data in test mode
set special_inputs {clk afex_clk afey_clk test_mode scan_en rst_n}
set tester_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni $special_inputs} {
    lappend tester_inputs $port
  }
}

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 12.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
