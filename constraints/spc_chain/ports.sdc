# Every port is registered on both sides of the boundary, so each budget is
# one share of a flop-to-flop path of 813.8 - 25 = 788.8 ps: 250 ps in the
# launching partition (clock to QN, buffer, route to its pin), 250 ps in
# spc_top (channel wire, repeaters, tree offset between partitions) and
# 288.8 ps in the capturing partition (route from its pin, setup). An input
# therefore sees 500 ps outside, an output 538.8 ps. The same absolute
# delays hold in shift mode, where the wires are the same. The minimum
# delays give no credit for the neighbour's clock to QN.
set input_outside 500
set output_outside 538.8

# drivers, clock too, and loads: a neighbour's port buffer across a
# short channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# samples in, south edge
set sample_inputs [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay -max $input_outside {*}$core_outside $sample_inputs
set_input_delay -min 0 {*}$core_outside $sample_inputs

# samples out, north edge
set sample_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay -max $output_outside {*}$core_outside $sample_outputs
set_output_delay -min 0 {*}$core_outside $sample_outputs

# basis bus, east edge
set basis_inputs [get_ports {basis_valid basis_pair[*] basis_data[*]}]
set_input_delay -max $input_outside {*}$core_outside $basis_inputs
set_input_delay -min 0 {*}$core_outside $basis_inputs
set basis_outputs [get_ports {basis_advance basis_restart}]
set_output_delay -max $output_outside {*}$core_outside $basis_outputs
set_output_delay -min 0 {*}$core_outside $basis_outputs

# configuration, context and reset, east edge
set control_inputs [get_ports {rst_n run ctx_switch ctx_id[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay -max $input_outside {*}$core_outside $control_inputs
set_input_delay -min 0 {*}$core_outside $control_inputs
set control_outputs [get_ports {ctx_done p_ready cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay -max $output_outside {*}$core_outside $control_outputs
set_output_delay -min 0 {*}$core_outside $control_outputs

# scan, east edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -max $input_outside {*}$core_outside $scan_inputs
set_input_delay -min 0 {*}$core_outside $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -max $output_outside {*}$core_outside $scan_outputs
set_output_delay -min 0 {*}$core_outside $scan_outputs
