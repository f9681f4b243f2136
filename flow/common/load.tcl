# Level, its settings and its build folder. A part other than the main one
# (PART, such as k6 for the six-tone derivative) takes the level's settings
# with its own file of those that its outline and macros change, and builds
# under build/PART.
set level $::env(LEVEL)
set part ""
if {[info exists ::env(PART)]} {
  set part $::env(PART)
}
set build_root build
if {$part ne ""} {
  set build_root build/$part
}
source flow/$level/settings.tcl
if {$part ne ""} {
  source flow/$level/$part.tcl
}
set build $build_root/$level

# a mode's constraints, the part's own where it has them (its port budget)
proc mode_sdc {level mode} {
  set own constraints/$level/${mode}_$::part.sdc
  if {$::part ne "" && [file exists $own]} {
    return $own
  }
  return constraints/$level/$mode.sdc
}
if {[info exists ::env(STAGE_BUILD)]} {
  set build $::env(STAGE_BUILD)
}
file mkdir $build/reports

set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(FLOW_HOME)]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
}
set lib_dir $platform/lib/NLDM
set macro_masters {fakeregfile_64x64 fakeram7_128x64 fakeram7_256x32}

# technology, cells of three thresholds, macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
  read_lef $platform/lef/$macro.lef
}

# hardened partitions of a top, by their abstracts
if {[info exists partitions]} {
  foreach partition $partitions {
    read_lef $partition_dir/$partition.lef
  }
}

# Liberty files of one corner (slow, typical or fast), three thresholds,
# then the macros, whose views are typical only and are derated in the
# SDC, then a top's partitions by their views of that corner
proc corner_liberty_files {lib_dir corner macro_masters} {
  set letter [dict get {slow SS typical TT fast FF} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${letter}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${letter}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${letter}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${letter}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${letter}_nldm_220123.lib
  }
  foreach macro $macro_masters {
    lappend files $lib_dir/$macro.lib
  }
  if {[info exists ::partitions]} {
    foreach partition $::partitions {
      lappend files $::partition_dir/${partition}_$corner.lib
    }
  }
  return $files
}

# The slow corner alone, unless the stage set corners before: the first of
# them is the one that the steps name first
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach file [corner_liberty_files $lib_dir $corner $macro_masters] {
      read_liberty -corner $corner $file
    }
  }
} else {
  foreach file [corner_liberty_files $lib_dir [lindex $corners 0] $macro_masters] {
    read_liberty $file
  }
}
