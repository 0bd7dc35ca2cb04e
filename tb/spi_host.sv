// ==========================================================================
// spi_host.sv  Mode 0 SPI master of the testbench
// ==========================================================================

`timescale 1ns/1ps

module spi_host (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  import polcalock_tb_pkg::*;

  // Bus timing, 10 MHz unless a test sets a longer half period
  localparam realtime FAST_HALF_PERIOD = 50.0;
  localparam realtime MOSI_DELAY       = 30.0;
  localparam realtime MISO_SETUP       = 1.0;

  realtime half_period = FAST_HALF_PERIOD;

  // Chip select stays high for 100 ns, or for 50 ns when transfers run
  // back to back
  bit back_to_back = 1'b0;

  // A transfer waits with spi_sclk low before clock pause_clock for as long
  // as held is set, so that the testbench can place that edge in time
  int pause_clock = 0;
  bit held = 1'b0;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  end

  // ------------------------------------------------------------------------
  // One transfer of 1 to 72 clocks
  // ------------------------------------------------------------------------
  // Bit 71 of sent and received is clock 1. MISO is sampled just before each
  // rising edge, so received[72 - c] holds what the slave launched on the
  // rising edge of clock c - 1.
  task automatic transfer(input logic [71:0] sent, input int clocks, output logic [71:0] received);
    received = '0;
    spi_cs_n = 1'b0;
    spi_mosi = sent[71];
    #(half_period - MISO_SETUP);
    for (int i = 0; i < clocks; i++) begin
      if (i + 1 == pause_clock)
        wait (!held);
      received[71 - i] = spi_miso;
      #(MISO_SETUP);
      spi_sclk = 1'b1;
      #(MOSI_DELAY);
      if (i < 71)
        spi_mosi = sent[70 - i];
      #(half_period - MOSI_DELAY);
      spi_sclk = 1'b0;
      #(half_period - MISO_SETUP);
    end
    #(MISO_SETUP);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    if (back_to_back)
      #(50.0);
    else
      #(100.0);
  endtask

  // ------------------------------------------------------------------------
  // Register write, 56 clocks
  // ------------------------------------------------------------------------
  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [71:0] received;
    transfer({COMMAND_WRITE, address, data, 16'h0000}, 56, received);
    if (received !== '0)
      fail($sformatf("spi_miso not 0 during write of 0x%04h", address));
  endtask

  // ------------------------------------------------------------------------
  // Register read, 72 clocks with turnaround and status
  // ------------------------------------------------------------------------
  task automatic read(input logic [15:0] address, output logic [31:0] data, output logic [7:0] status);
    logic [71:0] received;
    transfer({COMMAND_READ, address, 48'h0}, 72, received);
    data = received[39:8];
    status = received[7:0];
    if (received[71:40] !== '0)
      fail($sformatf("spi_miso not 0 before the data field of read 0x%04h (0x%08h)",
                     address, received[71:40]));
    if ($isunknown(received[39:0]))
      fail($sformatf("read 0x%04h returned unknown bits (0x%08h, status 0x%02h)", address, data, status));
    else if (status[7:5] != 3'b000 || $countones(status[4:0]) != 1)
      fail($sformatf("read 0x%04h returned malformed status 0x%02h", address, status));
    else if (status != SPI_OK && data != 32'h0)
      fail($sformatf("read 0x%04h with status 0x%02h returned data 0x%08h, not 0",
                     address, status, data));
  endtask

endmodule
