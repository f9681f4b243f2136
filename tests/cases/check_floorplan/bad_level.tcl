# Bad inputs for the level check: the placed database of LEVEL (or
# SOURCE_DB) with the one target that DEFECT names broken, written to
# OUT_DB.
set level $::env(LEVEL)
set defect $::env(DEFECT)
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
set database build/$level/placed.odb
if {[info exists ::env(SOURCE_DB)]} {
  set database $::env(SOURCE_DB)
}
read_db $database

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the scan flop behind a net, forward to an SI pin or back to a QN pin,
# through buffers
proc scan_flop {net direction} {
  for {set levels 0} {$levels < 32} {incr levels} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$direction eq "forward" && [$iterm isInputSignal]} {
        if {[string match SDFH* $master] && $pin eq "SI"} {
          return $inst
        }
        if {[string match BUF* $master]} {
          set next [[$inst findITerm Y] getNet]
        }
      }
      if {$direction eq "back" && [$iterm isOutputSignal]} {
        if {[string match SDFH* $master]} {
          return $inst
        }
        set next [[$inst findITerm A] getNet]
      }
    }
    if {$next eq ""} {
      break
    }
    set net $next
  }
  error "no scan flop behind [$net getName]"
}

switch $defect {
  core {
    # the core half as tall again, so utilization and aspect are both off
    set core [$block getCoreArea]
    $block setCoreArea [odb::Rect \
      [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + [$core dy] / 2}]]
  }
  slvt {
    # every cell with logic on its SLVT twin
    foreach inst [$block getInsts] {
      set name [[$inst getMaster] getName]
      if {![regexp {^(FILLER|DECAP|TAPCELL)} $name] && [regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base]} {
        $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
      }
    }
  }
  scan {
    # chain 1 appended to chain 0, so chain 0 grows past 1,500 flops
    set last [scan_flop [[$block findBTerm "scan_out\[0\]"] getNet] back]
    set first [scan_flop [[$block findBTerm "scan_in\[1\]"] getNet] forward]
    set scan_input [$first findITerm SI]
    $scan_input disconnect
    $scan_input connect [[$last findITerm QN] getNet]
  }
  channel {
    # u_basis 2 um west, which widens its east channel past 10 um
    set basis [$block findInst u_basis]
    lassign [$basis getLocation] x y
    $basis setPlacementStatus PLACED
    $basis setLocation [expr {$x - 2 * $dbu}] $y
    $basis setPlacementStatus FIRM
  }
  mirror {
    # the upper right chain not mirrored
    set chain [$block findInst u_chain3]
    $chain setPlacementStatus PLACED
    $chain setOrient R0
    $chain setPlacementStatus FIRM
  }
  pin {
    # the first DFE input on the north edge
    set die [$block getDieArea]
    place_pin -pin_name dfe0_valid -layer M5 -force_to_die_boundary \
      -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]]
  }
  default {
    error "no defect named $defect"
  }
}
puts "bad_level: $level with defect $defect"

file mkdir [file dirname $::env(OUT_DB)]
write_db $::env(OUT_DB)
