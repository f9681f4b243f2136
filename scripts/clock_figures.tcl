set corner $::env(CORNER)
set corners [list $corner]
source flow/common/load.tcl
read_db $build/final/final.odb
read_spef $build/final/final.spef

set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) $corner
set ::clock_tree_built 1
read_sdc [mode_sdc $level func]
set_propagated_clock [all_clocks]

# flops only: macros and partitions left out
proc flop_clock_pins {clock} {
  set pins {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match fake* $master] && ![string match spc_* $master]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc summary {pins} {
  set values [lmap pin $pins {get_property $pin arrival_max_rise}]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  set sorted [lsort -real $values]
  return [format "count %d mean %.1f min %.1f max %.1f skew %.1f" [llength $values] [expr {$sum / [llength $values]}] \
    [lindex $sorted 0] [lindex $sorted end] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

# port registers: flops that take a functional input or drive a functional output
set functional {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {![regexp {^(clk|cfg_clk|rst_n|cfg_rst_n|scan_.*)$} [regsub {\[.*} $name {}]]} {
    lappend functional $port
  }
}
set port_flops {}
set inputs [get_ports $functional -filter "direction == input"]
foreach path [find_timing_paths -path_delay max -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {![get_property $pin is_port]} {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
  }
}
set outputs [get_ports $functional -filter "direction == output"]
foreach path [find_timing_paths -path_delay max -to $outputs -group_path_count 100000 -endpoint_path_count 100000 -unique_paths_to_endpoint] {
  set pin [get_property $path startpoint]
  if {![get_property $pin is_port]} {
    lappend port_flops [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_flops [lsort -unique $port_flops]

# worst slack of each functional port
foreach port $functional {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set side [expr {$direction eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay $side $port -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths]} {
      puts "PORT $level $corner $delay $direction $name [format %.1f [get_property [lindex $paths 0] slack]]"
    }
  }
}

# paths through the SRAM macros
set macros [get_cells * -hierarchical -filter "ref_name =~ fake*"]
if {[llength $macros]} {
  foreach {label delay side} {from_setup max -from into_setup max -to into_hold min -to} {
    set paths [find_timing_paths -path_delay $delay $side $macros -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      puts "MACRO $level $corner $label [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
    }
  }
}

# clock arrival at nominal delay, without the variation derates
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach clock [all_clocks] {
  set name [get_name $clock]
  set pins [flop_clock_pins $clock]
  puts "CLOCK $level $corner $name all [summary $pins]"
  set port_pins {}
  foreach pin $pins {
    if {[get_full_name [get_cells -of_objects $pin]] in $port_flops} {
      lappend port_pins $pin
    }
  }
  if {[llength $port_pins]} {
    puts "CLOCK $level $corner $name ports [summary $port_pins]"
  }
}

