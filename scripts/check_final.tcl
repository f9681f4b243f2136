# LEVEL names the level; its finished database (or CHECK_DB), parasitics
# and router reports are held to what a landing needs. Exits 1 on any miss.
set corners {slow fast}
source flow/common/load.tcl
source flow/common/report.tcl
set database $build/final/final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database

set failures 0
proc verdict {item ok detail} {
  global failures
  if {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failures
  }
}

# router violations and antennas, as the finish stage left them
foreach report {route_drc.rpt final_drc.rpt} {
  set path $build/reports/$report
  verdict "router $report" [expr {[file exists $path] && [drc_markers $path] == 0}] \
    "[expr {[file exists $path] ? [drc_markers $path] : {no report}}] violations"
}
set antennas [check_antennas]
verdict antennas [expr {$antennas == 0}] "$antennas violations"

# every cell and macro legal on its site
verdict placement [expr {![catch {check_placement} message]}] [expr {$message eq "" ? "legal" : $message}]

# supplies: every supply pin on its net
set block [ord::get_db_block]
set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict supplies [expr {![llength $loose]}] "[llength $loose] supply pins off their net [lrange $loose 0 4]"

# signal nets with two pins or more and no wire
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict routed [expr {![llength $unrouted]}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"

# Timing on the extracted parasitics: no unconstrained endpoint, and no
# negative slack at the slow (setup) or fast (hold) corner unless the
# pending list names the level's slack.
source flow/common/timing.tcl
source flow/common/stage_timing.tcl
read_spef $build/final/final.spef
# The timer lists unread input ports, and a synchronizer's first stage that
# only a set_max_delay bounds, among the unconstrained endpoints: those
# two kinds are let through, every other one fails.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
set bounded 0
set unread 0
set listing 0
foreach line [split $text \n] {
  if {[string match "*unconstrained endpoint*" $line]} {
    set listing 1
    continue
  }
  if {!$listing || ![regexp {^\s+(\S+)$} $line -> name]} {
    set listing 0
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    incr unread
    continue
  }
  set path [find_timing_paths -path_delay max -to [get_pins $name]]
  if {[llength $path] && [get_property [lindex $path 0] slack] < 1e6} {
    incr bounded
    continue
  }
  lappend unconstrained $name
}
verdict constrained [expr {![llength $unconstrained]}] \
  "[llength $unconstrained] unconstrained endpoints [lrange $unconstrained 0 4] ($unread unread inputs, $bounded bounded by set_max_delay)"

set pending [open signoff/pending]
set listed [regexp -line "^$level:slack" [read $pending]]
close $pending
foreach {check corner side} {setup slow max hold fast min} {
  set worst [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
  set ok [expr {$worst >= 0 || $listed}]
  verdict "$check $corner" $ok [format "worst slack %.1f ps%s" $worst [expr {$worst < 0 && $listed ? ", listed as pending" : ""}]]
}

puts "check_final $level: $failures failures"
if {$failures} {
  exit 1
}
