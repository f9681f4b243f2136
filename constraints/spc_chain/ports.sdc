# Every port is registered on both sides of the boundary, so each budget is
# one share of a flop-to-flop path of 813.8 - 25 = 788.8 ps. These are the
# second budgets, set from flat timing of all four placements and derived
# in the budget record. The first gave every input 500 ps and every output
# 538.8 ps outside at the maximum and 0 at the minimum, and the second never
# gives the partition more time than that. The same absolute delays hold in
# shift mode, where the wires are the same.
set input_outside 500
set output_outside 538.8

# The upper chains' samples come from the top's stations in the middle
# channel, which left 405 ps outside u_chain3's sample inputs. The 100 ps
# margin of the second budget takes them over the first.
set sample_input_outside 510

# The top's registers that take the outputs sit next to the pins, and in
# flat timing the data could change 1.8 ps before the mean clock arrival at
# the partition's registers. Hold is kept 10 ps beyond that.
set sample_output_early -12
set control_output_early -11
set control_input_outside $input_outside

# a part that is closed on a budget of its own names its file in
# part_budget, which sets these values again
if {[info exists part_budget]} {
  source $part_budget
}

# drivers, clock too, and loads: a neighbour's port buffer across a
# short channel
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# samples in, south edge
set sample_inputs [get_ports {in_valid in_i[*] in_q[*]}]
set_input_delay -max $sample_input_outside {*}$core_outside $sample_inputs
set_input_delay -min 0 {*}$core_outside $sample_inputs

# samples out, north edge
set sample_outputs [get_ports {out_valid out_i[*] out_q[*]}]
set_output_delay -max $output_outside {*}$core_outside $sample_outputs
set_output_delay -min $sample_output_early {*}$core_outside $sample_outputs

# basis bus, east edge
set basis_inputs [get_ports {basis_valid basis_pair[*] basis_data[*]}]
set_input_delay -max $input_outside {*}$core_outside $basis_inputs
set_input_delay -min 0 {*}$core_outside $basis_inputs
set basis_outputs [get_ports {basis_advance basis_restart}]
set_output_delay -max $output_outside {*}$core_outside $basis_outputs
set_output_delay -min 0 {*}$core_outside $basis_outputs

# configuration, context and reset, east edge
set control_inputs [get_ports {rst_n run ctx_switch ctx_id[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay -max $control_input_outside {*}$core_outside $control_inputs
set_input_delay -min 0 {*}$core_outside $control_inputs
set control_outputs [get_ports {ctx_done p_ready cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay -max $output_outside {*}$core_outside $control_outputs
set_output_delay -min $control_output_early {*}$core_outside $control_outputs

# scan, east edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -max $input_outside {*}$core_outside $scan_inputs
set_input_delay -min 0 {*}$core_outside $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -max $output_outside {*}$core_outside $scan_outputs
set_output_delay -min 0 {*}$core_outside $scan_outputs
