// ==========================================================================
// polcalock_tb_pkg.sv  Register map and error log of the testbench
// ==========================================================================

`timescale 1ns/1ps

package polcalock_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // ------------------------------------------------------------------------
  // SPI commands and status byte
  // ------------------------------------------------------------------------
  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  localparam logic [7:0] SPI_OK       = 8'h01;
  localparam logic [7:0] SPI_RESET    = 8'h02;
  localparam logic [7:0] SPI_BIST     = 8'h04;
  localparam logic [7:0] SPI_LATE     = 8'h08;
  localparam logic [7:0] SPI_UNMAPPED = 8'h10;

  // ------------------------------------------------------------------------
  // Registers
  // ------------------------------------------------------------------------
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0001;
  localparam logic [15:0] REG_STATUS        = 16'h0002;
  localparam logic [15:0] REG_IRQ_STATUS    = 16'h0003;
  localparam logic [15:0] REG_IRQ_ENABLE    = 16'h0004;
  localparam logic [15:0] REG_SEARCH_CMD    = 16'h0005;
  localparam logic [15:0] REG_SEARCH_CYCLES = 16'h0006;
  localparam logic [15:0] REG_SEARCH_COUNT  = 16'h0007;
  localparam logic [15:0] REG_THRESHOLD     = 16'h0008;
  localparam logic [15:0] REG_CELLS         = 16'h0009;
  localparam logic [15:0] REG_DAC_WORD      = 16'h000A;
  localparam logic [15:0] REG_DAC_MANUAL    = 16'h000B;
  localparam logic [15:0] REG_TARGET_OFFSET = 16'h000C;
  localparam logic [15:0] REG_KALMAN        = 16'h000D;
  localparam logic [15:0] REG_AGC_CTRL      = 16'h000E;
  localparam logic [15:0] REG_AGC_GAIN      = 16'h000F;
  localparam logic [15:0] REG_SAMPLE_DROPS  = 16'h0010;
  localparam logic [15:0] REG_HALF_FRAMES   = 16'h0011;
  localparam logic [15:0] REG_BROKEN_FRAMES = 16'h0012;
  localparam logic [15:0] REG_PHASE         = 16'h0013;
  localparam logic [15:0] REG_FREQUENCY     = 16'h0014;
  localparam logic [15:0] REG_SPI_DROPS     = 16'h0015;
  localparam logic [15:0] REG_CONFIG        = 16'h0016;
  localparam logic [15:0] REG_BIST_CTRL     = 16'h0020;
  localparam logic [15:0] REG_BIST_STATUS   = 16'h0021;
  localparam logic [15:0] REG_BIST_CYCLES   = 16'h0022;
  localparam logic [15:0] TRACE_WINDOW      = 16'h1000;
  localparam logic [15:0] STATE_WINDOW      = 16'h2000;

  // CTRL fields
  localparam logic [31:0] CTRL_ENGINE_RESET = 32'h01;
  localparam logic [31:0] CTRL_RX_RESET     = 32'h02;
  localparam logic [31:0] CTRL_SEARCH_AUTO  = 32'h04;
  localparam logic [31:0] CTRL_TRACK_ENABLE = 32'h08;
  localparam logic [31:0] CTRL_LOOP_ENABLE  = 32'h10;
  localparam logic [31:0] CTRL_CAPTURE_ARM  = 32'h20;

  // STATUS fields
  localparam int STATUS_ENGINE_IN_RESET = 0;
  localparam int STATUS_RX_IN_RESET     = 1;
  localparam int STATUS_SEARCH_BUSY     = 2;
  localparam int STATUS_SEARCH_PENDING  = 3;
  localparam int STATUS_BIST_BUSY       = 4;
  localparam int STATUS_BIST_DONE       = 5;
  localparam int STATUS_LOCKED          = 6;
  localparam int STATUS_STATE_READY     = 7;
  localparam int STATUS_CAPTURE_DONE    = 8;

  // IRQ fields
  localparam int IRQ_SEARCH_DONE   = 0;
  localparam int IRQ_BIST_DONE     = 1;
  localparam int IRQ_SAMPLE_DROP   = 2;
  localparam int IRQ_START_IGNORED = 3;
  localparam int IRQ_CELL_LOST     = 4;
  localparam int IRQ_BROKEN_FRAME  = 5;
  localparam int IRQ_BIST_REFUSED  = 6;
  localparam int IRQ_LOCK_CHANGE   = 7;

  // BIST_CTRL fields
  localparam logic [31:0] BIST_ENABLE = 32'h1;
  localparam logic [31:0] BIST_START  = 32'h2;
  localparam logic [31:0] BIST_DIAG   = 32'h4;

  // Reset values
  localparam logic [31:0] ID_VALUE          = 32'h504C4E31;
  localparam logic [31:0] CTRL_RESET_VALUE  = 32'h00000003;
  localparam logic [31:0] THRESHOLD_RESET   = 32'h00000800;
  localparam logic [31:0] DAC_MID_SCALE     = 32'd8192;
  localparam logic [31:0] TARGET_RESET      = 32'd832;
  localparam logic [31:0] KALMAN_RESET      = 32'h00060402;
  localparam logic [31:0] AGC_GAIN_RESET    = 32'd256;

  // ------------------------------------------------------------------------
  // Time base and bounds
  // ------------------------------------------------------------------------
  localparam longint HALF_FRAME_RISES  = 153600;
  localparam longint FRAME_RISES       = 307200;
  localparam longint SCHEDULE_RISES    = 160 * 16;
  localparam int     FRAME_PULSE_RISES = 64;
  localparam int     PPS_RISES         = 3072;
  localparam int     SEARCH_WORK       = 3686400;
  localparam int     SEARCH_OVERHEAD   = 128;
  localparam int     BIST_CYCLE_BOUND  = 8000;
  localparam int     MACROS            = 10;
  localparam int     CAPTURE_SAMPLES   = 448;
  localparam int     CAPTURE_FIRST_ROW = 32;
  localparam int     FILTER_ROW        = 16;
  localparam int     STATE_ROWS        = 18;

  // ------------------------------------------------------------------------
  // Error log
  // ------------------------------------------------------------------------
  int unsigned error_count = 0;
  string       first_error = "";
  int unsigned check_count = 0;

  // The first failure ends the run, so that a failing run costs no more
  // than the time to its first wrong output.
  function automatic void fail(input string text);
    error_count++;
    $display("[%t] CHECK FAILED %s", $realtime, text);
    if (error_count == 1) begin
      first_error = text;
      $display("checks: %0d, failed: %0d", check_count, error_count);
      $display("BENCH FAIL %s", first_error);
      $finish;
    end
  endfunction

  function automatic void check(input bit condition, input string text);
    check_count++;
    if (!condition)
      fail(text);
  endfunction

endpackage
