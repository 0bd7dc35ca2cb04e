.. ==========================================================================
.. units.rst  Unit interfaces inside polcalock_core
.. ==========================================================================

==========================
Unit interfaces
==========================

1. Hierarchy
============

``polcalock_chip`` holds the 64 pads and ``polcalock_core`` (instance
``u_core``). The core holds the units below, with these instance names, so
that floorplan scripts find them by name.

===========================  ===========================================
Instance                     Module
===========================  ===========================================
``u_reset``                  ``reset_control`` (clock muxes, reset
                             synchronizers, soft resets)
``u_rx_capture``             ``rx_capture``
``u_sample_fifo``            ``sample_fifo``
``u_decimator``              ``decimator``
``u_agc``                    ``agc``
``u_history_writer``         ``history_writer``
``u_history_reader``         ``history_reader``
``gen_bank[b].u_bank``       ``history_bank``, b = 0 to 7, holding
                             ``u_sram`` (the macro)
``u_window_rotator``         ``window_rotator``
``u_reference_sequencer``    ``reference_sequencer``
``gen_lane[j].u_lane``       ``correlator_lane``, j = 0 to LANES-1
``u_peak_detector``          ``peak_detector``, holding ``u_trace_ram``
                             (``trace_ram``, with ``u_sram``)
``u_cell_manager``           ``cell_manager``, holding ``u_state_ram``
                             (``state_ram``, with ``u_sram``)
``u_tracker``                ``tracker``
``u_kalman_filter``          ``kalman_filter``
``u_output_timer``           ``output_timer``
``u_spi_slave``              ``spi_slave``
``u_register_file``          ``register_file``
``u_mbist_controller``       ``mbist_controller``
``gen_collar[m].u_collar``   ``mbist_collar``, m = 0 to 9
===========================  ===========================================

Pads are named ``u_pad_<port>`` for signal pads (bus bits as
``u_pad_rx_data_3``) and ``u_pad_<supply>_<edge><n>`` for supply pads (for
example ``u_pad_vdd_e0``), numbered along the edge in the order of the pad
list.

2. Clocks and resets
====================

``reset_control`` gives every domain its clock and reset. All resets are
active low. ``test_mode`` bypasses the synchronizers and selects
``core_clk`` for the rx and SPI clocks.

======================  ========  ========================================
Signal                  Domain    Meaning
======================  ========  ========================================
``clk``                 core      ``core_clk`` from its pad
``rx_clk_int``          rx        ``rx_clk`` or, in test mode, ``core_clk``
``spi_clk_int``         spi       ``spi_sclk`` or, in test mode,
                                  ``core_clk``
``core_rst_n``          core      ``rst_n`` synchronized
``engine_rst_n``        core      ``rst_n`` and not ``ENGINE_RESET``
``rxpath_core_rst_n``   core      ``rst_n`` and not ``RX_RESET`` or
                                  ``ENGINE_RESET`` (FIFO read side)
``rxpath_rst_n``        rx        the same, synchronized into rx
``timer_rst_n``         rx        ``rst_n`` synchronized into rx
``spi_rst_n``           spi       ``rst_n`` low, ``spi_cs_n`` high, or
                                  the core not yet having sampled
                                  ``spi_cs_n`` high since ``rst_n``
                                  rose (outside test mode)
``spi_por_n``           spi       ``rst_n`` alone, for the request toggle
                                  and its held registers
``test_en``             static    ``test_mode``, for clock gates
======================  ========  ========================================

3. Signals between units
========================

Every signal is registered at its source unless the table says otherwise.
"Next" requests are sampled by the receiving unit's registers at the next
edge.

3.1 Receive path
----------------

=========================  =====  =====================  =====================
Signal                     Width  From -> to             Meaning
=========================  =====  =====================  =====================
``boundary``               1      timer -> capture       half-frame start, one
                                                         rx cycle
``sample_valid``           1      capture -> fifo        a sample (rx)
``sample_word``            17     capture -> fifo        {mark, I, Q}
``frame_seen``             1      capture -> fifo        ``rx_frame`` sampled
                                                         by a register that only
                                                         ``timer_rst_n`` resets
``fifo_valid``             1      fifo -> decimator      word available (core)
``fifo_word``              17     fifo -> decimator
``fifo_pop``               1      decimator -> fifo      take the word
                                                         (combinational)
``drop_pulse``             1      fifo -> regfile,       one core cycle per
                                  cell_manager           dropped sample
``dec_valid``              1      decimator -> agc       decimated sample
``dec_i``, ``dec_q``       16     decimator -> agc
``dec_mark``               1      decimator -> agc
``smp_valid``              1      agc -> writer          stored sample
``smp_i``, ``smp_q``       8      agc -> writer
``smp_mark``               1      agc -> writer
``agc_gain``               12     agc -> regfile         current gain
``capture_arm``            1      regfile ->             pulse: arm a capture
                                  cell_manager
``capture_done``           1      cell_manager ->        level, until re-armed
                                  regfile
=========================  =====  =====================  =====================

3.2 History and lanes
---------------------

========================  ===========  ======================  ===================
Signal                    Width        From -> to              Meaning
========================  ===========  ======================  ===================
``pass_start``            1            cell_manager ->         first tap cycle of
                                       reader, sequencer       a pass
``pass_addr``             14           cell_manager -> reader  ``a0``
``pass_root``             2            cell_manager ->
                                       sequencer
``pass_tag``              24           cell_manager ->         [23] track,
                                       sequencer               [22:20] slot,
                                                               [19:18] root,
                                                               [13:0] offset of
                                                               lane 0
``read_next``             8            reader -> banks,        bank is read next
                                       writer                  cycle
``read_row_next``         8 x 9        reader -> banks
``word_select``           3            reader -> rotator       bank of the first
                                                               word (``w0 & 7``)
``sample_select``         2            reader -> rotator       ``a & 3``
``write_next``            8            writer -> banks         one-hot
``write_row_next``        9            writer -> banks
``write_data_next``       64           writer -> banks
``bank_data[b]``          64           bank -> rotator         read-capture
                                                               register
``lane_sample[j]``        16           rotator -> lane j       {I, Q}
``ref_sign``              2            sequencer -> lanes      {rI, rQ}, 1 is -1
``tap_first``             1            sequencer -> lanes      k = 0
``tap_second_half``       1            sequencer -> lanes      k >= 64
``tap_last``              1            sequencer -> lanes      k = 127
``result_valid``          1            sequencer ->            lane results of a
                                       detector, tracker,      pass are ready
                                       cell_manager
``result_tag``            24           sequencer -> same       the pass's tag
``lane_result[j]``        64           lane j -> detector,     {A1re, A1im, A2re,
                                       tracker                 A2im}, held 128
                                                               cycles
========================  ===========  ======================  ===================

``pass_start`` is raised in cycle t0, and the reader presents tap 0 in the
same cycle, tap k in cycle t0 + k. The bank registers take them at the next
edge (edge 0 of section 5 of the specification). The sequencer's lane signals
for tap k are registered so that they are valid in cycle t0 + k + 5, with
``lane_sample`` of that tap, and the lane accumulates at the edge ending that
cycle. ``result_valid`` is raised in cycle t0 + 133, and ``lane_result`` holds
until the next pass's results.

``word_select`` and ``sample_select`` are presented with the tap's
``read_next`` and delayed inside the rotator.

The writer requests only banks whose ``read_next`` is 0 in the same cycle.

3.3 Tracking and control
------------------------

==========================  =====  =========================  ==================
Signal                      Width  From -> to                 Meaning
==========================  =====  =========================  ==================
``mark_event``              1      writer -> cell_manager     mark sample stored
``mark_addr``               14     writer -> cell_manager     its address
``hf_samples``              14     writer -> cell_manager     samples in the
                                                              half-frame just
                                                              ended (saturating)
``stored_count``            14     writer -> cell_manager     samples since the
                                                              last mark
                                                              (saturating)
``candidate_valid``         1      detector -> cell_manager   one per candidate
``candidate_word``          32     detector -> cell_manager   trace word 480+n
``search_done``             1      detector -> cell_manager   summary written
``search_begin``            1      cell_manager -> detector   first search pass
                                                              issued
``threshold``               16     regfile -> detector,
                                   cell_manager, tracker
``meas_valid``              1      tracker -> kalman          one per cell
``meas_phase``              24     tracker -> kalman          ``d_i`` corrected
``meas_freq``               16     tracker -> kalman          ``ef``
``meas_quality``            16     tracker -> kalman          ``q``
``meas_last``               1      tracker -> kalman          last cell of the
                                                              half-frame
``hf_coast``                1      cell_manager -> kalman     broken half-frame:
                                                              predict only
``step_sent``               1      kalman -> cell_manager,    a step was sent
                                   tracker
``step_value``              5      kalman -> cell_manager,    signed samples
                                   tracker
``held_dac``                14     kalman -> timer            held word
``held_step``               5      kalman -> timer            held step
``held_toggle``             1      kalman -> timer            changes with each
                                                              word
==========================  =====  =========================  ==================

3.4 Host and memory windows
---------------------------

Each memory window has a host port in the core domain.

======================  =====  =================================================
Signal                  Width  Meaning
======================  =====  =================================================
``host_req``            1      one cycle; held address and data are valid
``host_write``          1      1 for a write (cell state only)
``host_addr``           9      word (trace) or row and half (cell state)
``host_wdata``          32
``host_ack``            1      one cycle, at most 8 cycles after ``host_req``
``host_rdata``          32     valid with ``host_ack``
======================  =====  =================================================

3.5 BIST
--------

The register file's ``bist_enable`` register drives every macro's
``A_BIST_EN`` and the collars directly. The controller broadcasts one
registered bus to all collars.

=====================  =====  ==============================================
Signal                 Width  Meaning
=====================  =====  ==============================================
``bist_enable``        1      register Q, case analysis point of ``bist``
``bist_op_valid``      1      an operation this cycle
``bist_op_write``      1      write (else read)
``bist_op_addr``       9      address; collars of smaller macros mask it
``bist_op_data_one``   1      write or expect the inverted background
``bist_diag``          1      invert the expectation of one collar
``bist_diag_sel``      4      that collar's number
``bist_fail``          10     sticky fail bits from the collars
``bist_block``         1      per collar: functional memory enables forced
                              low (one cycle each side of an enable change)
=====================  =====  ==============================================
