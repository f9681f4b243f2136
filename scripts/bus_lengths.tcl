# Routed wire length of each chain's basis bus at the top, by placement.
# Arguments from the environment: DATABASE, REPORT.
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set report [open $::env(REPORT) w]
puts $report [format "%-10s %6s %12s %10s" placement nets "length (um)" "mean (um)"]
foreach chain {u_chain0 u_chain1 u_chain2 u_chain3} {
  set nets 0
  set length 0
  foreach iterm [[$block findInst $chain] getITerms] {
    if {![string match basis* [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      error "bus_lengths: [$net getName] is not routed"
    }
    incr nets
    incr length [$wire getLength]
  }
  puts $report [format "%-10s %6d %12.1f %10.1f" $chain $nets [expr {double($length) / $dbu}] \
    [expr {double($length) / $dbu / max($nets, 1)}]]
}
close $report
