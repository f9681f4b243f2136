# the six-tone derivative's shift mode: the main part's constraints on the
# derivative's own second port budget
set part_budget constraints/spc_basis/budget_k6.sdc
source constraints/spc_basis/shift.sdc
