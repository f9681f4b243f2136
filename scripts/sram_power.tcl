# usage: tclsh scripts/sram_power.tcl OUT [BUILD]
# The macros have typical views only, so every figure is an estimate. BUILD
# (build by default) holds the finished levels: build/k6 for the six-tone
# derivative.
set out [lindex $argv 0]
set build [lindex $argv 1]
if {$build eq ""} {
  set build build
}

# specification's power of each macro
set power {}
foreach limits {signoff/spc_chain.limits.toml signoff/spc_basis.limits.toml} {
  set file [open $limits]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> macro mw]} {
      dict set power $macro $mw
    }
  }
  close $file
}
if {[dict size $power] == 0} {
  error "sram_power: no macro_mw in the limits"
}

# instances of each macro and of each partition in a DEF's components
proc def_masters {def masters} {
  set counts {}
  foreach master $masters {
    dict set counts $master 0
  }
  set file [open $def]
  set inside 0
  while {[gets $file line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master] && [dict exists $counts $master]} {
      dict incr counts $master
    }
  }
  close $file
  return $counts
}

set macros [dict keys $power]
set chain [def_masters $build/spc_chain/final/final.def $macros]
set basis [def_masters $build/spc_basis/final/final.def $macros]
set top [def_masters $build/spc_top/final/final.def {spc_chain spc_basis}]

set file [open $out w]
puts $file "level,placements,macro,macros,mw_each,mw_total,kind"
set total 0.0
set count 0
foreach {level counts placements} [list spc_chain $chain [dict get $top spc_chain] spc_basis $basis [dict get $top spc_basis]] {
  dict for {macro macros} $counts {
    if {$macros == 0} {
      continue
    }
    set mw [dict get $power $macro]
    set sum [expr {$placements * $macros * $mw}]
    puts $file [format "%s,%d,%s,%d,%.1f,%.1f,estimate" $level $placements $macro [expr {$placements * $macros}] $mw $sum]
    set total [expr {$total + $sum}]
    incr count [expr {$placements * $macros}]
  }
}
puts $file [format "spc_top,1,all,%d,,%.1f,estimate" $count $total]
close $file
puts "sram_power: $count macros, [format %.1f $total] mW, estimates"
