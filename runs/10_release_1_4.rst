.. ==========================================================================
.. 10_release_1_4.rst  Release 1.4, bench for survivors and review rows
.. ==========================================================================

=====================================================
Run 10: release 1.4, survivors, review rows and CI
=====================================================

1. Purpose
==========

Release 1.4 is test work alone. ``rtl/``, the synthesis, the constraints,
the flow and both layouts are those of release 1.3, so its GDS and
hand-off views are release 1.3's (section 9). The bench gains tests for
release 1.3's mutant survivors, for the review rows that no run covered
and for the reset rule, and it was made cheaper to repeat, since CI took
80 minutes against an aim of 20. A capture simulation of the scan netlist
(review case R9) and the list of ungated registers (R12) were added beside
it.

The lock-change runs moved from the ECO's bench patch into
``tb/lock_change_tests.svh``, which the patch now only includes, so the
patch holds three small hunks and the base bench can change under it.

2. Survivors
============

Each of the nine survivors of release 1.3's release run was run again on
the mutated bench of that run (``+signoff_mutant=N``), and each passed
every run. The table gives each one's place and change, why no run saw it,
and the test that now catches it or the reason it stays. "Proved" marks a
written argument from the RTL that no port can change. The sign-off's own
proof, about a minute for each survivor, decided none of them.

====  ==========================  ============================  ==============================  ==============================
No.   Place                       Change                        Why no run saw it               Test, or reason it stays
====  ==========================  ============================  ==============================  ==============================
4     ``fir_stage.sv:93``,        ``line_i`` loses its reset    Changes no output (proved).     Stays. The line's gate enable
      decimator stage B                                         Every engine reset lasts at     is ``accept || !rst_n``, so it
                                                                least 5.6 us (two SPI writes),  shifts stage A's cleared
                                                                and the line shifts in each     output in every reset cycle,
                                                                cycle of it                     and 17 cycles flush it
20    ``agc.sv:108``,             value inverted in             At a mark, the written gain     Caught: ``workload`` ("AGC_GAIN
      ``write_pending``           ``write_pending <= 1'b0``,    replaces the adapted one only   in half-frame 3") and
                                  so the flag toggles while no  when the mark falls an odd      ``reset_engine`` ("AGC_GAIN
                                  write is pending              number of cycles after the      adapted at the second mark
                                                                last; the checked marks fell    after engine reset") read the
                                                                an even number apart            gain after their last mark
25    ``magnitude.sv:28``, peak   ``mag[15]`` stuck at 0        A magnitude of 32,768 or more   Stays (proved). Per tap
      detector                                                  cannot occur                    ``|re| + |im|`` is at most
                                                                                                256, so 32,768 needs every
                                                                                                tap at -128 with one sign pair;
                                                                                                the references mix all four,
                                                                                                and 32,652 is the most
30    ``polcalock_core.sv:69``,   ``test_en`` inverted in       Differs only while ``scan_en``  Stays. A bench run cannot
      stage B sum gate            ``test_en & scan_en``         is 1                            raise ``scan_en``, since the
                                                                                                netlist's scan flip-flops
                                                                                                would shift. ``make scan-sim``
                                                                                                shifts through this gate
92    ``register_file.sv:368``,   ``!rst_n`` stuck at 1, the    The four command registers      Stays (proved). Every use is
      command gate                gate always open              copy the SPI side's held        qualified by the decode or
                                                                registers every cycle           window state, which ends
                                                                                                within 40 cycles, and the SPI
                                                                                                side changes them at least
                                                                                                276 cycles later
95    ``fir_stage.sv:113``,       ``input_phase + 1'b1`` stuck  The phase is one bit and loads  Stays (proved). When it loads,
      stage C phase               at 1                          only with ``accept``            either the phase is 1 and
                                                                                                ``group_done`` gives 0, or it
                                                                                                is 0 and the sum is 1
101   ``peak_detector.sv:504``,   bit 5 of ``search_count +     Needs 32 searches, about        Stays (long counter). The
      ``search_count``            1'b1`` stuck at 0             168 ms after ``rst_n``          extra run ``+test=search_count``
                                                                                                catches it at 173 ms ("search
                                                                                                32: trace word 488"), in
                                                                                                release 1.1's sign-off settings
                                                                                                only; it does not count at a
                                                                                                release
102   ``mbist_collar.sv:70``,     write enable of collar 6      On a March C- read the macro    Stays. A fault-free macro
      ``wen_q``                   stuck at 1                    writes ``din`` through, and     stores and returns the same
                                                                ``din`` is the background the   word, so the change shows only
                                                                read expects                    on a defective memory
103   ``state_arbiter.sv:236``,   ``host_wait + 1'b1`` becomes  The wait is bounded by the      Stays. The longest engine burst
      ``host_wait``               ``+ 0``                       longest engine burst            seen in ``workload`` and
                                                                                                ``noise`` is 18 cycles (the
                                                                                                clear of rows 0 to 17), so
                                                                                                answers stay inside the
                                                                                                40-cycle bound. Measured in
                                                                                                those runs, not proved
====  ==========================  ============================  ==============================  ==============================

A test of the decimator's restart from zeros after an engine reset
(specification 3.3) was written for survivor 4 and passed on it, as the
argument above says it must. It stopped the sample stream until the mark
after the reset, which left the receive-path reset check of the same run
(section 4) with no sample to drop, so it was taken out again. The model
keeps its restarted decimator (``decimate_from_reset``) with its
self-test. No new test showed the RTL disagreeing with the specification,
so no failing test is listed in ``signoff/pending``.

3. Mutant scores
================

The scores below are those of the default draw. Release 1.3's scores
come from run 09.

The default draw was judged by this run's ``make signoff`` (commit
a4bb9d4) and again by the release run (commit f778167, section 8).

========================  =================  =================
Figure                    Release 1.3        Release 1.4
========================  =================  =================
``polcalock-eco1``, all   26 of 30 (86.7%)   27 of 30 (90.0%)
``polcalock-eco1``,       15 of 20 (75%)     15 of 20 (75%)
control
``polcalock``, all        26 of 30           27 of 30 (90.0%)
``polcalock``, control    16 of 20           16 of 20 (80%, 101
                                             caught by the
                                             search-count run)
Survivors, released       4, 20, 25, 30,     4, 25, 30, 92, 95,
configuration             92, 95, 101, 102,  101, 102, 103
                          103
========================  =================  =================

Mutants 3 and 22 were again replaced as proved equivalent. Mutant 20 now
fails ``reset_engine`` ("AGC_GAIN adapted at the second mark after engine
reset: 0x000f reads 0x00000100").

A second draw measures the bench on mutants that no test was written
for. ``signoff run signoff/polcalock_eco1.toml --only mutants --seed 7 -j
7`` ran on commit f778167 beside the release run and took 49 minutes
(2,946 s in the check). It ended "FAIL mutants": 23 of 30 caught (76.7%,
against the bar of 85%) with 2 others proved equivalent (7, 15), and 17 of
20 control mutants caught (85%, bar 70%). The release bars judge the
default draw, and this draw shows that its 90% overstates the bench. Its
ten survivors stay open. Their likely causes below come from reading the
RTL and the bench, and none was run again.

====  ===========================  ===================================  ==============================
No.   Place                        Change                               Likely cause
====  ===========================  ===================================  ==============================
2     ``cell_manager.sv:859``      bit 1 of the constant in             not traced
                                   ``manager_row = {5'd1, row_index}``
                                   inverted (arbiter's
                                   ``manager_write`` compare)
14    ``history_reader.sv:38``     ``pass_start`` stuck at 1 in the     a clock gate held open, seen
                                   tap gate's enable                    in power only
17    ``mbist_collar.sv:70``       collar 6's write enable term         not traced
                                   stuck at 1
22    ``clock_gate.sv:12``         clock inverted at the DAC manual     not traced
                                   gate's cell
24    ``sync_bit.sv:15``           a sample FIFO write-pointer          seen only from an unknown
                                   synchronizer stage never reset       start
26    ``reset_sync.sv:28``         ``test_en`` inverted at the          not traced
                                   receive-path reset synchronizer's
                                   mux
31    ``scan_out_gate.sv:19``      chain 0's tail stuck at 0 at the     seen only with ``scan_en``
                                   scan-out gate                        high, which no run drives
90    ``history_reader.sv:43``     ``tap`` never reset                  loaded before it is used
93    ``mbist_controller.sv:145``  ``draining_q`` stuck at 0            not traced
106   ``tracker.sv:350``           ``multiplying`` never reset          not traced
====  ===========================  ===================================  ==============================

4. Review rows and the reset rule
=================================

Each review row whose coverage said "none", "not simulated" or "not
observed" now names a test, or gives the reason that no simulation can
show the case (``doc/design_review.rst``). The new checks are listed
below. Each was seen to fail on a planted bench change before it was
kept (cells left in slots 0 to 2, so no pulse; the receive path released
after mark 3).

==========  ================  ==========================================
Row         Run               Check
==========  ================  ==========================================
R14         ``lock_change``   an ``CTRL.ENGINE_RESET`` write takes effect
                              at the edge after the lock gain of
                              half-frame 2, so the masked ``LOCKED``
                              rises and falls on consecutive edges; bit 7
                              is set at the write's edge, ``irq`` rose
                              once and stays high, ``IRQ_ENABLE`` is
                              kept, ``LOCKED`` reads 0, a clear ends both
R16, R14    ``lock_reset``    the host moves three tracked cells from
                              slots 0 to 2 into 5 to 7 while a search
                              runs, so the next read pulses ``LOCKED``;
                              ``IRQ_STATUS`` then holds LOCK_CHANGE and
                              SEARCH_DONE, ``irq`` rose once and never
                              fell, ``LOCKED`` is 1
R18         ``reset_chip``    a write whose chip select falls with
                              ``rst_n`` low and that the release cuts
                              changes nothing and drives no ``spi_miso``;
                              a write 20 ns after the next release takes
                              effect, and ``SPI_DROPS`` stays 0
R21         ``reset_rx``      bit 7 cleared after the receive-path
                              release while ``LOCKED`` is 1, then set
                              when the broken half-frame's judgment
                              drops ``LOCKED``, beside ``BROKEN_FRAME``
                              and ``BROKEN_FRAMES`` = 1 (release 1.2
                              only)
Reset rule  ``spi_abort``     a write and a read 50 ns after cut
                              transfers both take effect; a window write
                              during engine reset is dropped and counted,
                              the first after the release is taken
Reset rule  ``reset_engine``  a receive-path reset of 400 rises released
                              32 rises before mark 3: ``SAMPLE_DROPS``
                              counts 400 +/- 16, and that half-frame is
                              then stored whole, valid and tracked
==========  ================  ==========================================

The slot reads lie three cycles apart, so only an ``ENGINE_RESET`` write
can make ``LOCKED`` change on consecutive edges as the register file sees
it. ``lock_change`` places that write with the edge-exact timing of its
clears, at the count of 575,041 edges after the lost lock, which the
bench's clocks give. It prints::

   lock gained and engine reset: LOCK_CHANGE set at core_clk edge 2309909, engine reset written at 2309909 (0)

The same write aimed one edge later failed in a development build
("LOCKED rose at edge 2309908 and the engine reset took effect at 2309910,
2 edges apart, not 1"). A gain at the other count would meet the reset and
raise no event, which also fails. The run grows from 15.2 to 20.2 ms.
Where the clear misses the second event, the run takes the third for
its clear and then needs half-frames 3 and 4 for the gain, about 30 ms,
beyond its 21 ms limit. The bench's fixed clocks never take that branch,
and if they did, the watchdog would fail the run.

R19's race is not simulated. It needs path delays, which neither the RTL
nor the zero-delay gate simulation has.

5. Scan capture and ungated registers
=====================================

``make scan-capture-sim`` (review case R9) gave the following on the
routed base netlist in this run's ``make signoff``:

::

   test enables of 155 gates checked in 54 captures and the shift cycles after them, 0 wrong
   CAPTURE PASS patterns 15, bits compared 129392, bits masked 10048, faults detected 34 of 36
   runtime 125 s

``make scan-capture-sim-fault`` plants the DAC gate's enable stuck at 0 in
every fault-free capture and must end CAPTURE FAIL, which it did in a
development build (14 mismatches of ``dac_next``).

The expected response comes from the synthesized netlist before scan,
whose flip-flops are loaded by name with the shifted state and clocked
once. The two faults of ``gen_bank[0].u_bank.u_clock_gate`` are not
observable with one capture clock, since a macro's output changes only
after the capture edge. Only the enable pins of 18 of the 155 gates get
faults, and stuck-at coverage of the rest of the chip is not measured.
The ECO netlist passed the same check when run by hand (34 of 36), but
``make signoff`` runs it on the base netlist only.

``doc/clock_gates.rst`` (review case R12) now lists every one of the 503
ungated registers (3,575 flip-flops) with its duty, bound and reason,
beside the 155 gates and their 5,724 flip-flops. 24 ungated registers
(331 flip-flops) lie within the gating bound with no named exemption,
among them the product pipelines of decimator stages B and C, and they
stay as listed misses, since gating them is an RTL change. CI generates
the table again and compares it with the committed one.

6. CI time
==========

Release 1.3's mutant check took 71.5 minutes in CI (4,288 s of the
4,799 s CI run on commit bbc1452). Its logs keep each mutant's last run
only, so the split below is rebuilt from those runs and from the order in
which the runs go, shortest first.

=========================================  =====================================
Phase                                      Release 1.3 in CI
=========================================  =====================================
Build of the mutated bench                 2.1 min
Baseline, every run without a mutant       12.5 min (normal runs 3.5 min, then
                                           the search-count run twice, 360 s
                                           and 355 s)
Mutant runs                                57 min on 8 threads
  passing runs before the catching one     10,084 CPU s
  catching runs                            11,794 CPU s, of which 533 s after
                                           the first failed check
  9 survivors and 2 equivalent             about 14,500 CPU s, about 9,400 of
                                           them in the search-count run
  hung to the watchdog                     2 (104 and 105, to 21 ms)
Proofs                                     20 to 40 s after each survivor
=========================================  =====================================

The search-count run (173 ms) was the largest single cost. It does not
count at a release, and it now stands only in release 1.1's sign-off
settings. A failed check now ends its run, so a caught mutant costs the
time to its first wrong output rather than the whole run, and every wait
for a timed event fails at its own deadline (the two hung mutants now fail
at 13 ms). CI's sign-off checks run side by side on 12 threads (the
released configuration's mutants) and 3 (release 1.1), the 15 cores of
this machine, pinned in the Makefile.

``.ci/run`` ran with an empty ``HOME`` on a clean clone of commit
f778167, its build folder linked to an empty one, with nothing else on
the machine (load average 0.8 at its start). It ended CI PASS in 1,954 s
(32.6 minutes). The landing's CI of commit cbb4ed2, with the shorter
``lock_change`` run, reported 1,997 s. The split of the local run:

==============================================  ==========  ===================
Phase                                           Wall time   Threads
==============================================  ==========  ===================
Packages, tools, model test, flow to detailed   4.5 min     one step at a time
placement, project checks and planted faults
Release 1.1: lock, design, bench, coverage      8.2 min     3, beside the rest
Release 1.2: lock, design, bench, coverage      2.8 min     12, shared with the
                                                            mutant check
Release 1.2: mutant check                       27.5 min    12
  build of the mutated bench and baseline       3.2 min
  runs of 52 mutants                            23.9 min
  proofs of survivors                           0.3 min
Total                                           32.6 min
==============================================  ==========  ===================

The mutant check alone exceeds the aim of 20 minutes, so CI misses it by
12.6 minutes. Its scores were those of the release run (90% and 75%).
Each of the eight survivors runs all eleven runs (127 ms of simulated
time) on the mutated build, which is about five times slower than the
bench's own build. That is the likely bulk of the mutant runs' time, but
the time of each mutant was not measured.

The runs themselves could not be shortened. Each long run needs marks 0
to 2 (10.1 ms) before its first schedule, and their later checks need
marks 3 and 4, so the bench stays above the sign-off command's guidance of
40 s for all runs together.

7. Bench
========

The table compares the runs of the released configuration. Simulated
times are those that each run prints at its end. Wall times are from
``signoff run ... --only design,bench`` on a loaded machine.

=======================  ===============  ===============  ========  ========
Run                      1.3 (us)         1.4 (us)         Checks    Checks
                                                           1.3       1.4
=======================  ===============  ===============  ========  ========
``bist``                 364.5            364.5            30        30
``reset_chip``           679.4            713.5            79        83
``bist_diag``            928.7            928.7            91        91
``spi_abort``            1,712.5          1,791.7          206       209
``lock_reset``           10,351           13,022.5         34        47
``lock_change``          15,161           20,167.9         34        44
``boundary``             15,457           15,457.4         73        73
``reset_rx``             15,566           15,573.7         71        74
``noise``                18,557           18,556.5         154       154
``reset_engine``         20,206           20,213.6         40        43
``workload``             20,385           20,391.8         312       313
Total                    119,368          127,181          1,124     1,161
Wall time of all runs    168 s            190 s
=======================  ===============  ===============  ========  ========

Release 1.1's configuration has the same runs but the two lock-change
runs: 94.0 ms in both releases, 114 s of wall time.

Gate-level simulation (sign-off ``gatesim``, both netlists, four starts
each) took 3,124 s in this run's released configuration and 3,064 s in
release 1.1's, on seven threads with the other run beside it; run 09's
release run took 2,076 s on eight threads. Coverage of the released
configuration is 97.59% of lines (2,065 of 2,116) and 95.24% of branches
(861 of 904), against run 09's 97.8% and 95.6%.

8. Release
==========

``make signoff SIGNOFF_OPTIONS=--record`` ran in a clean clone of commit
a4bb9d4 and took 124 minutes (7,425 s). It rebuilt both layouts, and the
project's checks passed, the scan capture simulation among them. Both
sign-off runs ended SIGNOFF PASS::

   SIGNOFF PASS polcalock: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS polcalock-eco1: 30 passed; not applicable: rebuilt, levels, faults, record

``make correlation`` passed and its planted fault failed all eight groups
(``CORRELATION FAIL: 0 of 8 groups within 0.030 ns``). The run renewed
both configurations' rows of ``runs/signoff.csv``.

The same clone then pulled the later commits. ``make handoff`` ran at
commit cbb4ed2, which adds only documents and the record rows to a4bb9d4,
and took 22 minutes (1,338 s), 17 of them in the gate-level workload run
that now goes on to the bench's verdict. Its result lines equal run 09's:

.. code-block:: text

   liberty views: clock to output: 3.646 ns, 5.317 ns, 8.553 ns (in the order given), VIEWS PASS
   timing summary: worst setup 0.894 ns, worst hold 0.076 ns over 4 modes and 2 corners
   bist report: BIST REPORT PASS
   ACTIVITY PASS window 10189000.0 to 10389000.0 ns, search running throughout
   ir_report: VDD 1.90 mV (0.18 %), VSS 1.61 mV (0.15 %), 48.5 mW with 25.77 mW of SRAM accesses, 100.00 % of pins annotated, 154 s
   handoff: 13 views and 7 reports in build/handoff

At commit f778167 (review R14's test and the Makefile's dependency on
the bench's include files), ``make eco-apply eco-synth`` copied the new
bench and synthesized the patched RTL again, to the same netlist
(SHA-256 c3e6b9ac...6775b2a before and after). The release run
``signoff run signoff/polcalock_eco1.toml --release -j 8`` then took 73
minutes (4,409 s), beside the second mutant draw on seven threads
(section 3). Its last lines:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 327 s
   PASS  lvs          26 of 26 items passed, 2994 s
   PASS  mutants      2 of 2 items passed, 4402 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS polcalock-eco1: 31 passed; not applicable: rebuilt, levels, faults

Its mutant scores are those of ``make signoff`` (90%, 27 of 30, and 75%,
15 of 20), with the same eight survivors, and coverage is again 97.59% of
lines and 95.24% of branches. The record compares the run's figures with
run 10's rows from ``make signoff`` of a4bb9d4, whose bench lacked R14's
test. The bench's figures (lanes, search and BIST cycles) do not depend
on it. Release 1.4 is signed off at commit f778167.

9. Layout checksums
===================

The layout is release 1.3's. ``make layout-checksums`` gives the SHA-256
of each final DEF and of each GDS with its write dates zeroed, so that a
later rebuild can be compared. A rebuild of commit 52e877d in the project's
own build folder gave the same four figures as run 09's build.

``make layout-checksums`` in the clean clone after ``make signoff`` gave
the following, the same as run 09's build

::

   f6cfb9d408ff98154474e6acbb07dfb9bcf9449ea34622f0dcd61a91ffeafb63  base final.def
   3b6daf010ddd7bedd0bd141e61b1879888f3c00cf06ee652d6d834a3ede122a5  base final.gds
   721eaeed97ba678e82b43b66b1c7a1a22e3b117f3ca9c0a39f43f782b4b9be7f  ECO final.def
   590eb78d256ca80ad961be10d735c3f3b60629599c655d9d2f6fd64c290274f7  ECO final.gds

10. Open
========

* The second draw (``--seed 7``) catches 23 of 30 (76.7%), below the
  bar of 85% that the default draw meets, and its ten survivors are not
  answered (section 3).
* Eight survivors of the default draw stay, with the reasons of section
  2; 103's is measured in two runs, not proved.
* CI took 32.6 minutes on an idle machine against the aim of 20, 27.5 of
  them in the mutant check (section 6). The bench's runs take 190 s
  against the guidance of 40 s.
* ``lock_change``'s other branch, where the clear misses the second
  event, would outrun the run's limit. The bench's clocks never take it.
* R19's race is not simulated.
* The scan capture check faults the enables of 18 of 155 gates, misses
  the SRAM bank 0 gate's two faults, and runs on the base netlist only in
  ``make signoff``.
* 24 ungated registers within their duty bound stay as listed misses in
  ``doc/clock_gates.rst``.
* ``make eco-equivalence-fault``'s own verdict stays INCONCLUSIVE; the
  target now needs the report to name ``irq_status_q[7]``.
* ``make eco-apply`` deletes the patched RTL's synthesis with the copy,
  so a bench change alone synthesizes it again (about 10 s, the same
  netlist).
