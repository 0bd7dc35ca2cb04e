.. ==========================================================================
.. 01_first_synthesis.rst  First synthesis and the choice of lane count
.. ==========================================================================

==========================================
Run 01: first synthesis and lane count
==========================================

1. Purpose
==========

The first synthesis of the full chip at 16 lanes sets ``LANES``. The rule is
to take the value among 12, 15, 16, 20 and 24 whose standard-cell count,
buffers and ties aside, comes nearest 31,000.

2. Result
=========

The synthesis of ``tools/synth.tcl`` at the slow corner gave the counts
below (``build/synth/cell_counts.txt``).

============================  ==========  ==========  ==========
Figure                        16 lanes    12 lanes    Change
============================  ==========  ==========  ==========
Logic cells                   43,006      36,252      -6,754
Flip-flops                    10,128      9,296       -832
Cells (buffers, ties aside)   53,134      45,548      -7,586
Cell area (um2)               935,530     825,344     -110,186
Scan-priced area (um2)        1,082,451   960,209     -122,242
============================  ==========  ==========  ==========

The lanes take about 700 cells each, and the units other than the lanes
already hold about 42,000 cells. No allowed lane count reaches 31,000, and
12 comes nearest, so ``LANES`` is 12. A search then takes 307,200 cycles
(2.67 ms), which the schedule allows.

3. Causes of the size
=====================

The largest units are the decimator (11,155 logic cells, 2,372 flip-flops),
the lanes and the Kalman filter. The kit has no flip-flop with an enable, so
every delay-line bit of the decimator carries a multiplexer (about 11,300
``sg13g2_a22oi_1`` cells over the chip). A trial with inferred clock gating
in the full chip gated only 64 bits and saved 3%; it was not kept. The
planned size in the locked limits (62,000 as a ceiling) holds.

4. Not checked
==============

Timing at synthesis is by ideal clocks and fan-out wires; the placed timing
is in run 02.
