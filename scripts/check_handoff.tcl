# usage: tclsh scripts/check_handoff.tcl HANDOFF_DIR MANIFEST [HEADING]
lassign $argv folder manifest heading
if {$heading eq ""} {
  set heading Manifest
}

# manifest rows: a file name in literal quotes, first in its table row,
# between the heading's line ("Manifest" unless named) and the next heading
set file [open $manifest]
set lines [split [read $file] \n]
close $file
set listed {}
set inside 0
foreach line $lines {
  if {$line eq $heading} {
    set inside 1
    continue
  }
  if {$inside && [regexp {^[-=~]{4,}$} $line] && [llength $listed]} {
    break
  }
  if {$inside && [regexp {^``([^`]+)``\s} $line -> name]} {
    lappend listed $name
  }
}
if {[llength $listed] == 0} {
  puts "FAIL manifest: no file listed in $manifest"
  exit 1
}

# each listed file, present and not empty
set failures 0
foreach name $listed {
  set path [file join $folder $name]
  if {![file exists $path]} {
    puts "FAIL missing $name"
    incr failures
  } elseif {[file size $path] == 0} {
    puts "FAIL empty $name"
    incr failures
  } else {
    puts "PASS $name [file size $path]"
  }
}

# files of the folder that the manifest leaves out
set found {}
set pending [list $folder]
while {[llength $pending]} {
  set pending [lassign $pending directory]
  foreach entry [glob -nocomplain -directory $directory *] {
    if {[file isdirectory $entry]} {
      lappend pending $entry
    } else {
      lappend found [string range $entry [string length $folder/] end]
    }
  }
}
foreach name [lsort $found] {
  if {$name ni $listed} {
    puts "FAIL unlisted $name"
    incr failures
  }
}

puts "check_handoff: [llength $listed] files listed, $failures failures"
exit [expr {$failures > 0}]
