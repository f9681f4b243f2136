# Constraints behind the clock tree: port budgets against the built tree,
# estimates that foretell extraction. The repairs from global routing on may
# use SLVT, since the chain's deepest paths (25 cells from the lane tags into
# the accumulators) closed only by chance with LVT alone. The share stays
# under the specification's 32% (the threshold swap stage counts the room
# left, and the floorplan check fails above it).
set ::clock_tree_built 1
read_sdc [mode_sdc $level func]
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

# scan_en stays low in the functional mode and changes at the 10 ns shift
# clock, so its paths need no setup repair at the core clock; hold stays
set_false_path -setup -from [get_ports scan_en]
