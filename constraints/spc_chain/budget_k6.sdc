# The six-tone derivative's second port budget, set from the flat timing of
# its four placements on its first budget (the main part's second) by the
# rule of the budget record, and derived in its own budget record. The
# upper chains' samples and configuration come up the middle channel, and
# the top's registers that take the samples and answers are clocked later
# than the derivative's chain registers.
set sample_input_outside 535
set control_input_outside 589
set sample_output_early -23
set control_output_early -20
