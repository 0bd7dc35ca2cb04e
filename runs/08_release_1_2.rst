.. ==========================================================================
.. 08_release_1_2.rst  Release 1.2, the LOCK_CHANGE ECO, from a clean clone
.. ==========================================================================

==============================================
Run 08: release 1.2, a functional ECO of 1.1
==============================================

1. Purpose
==========

Release 1.2 adds the LOCK_CHANGE interrupt (specification section 9.1) to
release 1.1 as a functional ECO on its routed database, so that the layout
of release 1.1 stays as it is and only the new logic and the nets that it
joins change. The run builds both releases from a clean clone, judges both
with the whole sign-off run, and judges release 1.2 with the release run.

2. Timing correlation first
===========================

Before the ECO, the flow's own timing of the release 1.1 database was
compared with sign-off's, path by path, with one corner loaded at a time
(specification section 9.4). The timer set-up agreed within 1 ps, and the
router's timer gave sign-off's slacks when it read sign-off's parasitics.
The difference lies in the parasitics: the database keeps the platform's
cut resistance of 2 ohm for Via1 to Via4 (the LEF gives 20), and the flow
times both corners on one nominal RC where sign-off scales it by 1.12 and
0.88. The table gives the paths of run 06's first attempt and the worst
ones of release 1.1, in ns. The second path is at the fast corner.

======================================  =======  ========  =======  =======  ======  ======
Path                                    Flow     Sign-off  Diff.    Scaling  Cut R   Other
======================================  =======  ========  =======  =======  ======  ======
``scan_in[1]`` hold, ``shift``, fast    0.560    0.475     0.084    0.019    0.055   0.010
``write_data[55]`` hold, ``shift``      0.841    0.684     0.157    0.061    0.089   0.006
Worst register hold, fast               0.053    0.070     -0.017
Worst setup, ``func``, slow             0.673    0.574     0.100    0.222    0.017   -0.138
======================================  =======  ========  =======  =======  ======  ======

Over every endpoint the flow reads up to 0.16 ns of hold at the fast corner
and 0.51 ns of setup at the slow corner better than sign-off. The ECO's
repair margins are set from these figures: 0.20 ns of hold and 0.55 ns of
setup on its own paths, against the flow's 0.10 and 0.05. Run 06's
difference of 0.155 ns on ``scan_in[1]`` matches this mechanism in size,
but that database no longer exists, so the path itself was not timed
again.

3. The ECO
==========

The RTL patch ``eco/lock_change_rtl.patch`` was written after the review
of cases R13 to R31 (``doc/design_review.rst``, section 5), which found the
race of an engine reset against the untimed clears of ``LOCKED`` (R19). The
patch therefore takes ``LOCKED`` masked by ``CTRL.ENGINE_RESET``. The
synthesized netlist of the patched RTL has 9,299 registers, three more
than release 1.1's.

``flow/eco.tcl`` made the change on a copy of release 1.1's routed
database. Its report on the development build of commit 31010a0 is given
below.

.. code-block:: text

   cells added
     sg13g2_a21o_1            2
     sg13g2_a22oi_1           1
     sg13g2_and2_1            1
     sg13g2_buf_1             2
     sg13g2_dlygate4sd1_1     1
     sg13g2_nand2b_1          3
     sg13g2_sdfrbpq_1         3
     sg13g2_xor2_1            1
     total                   14
   repair added 3 cells, resized 0 new cells
   start cells removed      33 (fill cells, 16 fill cells added)
   nets rerouted            71 (wire length changed or new)
   chain lengths        2324 2324 2327 2324, spread 0.13 %
   antenna violations        0
   DRC violations            0

The decode of "register word accepted" already drove eight loads, so the
new gate took another net of its buffer tree. A first build tapped that net
itself, and sign-off's electrical check failed on a fanout of 9 in every
mode and corner. The worst new path has +1.474 ns of setup and +0.209 ns
of hold in the flow's routed timing.

The project's checks of the ECO gave these lines:

.. code-block:: text

   make eco-equivalence: Verdict: EQUIVALENT (exit 0) ... scan_en=0
   make eco-scan-sim:    CHAINS PASS lengths 2324 2324 2327 2324 after 2391 shift cycles
                         XPROP PASS 23 outputs known from 3.0 to 23.0 us
   bench (patched, the project's simulator): lock_change and lock_reset BENCH PASS on
   the patched RTL, BENCH FAIL on release 1.1's

4. Build
========

Release 1.2 was built twice from a clean clone beside the project, each
with its build folder linked to an empty folder.

The first build, of commit ``31010a0``, ran ``make signoff
SIGNOFF_OPTIONS=--record``: it rebuilt release 1.1 to GDS, ran the ECO
stage and release 1.2's GDS, and started both sign-off runs side by side.
Once release 1.2's GDS existed, the release run of
``signoff/polcalock_eco1.toml`` was started beside them on four threads.
Three sign-off runs then shared the machine's 47 GB, two of them in their
mutant and DRC steps, and the kernel killed release 1.2's run of ``make
signoff`` (10.6 GB resident) when memory ran out, after 19 checks had
passed. So that run wrote no record rows, and the release run, which
passed every other check, failed on the missing rows:

.. code-block:: text

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for polcalock-eco1: run once with --record, and commit it
   SIGNOFF FAIL polcalock-eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The second build, of commit ``d600fa6`` (later than ``31010a0`` by the
ECO picture, a fault target's verdict test and documents, no input of
either layout), ran the three steps one after another, with no other
sign-off run on the machine (15 cores, 47 GB):

==========================================  ==========  =========================
Step                                        Wall time   Result
==========================================  ==========  =========================
``make signoff SIGNOFF_OPTIONS=--record``:  about 14    every project check passed
release 1.1 to GDS, ECO stage, ECO GDS and  min
the project's checks
Both sign-off runs side by side, seven      131 min     SIGNOFF PASS for both
threads each
``make handoff`` (release 1.2's views)      12 min      13 views and 7 reports,
                                                        every check passed
Release run of release 1.2 (``--release``,  64 min      SIGNOFF PASS, 31 passed,
``-j 8``), beside ``make handoff``                      record 20 of 20
==========================================  ==========  =========================

The record run wrote 18 figures of ``polcalock-eco1`` to
``runs/signoff.csv`` and left release 1.1's rows unchanged; they were
committed as ``d1371c3``, which the clone then pulled (that commit changes
``runs/signoff.csv`` alone) before ``make handoff`` and the release run.
The ECO stage wrote the same ``final.def`` as the development build, from
which ``doc/eco_region.png`` was drawn. The project's checks of ``make
signoff`` and the verdicts gave these lines:

.. code-block:: text

   PASS: 0 of the floorplan and scan checks failed
   PADS PASS
   GATE DUTY PASS
   Verdict: EQUIVALENT (exit 0): ... mode strict, register by register (release 1.0)
   Verdict: EQUIVALENT (exit 0): ... mode replace ... scan_en=0 (ECO against the patched RTL)
   CHAINS PASS lengths 2324 2324 2327 2324 after 2391 shift cycles (release 1.2)
   XPROP PASS 23 outputs known from 3.0 to 23.0 us (release 1.2)
   CHAINS PASS lengths 2324 2324 2324 2324 after 2388 shift cycles (release 1.1)
   SIGNOFF PASS polcalock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS polcalock-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``make handoff`` gave these lines:

.. code-block:: text

   liberty views: clock to output: 3.671 ns, 5.329 ns, 8.511 ns (in the order given), VIEWS PASS
   timing summary: worst setup 0.669 ns, worst hold 0.053 ns over 4 modes and 2 corners
   bist report: BIST REPORT PASS
   ir_report: VDD 1.95 mV (0.18 %), VSS 1.81 mV (0.17 %), 48.2 mW with 25.77 mW of SRAM accesses, 100.00 % of pins annotated
   handoff: 13 views and 7 reports in build/handoff

The release run's last lines are given below.

.. code-block:: text

   PASS  lvs          26 of 26 items passed, 2858 s
   PASS  mutants      2 of 2 items passed, 3825 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS polcalock-eco1: 31 passed; not applicable: rebuilt, levels, faults

Release 1.2 is signed off at commit ``d1371c3``. The release run's mutant
scores are 86.7% (26 of 30) and 75% (15 of 20), by the design's own bench,
against bars of 85% and 70%.

5. Before and after
===================

The table compares release 1.1 with release 1.2, each from the second
build's sign-off run of ``make signoff`` (hand-off figures from run 07's
and this run's ``make handoff``).

=============================  ====================  ====================
Figure                         Release 1.1           Release 1.2
=============================  ====================  ====================
Cells added                    --                    14 (11 logic, 3 hold)
                                                     and 16 fill cells
Cells removed, resized, moved  --                    0, 0, 0 (33 fill
                                                     cells taken out)
Nets rerouted (sign-off)       --                    79
Goals                          --                    cells_added 14 of at
                                                     most 184,
                                                     nets_rerouted 79 of
                                                     at most 259
Synthesized cells              37,592                37,826
Scan flip-flops, chains        9,296, 4 x 2,324      9,299, 2,327 in chain
                                                     2 (spread 0.13%)
Setup slack (sign-off)         +0.574 ns             +0.568 ns
Hold slack (sign-off)          +0.070 ns             +0.070 ns
Setup, hold (hand-off)         +0.673, +0.053 ns     +0.669, +0.053 ns
Clock skew, insertion          0.839 ns, 2.657 ns    0.838 ns, 2.658 ns
Frozen (sign-off)              --                    7 of 7: ports, pins,
                                                     pin order, outline,
                                                     placement, TopMetal1
                                                     and TopMetal2
Router DRC, antennas           0, 0                  0, 0
DRC, LVS (sign-off)            pass, pass            pass, pass
IR (sign-off)                  0.101%                VDD 0.096%, VSS 0.101%
IR (hand-off, search)          VDD 0.18%, VSS 0.17%  VDD 0.18%, VSS 0.17%
Power (sign-off)               28.64 mW              28.65 mW
Clock and register power       22.03 mW              22.04 mW
Coverage, lines and branches   97.8%, 95.6% (all     97.8%, 95.6% (all
                               runs); 97.6%, 95.2%   runs); 97.6%, 95.2%
                               own bench             own bench
Mutants, own bench (release)   86.7%, 75.0%          86.7%, 75.0%
Mutant survivors (release)     4, 20, 25, 30, 92,    the same nine
                               95, 101, 102, 103
                               (101 caught by the
                               search-count run)
=============================  ====================  ====================

The mutant survivors are release 1.1's, so no mutant of the new logic
survived the patched bench.

6. Not run or open
==================

* The timing correlation's correction of the flow's extraction
  (specification section 9.4) is not made. The ECO's margins cover it.
* ``make eco-equivalence-fault`` fails as it must, but eqcheck's verdict
  (INCONCLUSIVE) does not name ``irq_status_q[7]``, so it shows that a
  wrong ECO fails, not where.
* The patched bench does not toggle ``LOCKED`` on consecutive edges (R14),
  provokes no pulse of ``LOCKED`` (R16), does not observe the fall of
  ``LOCKED`` after a receive-path reset (R21), and reaches the first cycle
  after a reset only as the first SPI transfer after it (R18). The race of
  R19 is fixed in the RTL and proved by equivalence, not simulated.
* ``doc/clock_gates.rst`` gives release 1.1's gates; it is not generated
  again for release 1.2 (R31).
* CI, with the mutant runs moved to ``make signoff`` and the ECO's checks
  added, passed in 627 s on commit ``d600fa6``.
