Runs
====

One row for each run that decided something. Times are at the slow corner
(SS, 0.63 V, 100 C) for setup and the fast corner (FF) for hold, from the
flow's own timer with 5% OCV, 25 ps setup and 8 ps hold uncertainty and the
SRAM derates. Area is standard-cell area. A record of each run is beside
this file.

=====  ==========  ==============  ========  =========  ========= ========  ======  ==========
run    level       stage reached   WNS (ps)  TNS (ps)   hold (ps) overflow  DRC     area (um2)
=====  ==========  ==============  ========  =========  ========= ========  ======  ==========
r01    spc_chain   placement       -134      n/a        n/a       n/a       n/a     n/a
r02    spc_chain   placement       -45.9     -16,100    n/a       n/a       n/a     13,550
r02    spc_basis   placement       -8.0      -8.5       n/a       n/a       n/a     n/a
r03    spc_top     placement       +16.1     0          +45       n/a       n/a     n/a
r04    spc_basis   detailed route  +10.6     0          +7.4      0         0       7,111
r04    spc_chain   global route    -23.8     -7,922     +2.8      0         n/a     14,367
r04    spc_chain   detailed route  -18.8     -3,495     +7.2      0         0       14,422
r05    spc_chain   global route    -2.6      -7.5       +8.2      0         n/a     14,463
r05    spc_chain   threshold swap  +10.0     0          +8.5      0         0       14,521
r06    spc_top     global route    +12.4     0          +8.1      0         n/a     2,144
r06    spc_top     threshold swap  +27.2     0          +7.4      0         0       2,144
r07    spc_chain   sign-off        +14.2     0          +8.4      0         0       13,526
r07    spc_basis   sign-off        +17.5     0          +7.3      0         0       3,896
r07    spc_top     sign-off        +43.8     0          +6.3      0         469     1,971
r08    spc_chain   sign-off        +21.4     0          +6.9      0         0       13,462
r08    spc_basis   sign-off        +22.7     0          +7.7      0         0       3,816
r08    spc_top     sign-off        +58.8     0          +8.2      0         0       2,001
r09    spc_chain   global route    +16.1     0          +7.7      0         n/a     n/a
r09    spc_chain   sign-off        +22.4     0          +7.5      0         0       13,408
r09    spc_basis   sign-off        +22.7     0          +7.7      0         0       3,816
r09    spc_top     sign-off        +46.5     0          +7.0      0         0       1,987
e01    spc_chain   ECO stage       +18.5     n/a        +7.8      n/a       0       n/a
r10    spc_chain   sign-off        +22.4     0          +7.5      0         0       13,408
r10    spc_basis   sign-off        +22.7     0          +7.7      0         0       3,816
r10    spc_top     sign-off        +46.5     0          +7.0      0         0       1,987
r10    eco1 chain  sign-off        +21.9     0          +7.5      0         0       13,434
r10    eco1 top    sign-off        +46.5     0          +7.0      0         0       1,987
r11    eco1 chain  DRC draws       n/a       n/a        n/a       n/a       0       n/a
r12    spc_chain   sign-off        +22.4     0          +7.5      0         0       13,408
r12    spc_basis   sign-off        +22.7     0          +7.7      0         0       3,816
r12    spc_top     sign-off        +46.5     0          +7.0      0         0       1,987
r12    eco1 chain  sign-off        +21.9     0          +7.5      0         0       13,434
r12    eco1 top    sign-off        +46.5     0          +7.0      0         0       1,987
r13    k6 chain    detailed route  +18.8     0          +7.4      0         0       11,183
r13    k6 basis    detailed route  +14.8     0          +8.6      0         0       6,834
r13    k6 top      detailed route  +30.0     0          +8.5      0         0       n/a
r13    k6 chain    second budget   +13.8     0          +6.4      0         0       11,406
r13    k6 basis    second budget   +23.6     0          +7.8      0         0       6,850
r13    k6 top      second budget   +45.1     0          +8.5      0         0       n/a
r14    k6 chain    sign-off        +19.9     0          +6.5      0         0       11,614
r14    k6 basis    sign-off        +27.4     0          +7.9      0         0       6,850
r14    k6 top      sign-off        +72.0     0          +4.3      0         0       n/a
r15    spc_chain   sign-off        +20.0     0          +7.3      0         0       14,372
r15    spc_basis   sign-off        +25.2     0          +8.5      0         0       7,226
r15    spc_top     sign-off        +52.1     0          +5.9      0         0       n/a
r15    k6 chain    sign-off        +10.9     0          +3.2      0         0       11,534
r15    k6 basis    sign-off        +29.0     0          +8.3      0         0       6,973
r15    k6 top      sign-off        +44.7     0          +0.1      0         0       n/a
r16    spc_chain   sign-off        +20.0     0          +7.3      0         0       14,372
r16    spc_basis   sign-off        +25.2     0          +8.5      0         0       7,226
r16    spc_top     sign-off        +52.1     0          +5.9      0         0       n/a
r16    k6 chain    sign-off        +10.9     0          +3.2      0         0       11,534
r16    k6 basis    sign-off        +29.0     0          +8.3      0         0       6,973
r16    k6 top      sign-off        +44.7     0          +0.1      0         0       n/a
=====  ==========  ==============  ========  =========  ========= ========  ======  ==========

``n/a`` marks a figure that the stage does not give. The top's figures up
to r03 rest on the partitions' placed views, and the hold figures of r03 on
ideal clocks; from r06 on they rest on the finished partitions' views, and
the top's area is that of its own cells. r07 is the sign-off of all three
levels and the flat timing, in ``r07-signoff.rst``; its DRC column counts
the kit deck's errors in the merged GDS, and its area is the cell area that
sign-off reports. r08 is the closing run,
``make signoff`` from a clean clone at commit 3cf066a, in
``r08-closure.rst``. Its DRC column counts the deck's errors under every
seed that was run. r09 is the closing run of release 1.1, in ``r09-release-1.1.rst``,
with the chain's global route that judged the wider M6 pins; its DRC column
counts the deck's errors under the default draw and the seeds run. e01 is a
trial of the eco1 stage on the release 1.1 chain, in ``e01-eco1-trial.rst``,
with the stage's own timing and router figures. r10 is the closing
run of release 1.2, ``make signoff`` from a clean clone at b23da1f, in
``r10-release-1.2.rst``: the release's levels on the layout of release 1.1 and the
ECO eco1 (``eco1 chain`` is spc_chain_eco1, ``eco1 top`` spc_top_eco1), with the
DRC of sign-off's default draw. r11 ran the ECO chain's DRC under seeds 2 to 5
and its mutant check with ``patience = 5``, in ``r11-eco1-drc-mutants.rst``. r12 is the closing run of release 1.3, ``make signoff``
from a clean clone at 5f5deec, in ``r12-release-1.3.rst``. r13 built the six-tone derivative (``k6``) twice,
on its first port budget and on its second, in ``r13-k6-derivative.rst``; its
figures are the flow's own at the end of the flow, and its DRC column counts the
router's violations. r14 bounded the RTL's reads, mended the derivative chain's supply
and the top's placement regions and ran sign-off on every level of the derivative, in
``r14-k6-closure.rst``; its figures are sign-off's, its DRC column counts the deck's
errors under the default draw and seeds 2 to 5, and its area is the design area of
cells and macros, as in r13.
r15 mended six faults of the chain's RTL, took eco1's read-back into the sources
and built and signed off every level of the main part and of the derivative again,
in ``r15-chain-faults.rst``; its figures are sign-off's, its DRC column counts the
deck's errors under the default draw, and its area is the design area of cells and
macros that the flow reports.
r16 mended the chain's catch-up at K = 10, whose netlists at K = 8 and 6 stayed
equal to r15's, and signed off every level again on r15's layouts, in
``r16-catch-up.rst``; its columns read as r15's.
