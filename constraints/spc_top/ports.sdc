# Budgets are the specification's port delays. Partition pins are inside
# the die and are timed through the partitions' own views.

# drivers, clocks too, and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# dfe samples, south edge, nearby front end
set dfe_inputs [get_ports {dfe*}]
set_input_delay -max 366 {*}$core_outside $dfe_inputs
set_input_delay -min 0 {*}$core_outside $dfe_inputs

# cancelled samples, north edge
set sample_outputs [get_ports {out*}]
set_output_delay -max 326 {*}$core_outside $sample_outputs
set_output_delay -min 0 {*}$core_outside $sample_outputs

# tdd strobe and context, west edge, distant timing controller
set tdd_inputs [get_ports {tdd_*}]
set_input_delay -max 448 {*}$core_outside $tdd_inputs
set_input_delay -min 0 {*}$core_outside $tdd_inputs

# axi4-lite, west edge, on the configuration clock
set axi_inputs [get_ports -filter "direction == input" {s_axi_*}]
set_input_delay -max 814 {*}$cfg_outside $axi_inputs
set_input_delay -min 0 {*}$cfg_outside $axi_inputs
set axi_outputs [get_ports -filter "direction == output" {s_axi_*}]
set_output_delay -max 814 {*}$cfg_outside $axi_outputs
set_output_delay -min 0 {*}$cfg_outside $axi_outputs

# scan, west edge: the tester gets half a core period either way. The
# top's last own chain (bit 3) holds the cfg_clk flops, so its pins are
# timed against cfg_clk and no scan path crosses between the clocks.
set cfg_scan_pins {scan_in[3] scan_out[3]}
set scan_inputs [get_ports scan_en]
set scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  if {[get_full_name $port] in $cfg_scan_pins} {
    continue
  }
  if {[string match scan_in* [get_full_name $port]]} {
    lappend scan_inputs $port
  } else {
    lappend scan_outputs $port
  }
}
set_input_delay -max 406.9 {*}$core_outside $scan_inputs
set_input_delay -min 0 {*}$core_outside $scan_inputs
set_output_delay -max 406.9 {*}$core_outside $scan_outputs
set_output_delay -min 0 {*}$core_outside $scan_outputs
set_input_delay -max 406.9 {*}$cfg_outside [get_ports {scan_in[3]}]
set_input_delay -min 0 {*}$cfg_outside [get_ports {scan_in[3]}]
set_output_delay -max 406.9 {*}$cfg_outside [get_ports {scan_out[3]}]
set_output_delay -min 0 {*}$cfg_outside [get_ports {scan_out[3]}]

# rst_n and cfg_rst_n are asynchronous at the pins and enter two-flop
# synchronizers on their own clocks. The bound keeps each pin's wire to the
# first stage within a core period. Hold has no meaning there.
set reset_inputs [get_ports {rst_n cfg_rst_n}]
set_max_delay 813.8 -ignore_clock_latency -from $reset_inputs
set_false_path -hold -from $reset_inputs
