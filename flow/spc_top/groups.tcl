# Puts each instance into the first placement group (settings) whose
# patterns match its name; returns a dict of group and member count.
# The scan swap makes flops anew, so this runs after it.
proc join_placement_groups {} {
  global placement_groups
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    set joined 0
    foreach group $placement_groups {
      lassign $group name patterns
      foreach pattern $patterns {
        if {!$joined && [string match $pattern $inst_name]} {
          [$block findGroup $name] addInst $inst
          dict incr members $name
          set joined 1
        }
      }
    }
  }
  foreach group $placement_groups {
    set name [lindex $group 0]
    if {![dict exists $members $name]} {
      error "placement group $name has no instance"
    }
  }
  return $members
}
