.. ==========================================================================
.. integration.rst  Notes for board and chip integration
.. ==========================================================================

==========================
Integration notes
==========================

1. Supplies
===========

The core runs from VDD at 1.2 V nominal (1.08 V to 1.32 V) and the pad ring
from IOVDD at 3.3 V. Six VDD/VSS pairs feed the core ring, two on each of the
east, north and west edges. Four IOVDD/IOVSS pairs feed the pad ring, two of
them on the south edge beside the transceiver and DAC pads. Every supply pad
must be bonded.

2. Clocks
=========

``core_clk`` must run whenever the chip is out of reset. ``rx_clk`` is the
transceiver's forwarded clock and may stop while the receive path is held in
reset. ``spi_sclk`` idles low and runs only while ``spi_cs_n`` is low. The
three clocks have no required phase relation.

3. Bring-up sequence
====================

After power-up the host proceeds as follows.

1. Hold ``rst_n`` low for at least two ``core_clk`` and two ``rx_clk``
   cycles, then release it. ``CTRL`` resets with the receive path and the
   engine held in reset, so ``frame_pulse`` and ``pps`` already run from the
   output timer.
2. Read ``ID`` (0x504C4E31) and ``CONFIG`` to confirm the part.
3. Optionally run memory BIST (section 5).
4. Write ``CTRL`` with RX_RESET = 0 and ENGINE_RESET = 0, then wait for
   ``STATUS.STATE_READY``.
5. Write ``THRESHOLD`` and ``TARGET_OFFSET`` if the defaults do not suit the
   deployment, then request a search or set SEARCH_AUTO.
6. Set TRACK_ENABLE so that candidates are promoted, and LOOP_ENABLE once
   tracked cells are stable, so that the filter steers the DAC.

The DAC word is 8,192 (mid-scale) until the loop or a ``DAC_MANUAL`` write
changes it. Neither soft reset changes ``dac_data``, ``frame_pulse`` or
``pps``.

4. Board loads
==============

``dac_data``, ``dac_load``, ``frame_pulse`` and ``pps`` are specified into
10 pF with 12 ns from the ``rx_clk`` edge. This load is above the output pad's
Liberty limit of 2.1 pF at the slow corner but inside its characterized
tables, and the sign-off holds these pins to the specified load.

5. Memory BIST
==============

BIST runs with the engine held in reset: write ``CTRL.ENGINE_RESET`` = 1, then
``BIST_CTRL.ENABLE`` = 1, then ``BIST_CTRL.START``. Poll ``BIST_STATUS`` until
DONE, read the ten FAIL bits and ``BIST_CYCLES``, and write
``BIST_CTRL.ENABLE`` = 0. BIST leaves every macro's contents undefined. The
engine clears the cell-state rows it uses when it next leaves reset.

6. Scan test
============

Scan test uses ``test_mode`` = 1, which takes every domain onto ``core_clk``
and bypasses the reset synchronizers. Shift runs with ``scan_en`` = 1 at
20 MHz; capture runs with ``scan_en`` = 0 at the same period. In functional
use ``test_mode`` and ``scan_en`` must be tied low; ``scan_out`` is then 0.
