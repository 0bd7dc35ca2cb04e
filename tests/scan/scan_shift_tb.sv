// ==========================================================================
// scan_shift_tb.sv  Shift test of the four scan chains
// ==========================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  `include "scan_lengths.svh"

  localparam int  CHAINS = 4;
  localparam real PERIOD = 50.0;

  // A lag is accepted only with at least WINDOW bits of the stream seen
  // behind it, which the marker makes unique for every rotation of 0011.
  localparam logic [7:0] MARKER = 8'b1110_0101;
  localparam int  WINDOW = 32;
  localparam int  MARGIN = 64;

  function automatic int longest_chain();
    int longest = 0;
    foreach (SCAN_LENGTH[chain])
      if (SCAN_LENGTH[chain] > longest) longest = SCAN_LENGTH[chain];
    return longest;
  endfunction

  localparam int CYCLES = longest_chain() + MARGIN;

  // ------------------------------------------------------------------------
  // Pads
  // ------------------------------------------------------------------------
  logic        core_clk;
  logic        rx_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_frame = 1'b0;
  logic [7:0]  rx_data = 8'h00;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = 4'h0;
  wire  [13:0] dac_data;
  wire         dac_load;
  wire         frame_pulse;
  wire         pps;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  scan_out;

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

  // Test clock
  // Each cycle starts low and rises at its middle, so a falling-edge flop
  // at the head of a chain takes the bit of the same cycle as a rising one.
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  // ------------------------------------------------------------------------
  // Stream
  // ------------------------------------------------------------------------
  function automatic logic stream_bit(input int chain, input int cycle);
    if (cycle < 8)
      return MARKER[7 - cycle];
    return logic'(((cycle + chain) >> 1) & 1);
  endfunction

  logic [CHAINS-1:0] seen [CYCLES];

  // Smallest lag at which the whole stream seen matches the one sent
  function automatic int measured_length(input int chain);
    for (int lag = 0; lag <= CYCLES - WINDOW; lag++) begin
      bit match = 1'b1;
      for (int cycle = lag; cycle < CYCLES && match; cycle++)
        match = (seen[cycle][chain] === stream_bit(chain, cycle - lag));
      if (match)
        return lag;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------------
  // Reset, shift and check
  // ------------------------------------------------------------------------
  initial begin
    int    length;
    int    failures;
    string lengths;

    failures = 0;
    lengths = "";
    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);

    // Bits change after the falling edge and are read before the rising one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge core_clk);
      #(PERIOD / 10);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = stream_bit(chain, cycle);
      #(PERIOD * 3 / 10);
      seen[cycle] = scan_out;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      length = measured_length(chain);
      $display("chain %0d  length %0d  expected %0d  %s", chain, length, SCAN_LENGTH[chain],
               length == SCAN_LENGTH[chain] ? "pass" : "FAIL");
      if (length != SCAN_LENGTH[chain]) failures++;
      lengths = {lengths, $sformatf(" %0d", length)};
    end

    if (failures == 0) begin
      $display("CHAINS PASS lengths%s after %0d shift cycles", lengths, CYCLES);
    end else begin
      $display("CHAINS FAIL lengths%s after %0d shift cycles", lengths, CYCLES);
      $error("%0d of %0d chains differ from their expected length", failures, CHAINS);
    end
    $finish;
  end

endmodule
