// ==========================================================================
// polcalock_tb.sv  Self-checking chip testbench of Polcalock-NLS
// ==========================================================================

`timescale 1ns/1ps

module polcalock_tb;

  import polcalock_tb_pkg::*;

  // ------------------------------------------------------------------------
  // Pads
  // ------------------------------------------------------------------------
  logic        rx_clk = 1'b0;
  logic        rx_frame;
  logic [7:0]  rx_data;
  logic [13:0] dac_data;
  logic        dac_load;
  logic        frame_pulse;
  logic        pps;
  logic        core_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        spi_sclk;
  logic        spi_cs_n;
  logic        spi_mosi;
  logic        spi_miso;
  logic        irq;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [3:0]  scan_in = 4'h0;
  logic [3:0]  scan_out;

  polcalock_chip dut (
    .rx_clk      (rx_clk),
    .rx_frame    (rx_frame),
    .rx_data     (rx_data),
    .dac_data    (dac_data),
    .dac_load    (dac_load),
    .frame_pulse (frame_pulse),
    .pps         (pps),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  spi_host u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  rx_source u_rx (
    .rx_clk      (rx_clk),
    .rst_n       (rst_n),
    .frame_pulse (frame_pulse),
    .rx_frame    (rx_frame),
    .rx_data     (rx_data)
  );

  output_monitor u_monitor (
    .rx_clk      (rx_clk),
    .rst_n       (rst_n),
    .frame_pulse (frame_pulse),
    .pps         (pps),
    .dac_data    (dac_data),
    .dac_load    (dac_load)
  );

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  // Half periods are constants, so that the simulator can schedule
  // without zero delays. The core clock alternates 4.347 and 4.348 ns.
  localparam real CORE_PERIOD = 8.695;

  // core_clk rises at 5.647 ns + k * 8.695 ns
  localparam real CORE_FIRST_RISE = 5.647;

  function automatic realtime core_rise_after(input realtime now);
    return CORE_FIRST_RISE + $ceil((now - CORE_FIRST_RISE) / CORE_PERIOD) * CORE_PERIOD;
  endfunction

  initial begin
    #(1.3);
    forever begin
      #(4.347) core_clk = ~core_clk;
      #(4.348) core_clk = ~core_clk;
    end
  end

  initial begin
    #(5.1);
    forever #(16.276) rx_clk = ~rx_clk;
  end

  // ------------------------------------------------------------------------
  // Run settings
  // ------------------------------------------------------------------------
  string  test_name = "workload";
  string  case_name = "workload";
  int     seed = 1;
  int     lanes = 0;
  bit     reset_done = 1'b0;

  // KALMAN as last written, for the bench's own filter arithmetic
  logic [31:0] kalman_setting = KALMAN_RESET;

  // Expected results of the case, with one spare bit that flags a missing line
  logic [32:0] expected_capture [CAPTURE_SAMPLES];
  logic [12:0] expected_gain [8];
  logic [32:0] expected_trace [512];
  logic [32:0] trace_mask [512];
  logic [64:0] expected_cells [64];
  logic [64:0] cells_mask [64];
  logic [32:0] expected_kalman [8];

  // ------------------------------------------------------------------------
  // Pins that never move in function mode
  // ------------------------------------------------------------------------
  always @(scan_out)
    if (reset_done && scan_out !== 4'h0)
      fail($sformatf("scan_out is %b while scan_en is 0", scan_out));

  // ========================================================================
  // Case files
  // ========================================================================
  function automatic string case_path(input string file);
    return {"tests/cases/", case_name, "/", file};
  endfunction

  task automatic load_case();
    u_rx.load(case_path("stimulus.hex"));

    foreach (expected_capture[n]) expected_capture[n] = {1'b1, 32'h0};
    foreach (expected_gain[n])    expected_gain[n] = {1'b1, 12'h0};
    foreach (expected_trace[n])   expected_trace[n] = {1'b1, 32'h0};
    foreach (trace_mask[n])       trace_mask[n] = {1'b1, 32'h0};
    foreach (expected_cells[n])   expected_cells[n] = {1'b1, 64'h0};
    foreach (cells_mask[n])       cells_mask[n] = {1'b1, 64'h0};
    foreach (expected_kalman[n])  expected_kalman[n] = {1'b1, 32'h0};

    $readmemh(case_path("expected_capture.hex"), expected_capture);
    $readmemh(case_path("expected_gain.hex"), expected_gain);
    $readmemh(case_path("expected_trace.hex"), expected_trace);
    $readmemh(case_path("expected_trace_mask.hex"), trace_mask);
    $readmemh(case_path("expected_cells.hex"), expected_cells);
    $readmemh(case_path("expected_cells_mask.hex"), cells_mask);
    $readmemh(case_path("expected_kalman.hex"), expected_kalman);

    foreach (expected_capture[n])
      if (expected_capture[n][32]) begin fail("expected_capture.hex is short"); break; end
    foreach (expected_gain[n])
      if (expected_gain[n][12]) begin fail("expected_gain.hex is short"); break; end
    foreach (expected_trace[n])
      if (expected_trace[n][32] || trace_mask[n][32]) begin fail("expected_trace files are short"); break; end
    foreach (expected_cells[n])
      if (expected_cells[n][64] || cells_mask[n][64]) begin fail("expected_cells files are short"); break; end
    foreach (expected_kalman[n])
      if (expected_kalman[n][32]) begin fail("expected_kalman.hex is short"); break; end
  endtask

  // Row 0 to 15 of record k, the cell state after the schedule of half-frame k
  function automatic logic [63:0] cell_row(input int record, input int row);
    return expected_cells[16 * record + row][63:0];
  endfunction

  function automatic logic [63:0] cell_row_mask(input int record, input int row);
    return cells_mask[16 * record + row][63:0];
  endfunction

  // ========================================================================
  // Register access
  // ========================================================================
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [7:0] status;
    u_spi.read(address, data, status);
    if (status !== SPI_OK)
      fail($sformatf("read 0x%04h returned status 0x%02h, not OK", address, status));
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s: 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                    what, address, data, expected, mask));
  endtask

  task automatic expect_status(input logic [15:0] address, input logic [7:0] expected, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    u_spi.read(address, data, status);
    check(status == expected,
          $sformatf("%s: read 0x%04h returned status 0x%02h, expected 0x%02h",
                    what, address, status, expected));
  endtask

  task automatic write_register(input logic [15:0] address, input logic [31:0] data);
    u_spi.write(address, data);
  endtask

  task automatic write_row(input int row, input logic [63:0] value);
    write_register(STATE_WINDOW + 16'(2 * row), value[31:0]);
    write_register(STATE_WINDOW + 16'(2 * row + 1), value[63:32]);
  endtask

  task automatic read_row(input int row, output logic [63:0] value);
    logic [31:0] low;
    logic [31:0] high;
    read_register(STATE_WINDOW + 16'(2 * row), low);
    read_register(STATE_WINDOW + 16'(2 * row + 1), high);
    value = {high, low};
  endtask

  task automatic expect_row(input int row, input logic [63:0] expected, input logic [63:0] mask,
                            input string what);
    logic [63:0] value;
    read_row(row, value);
    check((value & mask) == (expected & mask),
          $sformatf("%s: cell-state row %0d reads 0x%016h, expected 0x%016h under mask 0x%016h",
                    what, row, value, expected, mask));
  endtask

  // Polls one STATUS bit, each poll being one 7.3 us read
  task automatic wait_status(input int field, input bit value, input int polls, input string what);
    logic [31:0] data;
    for (int n = 0; n < polls; n++) begin
      read_register(REG_STATUS, data);
      if (data[field] == value)
        return;
    end
    fail($sformatf("%s: STATUS[%0d] not %0d after %0d polls", what, field, value, polls));
  endtask

  // Tracked-cell row as the host writes it
  function automatic logic [63:0] host_row(input int root, input int offset);
    return 64'(offset) | (64'(root) << 14) | (64'h1 << 16);
  endfunction

  // ========================================================================
  // Time base
  // ========================================================================
  // Rises are counted by the transceiver model. Mark k is the half-frame
  // boundary k of the output timer, k = 0 being the first after rst_n.
  function automatic longint mark_rise(input int k);
    return u_rx.mark_rise + longint'(k) * HALF_FRAME_RISES;
  endfunction

  task automatic wait_rise(input longint rise);
    while (u_rx.rise_count < rise)
      @(posedge rx_clk);
  endtask

  // core_clk cycles as rx_clk rises, rounded up
  localparam real RX_CLOCK_PERIOD = 32.552;

  function automatic longint cycle_rises(input longint cycles);
    return longint'($ceil(real'(cycles) * CORE_PERIOD / RX_CLOCK_PERIOD));
  endfunction

  // A write takes effect on its last data bit, 5.55 us after chip select
  localparam longint WRITE_RISES = 171;

  task automatic write_at(input longint rise, input logic [15:0] address, input logic [31:0] data);
    if (u_rx.rise_count > rise - WRITE_RISES)
      fail($sformatf("write of 0x%04h could not be timed for rise %0d", address, rise));
    wait_rise(rise - WRITE_RISES);
    write_register(address, data);
  endtask

  // ========================================================================
  // Bring-up
  // ========================================================================
  // The first transfer starts 20 ns after rst_n rises.
  task automatic power_on();
    rst_n = 1'b0;
    u_rx.relearn();
    #(500.0);
    rst_n = 1'b1;
    reset_done = 1'b1;
    #(20.0);
    expect_register(REG_ID, ID_VALUE, '1, "first transfer after rst_n");
    wait_aligned();
  endtask

  task automatic wait_aligned();
    for (int n = 0; n < 64 && u_rx.learning; n++)
      @(posedge rx_clk);
    if (u_rx.learning) begin
      fail("no frame_pulse after reset release, the stimulus cannot be aligned");
      finish_run();
    end
  endtask

  task automatic read_lanes();
    logic [31:0] data;
    read_register(REG_CONFIG, data);
    lanes = int'(data[7:0]);
    check(data[15:8] == 8'd10, $sformatf("CONFIG reports %0d macros, not 10", data[15:8]));
    check(lanes inside {12, 15, 16, 20, 24}, $sformatf("CONFIG reports %0d lanes", lanes));
    if (!(lanes inside {12, 15, 16, 20, 24}))
      lanes = 16;
  endtask

  // Soft resets released, then the engine's clear of rows 0 to 17
  task automatic release_engine(input logic [31:0] control);
    write_register(REG_CTRL, control);
    wait_status(STATUS_STATE_READY, 1'b1, 20, "cell state cleared after engine release");
    expect_register(REG_STATUS, 32'h0, 32'h3, "both soft resets released");
  endtask

  task automatic load_host_rows();
    if (case_name == "workload") begin
      write_row(0, host_row(0, 832));
      write_row(1, host_row(1, 3000));
      write_row(2, host_row(2, 7000));
    end
  endtask

  // ========================================================================
  // Reset values
  // ========================================================================
  task automatic check_reset_values(input string what);
    expect_register(REG_ID, ID_VALUE, '1, what);
    expect_register(REG_CTRL, CTRL_RESET_VALUE, '1, what);
    expect_register(REG_STATUS, 32'h3, 32'h1FF, what);
    expect_register(REG_IRQ_ENABLE, 32'h0, '1, what);
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1, what);
    expect_register(REG_DAC_WORD, DAC_MID_SCALE, '1, what);
    expect_register(REG_DAC_MANUAL, DAC_MID_SCALE, '1, what);
    expect_register(REG_TARGET_OFFSET, TARGET_RESET, '1, what);
    expect_register(REG_KALMAN, KALMAN_RESET, '1, what);
    expect_register(REG_AGC_CTRL, 32'h0, '1, what);
    expect_register(REG_SPI_DROPS, 32'h0, '1, what);
    expect_register(REG_BIST_CTRL, 32'h0, '1, what);
    expect_register(REG_BIST_STATUS, 32'h0, '1, what);
    expect_register(REG_BIST_CYCLES, 32'h0, '1, what);
    read_lanes();

    // Samples may arrive and be dropped while the receive path is held
    expect_register(REG_IRQ_STATUS, 32'h0, ~(32'h1 << IRQ_SAMPLE_DROP), what);
    check(irq === 1'b0, {what, ": irq high with every interrupt disabled"});

    // Engine-owned registers and both windows answer RESET
    expect_status(REG_SEARCH_CYCLES, SPI_RESET, what);
    expect_status(REG_SEARCH_COUNT, SPI_RESET, what);
    expect_status(REG_CELLS, SPI_RESET, what);
    expect_status(REG_AGC_GAIN, SPI_RESET, what);
    expect_status(REG_HALF_FRAMES, SPI_RESET, what);
    expect_status(REG_BROKEN_FRAMES, SPI_RESET, what);
    expect_status(REG_PHASE, SPI_RESET, what);
    expect_status(REG_FREQUENCY, SPI_RESET, what);
    expect_status(TRACE_WINDOW + 16'd5, SPI_RESET, what);
    expect_status(STATE_WINDOW + 16'd41, SPI_RESET, what);
    expect_status(16'h0017, SPI_UNMAPPED, what);
  endtask

  // ========================================================================
  // Run control
  // ========================================================================
  `include "engine_unreset.svh"

  task automatic finish_run();
    check_engine_scramble();
    $display("checks: %0d, failed: %0d, at %0.1f us", check_count, error_count, $realtime / 1000.0);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s", first_error);
    $finish;
  endtask

  initial begin
    real period;
    $timeformat(-9, 0, " ns", 0);

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if ($value$plusargs("period_ns=%f", period))
      check(period > 0.99 * CORE_PERIOD && period < 1.01 * CORE_PERIOD,
            $sformatf("+period_ns=%0.3f, but the bench runs core_clk at %0.3f ns", period, CORE_PERIOD));
    if (test_name inside {"boundary", "noise"})
      case_name = test_name;
    $display("test %s, case %s, seed %0d", test_name, case_name, seed);
    load_case();

    run_test();
    finish_run();
  end

  // Run lengths in us, the runs' own end times with about 2% added
  localparam longint WORKLOAD_LIMIT_US        = 20800;
  localparam longint BOUNDARY_LIMIT_US        = 15800;
  localparam longint RESET_RX_LIMIT_US        = 15900;
  localparam longint RESET_ENGINE_LIMIT_US    = 20600;
  localparam longint NOISE_LIMIT_US           = 18900;
  localparam longint BIST_LIMIT_US            = 450;
  localparam longint BIST_DIAG_LIMIT_US       = 1000;
  localparam longint RESET_CHIP_LIMIT_US      = 800;
  localparam longint SPI_ABORT_LIMIT_US       = 1900;
  localparam longint SPI_RELEASE_LIMIT_US     = 100;
  localparam longint ZERO_CANDIDATES_LIMIT_US = 20600;
  localparam longint SEARCH_COUNT_LIMIT_US    = 174000;

  // Simulated-time limit of each run, just above its normal length. Every
  // wait for an event of the design has a deadline of its own as well.
  initial begin
    longint limit_us;
    #(1.0);
    case (test_name)
      "workload":        limit_us = WORKLOAD_LIMIT_US;
      "boundary":        limit_us = BOUNDARY_LIMIT_US;
      "reset_rx":        limit_us = RESET_RX_LIMIT_US;
      "reset_engine":    limit_us = RESET_ENGINE_LIMIT_US;
      "noise":           limit_us = NOISE_LIMIT_US;
      "bist":            limit_us = BIST_LIMIT_US;
      "bist_diag":       limit_us = BIST_DIAG_LIMIT_US;
      "reset_chip":      limit_us = RESET_CHIP_LIMIT_US + SPI_RELEASE_LIMIT_US;
      "spi_abort":       limit_us = SPI_ABORT_LIMIT_US;
      "spi_release":     limit_us = SPI_RELEASE_LIMIT_US;
      "zero_candidates": limit_us = ZERO_CANDIDATES_LIMIT_US;
      "search_count":    limit_us = SEARCH_COUNT_LIMIT_US;
      default:           limit_us = (release_limit(test_name) > 0) ? 1000 * release_limit(test_name) : 2000;
    endcase
    #(1000.0 * real'(limit_us));
    fail($sformatf("watchdog: %s still running after %0d us", test_name, limit_us));
    finish_run();
  end

  task automatic run_test();
    case (test_name)
      "workload":        test_workload();
      "boundary":        test_boundary();
      "bist":            test_bist();
      "bist_diag":       test_bist_diag();
      "reset_chip": begin
        test_reset_chip();
        test_spi_release();
      end
      "reset_rx":        test_reset_rx();
      "reset_engine":    test_reset_engine();
      "spi_abort":       test_spi_abort();
      "spi_release":     test_spi_release();
      "noise":           test_noise();
      "zero_candidates": test_zero_candidates();
      "search_count":    test_search_count();
      default: begin
        bit known;
        run_release_test(test_name, known);
        if (!known)
          fail($sformatf("unknown test %s", test_name));
      end
    endcase
  endtask

  // ========================================================================
  // Tests
  // ========================================================================

  // ------------------------------------------------------------------------
  // Memory BIST over all ten macros
  // ------------------------------------------------------------------------
  task automatic run_bist(input logic [31:0] options, output logic [31:0] result, output int cycles);
    logic [31:0] data;
    bit          busy_seen;
    realtime     deadline;
    write_register(REG_BIST_CTRL, BIST_ENABLE | options);
    write_register(REG_BIST_CTRL, BIST_ENABLE | options | BIST_START);
    deadline = $realtime + real'(BIST_CYCLE_BOUND) * CORE_PERIOD;
    busy_seen = 1'b0;
    result = '0;
    do begin
      read_register(REG_BIST_STATUS, data);
      if (data[16])
        busy_seen = 1'b1;
    end while (!data[17] && $realtime < deadline);
    check(data[17] == 1'b1, "BIST_STATUS.DONE within 8,000 cycles of the start");
    check(data[16] == 1'b0, "BIST_STATUS.BUSY clear once done");
    check(busy_seen, "BIST_STATUS.BUSY seen while the test ran");
    result = data;
    expect_register(REG_BIST_CTRL, BIST_ENABLE | options, 32'hF7, "BIST_CTRL.START reads 0");
    read_register(REG_BIST_CYCLES, data);
    cycles = int'(data[15:0]);
    check(cycles >= 5120 && cycles <= BIST_CYCLE_BOUND,
          $sformatf("BIST_CYCLES %0d outside 5,120 to 8,000", cycles));
  endtask

  function automatic string macro_name(input int macro);
    if (macro < 8)
      return $sformatf("history_bank_%0d RM_IHPSG13_1P_512x64_c2_bm_bist", macro);
    if (macro == 8)
      return "cell_state RM_IHPSG13_1P_256x64_c2_bm_bist";
    return "peak_trace RM_IHPSG13_1P_512x32_c2_bm_bist";
  endfunction

  // One line per macro as BIST_STATUS reports it, and BIST_CYCLES
  function automatic void report_bist(input string run, input logic [31:0] result, input logic [9:0] expected,
                                      input int cycles);
    for (int macro = 0; macro < MACROS; macro++)
      $display("%s macro %0d %s %s expected %s", run, macro, macro_name(macro), result[macro] ? "FAIL" : "PASS",
               expected[macro] ? "FAIL" : "PASS");
    $display("%s cycles %0d bound %0d %s", run, cycles, BIST_CYCLE_BOUND,
             (cycles <= BIST_CYCLE_BOUND) ? "within" : "over");
  endfunction

  task automatic test_bist();
    logic [31:0] result;
    logic [31:0] cells;
    int          cycles;
    power_on();
    read_lanes();
    write_register(REG_IRQ_ENABLE, (32'h1 << IRQ_BIST_DONE) | (32'h1 << IRQ_BIST_REFUSED));
    release_engine(32'h0);
    write_row(5, 64'h0123_4567_89AB_CDEF);
    write_row(20, 64'hFEDC_BA98_7654_3210);
    expect_row(5, 64'h0123_4567_89AB_CDEF, '1, "host row before BIST");
    read_register(REG_CELLS, cells);

    // Windows belong to BIST once it is enabled
    write_register(REG_BIST_CTRL, BIST_ENABLE);
    expect_status(STATE_WINDOW + 16'd10, SPI_BIST, "cell-state window with BIST enabled");
    expect_status(TRACE_WINDOW + 16'd3, SPI_BIST, "trace window with BIST enabled");
    write_register(STATE_WINDOW + 16'd40, 32'h1111_2222);
    expect_register(REG_SPI_DROPS, 32'd1, 32'hFFFF, "window write while BIST owns it");

    // Start refused while the engine runs
    write_register(REG_BIST_CTRL, BIST_ENABLE | BIST_START);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED,
                    (32'h1 << IRQ_BIST_REFUSED) | (32'h1 << IRQ_BIST_DONE), "BIST start with the engine running");
    expect_register(REG_BIST_STATUS, 32'h0, 32'h3_0000, "refused BIST stays idle");
    check(irq === 1'b1, "irq low with BIST_REFUSED enabled and set");
    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_BIST_REFUSED, "BIST_REFUSED cleared by writing 1");
    check(irq === 1'b0, "irq high after BIST_REFUSED was cleared");

    // The refused start leaves the tracked row and CELLS alone. No schedule
    // runs here, so CELLS counts the rows as the engine cleared them.
    write_register(REG_BIST_CTRL, 32'h0);
    expect_row(5, 64'h0123_4567_89AB_CDEF, '1, "tracked row after a refused BIST start");
    expect_register(REG_CELLS, cells, 32'hF0F, "CELLS after a refused BIST start");

    // March C- with the engine held
    write_register(REG_CTRL, CTRL_ENGINE_RESET);
    run_bist(32'h0, result, cycles);
    report_bist("BIST", result, 10'h0, cycles);
    $display("FIGURE bist_cycles %0d", cycles);
    check(result[9:0] == 10'h0, $sformatf("BIST reports failing macros %b", result[9:0]));
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_DONE, 32'h1 << IRQ_BIST_DONE, "IRQ.BIST_DONE after BIST");
    expect_register(REG_STATUS, 32'h20, 32'hB0, "STATUS after BIST");
    check(irq === 1'b1, "irq low with BIST_DONE enabled and set");

    // Engine clears rows 0 to 17 again, the host rows keep the background
    write_register(REG_BIST_CTRL, 32'h0);
    release_engine(32'h0);
    expect_row(0, 64'h0, '1, "row 0 after BIST and engine release");
    expect_row(5, 64'h0, '1, "row 5 after BIST and engine release");
    expect_row(17, 64'h0, '1, "row 17 after BIST and engine release");
    expect_row(20, 64'h5555_5555_5555_5555, '1, "host row after March C- (background 0)");
  endtask

  // ------------------------------------------------------------------------
  // BIST diagnostic option on one macro, or on each in turn
  // ------------------------------------------------------------------------
  // +macro=N picks the macro, +macro=all runs all ten from their own rst_n,
  // and without it the seed picks one.
  task automatic test_bist_diag();
    string macro_setting;
    int    macro;
    if (!$value$plusargs("macro=%s", macro_setting))
      diagnose_macro(seed % MACROS);
    else if (macro_setting == "all")
      for (macro = 0; macro < MACROS; macro++)
        diagnose_macro(macro);
    else begin
      macro = macro_setting.atoi();
      if (macro_setting != $sformatf("%0d", macro) || macro >= MACROS)
        fail($sformatf("+macro=%s names no macro 0 to 9", macro_setting));
      else
        diagnose_macro(macro);
    end
  endtask

  task automatic diagnose_macro(input int macro);
    logic [31:0] result;
    int          cycles;
    power_on();
    read_lanes();
    run_bist(BIST_DIAG | (32'(macro) << 4), result, cycles);
    report_bist($sformatf("BIST diag %0d", macro), result, 10'(1 << macro), cycles);
    check(result[9:0] == 10'(1 << macro),
          $sformatf("BIST with DIAG on macro %0d reports failing macros %b", macro, result[9:0]));
  endtask

  // ------------------------------------------------------------------------
  // rst_n alone in mid-traffic
  // ------------------------------------------------------------------------
  task automatic test_reset_chip();
    logic [71:0] received;
    logic [31:0] data;
    longint      release_rise;
    power_on();

    // Register reads back to back from the first transfer on
    u_spi.back_to_back = 1'b1;
    check_reset_values("back-to-back reads after rst_n");
    u_spi.back_to_back = 1'b0;

    // Traffic before the reset
    release_engine(32'h0);
    u_rx.start_stream();
    write_row(3, 64'h1357_9BDF_2468_ACE0);
    write_row(17, 64'h0F0F_F0F0_1234_5678);
    write_row(20, 64'hC3C3_3C3C_A5A5_5A5A);
    write_register(REG_THRESHOLD, 32'h1234);
    write_register(REG_TARGET_OFFSET, 32'd100);
    write_register(REG_KALMAN, 32'h0103_0507);
    write_register(REG_AGC_CTRL, 32'h1);
    write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_SAMPLE_DROP);
    write_register(REG_DAC_MANUAL, 32'd5000);
    #(2000.0);
    check(dac_data == 14'd5000, $sformatf("dac_data %0d after DAC_MANUAL 5000", dac_data));
    check(u_monitor.dac_loads == 1, $sformatf("%0d dac_load pulses for one DAC_MANUAL write", u_monitor.dac_loads));
    expect_register(REG_DAC_WORD, 32'd5000, '1, "DAC_WORD after DAC_MANUAL");

    // Receive-path reset fills SAMPLE_DROPS before rst_n clears it
    write_register(REG_CTRL, CTRL_RX_RESET);
    #(60000.0);
    write_register(REG_CTRL, 32'h0);
    read_register(REG_SAMPLE_DROPS, data);
    check(data[15:0] > 16'd1800, $sformatf("SAMPLE_DROPS %0d after a 66 us receive-path reset", data[15:0]));
    check(irq === 1'b1, "irq low with SAMPLE_DROP enabled and set");

    // rst_n in the middle of a write, then a transfer while it is low. The
    // core reset asserts asynchronously, so irq falls before the next
    // core_clk edge.
    fork
      u_spi.write(REG_THRESHOLD, 32'h4321);
      begin
        #(3000.0);
        #(core_rise_after($realtime) + 1.0 - $realtime);
        check(irq === 1'b1, "irq low before rst_n fell");
        rst_n = 1'b0;
        u_rx.relearn();
        #(2.0);
        check(irq === 1'b0, "irq still high 2 ns after rst_n fell, before any core_clk edge");
      end
    join
    u_spi.transfer({COMMAND_READ, REG_ID, 48'h0}, 72, received);
    check(received === '0, "spi_miso moved in a transfer while rst_n was low");
    #(300.0);
    rst_n = 1'b1;
    release_rise = u_rx.rise_count;
    #(20.0);

    // First transfer and back-to-back reads after the reset
    u_spi.back_to_back = 1'b1;
    expect_register(REG_ID, ID_VALUE, '1, "first transfer after rst_n in mid-traffic");
    read_register(REG_SAMPLE_DROPS, data);
    check(longint'(data[15:0]) <= u_rx.rise_count - release_rise + 4,
          $sformatf("SAMPLE_DROPS %0d not cleared by rst_n", data[15:0]));
    check_reset_values("after rst_n in mid-traffic");
    check(dac_data == 14'd8192, $sformatf("dac_data %0d after rst_n, not 8192", dac_data));
    check(u_monitor.frames >= 1, "no frame_pulse after rst_n");
    wait_aligned();

    // First transfers after the engine leaves reset read a window
    write_register(REG_CTRL, 32'h0);
    expect_row(20, 64'hC3C3_3C3C_A5A5_5A5A, '1, "host row in the first transfers after engine release");
    expect_register(REG_ID, ID_VALUE, '1, "register read back to back with a window read");
    u_spi.back_to_back = 1'b0;
    wait_status(STATUS_STATE_READY, 1'b1, 20, "cell state cleared after rst_n");
    expect_row(3, 64'h0, '1, "row 3 after rst_n");
    expect_row(17, 64'h0, '1, "row 17 after rst_n");
    expect_register(REG_HALF_FRAMES, 32'h0, '1, "HALF_FRAMES after rst_n");
    check(dac_data == 14'd8192, $sformatf("dac_data %0d after rst_n and engine release, not 8192", dac_data));
    first_write_after_rst_n();
  endtask

  // ------------------------------------------------------------------------
  // spi_cs_n raised in mid-transfer, and other frames that do nothing
  // ------------------------------------------------------------------------
  task automatic test_spi_abort();
    int          cut_clocks [8] = '{55, 48, 40, 25, 24, 9, 8, 1};
    logic [7:0]  ignored_commands [6] = '{8'h00, 8'h01, 8'h04, 8'h82, 8'h12, 8'hFF};
    logic [71:0] received;
    power_on();
    read_lanes();
    release_engine(32'h0);
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1, "THRESHOLD before the cut writes");

    // Cut writes change nothing, the next transfer works
    foreach (cut_clocks[n]) begin
      int clocks;
      clocks = cut_clocks[n];
      u_spi.transfer({COMMAND_WRITE, REG_THRESHOLD, 32'h0000_0321, 16'h0}, clocks, received);
      expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1,
                      $sformatf("THRESHOLD after a write cut at %0d clocks", clocks));
    end

    // Cut reads, then a full read
    u_spi.transfer({COMMAND_READ, REG_ID, 48'h0}, 50, received);
    expect_register(REG_ID, ID_VALUE, '1, "read after a read cut in its data");
    u_spi.transfer({COMMAND_READ, REG_ID, 48'h0}, 28, received);
    expect_register(REG_ID, ID_VALUE, '1, "read after a read cut in its turnaround");
    u_spi.transfer({COMMAND_READ, REG_ID, 48'h0}, 68, received);
    expect_register(REG_ID, ID_VALUE, '1, "read after a read cut in its status");

    // Full write, unused bits read 0
    write_register(REG_THRESHOLD, 32'hABCD_1234);
    expect_register(REG_THRESHOLD, 32'h0000_1234, '1, "THRESHOLD after a full write");

    // Other commands are ignored
    foreach (ignored_commands[n]) begin
      logic [7:0] command;
      command = ignored_commands[n];
      u_spi.transfer({command, REG_THRESHOLD, 32'h0000_0555, 16'h0}, 72, received);
      check(received === '0, $sformatf("spi_miso moved for command 0x%02h", command));
      expect_register(REG_THRESHOLD, 32'h0000_1234, '1,
                      $sformatf("THRESHOLD after command 0x%02h", command));
    end

    // Unmapped addresses
    expect_status(16'h0017, SPI_UNMAPPED, "unmapped register");
    expect_status(16'h001F, SPI_UNMAPPED, "unmapped register");
    expect_status(16'h0023, SPI_UNMAPPED, "unmapped register");
    expect_status(16'h0100, SPI_UNMAPPED, "unmapped register");
    expect_status(16'h0FFF, SPI_UNMAPPED, "unmapped register");
    expect_status(16'h3000, SPI_UNMAPPED, "unmapped register");
    expect_status(16'hFFFF, SPI_UNMAPPED, "unmapped register");

    // Window reads back to back with register reads
    write_row(18, 64'h8877_6655_4433_2211);
    u_spi.back_to_back = 1'b1;
    expect_row(18, 64'h8877_6655_4433_2211, '1, "window read back to back");
    expect_register(REG_THRESHOLD, 32'h0000_1234, '1, "register read back to back after a window read");
    expect_register(STATE_WINDOW + 16'd36, 32'h4433_2211, '1, "window read back to back after a register read");
    u_spi.back_to_back = 1'b0;

    // A held low half waits for a complete high-half write
    write_row(19, 64'h1111_1111_2222_2222);
    write_register(STATE_WINDOW + 16'd38, 32'hAAAA_AAAA);
    u_spi.transfer({COMMAND_WRITE, STATE_WINDOW + 16'd39, 32'hBBBB_BBBB, 16'h0}, 55, received);
    expect_row(19, 64'h1111_1111_2222_2222, '1, "row after a cut high-half write");
    write_register(STATE_WINDOW + 16'd39, 32'hCCCC_CCCC);
    expect_row(19, 64'hCCCC_CCCC_AAAA_AAAA, '1, "row after the high half completes the held low half");
    expect_register(REG_SPI_DROPS, 32'h0, '1, "SPI_DROPS after writes to live blocks");

    // Every RW register with a pattern of its own, then back to reset values
    check_read_back('{32'h0, 32'h1234, DAC_MID_SCALE, TARGET_RESET, KALMAN_RESET, 32'h0, AGC_GAIN_RESET, 32'h0, 32'h0},
                    '{32'hFFFF_FFDC, 32'h5A5A_C3A5, 32'hC3C3_2A5A, 32'hF0F0_D234, 32'hF3F5_EAF1,
                      32'hFFFF_FFFF, 32'hFFFF_F9A7, 32'hFFFF_FFAA, 32'hFFFF_FF9D},
                    '{32'h1C, 32'hC3A5, 32'h2A5A, 32'h1234, 32'h1315_0A11, 32'h1, AGC_GAIN_RESET, 32'hAA, 32'h95},
                    "pattern");
    check_read_back('{32'h1C, 32'hC3A5, 32'h2A5A, 32'h1234, 32'h1315_0A11, 32'h1, AGC_GAIN_RESET, 32'hAA, 32'h95},
                    '{32'h0, THRESHOLD_RESET, DAC_MID_SCALE, TARGET_RESET, KALMAN_RESET, 32'h0, AGC_GAIN_RESET,
                      32'h0, 32'h0},
                    '{32'h0, THRESHOLD_RESET, DAC_MID_SCALE, TARGET_RESET, KALMAN_RESET, 32'h0, AGC_GAIN_RESET,
                      32'h0, 32'h0},
                    "reset value");
    expect_register(REG_SPI_DROPS, 32'h0, '1, "SPI_DROPS after the read-back");
    first_transfers_after_spi_reset();
    first_write_after_engine_release();
  endtask

  // Each register is written alone and then all nine are read, so that a
  // write or a read that reaches a second register shows at once. AGC_GAIN
  // keeps its gain, since no mark arrives to load a written one.
  task automatic check_read_back(input logic [31:0] current [9], input logic [31:0] written [9],
                                 input logic [31:0] read_back [9], input string what);
    logic [15:0] addresses [9] = '{REG_CTRL, REG_THRESHOLD, REG_DAC_MANUAL, REG_TARGET_OFFSET, REG_KALMAN,
                                   REG_AGC_CTRL, REG_AGC_GAIN, REG_IRQ_ENABLE, REG_BIST_CTRL};
    logic [31:0] expected [9];
    expected = current;
    u_spi.back_to_back = 1'b1;
    foreach (addresses[n]) begin
      write_register(addresses[n], written[n]);
      expected[n] = read_back[n];
      foreach (addresses[m])
        expect_register(addresses[m], expected[m], '1,
                        $sformatf("%s 0x%08h written to 0x%04h", what, written[n], addresses[n]));
    end
    u_spi.back_to_back = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // SPI frames across the release of rst_n
  // ------------------------------------------------------------------------
  // A 2.5 MHz read of STATUS begins while rst_n is low, and rst_n rises in
  // the low phase after clock 16. The read's address ends in 0x02, and the
  // turnaround and data phase carry 0x0008 and 0x00005A5A, so clocks 17 to
  // 72 are a whole write to THRESHOLD. A slave that counts from the release
  // takes that write. The frame began before the release and must have no
  // effect, with spi_miso at 0 throughout. The next frame, 50 ns after chip
  // select rises, and a write 20 ns after a release with chip select high
  // are both served.
  localparam realtime     SLOW_HALF_PERIOD = 200.0;
  localparam logic [31:0] TAIL_DATA        = 32'h0000_5A5A;

  bit quiet_miso = 1'b0;

  always @(spi_miso or posedge quiet_miso)
    if (quiet_miso && spi_miso !== 1'b0)
      fail($sformatf("spi_miso is %b in a frame that began before rst_n rose", spi_miso));

  task automatic test_spi_release();
    logic [71:0] received;
    realtime     fast_half_period;
    power_on();
    write_register(REG_THRESHOLD, 32'h1111);
    expect_register(REG_THRESHOLD, 32'h0000_1111, '1, "THRESHOLD before rst_n");

    // Read with a write in its tail, rst_n rising after clock 16
    rst_n = 1'b0;
    u_rx.relearn();
    #(300.0);
    fast_half_period = u_spi.half_period;
    u_spi.half_period = SLOW_HALF_PERIOD;
    u_spi.back_to_back = 1'b1;
    quiet_miso = 1'b1;
    fork
      u_spi.transfer({COMMAND_READ, REG_STATUS, REG_THRESHOLD, TAIL_DATA}, 72, received);
      begin
        repeat (16) @(negedge spi_sclk);
        #(SLOW_HALF_PERIOD / 2.0);
        rst_n = 1'b1;
      end
    join
    quiet_miso = 1'b0;
    u_spi.half_period = fast_half_period;
    check(received === '0, $sformatf("spi_miso sampled as 0x%018h in a frame across the release of rst_n", received));

    // The next frame is served, the tail write was not
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1, "first read after a frame across the release of rst_n");
    u_spi.back_to_back = 1'b0;
    expect_register(REG_SPI_DROPS, 32'h0, '1, "SPI_DROPS after a frame across the release of rst_n");
    wait_aligned();

    // Release with chip select high, a write 20 ns after it
    rst_n = 1'b0;
    u_rx.relearn();
    #(300.0);
    rst_n = 1'b1;
    #(20.0);
    write_register(REG_THRESHOLD, 32'h0000_2222);
    expect_register(REG_THRESHOLD, 32'h0000_2222, '1, "THRESHOLD written 20 ns after rst_n rose");
    wait_aligned();
  endtask

  // ------------------------------------------------------------------------
  // Shared steps of the tracking runs
  // ------------------------------------------------------------------------
  // The search of the half-frame that a mark ends follows the schedule's
  // start, its tracking passes and the filter update, and takes at most
  // SEARCH_WORK / LANES + SEARCH_OVERHEAD cycles.
  localparam longint SCHEDULE_CYCLES = 4096;

  function automatic longint search_deadline(input longint mark);
    return mark + SCHEDULE_RISES + cycle_rises(SEARCH_WORK / lanes + SEARCH_OVERHEAD + SCHEDULE_CYCLES);
  endfunction

  // irq high by a given rise, or a failure there
  task automatic wait_irq(input longint deadline, input string what);
    while (irq !== 1'b1 && u_rx.rise_count < deadline)
      @(posedge rx_clk or posedge irq);
    check(irq === 1'b1, $sformatf("%s by rise %0d", what, deadline));
  endtask

  // Waits for irq with only SEARCH_DONE enabled, then checks the figures.
  // The mark is the one that ends the searched half-frame.
  task automatic finish_search(input string what, output int cycles, input longint mark);
    logic [31:0] data;
    wait_irq(search_deadline(mark), $sformatf("%s: no SEARCH_DONE interrupt", what));
    read_register(REG_SEARCH_CYCLES, data);
    cycles = int'(data);
    check(cycles >= SEARCH_WORK / lanes && cycles - SEARCH_WORK / lanes <= SEARCH_OVERHEAD,
          $sformatf("%s: SEARCH_CYCLES %0d, bound %0d + %0d", what, cycles, SEARCH_WORK / lanes,
                    SEARCH_OVERHEAD));
    expect_register(REG_SEARCH_COUNT, 32'd1, '1, what);
    expect_register(REG_STATUS, 32'h0, 32'hC, {what, ": search neither busy nor pending"});
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_SEARCH_DONE, 32'h1 << IRQ_SEARCH_DONE, what);
    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_SEARCH_DONE);
    check(irq === 1'b0, $sformatf("%s: irq still high after SEARCH_DONE was cleared", what));
  endtask

  // Rows 0 to 15 against schedule record k
  task automatic compare_rows(input int record, input int first, input int last, input string what);
    for (int row = first; row <= last; row++)
      expect_row(row, cell_row(record, row), cell_row_mask(record, row), what);
  endtask

  // One row against record k, returned for later checks
  task automatic compare_row(input int record, input int row, input string what, output logic [63:0] value);
    read_row(row, value);
    check((value & cell_row_mask(record, row)) == (cell_row(record, row) & cell_row_mask(record, row)),
          $sformatf("%s: cell-state row %0d reads 0x%016h, expected 0x%016h under mask 0x%016h",
                    what, row, value, cell_row(record, row), cell_row_mask(record, row)));
  endtask

  task automatic compare_kalman(input int record, input string what);
    expect_register(REG_PHASE, expected_kalman[2 * record][31:0], '1, {what, ": PHASE"});
    expect_register(REG_FREQUENCY, expected_kalman[2 * record + 1][31:0], '1, {what, ": FREQUENCY"});
  endtask

  // Rows 16 and 17 hold phi and omega, sign-extended
  task automatic expect_filter_rows(input longint phase, input longint frequency, input string what);
    expect_row(FILTER_ROW, 64'(phase), '1, {what, ": phi"});
    expect_row(FILTER_ROW + 1, 64'(frequency), '1, {what, ": omega"});
  endtask

  // ------------------------------------------------------------------------
  // Host traffic while a schedule uses the cell state
  // ------------------------------------------------------------------------
  // A row half read in the traffic may show any state that the schedule
  // passes through. Fixed arrays hold the states, because Verilator loses
  // entries pushed into an array of queues.
  logic [63:0] row_state [STATE_ROWS][4];
  logic [63:0] row_state_mask [STATE_ROWS][4];
  int          row_states [STATE_ROWS];

  function automatic void clear_row_states();
    foreach (row_states[row])
      row_states[row] = 0;
  endfunction

  function automatic void allow_row(input int row, input logic [63:0] value, input logic [63:0] mask);
    row_state[row][row_states[row]] = value;
    row_state_mask[row][row_states[row]] = mask;
    row_states[row]++;
  endfunction

  function automatic bit allowed_half(input int row, input int half, input logic [31:0] data);
    for (int k = 0; k < row_states[row]; k++)
      if ((data & row_state_mask[row][k][32 * half +: 32]) ==
          (row_state[row][k][32 * half +: 32] & row_state_mask[row][k][32 * half +: 32]))
        return 1'b1;
    return 1'b0;
  endfunction

  // Window words 2r + h read back to back from a given rise, with both
  // halves of a free row written after the first and third read. With a
  // placed rise, the first read holds its last address clock until then.
  // With a CELLS rise, a read of CELLS that answers by then follows the
  // first write.
  task automatic busy_traffic(input longint start_rise, input int words [$], input int free_row,
                              input logic [63:0] free_value, input string what, input longint placed_rise = 0,
                              input longint cells_rise = 0, input int cells_tracked = 0);
    logic [31:0] data;
    logic [7:0]  status;
    wait_rise(start_rise);
    u_spi.back_to_back = 1'b1;
    foreach (words[n]) begin
      int row;
      row = words[n] / 2;
      if (n == 0 && placed_rise > 0)
        placed_read(STATE_WINDOW + 16'(words[n]), placed_rise, data, status);
      else
        u_spi.read(STATE_WINDOW + 16'(words[n]), data, status);
      check(status == SPI_OK, $sformatf("%s: read of row %0d half %0d returned status 0x%02h",
                                        what, row, words[n] % 2, status));
      check(allowed_half(row, words[n] % 2, data),
            $sformatf("%s: row %0d half %0d reads 0x%08h, which the schedule never holds",
                      what, row, words[n] % 2, data));
      if (n == 0)
        write_register(STATE_WINDOW + 16'(2 * free_row), free_value[31:0]);
      if (n == 0 && cells_rise > 0)
        expect_cells_by(cells_rise, cells_tracked, what);
      if (n == 2)
        write_register(STATE_WINDOW + 16'(2 * free_row + 1), free_value[63:32]);
    end
    u_spi.back_to_back = 1'b0;
  endtask

  // A read whose address completes at a given rise, which needs 24 clocks
  // (2.4 us) to prepare
  localparam longint ADDRESS_RISES = 75;

  task automatic placed_read(input logic [15:0] address, input longint rise, output logic [31:0] data,
                             output logic [7:0] status);
    if (u_rx.rise_count > rise - ADDRESS_RISES)
      fail($sformatf("read of 0x%04h could not be placed at rise %0d", address, rise));
    u_spi.pause_clock = 24;
    u_spi.held = 1'b1;
    fork
      u_spi.read(address, data, status);
      begin
        wait_rise(rise);
        u_spi.held = 1'b0;
      end
    join
    u_spi.pause_clock = 0;
  endtask

  // Cells and candidates of a record, as CELLS reports them
  function automatic logic [31:0] cells_count(input int record);
    int tracked;
    int candidates;
    tracked = 0;
    candidates = 0;
    for (int row = 0; row < 8; row++) begin
      tracked += int'(cell_row(record, row)[16]);
      candidates += int'(cell_row(record, row + 8)[16]);
    end
    return 32'(tracked) | (32'(candidates) << 8);
  endfunction

  // A capture armed before a mark holds the 448 outputs after it, one every
  // 16 rises, and is done by this many rises after the mark
  localparam longint CAPTURE_RISES = 16 * CAPTURE_SAMPLES + 400;

  task automatic wait_capture(input longint mark, input string what);
    wait_rise(mark + CAPTURE_RISES);
    wait_status(STATUS_CAPTURE_DONE, 1'b1, 1, what);
  endtask

  // A search request for the schedule of half-frame 0
  task automatic request_search();
    write_register(REG_SEARCH_CMD, 32'h1);
    expect_register(REG_STATUS, 32'h1 << STATUS_SEARCH_PENDING,
                    (32'h1 << STATUS_SEARCH_PENDING) | (32'h1 << STATUS_SEARCH_BUSY), "after SEARCH_CMD");
    write_register(REG_SEARCH_CMD, 32'h1);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_START_IGNORED, 32'h1 << IRQ_START_IGNORED,
                    "second SEARCH_CMD while one is pending");
    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_START_IGNORED);
    expect_register(REG_IRQ_STATUS, 32'h0, 32'h1 << IRQ_START_IGNORED, "START_IGNORED cleared by writing 1");
  endtask

  // Clean start with streaming samples
  task automatic start_tracking(input logic [31:0] control, input logic [31:0] interrupts);
    power_on();
    read_lanes();
    release_engine(control);
    u_rx.start_stream();
    write_register(REG_IRQ_ENABLE, interrupts);
    load_host_rows();
    expect_register(REG_CELLS, 32'h0, 32'hF, "CELLS after host rows that no schedule has read");
    expect_register(REG_SAMPLE_DROPS, 32'h0, '1, "no sample dropped after a clean start");
  endtask

  // ------------------------------------------------------------------------
  // CELLS after host writes to the tracked rows
  // ------------------------------------------------------------------------
  // 100 us after a mark, and the most that a read's answer may trail its
  // last address clock (40 core_clk cycles)
  localparam longint CELLS_BOUND_RISES = 3072;
  localparam longint ANSWER_RISES      = 11;

  // A read whose answer falls no later than the given rise
  task automatic expect_cells_by(input longint rise, input int tracked, input string what);
    logic [31:0] data;
    logic [7:0]  status;
    placed_read(REG_CELLS, rise - ANSWER_RISES, data, status);
    check(status == SPI_OK && data[3:0] == 4'(tracked),
          $sformatf("%s: CELLS reads 0x%08h with status 0x%02h by rise %0d, expected %0d tracked cells",
                    what, data, status, rise, tracked));
  endtask

  function automatic int valid_rows(input logic [63:0] rows [8]);
    int count;
    count = 0;
    foreach (rows[row])
      count += int'(rows[row][16]);
    return count;
  endfunction

  // ------------------------------------------------------------------------
  // Workload: tracking while one full search runs
  // ------------------------------------------------------------------------
  // Mark 1 opens half-frame 0, the first that the engine stores. Its
  // schedule starts 160 samples after mark 2 and runs the tracking passes,
  // the filter update and the search. The loop is closed, so the update
  // also sends a timer step, which the run follows up to mark 4.
  task automatic test_workload();
    int          cycles;
    bit          words_read [int];
    logic [63:0] previous [8];
    longint      phase;
    start_tracking(CTRL_TRACK_ENABLE | CTRL_LOOP_ENABLE, 32'h1 << IRQ_SEARCH_DONE);
    $display("FIGURE lanes %0d", lanes);
    kalman_setting = KALMAN_RESET | (32'h1 << 24);
    write_register(REG_KALMAN, kalman_setting);

    wait_rise(mark_rise(1) + 8000);
    expect_register(REG_AGC_GAIN, 32'(expected_gain[0][11:0]), '1, "AGC_GAIN in half-frame 0");
    request_search();
    write_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_LOOP_ENABLE | CTRL_CAPTURE_ARM);
    expect_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_LOOP_ENABLE | CTRL_CAPTURE_ARM, 32'h3F,
                    "CAPTURE_ARM reads 1 while armed");

    // Host traffic in the tracking passes and the capture of half-frame 0
    phase = longint'($signed(expected_kalman[0][31:0]));
    clear_row_states();
    for (int row = 0; row < 3; row++) begin
      allow_row(row, host_row_of(row), '1);
      allow_row(row, cell_row(0, row), cell_row_mask(0, row));
    end
    allow_row(3, 64'h0, '1);
    allow_row(FILTER_ROW, 64'h0, '1);
    allow_row(FILTER_ROW, 64'(phase), '1);
    allow_row(FILTER_ROW, 64'(phase - 256 * timer_step(phase)), '1);
    allow_row(FILTER_ROW + 1, 64'h0, '1);
    allow_row(FILTER_ROW + 1, 64'($signed(expected_kalman[1][31:0])), '1);

    // The host rows count from the first schedule read, within 100 us of mark 2
    expect_cells_by(mark_rise(2) + SCHEDULE_RISES - 240, 0, "host rows before the schedule of half-frame 0");
    busy_traffic(mark_rise(2) + SCHEDULE_RISES - 80, '{0, 1, 2, 3, 4, 5, 32, 33, 34, 35, 6},
                 20, 64'h2468_ACE0_1357_9BDF, "host traffic in the schedule of half-frame 0", 0,
                 mark_rise(2) + CELLS_BOUND_RISES, 3);

    // Capture of the outputs after mark 2, read while the search runs
    wait_capture(mark_rise(2), "sample capture");
    expect_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_LOOP_ENABLE, 32'h3F, "CAPTURE_ARM reads 0 after the capture");
    expect_register(REG_STATUS, (32'h1 << STATUS_SEARCH_BUSY) | (32'h1 << STATUS_LOCKED),
                    (32'h1 << STATUS_SEARCH_BUSY) | (32'h1 << STATUS_LOCKED) | (32'h1 << STATUS_SEARCH_PENDING),
                    "search running and cells locked");
    expect_register(REG_AGC_GAIN, 32'(expected_gain[1][11:0]), '1, "AGC_GAIN in half-frame 1");
    expect_register(REG_HALF_FRAMES, 32'd1, '1, "HALF_FRAMES after half-frame 0");
    expect_register(REG_BROKEN_FRAMES, 32'd0, '1, "BROKEN_FRAMES after half-frame 0");
    check_closed_loop();
    for (int row = CAPTURE_FIRST_ROW; row < CAPTURE_FIRST_ROW + 32; row++)
      compare_capture(row);
    for (int row = CAPTURE_FIRST_ROW + CAPTURE_SAMPLES / 2 - 16; row < CAPTURE_FIRST_ROW + CAPTURE_SAMPLES / 2; row++)
      compare_capture(row);

    // Search figures, rows and trace
    finish_search("search of half-frame 0", cycles, mark_rise(2));
    $display("FIGURE search_cycles %0d", cycles);
    expect_register(REG_CELLS, cells_count(0), 32'hF0F, "CELLS after the search");
    for (int row = 0; row < 8; row++)
      compare_row(0, row, "rows after the schedule of half-frame 0", previous[row]);
    compare_rows(0, 8, 15, "rows after the schedule of half-frame 0");
    expect_row(20, 64'h2468_ACE0_1357_9BDF, '1, "free row written in the tracking passes");

    // Every 32nd bin, both ends and the bins around each candidate
    for (int bin = 0; bin < 480; bin += 32)
      words_read[bin] = 1'b1;
    words_read[1] = 1'b1;
    words_read[479] = 1'b1;
    for (int word = 480; word < 480 + int'(cells_count(0) >> 8); word++) begin
      int bin;
      bin = int'(expected_trace[word][29:16]) / 20;
      words_read[(bin + 479) % 480] = 1'b1;
      words_read[bin] = 1'b1;
      words_read[(bin + 1) % 480] = 1'b1;
    end
    foreach (words_read[word])
      compare_trace(word);
    for (int word = 480; word < 488; word++)
      compare_trace(word);
    expect_register(TRACE_WINDOW + 16'd488, 32'd1, '1, "trace word 488 (search count)");
    expect_register(TRACE_WINDOW + 16'd489, 32'(cycles), '1, "trace word 489 (search cycles)");
    compare_trace(490);
    compare_trace(511);

    check_closed_loop();
    check_timer_step(previous);
    expect_final_gain(3, "AGC_GAIN in half-frame 3");
  endtask

  // The filter of half-frame 0 sends one DAC word and one timer step
  task automatic check_closed_loop();
    longint phase;
    longint frequency;
    longint step;
    longint word;
    phase = longint'($signed(expected_kalman[0][31:0]));
    frequency = longint'($signed(expected_kalman[1][31:0]));
    word = next_dac_word(longint'(DAC_MID_SCALE), frequency);
    step = timer_step(phase);
    expect_register(REG_PHASE, 32'(phase - 256 * step), '1, "PHASE after the closed-loop update");
    expect_register(REG_FREQUENCY, 32'(frequency), '1, "FREQUENCY after the closed-loop update");
    expect_register(REG_DAC_WORD, 32'(word), '1, "DAC_WORD after the closed-loop update");
    check(dac_data == 14'(word) && u_monitor.dac_loads == 1,
          $sformatf("dac_data %0d after %0d loads, expected %0d after one", dac_data, u_monitor.dac_loads, word));
    expect_filter_rows(phase - 256 * step, frequency, "filter rows after the closed-loop update");
  endtask

  // A capture after a mark that a step moved by s samples holds the
  // outputs n + s of the nominal half-frame.
  task automatic compare_capture(input int row, input int shift = 0);
    logic [63:0] value;
    int          index;
    read_row(row, value);
    for (int half = 0; half < 2; half++) begin
      index = 2 * (row - CAPTURE_FIRST_ROW) + half + shift;
      if (index >= 0 && index < CAPTURE_SAMPLES)
        check(value[32 * half +: 32] == expected_capture[index][31:0],
              $sformatf("capture sample %0d reads 0x%08h, expected 0x%08h (output %0d)",
                        index - shift, value[32 * half +: 32], expected_capture[index][31:0], index));
    end
  endtask

  // ------------------------------------------------------------------------
  // Timer step of the first closed-loop update
  // ------------------------------------------------------------------------
  // The step s sent in the schedule of half-frame 0 falls in half-frame 1,
  // which ends at mark 3 with 9,600 + s samples. A capture armed before
  // mark 3 shows that the mark moved by 16 * s rises. The schedule of
  // half-frame 1 takes s off every stored offset and s * 256 off every
  // phase measurement. It sends a step of its own that ends half-frame 2,
  // so the frame pulse at mark 4 moves by 16 times both steps.
  task automatic check_timer_step(input logic [63:0] previous [8]);
    logic [63:0] value;
    logic [63:0] tracked [8];
    logic [63:0] expected;
    longint      step;
    longint      next_step;
    longint      phase;
    longint      frequency;
    longint      word;
    longint      stepped_mark;
    step = timer_step(longint'($signed(expected_kalman[0][31:0])));
    word = next_dac_word(longint'(DAC_MID_SCALE), longint'($signed(expected_kalman[1][31:0])));
    $display("timer step %0d in half-frame 1", step);
    check(step != 0, "the first closed-loop update sends no timer step");
    stepped_mark = mark_rise(3) + 16 * step;
    u_monitor.expect_step(step);
    write_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_LOOP_ENABLE | CTRL_CAPTURE_ARM);

    // Filter update with the corrected phase measurements
    filter_update(1, step, phase, frequency);
    next_step = timer_step(phase);

    // Host traffic in the tracking passes, at another phase than in
    // half-frame 0. Offsets may show the pass's move before the step is
    // taken off.
    clear_row_states();
    for (int row = 0; row < 3; row++) begin
      allow_row(row, previous[row], '1);
      expected = cell_row(1, row);
      allow_row(row, expected, cell_row_mask(1, row));
      expected[13:0] = 14'(wrap_offset(int'(expected[13:0]) - int'(step)));
      allow_row(row, expected, cell_row_mask(1, row));
    end
    allow_row(FILTER_ROW, 64'(longint'($signed(expected_kalman[0][31:0])) - 256 * step), '1);
    allow_row(FILTER_ROW, 64'(phase), '1);
    allow_row(FILTER_ROW, 64'(phase - 256 * next_step), '1);
    allow_row(FILTER_ROW + 1, 64'($signed(expected_kalman[1][31:0])), '1);
    allow_row(FILTER_ROW + 1, 64'(frequency), '1);
    busy_traffic(stepped_mark + SCHEDULE_RISES + 30, '{32, 33, 0, 1, 2, 3, 4, 5, 34, 35},
                 21, 64'h0F1E_2D3C_4B5A_6978, "host traffic in the schedule of half-frame 1");
    phase -= 256 * next_step;

    // The short or long half-frame is valid and tracked
    wait_rise(stepped_mark + SCHEDULE_RISES + 1500);
    expect_register(REG_HALF_FRAMES, 32'd2, '1, "HALF_FRAMES after the stepped half-frame");
    expect_register(REG_BROKEN_FRAMES, 32'd0, '1, "BROKEN_FRAMES after the stepped half-frame");
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, "locked after the stepped half-frame");
    expect_register(REG_AGC_GAIN, 32'(expected_gain[2][11:0]), '1, "AGC_GAIN in half-frame 2");

    // Offsets move by one at most, then lose the step
    for (int row = 0; row < 8; row++) begin
      read_row(row, value);
      tracked[row] = value;
      expected = cell_row(1, row);
      if (expected[16])
        expected[13:0] = 14'(wrap_offset(int'(expected[13:0]) - int'(step)));
      check((value & cell_row_mask(1, row)) == (expected & cell_row_mask(1, row)),
            $sformatf("row %0d reads 0x%016h after the stepped half-frame, expected 0x%016h under mask 0x%016h",
                      row, value, expected, cell_row_mask(1, row)));
      if (previous[row][16])
        check(value[16] && offset_distance(int'(value[13:0]), wrap_offset(int'(previous[row][13:0]) - int'(step))) <= 1,
              $sformatf("row %0d offset %0d after a step of %0d from offset %0d", row, value[13:0], step,
                        previous[row][13:0]));
    end

    // DAC word of the update
    word = next_dac_word(word, frequency);
    $display("timer step %0d in half-frame 2", next_step);
    expect_register(REG_PHASE, 32'(phase), '1, "PHASE after the stepped half-frame");
    expect_register(REG_FREQUENCY, 32'(frequency), '1, "FREQUENCY after the stepped half-frame");
    expect_register(REG_DAC_WORD, 32'(word), '1, "DAC_WORD after the stepped half-frame");
    expect_filter_rows(phase, frequency, "filter rows after the stepped half-frame");
    expect_row(20, 64'h2468_ACE0_1357_9BDF, '1, "free row after two schedules");
    expect_row(21, 64'h0F1E_2D3C_4B5A_6978, '1, "free row written in the tracking passes");
    u_monitor.expect_step(next_step);

    // Outputs after the stepped mark
    wait_rise(stepped_mark + CAPTURE_RISES);
    expect_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_LOOP_ENABLE, 32'h3F, "CAPTURE_ARM reads 0 after the capture at mark 3");
    for (int row = CAPTURE_FIRST_ROW; row < CAPTURE_FIRST_ROW + 16; row++)
      compare_capture(row, int'(step));
    check(dac_data == 14'(word) && u_monitor.dac_loads == 2,
          $sformatf("dac_data %0d after %0d loads, expected %0d after two", dac_data, u_monitor.dac_loads, word));

    // Frame pulse at mark 4, waited for past the largest move of two steps
    wait_rise(mark_rise(4) + 2 * 8 * 16 + 8);
    check(u_monitor.frames == 3 && u_monitor.last_pulse_rise == mark_rise(4) + 16 * (step + next_step),
          $sformatf("frame pulse %0d at rise %0d, expected frame pulse 3 at %0d (steps %0d and %0d)",
                    u_monitor.frames, u_monitor.last_pulse_rise, mark_rise(4) + 16 * (step + next_step),
                    step, next_step));

    check_host_cells(mark_rise(4) + 16 * (step + next_step), next_step, tracked);
  endtask

  // ------------------------------------------------------------------------
  // Host writes to the tracked rows in half-frame 2
  // ------------------------------------------------------------------------
  // After mark 4 the host takes the cells of slots 1 and 2 out and puts the
  // cell of slot 2 into slot 6. CELLS keeps 3 until the schedule of
  // half-frame 2 reads the rows and shows 2 within 100 us of mark 4. The
  // passes track slots 0 and 6 and leave the cleared rows as written. The
  // step sent in half-frame 2 comes off the tracked offsets.
  task automatic check_host_cells(input longint mark, input longint step, input logic [63:0] tracked [8]);
    logic [63:0] written [8];
    logic [63:0] value;
    logic [63:0] kept [8];
    check(valid_rows(tracked) == 3, $sformatf("%0d cells tracked after half-frame 1, not 3", valid_rows(tracked)));
    written = tracked;
    written[1][16] = 1'b0;
    written[2][16] = 1'b0;
    written[6] = host_row(int'(tracked[2][15:14]), int'(tracked[2][13:0]));
    foreach (written[row])
      if (written[row] != tracked[row])
        write_row(row, written[row]);
    expect_register(REG_CELLS, 32'd3, 32'hF, "CELLS after host writes to the tracked rows");

    expect_cells_by(mark + SCHEDULE_RISES - 20, 3, "host writes before the schedule of half-frame 2");
    expect_cells_by(mark + CELLS_BOUND_RISES, valid_rows(written), "host writes 100 us after mark 4");

    // Passes on the rows as written
    for (int row = 0; row < 8; row++) begin
      read_row(row, value);
      kept[row] = value;
      if (written[row][16])
        check(value[16:14] == written[row][16:14] && value[35:20] != 16'h0 &&
              offset_distance(int'(value[13:0]), wrap_offset(int'(written[row][13:0]) - int'(step))) <= 1,
              $sformatf("row %0d reads 0x%016h after the schedule of half-frame 2, written 0x%016h, step %0d",
                        row, value, written[row], step));
      else
        check(value == written[row],
              $sformatf("row %0d reads 0x%016h after the schedule of half-frame 2, written 0x%016h",
                        row, value, written[row]));
    end
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, "locked on the rows as written");

    // A BIST start while the cells are tracked is refused and erases nothing
    write_register(REG_BIST_CTRL, BIST_ENABLE);
    write_register(REG_BIST_CTRL, BIST_ENABLE | BIST_START);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED, (32'h1 << IRQ_BIST_REFUSED) | (32'h1 << IRQ_BIST_DONE),
                    "BIST start while cells are tracked");
    expect_register(REG_BIST_STATUS, 32'h0, 32'h3_0000, "refused BIST stays idle while cells are tracked");
    write_register(REG_BIST_CTRL, 32'h0);
    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_BIST_REFUSED);
    for (int row = 0; row < 8; row++)
      expect_row(row, kept[row], '1, "tracked rows after a refused BIST start");
    expect_register(REG_CELLS, 32'(valid_rows(written)), 32'hF, "CELLS after a refused BIST start");
  endtask

  // Filter update of schedule k from the model's records k - 1 and k. The
  // model runs with the loop open and the reset shifts, so its update is
  // repeated first, which also yields the frequency-error term that the rows
  // keep only to 1/16. The update is then redone with the shifts of
  // kalman_setting, and a step s of half-frame k enters through phi and
  // every d_i. The phase is returned before any step of its own is taken off.
  task automatic filter_update(input int record, input longint step, output longint phase,
                               output longint frequency);
    longint phase_open;
    longint frequency_open;
    longint weight;
    longint sum_open;
    longint sum_stepped;
    longint measured;
    longint predicted;
    longint innovation;
    longint cfo_term;
    phase_open = longint'($signed(expected_kalman[2 * record - 2][31:0]));
    frequency_open = longint'($signed(expected_kalman[2 * record - 1][31:0]));
    check(kalman_setting[20:16] == KALMAN_RESET[20:16], "the bench needs KALMAN.CFO_SHIFT at its reset value");

    // Quality-weighted phase sums at the offsets of the passes
    weight = 0;
    sum_open = 0;
    sum_stepped = 0;
    for (int row = 0; row < 8; row++)
      if (cell_row(record - 1, row)[16]) begin
        longint quality;
        check(cell_row(record, row)[16] == 1'b1, $sformatf("record %0d drops the cell of row %0d", record, row));
        quality = longint'(cell_row(record, row)[35:20]);
        measured = wrap_phase((longint'(cell_row(record - 1, row)[13:0]) - longint'(TARGET_RESET)) * 256 +
                              longint'($signed(cell_row(record, row)[51:36])));
        weight += quality;
        sum_open += quality * measured;
        sum_stepped += quality * (measured - 256 * step);
      end
    check(weight > 0, $sformatf("record %0d tracks no cell", record));
    if (weight == 0)
      weight = 1;

    // The model's own update
    predicted = saturate24(phase_open + frequency_open);
    innovation = qdiv32(sum_open, weight) - predicted;
    check(saturate24(predicted + (innovation >>> KALMAN_RESET[4:0])) ==
          longint'($signed(expected_kalman[2 * record][31:0])),
          $sformatf("the bench's filter arithmetic does not reproduce PHASE of record %0d", record));
    cfo_term = longint'($signed(expected_kalman[2 * record + 1][31:0])) - frequency_open -
               (innovation >>> KALMAN_RESET[12:8]);

    // Update from the stepped phase with the shifts in force
    predicted = saturate24(phase_open - 256 * step + frequency_open);
    innovation = qdiv32(sum_stepped, weight) - predicted;
    phase = saturate24(predicted + (innovation >>> kalman_setting[4:0]));
    frequency = saturate24(frequency_open + (innovation >>> kalman_setting[12:8]) + cfo_term);
  endtask

  task automatic compare_trace(input int word);
    expect_register(TRACE_WINDOW + 16'(word), expected_trace[word][31:0], trace_mask[word][31:0],
                    $sformatf("trace word %0d", word));
  endtask

  // ------------------------------------------------------------------------
  // Search count past 31, one automatic search per half-frame
  // ------------------------------------------------------------------------
  // The search of half-frame k - 1 runs after mark k + 1 and ends about
  // 2.8 ms later. Each count is read while the next search runs and after
  // its interrupt. About 175 ms of simulated time, so it is left out of the
  // sign-off runs.
  localparam int SEARCH_RUNS = 33;

  task automatic test_search_count();
    logic [31:0] data;
    int          cycles;
    string       what;
    start_tracking(CTRL_SEARCH_AUTO, 32'h1 << IRQ_SEARCH_DONE);
    for (int count = 1; count <= SEARCH_RUNS; count++) begin
      what = $sformatf("search %0d", count);
      wait_rise(mark_rise(count + 1) + SCHEDULE_RISES + 30000);
      expect_register(REG_STATUS, 32'h1 << STATUS_SEARCH_BUSY, 32'h1 << STATUS_SEARCH_BUSY, {what, " running"});
      expect_register(REG_SEARCH_COUNT, 32'(count - 1), '1, {what, " running"});
      wait_irq(search_deadline(mark_rise(count + 1)), {what, ": no SEARCH_DONE interrupt"});
      read_register(REG_SEARCH_CYCLES, data);
      cycles = int'(data);
      check(cycles >= SEARCH_WORK / lanes && cycles - SEARCH_WORK / lanes <= SEARCH_OVERHEAD,
            $sformatf("%s: SEARCH_CYCLES %0d, bound %0d + %0d", what, cycles, SEARCH_WORK / lanes, SEARCH_OVERHEAD));
      read_register(REG_SEARCH_COUNT, data);
      check(data == 32'(count), $sformatf("%s done: SEARCH_COUNT reads %0d", what, data));
      expect_register(TRACE_WINDOW + 16'd488, 32'(count), '1, {what, ": trace word 488 (search count)"});
      expect_register(TRACE_WINDOW + 16'd489, 32'(cycles), '1, {what, ": trace word 489 (search cycles)"});
      expect_register(REG_HALF_FRAMES, 32'(count), '1, {what, ": HALF_FRAMES"});
      expect_register(REG_BROKEN_FRAMES, 32'd0, '1, {what, ": BROKEN_FRAMES"});
      write_register(REG_IRQ_STATUS, 32'h1 << IRQ_SEARCH_DONE);
      check(irq === 1'b0, {what, ": irq still high after SEARCH_DONE was cleared"});
      $display("search %0d: SEARCH_COUNT %0d, SEARCH_CYCLES %0d", count, data, cycles);
    end
  endtask

  // ------------------------------------------------------------------------
  // Boundary: a cell whose late taps read past the half-frame end
  // ------------------------------------------------------------------------
  // The search of half-frame 0 promotes the cell at 9,550, and the schedule
  // of half-frame 1 tracks it with taps up to sample 9,678. The filter runs
  // with other phase and frequency shifts than the model's.
  task automatic test_boundary();
    int     cycles;
    longint phase;
    longint frequency;
    start_tracking(CTRL_TRACK_ENABLE, 32'h1 << IRQ_SEARCH_DONE);
    kalman_setting = 32'h0206_0703;
    write_register(REG_KALMAN, kalman_setting);
    wait_rise(mark_rise(1) + 8000);
    request_search();
    finish_search("search of half-frame 0", cycles, mark_rise(2));
    compare_rows(0, 0, 15, "rows after the search of half-frame 0");

    // Host traffic in the tracking pass of half-frame 1
    filter_update(1, 0, phase, frequency);
    clear_row_states();
    allow_row(0, cell_row(0, 0), cell_row_mask(0, 0));
    allow_row(0, cell_row(1, 0), cell_row_mask(1, 0));
    allow_row(1, 64'h0, '1);
    allow_row(FILTER_ROW, 64'h0, '1);
    allow_row(FILTER_ROW, 64'(phase), '1);
    allow_row(FILTER_ROW + 1, 64'h0, '1);
    allow_row(FILTER_ROW + 1, 64'(frequency), '1);
    busy_traffic(mark_rise(3) + SCHEDULE_RISES + 70, '{0, 1, 32, 33, 34, 35, 2},
                 22, 64'h7766_5544_3322_1100, "host traffic in the schedule of half-frame 1");

    wait_rise(mark_rise(3) + SCHEDULE_RISES + 1500);
    compare_rows(1, 0, 15, "rows after tracking half-frame 1");
    expect_register(REG_PHASE, 32'(phase), '1, "PHASE with KALMAN 0x02060703");
    expect_register(REG_FREQUENCY, 32'(frequency), '1, "FREQUENCY with KALMAN 0x02060703");
    expect_filter_rows(phase, frequency, "filter rows with KALMAN 0x02060703");
    expect_row(22, 64'h7766_5544_3322_1100, '1, "free row written in the tracking pass");
    expect_register(REG_CELLS, cells_count(1), 32'hF, "CELLS after half-frame 1");
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, "locked on the boundary cell");
  endtask

  // ------------------------------------------------------------------------
  // Noise: a full candidate list after a broken half-frame
  // ------------------------------------------------------------------------
  // Half-frame 0 loses 16 samples to rx_frame low, so its schedule is broken
  // and the search waits for half-frame 1. AGC_GAIN is written to 256 for
  // half-frame 1, which is then stored as the model stores half-frame 0,
  // and the late taps read half-frame 2 at the model's second gain. The
  // threshold lies below the highest bins of the noise, so the search
  // finds eight candidates. Host cells placed around them make promotion
  // refuse some, take others into the gaps between tracked slots and run
  // out of free slots.
  localparam logic [31:0] NOISE_THRESHOLD = 32'd1000;

  // The first read of the traffic at the end of the search meets a cycle
  // in which the engine itself uses the cell state, 8.2 us after the
  // nominal search end. That rise was found by sweeping the read over the
  // engine's accesses in this run, so it must be found again when the
  // engine's timing moves. The read is checked the same way at any rise.
  localparam longint PROMOTION_RISES = 253;

  // Host cells of the noise run
  localparam int NOISE_CELLS = 6;
  localparam int PEAK_SLOT   = 1;
  localparam int LOST_SLOT   = 2;

  task automatic test_noise();
    logic [31:0] candidates [8];
    logic [63:0] host [8];
    logic [63:0] tracked [8];
    logic [63:0] promoted_rows [8];
    int          slots [NOISE_CELLS];
    int          found;
    int          promoted;
    int          cycles;
    longint      end_rise;
    bit          words_read [int];
    start_tracking(CTRL_TRACK_ENABLE, 32'h1 << IRQ_SEARCH_DONE);
    write_register(REG_THRESHOLD, NOISE_THRESHOLD);
    search_candidates(NOISE_THRESHOLD, candidates, found);
    check(found == 8, $sformatf("%0d bins of the noise case reach the threshold, not eight", found));
    noise_cells(candidates, host, slots);
    foreach (slots[n])
      write_row(slots[n], host[slots[n]]);

    wait_rise(mark_rise(1) + 8000);
    expect_register(REG_AGC_GAIN, 32'(expected_gain[0][11:0]), '1, "AGC_GAIN in half-frame 0");
    request_search();
    write_register(REG_AGC_GAIN, 32'(expected_gain[0][11:0]));
    u_rx.drop_frame(mark_rise(1) + 64000, 16);

    // Broken half-frame 0: no search, no tracking pass, the request waits
    wait_rise(mark_rise(2) + SCHEDULE_RISES + 1500);
    expect_register(REG_HALF_FRAMES, 32'd1, '1, "HALF_FRAMES after a half-frame with rx_frame low");
    expect_register(REG_BROKEN_FRAMES, 32'd1, '1, "BROKEN_FRAMES after a half-frame with rx_frame low");
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_BROKEN_FRAME, (32'h1 << IRQ_BROKEN_FRAME) | (32'h1 << IRQ_CELL_LOST),
                    "IRQ_STATUS after a half-frame with rx_frame low");
    expect_register(REG_STATUS, 32'h1 << STATUS_SEARCH_PENDING,
                    (32'h1 << STATUS_SEARCH_PENDING) | (32'h1 << STATUS_SEARCH_BUSY) | (32'h1 << STATUS_LOCKED),
                    "search still pending after a broken half-frame");
    expect_register(REG_SEARCH_COUNT, 32'd0, '1, "no search in a broken half-frame");
    expect_register(REG_SAMPLE_DROPS, 32'h0, '1, "cycles with rx_frame low are not dropped samples");
    expect_register(REG_AGC_GAIN, 32'(expected_gain[0][11:0]), '1, "AGC_GAIN written for half-frame 1");
    for (int row = 0; row < 8; row++)
      expect_row(row, host[row], '1, "row kept through a broken half-frame");
    expect_register(REG_PHASE, 32'h0, '1, "PHASE after a broken half-frame");
    expect_filter_rows(0, 0, "filter rows after a broken half-frame");
    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_BROKEN_FRAME);

    // Tracking passes of half-frame 1, read while its search runs
    wait_rise(mark_rise(3) + SCHEDULE_RISES + 1500);
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_CELL_LOST, (32'h1 << IRQ_BROKEN_FRAME) | (32'h1 << IRQ_CELL_LOST),
                    "IRQ.CELL_LOST after the fourth weak half-frame");
    write_register(REG_IRQ_STATUS, 32'h1 << IRQ_CELL_LOST);
    expect_register(REG_CELLS, 32'(NOISE_CELLS - 1), 32'hF, "CELLS after a cell was lost");
    for (int row = 0; row < 8; row++) begin
      read_row(row, tracked[row]);
      check_noise_row(row, host[row], tracked[row], candidates[0]);
    end
    check_filter_rows("filter rows after tracking half-frame 1");
    promote_candidates(candidates, found, tracked, promoted_rows, promoted);
    $display("noise run: %0d of %0d candidates promoted", promoted, found);

    // Host traffic as the search writes candidates and promotes them
    clear_row_states();
    for (int row = 0; row < 8; row++) begin
      allow_row(row, tracked[row], '1);
      allow_row(row, promoted_rows[row], 64'hF_FFFF);
      allow_row(row + 8, 64'h0, '1);
      allow_row(row + 8, candidate_row(candidates[row], row < found), 64'h1_FFFF);
    end
    end_rise = mark_rise(3) + SCHEDULE_RISES + longint'(real'(SEARCH_WORK / lanes) * CORE_PERIOD / 32.552);
    busy_traffic(end_rise + PROMOTION_RISES - ADDRESS_RISES - 20, '{0, 16, 18, 2, 20, 4, 22, 6, 24, 8, 26, 10, 28},
                 23, 64'h0123_4567_89AB_CDEF, "host traffic at the end of the search", end_rise + PROMOTION_RISES);

    // Valid half-frame 1, searched
    finish_search("search of half-frame 1", cycles, mark_rise(3));
    expect_register(REG_HALF_FRAMES, 32'd2, '1, "HALF_FRAMES after the valid half-frame");
    expect_register(REG_BROKEN_FRAMES, 32'd1, '1, "BROKEN_FRAMES after the valid half-frame");
    expect_register(REG_IRQ_STATUS, 32'h0, (32'h1 << IRQ_BROKEN_FRAME) | (32'h1 << IRQ_CELL_LOST),
                    "IRQ_STATUS after the valid half-frame");
    expect_register(REG_AGC_GAIN, 32'(expected_gain[1][11:0]), '1, "AGC_GAIN in half-frame 2");
    expect_register(REG_CELLS, 32'(NOISE_CELLS - 1 + promoted) | (32'(found) << 8), 32'hF0F,
                    "CELLS after a full candidate list");
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, "locked on the tracked cells");
    for (int row = 0; row < 8; row++) begin
      expect_row(row, promoted_rows[row], promoted_rows[row] == tracked[row] ? '1 : 64'hF_FFFF,
                 "row after promotion");
      expect_row(row + 8, candidate_row(candidates[row], row < found), 64'h1_FFFF, "candidate row");
    end
    check_filter_rows("filter rows after the search of half-frame 1");
    expect_row(23, 64'h0123_4567_89AB_CDEF, '1, "free row written at the end of the search");

    // Bins around each candidate, every 64th, and the words after the bins
    for (int bin = 0; bin < 480; bin += 64)
      words_read[bin] = 1'b1;
    for (int n = 0; n < found; n++) begin
      int bin;
      bin = int'(candidates[n][29:16]) / 20;
      words_read[(bin + 479) % 480] = 1'b1;
      words_read[bin] = 1'b1;
      words_read[(bin + 1) % 480] = 1'b1;
    end
    foreach (words_read[word])
      compare_trace(word);
    for (int word = 480; word < 488; word++)
      expect_register(TRACE_WINDOW + 16'(word), candidates[word - 480], '1, $sformatf("candidate word %0d", word));
    expect_register(TRACE_WINDOW + 16'd488, 32'd1, '1, "trace word 488 (search count)");
    expect_register(TRACE_WINDOW + 16'd489, 32'(cycles), '1, "trace word 489 (search cycles)");
    compare_trace(490);
    compare_trace(511);
  endtask

  // Host cells around the candidates c0 to c7 of the noise case
  //   slot 0  root 0 far from every candidate
  //   slot 1  c0 itself, weak count 2, refuses c0
  //   slot 2  root 2 at the offset of c1, weak count 3, lost in half-frame 1
  //   slot 3  root 1 at the offset of c1, which it must not refuse
  //   slot 4  root 0, 20 after c2, so c2 sits at the spacing limit
  //   slot 7  root 0 far from every candidate
  // The model gives the cell of slot 2 a prompt magnitude of 262, below
  // THRESHOLD >> 1. Slots 5 and 6 stay free, and the cells in the end
  // slots are of the candidates' root, so a promotion that compares a
  // candidate with a wrong slot shows.
  function automatic void noise_cells(input logic [31:0] candidates [8], output logic [63:0] host [8],
                                      output int slots [NOISE_CELLS]);
    foreach (host[slot])
      host[slot] = 64'h0;
    host[0] = host_row(0, 3333);
    host[1] = host_row(0, int'(candidates[0][29:16])) | (64'd2 << 17);
    host[2] = host_row(2, int'(candidates[1][29:16])) | (64'd3 << 17);
    host[3] = host_row(1, int'(candidates[1][29:16]));
    host[4] = host_row(0, wrap_offset(int'(candidates[2][29:16]) + 20));
    host[7] = host_row(0, 6666);
    slots = '{0, 1, 2, 3, 4, 7};
    foreach (candidates[n])
      check(offset_distance(3333, int'(candidates[n][29:16])) > 40 &&
            offset_distance(6666, int'(candidates[n][29:16])) > 40,
            $sformatf("candidate %0d of the noise case lies near a far host cell", n));
  endfunction

  // A tracked row after one valid pass. The cell on c0 is the maximum of
  // its bin, so it keeps its offset and its quality is that magnitude. The
  // others move by one at most, and the weak count follows the quality.
  function automatic void check_noise_row(input int row, input logic [63:0] host, input logic [63:0] value,
                                          input logic [31:0] peak);
    string   what;
    int      weak_count;
    what = $sformatf("row %0d reads 0x%016h after tracking half-frame 1 from 0x%016h", row, value, host);
    if (!host[16]) begin
      check(value == 64'h0, {what, ", expected a free slot"});
      return;
    end
    if (row == LOST_SLOT) begin
      check(value == 64'h0, {what, ", expected the lost cell's row to be zero"});
      return;
    end
    weak_count = (value[35:20] < NOISE_THRESHOLD[16:1]) ? int'(host[19:17]) + 1 : 0;
    check(value[16:14] == host[16:14] && int'(value[19:17]) == weak_count &&
          offset_distance(int'(value[13:0]), int'(host[13:0])) <= 1, what);
    if (row == PEAK_SLOT) begin
      check(int'(peak[29:16]) % 20 != 0 && int'(peak[29:16]) % 20 != 19,
            "the strongest candidate of the noise case lies on a bin edge");
      check(value[13:0] == host[13:0] && value[35:20] == peak[15:0],
            {what, $sformatf(", expected offset %0d and quality %0d", host[13:0], peak[15:0])});
    end
  endfunction

  // Rows 16 and 17 against PHASE and FREQUENCY
  task automatic check_filter_rows(input string what);
    logic [31:0] phase;
    logic [31:0] frequency;
    read_register(REG_PHASE, phase);
    read_register(REG_FREQUENCY, frequency);
    check(phase != 32'h0, {what, ": PHASE still 0 after an update"});
    expect_filter_rows(longint'($signed(phase)), longint'($signed(frequency)), what);
  endtask

  // Up to eight bins of the model's trace at or above a threshold, highest
  // first and the lower bin on a tie, as candidate words
  function automatic void search_candidates(input logic [31:0] threshold, output logic [31:0] words [8],
                                            output int found);
    bit taken [480];
    found = 0;
    foreach (words[n])
      words[n] = 32'h0;
    for (int n = 0; n < 8; n++) begin
      int best;
      best = -1;
      for (int bin = 0; bin < 480; bin++)
        if (!taken[bin] && expected_trace[bin][15:0] >= threshold[15:0] &&
            (best < 0 || expected_trace[bin][15:0] > expected_trace[best][15:0]))
          best = bin;
      if (best < 0)
        break;
      taken[best] = 1'b1;
      words[n] = {expected_trace[best][22:21], 14'(20 * best + int'(expected_trace[best][20:16])),
                  expected_trace[best][15:0]};
      found++;
    end
  endfunction

  // Candidate row fields that the specification defines. The candidate
  // count says which words are present, because a candidate of magnitude 0
  // at offset 0 of root 0 has the word of a missing one.
  function automatic logic [63:0] candidate_row(input logic [31:0] word, input bit present);
    return present ? host_row(int'(word[31:30]), int'(word[29:16])) : 64'h0;
  endfunction

  // Strongest first into the lowest free slot, unless a tracked cell of the
  // same root, one promoted before included, lies within 20 offsets
  function automatic void promote_candidates(input logic [31:0] words [8], input int found,
                                             input logic [63:0] tracked [8], output logic [63:0] rows [8],
                                             output int promoted);
    promoted = 0;
    rows = tracked;
    for (int n = 0; n < found; n++) begin
      bit near;
      int free;
      near = 1'b0;
      free = -1;
      for (int slot = 7; slot >= 0; slot--) begin
        if (rows[slot][16] && rows[slot][15:14] == words[n][31:30] &&
            offset_distance(int'(rows[slot][13:0]), int'(words[n][29:16])) <= 20)
          near = 1'b1;
        if (!rows[slot][16])
          free = slot;
      end
      if (!near && free >= 0) begin
        rows[free] = candidate_row(words[n], 1'b1);
        promoted++;
      end
    end
  endfunction

  // ------------------------------------------------------------------------
  // Zero-magnitude candidates from silent input
  // ------------------------------------------------------------------------
  // With THRESHOLD at 0 every bin reaches it. Silent input leaves each bin
  // at magnitude 0, offset 0 and root 0, so the eight candidates are bins 0
  // to 7 at offsets 0 to 140, and word 480 reads 0 like a missing candidate.
  // Promotion into the free slots takes the cells at 0, 40, 80 and 120, and
  // skips each other one, which lies 20 offsets from a cell taken before it.
  localparam int ZERO_CANDIDATES = 8;

  task automatic test_zero_candidates();
    logic [31:0] candidates [8];
    logic [63:0] free_rows [8];
    logic [63:0] promoted_rows [8];
    int          promoted;
    int          cycles;
    power_on();
    read_lanes();
    foreach (u_rx.stimulus[n])
      u_rx.stimulus[n] = 17'h0;
    write_register(REG_THRESHOLD, 32'h0);
    release_engine(CTRL_TRACK_ENABLE);
    u_rx.start_stream();
    write_register(REG_IRQ_ENABLE, 32'h1 << IRQ_SEARCH_DONE);
    write_register(REG_SEARCH_CMD, 32'h1);
    expect_register(REG_STATUS, 32'h1 << STATUS_SEARCH_PENDING,
                    (32'h1 << STATUS_SEARCH_PENDING) | (32'h1 << STATUS_SEARCH_BUSY), "after SEARCH_CMD");
    check(u_rx.rise_count < mark_rise(1), "SEARCH_CMD was not written before mark 1");

    // Search of half-frame 0
    finish_search("search of silent half-frame 0", cycles, mark_rise(2));
    expect_register(REG_HALF_FRAMES, 32'd1, '1, "HALF_FRAMES after silent half-frame 0");
    expect_register(REG_BROKEN_FRAMES, 32'd0, '1, "BROKEN_FRAMES after silent half-frame 0");
    expect_register(REG_SAMPLE_DROPS, 32'h0, '1, "no sample dropped from silent input");

    // Bins and candidates
    for (int bin = 0; bin <= ZERO_CANDIDATES; bin++)
      expect_register(TRACE_WINDOW + 16'(bin), 32'h0, '1, $sformatf("bin word %0d of silent input", bin));
    expect_register(TRACE_WINDOW + 16'd479, 32'h0, '1, "bin word 479 of silent input");
    for (int n = 0; n < ZERO_CANDIDATES; n++) begin
      candidates[n] = {2'd0, 14'(20 * n), 16'h0};
      expect_register(TRACE_WINDOW + 16'(480 + n), candidates[n], '1,
                      $sformatf("candidate word %0d of silent input", 480 + n));
    end
    expect_register(TRACE_WINDOW + 16'd488, 32'd1, '1, "trace word 488 (search count)");
    expect_register(TRACE_WINDOW + 16'd489, 32'(cycles), '1, "trace word 489 (search cycles)");

    // Promotion into free slots
    foreach (free_rows[slot])
      free_rows[slot] = 64'h0;
    promote_candidates(candidates, ZERO_CANDIDATES, free_rows, promoted_rows, promoted);
    check(promoted == 4, $sformatf("the bench promotes %0d zero-magnitude candidates, not 4", promoted));
    for (int slot = 0; slot < 4; slot++)
      check(promoted_rows[slot] == host_row(0, 40 * slot),
            $sformatf("the bench promotes 0x%016h into slot %0d", promoted_rows[slot], slot));
    expect_register(REG_CELLS, 32'(promoted) | (32'(ZERO_CANDIDATES) << 8), 32'hF0F,
                    "CELLS after a search that found zero-magnitude candidates");
    for (int row = 0; row < 8; row++) begin
      expect_row(row, promoted_rows[row], promoted_rows[row][16] ? 64'hF_FFFF : '1,
                 "tracked row after promoting zero-magnitude candidates");
      expect_row(row + 8, candidate_row(candidates[row], 1'b1), 64'h1_FFFF, "zero-magnitude candidate row");
    end
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED,
                    "locked on promoted zero-magnitude cells");

    // Passes over silent history match at every latency, so the latency
    // check would measure none of them and fail the run. The case's
    // stimulus therefore returns after the checks, and the run ends after
    // the tracking passes of half-frame 2, the first stored whole from it.
    u_rx.load(case_path("stimulus.hex"));
    wait_rise(mark_rise(4) + SCHEDULE_RISES + 1500);
    expect_register(REG_HALF_FRAMES, 32'd3, '1, "HALF_FRAMES after half-frame 2");
  endtask

  // ------------------------------------------------------------------------
  // Receive-path reset alone in mid-tracking
  // ------------------------------------------------------------------------
  // The reset falls in the tracking passes of half-frame 0, which it must
  // not disturb, and it breaks half-frame 1. A capture armed after it shows
  // that mark 3 stayed where the stimulus has it.
  task automatic test_reset_rx();
    logic [31:0] data;
    longint      asserted_rise;
    longint      released_rise;
    longint      dropped;
    start_tracking(CTRL_TRACK_ENABLE, (32'h1 << IRQ_SAMPLE_DROP) | (32'h1 << IRQ_BROKEN_FRAME));
    write_register(REG_DAC_MANUAL, 32'd6000);
    #(2000.0);
    check(dac_data == 14'd6000 && u_monitor.dac_loads == 1,
          $sformatf("dac_data %0d after %0d loads, expected 6000 after one", dac_data, u_monitor.dac_loads));

    // Reset in the tracking passes, engine registers served meanwhile
    write_at(mark_rise(2) + SCHEDULE_RISES + 100, REG_CTRL, CTRL_TRACK_ENABLE | CTRL_RX_RESET);
    asserted_rise = u_rx.rise_count;
    u_spi.back_to_back = 1'b1;
    expect_register(REG_STATUS, 32'h2, 32'h3, "receive path alone in reset");
    read_register(REG_HALF_FRAMES, data);
    write_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_CAPTURE_ARM);
    released_rise = u_rx.rise_count;
    read_register(REG_SAMPLE_DROPS, data);
    u_spi.back_to_back = 1'b0;
    dropped = released_rise - asserted_rise;
    check(longint'(data[15:0]) >= dropped - 16 && longint'(data[15:0]) <= dropped + 16,
          $sformatf("SAMPLE_DROPS %0d for a receive-path reset of %0d samples", data[15:0], dropped));
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, (32'h1 << STATUS_LOCKED) | 32'h3,
                    "locked with the receive path released");
    check(irq === 1'b1, "irq low with SAMPLE_DROP enabled and set");
    clear_lock_change_while_locked("receive path released while locked");

    // Half-frame 0 was tracked as if nothing happened
    compare_kalman(0, "filter across a receive-path reset");
    compare_rows(0, 0, 7, "rows after tracking across a receive-path reset");

    // Half-frame 1 is broken: no pass, the filter only predicts
    wait_rise(mark_rise(3) + SCHEDULE_RISES + 1500);
    expect_register(REG_HALF_FRAMES, 32'd2, '1, "HALF_FRAMES after the broken half-frame");
    expect_register(REG_BROKEN_FRAMES, 32'd1, '1, "BROKEN_FRAMES after the broken half-frame");
    expect_register(REG_IRQ_STATUS, 32'h1 << IRQ_BROKEN_FRAME, 32'h1 << IRQ_BROKEN_FRAME, "IRQ.BROKEN_FRAME");
    expect_register(REG_STATUS, 32'h0, 32'h1 << STATUS_LOCKED, "not locked after a broken half-frame");
    expect_lock_change_fall("broken half-frame after the receive-path reset");
    expect_register(REG_PHASE, predicted_phase(expected_kalman[0][31:0], expected_kalman[1][31:0]), '1,
                    "PHASE predicted over the broken half-frame");
    expect_register(REG_FREQUENCY, expected_kalman[1][31:0], '1, "FREQUENCY kept over the broken half-frame");
    expect_filter_rows(longint'($signed(predicted_phase(expected_kalman[0][31:0], expected_kalman[1][31:0]))),
                       longint'($signed(expected_kalman[1][31:0])), "filter rows over the broken half-frame");
    compare_rows(0, 0, 7, "rows kept through the broken half-frame");

    // Outputs 0 to 18 after mark 3 still carry the phase the drops left
    wait_capture(mark_rise(3), "capture after the receive-path reset");
    for (int row = CAPTURE_FIRST_ROW + 16; row < CAPTURE_FIRST_ROW + 32; row++)
      compare_capture(row);
    check(dac_data == 14'd6000 && u_monitor.dac_loads == 1,
          $sformatf("dac_data %0d after %0d loads, expected 6000 after one", dac_data, u_monitor.dac_loads));
  endtask

  // phi + omega in 24 bits, sign-extended
  function automatic logic [31:0] predicted_phase(input logic [31:0] phase, input logic [31:0] frequency);
    return 32'(saturate24(longint'($signed(phase)) + longint'($signed(frequency))));
  endfunction

  // ------------------------------------------------------------------------
  // Filter arithmetic
  // ------------------------------------------------------------------------
  function automatic longint saturate24(input longint value);
    return (value > 64'sd8388607) ? 64'sd8388607 : (value < -64'sd8388608) ? -64'sd8388608 : value;
  endfunction

  // Truncated toward zero and saturated to 24 bits, for a positive divisor
  function automatic longint qdiv32(input longint numerator, input longint denominator);
    longint quotient;
    quotient = ((numerator < 0) ? -numerator : numerator) / denominator;
    quotient = (quotient > 64'sd8388607) ? 64'sd8388607 : quotient;
    return (numerator < 0) ? -quotient : quotient;
  endfunction

  // Into [-4800 * 256, 4800 * 256)
  function automatic longint wrap_phase(input longint value);
    longint wrapped;
    wrapped = (value + 4800 * 256) % (9600 * 256);
    if (wrapped < 0)
      wrapped += 9600 * 256;
    return wrapped - 4800 * 256;
  endfunction

  function automatic longint timer_step(input longint phase);
    longint step;
    step = phase >>> 8;
    return (step < -8) ? -8 : (step > 8) ? 8 : step;
  endfunction

  function automatic longint next_dac_word(input longint word, input longint frequency);
    longint next;
    next = word - (frequency >>> int'(kalman_setting[28:24]));
    return (next < 0) ? 0 : (next > 16383) ? 16383 : next;
  endfunction

  // ------------------------------------------------------------------------
  // Engine reset alone in mid-tracking
  // ------------------------------------------------------------------------
  // Three DAC_MANUAL words leave the handshake toggle odd before the reset
  // falls in the tracking passes of half-frame 0. A receive-path reset
  // follows while the engine waits for mark 3. Half-frame 2 locks again, and
  // the frame pulse at 20 ms shows that neither reset moved the output timer.
  task automatic test_reset_engine();
    logic [63:0] kept [3];
    logic [63:0] value;
    int          loads;
    start_tracking(CTRL_TRACK_ENABLE, 32'h0);
    write_register(REG_DAC_MANUAL, 32'd5100);
    write_register(REG_DAC_MANUAL, 32'd5200);
    write_register(REG_DAC_MANUAL, 32'd5300);
    #(2000.0);
    check(dac_data == 14'd5300 && u_monitor.dac_loads == 3,
          $sformatf("dac_data %0d after %0d loads, expected 5300 after three", dac_data, u_monitor.dac_loads));
    loads = u_monitor.dac_loads;

    // Engine reset in the tracking passes, accesses while it is held
    write_at(mark_rise(2) + SCHEDULE_RISES + 60, REG_CTRL, CTRL_TRACK_ENABLE | CTRL_ENGINE_RESET);
    u_spi.back_to_back = 1'b1;
    expect_register(REG_STATUS, 32'h3, 32'h3, "engine reset holds the receive path too");
    expect_status(REG_HALF_FRAMES, SPI_RESET, "engine register in engine reset");
    expect_status(REG_PHASE, SPI_RESET, "engine register in engine reset");
    expect_status(REG_AGC_GAIN, SPI_RESET, "engine register in engine reset");
    expect_status(STATE_WINDOW + 16'd1, SPI_RESET, "cell-state window in engine reset");
    expect_status(TRACE_WINDOW + 16'd100, SPI_RESET, "trace window in engine reset");
    write_register(STATE_WINDOW + 16'd50, 32'h5A5A_5A5A);
    write_register(REG_AGC_GAIN, 32'd300);
    expect_register(REG_SPI_DROPS, 32'd2, 32'hFFFF, "writes dropped in engine reset");
    expect_register(REG_DAC_WORD, 32'd5300, '1, "DAC_WORD in engine reset");

    // First transfers after the release read a window and the restarted state
    write_register(REG_CTRL, CTRL_TRACK_ENABLE);
    for (int row = 0; row < 3; row++)
      read_row(row, kept[row]);
    expect_register(REG_HALF_FRAMES, 32'd0, '1, "HALF_FRAMES restarts with the engine");
    expect_register(REG_PHASE, 32'd0, '1, "PHASE restarts with the engine");
    expect_register(REG_FREQUENCY, 32'd0, '1, "FREQUENCY restarts with the engine");
    expect_register(REG_AGC_GAIN, AGC_GAIN_RESET, '1, "AGC_GAIN restarts with the engine");
    u_spi.back_to_back = 1'b0;
    wait_status(STATUS_STATE_READY, 1'b1, 4, "cell state ready after engine reset");

    // Each row kept its host value or took its tracking update whole
    for (int row = 0; row < 3; row++)
      check(kept[row] == host_row_of(row) ||
            (kept[row] & cell_row_mask(0, row)) == (cell_row(0, row) & cell_row_mask(0, row)),
            $sformatf("row %0d reads 0x%016h after engine reset in mid-tracking", row, kept[row]));
    for (int row = 3; row < 8; row++)
      expect_row(row, 64'h0, '1, "unused slot after engine reset");

    // Receive-path reset alone while the engine waits for mark 3
    write_register(REG_CTRL, CTRL_TRACK_ENABLE | CTRL_RX_RESET);
    expect_register(REG_STATUS, 32'h2, 32'h3, "receive path alone in reset");
    write_register(REG_CTRL, CTRL_TRACK_ENABLE);
    #(20000.0);
    check(dac_data == 14'd5300 && u_monitor.dac_loads == loads,
          $sformatf("dac_data %0d after %0d loads across both resets, expected 5300 after %0d",
                    dac_data, u_monitor.dac_loads, loads));
    release_rx_before_mark(mark_rise(3), CTRL_TRACK_ENABLE);

    // The engine restarts on mark 3, and half-frame 2 is tracked again
    wait_rise(mark_rise(3) + SCHEDULE_RISES + 1500);
    expect_register(REG_HALF_FRAMES, 32'd0, '1, "HALF_FRAMES before the first half-frame after engine reset");
    wait_rise(mark_rise(4) + SCHEDULE_RISES + 1500);
    expect_register(REG_HALF_FRAMES, 32'd1, '1, "HALF_FRAMES after the first half-frame after engine reset");
    expect_register(REG_BROKEN_FRAMES, 32'd0, '1, "BROKEN_FRAMES after engine reset");
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, "locked again after engine reset");
    expect_register(REG_CELLS, 32'd3, 32'hF, "cells tracked again after engine reset");

    // Gain 256 and periodic samples repeat half-frame 0, so a row that starts
    // from the offset of its host value tracks exactly as there
    for (int row = 0; row < 3; row++) begin
      read_row(row, value);
      if (kept[row][13:0] == host_row_of(row)[13:0])
        check((value & cell_row_mask(0, row)) == (cell_row(0, row) & cell_row_mask(0, row)),
              $sformatf("row %0d reads 0x%016h after tracking again, expected 0x%016h", row, value,
                        cell_row(0, row)));
      else
        check(value[16] && offset_distance(int'(value[13:0]), int'(kept[row][13:0])) <= 1,
              $sformatf("row %0d reads 0x%016h after tracking again from 0x%016h", row, value, kept[row]));
    end
    check(u_monitor.frames == 3, $sformatf("%0d frame pulses in 20 ms", u_monitor.frames));
    check(dac_data == 14'd5300 && u_monitor.dac_loads == loads,
          $sformatf("dac_data %0d after %0d loads, expected 5300 after %0d", dac_data, u_monitor.dac_loads, loads));
    expect_final_gain(1, "AGC_GAIN adapted at the second mark after engine reset");
  endtask

  function automatic logic [63:0] host_row_of(input int slot);
    case (slot)
      0:       return host_row(0, 832);
      1:       return host_row(1, 3000);
      default: return host_row(2, 7000);
    endcase
  endfunction

  // One correction of 9,600, as the tracker applies it
  function automatic int wrap_offset(input int offset);
    return (offset < 0) ? offset + 9600 : (offset >= 9600) ? offset - 9600 : offset;
  endfunction

  function automatic int offset_distance(input int a, input int b);
    int d;
    d = (a - b + 9600) % 9600;
    return (d > 4800) ? 9600 - d : d;
  endfunction

  // ========================================================================
  // Reset rule
  // ========================================================================
  // Each reset alone, in mid-traffic, and the earliest access after it ends.
  // A release with the LOCK_CHANGE interrupt sets its bit here at time 0.
  logic [31:0] lock_change_bit = 32'h0;

  // ------------------------------------------------------------------------
  // rst_n: a write across the release, then the first write after it
  // ------------------------------------------------------------------------
  // Chip select falls while rst_n is low, and rst_n rises between clocks 20
  // and 21, so the write began before the release and must be dropped. The
  // first transfer 20 ns after the next release is a write, which must take
  // effect.
  task automatic first_write_after_rst_n();
    logic [71:0] received;
    rst_n = 1'b0;
    u_rx.relearn();
    #(300.0);
    fork
      u_spi.transfer({COMMAND_WRITE, REG_THRESHOLD, 32'h0000_0555, 16'h0}, 56, received);
      begin
        #(2025.0);
        rst_n = 1'b1;
      end
    join
    check(received === '0, "spi_miso moved in a write cut by the release of rst_n");
    expect_register(REG_THRESHOLD, THRESHOLD_RESET, '1, "THRESHOLD after a write across the release of rst_n");

    rst_n = 1'b0;
    u_rx.relearn();
    #(300.0);
    rst_n = 1'b1;
    #(20.0);
    u_spi.back_to_back = 1'b1;
    write_register(REG_THRESHOLD, 32'h0000_0777);
    expect_register(REG_THRESHOLD, 32'h0000_0777, '1, "THRESHOLD written in the first transfer after rst_n");
    expect_register(REG_SPI_DROPS, 32'h0, '1, "SPI_DROPS after the first write after rst_n");
    u_spi.back_to_back = 1'b0;
  endtask

  // ------------------------------------------------------------------------
  // SPI reset: the first transfer after a cut one
  // ------------------------------------------------------------------------
  // Chip select is high for half a clock period between the transfers.
  task automatic first_transfers_after_spi_reset();
    logic [71:0] received;
    logic [31:0] data;
    logic [7:0]  status;
    u_spi.back_to_back = 1'b1;
    u_spi.transfer({COMMAND_WRITE, REG_THRESHOLD, 32'h0000_0999, 16'h0}, 40, received);
    write_register(REG_THRESHOLD, 32'h0000_0ABC);
    u_spi.transfer({COMMAND_READ, REG_THRESHOLD, 48'h0}, 40, received);
    u_spi.read(REG_THRESHOLD, data, status);
    u_spi.back_to_back = 1'b0;
    check(status == SPI_OK && data == 32'h0000_0ABC,
          $sformatf("first read after a cut read returns 0x%08h with status 0x%02h, expected 0x00000ABC", data,
                    status));
  endtask

  // ------------------------------------------------------------------------
  // Engine reset: a window write in it, then the first write after it
  // ------------------------------------------------------------------------
  // The low half written in reset is dropped, so the row takes the halves
  // written from the first transfer after the release.
  task automatic first_write_after_engine_release();
    logic [31:0] drops;
    read_register(REG_SPI_DROPS, drops);
    write_register(REG_CTRL, CTRL_ENGINE_RESET);
    u_spi.back_to_back = 1'b1;
    write_register(STATE_WINDOW + 16'd48, 32'h0BAD_0BAD);
    write_register(REG_CTRL, 32'h0);
    write_register(STATE_WINDOW + 16'd48, 32'h2468_1357);
    write_register(STATE_WINDOW + 16'd49, 32'h9BDF_ACE0);
    u_spi.back_to_back = 1'b0;
    expect_row(24, 64'h9BDF_ACE0_2468_1357, '1, "row written in the first transfers after engine release");
    expect_register(REG_SPI_DROPS, drops + 32'd1, '1, "SPI_DROPS after a window write in engine reset");
  endtask

  // ------------------------------------------------------------------------
  // Receive-path reset: the first samples after the release
  // ------------------------------------------------------------------------
  // The reset lasts 400 rises and its release ends 32 rises (1 us) ahead of
  // a mark, so the mark sample is among the first samples that the receive
  // path can take. Samples in the reset are dropped and counted. The caller
  // checks at the schedule after the next mark that the half-frame opened
  // by this mark was stored whole and judged valid.
  localparam longint RX_RESET_RISES     = 400;
  localparam longint RELEASE_LEAD_RISES = 32;

  task automatic release_rx_before_mark(input longint mark, input logic [31:0] control);
    logic [31:0] drops_before;
    logic [31:0] drops_after;
    longint      dropped;
    read_register(REG_SAMPLE_DROPS, drops_before);
    write_at(mark - RELEASE_LEAD_RISES - RX_RESET_RISES, REG_CTRL, control | CTRL_RX_RESET);
    write_at(mark - RELEASE_LEAD_RISES, REG_CTRL, control);
    read_register(REG_SAMPLE_DROPS, drops_after);
    expect_register(REG_STATUS, 32'h0, 32'h3, "receive path released ahead of the mark");
    dropped = longint'(drops_after[15:0]) - longint'(drops_before[15:0]);
    check(dropped >= RX_RESET_RISES - 16 && dropped <= RX_RESET_RISES + 16,
          $sformatf("SAMPLE_DROPS rose by %0d for a receive-path reset of %0d samples", dropped, RX_RESET_RISES));
  endtask

  // ------------------------------------------------------------------------
  // Receive-path reset while locked: the fall at the broken half-frame
  // ------------------------------------------------------------------------
  // LOCKED holds through the reset, so a clear after the release leaves
  // LOCK_CHANGE clear. The engine's judgment of the broken half-frame then
  // drops LOCKED and sets the bit.
  task automatic clear_lock_change_while_locked(input string what);
    write_register(REG_IRQ_STATUS, lock_change_bit);
    expect_register(REG_IRQ_STATUS, 32'h0, lock_change_bit, {what, ": LOCK_CHANGE cleared"});
    expect_register(REG_STATUS, 32'h1 << STATUS_LOCKED, 32'h1 << STATUS_LOCKED, {what, ": still locked"});
  endtask

  task automatic expect_lock_change_fall(input string what);
    expect_register(REG_IRQ_STATUS, lock_change_bit, lock_change_bit, {what, ": LOCK_CHANGE set by the fall"});
  endtask

  // ========================================================================
  // Mutant survivors
  // ========================================================================

  // ------------------------------------------------------------------------
  // Gain after the last mark of a run
  // ------------------------------------------------------------------------
  // The AGC's pending-write flag decides at each mark whether the written
  // gain replaces the adapted one. A fault there can show only at a mark
  // that falls an odd number of core_clk cycles after the previous mark or
  // write, and that spacing varies from run to run, so the gain is read
  // once more after the last mark of the long runs.
  task automatic expect_final_gain(input int gain_index, input string what);
    expect_register(REG_AGC_GAIN, 32'(expected_gain[gain_index][11:0]), '1, what);
  endtask

  // ========================================================================
  // Runs of later releases
  // ========================================================================
  // The bench patch of each later release replaces these two.
  `include "lock_change_tests.svh"

  function automatic int release_limit(input string name);
    case (name)
      "lock_change": return 21;
      "lock_reset":  return 15;
      default:       return 0;
    endcase
  endfunction

  task automatic run_release_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "lock_change": test_lock_change();
      "lock_reset":  test_lock_reset();
      default:       known = 1'b0;
    endcase
  endtask
endmodule
