.. ==========================================================================
.. README.rst  Table of layout runs
.. ==========================================================================

=============
Layout runs
=============

Each run that decided something has a record in this folder. The table
lists every such run with the stage it reached. Slacks are at the slow corner
in ``func``; hold is at the fast corner.

===  ===============  ==========  ========  ========  ========  ==========  =====  =============
Run  Stage reached    Cells       WNS (ns)  TNS (ns)  Hold      Overflow    DRC    Area (um2)
===  ===============  ==========  ========  ========  ========  ==========  =====  =============
01   synthesis        45,548      --        --        --        --          --     825,344
02   detailed place   56,943      +0.594    0         --        0 (trial)   --     1,024,142
===  ===============  ==========  ========  ========  ========  ==========  =====  =============

The routed layouts gave the figures below in sign-off: run 03 on commit
f67b16d with ``signoff run --only timing,layout,logic``, run 04 on commit
59137da with the whole ``signoff run``, and run 05 with ``make signoff`` in
a clean clone of commit b7c6976 and the release run of commit 7c31c39,
run 06 with ``make signoff`` in a clean clone of commit aab391c, run 07
with ``make signoff`` and the release run in a clean clone of commit
045082f, run 08 with ``make signoff`` in a clean clone of commit
d600fa6 and the release run after its record rows (d1371c3), and run 09
with ``make signoff`` in a clean clone of commit 47a0d05 and the release
run after its record rows (13c696b), and run 11 with ``make signoff`` in a
clean clone of commit 9c6f49d and the release run after its record rows
(d6cf95e). Run 10 rebuilt run 09's layouts.

===  ===============  ==========  ========  ========  ========  ==========  =====  =============
Run  Stage reached    Cells       WNS (ns)  TNS (ns)  Hold      Overflow    DRC    Area (um2)
===  ===============  ==========  ========  ========  ========  ==========  =====  =============
03   routed           60,344      +0.877    0         +0.085    0           --     1,073,400
04   GDS, sign-off    60,456      +0.796    0         +0.075    0           0      1,072,555
05   release build    60,456      +0.796    0         +0.075    0           0      1,072,555
06   release 1.1      49,500      +0.574    0         +0.070    0           0      981,264
07   release 1.1      49,500      +0.574    0         +0.070    0           0      981,264
08   release 1.2 ECO  49,522      +0.568    0         +0.070    0           0      981,570
09   release 1.3 ECO  48,630      +0.894    0         +0.075    0           0      987,469
11   release 1.5      48,935      +1.101    0         +0.075    0           0      992,923
===  ===============  ==========  ========  ========  ========  ==========  =====  =============

In run 03 crossings failed because a chain stretch ended on a reset
synchronizer's first stage ahead of a lockup latch. Run 04
(``04_signoff.rst``) fixed the stitching and passed every check but the
bench's mutant score. Run 05 (``05_release.rst``) rebuilt the frozen chip
from a clean clone with the final bench, built the hand-off views and the
timing, IR and BIST reports, and made the release run; the mutant score is
still the one open item. Run 06 (``06_release.rst``) built release 1.1,
with clock gates, from a clean clone after two stopped attempts; its
sign-off run failed only on release 1.0's pending row, since the mutant
bars are now met, and its release run was stopped unfinished. Run 07 (``07_release_1_1.rst``)
judged commit 045082f from a clean clone: ``make signoff`` and the
release run both ended SIGNOFF PASS, with every figure equal to run 06's.
Run 08 (``08_release_1_2.rst``) made release 1.2 as an ECO of release
1.1's routed layout. Its first build's release run failed only on a
missing record row; its second, from a clean clone of commit d600fa6 and
its record rows (d1371c3), ended SIGNOFF PASS in ``make signoff`` and in
the release run.

RTL freeze
==========

The RTL is frozen from commit 4803fa9, with the die at 2,990.0 x 2,685.0 um
and the core at 2,239.2 x 1,931.6 um, fixed from 54% utilization at the
floorplan. A later RTL change needs a reason from a report, a review or a
failing test, recorded here with the run that shows it.
