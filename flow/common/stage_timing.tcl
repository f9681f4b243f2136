# Constraints behind the clock tree: port budgets against the built tree,
# estimates that foretell extraction, SLVT at the share that placement left
set ::clock_tree_built 1
read_sdc constraints/$level/func.sdc
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules
set_dont_use {*_ASAP7_75t_SL}

# scan_en stays low in the functional mode and changes at the 10 ns shift
# clock, so its paths need no setup repair at the core clock; hold stays
set_false_path -setup -from [get_ports scan_en]
