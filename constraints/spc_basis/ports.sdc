# Every port is registered on both sides of the boundary, so each budget is
# one share of a flop-to-flop path of 813.8 - 25 = 788.8 ps. These are the
# second budgets, set from flat timing and derived in the budget record.
# The first gave every input 500 ps and every output 538.8 ps outside at the
# maximum and 0 at the minimum, and the second never gives the partition
# more time than that. The same absolute delays hold in shift mode, where
# the wires are the same.
set input_outside 500
set output_outside 538.8

# The top's registers that take cfg_rdata and the answers sit next to the
# south pins and are clocked after the partition's registers, so in flat
# timing the data could change 1.7 ps before the mean clock arrival. Hold is
# kept 10 ps beyond that.
set control_output_early -12
set control_output_outside $output_outside
set control_input_early 0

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

# basis buses to chains 0 and 1 (west edge) and 2 and 3 (east edge)
set basis_outputs [get_ports {basis*_valid basis*_pair[*] basis*_data[*]}]
set_output_delay -max $output_outside {*}$core_outside $basis_outputs
set_output_delay -min 0 {*}$core_outside $basis_outputs
set basis_inputs [get_ports {basis*_advance basis*_restart}]
set_input_delay -max $input_outside {*}$core_outside $basis_inputs
set_input_delay -min 0 {*}$core_outside $basis_inputs

# configuration, context and reset, south edge
set control_inputs [get_ports {rst_n run ctx_switch ctx_id[*] cfg_req cfg_we cfg_addr[*] cfg_wdata[*]}]
set_input_delay -max $input_outside {*}$core_outside $control_inputs
set_input_delay -min $control_input_early {*}$core_outside $control_inputs
set control_outputs [get_ports {ctx_done cfg_ack cfg_err cfg_rdata[*]}]
set_output_delay -max $control_output_outside {*}$core_outside $control_outputs
set_output_delay -min $control_output_early {*}$core_outside $control_outputs

# scan, south edge
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay -max $input_outside {*}$core_outside $scan_inputs
set_input_delay -min 0 {*}$core_outside $scan_inputs
set scan_outputs [get_ports {scan_out[*]}]
set_output_delay -max $output_outside {*}$core_outside $scan_outputs
set_output_delay -min 0 {*}$core_outside $scan_outputs
