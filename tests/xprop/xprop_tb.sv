// ==========================================================================
// xprop_tb.sv  Known control outputs after reset
// ==========================================================================

`timescale 1ns/1ps

module xprop_tb;

  localparam real RESET_TIME  = 1000.0;
  localparam real SETTLE_TIME = 2000.0;
  localparam real CHECK_TIME  = 20000.0;
  localparam int  OUTPUTS     = 23;

  // ------------------------------------------------------------------------
  // Pads
  // ------------------------------------------------------------------------
  logic        core_clk = 1'b0;
  logic        rx_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n;
  logic        rx_frame = 1'b1;
  logic [7:0]  rx_data = 8'h00;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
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

  // ------------------------------------------------------------------------
  // Clocks
  // ------------------------------------------------------------------------
  // The core clock alternates half periods of 4.347 and 4.348 ns.
  initial begin
    #1.3;
    forever begin
      #4.347 core_clk = ~core_clk;
      #4.348 core_clk = ~core_clk;
    end
  end

  initial begin
    #5.1;
    forever #16.276 rx_clk = ~rx_clk;
  end

  initial begin
    #7.9;
    forever #50.0 spi_sclk = ~spi_sclk;
  end

  // ------------------------------------------------------------------------
  // Output monitor
  // ------------------------------------------------------------------------
  wire [OUTPUTS-1:0] control = {dac_data, dac_load, frame_pulse, pps, spi_miso, irq, scan_out};

  function automatic string output_name(input int index);
    if (index < 4)  return $sformatf("scan_out[%0d]", index);
    if (index == 4) return "irq";
    if (index == 5) return "spi_miso";
    if (index == 6) return "pps";
    if (index == 7) return "frame_pulse";
    if (index == 8) return "dac_load";
    return $sformatf("dac_data[%0d]", index - 9);
  endfunction

  bit                checking = 1'b0;
  logic [OUTPUTS-1:0] unknown = '0;
  realtime           first_unknown [OUTPUTS];

  task automatic note_unknown();
    for (int index = 0; index < OUTPUTS; index++)
      if ($isunknown(control[index]) && !unknown[index]) begin
        unknown[index] = 1'b1;
        first_unknown[index] = $realtime;
      end
  endtask

  always @(control)
    if (checking) note_unknown();

  // Loads of the DAC word after the release of rst_n
  int dac_loads;

  always @(posedge dac_load)
    if (rst_n === 1'b1) dac_loads <= dac_loads + 1;

  // ------------------------------------------------------------------------
  // Reset and check
  // ------------------------------------------------------------------------
  // +no_reset leaves rst_n high from the start, so the registers keep
  // their unknown start state and the check must fail.
  initial begin
    string names;

    dac_loads = 0;
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      $display("rst_n is never asserted");
    end else begin
      rst_n = 1'b0;
    end
    #(RESET_TIME);
    rst_n = 1'b1;
    #(SETTLE_TIME);

    checking = 1'b1;
    note_unknown();
    #(CHECK_TIME);
    checking = 1'b0;

    if (unknown == '0) begin
      $display("XPROP PASS %0d outputs known from %0.1f to %0.1f us, dac_data %0d after %0d loads",
               OUTPUTS, (RESET_TIME + SETTLE_TIME) / 1000.0,
               (RESET_TIME + SETTLE_TIME + CHECK_TIME) / 1000.0, dac_data, dac_loads);
    end else begin
      names = "";
      for (int index = OUTPUTS - 1; index >= 0; index--)
        if (unknown[index]) begin
          names = {names, " ", output_name(index)};
          $display("unknown %s first at %0.3f us", output_name(index), first_unknown[index] / 1000.0);
        end
      $display("XPROP FAIL%s", names);
      $error("%0d of %0d outputs were unknown after reset", $countones(unknown), OUTPUTS);
    end
    $finish;
  end

endmodule
