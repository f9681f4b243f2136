# Flat timing of spc_top with every partition placement linked in from its
# own netlist and parasitics, in one mode (MODE = func or shift) at one
# corner (CORNER = slow, typical or fast). Reports go to build/flat/MODE_CORNER.
#
# Inputs default to the finished netlists and their extracted parasitics,
# with propagated clocks. FLAT_TOP_NETLIST, FLAT_TOP_SPEF,
# FLAT_CHAIN_NETLIST, FLAT_CHAIN_SPEF, FLAT_BASIS_NETLIST and
# FLAT_BASIS_SPEF name others (CORNER in a path is replaced by the corner),
# FLAT_CLOCKS = ideal leaves the clocks ideal, and FLAT_OUT replaces
# build/flat.
source flow/spc_top/corners.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}

proc input {name default} {
  global corner
  set value $default
  if {[info exists ::env($name)]} {
    set value $::env($name)
  }
  return [string map [list CORNER $corner] $value]
}

set levels [list \
  spc_top [input FLAT_TOP_NETLIST build/spc_top/final/final.v] [input FLAT_TOP_SPEF build/spc_top/final/final.spef] \
  spc_chain [input FLAT_CHAIN_NETLIST build/spc_top/partitions/spc_chain.v] [input FLAT_CHAIN_SPEF build/spc_top/partitions/spc_chain.spef] \
  spc_basis [input FLAT_BASIS_NETLIST build/spc_top/partitions/spc_basis.v] [input FLAT_BASIS_SPEF build/spc_top/partitions/spc_basis.spef]]
set clocks [input FLAT_CLOCKS propagated]
set out build/flat
if {[info exists ::env(FLAT_OUT)]} {
  set out $::env(FLAT_OUT)
}
set out $out/${mode}_$corner
file mkdir $out

# the kit's cells and macros at this corner; physical cells link as empty
# boxes
foreach file [kit_liberty_files $platform $corner] {
  read_liberty $file
}
foreach {level netlist spef} $levels {
  read_verilog $netlist
}
link_design spc_top

# placements of the partitions, by their cells
set placements {}
foreach partition {spc_chain spc_basis} {
  foreach cell [get_cells -filter "ref_name == $partition" *] {
    lappend placements [get_full_name $cell] $partition
  }
}
puts "flat: placements $placements"

# parasitics, each level's own, the partitions' once for each placement
foreach {level netlist spef} $levels {
  if {$level eq "spc_top"} {
    read_spef $spef
    continue
  }
  dict for {instance partition} $placements {
    if {$partition eq $level} {
      read_spef -path $instance $spef
    }
  }
}
report_parasitic_annotation > $out/annotation.txt

# The constraints as sign-off reads them in this mode and corner. With the
# tree built, the port delays count from the mean clock arrival at the
# registers, which needs the parasitics read first.
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $corner
if {$clocks eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc constraints/spc_top/$mode.sdc
if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]
}

# Summary by clock, setup and hold, then the same over the paths that
# cross a partition's port.
proc slack_figures {ends} {
  set worst ""
  set total 0.0
  set failing 0
  foreach end $ends {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  if {$worst eq ""} {
    return [format "%10s %12s %6s %6d" - - - 0]
  }
  return [format "%10.1f %12.1f %6d %6d" $worst $total $failing [llength $ends]]
}

set summary [open $out/summary.txt w]
puts $summary "flat timing, mode $mode, corner $corner, clocks $clocks"
foreach {level netlist spef} $levels {
  puts $summary "$level: $netlist, $spef"
}
puts $summary [format "%-28s %-6s %10s %12s %6s %6s" group check wns_ps tns_ps fail ends]
foreach clock [lmap clock [all_clocks] {get_name $clock}] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1000000 -endpoint_path_count 1]
    puts $summary [format "%-28s %-6s %s" $clock $check [slack_figures $ends]]
  }
}

set boundary_pins {}
dict for {instance partition} $placements {
  lappend boundary_pins {*}[get_pins $instance/*]
}
set functional_pins {}
foreach pin $boundary_pins {
  if {![string match {*/scan_*} [get_full_name $pin]]} {
    lappend functional_pins $pin
  }
}
foreach {label pins} [list "across partition ports" $boundary_pins "same, scan ports left out" $functional_pins] {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -through $pins -group_path_count 1000000 -endpoint_path_count 1]
    puts $summary [format "%-28s %-6s %s" $label $check [slack_figures $ends]]
  }
}
close $summary

report_checks -path_delay max -group_path_count 20 -digits 1 > $out/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $out/hold_paths.txt
report_checks -path_delay max -through $boundary_pins -group_path_count 20 -digits 1 > $out/boundary_setup_paths.txt
report_checks -path_delay min -through $boundary_pins -group_path_count 20 -digits 1 > $out/boundary_hold_paths.txt

# Worst slack through each port of each placement: instance, port,
# direction, setup and hold in ps ("-" where no constrained path passes).
set ports [open $out/ports.tsv w]
puts $ports "instance\tport\tdirection\tsetup_ps\thold_ps"
dict for {instance partition} $placements {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    if {$name eq ""} {
      set name [lindex [split [get_full_name $pin] /] end]
    }
    set row [list $instance $name [get_property $pin direction]]
    foreach delay {max min} {
      set ends [find_timing_paths -path_delay $delay -through $pin -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends]} {
        lappend row [format %.1f [get_property [lindex $ends 0] slack]]
      } else {
        lappend row -
      }
    }
    puts $ports [join $row \t]
  }
}
close $ports
puts "flat: reports in $out"
