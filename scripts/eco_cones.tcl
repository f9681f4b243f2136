# usage: LEVEL=spc_chain ECO=NAME ECO_NETLIST=SYNTH.v ECO_REGISTERS="PATTERNS"
#        ECO_START=START.odb ECO_CELLS=OUT.tcl, from make
source flow/common/load.tcl

set eco $::env(ECO)
set prefix ${eco}_
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# netlist of the changed RTL: each instance's master and pins, each net's
# driver
set instances [dict create]
set drivers [dict create]
set port_names {}
set output_pins [dict create]

proc pin_is_output {master_name pin} {
  global output_pins db
  if {![dict exists $output_pins $master_name $pin]} {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco_cones: no master $master_name in the libraries"
    }
    set mterm [$master findMTerm $pin]
    dict set output_pins $master_name $pin [expr {[$mterm getIoType] eq "OUTPUT"}]
  }
  return [dict get $output_pins $master_name $pin]
}

proc plain_name {text} {
  set text [string trim $text]
  if {[string index $text 0] eq "\\"} {
    set text [string range $text 1 end]
  }
  return [string trim $text]
}

set file [open $::env(ECO_NETLIST)]
set current {}
while {[gets $file line] >= 0} {
  if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
    if {$range eq ""} {
      lappend port_names $name
    } else {
      for {set bit $low} {$bit <= $high} {incr bit} {
        lappend port_names "$name\[$bit\]"
      }
    }
  } elseif {[regexp {^  ([A-Za-z]\w*)\s+(\\\S+|\S+)\s+\($} $line -> master name]} {
    set current [plain_name $name]
    dict set instances $current master $master
    dict set instances $current pins {}
  } elseif {$current ne "" && [regexp {^\s+\.(\w+)\((.*)\),?$} $line -> pin text]} {
    # a macro's bus comes as a concatenation, most significant bit first
    set connections {}
    if {[regexp {^\{(.*)\}$} [string trim $text] -> bits]} {
      set bits [lmap bit [split $bits ,] {plain_name $bit}]
      set width [llength $bits]
      foreach bit $bits {
        lappend connections "$pin\[[incr width -1]\]" $bit
      }
    } else {
      lappend connections $pin [plain_name $text]
    }
    foreach {bit_pin net} $connections {
      dict set instances $current pins $bit_pin $net
      if {[pin_is_output [dict get $instances $current master] $bit_pin]} {
        dict set drivers $net [list $current $bit_pin]
      }
    }
  } elseif {[regexp {^\s+\);} $line]} {
    set current {}
  }
}
close $file
set ports [dict create]
foreach name $port_names {
  dict set ports $name 1
}
puts "eco_cones: [dict size $instances] instances, [dict size $drivers] driven nets in $::env(ECO_NETLIST)"

proc is_register {master_name} {
  return [regexp {^(DFF|SDF|ICG|fake)} $master_name]
}

# changed and new registers of the RTL change
set targets {}
dict for {name data} $instances {
  foreach pattern $::env(ECO_REGISTERS) {
    if {[string match $pattern $name] && [is_register [dict get $data master]]} {
      lappend targets $name
      break
    }
  }
}
set targets [lsort -dictionary $targets]
set new_registers {}
foreach name $targets {
  if {[$block findInst $name] eq "NULL"} {
    lappend new_registers $name
  }
}
puts "eco_cones: [llength $targets] registers, [llength $new_registers] of them new"

# Fan-in cones, walked back from each target's D to registers and ports of
# the start database. A net of the changed RTL takes the start database's
# net where its driver is such a register's output or a port, and a new net
# where a copied cell drives it.
set net_map [dict create]
set cone_cells [dict create]
set net_count 0

proc map_net {net} {
  global net_map drivers instances ports block new_registers cone_cells prefix net_count
  if {[dict exists $net_map $net]} {
    return [dict get $net_map $net]
  }
  if {[dict exists $ports $net]} {
    set bterm [$block findBTerm $net]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco_cones: port $net is not in the start database"
    }
    dict set net_map $net [[$bterm getNet] getName]
    return [dict get $net_map $net]
  }
  if {![dict exists $drivers $net]} {
    error "eco_cones: net $net has no driver"
  }
  lassign [dict get $drivers $net] driver pin
  set master [dict get $instances $driver master]
  set start_inst [$block findInst $driver]
  if {[is_register $master] && [lsearch -exact $new_registers $driver] < 0} {
    if {$start_inst eq "NULL"} {
      error "eco_cones: register $driver is neither in the start database nor new"
    }
    set start_net [[$start_inst findITerm $pin] getNet]
    if {$start_net eq "NULL"} {
      error "eco_cones: $driver/$pin has no net in the start database"
    }
    dict set net_map $net [$start_net getName]
    return [dict get $net_map $net]
  }

  # a copied cell or a new register drives it
  dict set net_map $net ${prefix}net_[incr net_count]
  dict set cone_cells $driver 1
  if {![is_register $master]} {
    dict for {input input_net} [dict get $instances $driver pins] {
      if {![pin_is_output $master $input]} {
        map_net $input_net
      }
    }
  }
  return [dict get $net_map $net]
}

set reconnect {}
foreach target $targets {
  set d_net [dict get $instances $target pins D]
  set mapped [map_net $d_net]
  if {[lsearch -exact $new_registers $target] < 0} {
    lappend reconnect [list $target D $mapped]
  } else {
    dict set cone_cells $target 1
  }
}

# Gates of the copies take the prefix and a number, and registers keep
# their names. Outputs that nothing in the cones reads stay open.
set cells {}
set gate_count 0
foreach name [lsort -dictionary [dict keys $cone_cells]] {
  set master [dict get $instances $name master]
  set pins {}
  dict for {pin net} [dict get $instances $name pins] {
    if {[dict exists $net_map $net]} {
      lappend pins $pin [dict get $net_map $net]
    } elseif {![pin_is_output $master $pin]} {
      lappend pins $pin [map_net $net]
    }
  }
  if {[is_register $master]} {
    lappend cells [list $master $name $pins]
  } else {
    lappend cells [list $master ${prefix}cell_[incr gate_count] $pins]
  }
}

set out [open $::env(ECO_CELLS) w]
puts $out "# cells of $eco from [file tail $::env(ECO_NETLIST)], in the start database's net names"
puts $out "set eco_cells \{"
foreach cell $cells {
  puts $out "  [list $cell]"
}
puts $out "\}"
puts $out "set eco_reconnect \{"
foreach item $reconnect {
  puts $out "  [list $item]"
}
puts $out "\}"
close $out

set masters [dict create]
foreach cell $cells {
  dict incr masters [lindex $cell 0]
}
puts "eco_cones: [llength $cells] cells ([llength $new_registers] registers), [llength $reconnect] D pins reconnected, $net_count new nets"
dict for {master count} $masters {
  puts "eco_cones:   $master $count"
}
