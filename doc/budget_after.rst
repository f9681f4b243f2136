.. Replaced by scripts/budget_table.tcl (make budget-after) with the table
.. from the flat timing of the layouts closed on the second budget.

Port slack per placement on the second budget
=============================================

No layout closed on the second budget has been timed flat yet, so this table
has no rows. ``make budget-after`` writes it from that run's flat timing.
