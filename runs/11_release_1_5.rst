.. ==========================================================================
.. 11_release_1_5.rst  Release 1.5, reset faults, clear timing, new layout
.. ==========================================================================

==========================================================
Run 11: release 1.5, reset faults and timed clears
==========================================================

1. Purpose
==========

Release 1.5 mends two functional faults and one untimed class of paths of
release 1.4, and lays the chip out once for all three. The interrupt that
releases 1.2 to 1.4 added by an ECO on release 1.1's routed layout is now
part of ``rtl/`` and ``tb/``, so the flow builds the chip from the RTL and
one sign-off configuration, ``signoff/polcalock.toml``, judges it. The
ECO's patches and scripts stay in the tree and run at commit 0337f93.

2. A frame across the release of rst_n
=======================================

``rtl/reset_control.sv`` released the SPI shift and command logic at the
rising edge of ``rst_n`` even with ``spi_cs_n`` low, and the slave counted
the frame from there. A 2.5 MHz read of ``STATUS`` whose ``rst_n`` rose
after clock 16, with 0x02, 0x0008 and 0x00005A5A in its tail, was taken as
a whole 56-clock write of ``THRESHOLD``. The slave now stays in reset until
the core has sampled ``spi_cs_n`` high: a two-stage sampler on ``core_clk``
that runs through reset, and a ready flag that ``rst_n`` clears and the
sampler sets at the first ``core_clk`` edge after the release. A frame that
begins after the release is served at once, since its first clock comes
at least 60 ns after ``spi_cs_n`` falls.

The bench's ``reset_chip`` run now ends with that case
(``test_spi_release``). On release 1.4's RTL and on release 1.5's:

.. code-block:: text

   [771080 ns] CHECK FAILED first read after a frame across the release of rst_n: 0x0008 reads 0x00005a5a, expected 0x00000800 under mask 0xffffffff
   checks: 88, failed: 0, at 791.9 us
   BENCH PASS

3. Candidates of magnitude 0
============================

``rtl/cell_manager.sv`` took an arriving candidate as present only with a
magnitude other than 0, so a search of silent input with ``THRESHOLD`` at 0
wrote bins 0 to 7 to the trace as candidates and counted, stored and
promoted none. The test of 0 is gone; the peak detector already raises
``candidate_valid`` only for the candidates it holds, and no other unit
takes a magnitude of 0 for a missing candidate (the cell rows carry a
valid bit). The model's ``candidate_row`` and the bench's reference
functions follow. The new run ``zero_candidates`` on release 1.4's RTL and
on release 1.5's:

.. code-block:: text

   [12968651 ns] CHECK FAILED CELLS after a search that found zero-magnitude candidates: 0x0009 reads 0x00000000, expected 0x00000804 under mask 0x00000f0f
   checks: 59, failed: 0, at 20140.1 us
   BENCH PASS

4. Clears timed
===============

Every mode's SDC now reads ``constraints/resets.tcl``, which enables the
timer's preset and clear arcs. Before, a write of ``CTRL.ENGINE_RESET`` or
``CTRL.RX_RESET`` at edge E, ``rst_n`` and ``spi_cs_n`` cleared flip-flops
whose outputs reach registers outside those resets, and no check timed
those paths. With the arcs on, a first study on release 1.4's base layout
(release 1.1's netlist, laid out by a flow unaware of these paths) found the outside endpoints at -0.448 ns at
worst (the state arbiter's host handshake) and the held timer step at
-0.109 ns, and much larger misses on paths that cannot matter. The
exceptions of the file, each with its reason there, remove those:

=======================================  ==================================
Exception                                Reason
=======================================  ==================================
``rst_n`` falling                        the chip is in reset; what the
                                         clears feed is taken only then
A synchronizer's output falling at a     it cannot: the second stage loads
clock edge                               the first, 0 only under the clear
The SPI ready flag into ``spi_miso``     a bound of 58.695 ns instead of a
                                         false path, since the crossing
                                         must keep one
Soft resets into the receive path's      held in the same reset for two
core-side registers                      cycles at least
``ENGINE_RESET`` into the engine's own   held in reset at E+1 after either
registers, memories and clock gates      change of the bit; those without a
                                         reset are loaded again before
                                         they are read (section 5)
Soft resets into the FIFO's read word    emptied by the reset, loaded
                                         again before use
=======================================  ==================================

Crossings into ``rx_clk`` and ``spi_sclk`` keep their bounds. The flow
reads the same SDC, so repair saw these paths: on the new layout the worst
paths through the clears, by ``make clear-paths`` (flow extraction, the
worst setup endpoint of each source in the last column):

.. code-block:: text

   scene            source            setup      hold   paths  worst setup endpoint
   func_slow        ENGINE_RESET      3.679     0.948     525  u_core.u_sample_fifo.storage[4][14]$_DFFE_PP_/D
   func_slow        RX_RESET          3.676     1.497     399  u_core.u_sample_fifo.storage[4][14]$_DFFE_PP_/D
   func_slow        spi_cs_n          3.258     0.388     149  spi_miso
   func_fast        ENGINE_RESET      6.661     0.339     525  u_core.u_sample_fifo.storage[4][14]$_DFFE_PP_/D
   func_fast        RX_RESET          6.661     0.547     399  u_core.u_sample_fifo.storage[4][14]$_DFFE_PP_/D
   func_fast        spi_cs_n          7.298     0.098     149  spi_miso

The worst ``core_clk`` endpoints of ``ENGINE_RESET`` are the held timer
step (+1.737 ns setup at the slow corner) and ``response_rdata_q[7]``
(+1.778 ns). The worst hold of ``spi_cs_n`` through the SPI clears is
+0.098 ns at the fast corner, and the held request toggle's, the race at a
write's last edge, is +0.101 ns. These come from the layout of section 7.
``bist`` gives the same figures, and in ``shift`` and ``capture`` no soft
reset acts. ``make clear-paths-fault`` leaves the arcs off and must fail:
"a source has no path through the clears in functional mode".

5. The engine's registers without a reset
=========================================

The exception into the engine's own registers rests, for the 184
registers without a reset (172 variables, 4,633 flip-flops), on a bench
run. ``scripts/engine_unreset.py`` lists them from the RTL, checks the list
against the synthesized netlist and writes ``tb/engine_unreset.svh``.
Compiled with ``SCRAMBLE_ENGINE``, the bench forces each of them to x, or to
random values, at the two edges after every assertion of the engine reset.
``make engine-scramble`` (76 s, six runs at once):

.. code-block:: text

   reset_engine x: 5 injections, checks: 47, failed: 0, at 20213.6 us BENCH PASS
   reset_engine random: 5 injections, checks: 48, failed: 0, at 20213.6 us BENCH PASS
   lock_reset x: 7 injections, checks: 53, failed: 0, at 13022.5 us BENCH PASS
   lock_change random: 5 injections, checks: 49, failed: 0, at 20167.9 us BENCH PASS
   reset_chip random: 7 injections, checks: 96, failed: 0, at 791.9 us BENCH PASS
   spi_abort random: 5 injections, checks: 214, failed: 0, at 1791.7 us BENCH PASS
   bist random: 5 injections, checks: 35, failed: 0, at 364.5 us BENCH PASS

All twelve passed. ``make engine-scramble-fault`` scrambles the held DAC
word as well and fails: "BENCH FAIL DAC_WORD in engine reset: 0x000a reads
0x00002084". No run starts a search after a scrambled reset, so for the
peak detector's registers and the cell manager's search path the claim
rests on the RTL alone.

6. Waivers
==========

The crossing waivers of ``signoff/polcalock.common.toml`` now state what
the logic does. ``rst_n`` into the SPI slave: the pin only asserts the
slave's resets, the shift logic is released by ``spi_cs_n`` or the ready
flag, and the held request loads its own values during an ignored frame.
The ready flag and the ``spi_cs_n`` sampler have entries of their own.
The reset scheme of ``rst_n`` and ``CTRL`` names the five synchronizers it
covers and rests on the timed clears. Sign-off's ``crossings``: 20 of 20
items passed.

7. Layout
=========

The first ``make signoff`` of a clean clone (commit 0f831c9) failed one
check, ``electrical``: seven pins over their slew limit at the slow corner
in every mode, worst ``u_core.u_reset.u_timer_reset_sync.u_cell/S`` at
2.678 ns against 2.507. Timing repair in the tree stage had moved the five
reset synchronizers' and the ``rx_clk`` mux's test selects behind one
``sg13g2_inv_1``, to keep them off the ``ENGINE_RESET`` gate's net, whose
paths through the clears are now timed. Every mode holds ``test_mode`` and
``scan_en`` by case analysis, so the flow saw no transition on those nets
and repaired no slew there. The route stage now repairs these static nets
with their case analysis lifted (``repair_static_nets``, commit 9c6f49d),
and no pin but the pads' board loads is over its limit. The run was
stopped after its other checks had passed but ``drc`` and ``mutants``.

The table compares the layout of commit 9c6f49d with release 1.4's
(release 1.3's layout, run 09).

====================================  ================  ================
Figure                                Release 1.4       Release 1.5
====================================  ================  ================
Cells after synthesis                 37,826            37,706
Flip-flops                            9,299             9,302
Cells after routing                   48,630            48,935
Scan chains                           2,324, 2,324,     2,326, 2,325,
                                      2,327, 2,324      2,326, 2,325
Utilization at the floorplan          51.76%            51.77%
``core_clk`` skew, slow               0.229 ns          0.218 ns
``core_clk`` insertion, mean, slow    2.33 ns           2.50 ns
``rx_clk`` skew, slow                 0.053 ns          0.335 ns
Hold buffers                          1,207             1,086
Sign-off setup, hold                  +0.894, +0.075    +1.101, +0.075
====================================  ================  ================

The ``rx_clk`` skew comes from the falling-edge capture registers of
``rx_capture``, whose inverter the tree step moved to the nearest earlier
net: their lag fell from 0.669 to 0.297 ns, where release 1.3's tree gave

8. Build and CI
===============

With one configuration, ``make signoff`` builds the layout, runs the
project's checks of it and one sign-off run on 14 threads. The checks that
ran only on the ECO's layout now run on ``build/layout``: the routed
netlist's equivalence with the RTL's synthesis (``make
equivalence-final``), the scan shift and four-state simulations, the clock
report and the gate duties. New are ``make clear-paths`` with its fault,
``make engine-scramble`` with its fault, and ``make search-count``, the
33-search run that left ``signoff/polcalock.toml``: as an extra bench,
sign-off would run it again for every surviving mutant. ``make
equivalence-release`` stays in the Makefile but out of ``make signoff`` and
CI, since release 1.0's netlist lacks the new function. CI drops the
patches' check and runs one sign-off run of lock, design, bench, coverage
and mutants on 15 threads, and ``make engine-scramble``. Sign-off's design
check allows 12 bench runs, so ``spi_release`` runs at the end of
``reset_chip``.

The project's checks of ``make ci`` (all but its sign-off run) passed in
a clean clone of commit d61b0ec in 6 minutes, the engine scramble runs
among them. CI's whole time is not measured here.

9. Release
==========

Each run below was made in a clean clone beside the project, with its
build folder linked to an empty one, on the 15-core machine.

==============================================  ==========  ==========================
Step                                            Wall time   Result
==============================================  ==========  ==========================
``make -j3 signoff SIGNOFF_OPTIONS=--record``   81 min      SIGNOFF PASS, 29 passed;
(commit 9c6f49d)                                            correlation 8 of 8, fault
                                                            fails
``make gds layout-checksums`` (d6cf95e)         --          layout rebuilt, checksums
                                                            equal
``make handoff`` (d6cf95e)                      41 min      13 views, 7 reports,
                                                            every check passed
Release run, ``--release -j 11``, beside        68 min      SIGNOFF PASS, 30 passed,
``make handoff`` (d6cf95e)                                  record 20 of 20
==============================================  ==========  ==========================

``make signoff`` rebuilt the layout and passed the project's checks (the
equivalence of the routed netlist with the RTL's synthesis, scan shift,
four-state and scan capture simulations, clear paths, engine scramble,
search count, gate duties), then the sign-off run:

.. code-block:: text

   PASS  electrical   37 of 37 items passed, 214 s
   PASS  slack        78 of 78 items passed, 219 s
   PASS  coverage     3 of 3 items passed, 220 s
   PASS  exceptions   3 of 3 items passed, 438 s
   PASS  mutants      2 of 2 items passed, 3068 s
   PASS  drc          3 of 3 items passed, 4161 s
   SIGNOFF PASS polcalock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   CORRELATION PASS: 8 of 8 groups within 0.030 ns

The mutants are 90% of 30 (27 caught, 2 proved equivalent) and 75% of 20
(15), with release 1.4's eight survivors. Coverage is 97.69% of lines and
95.37% of branches, power 29.30 mW (clock 8.41, registers 14.19), IR drop
0.098% of VDD over the whole run. The record rows are commit d6cf95e.

Commit d6cf95e adds to 9c6f49d the rows, a comment of
``constraints/resets.tcl`` and the specification's proofs of the false
paths, so the layout stages ran again in the clone and gave the same
files: ``final.def`` 0e92b191...01be3b2 and ``final.gds`` (dates zeroed)
82063748...9c763a8. ``make handoff`` (41 minutes beside the release run)
gave:

.. code-block:: text

   liberty views: clock to output: 3.563 ns, 5.306 ns, 8.911 ns (in the order given), VIEWS PASS
   timing summary: worst setup 1.100 ns, worst hold 0.076 ns over 4 modes and 2 corners
   bist report: BIST REPORT PASS
   ACTIVITY PASS window 10189000.0 to 10389000.0 ns, search running throughout
   ir_report: VDD 1.93 mV (0.18 %), VSS 1.68 mV (0.16 %), 49.1 mW with 25.77 mW of SRAM accesses, 100.00 % of pins annotated, 261 s
   handoff: 13 views and 7 reports in build/handoff

The release run's last lines:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2619 s
   PASS  lvs          26 of 26 items passed, 2937 s
   PASS  mutants      2 of 2 items passed, 4087 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS polcalock: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its mutant scores and survivors and its coverage equal those of ``make
signoff``. Release 1.5 is signed off at commit d6cf95e.

10. Layout checksums
====================

``make layout-checksums`` gives the SHA-256 of the final DEF and of the
GDS with its write dates zeroed. The project's own build at commit
99c1443 and the clean clone at d6cf95e gave the same two figures::

   0e92b191e03c601376402d7e3067f91d0da7a292ea812ce866769323901be3b2  final.def
   8206374886d21a285e3a023f730c2579c1a7866d8d941df23f11805fb9c763a8  final.gds

The pictures ``doc/layout.png`` and ``doc/clock_tree.png`` come from that
build.

11. Open
========

* The falling-edge capture registers of ``rx_capture`` lag the rest of
  ``rx_clk`` by 0.30 ns after their inverter is retapped, so ``rx_clk``'s
  skew is 0.335 ns (release 1.3: 0.053 ns, target 0.583 ns).
* ``make engine-scramble`` starts no search after a scrambled engine
  reset, and only ``reset_engine`` runs tracking and the AGC on after an
  injection. The false path's claim for the peak detector's registers and
  the cell manager's search path rests on the RTL alone, and for the
  engine's memories and clock gates on the reasons of specification 2.3.
* No test covers a frame whose ``spi_cs_n`` falls before the release of
  ``rst_n`` and whose first clock comes after it (served whole or ignored
  whole by the specification).
* ``zero_candidates`` keeps its input silent only through the search it
  checks, then replays its case's stimulus so that the latency check has
  passes to measure.
* The eight survivors of the default draw are release 1.4's (4, 25, 30,
  92, 95, 101, 102, 103), with the reasons of run 10, section 2. 101 is
  caught only by the search-count run, which now runs in ``make signoff``
  and not in sign-off's mutant check. Run 10's second draw (``--seed 7``,
  23 of 30) was not repeated on this RTL.
* CI's time on this release is not measured; release 1.4's was 32.6
  minutes against the aim of 20. The bench's runs took 163 s against the
  guidance of 40 s.
* The scan capture check faults the enables of 18 of 155 gates and misses
  the SRAM bank 0 gate's two faults. 24 ungated registers stay as listed
  misses in ``doc/clock_gates.rst``.
* R19's race and the other paths through the clears are timed and, for
  ``LOCKED``, proved masked; no simulation here has path delays to show
  them.
