.. Written by scripts/rebudget.py from the flat timing in build/k6/flat and
.. the partitions' port timing in build/k6/ports; not edited by hand.

Second port budget of the six-tone derivative
=============================================

Outside delays and the second budget (ps). Margins 100 ps at the maximum and 10 ps at the minimum,
rounded to whole ps away from the partition's favour, never easier than the first budget.

spc_chain
---------

===========  =====  ==========  =======  =====  ======  ======  ==========
interface    check  flat slack  outside  first  second  margin  reason
===========  =====  ==========  =======  =====  ======  ======  ==========
samples in   setup  178.4       434.8    510    535     100.2   raised
             hold   29.5        12.5     0      0       12.5    first kept
samples out  setup  218.4       395.4    538.8  538.8   143.4   first kept
             hold   44.7        -12.0    -12    -23     11.0    lowered
basis in     setup  346.2       246.6    500    500     253.4   first kept
             hold   69.1        48.9     0      0       48.9    first kept
basis out    setup  445.9       183.1    538.8  538.8   355.7   first kept
             hold   47.0        11.9     0      0       11.9    first kept
config in    setup  126.0       488.2    500    589     100.8   raised
             hold   29.7        10.4     0      0       10.4    first kept
config out   setup  174.6       426.3    538.8  538.8   112.5   first kept
             hold   42.2        -9.9     -11    -20     10.1    lowered
===========  =====  ==========  =======  =====  ======  ======  ==========

spc_basis
---------

==========  =====  ==========  =======  =====  ======  ======  ==========
interface   check  flat slack  outside  first  second  margin  reason
==========  =====  ==========  =======  =====  ======  ======  ==========
basis out   setup  346.2       258.2    538.8  538.8   280.6   first kept
            hold   69.1        32.2     0      0       32.2    first kept
basis in    setup  445.9       155.0    500    500     345.0   first kept
            hold   47.0        17.0     0      0       17.0    first kept
config in   setup  232.2       395.7    500    500     104.3   first kept
            hold   25.2        7.8      0      -3      10.8    lowered
config out  setup  165.0       457.0    538.8  557     100.0   raised
            hold   42.8        -4.8     -12    -15     10.2    lowered
==========  =====  ==========  =======  =====  ======  ======  ==========

7 budgets changed.
