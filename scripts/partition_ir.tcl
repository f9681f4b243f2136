# Static drop of one supply net of spc_top, with each partition's current
# drawn where its own grid draws it from its M6 supply pins. NET names the
# net; IR_DEF, IR_SOURCES, IR_SIGNOFF (the top's sign-off folder),
# IR_PARTITIONS (the partitions' sign-off folders), IR_VIEWS (the folder of
# the partitions' abstracts), IR_MARGIN (percent that every partition node
# must read under the limit) and IR_OUT may replace the defaults. Exits 1
# when the drop exceeds the limit or an input is missing.
set net_name $::env(NET)
set top_def build/spc_top/final/final.def
set signoff_dir build/signoff/spc_top
set partition_runs {spc_chain build/signoff/spc_chain spc_basis build/signoff/spc_basis}
set views_dir build/spc_top/partitions
set margin_pct 0
set out_dir build/checks/partition_ir
set sources_file signoff/spc_top.sources.toml
foreach {variable name} {sources_file IR_SOURCES top_def IR_DEF signoff_dir IR_SIGNOFF partition_runs IR_PARTITIONS
  views_dir IR_VIEWS margin_pct IR_MARGIN out_dir IR_OUT} {
  if {[info exists ::env($name)]} {
    set $variable $::env($name)
  }
}
file mkdir $out_dir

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

proc read_lines {path} {
  if {![file exists $path]} {
    puts "FAIL input: $path is missing"
    exit 1
  }
  set file [open $path]
  set lines [split [read -nonewline $file] "\n"]
  close $file
  return $lines
}

# limit, and the supply of the typical corner, at which sign-off takes power
set limit_pct {}
foreach line [read_lines signoff/spc_top.limits.toml] {
  regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> limit_pct
}
if {$limit_pct eq ""} {
  puts "FAIL input: no ir_drop_pct in signoff/spc_top.limits.toml"
  exit 1
}
set supply_volts 0.7

# layout
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32} {
  read_lef $platform/lef/$macro.lef
}
foreach {partition run} $partition_runs {
  read_lef $views_dir/$partition.lef
}

# A cell that draws at one point of M6. It is read as a LEF, since the
# timer knows no master made later in the database.
set load_lef [open $out_dir/ir_load.lef w]
puts $load_lef "MACRO ir_load\n  CLASS CORE ;\n  SIZE 0.02 BY 0.02 ;"
foreach {pin use} {VDD POWER VSS GROUND} {
  puts $load_lef "  PIN $pin\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M6 ;\n        RECT 0 0 0.02 0.02 ;\n    END\n  END $pin"
}
puts $load_lef "END ir_load\nEND LIBRARY"
close $load_lef
read_lef $out_dir/ir_load.lef

read_def $top_def

set db [ord::get_db]
set tech [$db getTech]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set net [$block findNet $net_name]
if {$net eq "NULL"} {
  puts "FAIL input: no net $net_name in $top_def"
  exit 1
}

# Resistances: the kit's RC figures per micron times each layer's minimum
# width, and per cut. The kit gives none above M7 and V8, so M8 and M9 take
# M7's figure and V9 takes V8's.
set ohms {}
foreach line [read_lines $platform/setRC.tcl] {
  if {[regexp {^set_layer_rc -layer (\S+) -resistance (\S+)} $line -> layer value]} {
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    dict set ohms $layer [expr {$value * 1000.0 * $width}]
  } elseif {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer value]} {
    dict set ohms $layer [expr {$value * 1000.0}]
  }
}
dict set ohms M8 [dict get $ohms M7]
dict set ohms M9 [dict get $ohms M7]
dict set ohms V9 [dict get $ohms V8]
dict for {layer value} $ohms {
  [$tech findLayer $layer] setResistance $value
}

foreach supply [$block getNets] {
  switch [$supply getSigType] {
    POWER {set_pdnsim_net_voltage -net [$supply getName] -voltage $supply_volts}
    GROUND {set_pdnsim_net_voltage -net [$supply getName] -voltage 0}
  }
}

# power of the top's own cells, from the last whole sign-off run
# (the report names instances without the DEF's escapes)
set scene [sta::cmd_scene]
set plain_names {}
set partition_insts {}
foreach inst [$block getInsts] {
  dict set plain_names [string map {\\ {}} [$inst getName]] $inst
  if {[[$inst getMaster] isBlock]} {
    dict set partition_insts [$inst getName] [[$inst getMaster] getName]
  }
}
set top_cells 0
foreach line [lrange [read_lines $signoff_dir/power/instances.tsv] 1 end] {
  lassign [split $line "\t"] name master internal switching leakage total
  if {$total <= 0} {
    continue
  }
  if {![dict exists $plain_names $name]} {
    puts "FAIL input: $name of the power report is not in $top_def"
    exit 1
  }
  psm::set_inst_power [dict get $plain_names $name] $scene $total
  incr top_cells
}
unset plain_names

# Partitions. The analysis joins every pin shape of an instance to one node
# and draws the instance's whole current there, which puts a partition's
# current at the middle of each of its M6 straps. Here each partition's
# pins become plain wires, and its current is drawn at every cut from its
# own M5 straps onto them, shared as its own sign-off run shares it.
set partition_points {}
dict for {inst_name partition} $partition_insts {
  set inst [$block findInst $inst_name]
  if {![dict exists $partition_runs $partition]} {
    puts "FAIL input: no sign-off run given for $inst_name ($partition)"
    exit 1
  }
  set run [dict get $partition_runs $partition]
  set power_mw {}
  foreach line [read_lines $run/report.json] {
    regexp {"power_mw":\s*([0-9.eE+-]+)} $line -> power_mw
  }
  if {$power_mw eq ""} {
    puts "FAIL input: no power_mw in $run/report.json"
    exit 1
  }
  set watts [expr {$power_mw / 1000.0}]
  set iterm [$inst findITerm $net_name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach shape [$iterm getGeometries] {
    lassign $shape layer box
    odb::dbSBox_create $wire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
  }
  $iterm disconnect

  # cuts from M5 to M6 in the partition's own analysis, at their M6 ends,
  # with their currents
  set cuts {}
  set total 0.0
  foreach line [lrange [read_lines $run/ir/$net_name.current.csv] 1 end] {
    lassign [split $line ,] layer0 x0 y0 layer1 x1 y1 current
    if {$layer0 eq "M5" && $layer1 eq "M6"} {
      lappend cuts $x1 $y1 [expr {abs($current)}]
      set total [expr {$total + abs($current)}]
    }
  }
  if {$total <= 0} {
    puts "FAIL input: no M5 to M6 cuts carry current in $run/ir/$net_name.current.csv"
    exit 1
  }

  set bounds [$inst getBBox]
  set low_x [expr {double([$bounds xMin]) / $dbu}]
  set low_y [expr {double([$bounds yMin]) / $dbu}]
  set high_x [expr {double([$bounds xMax]) / $dbu}]
  set high_y [expr {double([$bounds yMax]) / $dbu}]
  set orient [$inst getOrient]
  set index 0
  foreach {x y current} $cuts {
    switch $orient {
      R0 {set point_x [expr {$low_x + $x}]; set point_y [expr {$low_y + $y}]}
      MY {set point_x [expr {$high_x - $x}]; set point_y [expr {$low_y + $y}]}
      MX {set point_x [expr {$low_x + $x}]; set point_y [expr {$high_y - $y}]}
      R180 {set point_x [expr {$high_x - $x}]; set point_y [expr {$high_y - $y}]}
      default {puts "FAIL input: $inst_name has orientation $orient"; exit 1}
    }
    set load [odb::dbInst_create $block [$db findMaster ir_load] ir_load_${inst_name}_$index]
    $load setOrigin [expr {round($point_x * $dbu) - 10}] [expr {round($point_y * $dbu) - 10}]
    $load setPlacementStatus FIRM
    [$load findITerm $net_name] connect $net
    psm::set_inst_power $load $scene [expr {$watts * $current / $total}]
    dict set partition_points [$load getName] $inst_name
    incr index
  }
  puts "loads: $inst_name draws [format %.2f $power_mw] mW at $index cuts"
}

# Bumps: the feed points of the sign-off configuration, each a square of
# its M9 strap's width. The net's own pins become plain wires, so that they
# are no sources.
set points {}
foreach line [read_lines $sources_file] {
  if {[regexp "^sources\\.$net_name\\s*=\\s*\\\[(.*)\\\]\\s*$" $line -> list]} {
    set points [regexp -all -inline {\["M9",\s*[0-9.]+,\s*[0-9.]+\]} $list]
  }
}
if {![llength $points]} {
  puts "FAIL input: no sources.$net_name in $sources_file"
  exit 1
}
set straps {}
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
      lappend straps [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
foreach port [$net getBTerms] {
  foreach pin [$port getBPins] {
    set wire [odb::dbSWire_create $net ROUTED]
    foreach box [$pin getBoxes] {
      odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
  }
}
set port [odb::dbBTerm_create $net ir_bumps]
$port setSigType [$net getSigType]
set pin [odb::dbBPin_create $port]
set m9 [$tech findLayer M9]
foreach point $points {
  regexp {\["M9",\s*([0-9.]+),\s*([0-9.]+)\]} $point -> x y
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set found 0
  foreach {x_low y_low x_high y_high} $straps {
    if {$x >= $x_low && $x <= $x_high && $y >= $y_low && $y <= $y_high} {
      set half [expr {($x_high - $x_low) / 2}]
      odb::dbBox_create $pin $m9 $x_low [expr {$y - $half}] $x_high [expr {$y + $half}]
      set found 1
      break
    }
  }
  if {!$found} {
    puts "FAIL input: the feed point $point is on no M9 strap of $net_name"
    exit 1
  }
}
$pin setPlacementStatus FIRM
puts "sources: [llength $points] feed points on $net_name, $top_cells top cells with power"

set voltage_file $out_dir/$net_name.voltage.csv
if {[catch {analyze_power_grid -net $net_name -voltage_file $voltage_file} message]} {
  puts "FAIL ir $net_name: the analysis stopped: $message"
  exit 1
}

# worst drop of the top's cells and of each partition's loads
set worst {}
foreach line [lrange [read_lines $voltage_file] 1 end] {
  lassign [split $line ,] name terminal layer x y volts
  set drop [expr {$net_name eq "VSS" ? $volts : $supply_volts - $volts}]
  if {[dict exists $partition_points $name]} {
    set group [dict get $partition_points $name]
  } else {
    set group top
  }
  if {![dict exists $worst $group] || $drop > [lindex [dict get $worst $group] 0]} {
    dict set worst $group [list $drop $name $x $y]
  }
}

set limit_volts [expr {$supply_volts * $limit_pct / 100.0}]
foreach group [lsort [dict keys $worst]] {
  lassign [dict get $worst $group] drop name x y
  set allowed $limit_volts
  set margin_note ""
  if {$group ne "top" && $margin_pct > 0} {
    set allowed [expr {$supply_volts * ($limit_pct - $margin_pct) / 100.0}]
    set margin_note [format ", at least %.2f%% under it" $margin_pct]
  }
  verdict "ir $net_name $group" [expr {$drop <= $allowed}] \
    [format "%.2f mV (%.2f%%) at %s (%s, %s), limit %.2f%%%s" [expr {$drop * 1000}] [expr {$drop / $supply_volts * 100}] $name $x $y \
      $limit_pct $margin_note]
}
foreach group [concat top [dict keys $partition_insts]] {
  if {![dict exists $worst $group]} {
    verdict "ir $net_name $group" 0 "no voltage in $voltage_file"
  }
}
exit [expr {$failures > 0}]
