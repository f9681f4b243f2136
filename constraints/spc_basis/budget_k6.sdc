# The six-tone derivative's second port budget, set from the flat timing of
# its four chain placements and u_basis on its first budget (the main
# part's second) by the rule of the budget record, and derived in its own
# budget record. The configuration fabric under u_basis takes and drives
# its configuration ports close to the pins.
set control_output_outside 557
set control_input_early -3
set control_output_early -15
