.. ==========================================================================
.. specification.rst  Polcalock-NLS design specification
.. ==========================================================================

=====================================
Polcalock-NLS design specification
=====================================

1. Design
=========

Polcalock-NLS is a network-listen synchronizer for LTE small-cell radios. It
captures the transceiver's 8-bit I/Q stream, decimates it to 1.92 Msps,
keeps an 8.53 ms history in eight SRAMs and correlates that history against
sign-quantized primary synchronization signals (PSS) of the three roots. The
strongest neighboring macro cells are tracked, and a Kalman filter steers the
local oscillator through a 14-bit DAC word and produces the 10 ms frame pulse
and 1PPS.

The chip is one flat level, ``polcalock``, with top module
``polcalock_chip``. The pad ring, ten SRAM macros and about 31,000 standard
cells are placed and routed together in IHP SG13G2. Ports and registers are
specified in ``doc/interface.rst``.

The main figures are listed below.

=============================  ==========================================
Figure                         Value
=============================  ==========================================
Core clock ``core_clk``        115 MHz (8.695 ns)
Sample clock ``rx_clk``        30.72 MHz (32.552 ns), forwarded with data
SPI clock ``spi_sclk``         10 MHz at most (100 ns)
Correlator lanes ``LANES``     12 (one of 12, 15, 16, 20, 24)
Full search                    9,600 offsets x 3 roots, 3,686,400 / LANES
                               cycles (307,200 at 12 lanes, 2.67 ms)
History                        16,384 samples, 8 x 512 x 64 bit
Cell state                     256 x 64 bit
Peak trace                     512 x 32 bit
Pads                           64 (44 signal, 20 supply)
=============================  ==========================================

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The three clocks enter on pads and are mutually asynchronous. Every SDC names
them after their ports.

==============  ==========  ==========================================
Clock           Period      Contents
==============  ==========  ==========================================
``core_clk``    8.695 ns    all processing, SRAMs, register file, BIST
``rx_clk``      32.552 ns   DDR capture, sample FIFO write side,
                            output timer (DAC word, frame pulse, 1PPS)
``spi_sclk``    100 ns      SPI shift register only
==============  ==========  ==========================================

Clock gates (``clock_gate``, on ``sg13g2_slgcp_1``), clock multiplexers
(``clock_mux``), bit synchronizers (``sync_bit``, two stages) and reset
synchronizers (``reset_sync``) are instantiated only through these wrappers.
The kit has no falling-edge flip-flop, so the Q capture register of
``rx_capture`` is a rising-edge flip-flop on the inverted ``rx_clk``.

In test mode (``test_mode`` = 1) a ``clock_mux`` in each of the ``rx_clk``
and ``spi_sclk`` domains selects ``core_clk``, every ``reset_sync`` is
bypassed so that ``rst_n`` resets its domain directly, and every clock gate is
forced on by its test enable while ``scan_en`` is high. One tester clock then
shifts every flip-flop.

2.2 Resets
----------

``rst_n`` is asynchronous and active low. Each domain sees it as described in
the table below, together with the two soft resets held in the register file
(``CTRL.RX_RESET`` and ``CTRL.ENGINE_RESET``).

==================  =========================  ==============================
Reset               Source                     Logic held in reset
==================  =========================  ==============================
core reset          ``rst_n``, synchronized    register file, BIST, held
                    in ``core_clk``            DAC word and timer step,
                                               everything below
rx timer reset      ``rst_n``, synchronized    ``output_timer``
                    in ``rx_clk``
receive-path reset  ``rst_n`` or ``RX_RESET``  ``rx_capture``, both sides of
                    or ``ENGINE_RESET``        ``sample_fifo``
engine reset        ``rst_n`` or               ``decimator``, ``agc``,
                    ``ENGINE_RESET``           history writer and reader,
                                               rotator, sequencer, lanes,
                                               peak detector, cell manager,
                                               tracker, Kalman filter state
SPI reset           ``spi_cs_n`` high, or      SPI shift and command logic
                    from ``rst_n`` low until
                    the core has sampled
                    ``spi_cs_n`` high
==================  =========================  ==============================

Each synchronized reset asserts asynchronously and releases after two clock
edges of its domain. A soft reset is applied by writing its bit to 1 and
released by writing it to 0. In test mode both soft resets are held off and
every synchronizer is bypassed, so ``rst_n`` resets each domain straight
from the pin.

A reset of one domain alone has the following effect.

* ``rst_n``: everything returns to its reset state. The DAC word returns to
  8,192 (mid-scale), the output timer restarts its frame at count 0 and the
  cell-state SRAM is cleared by the engine after release (section 6.3).
* Receive-path reset: the FIFO is emptied on both sides (both pointers
  cleared together), samples arriving meanwhile are dropped and counted in
  ``SAMPLE_DROPS``, and the half-frame in which it occurs is flagged as broken
  (section 4.5). A mark whose sample is dropped is lost. The output timer,
  the DAC word, the frame pulse and 1PPS are unaffected.
* Engine reset: the core datapath restarts and waits for the next half-frame
  mark. The cell-state SRAM keeps its contents, so tracked cells resume. The
  held DAC word, the held timer step and the handshake toggle are in core
  registers that only ``rst_n`` resets, so no word is sent to the output
  timer and the DAC output, frame pulse and 1PPS keep their values and phase.
  The Kalman filter restarts with ``phi`` and ``omega`` at 0 and from the
  held DAC word. A search in progress leaves the trace, ``CELLS`` [11:8] and
  rows 8 to 15 undefined until the next search ends, and rows 0 to 7 as far
  as its promotion had come. An engine reset also resets the receive path,
  so the FIFO never holds stale samples (section 3.2).
* SPI reset: a transfer in progress when ``spi_cs_n`` rises is abandoned. A
  write takes effect at its 56th clock, so an aborted write changes nothing.
  The held request toggle and its address and data registers are reset by
  ``rst_n`` alone, so raising ``spi_cs_n`` never creates or cancels a
  request.
* SPI reset after ``rst_n``: the slave stays in reset until the core has
  sampled ``spi_cs_n`` high. A two-stage synchronizer on ``core_clk``, which
  runs through reset, samples ``spi_cs_n``, and a flag that ``rst_n`` clears
  joins the SPI reset. The synchronizer's output sets it at the first
  ``core_clk`` edge after the release. A transfer whose first ``spi_sclk``
  edge comes before ``rst_n`` rises has no effect, and ``spi_miso`` stays 0
  in it. A transfer whose ``spi_cs_n`` falls after the release is served,
  since its first clock comes at least 60 ns later. One whose ``spi_cs_n``
  falls before the release and whose first clock comes after it is served
  whole or ignored whole. ``rst_n`` only asserts the SPI reset, and the
  release comes from ``spi_cs_n`` falling or from the flag. With
  ``test_mode`` = 1 the SPI reset follows ``rst_n`` alone.

No port accepts a transfer while the logic behind it is in reset. A sample
arriving while the receive path is in reset is dropped and counted. An SPI
access to a register or memory window whose block is in reset returns zero
data and a status byte that names the cause (``doc/interface.rst``).

2.3 Timing modes
----------------

Each mode has its own SDC, with the same clock names.

===========  =============================  =================================
Mode         Pins and registers             Clocks
===========  =============================  =================================
``func``     ``test_mode`` = 0,             all three as in 2.1
             ``scan_en`` = 0
``shift``    ``test_mode`` = 1,             ``core_clk`` at 50 ns drives every
             ``scan_en`` = 1                flip-flop through the test muxes
``bist``     ``test_mode`` = 0,             as ``func``; case analysis on the
             ``scan_en`` = 0,               output of the BIST enable
             ``BIST_CTRL.ENABLE`` = 1       register
``capture``  ``test_mode`` = 1,             ``core_clk`` at 50 ns on all
             ``scan_en`` = 0                domains, paths between the former
                                            domains timed
===========  =============================  =================================

The ``capture`` mode times the scan capture cycle. In it the three domains
run from one clock through separate trees and muxes, so paths between them
(for example a FIFO pointer into a synchronizer's first stage) carry real
setup and hold checks.

Every mode's SDC enables the preset and clear arcs of the flip-flops, so
the asynchronous clears are timed in every mode and corner. The paths from
``rst_n``, from ``spi_cs_n`` and from a soft-reset write
(``CTRL.ENGINE_RESET`` or ``CTRL.RX_RESET`` at ``core_clk`` edge E) through
the clears to registers outside those resets and to the SRAM pins are
checked for setup and hold, those of a soft reset for setup at E+1 and hold
at E. ``constraints/resets.tcl`` gives the exceptions, each with its reason.
Four of them are false paths inside ``core_clk``, each with the proof or
test below.

=====================================  =====================================
False path                             Proof or test
=====================================  =====================================
A reset synchronizer's output falling  The first stage loads 1 and the
at a clock edge                        second the first, and both share one
                                       clear, so the second stage loads 0
                                       only while it is already 0
Soft resets into the registers of the  Those registers are cleared by the
receive path's core side               same synchronizer, which holds them
                                       for two cycles at least after the bit
                                       is written 0 again
``ENGINE_RESET`` into the engine's     Its registers with a reset are held
own registers, memories and clock      in reset at E+1 after either change
gates                                  of the bit. Its 184 registers without
                                       a reset are forced unknown and random
                                       after every engine reset in ``make
                                       engine-scramble``, and every check
                                       passes. The cell state's rows 0 to 17
                                       are written after the release, and a
                                       search cut by the reset leaves the
                                       trace undefined (section 2.2)
Soft resets into the FIFO's read word  The word is loaded at every edge and
                                       used only with ``fifo_valid``, which
                                       the same reset clears
=====================================  =====================================

The macros' Liberty has no arc from ``A_BIST_EN``, so the ``bist`` mode sets
its case analysis on the Q pin of the BIST enable register, which drives
every ``A_BIST_EN`` and the collars' multiplexers. Each macro's ``A_CLK`` and
``A_BIST_CLK`` hang on the same gated clock leaf, since ``A_DOUT`` is timed
from ``A_CLK`` only.

2.4 Clock gating
----------------

Registers of ``core_clk`` that load under one condition are clocked through
their own ``clock_gate`` when the group is large enough and idle often
enough (bounds below). The gate's enable is the OR of every condition under
which any register of the group loads, host writes, start and restart loads
included, and the registers take their next value on every edge of the
gated clock, so the hold multiplexer in front of each flip-flop disappears.
One gate never serves registers of two reset domains, and a register that
must load while its unit is held in reset stays on the free clock.

The test enable of every gate, the SRAM gates included, is ``test_mode``
AND ``scan_en``. Every gated flip-flop therefore sees every tester clock edge
in ``shift``, while in ``capture`` each gate follows its own enable, so the
enable logic is exercised by the capture cycle.

The following registers stay on the free clock although some of them load
under a condition:

* registers of the ``rx_clk`` and ``spi_sclk`` domains, synchronizers and
  reset synchronizers;
* the address, data and capture registers of the macro wrappers and the BIST
  collars, whose clock pins are balanced against the SRAM clock lead of
  section 5;
* the lane accumulators and the rotator stages, which end the history path
  of section 5 (they load in the 54% of the cycles that a search takes);
* the product pipeline and the tap and sum registers of decimator stage A,
  which computes in about four cycles of five (review case R12);
* groups below the bounds, among them the valid bits of the cell list,
  each of which loads under its own slot's condition.

The smallest group follows from the kit's typical Liberty. The following
table compares one gate with the hold multiplexers and clock loads it
replaces.

===============================================  ===========  ==============
Item                                             Gate         Per register
===============================================  ===========  ==============
Area (``sg13g2_slgcp_1``, ``sg13g2_a22oi_1``)    30.8 um2     10.8 um2
Clock pin energy each cycle                      0.015 pJ     0.022 pJ
Clock net energy each cycle (C x V^2)            0.007 pJ     0.004 pJ
Gated clock output, each enabled cycle           0.015 pJ     none
===============================================  ===========  ==============

A group of N registers enabled in a share d of the cycles saves area from
three registers (10.8 N > 30.8). It saves clock energy when
0.026 N (1 - d) > 0.022 + 0.015 d. Four registers break even at d = 0.69
and six at d = 0.79, so a group is gated with four registers or more at
d <= 0.65, or with six or more at d <= 0.75.

Each enable is a function of ``core_clk`` registers, of signals already
synchronized into ``core_clk`` and of signals qualified by such a
synchronized strobe (the held SPI address and data), never of an
unsynchronized signal of another domain, so it is settled before the rising
edge. The gate's latch is open while ``core_clk`` is low and holds the
enable through the high phase, so the gated clock carries no glitch. Every
enable must be known after ``rst_n`` is released. The enable is timed as
setup and hold at the gate's ``GATE`` pin in every mode and corner. Because
the gate stands ahead of its registers in the clock tree, the enable's path
has one period less the gate's clock lead.

Asynchronous resets reach the gated registers directly and need no clock
edge, so a register is cleared in reset whatever its gate's enable. Every
gate of registers that have a reset is also enabled while that reset is
asserted, so the registers see clock edges in reset as they did before
gating. A simulation that models the reset by its edge, and starts with the
reset already low, would otherwise never clear them. A
register loads exactly in the cycles in which it loaded before gating, so
every latency in cycles, among them the 5 cycles from history address to
lane accumulator of section 5, is unchanged.

The synthesized netlist holds 155 clock gates: 145 clock 5,724 of the
9,302 flip-flops, and the other ten the SRAMs. The tables below list each
gate with its enable, its group and its duty (the share of cycles with the
enable high) in the workload run, and each register left on a free clock
with the share of its clock's edges at which it took a new value, its bound
and the reason it is not gated. Every flip-flop of the netlist is in
exactly one row. The tables are generated by ``make clock-gates`` from the
RTL and bench, their synthesized netlist and that run. The
target holds every gate to the bounds above and fails on an enable that is
unknown after reset, on a flip-flop in no row, and on an ungated register
of ``core_clk`` that is within its bound while no exemption above names it.
Release 1.2 keeps some such registers on the free clock, the product
pipelines of decimator stages B and C among them. They are listed as
misses in the table, and any other one fails. ``make gate-duty`` checks
release 1.1 in the same way, and ``make clock-gates-check`` generates the
tables again in the build folder and fails where they differ from the
committed file.

.. include:: clock_gates.rst

2.5 Clock tree
--------------

The core clock enters on the north pad at x = 1,293 um, above the central
channel of the floorplan (section 8). A ``sg13g2_buf_16`` stands at the
core's edge below the pad, and a trunk of about 1,000 um runs down the
channel to a second ``sg13g2_buf_16`` near the middle of the macro field,
from which the tree branches into the bank channels, the upper logic block
and the south band. The trunk is common to every register, so its
resistance adds insertion delay but no skew. With the clock wire values of
section 9.3 (0.455 ohm/um, 0.130 fF/um) it adds about 0.14 ns at the slow
corner. A trunk of double width would save about half of that on every
register alike and is not used. The tree builder doubles the spacing of the
upper half of its levels, which lowers their coupling.

The tree has 8,793 register clock pins, 145 register clock gates with
5,723 of them, and 10 SRAM clock gates. The kit's fanout limit of 8 holds on
clock nets, so the leaves take at most 8 sinks each. A leaf may span
150 um, so that most leaves fill up: 8,793 pins need about 1,100 full
leaves, and three to four levels of 8 above them. With the trunk, the gates
and one buffer level below each gate, a register lies 11 to 13 cells from
the pad. Each stage takes 0.15 to 0.2 ns at the slow corner, which gives an
insertion delay of about 2.3 ns after the pad's 0.39 ns.

The tree is built from ``sg13g2_buf_4``, ``sg13g2_buf_8`` and
``sg13g2_buf_16``. The delay of ``sg13g2_buf_1`` and ``sg13g2_buf_2``
changes most with their load at the slow corner, and release 1.2's tree
held 576 and 1,622 of them among its 2,760 buffers. ``sg13g2_buf_2`` serves
only the skew trim below, to slow an early branch. The placer puts each
register clock gate among its group, on average 88 um from its registers
and at most 523 um away in the largest group of 1,057. Each SRAM clock gate
takes its clock from an earlier net of the tree through a branch of its
own, so that the SRAM clock pin leads the registers that drive and capture
it by about 0.7 ns at the slow corner (section 5). The SRAM clock pins'
insertion is therefore reported apart from the registers'.

Three steps follow the tree builder:

1. The falling-edge capture registers of ``rx_capture`` hang behind the
   netlist's clock inverter, which the builder takes for a sink, so they
   came 0.53 to 0.66 ns after the rest of ``rx_clk``. The inverter takes
   its input from the earlier tree net, within 300 um, whose arrival brings
   them nearest the clock's mean.
2. The ``rx_clk`` and ``spi_sclk`` trees are built again with a skew bound
   of 0.03 ns, which costs these small trees little.
3. A branch of ``core_clk`` whose registers lie more than 0.05 ns from the
   clock's mean takes the next size of its buffer, at the leaves and one
   and two levels up, and keeps it only where its registers come nearer
   the mean. The trim runs on the placement estimate after the tree, and
   twice more on the extracted wires after routing, since routing moves
   the branches by up to 0.07 ns.

The skew target is 0.25 ns among the registers of ``core_clk`` at the slow
corner, on the parasitics of section 9.3. Hold repair pads only the
endpoints that miss the 0.075 ns margin, the last time on the extracted
wires. The results are given in section 10.

3. Units and data flow
======================

3.1 Unit list
-------------

Data flows from the south pads through the capture unit into the history,
through the rotator and lanes, and up to the tracking and control units.

=========================  ===================  ====================================
Unit                       Domain               Function
=========================  ===================  ====================================
``rx_capture``             rx                   DDR input registers, mark insertion
``sample_fifo``            rx to core           Gray-pointer FIFO, 16 x 17 bit
``decimator``              core                 three FIR stages, 30.72 to 1.92 Msps
``agc``                    core                 half-frame power estimate and gain
``history_writer``         core                 word packing, idle-bank writes,
                                                half-frame bookkeeping
``history_bank`` x8        core                 512 x 64 macro, address and
                                                read-capture registers
``history_reader``         core                 per-bank row addresses for a window
``window_rotator``         core                 word stage and sample stage
``reference_sequencer``    core                 PSS sign references, pass control
``correlator_lane`` x L    core                 complex sign correlation
``peak_detector``          core                 magnitudes, trace writes
``cell_manager``           core                 pass schedule, candidates, promotion
``tracker``                core                 discriminators, cell state updates
``kalman_filter``          core                 phase and frequency filter, DAC word
``output_timer``           rx                   DAC word, frame pulse, 1PPS, marks
``spi_slave``              spi                  mode 0 shift register
``register_file``          core                 registers, memory windows, interrupt
``mbist_controller``       core                 March C- sequencer
``mbist_collar`` x10       core                 per-macro BIST stage and compare
=========================  ===================  ====================================

The lane count is the parameter ``LANES`` in ``polcalock_pkg``. It was 16 for
the first synthesis and was then set to the value among 12, 15, 16, 20 and 24
that brings the standard-cell count nearest 31,000. That synthesis counted
53,134 cells at 16 lanes (buffers and ties aside), of which the lanes took
about 700 each, so 12 lanes (about 45,000 cells) came nearest. These values
divide 9,600, so passes tile the half-frame exactly.

3.2 Capture and sample FIFO
---------------------------

``rx_capture`` registers ``rx_data`` on both edges of ``rx_clk``. The byte
present at the rising edge is I and the byte at the following falling edge is
Q. The pair is transferred into one rising-edge register together with
``rx_frame``, which is sampled at the rising edge with I. A pair with
``rx_frame`` = 1 is a sample. Values are two's complement.

The output timer raises a one-cycle boundary pulse at each half-frame start
(section 3.11). ``rx_capture`` keeps the pulse as a pending mark and attaches
it, as bit 16 of the FIFO word ``{mark, I[7:0], Q[7:0]}``, to the first
sample whose I is captured at or after the rising edge that starts the
``rx_clk`` cycle of count 0 or 153,600, the cycle in which ``frame_pulse``
rises at count 0.

``sample_fifo`` holds 16 words with 5-bit Gray pointers. A sample that finds
the FIFO full, or arrives while the write side is in reset or not yet
enabled, is dropped and counted. Both sides are reset together by the
receive-path reset. The write side is enabled only after the read side has
left reset and that fact has been synchronized back into ``rx_clk``, so
neither side can see the other's stale pointer.

3.3 Decimator
-------------

The decimator lowers the rate by 16 in three FIR stages, on I and Q alike.

=======  ==========  =====  ==================  =====================
Stage    Factor      Taps   Input rate          Output rate
=======  ==========  =====  ==================  =====================
A        4           12     30.72 Msps          7.68 Msps
B        2           16     7.68 Msps           3.84 Msps
C        2           32     3.84 Msps           1.92 Msps
=======  ==========  =====  ==================  =====================

The arithmetic follows the conventions of *Design and verification of digital
filters of a given structure in VHDL* (the sections on overflow in summation
and on product width).

* Data and coefficients are 16-bit two's complement fractions (Q15). The
  8-bit input enters stage A as ``x << 8``.
* No coefficient takes the most negative code (-32,768), so a product never
  needs its second sign bit.
* Each product ``x * c`` (32 bits) is truncated to bits [30:15], which is
  ``floor(x * c / 32768)`` as a 16-bit value.
* Products are summed in tap order k = 0, 1, ..., N-1 into an 18-bit
  accumulator that starts at 0. Every sum saturates: a result above 131,071
  returns 131,071 and one below -131,072 returns -131,072.
* The stage output is the accumulator saturated to 16 bits (range bound
  32,767 or -32,768).

Engine reset clears the delay lines, so the decimator restarts from zeros.
Tap k multiplies the k-th most recent input, so
``y[n] = sum_k c[k] * x[n-k]`` in the order given. A stage computes an output
after every F-th input (F its factor). The coefficients are symmetric
low-pass designs of ``model/filters.py``. The table below gives them as Q15
codes, eight taps to a row starting at tap k.

=====  =====  ======  ======  ======  ======  ======  ======  ======  ======
Stage  k        c[k]  c[k+1]  c[k+2]  c[k+3]  c[k+4]  c[k+5]  c[k+6]  c[k+7]
=====  =====  ======  ======  ======  ======  ======  ======  ======  ======
A      0          56     475    1512    3168    4978    6179    6179    4978
A      8        3168    1512     475      56
B      0         110     113    -184    -914    -956    1483    6305   10412
B      8       10412    6305    1483    -956    -914    -184     113     110
C      0         -30     -63     -18     113     168     -58    -410    -321
C      8         436    1033     275   -1586   -2206     768    6686   11580
C      16      11580    6686     768   -2206   -1586     275    1033     436
C      24       -321    -410     -58     168     113     -18     -63     -30
=====  =====  ======  ======  ======  ======  ======  ======  ======  ======

Phase alignment: an input word with mark = 1 restarts the phase counters of
all three stages, so that it is the first of the 16 raw samples of a new
output. The output produced after the 16th raw sample of that group carries
``mark`` = 1. Delay lines are not cleared by a mark. The decimator emits
exactly one output per 16 raw samples between marks.

3.4 AGC
-------

The AGC scales the 16-bit decimator output to the stored 8-bit samples.

* Output: ``s = sat8(floor(y * g / 65536))``, where ``g`` is the gain, an
  unsigned 12-bit value with 8 fractional bits (256 is unity), and ``sat8``
  returns 127 or -128 at the range bounds.
* Gain is applied from the sample that carries a mark, so it is constant
  within a half-frame.
* Estimate: ``m`` is the sum of ``|sI| + |sQ|`` over the first 8,192 output
  samples of each half-frame, the mark sample included. At the next mark, with ``mean = m >> 13``:
  ``g = g - (g >> 3)`` if ``mean > 48``; ``g = g + (g >> 3) + 1`` if
  ``mean < 32``; ``g`` unchanged otherwise; then clamped to [16, 4095]. A
  half-frame with fewer than 8,192 samples leaves ``g`` unchanged, and so does
  the first mark after engine reset, which has no estimate before it.
* ``AGC_CTRL.FREEZE`` = 1 holds ``g``. A write of ``AGC_GAIN`` sets ``g`` at
  the next mark, unclamped, and takes precedence over FREEZE and the update
  there. A write in the cycle of a mark waits for the following mark. FREEZE
  is sampled at the mark. Reset value: 256.

3.5 History
-----------

The history is a ring of 16,384 samples. Sample address ``a`` (14 bits) lies
in word ``w = a >> 2`` at bits [16j+15:16j], j = ``a & 3``, with I in the
upper byte. Word ``w`` is stored in bank ``w & 7`` at row ``w >> 3``. Any 32
samples starting at a multiple of 4 occupy one row of each bank, so any
window of ``LANES`` + 3 samples or fewer is read in one cycle.

``history_writer`` counts stored samples from the first mark after engine
reset (samples before it are discarded, and the first mark is stored at
address 0). It packs four samples into a word and writes the word in the
first cycle in which its bank is outside the read window. Up to two full
words wait in the writer. A window of ``LANES`` samples touches at most
``ceil((LANES + 3) / 4)`` banks (4 at 12 lanes, 7 at 24), and the window
advances one sample a cycle. Within one pass a bank is busy for at most
``4 * ceil((LANES + 3) / 4)`` cycles at a time, and across two passes back to
back for twice that (32 cycles at 12 lanes, 56 at 24, found by enumerating
every pair of start addresses modulo 32). The next word needs four samples,
about 240 cycles, so reads never stall. The writer exports the address of the
latest mark, the samples stored since it and the half-frame bookkeeping of
section 4.5.

3.6 Pass, reader, rotator and lanes
-----------------------------------

A pass correlates ``LANES`` consecutive offsets against one root over 128
cycles, one tap a cycle. A pass is given by its start address ``a0`` (history
address of lane 0 at tap 0), its root and a tag. At tap k (k = 0..127) lane j
receives sample ``a0 + k + j`` and reference tap k. Passes issue back to back
with no idle cycle.

``correlator_lane`` computes for each tap, with sample ``(xI, xQ)`` and
reference sign bits ``(rI, rQ)`` (bit 1 means -1):
``re = xI*sI + xQ*sQ`` and ``im = xQ*sI - xI*sQ`` with ``sI, sQ`` = +1 or -1.
Taps 0 to 63 add into the first-half accumulator ``A1`` and taps 64 to 127
into ``A2``, each 16-bit signed per component, which cannot overflow
(64 x 256 = 16,384). The result of a pass is ``(A1re, A1im, A2re, A2im)``.

The PSS references are the 62-element Zadoff-Chu sequences of roots 25, 29
and 34 (root index 0, 1 and 2) on subcarriers -31..-1 and 1..31, taken to
128 time samples by the inverse DFT, and quantized to the signs of real and
imaginary part (zero counts as positive). ``model/pss.py`` generates the
table ``rtl/pss_reference.svh``.

3.7 Peak detector
-----------------

The magnitude of a complex value ``(x, y)`` is
``mag = max(|x|, |y|) + (min(|x|, |y|) >> 1)``, unsigned 16 bits, saturating
at 65,535. A pass result's magnitude is that of ``(A1re + A2re, A1im +
A2im)``.

In a search the peak detector takes each lane's result in lane order. The
peak trace holds 480 bins of 20 offsets. A bin word holds the largest
magnitude among its 20 offsets and three roots, with its offset within the
bin and its root (``doc/interface.rst``). On a tie the earlier root and the
lower offset are kept. Roots are searched in order 0, 1, 2, each over
offsets 0 to 9,599, so each bin is written once per root. The bins of root 0
are written without reading and so start each search afresh.

At the end of a search, the eight bins of largest magnitude at or above
``THRESHOLD`` (ties to the lower bin) are written as candidates to trace words
480 to 487, highest first, and words 488 and 489 receive the search count and
``search_cycles``. A ``THRESHOLD`` of 0 makes every bin a candidate. Missing
candidates are written as zero, so a candidate of magnitude 0 at offset 0 of
root 0 also reads 0, and ``CELLS`` [11:8] and the valid bit of rows 8 to 15
tell the two apart.

3.8 Cell manager
----------------

The cell manager runs the boundary schedule of section 4 and keeps the
candidate and tracked lists in the cell-state SRAM. After each search of a
valid half-frame it takes every candidate that the peak detector writes,
magnitude 0 included, and promotes them, strongest first, into free tracked
slots (at most eight tracked cells). A candidate is skipped when a tracked
cell of the same root lies at a distance of 20 or less (circular over
9,600), counting the candidates promoted before it. Promotion is enabled by
``CTRL.TRACK_ENABLE``.

3.9 Tracker
-----------

Each valid tracked cell with offset ``p`` gets one pass per half-frame with
``a0 = base + p - 1`` so that lanes 0, 1 and 2 give early, prompt and late
results E, P and L. For the prompt lane, with
``cross = A1re*A2im - A1im*A2re`` and ``dot = A1re*A2re + A1im*A2im`` on the
values shifted right by 4 (``A >>> 4``), the tracker computes:

* ``mE, mP, mL``: magnitudes of the three results;
* timing error ``et = qdiv((mL - mE) * 256, mE + mL + 1)``;
* frequency error ``ef = qdiv(cross * 256, |dot| + |cross| + 1)``;
* quality ``q = mP``.

``qdiv(n, d)`` divides a signed numerator by a positive denominator,
truncates toward zero and saturates to [-32,767, 32,767]. The cell's offset
then moves by one toward the stronger neighbour: ``p + 1`` if ``mL > mP``,
else ``p - 1`` if ``mE > mP``, modulo 9,600. A cell whose ``mP`` stays below
``THRESHOLD >> 1`` for four consecutive valid half-frames is dropped, its
row is written 0 and ``IRQ.CELL_LOST`` is raised.

3.10 Kalman filter
------------------

The filter has a phase state ``phi`` (units of 1/256 decimated sample,
signed 24 bits) and a frequency state ``omega`` (1/256 sample per half-frame,
signed 24 bits). Once per valid half-frame with at least one cell, it fuses
the cells' errors, weighted by quality:

* ``d_i = wrap((p_i - TARGET_OFFSET) * 256 + et_i)``, wrapped into
  [-4800 * 256, 4800 * 256), where ``p_i`` is the offset of the cell's
  pass, before its move;
* ``zphi = qdiv32(sum q_i * d_i, sum q_i)`` and
  ``zf = qdiv32(sum q_i * ef_i, sum q_i)``.

It then runs a steady-state (fixed-gain) Kalman update:

* predict: ``phi = phi + omega``;
* innovation: ``nu = zphi - phi``;
* update: ``phi = phi + (nu >>> KALMAN.PHASE_SHIFT)`` and
  ``omega = omega + (nu >>> KALMAN.FREQ_SHIFT) + (zf >>> KALMAN.CFO_SHIFT)``.

With a total quality of 0 the filter only predicts, as for a broken
half-frame (section 4.5). The update runs whether or not the loop is
closed. Its outputs are sent only while ``CTRL.LOOP_ENABLE`` = 1:

* DAC: ``dac = sat14(dac - (omega >>> KALMAN.DAC_SHIFT))``, range 0 to 16,383;
* timer step: ``s = clamp(phi >>> 8, -8, 8)`` whole samples. When ``s`` is not
  zero it is sent to the output timer and ``phi = phi - s * 256``.

The held DAC word, the held step and the handshake toggle are core registers
reset by ``rst_n`` only. With ``LOOP_ENABLE`` = 0, a write of ``DAC_MANUAL``
sends that word with a step of 0. ``qdiv32`` is ``qdiv`` with saturation to
24 bits.

3.11 Output timer
-----------------

``output_timer`` counts ``rx_clk`` cycles in 10 ms frames (count 0 to
307,199) and frames 0 to 99. ``frame_pulse`` is high for counts 0 to 63 of
every frame and ``pps`` for counts 0 to 3,071 of frame 0. The boundary pulse
to ``rx_capture`` is raised at counts 0 and 153,600.

A new word from the Kalman filter arrives as held data with a toggle. The
timer synchronizes the toggle (two stages) and loads ``dac_data`` from the
held word at the third ``rx_clk`` edge after the toggle changes.
``dac_load`` is high for one ``rx_clk`` cycle, from the edge after the one
that loads ``dac_data``, for every word loaded, an equal one included. A
non-zero step ``s`` (clamped to 8 samples either way) is applied at the next
half-frame boundary ``B`` whose count ``B - 129`` has not yet been reached
when the word is loaded: for ``s > 0`` the count holds at ``B - 128`` for
``16 * s`` extra cycles, and for ``s < 0`` it jumps from ``B - 129`` to
``B - 128 + 16 * |s|``. The half-frame that ends at ``B`` therefore has
``9,600 + s`` decimated samples, and the pulses keep their width. A word with
a step of 0 leaves a waiting step in place. On leaving reset the timer
reloads ``dac_data`` from the held word, raises ``dac_load`` and applies no
step.

4. Search, tracking and the time base
=====================================

4.1 Time base
-------------

Offsets ``p`` (0 to 9,599) count decimated samples from a half-frame's mark.
The output timer defines the marks, so offsets are measured against the
local frame timing. ``base`` is the history address of the mark sample of the
half-frame being processed.

4.2 Boundary schedule
---------------------

Let mark ``M(k+1)`` end half-frame ``H(k)``. 160 samples after ``M(k+1)`` the
cell manager starts the schedule on ``H(k)``:

1. one tracking pass for each valid tracked cell, slot order 0 to 7;
2. the Kalman update of section 3.10;
3. a search of ``H(k)``, if one is pending or ``CTRL.SEARCH_AUTO`` = 1,
   running to completion (1,800 passes at 16 lanes).

The late tap of offset 9,599 reads sample ``base + 9,728``, which is stored
before the schedule starts. At 12 lanes the search ends 2.8 ms after the
mark, and the history holds 9,601 + 160 + 5,150 samples of the needed range
within its 16,384, so no sample is overwritten while it can still be read.

4.3 Search requests
-------------------

A write of 1 to ``SEARCH_CMD.START`` makes a search pending for the next
schedule. A start written while a search is pending or running is ignored and
sets ``IRQ.START_IGNORED``. An engine reset clears a pending search.
``search_cycles`` counts from the first history read of the search to its
last lane result; it equals ``3,686,400 / LANES`` plus the pipeline fill and
drain, which is at most 128 cycles.

4.4 Timer steps
---------------

A step ``s`` sent during ``H(k)`` ends ``H(k)`` at ``9,600 + s`` samples
(section 3.11). Offsets in ``H(k+1)`` are then smaller by ``s``. When the
tracker and filter process ``H(k)``, they subtract ``s`` from every stored
offset after the tracking passes, and ``s * 256`` from each cell's ``d_i``
before fusion. The candidates of the search of ``H(k)`` are corrected by
``s`` before they are stored, so rows 8 to 15 hold the corrected offsets,
trace words 480 to 487 the uncorrected ones.

4.5 Broken half-frames
----------------------

A half-frame ``H(k)`` is valid when it holds exactly ``9,600 + s`` samples,
no sample was dropped from its mark to the start of its schedule (which
covers the 129 samples read past its end), and no receive-path or engine
reset was asserted in that time. For a broken half-frame the schedule runs no
tracking pass and no search, and a pending search waits for the next valid
half-frame. The filter only predicts, and with ``LOOP_ENABLE`` = 1 it sends
its outputs as after an update. A step that was sent in it still moves
the stored offsets, since the output timer applies it regardless. A mark
that arrives while the previous half-frame still waits for its 160 samples
makes that half-frame broken, and so does a schedule that would begin before
``STATUS.STATE_READY``. ``HALF_FRAMES`` counts every half-frame judged,
``BROKEN_FRAMES`` the broken ones among them.

5. Latency from history address to lane
=======================================

The history address to lane accumulator path is five registers deep. The
macros' built-in BIST multiplexer adds no logic to it.

====  =====================================  ===================================
Edge  Register                               Work in the cycle before it
====  =====================================  ===================================
0     ``history_bank`` row address           launch (reader's next-row logic)
1     inside the SRAM                        address setup
2     bank read-capture register             SRAM access, 6.5 ns slow corner
3     rotator word stage                     route and 8:1 word select
4     rotator sample stage                   4:1 sample select per lane
5     lane accumulator                       sign multiply and add
====  =====================================  ===================================

The read stage has about 1.2 ns to spare after the 6.5 ns access, 5% derate,
0.25 ns uncertainty and setup, so the capture registers stand at the macro
pins. The macros need up to 0.99 ns of input hold at the slow corner and
0.37 ns at the fast corner. Their clock pins are placed about 0.7 ns ahead of
the flip-flops that drive and capture them, which the inputs' small setup
absorbs and which also helps the read stage.

6. Memories
===========

6.1 Macros
----------

Every memory is a kit macro behind a wrapper that ties ``A_DLY`` to 1 and the
bit masks to all ones.

==================  ===================================  ===================
Memory              Macro                                Size (um)
==================  ===================================  ===================
History, 8 banks    ``RM_IHPSG13_1P_512x64_c2_bm_bist``  784.48 x 191.34
Cell state          ``RM_IHPSG13_1P_256x64_c2_bm_bist``  784.48 x 118.78
Peak trace          ``RM_IHPSG13_1P_512x32_c2_bm_bist``  416.64 x 191.34
==================  ===================================  ===================

6.2 Peak trace
--------------

Words 0 to 479 are bins, 480 to 487 candidates, 488 the search count, 489
the last ``search_cycles``; 490 to 511 are written as zero at the end of a
search. Contents are undefined until the first search after ``rst_n`` or a
BIST run has ended.

6.3 Cell state
--------------

Rows 0 to 7 hold the tracked cells, rows 8 to 15 the candidates of the last
search, row 16 and 17 the Kalman filter's ``phi`` and ``omega``. A host write
to rows 16 and 17 changes no filter state, and the filter writes them again
at its next update or prediction. Rows 18 to 31 are free for the host.
Rows 32 to 255 hold the sample capture: when ``CTRL.CAPTURE_ARM`` is written
to 1, the first 448 decimator outputs after the next mark (16-bit I and Q,
ahead of the AGC) are written there, sample ``n`` to row ``32 + (n >> 1)``,
even samples in bits [31:0] and odd ones in bits [63:32], each as
``{I[15:0], Q[15:0]}``. ``STATUS.CAPTURE_DONE`` is set when the last one is
written, and ``CAPTURE_ARM`` then reads 0. A capture
serves bring-up and the bit-exact check of the decimator from the pins.
After ``rst_n`` and after each BIST run the engine writes rows 0 to 17 to
zero when it next leaves engine reset, before its first schedule, and then
sets ``STATUS.STATE_READY``. The row formats are in ``doc/interface.rst``.

7. Test
=======

7.1 Scan
--------

Scan flip-flops replace every flip-flop after the floorplan. Four chains are
stitched by location after global placement, with lengths within 5% of each
other. Falling-edge (inverted-clock) flip-flops lead their chain, and a
lockup latch stands wherever a chain passes between clock trees. No chain,
and no stretch ahead of a lockup latch, ends on a synchronizer's first
stage, so that stage has only its second stage as a functional load. Each ``scan_out`` is gated by
``scan_en``, so it is 0 in ``func`` and ``bist``.

7.2 Memory BIST
---------------

One ``mbist_controller`` runs March C- on all ten macros together through
their BIST ports: up(w0); up(r0, w1); up(r1, w0); down(r0, w1);
down(r1, w0); down(r0). On 512 addresses this is 5,120 operations, one per
cycle. The data background is ``0x5555...`` for 0 and its inverse for 1.

The controller drives the ten collars over a registered broadcast bus. Each
collar adds one register stage, masks addresses beyond its macro's depth
(rows 256 to 511 for the cell-state macro), holds the memory enables low for
one cycle on each side of an ``A_BIST_EN`` change, compares read data with the
expected background, and keeps a sticky fail bit. The diagnostic option
``BIST_CTRL.DIAG`` inverts the expected data of the macro selected by
``BIST_CTRL.DIAG_SEL``, which must then report fail.

A BIST start is accepted only while ``CTRL.ENGINE_RESET`` = 1 and
``BIST_CTRL.ENABLE`` = 1. ``BIST_CYCLES`` counts from the start to done; the
bound is 8,000 cycles.

8. Floorplan
============

8.1 Die and core
----------------

The south edge holds the 29 pads of the inherited board: 8 data, clock and
frame strobe of the transceiver, 15 DAC pads and two I/O supply pairs. With
80 um pads, 180 um corners and bond pads outside the ring, that edge sets the
die at about 3,000 um and the core at about 2,240 um wide. The core height is
set so that the synthesized standard-cell area, flip-flops counted as scan
flip-flops, plus the macro area is 54% of the core. The plan estimated
0.56 mm2 of cells and a core about 1,600 um tall. The synthesized netlist at
12 lanes holds 36,252 logic cells and 9,296 flip-flops (buffers and ties
aside), 0.96 mm2 when priced as scan flip-flops, so with 1.37 mm2 of macros
the core is 2,239.2 x 1,931.6 um and the die 2,990 x 2,685 um. Macros keep
their pin edge horizontal (N or FS only).

The following table derives the core height.

=====================================  ==================
Quantity                               Value
=====================================  ==================
Standard cells, scan-priced            0.960 mm2
Macros (8 + 1 + 1)                     1.374 mm2
Sum at 54%                             4.325 mm2
Core width (from the south pad row)    2,239.2 um
Core height                            1,931.6 um
=====================================  ==================

These figures are from the synthesis of release 1.0, at which the outline
was frozen. The flow keeps the core at 511 rows and fails when the cells
and macros, flip-flops priced as scan flip-flops, would fill more than 54%
of it. The clock gates of release 1.1 take the netlist to 25,999 logic
cells and 9,296 flip-flops (buffers and ties aside), which fill 51.7% of
the core at the floorplan.

8.2 Regions
-----------

==============  ====================================================
Region          Contents
==============  ====================================================
South band      ``rx_capture`` beside the rx pads, ``sample_fifo``,
(about 200 um)  ``decimator``, ``agc``, ``output_timer`` at the
                south-east beside the DAC pads
History block   two columns of four 512 x 64 banks against the west
(about 1,000    and east core edges, in facing pairs, each pair's pins
um)             facing a 100 um bank channel with the capture
                registers, write staging and BIST collars
Central         ``history_reader``, ``window_rotator``,
channel         ``reference_sequencer`` and the lanes
(about 670 um)
North band      ``cell_manager``, ``tracker``, ``kalman_filter``,
                ``peak_detector``, ``register_file``,
                ``mbist_controller``, cell-state and trace macros on
                the north edge, pins facing south
==============  ====================================================

The Kalman filter sits north of the macro field while the DAC pads are south.
Its word crosses to ``output_timer`` as held data with a toggle, so the long
route carries a crossing bounded by one ``rx_clk`` period and not a 115 MHz
path.

8.3 Routing and power
---------------------

Signals route on Metal1 to Metal5. The grid uses Metal5 stripes over the
macros (crossing their Metal4 supply pins), TopMetal1 and TopMetal2 straps,
and a ring on the top metals fed by the six core supply pairs. Static IR drop
stays within 3% of each rail.

8.4 SRAM power
--------------

Each SRAM's clock is gated by its request (``history_bank``, ``state_ram``
and ``trace_ram``), so ``A_CLK`` rises once for each access, and ``A_MEN``
with ``A_REN`` or ``A_WEN`` is high at that edge. The macro Liberty charges
an access as the rise energy of ``A_CLK`` under the condition that holds at
the edge, and nothing at the falling edge. The power of one macro is
therefore

   P = E_read x reads/s + E_write x writes/s + leakage

at the power corner, which the limits file sets to ``slow_1p08V_125C``. The
following table gives the Liberty's figures at that corner.

===================================  ======  ==================  ==================  =========
Master                               Inst.   Read (pJ)           Write (pJ)          Leakage
                                             MEN & !WEN & REN    MEN & WEN & !REN    (uW)
===================================  ======  ==================  ==================  =========
``RM_IHPSG13_1P_512x64_c2_bm_bist``  8       55.88               66.28               2.613
``RM_IHPSG13_1P_256x64_c2_bm_bist``  1       42.14               53.29               1.307
``RM_IHPSG13_1P_512x32_c2_bm_bist``  1       29.17               35.05               1.307
===================================  ======  ==================  ==================  =========

The power analysis weighs each ``when`` condition of ``A_CLK`` by the
product of the static probabilities of ``A_MEN``, ``A_REN`` and ``A_WEN``
over the workload, as if these were independent of the clock edge. In the
workload run of sign-off (20.38 ms) a bank's ``A_MEN`` is high in 6.61% of
the time and its ``A_REN`` in 6.57%, so its reads count with
0.0661 x 0.0657 = 0.0043 of their energy, 1.85 uW where 422 uW is drawn.
With 0.25 uW from the other conditions of ``A_CLK``, 1.47 uW from the other
pins and 2.61 uW of leakage, the analysis gave 6.18 uW for each bank and
0.052 mW for all ten macros in run 05. The cell-state and trace macros
gave 1.65 and 1.35 uW, mostly leakage.

Leakage and the other pins are in the analysis already, so only the
accesses are added. The following table gives them for sign-off's workload
run, with the rates of sign-off's own activity file in run 05, as the mean
of each master's instances.

===================================  ======  ============  ======  ======  ========  ========
Master                               Inst.   Accesses/s    Reads   Writes  mW each   mW all
===================================  ======  ============  ======  ======  ========  ========
``RM_IHPSG13_1P_512x64_c2_bm_bist``  8       7,606,000     99.40%  0.60%   0.4255    3.404
``RM_IHPSG13_1P_256x64_c2_bm_bist``  1       38,800        37.3%   62.7%   0.00191   0.00191
``RM_IHPSG13_1P_512x32_c2_bm_bist``  1       92,770        52.8%   47.2%   0.00296   0.00296
All                                  10                                              3.409
===================================  ======  ============  ======  ======  ========  ========

Every bank edge in that run is an access. The cell-state macro's clock
also runs while ``A_BIST_EN`` is high (148,000 more edges a second, with
``A_MEN`` low, at 0.40 pJ each), which the analysis counts itself.

Sign-off adds ``power.macro_mw`` of a master to each of its instances, so
``signoff/polcalock.toml`` holds the mean per instance of each master:
0.426, 0.00191 and 0.00296 mW. The analysis keeps its own weighed share of
the bank clock energy on top (2.1 uW a bank, 0.5% of the access power).
These values belong to the workload run and must be derived again when it
changes.

During a search each bank is accessed in every other cycle. The hand-off
IR report (``flow/ir_report.tcl``) therefore prices the accesses of its own
200 us window of the search, counted from the rising edges of ``A_CLK`` and
``A_WEN`` in the dump, and sets the macros' clock pins idle for the
analysis. The following table gives the window of run 05.

===================================  ======  ============  ======  ======  ========  ========
Master                               Inst.   Accesses/s    Reads   Writes  mW each   mW all
===================================  ======  ============  ======  ======  ========  ========
``RM_IHPSG13_1P_512x64_c2_bm_bist``  8       57,560,000    99.90%  0.10%   3.217     25.74
``RM_IHPSG13_1P_256x64_c2_bm_bist``  1       275,000       20%     80%     0.0140    0.0140
``RM_IHPSG13_1P_512x32_c2_bm_bist``  1       540,000       0%      100%    0.0189    0.0189
All                                  10                                              25.77
===================================  ======  ============  ======  ======  ========  ========

In the dump every one of these edges finds ``A_MEN`` high, and the reads
and writes above are the edges with ``A_REN`` or ``A_WEN`` high. Over the
window a bank's ``A_MEN`` and ``A_REN`` are each high half of the time, so
the analysis had counted its reads at a quarter (0.82 mW of 3.22 mW).

8.5 Static IR drop, hand-off and sign-off
-----------------------------------------

The hand-off IR report and sign-off both judge the static drop at the slow
corner (1.08 V), with the same six bond pads feeding each rail, each as a
70 um square. They differ in power, in the solver and, until release 1.1,
in the layer resistances. The following table separates these on the
release 1.0 layout (run 05 and its corrected power account). "Router" is the place-and-route tool's analysis, which
gives the hand-off figures, and OpenROAD is sign-off's.

====================================  =========  ========  ==========  ======  ======
Case                                  Solver     Power     Resist-     VDD     VSS
                                                 (mW)      ances       (mV)    (mV)
====================================  =========  ========  ==========  ======  ======
Hand-off report of run 05             router     46.0      database    2.94    3.42
Same powers                           router     46.0      kit         1.83    1.70
Same powers                           OpenROAD   46.0      kit         1.54    1.51
Hand-off report, accesses priced      router     65.3      kit         2.51    2.25
Same powers                           OpenROAD   65.3      kit         2.17    2.01
Sign-off of run 05                    OpenROAD   49.6      kit         1.63    1.61
Sign-off, ``power.macro_mw`` set      OpenROAD   53.0      kit         1.74    1.70
====================================  =========  ========  ==========  ======  ======

The layout database carries the flow's RC values for signal wires as layer
resistances: Metal1 1.367 ohm per square against the kit's 0.135, Metal2
to Metal5 0.126 to 0.507 against 0.103, and 2 ohm for each cut of Via1 to
Via4 against 20 (TopVia1 and TopVia2 also a tenth). The hand-off report of
run 05 took these, which raised its drop by 1.6 to 2 times. It now takes
the technology LEF's values, as sign-off does. The drop maps of run 05 came
from a second solution by OpenROAD with the LEF's values, which is why they
read about half the report's drop. The maps are now drawn from the pin
voltages of the report's own solution.

With the same cell powers, sources and resistances the router reads 1.12
to 1.19 times OpenROAD's worst drop, and the difference is largest in the
middle of the core, farthest from the pads.

The rest is power. The hand-off window lies in a search, when the banks
draw 25.8 mW, and gives 65.3 mW. Sign-off averages its whole workload run
(20.38 ms, searching about 13% of the time), where the banks draw 3.4 mW,
and gives 53.0 mW. With the accesses priced, the hand-off figure at the
slow corner is therefore VDD 2.51 mV (0.23%) and VSS 2.25 mV (0.21%), and
sign-off's ``ir_drop_pct`` is 0.16% (1.74 mV), both far within the 3%
limit.

9. Lock change, releases and parasitics
=======================================

9.1 Lock-change interrupt
-------------------------

The interrupt source ``IRQ_STATUS[7]`` LOCK_CHANGE, with its enable
``IRQ_ENABLE[7]`` (reset 0), reports changes of ``STATUS.LOCKED``. The
register file keeps the value that ``STATUS.LOCKED`` had at the previous
``core_clk`` edge. When the two differ, the bit is set at the next edge, so
it is set one cycle after ``LOCKED`` rises or falls, and ``irq`` follows one
cycle later, as for the other sources. ``LOCKED`` that changes on two
consecutive cycles raises an event in each, and the bit stays set. The bit
is cleared by writing 1 to it, and an event in the cycle of the clearing
write wins, as for bits 0 to 6. Bits 31:8 of both registers read 0.

``LOCKED`` is a register of the cell manager, loaded every cycle with "at
least one tracked slot valid and the last half-frame valid". It changes at
the schedule decision of a half-frame, at promotion after a search, at a
cell loss, at engine reset and while the slots are read from rows 0 to 7.
After a host write to those rows the read can take it through a pulse of a
few cycles, each change of which is an event.

The register file takes ``LOCKED`` AND NOT ``CTRL.ENGINE_RESET`` for the
previous value and the event, so a write of ``ENGINE_RESET`` = 1 at edge E
sets the bit at E+1 on a path from the ``ENGINE_RESET`` register itself.
The fall of ``LOCKED`` through the engine reset's clears is timed as well
(section 2.3), and it meets an input that is already 0. ``STATUS.LOCKED``
reads ``LOCKED`` itself. In test mode neither soft reset acts (section 2.2),
while the mask still follows the register.

Each reset of section 2.2 acts on the bit as follows.

==================  ==========================================================
Reset               Effect
==================  ==========================================================
``rst_n``           ``IRQ_STATUS[7]``, ``IRQ_ENABLE[7]`` and the previous
                    value return to 0. ``CTRL`` then holds ``ENGINE_RESET``,
                    so ``LOCKED`` is 0 and its release raises no event. An
                    SPI frame whose clocks began before the release has no
                    effect (section 2.2).
Engine reset        The cell manager's registers are reset, so ``LOCKED``
                    falls to 0 with the reset's assertion. The register file
                    is not reset, so a fall from 1 sets the bit. On release
                    ``LOCKED`` stays 0 until lock is gained again, which sets
                    the bit once more.
Receive-path reset  ``LOCKED`` is not reset. The half-frame in which the reset
                    occurs is broken (section 4.5), and if ``LOCKED`` falls
                    when the engine judges it, the fall sets the bit.
SPI reset           No effect.
==================  ==========================================================

Release 1.1 has no LOCK_CHANGE and reads ``IRQ_ENABLE[7]`` as 0, so
software tells it apart by writing 1 to that bit and reading it back.
``ID`` and ``CONFIG`` are the same in every release.

9.2 Releases
------------

Releases 1.2 to 1.4 were made by a functional ECO on the routed layout of
release 1.1's netlist, which added the logic of section 9.1. The ECO's
patches and scripts (``eco/``, ``flow/eco.tcl`` and
``signoff/polcalock_eco1.toml``) stay in the tree and run at commit
0337f93. Release 1.5 holds every function in the RTL and is laid out from
it by the flow.

9.3 Parasitics and timing correlation
-------------------------------------

The flow sets its own parasitics, which every step that times uses:
placement, the clock tree, repair at global route and on the routed wires,
the final reports and the hand-off views. The platform's RC script is not
used, since it sets the cut resistance of Via1 to Via4 at 2 ohm (TopVia1
0.4, TopVia2 0.22), a tenth of the technology LEF's value, and gives every
corner one nominal RC.

The cut resistance is the kit's technology LEF's, set into the database,
and the routed wires are extracted with the kit's OpenRCX rules
(``IHP_rcx_patterns.rules``), as sign-off extracts them. Each corner then
scales the nominal capacitance:

==========  ===========  ===========  ==========================
Corner      Capacitance  Resistance   Use
==========  ===========  ===========  ==========================
slow        x 1.12       nominal      setup, max RC
typical     x 1.00       nominal      hand-off view, IR drop
fast        x 0.88       nominal      hold, min RC
==========  ===========  ===========  ==========================

The kit's cut resistances are given below in ohms per cut.

=======  ======  ======  ======  ======  =======  =======
Cont     Via1    Via2    Via3    Via4    TopVia1  TopVia2
=======  ======  ======  ======  ======  =======  =======
22.0     20.0    20.0    20.0    20.0    4.0      2.2
=======  ======  ======  ======  ======  =======  =======

Estimates before routing need values per unit length. They were fitted by
least squares to the nominal extraction of release 1.2's routed layout,
over 46,935 signal and 3,029 clock nets, once the kit's cut resistance was
taken off each net (``flow/layer_rc.tcl``, written by
``scripts/fit_layer_rc.py``; ``make layer-rc`` repeats the fit). The
values below are nominal, and each corner scales the capacitance as above.

========  ============  ============
Layer     R (ohm/um)    C (fF/um)
========  ============  ============
Metal1    0.705         0.147
Metal2    0.451         0.151
Metal3    0.447         0.164
Metal4    0.443         0.169
Metal5    0.441         0.151
Signal    0.454         0.163
Clock     0.455         0.130
========  ============  ============

The router's own extractor reads about 4% more capacitance than sign-off's
with the same rules, which cost 0.16 ns of setup on the worst paths of
release 1.2. The flow therefore extracts routed wires with OpenROAD's
extractor on the layout's DEF (``flow/extract.tcl``) and writes one SPEF
for each corner. The port nets are left out, since the pads' Liberty holds
their pin capacitance, and they keep the placement estimate.

``scripts/correlate_timing.py`` compares the flow's routed slack with
sign-off's for every mode: setup at the slow corner and hold at the fast
one, on the 20 worst endpoints of each side. The limit is 0.03 ns. On the
development builds of release 1.3 every group agreed within 1 ps, and
``make correlation-fault`` must fail on flow slacks shifted by 0.05 ns.
The flow repairs timing with margins of 0.05 ns for setup and 0.075 ns for
hold.

10. Layout results
==================

Release 1.5 is laid out from the RTL by the flow, with the parasitics of
section 9.3, the clock tree of section 2.5 and the constraints of section
2.3. The following table gives the clock and timing results at the slow
corner, from run 11 (``runs/11_release_1_5.rst``), beside release 1.4's,
which was release 1.3's layout with the ECO of section 9.2.

===============================  ============  ============  ==========
Figure                           Release 1.4   Release 1.5   Target
===============================  ============  ============  ==========
``core_clk`` skew, registers     0.229 ns      0.218 ns      0.25 ns
``core_clk`` insertion, mean     2.326 ns      2.499 ns      --
SRAM clock pins, insertion       1.55 to       1.76 to       --
                                 1.71 ns       1.88 ns
``rx_clk`` skew                  0.053 ns      0.335 ns      0.583 ns
``spi_sclk`` skew                0.016 ns      0.009 ns      0.051 ns
Core tree buffers                1,621         1,747         --
Clock power                      7.96 mW       8.41 mW       --
Setup, sign-off                  +0.894 ns     +1.101 ns     +0.568 ns
Hold, sign-off                   +0.075 ns     +0.075 ns     +0.070 ns
Hold buffers                     1,207         1,086         --
Flow against sign-off, 20        within        within        0.03 ns
worst endpoints                  0.006 ns      0.003 ns
===============================  ============  ============  ==========

The ``rx_clk`` skew is that of the falling-edge capture registers of
``rx_capture``: the nearest earlier net that the tree step of section 2.5
finds for their inverter leaves them 0.30 ns behind the clock's mean.
