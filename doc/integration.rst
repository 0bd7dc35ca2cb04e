.. ==========================================================================
.. integration.rst  Notes for board and chip integration
.. ==========================================================================

==========================
Integration notes
==========================

1. Supplies
===========

The core runs from VDD at 1.2 V nominal (1.08 V to 1.32 V) and the pad ring
from IOVDD at 3.3 V. Six VDD/VSS pairs feed the core ring and four
IOVDD/IOVSS pairs feed the pad ring. Every supply pad must be bonded. The
supply pads are listed below by the pad numbers of ``doc/pads.rst``.

======  ======================  ==========================================
Supply  Pads                    Edges
======  ======================  ==========================================
VDD     34, 40, 46, 50, 59, 63  two each on the east, north and west edges
VSS     35, 41, 47, 49, 60, 64  two each on the east, north and west edges
IOVDD   11, 21, 32, 53          two on the south edge, one each east, west
IOVSS   12, 20, 33, 54          two on the south edge, one each east, west
======  ======================  ==========================================

The core has one power domain. The chip sets no order between the two
supplies. Its logic state is defined only once ``rst_n`` has been asserted
with both supplies up (section 3).

2. Clocks
=========

The three clocks enter on pads and have no required phase relation.

==============  ==========  ==================================  ============================
Clock           Frequency   Source                              Runs
==============  ==========  ==================================  ============================
``core_clk``    115 MHz     board oscillator, pad 48 (north)    whenever the chip is out of
                                                                reset
``rx_clk``      30.72 MHz   forwarded by the transceiver with   may stop while the receive
                            the data, pad 5 (south)             path is held in reset
``spi_sclk``    10 MHz max  SPI host, pad 55 (west)             only while ``spi_cs_n`` is
                                                                low; idles low
==============  ==========  ==================================  ============================

The 10 MHz SPI limit comes from the 800 ns turnaround of a read. The core
answers within 40 ``core_clk`` cycles, so ``core_clk`` must run during any
SPI read.

3. Power-up and reset
=====================

``rst_n`` is asynchronous and active low. The core and ``rx_clk`` domains
release their resets two of their own clock edges after ``rst_n`` rises, so
``rst_n`` must be held low for at least two cycles of ``core_clk`` and
``rx_clk`` with both clocks running. The soft resets in ``CTRL`` then hold
the receive path and the engine until the host releases them.

==================  ================================  ================================
Domain              Released by                       Held after ``rst_n`` rises
==================  ================================  ================================
core registers      ``rst_n`` through a synchronizer  no: the register file is ready
                    on ``core_clk``                   for SPI at once
output timer        ``rst_n`` through a synchronizer  no: ``frame_pulse`` and ``pps``
                    on ``rx_clk``                     run, DAC word 8,192
receive path        ``rst_n``, ``CTRL.RX_RESET``      yes, until RX_RESET and
                    and ``CTRL.ENGINE_RESET``         ENGINE_RESET are written 0
engine              ``rst_n`` and                     yes, until ENGINE_RESET is
                    ``CTRL.ENGINE_RESET``             written 0
SPI slave           ``spi_cs_n`` falling, after the   yes, until the core has sampled
                    core has sampled it high          ``spi_cs_n`` high (step 1),
                                                      then between transfers
==================  ================================  ================================

After power-up the host proceeds as follows.

1. Hold ``rst_n`` low with ``core_clk`` and ``rx_clk`` running, then release
   it with ``spi_cs_n`` high. A transfer whose clocks began before the
   release has no effect, and ``spi_miso`` stays 0 in it. A transfer that
   begins after the release is served.
2. Read ``ID`` (0x504C4E31) and ``CONFIG`` to confirm the part.
3. Optionally run memory BIST (section 6).
4. Write ``CTRL`` with RX_RESET = 0 and ENGINE_RESET = 0, then wait for
   ``STATUS.STATE_READY``, which is set once the engine has cleared the
   cell-state rows 0 to 17.
5. Write ``THRESHOLD`` and ``TARGET_OFFSET`` if the defaults do not suit the
   deployment, then request a search or set SEARCH_AUTO.
6. Set TRACK_ENABLE so that candidates are promoted, and LOOP_ENABLE once
   tracked cells are stable, so that the filter steers the DAC.

The DAC word is 8,192 (mid-scale) until the loop or a ``DAC_MANUAL`` write
changes it. Neither soft reset changes ``dac_data``, ``frame_pulse`` or
``pps``.

4. Board timing and loads
=========================

Every timed pin is specified at the slow corner (1.08 V, 125 C) with 5% on-chip
variation, 0.25 ns of setup and 0.05 ns of hold uncertainty. Inputs are
driven as by a ``sg13g2_buf_4``, and every output drives 10 pF.

==============================  ============  ==========================================
Pins                            Clock         Budget at the pins
==============================  ============  ==========================================
``rx_data[7:0]``, ``rx_frame``  ``rx_clk``    valid from 2.0 ns to 6.5 ns after the clock
                                              edge; I on the rising edge, Q on the
                                              falling edge, ``rx_frame`` on the rising
                                              edge
``dac_data[13:0]``,             ``rx_clk``    change within 12 ns after the rising edge,
``dac_load``, ``frame_pulse``,                held at least until that edge
``pps``
``spi_mosi``, ``spi_cs_n``      ``spi_sclk``  valid within 40 ns after the rising edge,
                                              sampled on the next rising edge
``spi_miso``                    ``spi_sclk``  valid within 50 ns after the rising edge
``irq``                         none          level, within 12 ns of its register
``rst_n``                       none          asynchronous
==============================  ============  ==========================================

The board loads the DAC, frame pulse and 1PPS pins with 10 pF. This is above
the output pad's Liberty limit of 2.1 pF at the slow corner but inside its
characterized tables, and the sign-off holds these pins to the specified
load. ``dac_load`` is high for the ``rx_clk`` cycle after each load of
``dac_data``, so the DAC can take the word on the rising edge that ends it.

5. Scan test
============

Scan test uses ``test_mode`` = 1, which takes the ``rx_clk`` and ``spi_sclk``
domains onto ``core_clk``, bypasses the reset synchronizers so that
``rst_n`` resets every domain directly. While ``scan_en`` is also 1 every
clock gate is forced on, so shift clocks every flip-flop. In capture each
gate follows its own enable, so a gated register keeps its value in a
capture cycle whose enable is low. The tester clock is ``core_clk`` at
20 MHz (50 ns) for both shift (``scan_en`` = 1) and capture
(``scan_en`` = 0). The tester drives inputs
and strobes outputs within 10 ns of its clock edge.

Four chains run from the north edge to the east edge. Their lengths
differ by one flip-flop (0.04%, within the 5% that the specification
allows).

=====  ================  =================  ==========  ==============
Chain  Scan in           Scan out           Flip-flops  Lockup latches
=====  ================  =================  ==========  ==============
0      ``scan_in[0]``    ``scan_out[0]``    2,326       1
1      ``scan_in[1]``    ``scan_out[1]``    2,325       1
2      ``scan_in[2]``    ``scan_out[2]``    2,326       1
3      ``scan_in[3]``    ``scan_out[3]``    2,325       0
=====  ================  =================  ==========  ==============

The cell order of each chain is written by the stitching stage to
``build/layout/scan_chains.txt``. In functional use ``test_mode`` and
``scan_en`` must be tied low; ``scan_out`` is then 0.

6. Memory BIST over SPI
=======================

BIST runs March C- on all ten macros together with the engine held in
reset. The host proceeds as follows.

1. Write ``CTRL.ENGINE_RESET`` = 1.
2. Write ``BIST_CTRL.ENABLE`` = 1. The memory windows then answer with the
   BIST status and drop writes.
3. Write ``BIST_CTRL`` with ENABLE = 1 and START = 1. A start while the engine
   runs is refused and sets ``IRQ.BIST_REFUSED``.
4. Poll ``BIST_STATUS`` until DONE (bit 17) is set, or enable
   ``IRQ.BIST_DONE`` and wait for ``irq``.
5. Read the ten FAIL bits of ``BIST_STATUS`` (bit n for macro n) and
   ``BIST_CYCLES``, which must not exceed 8,000.
6. Write ``BIST_CTRL.ENABLE`` = 0, then release the engine.

BIST leaves every macro's contents undefined. The engine clears the
cell-state rows 0 to 17 when it next leaves reset. An engine released
during a run leaves the run to complete, and clears those rows once ENABLE
is 0. Setting ``BIST_CTRL.DIAG`` with a macro number in DIAG_SEL inverts
that macro's expected data, so a run must then report exactly that macro as
failing. This checks the fail path of each macro from the compare to
``spi_miso``.

Macro numbers 0 to 7 are the history banks, 8 the cell state and 9 the peak
trace.

7. Hand-off views
=================

``make handoff`` writes the views below into ``build/handoff`` from the
routed database. Each corner's Liberty view and parasitics come from a
session with only that corner's libraries loaded.

======================================  ====================  ==========================================
View                                    Corner or mode        Use
======================================  ====================  ==========================================
``polcalock_chip.gds``                  --                    layout with pad ring, bond pads, seal ring
                                                              and fill, for tape-out
``polcalock_chip.lef``                  --                    die outline, one TopMetal2 pin on each of
                                                              the 64 bond pads, obstructions below
``polcalock_chip.v``                    --                    routed netlist with scan, for gate-level
                                                              simulation and timing
``polcalock_chip_slow_1p08V_125C.lib``  slow, 1.08 V, 125 C   timing model, setup at board level
``polcalock_chip_typ_1p20V_25C.lib``    typical, 1.2 V, 25 C  timing model, nominal estimates
``polcalock_chip_fast_1p32V_m40C.lib``  fast, 1.32 V, -40 C   timing model, hold at board level
``polcalock_chip_CORNER.spef``          each corner           parasitics of the routed nets
``constraints/func.sdc``                ``func``              self-contained constraints of the mode
``constraints/bist.sdc``                ``bist``              the same with BIST enabled
``constraints/shift.sdc``               ``shift``             tester clock, ``scan_en`` = 1
``constraints/capture.sdc``             ``capture``           tester clock, ``scan_en`` = 0
``reports/``                            slow and fast         timing, IR and BIST reports
======================================  ====================  ==========================================

The views have the following limits. The kit's extraction rules hold one
nominal model, so each corner's SPEF carries the nominal resistance and
that corner's capacitance (x 1.12 slow, x 1.00 typical and x 0.88 fast,
specification section 9.3). The SPEF leaves out the 44 port nets, whose
only metal is the pad and bond pad, because the pads' Liberty already
counts it. The Liberty views time the functional mode only and leave out
the exceptions given with ``-through`` or ``-to`` (the ``irq`` bound and the
clock-domain crossings), so they are slightly pessimistic there. The output
pads' Liberty limit of 2.1 pF (slow) is below the 10 pF board load, as
section 4 explains.
