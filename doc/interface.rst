.. ==========================================================================
.. interface.rst  Polcalock-NLS ports, SPI frame and registers
.. ==========================================================================

=================================
Polcalock-NLS interface
=================================

1. Ports
========

The top module ``polcalock_chip`` has 44 signal ports, one for each signal
pad. Inputs use ``sg13g2_IOPadIn`` and outputs ``sg13g2_IOPadOut16mA``. The
20 supply pads have no port.

==================  ===  =====  =========  =================================
Port                Dir  Width  Clock      Function
==================  ===  =====  =========  =================================
``rx_clk``          in   1      --         forwarded sample clock, 30.72 MHz
``rx_frame``        in   1      rx_clk     sample strobe, sampled on rise
``rx_data``         in   8      rx_clk     I on the rising, Q on the
                                           falling edge
``dac_data``        out  14     rx_clk     oscillator DAC word
``dac_load``        out  1      rx_clk     high for one cycle after each
                                           word loaded
``frame_pulse``     out  1      rx_clk     high for counts 0 to 63 of each
                                           10 ms frame
``pps``             out  1      rx_clk     high for counts 0 to 3,071 of
                                           every 100th frame
``core_clk``        in   1      --         core clock, 115 MHz
``rst_n``           in   1      async      chip reset, active low
``spi_sclk``        in   1      --         SPI clock, 10 MHz at most
``spi_cs_n``        in   1      spi_sclk   chip select, active low
``spi_mosi``        in   1      spi_sclk   data in, sampled on rise
``spi_miso``        out  1      spi_sclk   data out, launched on rise
``irq``             out  1      core_clk   level interrupt, active high
``test_mode``       in   1      static     1 selects the test clocks
``scan_en``         in   1      static     1 shifts the scan chains
``scan_in``         in   4      core_clk   scan chain inputs (test only)
``scan_out``        out  4      core_clk   scan chain outputs, 0 while
                                           ``scan_en`` = 0
==================  ===  =====  =========  =================================

The timing at the pins is given below. The budgets count from the clock pin.

=============================  ===========================================
Interface                      Timing
=============================  ===========================================
``rx_data``, ``rx_frame``      valid 2.0 ns min to 6.5 ns max after each
                               ``rx_clk`` edge (data on both edges)
``dac_data``, ``dac_load``,    launched on ``rx_clk``, 12 ns clock to out
``frame_pulse``, ``pps``       into 10 pF (output delay 20.552 ns)
``spi_mosi``, ``spi_cs_n``     input delay 40 ns from the rising edge
``spi_miso``                   output delay 50 ns from the rising edge
``irq``, ``rst_n``             asynchronous, each bounded by a maximum delay
``scan_in``, ``scan_out``      shift mode only, 50 ns ``core_clk``
=============================  ===========================================

2. Pad order
============

The pad order is fixed by the board. Each edge is listed in the direction
given.

=====================  ======================================================
Edge                   Pads
=====================  ======================================================
South, west to east    ``rx_data[0..3]``, ``rx_clk``, ``rx_frame``,
                       ``rx_data[4..7]``, IOVDD, IOVSS, ``dac_data[0..6]``,
                       IOVSS, IOVDD, ``dac_data[7..13]``, ``dac_load``
East, south to north   ``frame_pulse``, ``pps``, IOVDD, IOVSS, VDD, VSS,
                       ``scan_out[0..3]``, VDD, VSS
North, east to west    ``scan_in[3..0]``, VDD, VSS, ``core_clk``, VSS, VDD,
                       ``test_mode``, ``scan_en``
West, north to south   IOVDD, IOVSS, ``spi_sclk``, ``spi_cs_n``,
                       ``spi_mosi``, ``spi_miso``, VDD, VSS, ``irq``,
                       ``rst_n``, VDD, VSS
=====================  ======================================================

3. SPI frame
============

The SPI slave works in mode 0 (clock idle low, data sampled on the rising
edge), most significant bit first. ``spi_miso`` is launched on the rising
edge, so the host samples it on the following rising edge. A transfer begins
with the falling edge of ``spi_cs_n`` and ends with its rising edge.

===========  ====================================================
Clocks       Content
===========  ====================================================
1 to 8       command: 0x02 write, 0x03 read; others are ignored
9 to 24      register address, 16 bits
25 to 56     write: data, 32 bits
25 to 32     read: turnaround, 8 clocks (800 ns at 10 MHz)
33 to 64     read: data, 32 bits, on ``spi_miso``
65 to 72     read: status byte on ``spi_miso``
===========  ====================================================

During a read the core fetches the word in the turnaround and hands it back
as held data. Bit 31 of the data is driven after the rising edge of clock 32
and sampled by the host at the rising edge of clock 33. ``spi_miso`` is 0
outside the data and status fields. A write takes effect at its 56th clock,
whatever follows. A shorter one has no effect. A transfer whose first clock
comes before ``rst_n`` rises has no effect and leaves ``spi_miso`` at 0, and
one whose ``spi_cs_n`` falls after the release is served (specification
section 2.2).

The status byte says how the read was served.

=====  =========  ==========================================================
Bit    Name       Meaning
=====  =========  ==========================================================
0      OK         the data field holds the word
1      RESET      the addressed block was in reset; data reads 0
2      BIST       the memory window is owned by BIST; data reads 0
3      LATE       the core did not answer within the turnaround; data 0
4      UNMAPPED   no register at this address; data reads 0
7:5    --         0
=====  =========  ==========================================================

The core answers within 40 ``core_clk`` cycles (348 ns), inside the 800 ns
turnaround, so LATE never appears at a ``spi_sclk`` of 10 MHz or less. Writes
have no status; a write to a block in reset or owned by BIST is dropped and
counted in ``SPI_DROPS``.

4. Registers
============

Addresses are word addresses. Every register is 32 bits, unused bits read 0.
The register file is reset by ``rst_n`` only. A register owned by the engine
or the receive path returns the RESET status while that block is in reset.

=======  ===================  ======  ==========  ============================
Address  Name                 Access  Owner       Reset
=======  ===================  ======  ==========  ============================
0x0000   ``ID``               RO      regfile     0x504C4E31
0x0001   ``CTRL``             RW      regfile     0x00000003
0x0002   ``STATUS``           RO      regfile     --
0x0003   ``IRQ_STATUS``       W1C     regfile     0
0x0004   ``IRQ_ENABLE``       RW      regfile     0
0x0005   ``SEARCH_CMD``       WO      regfile     --
0x0006   ``SEARCH_CYCLES``    RO      engine      0
0x0007   ``SEARCH_COUNT``     RO      engine      0
0x0008   ``THRESHOLD``        RW      regfile     0x00000800
0x0009   ``CELLS``            RO      engine      0
0x000A   ``DAC_WORD``         RO      regfile     8192
0x000B   ``DAC_MANUAL``       RW      regfile     8192
0x000C   ``TARGET_OFFSET``    RW      regfile     832
0x000D   ``KALMAN``           RW      regfile     0x00060402
0x000E   ``AGC_CTRL``         RW      regfile     0
0x000F   ``AGC_GAIN``         RW      engine      256
0x0010   ``SAMPLE_DROPS``     RO      regfile     0
0x0011   ``HALF_FRAMES``      RO      engine      0
0x0012   ``BROKEN_FRAMES``    RO      engine      0
0x0013   ``PHASE``            RO      engine      0
0x0014   ``FREQUENCY``        RO      engine      0
0x0015   ``SPI_DROPS``        RO      regfile     0
0x0016   ``CONFIG``           RO      regfile     LANES
0x0020   ``BIST_CTRL``        RW      regfile     0
0x0021   ``BIST_STATUS``      RO      regfile     0
0x0022   ``BIST_CYCLES``      RO      regfile     0
0x1000+  trace window         RO      engine      words 0 to 511
0x2000+  cell-state window    RW      engine      rows 0 to 255
=======  ===================  ======  ==========  ============================

Field definitions follow, by register.

``CTRL``: [0] ENGINE_RESET, [1] RX_RESET, [2] SEARCH_AUTO, [3] TRACK_ENABLE,
[4] LOOP_ENABLE, [5] CAPTURE_ARM (write 1 to arm a sample capture, reads 1
until it is done, specification section 6.3). Arming clears
``CAPTURE_DONE``. Writing 0 leaves a capture armed, and so does an engine
reset. The reset value holds both soft resets, so the host releases the
receive path and the engine after power-up.

``STATUS``: [0] ENGINE_IN_RESET, [1] RX_IN_RESET, [2] SEARCH_BUSY,
[3] SEARCH_PENDING, [4] BIST_BUSY, [5] BIST_DONE, [6] LOCKED (at least one
cell tracked and the last half-frame valid), [7] STATE_READY (cell-state rows
cleared after reset or BIST), [8] CAPTURE_DONE.

``IRQ_STATUS`` and ``IRQ_ENABLE``: [0] SEARCH_DONE, [1] BIST_DONE,
[2] SAMPLE_DROP, [3] START_IGNORED, [4] CELL_LOST, [5] BROKEN_FRAME,
[6] BIST_REFUSED, [7] LOCK_CHANGE (release 1.2). ``irq`` is high while any
enabled bit is set. A status bit is set by its event and cleared by writing
1; an event in the same cycle as the clearing write wins. That cycle is the
``core_clk`` edge at which the write takes effect. Unused bits read 0 and
must be written 0, since release 1.1 software that writes ones to
``IRQ_ENABLE`` enables LOCK_CHANGE in release 1.2.

LOCK_CHANGE is set one cycle after ``STATUS.LOCKED`` changes, rising or
falling, and records one or more changes since it was last cleared. The
present value is ``STATUS.LOCKED``, so a handler writes 1 to
``IRQ_STATUS[7]`` first and then reads ``STATUS``. The reverse order can
miss a change. A write of ``CTRL.ENGINE_RESET`` = 1 while locked sets the
bit at the next edge (specification section 9.1). Release 1.1 reads the bit
as 0 in both registers, and software tells the releases apart by writing 1
to ``IRQ_ENABLE[7]`` and reading it back. ``ID`` is the same in both. The
probe is best made while ``CTRL.ENGINE_RESET`` = 1 after power-up, when
LOCK_CHANGE cannot be set, since ``irq`` rises if the bit is already set.

``SEARCH_CMD``: writing 1 to [0] requests a search (section 4.3 of the
specification). With the engine in reset a start is dropped and counted in
``SPI_DROPS``. The register reads 0.

``SEARCH_CYCLES``: cycles of the last completed search. ``SEARCH_COUNT``:
searches completed since engine reset.

``THRESHOLD``: [15:0] magnitude threshold for candidates.

``CELLS``: [3:0] tracked cells, [11:8] candidates of the last search. The
tracked count is the number of valid rows among rows 0 to 7 as the engine
last read them, less the cells lost since. Section 6 gives when it follows a
host write.

``DAC_WORD``: [13:0] the held DAC word last sent to the output timer.
``DAC_MANUAL``: [13:0] word sent when written while LOOP_ENABLE = 0. While
``rx_clk`` is stopped, at most one word may be written, since a second one
cancels the first at the output timer.

``TARGET_OFFSET``: [13:0] offset at which a synchronized neighbour's PSS is
expected (832 for normal cyclic prefix).

``KALMAN``: [4:0] PHASE_SHIFT, [12:8] FREQ_SHIFT, [20:16] CFO_SHIFT,
[28:24] DAC_SHIFT (reset 2, 4, 6, 0).

``AGC_CTRL``: [0] FREEZE. ``AGC_GAIN``: [11:0] gain. A write takes effect at
the next mark, and until then the register reads the gain in effect.

``SAMPLE_DROPS``: [15:0] samples dropped at the FIFO, saturating.
``HALF_FRAMES`` and ``BROKEN_FRAMES``: [15:0] counts since engine reset.
``PHASE`` and ``FREQUENCY``: ``phi`` and ``omega``, sign-extended.
``SPI_DROPS``: [15:0] writes dropped because their block was in reset or owned
by BIST.

``CONFIG``: [7:0] the number of correlator lanes, [15:8] the number of
macros (10).

``BIST_CTRL``: [0] ENABLE (drives every ``A_BIST_EN``), [1] START (write 1,
reads 0), [2] DIAG, [7:4] DIAG_SEL (macro 0 to 9, and 10 to 15 select no
macro). Writing START while ENABLE = 0 or ENGINE_RESET = 0 is refused and
sets IRQ.BIST_REFUSED. While BUSY, a write leaves ENABLE unchanged, a START
is refused with BIST_REFUSED, and the DIAG and DIAG_SEL written are kept
for the next run.
``BIST_STATUS``: [9:0] FAIL per macro, [16] BUSY, [17] DONE. ``BIST_CYCLES``:
[15:0] cycles from start to done of the last run.

Macro numbers: 0 to 7 history banks 0 to 7, 8 cell state, 9 peak trace.

5. Memory windows
=================

The trace window at 0x1000 + n reads trace word n (0 to 511). A bin word
(n < 480) holds [15:0] magnitude, [20:16] offset within the bin (0 to 19),
[22:21] root, [31:23] 0. A candidate word (480 to 487) holds [15:0]
magnitude, [29:16] offset, [31:30] root.

The cell-state window at 0x2000 + 2r + h accesses row r (0 to 255), half h
(0 low, 1 high). A write of the low half is held and written with the next
write of the high half of the same row, so a row is always written whole. A
high-half write without a held low half of the same row is dropped, and a
held low half stays held. A tracked-cell or candidate row holds [13:0]
offset, [15:14] root, [16] valid, [19:17] consecutive weak half-frames,
[35:20] quality, [51:36] timing error ``et``, [63:52] frequency error
``ef >>> 4``. Rows 0 to 7 written by the host must hold a root of 0 to 2,
an offset below 9,600 and a weak count of 3 at most, and other values give
that row undefined tracking.

6. Requests that meet
=====================

The outcomes below hold wherever two requests meet on one resource.

===========================================  =================================
Case                                         Outcome
===========================================  =================================
Host read of the trace while the peak        The engine has priority. The
detector writes it                           read is served in the next free
                                             cycle, within 8 cycles, and
                                             returns the word either before or
                                             after that bin's update; the
                                             order is free. A word is never
                                             torn.
Host access to the cell state while the      The engine has priority. A
tracker or filter uses it                    tracker update of a row is a
                                             read followed by a write that the
                                             host cannot split, so a host
                                             write lands wholly before or
                                             after it (order free).
Host write to a tracked row (rows 0 to 7)    The engine reads rows 0 to 7 when
                                             the schedule of a valid
                                             half-frame starts, 160 samples
                                             after its closing mark, and,
                                             with TRACK_ENABLE = 1, again
                                             after each search ahead of
                                             promotion. The tracking passes
                                             and ``CELLS`` [3:0] follow the
                                             write from the next such read.
                                             Until then ``CELLS`` [3:0] counts
                                             the rows as last read, and it
                                             shows the new count within
                                             100 us of the next mark that
                                             closes a valid half-frame. A
                                             write that lands
                                             during a read of the rows is
                                             taken by that read or the next;
                                             the order is free.
Host write to a tracked row that lands       It takes that update: the pass's
after the schedule's read of the rows and    move and figures are applied to
before that row's tracking update            the written row, and the filter
                                             fuses the written offset with
                                             the pass's ``et``.
Search request while a search runs or is     Ignored; IRQ.START_IGNORED is set.
pending
BIST start while the engine runs             Refused; IRQ.BIST_REFUSED is set.
Any access while its block is in reset       Read: data 0 and status RESET.
                                             Write: dropped and counted.
Memory window access while BIST_CTRL.ENABLE  Read: data 0 and status BIST
= 1                                          alone, also with the engine in
                                             reset. Write: dropped and
                                             counted.
Write to IRQ_STATUS in the cycle of an       The event wins; the bit stays set.
event
``STATUS.LOCKED`` changes one edge before a  LOCK_CHANGE stays set. A change
clearing write to IRQ_STATUS[7] takes        two edges before is cleared. A
effect                                       change at that edge is cleared and
                                             set again at the next.
``CTRL.ENGINE_RESET`` written 1 while        ``LOCKED`` falls and LOCK_CHANGE is
``LOCKED`` = 1                               set; ``IRQ_ENABLE`` is kept.
``CTRL.RX_RESET`` written 1 while            ``LOCKED`` holds until the engine
``LOCKED`` = 1                               judges the broken half-frame. A
                                             fall then sets LOCK_CHANGE. With the
                                             samples stopped, nothing changes.
Write of 1 to IRQ_ENABLE[7] while            ``irq`` rises at the next edge
LOCK_CHANGE is set                           (release 1.2).
SPI read and a register update in the same   The value before or after the
cycle                                        update; order free.
===========================================  =================================
