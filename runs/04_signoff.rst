.. ==========================================================================
.. 04_signoff.rst  First whole sign-off run of the routed chip
.. ==========================================================================

======================================
Run 04: first whole sign-off run
======================================

1. Purpose
==========

The run takes the chip from the synthesized netlist through scan, clock
trees, routing and the GDS merge, and judges it with the whole sign-off run
in every mode at every corner, so that each class of violation is known
before the RTL is frozen.

2. Changes from run 03
======================

Run 03 failed crossings because chain 0 ended a stretch on the first stage
of the receive-path reset synchronizer, just ahead of a lockup latch. The
latch then loaded the first stage beside its second stage. The stitching
now moves the last flip-flop of each stretch that is not a first stage to
the stretch's end, so that neither a lockup latch nor a scan-out gate loads
a first stage.

The new chain order changed the placement slightly, and the clock tree of
this placement came out deeper, with inverter pairs at its top. The SRAM
clock branches found no buffer tap early enough (the earliest upright buffer
arrived at 1.158 ns, against a target of 1.141 ns for bank 0), and the
stage stopped. Taps may now also be upright inverter outputs of the tree or
the core_clk pad itself.

3. Result
=========

The flow stages took about three minutes from the netlist to the routed
database (``build/layout/logs``), and the GDS merge three. The routed
layout gave the figures below. Timing and the layout figures come from the
whole sign-off run, the clock figures from ``scripts/clock_report.tcl``.

==============================  ==================  ==================
Figure                          Run 03              Run 04
==============================  ==================  ==================
Placed cells                    60,344              60,456
Utilization, routed             56.6%               56.6%
Setup slack, slow, every mode   +0.877 ns           +0.796 ns
Hold slack, every corner        +0.085 ns           +0.075 ns
Hold buffers at the tree        --                  930
core_clk insertion, slow        --                  1.957 to 2.116 ns
SRAM clock lead, slow           --                  0.570 to 0.849 ns
Lockup latches                  3                   3
crossings                       fail                pass
gatesim, drc, lvs               not run             pass
==============================  ==================  ==================

The whole run was made in a clean clone of the commit, where the lock
check had no locked copy to compare with, so that line is left out below;
``signoff lock`` in the project passes. The run ended as below. Mutants were judged on the bench of that
commit; the bench of commit 4803fa9 raised them to 25 of 30 and 17 of 20
in a function run of its own (see section 4).

.. code-block:: text

   signoff 1.6d: polcalock (block, ihp-sg13g2); logs in build/signoff/polcalock
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 8 s
   PASS  structure    7 of 7 items passed, 22 s
   PASS  bench        14 of 14 items passed, 55 s
   PASS  equiv        6 of 6 items passed, 113 s
   PASS  crossings    18 of 18 items passed, 118 s
   PASS  antenna      1 of 1 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 123 s
   PASS  placement    3 of 3 items passed, 134 s
   PASS  parasitics   3 of 3 items passed, 198 s
   PASS  grid         11 of 11 items passed, 198 s
   PASS  electrical   37 of 37 items passed, 200 s
   PASS  corners      18 of 18 items passed, 201 s
   PASS  slack        78 of 78 items passed, 202 s
   PASS  constrained  33 of 33 items passed, 452 s
   PASS  clocks       26 of 26 items passed, 461 s
   PASS  exceptions   3 of 3 items passed, 465 s
   PASS  sdc          40 of 40 items passed, 474 s
   PASS  rtl          7 of 7 items passed, 747 s
   PASS  gatesim      18 of 18 items passed, 800 s
   PASS  routing      6 of 6 items passed, 828 s
   PASS  macros       15 of 15 items passed, 840 s
   PASS  power        5 of 5 items passed, 862 s
   PASS  ir           2 of 2 items passed, 1044 s
   OPEN  mutants      0 of 2 items passed, 2076 s
   PASS  lvs          26 of 26 items passed, 2644 s
   PASS  drc          3 of 3 items passed, 3315 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: bench_lanes=12 bench_search_cycles=3.072e+05 bench_bist_cycles=5126
   synth_cells=49312 die_area_um2=8.0282e+06 core_area_um2=4.3252e+06
   cell_area_um2=1.0726e+06 wire_length_um=3.9098e+06 power_mw=49.667
   period_ns=8.695 setup_slack_ns=0.79565 hold_slack_ns=0.074797
   timed_endpoints=97391 exceptions=24 excepted_endpoints=18222
   max_delays_ns=53.247 search_overhead_cycles=5
   SIGNOFF OPEN polcalock (not signed off): 27 passed; open: mutants; not
   applicable: lock, frozen, rebuilt, levels, faults, record

The kit's DRC deck gives 831 Pad.fR markers, a recommended rule on the
metal exit length of a bond pad, where each of the 64 bond pads meets its
I/O cell. Sign-off counts none of them, as they lie inside the kit's cells.
The kit's SRAMs, pads and bond pads are black boxes to DRC and LVS.

The falling-edge capture registers of the transceiver bus sit on an
inverted branch of the ``rx_clk`` tree, 0.53 ns behind the rising-edge
registers (1.88 against 1.35 ns, slow corner). The port budgets count from
each tree's mean arrival and pass, and the ``clocks`` check passes.

The function run of the bench of commit 4803fa9 (``signoff run --only
function --record``) ended as below.

.. code-block:: text

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        15 of 15 items passed, 64 s
   PASS  coverage     3 of 3 items passed, 125 s
   PASS  gatesim      20 of 20 items passed, 615 s
   OPEN  mutants      1 of 2 items passed, 932 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)

4. Open and unchecked
=====================

* mutants: 25 of 30 over all modules (83%, bar 85%) with the bench of
  commit 4803fa9; the survivors and their causes are in
  ``signoff/pending``.
* The bench does not check ``CELLS`` after host writes to tracked rows and
  before a schedule runs, since the interface does not say when it
  follows them.
* Stuck-at fault coverage of the scan chains was not measured.
* Two SRAM branches (banks 4 and 5) lead by 0.57 ns at the slow corner,
  against the aim of about 0.7 ns. Their hold passes.
