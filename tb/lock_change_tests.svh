// ==========================================================================
// lock_change_tests.svh  Runs of the LOCK_CHANGE interrupt bit
// ==========================================================================
// Included by the bench of release 1.2 and later

  // ------------------------------------------------------------------------
  // LOCK_CHANGE interrupt
  // ------------------------------------------------------------------------
  // irq edges, numbered by the core_clk rise that launched them
  int     irq_rises = 0;
  int     irq_falls = 0;
  longint irq_rise_edge = -1;
  longint irq_fall_edge = -1;

  always @(posedge irq)
    if (reset_done) begin
      irq_rises++;
      irq_rise_edge = core_edge($realtime);
    end

  always @(negedge irq)
    if (reset_done) begin
      irq_falls++;
      irq_fall_edge = core_edge($realtime);
    end

  function automatic longint core_edge(input realtime when);
    return longint'($floor((when - CORE_FIRST_RISE) / CORE_PERIOD + 0.5));
  endfunction

  function automatic realtime core_edge_time(input longint number);
    return CORE_FIRST_RISE + real'(number) * CORE_PERIOD;
  endfunction

  localparam real         RX_PERIOD   = 32.552;
  localparam logic [31:0] LOCK_CHANGE = 32'h1 << IRQ_LOCK_CHANGE;
  localparam logic [31:0] LOCKED_BIT  = 32'h1 << STATUS_LOCKED;

  // IRQ_STATUS bits that the receive path's drops may set
  localparam logic [31:0] DROP_MASK = ~((32'h1 << IRQ_SAMPLE_DROP) | (32'h1 << IRQ_BROKEN_FRAME));

  initial lock_change_bit = LOCK_CHANGE;

  // A write whose last data clock rises at a given time. The transfer waits
  // with spi_sclk low before that clock, which follows the release by the
  // host's 1 ns MISO setup.
  task automatic placed_write(input logic [15:0] address, input logic [31:0] data, input realtime last_clock);
    if (last_clock - $realtime < 6000.0) begin
      fail($sformatf("write of 0x%04h could not be placed at %0t", address, last_clock));
      return;
    end
    u_spi.pause_clock = 56;
    u_spi.held = 1'b1;
    fork
      u_spi.write(address, data);
      begin
        #(last_clock - 1.0 - $realtime);
        u_spi.held = 1'b0;
      end
    join
    u_spi.pause_clock = 0;
  endtask

  // The last data clock is placed 0.4 of a period ahead of the core_clk
  // rise it aims at, away from both core_clk edges
  function automatic realtime clock_ahead_of(input longint number);
    return core_edge_time(number) - 0.4 * CORE_PERIOD;
  endfunction

  task automatic refuse_bist();
    write_register(REG_BIST_CTRL, BIST_ENABLE);
    write_register(REG_BIST_CTRL, BIST_ENABLE | BIST_START);
    write_register(REG_BIST_CTRL, 32'h0);
  endtask

  // A clear of LOCK_CHANGE whose write is aimed at core_clk edge target, for
  // an event expected to set the bit at that edge. The bit is clear and
  // enabled before, so the irq rise gives the edge that set it whatever
  // the outcome. A clear at that edge or before leaves the bit set, a later
  // one clears it and irq falls one edge after the write.
  int lock_clears_met = 0;

  task automatic clear_at_event(input longint target, input longint latency, input longint done_rise,
                                input bit locked, input string what, output longint set_edge);
    int rises;
    int falls;
    rises = irq_rises;
    falls = irq_falls;
    set_edge = -1;
    check(irq === 1'b0, {what, ": irq high before the event"});
    if (core_edge_time(target) - 15000.0 > $realtime)
      #(core_edge_time(target) - 15000.0 - $realtime);
    placed_write(REG_IRQ_STATUS, LOCK_CHANGE, clock_ahead_of(target - latency));
    wait_rise(done_rise);
    expect_register(REG_STATUS, locked ? LOCKED_BIT : 32'h0, LOCKED_BIT, what);
    check(irq_rises == rises + 1, $sformatf("%s: irq rose %0d times, expected once", what, irq_rises - rises));
    if (irq_rises != rises + 1) begin
      expect_register(REG_IRQ_STATUS, LOCK_CHANGE, '1, what);
      return;
    end
    set_edge = irq_rise_edge - 1;
    $display("%s: LOCK_CHANGE set at core_clk edge %0d, clear written at %0d (%0d)", what, set_edge, target,
             set_edge - target);
    if (set_edge >= target) begin
      check(irq_falls == falls && irq === 1'b1,
            $sformatf("%s: irq fell at edge %0d, the clear came %0d edges before the event", what, irq_fall_edge,
                      set_edge - target));
      expect_register(REG_IRQ_STATUS, LOCK_CHANGE, '1, $sformatf("%s, clear %0d edges before", what,
                                                                  set_edge - target));
      if (set_edge == target)
        lock_clears_met++;
    end else begin
      check(irq_falls == falls + 1 && irq_fall_edge == target + 1 && irq === 1'b0,
            $sformatf("%s: irq fell %0d times, last at edge %0d, expected once at %0d", what, irq_falls - falls,
                      irq_fall_edge, target + 1));
      expect_register(REG_IRQ_STATUS, 32'h0, '1, $sformatf("%s, clear %0d edges after", what, target - set_edge));
    end
  endtask

  // An engine reset whose write takes effect at core_clk edge target, for a
  // lock gain expected to set LOCK_CHANGE at that edge. The register file
  // sees LOCKED masked by ENGINE_RESET, so it rises at target - 1 and falls
  // at target, and both events set the bit.
  task automatic reset_after_gain(input longint target, input longint latency, input longint done_rise);
    int     rises;
    int     falls;
    longint set_edge;
    rises = irq_rises;
    falls = irq_falls;
    check(irq === 1'b0, "irq high before lock was gained again");
    if (core_edge_time(target) - 15000.0 > $realtime)
      #(core_edge_time(target) - 15000.0 - $realtime);
    placed_write(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_ENGINE_RESET, clock_ahead_of(target - latency));
    wait_rise(done_rise);
    check(irq_rises > rises,
          $sformatf("no LOCK_CHANGE at lock gained, the engine reset at edge %0d came at or before the gain", target));
    check(irq_rises == rises + 1 && irq_falls == falls && irq === 1'b1,
          $sformatf("irq rose %0d and fell %0d times at lock gained and engine reset, expected one rise",
                    irq_rises - rises, irq_falls - falls));
    set_edge = irq_rise_edge - 1;
    $display("lock gained and engine reset: LOCK_CHANGE set at core_clk edge %0d, engine reset written at %0d (%0d)",
             set_edge, target, set_edge - target);

    // The rise sets the bit one edge after it, and the write masks LOCKED
    // at its own edge, so the two changes are one edge apart exactly when
    // the bit is set at the edge of the write.
    check(set_edge == target,
          $sformatf("LOCKED rose at edge %0d and the engine reset took effect at %0d, %0d edges apart, not 1",
                    set_edge - 1, target, target - set_edge + 1));

    expect_register(REG_IRQ_STATUS, LOCK_CHANGE, DROP_MASK, "lock gained and engine reset on the next edge");
    expect_register(REG_IRQ_ENABLE, LOCK_CHANGE, '1, "IRQ_ENABLE after the engine reset");
    expect_register(REG_STATUS, 32'h3, LOCKED_BIT | 32'h3, "lock dropped by the engine reset");
    check(irq === 1'b1 && irq_rises == rises + 1 && irq_falls == falls,
          "irq did not stay high after lock gained and engine reset");
    write_register(REG_IRQ_STATUS, LOCK_CHANGE);
    check(irq === 1'b0 && irq_falls == falls + 1, "irq still high after LOCK_CHANGE was cleared in engine reset");
    expect_register(REG_IRQ_STATUS, 32'h0, DROP_MASK, "IRQ_STATUS cleared in engine reset");
  endtask

  // ------------------------------------------------------------------------
  // LOCK_CHANGE on lock gained and lost, its clear and identification
  // ------------------------------------------------------------------------
  // One cell is tracked. Lock is gained in the schedule of half-frame 0,
  // lost in that of half-frame 1 after the host has taken the cell out, and
  // gained again in that of half-frame 2 after the host has put it back.
  // All events come at the same point of a schedule, which starts at a
  // sample clock edge. A half-frame lasts 575,041.66 core_clk cycles, so an
  // event comes 575,041 or 575,042 cycles after the one before, depending
  // on where that edge falls in the core_clk cycle. The clear aimed at the
  // second event takes the later count. When that was wrong, the third pair
  // is 575,042 apart for certain, so the third event takes the clear, and
  // lock is lost and gained once more in half-frames 3 and 4. The last gain
  // meets an engine reset whose write takes effect one edge after LOCKED
  // rises, so the register file sees two changes on consecutive edges.
  task automatic test_lock_change();
    longint first_edge;
    longint second_edge;
    longint third_edge;
    longint clear_edge;
    longint latency;
    longint cycles;
    real    half_frame;
    int     falls;
    start_tracking(CTRL_TRACK_ENABLE, 32'h0);
    write_row(1, 64'h0);
    write_row(2, 64'h0);

    // Identification, and bits 31:8 of both registers
    write_register(REG_IRQ_ENABLE, LOCK_CHANGE);
    expect_register(REG_IRQ_ENABLE, LOCK_CHANGE, '1, "IRQ_ENABLE[7] written 1 reads 1 (release 1.1 reads 0)");
    write_register(REG_IRQ_ENABLE, '1);
    expect_register(REG_IRQ_ENABLE, 32'hFF, '1, "IRQ_ENABLE written with all ones");
    write_register(REG_IRQ_ENABLE, LOCK_CHANGE);
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS before lock");
    expect_register(REG_STATUS, 32'h0, LOCKED_BIT, "not locked before the first schedule");
    check(irq === 1'b0 && irq_rises == 0, "irq high before lock");

    // Lock gained
    wait_rise(mark_rise(2) + SCHEDULE_RISES + 1500);
    expect_register(REG_STATUS, LOCKED_BIT, LOCKED_BIT, "locked on one cell");
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE, '1, "LOCK_CHANGE after lock gained");
    check(irq_rises == 1 && irq === 1'b1, $sformatf("irq rose %0d times at lock gained, expected once", irq_rises));
    first_edge = irq_rise_edge - 1;

    // irq follows IRQ_ENABLE[7]
    write_register(REG_IRQ_ENABLE, 32'h7F);
    check(irq === 1'b0, "irq high with LOCK_CHANGE set and IRQ_ENABLE[7] = 0");
    write_register(REG_IRQ_ENABLE, LOCK_CHANGE);
    check(irq === 1'b1, "irq low with LOCK_CHANGE set and enabled");

    // Writes of 0 leave the bit, a clear of bit 7 leaves bit 6
    refuse_bist();
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE | (32'h1 << IRQ_BIST_REFUSED), '1, "BIST_REFUSED beside LOCK_CHANGE");
    write_register(REG_IRQ_STATUS, ~LOCK_CHANGE);
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE, '1, "IRQ_STATUS written with 0 in bit 7 and ones elsewhere");
    check(irq === 1'b1, "irq low after 0 was written to LOCK_CHANGE");
    write_register(REG_IRQ_STATUS, 32'h0);
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE, '1, "IRQ_STATUS written with 0");
    refuse_bist();

    // This clear also gives the edges from the last data clock to the write
    falls = irq_falls;
    clear_edge = core_edge($realtime + 10000.0);
    placed_write(REG_IRQ_STATUS, LOCK_CHANGE, clock_ahead_of(clear_edge));
    check(irq === 1'b0 && irq_falls == falls + 1, "irq still high after LOCK_CHANGE was cleared");
    latency = irq_fall_edge - 1 - clear_edge;
    $display("a write takes effect %0d core_clk edges after its last data clock", latency);
    check(latency >= 0 && latency <= 40, $sformatf("write latency of %0d core_clk edges", latency));
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, '1, "IRQ_STATUS after 1 was written to bit 7 alone");
    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED);
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS after both clears");

    // Lock lost: the cell taken out before the schedule of half-frame 1
    half_frame = real'(HALF_FRAME_RISES) * RX_PERIOD / CORE_PERIOD;
    cycles = longint'($floor(half_frame));
    check(half_frame - real'(cycles) > 0.5, "the order of the clears needs more than half a cycle over whole cycles");
    wait_rise(mark_rise(2) + 12000);
    write_row(0, 64'h0);
    clear_at_event(first_edge + cycles + 1, latency, mark_rise(3) + SCHEDULE_RISES + 1500, 1'b0,
                   "lock lost with a clear aimed at the event", second_edge);
    if (irq === 1'b1) begin
      write_register(REG_IRQ_STATUS, LOCK_CHANGE);
      check(irq === 1'b0, "irq still high after LOCK_CHANGE was cleared");
    end
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS before the cell is put back");

    // Lock gained again, with a clear only where the clear above missed:
    // the cell put back before the schedule of half-frame 2
    wait_rise(mark_rise(3) + 12000);
    write_row(0, host_row(0, 832));
    third_edge = -1;
    if (lock_clears_met == 0 && second_edge >= 0)
      clear_at_event(second_edge + cycles + 1, latency,
                     mark_rise(4) + SCHEDULE_RISES + 1500, 1'b1, "lock gained with a clear aimed at the event",
                     third_edge);
    check(lock_clears_met == 1, "no clear met the cycle of its event");

    // Lock gained and dropped on the next edge. After the clear that met,
    // either count can follow, and the bench's clocks give the earlier one.
    // A gain at the later count would meet the engine reset and raise no
    // event, which fails.
    if (third_edge < 0) begin
      reset_after_gain(second_edge + cycles, latency, mark_rise(4) + SCHEDULE_RISES + 1500);
    end else begin
      write_register(REG_IRQ_STATUS, LOCK_CHANGE);
      check(irq === 1'b0, "irq still high after LOCK_CHANGE was cleared");
      wait_rise(mark_rise(4) + 12000);
      write_row(0, 64'h0);
      wait_rise(mark_rise(5) + SCHEDULE_RISES + 1500);
      expect_register(REG_STATUS, 32'h0, LOCKED_BIT, "lock lost in half-frame 3");
      write_register(REG_IRQ_STATUS, LOCK_CHANGE);
      expect_register(REG_IRQ_STATUS, 32'h0, '1, "IRQ_STATUS before the cell is put back again");
      wait_rise(mark_rise(5) + 12000);
      write_row(0, host_row(0, 832));

      // Two half-frames after a pair 575,041 and then 575,042 apart, the
      // count is 2 * cycles + 1 for certain
      reset_after_gain(third_edge + 2 * cycles + 1, latency, mark_rise(6) + SCHEDULE_RISES + 1500);
    end
  endtask

  // ------------------------------------------------------------------------
  // LOCK_CHANGE across each reset alone, and a pulse of LOCKED
  // ------------------------------------------------------------------------
  // Lock is gained with IRQ_ENABLE[7] = 0 in the schedule of half-frame 0,
  // which also runs a search. While it runs, the host moves the three cells
  // from slots 0 to 2 into slots 5 to 7. The rows are read again after the
  // search, so LOCKED falls at slot 2 and rises at slot 5, and each change
  // is an event. A receive-path reset then leaves the lock, an engine reset
  // drops it, and rst_n clears both bits. The transfers after each reset run
  // back to back from its release.
  localparam logic [31:0] SEARCH_DONE_BIT = 32'h1 << IRQ_SEARCH_DONE;

  task automatic test_lock_reset();
    logic [63:0] tracked [3];
    longint      search_end;
    logic [31:0] cells;
    int          rises;
    start_tracking(CTRL_TRACK_ENABLE, 32'h1 << IRQ_BIST_REFUSED);
    wait_rise(mark_rise(1) + 8000);
    request_search();

    // Lock gained, irq stays low
    wait_rise(mark_rise(2) + SCHEDULE_RISES + 1500);
    expect_register(REG_STATUS, LOCKED_BIT | (32'h1 << STATUS_SEARCH_BUSY), LOCKED_BIT | (32'h1 << STATUS_SEARCH_BUSY),
                    "locked on the workload cells, search running");
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE, '1, "LOCK_CHANGE after lock gained with it disabled");
    check(irq === 1'b0 && irq_rises == 0, "irq rose at lock gained with IRQ_ENABLE[7] = 0");
    write_register(REG_IRQ_STATUS, LOCK_CHANGE);
    expect_register(REG_IRQ_STATUS, 32'h0, '1, "LOCK_CHANGE cleared while locked");

    // Host write to the tracked rows: LOCKED pulses low in the read after the search
    write_register(REG_IRQ_ENABLE, LOCK_CHANGE | (32'h1 << IRQ_BIST_REFUSED));
    for (int row = 0; row < 3; row++)
      read_row(row, tracked[row]);
    for (int row = 0; row < 3; row++) begin
      write_row(row, 64'h0);
      write_row(row + 5, tracked[row]);
    end
    expect_register(REG_STATUS, LOCKED_BIT | (32'h1 << STATUS_SEARCH_BUSY), LOCKED_BIT | (32'h1 << STATUS_SEARCH_BUSY),
                    "cells moved while the search runs");
    check(irq === 1'b0 && irq_rises == 0, "irq rose before the rows were read again");
    search_end = mark_rise(2) + SCHEDULE_RISES + longint'(real'(SEARCH_WORK / lanes) * CORE_PERIOD / RX_PERIOD);
    wait_rise(search_end + 1500);
    expect_register(REG_STATUS, LOCKED_BIT, LOCKED_BIT | (32'h1 << STATUS_SEARCH_BUSY),
                    "locked after the pulse, search done");
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE | SEARCH_DONE_BIT, '1, "LOCK_CHANGE after a pulse of LOCKED");
    check(irq === 1'b1 && irq_rises == 1 && irq_falls == 0,
          $sformatf("irq rose %0d and fell %0d times at a pulse of LOCKED, expected one rise", irq_rises, irq_falls));
    for (int row = 0; row < 3; row++)
      check(tracked[row][16], $sformatf("row %0d held no tracked cell before the move", row));
    read_register(REG_CELLS, cells);
    check(cells[3:0] >= 4'd3, $sformatf("CELLS reads 0x%08h after the cells moved, expected 3 tracked or more", cells));
    write_register(REG_IRQ_STATUS, LOCK_CHANGE | SEARCH_DONE_BIT);
    check(irq === 1'b0, "irq still high after LOCK_CHANGE was cleared");
    rises = irq_rises;

    // Receive-path reset alone
    write_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_RX_RESET);
    u_spi.back_to_back = 1'b1;
    expect_register(REG_STATUS, LOCKED_BIT | 32'h2, LOCKED_BIT | 32'h3, "locked with the receive path in reset");
    expect_register(REG_IRQ_STATUS, 32'h0, DROP_MASK, "IRQ_STATUS in receive-path reset");
    expect_register(REG_IRQ_ENABLE, LOCK_CHANGE | (32'h1 << IRQ_BIST_REFUSED), '1, "IRQ_ENABLE in receive-path reset");
    write_register(REG_CTRL, CTRL_TRACK_ENABLE);
    expect_register(REG_IRQ_STATUS, 32'h0, DROP_MASK, "first transfer after the receive-path reset");
    write_register(REG_IRQ_ENABLE, LOCK_CHANGE | (32'h1 << IRQ_BIST_REFUSED));
    expect_register(REG_IRQ_ENABLE, LOCK_CHANGE | (32'h1 << IRQ_BIST_REFUSED), '1,
                    "IRQ_ENABLE written after the receive-path reset");
    u_spi.back_to_back = 1'b0;
    expect_register(REG_STATUS, LOCKED_BIT, LOCKED_BIT | 32'h3, "locked after the receive-path reset");
    check(irq === 1'b0 && irq_rises == rises, "irq rose in a receive-path reset while locked");

    // Engine reset alone, while locked
    write_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_ENGINE_RESET);
    u_spi.back_to_back = 1'b1;
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE, DROP_MASK, "engine reset while locked");
    expect_register(REG_IRQ_ENABLE, LOCK_CHANGE | (32'h1 << IRQ_BIST_REFUSED), '1, "IRQ_ENABLE in engine reset");
    expect_register(REG_STATUS, 32'h3, LOCKED_BIT | 32'h3, "lock dropped by engine reset");
    write_register(REG_CTRL, CTRL_TRACK_ENABLE);
    expect_register(REG_IRQ_STATUS, LOCK_CHANGE, DROP_MASK, "first transfer after the engine reset");
    write_register(REG_IRQ_ENABLE, LOCK_CHANGE);
    expect_register(REG_IRQ_ENABLE, LOCK_CHANGE, '1, "IRQ_ENABLE written after the engine reset");
    u_spi.back_to_back = 1'b0;
    expect_register(REG_STATUS, 32'h0, LOCKED_BIT | 32'h3, "not locked after the engine release");
    check(irq === 1'b1 && irq_rises == rises + 1,
          $sformatf("irq rose %0d times at the engine reset, expected once", irq_rises - rises));

    // rst_n in the middle of a write, with LOCK_CHANGE set and enabled
    fork
      u_spi.write(REG_THRESHOLD, 32'h4321);
      begin
        #(3000.0);
        #(core_rise_after($realtime) + 1.0 - $realtime);
        check(irq === 1'b1, "irq low before rst_n fell");
        rst_n = 1'b0;
        u_rx.relearn();
        #(2.0);
        check(irq === 1'b0, "irq still high 2 ns after rst_n fell");
      end
    join
    #(300.0);
    rst_n = 1'b1;
    #(20.0);
    u_spi.back_to_back = 1'b1;
    expect_register(REG_IRQ_STATUS, 32'h0, DROP_MASK, "first transfer after rst_n");
    expect_register(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after rst_n");
    write_register(REG_IRQ_ENABLE, LOCK_CHANGE);
    expect_register(REG_IRQ_ENABLE, LOCK_CHANGE, '1, "IRQ_ENABLE written after rst_n");
    u_spi.back_to_back = 1'b0;
    expect_register(REG_STATUS, 32'h3, LOCKED_BIT | 32'h3, "both soft resets held after rst_n");
    wait_aligned();

    // No event at the releases, since LOCKED stays 0
    rises = irq_rises;
    release_engine(32'h0);
    expect_register(REG_IRQ_STATUS, 32'h0, DROP_MASK, "IRQ_STATUS after the engine release that follows rst_n");
    check(irq === 1'b0 && irq_rises == rises, "irq rose at the engine release after rst_n");
  endtask
