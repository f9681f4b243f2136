# Fails unless every summary of flat timing given on the command line has
# its groups, with constrained ends and no failing one.
# Usage: tclsh check_flat.tcl SUMMARY..
set failures 0
foreach path $argv {
  if {![file exists $path]} {
    puts "FAIL $path: missing"
    incr failures
    continue
  }
  set file [open $path]
  set lines [split [string trim [read $file]] \n]
  close $file

  set groups 0
  foreach line $lines {
    if {![regexp {^(.+?)\s+(setup|hold)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\d+)$} $line -> group check worst total failing ends]} {
      continue
    }
    incr groups
    set group [string trim $group]
    if {$ends == 0 || $worst eq "-"} {
      puts "FAIL $path: $group $check has no constrained end"
      incr failures
    } elseif {$failing != 0} {
      puts "FAIL $path: $group $check, $failing of $ends ends fail, worst $worst ps"
      incr failures
    } else {
      puts "PASS $path: $group $check, worst $worst ps over $ends ends"
    }
  }
  if {$groups != 8} {
    puts "FAIL $path: $groups groups read, 8 expected"
    incr failures
  }
}
if {$failures} {
  puts "flat timing: $failures failures"
  exit 1
}
puts "flat timing: every group met"
