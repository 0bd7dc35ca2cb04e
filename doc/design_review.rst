.. ==========================================================================
.. design_review.rst  Findings of the plan reviews and their coverage
.. ==========================================================================

=====================
Design review
=====================

1. Scope
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a concrete
failing case. The plan was then changed, and each fix has a test or a run
that covers it. A second round of cases (R1 to R6) was taken after the
specification was written, and a third (R7 to R12) on the clock gating of
release 1.1 (specification section 2.4), before its RTL was written.

2. First round
==============

The first-round findings are listed below with their fix and coverage.

=====  ========  ====================================  ================================  ==============================
Case   Severity  Failing case                          Fix                               Covered by
=====  ========  ====================================  ================================  ==============================
DR1    serious   A tracked cell at offset 9,550 reads  The boundary schedule starts      bench ``test=boundary``: a
                 its late taps up to sample 9,678,     160 samples after the mark, so    cell at 9,550 tracked, early,
                 which were not yet stored when the    every sample up to offset         prompt and late results
                 schedule began at the mark, so its    9,599 + 129 is stored; the        against the model
                 errors were computed on 8.5 ms old    history still holds the whole
                 samples.                              range at 12 lanes.
DR2    serious   A read of a BIST status register had  Eight turnaround clocks (800      bench ``test=reset_chip`` and
                 to drive data bit 31 at the edge      ns) between address and data;     ``test=spi_abort``: register
                 that sampled the last address bit,    the word returns as held data.    and window reads in the first
                 before the core could fetch it.                                         transfer after reset and back
                                                                                         to back at 10 MHz
DR3    serious   An engine reset restarted the core's  The output timer marks each       bench ``test=reset_engine``
                 half-frame count while the output     half-frame start; the mark        and ``test=reset_rx``: frame
                 timer ran on, so the filter's next    rides through the FIFO as bit     pulse and 1PPS keep their
                 phase landed in another time base     16 and the core takes its         phase, tracking returns
                 and the pulses moved by up to 10 ms.  boundaries from it.
DR4    serious   A reset synchronizer on the stopped   The SPI logic is reset while      bench: an SPI access in the
                 ``spi_sclk`` held the SPI logic in    ``spi_cs_n`` is high and          first transfer after each
                 reset through the first two clocks    released by its fall; recovery    reset ends, in every reset run
                 of the next transfer.                 is timed against ``spi_sclk``.
DR5    serious   One stall per history write made a    Words are written in cycles       bench ``test=workload``:
                 2.0 ms search 120 cycles long, and    when their bank is outside the    ``FIGURE search_cycles`` and
                 lane counts that do not divide 9,600  read window; ``LANES`` is one     the locked goal
                 added partial passes.                 of 12, 15, 16, 20, 24.
DR6    minor     The receive-path reset returned the   ``output_timer`` is reset by      bench ``test=reset_rx``:
                 DAC word to its reset code and        ``rst_n`` alone and reloads the   ``dac_data`` holds across the
                 restarted the pulses.                 held word on leaving reset.       reset
DR7    minor     In ``func`` each chain's last flop    Each ``scan_out`` is gated by     ``signoff run --early`` and
                 drove ``scan_out`` with no output     ``scan_en``, which case           the constrained check in every
                 delay, an unconstrained endpoint.     analysis holds at 0.              mode
DR8    minor     The macros' Liberty has no arc from   Case analysis on the BIST         the exceptions and slack checks
                 ``A_BIST_EN``, so case analysis on    enable register's Q;              in ``bist``
                 that pin changed no path.             ``A_BIST_CLK`` shares the leaf
                                                       of ``A_CLK``.
DR9    minor     The 10 pF board load exceeds the      The pad pins are listed as        the electrical check
                 output pads' 2.1 pF Liberty limit.    macro pins held to the SDC's
                                                       load, inside the tables' range.
DR10   minor     SRAM input hold of up to 0.99 ns      The SRAM clock pins arrive        hold at every corner after the
                 against about 0.4 ns of clock to      about 0.7 ns before their         clock tree, and the count of
                 output would need about 1,450 delay   flip-flops.                       hold buffers in the run record
                 chains.
DR11   minor     The access time was quoted at ideal   The plan uses 6.5 ns; the read    placed timing of the read-
                 slew and load (6.42 ns).              stage keeps about 1.2 ns.         capture registers at the slow
                                                                                         corner
=====  ========  ====================================  ================================  ==============================

3. Second round
===============

The second-round cases are listed below in the same form.

=====  ========  ====================================  ================================  ==============================
Case   Severity  Failing case                          Fix                               Covered by
=====  ========  ====================================  ================================  ==============================
R1     serious   After an odd number of updates the    The held DAC word, timer step     bench ``test=reset_engine``:
                 handshake toggle is 1. An engine      and toggle are core registers     odd number of DAC updates,
                 reset cleared it, and the output      reset by ``rst_n`` only; the      then engine reset, no
                 timer loaded the cleared word as a    filter restarts from the held     ``dac_load`` and ``dac_data``
                 new update.                           word.                             unchanged
R2     serious   A timer step of 3 samples moved       Steps take effect at a known      bench ``test=workload``: the
                 every tracked cell, but the tracker   boundary; the tracker and         loop sends a step of -8; the
                 kept its offsets and the filter       filter subtract the step from     mark moves by 16 x s cycles,
                 corrected the same error twice.       offsets and measured phase        and offsets and phase lose s
                                                       (specification section 4.4).
R3     serious   Samples lost in a receive-path reset  A half-frame whose sample         bench ``test=reset_rx``:
                 shifted the offsets in the rest of    count is wrong or that saw a      ``BROKEN_FRAMES`` counts it,
                 the half-frame, and the search        drop or reset is broken; it       no promotion, the filter
                 promoted a false position.            gets no search and no tracking    coasts
                                                       (section 4.5).
R4     serious   Resetting one side of the FIFO        Either soft reset clears both     bench ``test=reset_rx`` and
                 alone made the other side read stale  sides together, and the write     ``test=reset_engine``; the
                 entries and possibly an old mark.     side starts only after the read   FIFO's own unit test
                                                       side has left reset.
R5     serious   Scan capture was timed in no mode,    A ``capture`` timing mode:        sign-off slack in ``capture``
                 so hold between domains running from  ``test_mode`` = 1,                at the slow and fast corners
                 one tester clock went unchecked.      ``scan_en`` = 0, ``core_clk``
                                                       at 50 ns on all domains.
R6     serious   BIST started while cells are          START is refused unless the       bench ``test=workload``: a
                 tracked overwrote the cell state,     engine is held in reset           start refused with two cells
                 and the next schedule read the        (IRQ.BIST_REFUSED). After a run   tracked, rows 0 to 7 and
                 March background as valid cells.      the engine clears rows 0 to 17    ``CELLS`` kept; bench
                                                       before its first schedule and     ``test=bist``: after a run
                                                       sets STATE_READY.                 with the engine held, rows 0
                                                                                         to 17 read zero
=====  ========  ====================================  ================================  ==============================

4. Clock gating
===============

The change that gates the clocks of the enabled registers was reviewed with
only the requirements, the specification and the change in hand. The
findings are listed below with their fix and coverage.

=====  ========  ====================================  ================================  ==============================
Case   Severity  Failing case                          Fix                               Covered by
=====  ========  ====================================  ================================  ==============================
R7     serious   An enable taken from the filter's     Each enable is the OR of every    ``make equivalence-release``:
                 update steps alone misses a host      load condition of its group,      the gated netlist (the gates'
                 write of ``DAC_MANUAL`` with the      host writes and restart loads     reset terms taken out) against
                 loop off, and the restart from the    included. No gate serves two      release 1.0's, register by
                 held word at engine-reset release,    reset domains, and a register     register with ``test_mode`` =
                 so ``dac_data`` keeps a stale word.   that loads in its unit's reset    0, so every register must load
                                                       stays on the free clock.          in the same cycles; bench
                                                                                         ``test=workload`` and
                                                                                         ``test=reset_engine``
R8     moderate  A gate enabled by "BIST running"      The controller's enable is        ``make equivalence-release``;
                 drops the set-up that the start       running OR start.                 the bench's BIST diagnostic
                 write loads in the cycle that sets                                      run: ten runs back to back,
                 running, so a second BIST run starts                                    each reporting exactly its
                 where the first ended.                                                  own macro
R9     moderate  With the gates forced on by           The test enable of every gate is  sign-off timing of the enables
                 ``test_mode`` in ``capture``, no      ``test_mode`` AND ``scan_en``:    in ``capture``; ``make
                 fault of the enable logic is          forced on in ``shift`` only.      scan-sim`` shifts every chain
                 observable in a scan pattern.                                           through the gates; ``make
                                                                                         scan-capture-sim``: 15
                                                                                         patterns of the routed netlist
                                                                                         captured against the
                                                                                         synthesized one, every test
                                                                                         enable low in capture, and 34
                                                                                         of 36 stuck enables of 18
                                                                                         sampled gates detected. The
                                                                                         two of the SRAM gate are not,
                                                                                         since one capture clock cannot
                                                                                         observe a macro.
R10    moderate  Trees built through every gate could  The SRAM gates' leaves keep       sign-off hold at the macro
                 balance the SRAM clock leaves with    their lead, which the flow sets   pins in ``func`` and ``bist``
                 their registers and lose the 0.7 ns   after the tree as before.         at the slow and fast corners
                 lead of section 5, so hold at every
                 macro input fails by about 0.6 ns.
R11    minor     The energy table left out the gate's  Table corrected; a group is       ``make gate-duty``: every gate
                 output power and understated its      gated with 4 registers at duty    against its bound, from the
                 clock pin's load, so four registers   0.65 or less, or 6 at 0.75 or     workload run
                 at duty 0.75 cost more than they      less.
                 save.
R12    minor     Registers exempted as loading "in     The exemptions are named with     ``make gate-duty``: every gate
                 nearly every cycle" load in 54% of    their reason, and stage A's       and every ungated register
                 the cycles, and stage A's product     product pipeline stays ungated.   with its duty, bound and
                 pipeline loads in 80%, above the                                        reason in
                 bound.                                                                  ``doc/clock_gates.rst``, which
                                                                                         CI compares with a copy
                                                                                         generated again. Ungated
                                                                                         registers within their bound
                                                                                         stay as listed misses.
=====  ========  ====================================  ================================  ==============================

5. Lock-change interrupt
========================

Release 1.2's LOCK_CHANGE interrupt was reviewed with only the
requirements, the specification, the interface and the change in hand,
before its patch was written. R18 was reopened, and R32 to R34 found, for
release 1.5, whose layout is built from the RTL with the interrupt in it.
Edge E is the ``core_clk`` edge at which a write of ``CTRL`` takes effect.
The findings are listed below with their fix and coverage. "Bench" names a
test of the chip's bench.

=====  ========  ====================================  ================================  ==============================
Case   Severity  Failing case                          Fix                               Covered by
=====  ========  ====================================  ================================  ==============================
R13    minor     "The cycle of the clearing write" of  The interface defines it as the   bench ``test=lock_change``: a
                 a 56-clock SPI write was undefined,   edge at which the write takes     clear landed on the event's
                 so a clear against an event could     effect, with the outcome of a     edge leaves the bit and
                 not be checked from the text.         change one and two edges before.  ``irq`` set
R14    none      ``LOCKED`` toggling on consecutive    The interface says the bit        bench ``test=lock_change``: an
                 edges: each change is an event and    records one or more changes.      ``ENGINE_RESET`` write takes
                 the bit stays set. Count and                                            effect at the edge after a
                 direction are lost.                                                     lock gain, so the masked
                                                                                         ``LOCKED`` rises and falls on
                                                                                         consecutive edges. Bit 7 is
                                                                                         set at the write's edge,
                                                                                         ``irq`` rose once and stays
                                                                                         high, ``LOCKED`` reads 0, and
                                                                                         a clear ends both. Bench
                                                                                         ``test=lock_reset``:
                                                                                         a pulse a few cycles long,
                                                                                         bit 7 set, ``irq`` rose once
R15    moderate  A handler that reads ``LOCKED``       The interface gives the order:    bench ``test=lock_change``
                 before clearing the bit can lose a    clear bit 7, then read
                 fall in between.                      ``STATUS``.
R16    moderate  ``LOCKED``'s update points were not   Specification 9.1 names the       bench ``test=lock_reset``:
                 given. A host write to the tracked    register and its update points,   cells moved from slots 0 to 2
                 rows can pulse it for a few cycles    pulse included.                   into 5 to 7 while a search
                 and raise two interrupts.                                               runs, so the read after it
                                                                                         pulses ``LOCKED``. Bit 7 set,
                                                                                         ``irq`` rose once and stayed
                                                                                         high, ``LOCKED`` 1
R17    none      Chip reset in mid-traffic clears the  Specification 9.1 lists the new   bench ``test=lock_reset``
                 three new registers, and the engine   registers under ``rst_n``.        (``rst_n`` during a write);
                 stays in reset afterwards, so no                                        ``make xprop-sim``'s four-
                 event. ``locked_q`` on the engine                                       state reset of the routed
                 reset would hide R19's fall.                                            netlist
R18    minor     A transfer already running when       After ``rst_n`` rises, the SPI    bench ``test=reset_chip``,
                 ``rst_n`` rises is counted from its   slave stays in reset until the    ending with ``spi_release``:
                 middle, and no SPI access can reach   core has sampled ``spi_cs_n``     a 72-clock read whose
                 the first cycle after reset.          high (``rtl/reset_control.sv``).  ``rst_n`` rises after clock
                                                       A frame that began before the     16, with a whole write of
                                                       release has no effect, and one    ``THRESHOLD`` in clocks 17 to
                                                       that begins after it is served    72, changes nothing and
                                                       at once.                          leaves ``spi_miso`` at 0
                                                                                         (release 1.4's RTL takes the
                                                                                         write). The next frame and a
                                                                                         write 20 ns after a release
                                                                                         are served. Its
                                                                                         ``first_write_after_rst_n``:
                                                                                         a write cut by the release is
                                                                                         dropped, a write 20 ns after
                                                                                         it is taken.
                                                                                         ``test=lock_reset``:
                                                                                         transfers back to back from
                                                                                         20 ns after the release
R19    serious   The engine reset clears ``LOCKED``    The register file takes           bench ``test=lock_reset``
                 through asynchronous clears, which    ``LOCKED`` AND NOT                (engine reset while locked);
                 static timing does not time. The      ``CTRL.ENGINE_RESET``, a timed    sign-off ``equiv`` and ``make
                 fall can reach the setup window of    path: the bit sets at E+1. The    equivalence-final`` prove the
                 E+1, and ``locked_q`` and the status  clears are timed as well (R33).   mask in the routed netlist;
                 bit can disagree and lose the event.                                    sign-off ``slack`` times the
                                                                                         clears' path into
                                                                                         ``locked_q``. No simulation
                                                                                         here has path delays, so none
                                                                                         shows the race.
R20    moderate  At engine-reset release ``LOCKED``    Specification 9.1: ``LOCKED``     bench ``test=lock_reset``: bit
                 must stay 0 until the first valid     stays 0 until lock is gained      set and ``LOCKED`` 0 after the
                 schedule, although the rows keep      again.                            release
                 valid cells.
R21    moderate  A held receive-path reset, or a       Specification 9.1 states that     bench ``test=lock_reset``:
                 stopped sample stream, leaves         ``LOCKED`` holds until the        ``LOCKED`` 1 and no event
                 ``LOCKED`` at 1 and raises nothing.   engine judges the broken          during the reset; bench
                                                       half-frame.                       ``test=reset_rx`` (release
                                                                                         1.2): bit 7 cleared after the
                                                                                         release and set again with
                                                                                         ``BROKEN_FRAME`` when the
                                                                                         judgment drops ``LOCKED``
                                                                                         (``expect_lock_change_fall``).
                                                                                         A stopped stream while locked
                                                                                         is not run.
R22    none      SPI reset and aborted writes leave    --                                bench ``test=spi_abort`` of
                 the bit alone.                                                          release 1.1
R23    minor     ``IRQ_ENABLE[7]`` shares its group's  The gate's enable, a write of     sign-off ``equiv`` with the
                 gate, whose enable must include the   ``IRQ_ENABLE``, already loads     gate proved as an enable;
                 bit's load. The bit on the free       the bit, and synthesis puts the   ``make gate-duty``; bench
                 clock, or on the wrong gate, would    bit behind that gate.             ``test=lock_change``
                 load too often or never.                                                (readback)
R24    minor     Three new scan flip-flops could       Scan insertion balances the       ``make scan-sim`` and the
                 break the 5% chain spread or need a   chains of the whole netlist.      floorplan check's chain
                 lockup latch.                                                           lengths (2,326, 2,325, 2,326,
                                                                                         2,325)
R25    moderate  Whether the soft resets act in test   Specification 2.2: both are held  sign-off ``crossings`` in
                 mode was not stated.                  off in test mode.                 ``shift`` and ``capture``
R26    minor     Setup and hold of the new paths       The flow repairs them with its    sign-off ``slack`` in every
                 (``LOCKED`` from the cell manager,    own margins (specification 9.3).  mode and corner
                 the gated clock's leaf).
R27    minor     ``response_rdata_q[7]`` and the new   The held-data crossings name the  sign-off ``crossings``
                 bits must fall under the SPI          register by its name, every bit
                 crossings' schemes.                   included.
R28    minor     An ECO that moves placed cells near   The chip is laid out again from   sign-off ``slack`` in every
                 the macro pins changes their timing.  the RTL, so no placement is kept  mode and corner
                                                       and the macro pins' paths are
                                                       repaired as any other.
R29    moderate  The identification write raises       The interface advises the probe   none: advice to software. The
                 ``irq`` if bit 7 is already set.      while ``ENGINE_RESET`` = 1.       chip's side, ``irq`` rising
                                                                                         when ``IRQ_ENABLE[7]`` is
                                                                                         written 1 while the bit is
                                                                                         set, is in bench
                                                                                         ``test=lock_change``
R30    moderate  Release 1.1 software that writes      The interface says unused bits    none: a rule for software.
                 ones to ``IRQ_ENABLE`` enables        must be written 0.                The chip's side, ones written
                 LOCK_CHANGE and never clears it.                                        to ``IRQ_ENABLE`` read back
                                                                                         as 0xFF, is in
                                                                                         ``test=lock_change``
R31    minor     Gate, flip-flop and fill figures of   The stage reports and             ``make clock-gates`` writes
                 the documents must follow the         ``doc/clock_gates.rst`` give the  ``doc/clock_gates.rst``;
                 netlist that is laid out.             figures of the netlist laid out.  ``make clock-gates-check``
                                                                                         compares it in ``make
                                                                                         signoff`` and CI
R32    minor     With ``THRESHOLD`` = 0 every bin      ``rtl/cell_manager.sv`` takes     bench
                 reaches the threshold, and on silent  every candidate that the peak     ``test=zero_candidates``:
                 input the candidates are bins 0 to 7  detector gives. The bench's       ``THRESHOLD`` = 0 and silent
                 at magnitude 0 (word 480 then reads   reference functions take a        input. Words 480 to 487 hold
                 0, as a missing candidate does). The  candidate's presence from the     bins 0 to 7, ``CELLS`` [11:8]
                 cell manager took a magnitude of 0    count, not from a non-zero word.  reads 8, rows 8 to 15 hold the
                 for a missing candidate, so                                             candidates and rows 0 to 3 the
                 ``CELLS`` [11:8] read 0, rows 8 to                                      cells promoted at offsets 0,
                 15 stayed empty and no cell was                                         40, 80 and 120. Release 1.4's
                 promoted.                                                               RTL reads ``CELLS`` as 0
R33    serious   A soft-reset write at E, ``rst_n``    ``constraints/resets.tcl`` times  sign-off ``slack``,
                 and ``spi_cs_n`` clear flip-flops     through the clears in every mode  ``constrained`` and
                 whose outputs reach registers         and gives each exception its      ``exceptions`` in every mode
                 outside those resets and the SRAM     reason. The false path into the   and corner; ``make
                 pins at E+1: the held DAC word, step  engine's registers without a      clear-paths`` and its planted
                 and toggle, ``irq_status_q``, the     reset rests on a bench run that   fault; ``make
                 register file's response and state,   scrambles them.                   engine-scramble`` (184
                 the state arbiter's handshake and                                       registers forced unknown or
                 the FIFO's drop toggle. ``spi_cs_n``                                    random after each engine
                 rising races the held request at a                                      reset, six runs) and its
                 write's last edge. The clear arcs                                       planted fault
                 were not timed, so only ``LOCKED``
                 (R19) was covered.
R34    minor     The SPI reset after ``rst_n`` (R18)   The sampler is a listed           sign-off ``crossings`` and
                 adds a sampler of ``spi_cs_n`` on     synchronizer, the flag's          ``constrained``
                 ``core_clk`` and a ready flag that    crossing is listed with its
                 releases logic on ``spi_sclk``.       reason, and ``spi_cs_n`` into
                                                       the sampler is bounded by its 40
                                                       ns budget plus one period.
=====  ========  ====================================  ================================  ==============================

6. Reset rule
=============

Every reset is tested alone, in mid-traffic, and with the earliest access
that the interface allows to each port behind it once it ends. For the
receive path that access is the first sample after the release, which must
be stored or counted as dropped. For SPI it is the first transfer after
``spi_cs_n`` falls again, and for the core registers and windows the first
SPI transfer after the release of ``rst_n`` or the engine reset. The
following table names the run and, where a task of the section "Reset rule"
of ``tb/polcalock_tb.sv`` makes the check, that task.

==================  ======================  ======================  ====================================
Reset               Alone                   In mid-traffic          First access after it
==================  ======================  ======================  ====================================
``rst_n``           ``reset_chip``: every   ``reset_chip``:         ``reset_chip``: ``ID`` read 20 ns
                    register at its reset   ``rst_n`` during a      after the release, then every
                    value, soft resets      write with samples      register back to back;
                    released before         streaming;              ``first_write_after_rst_n`` (a
                                            ``lock_reset`` with     write across the release is
                                            LOCK_CHANGE set and     dropped, a write 20 ns after it is
                                            enabled                 taken); ``test_spi_release`` (a
                                                                    frame whose clocks began before the
                                                                    release is ignored, a write 20 ns
                                                                    after a release taken)
Receive path        ``reset_rx``: only      ``reset_rx``: asserted  ``reset_engine``:
(``RX_RESET``)      ``RX_RESET`` written,   in the tracking         ``release_rx_before_mark``
                    outputs and DAC word    passes while samples    (release 32 rises before mark 3,
                    unchanged               stream and SPI reads    whose half-frame is then stored
                                            run back to back;       whole, valid and tracked as
                                            ``SAMPLE_DROPS``        half-frame 0)
                                            counts the samples
Engine reset        ``reset_engine``:       ``reset_engine``:       ``reset_engine``: windows and
(``ENGINE_RESET``)  only ``ENGINE_RESET``   asserted in the         engine registers read back to
                    written, outputs and    tracking passes;        back from the release;
                    DAC word unchanged      accesses in it answer   ``spi_abort``:
                                            RESET, writes dropped   ``first_write_after_engine_release``
                                                                    (a window write in reset dropped,
                                                                    the first write after it taken)
SPI reset           ``spi_abort``: writes   ``spi_abort``: reads    ``spi_abort``:
(``spi_cs_n``)      cut at 1 to 55 clocks   cut in the data,        ``first_transfers_after_spi_reset``
                    change nothing          turnaround and status   (a write and a read 50 ns after
                                            fields                  cut ones)
==================  ======================  ======================  ====================================
