// ==========================================================================
// reset_control.sv  Domain clocks, reset synchronizers and soft resets
// ==========================================================================

module reset_control (
  input  logic core_clk,
  input  logic rx_clk,
  input  logic spi_sclk,
  input  logic rst_n,
  input  logic spi_cs_n,
  input  logic test_mode,
  input  logic ctrl_engine_reset,
  input  logic ctrl_rx_reset,
  output logic clk,
  output logic rx_clk_int,
  output logic spi_clk_int,
  output logic core_rst_n,
  output logic engine_rst_n,
  output logic rxpath_core_rst_n,
  output logic rxpath_rst_n,
  output logic timer_rst_n,
  output logic spi_rst_n,
  output logic spi_por_n,
  output logic test_en
);

  logic engine_soft_n;
  logic rxpath_soft_n;
  logic engine_source_n;
  logic rxpath_source_n;

  assign clk = core_clk;
  assign test_en = test_mode;

  // Test clock selection
  clock_mux u_rx_clock_mux (
    .clk0    (rx_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (rx_clk_int)
  );

  clock_mux u_spi_clock_mux (
    .clk0    (spi_sclk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (spi_clk_int)
  );

  // Soft reset sources
  // The control bits come from core flops, so these sources change only
  // at a core_clk edge or with rst_n and cannot glitch. Test mode masks
  // them, so the pin alone resets every domain during scan.
  assign engine_soft_n = ~ctrl_engine_reset | test_mode;
  assign rxpath_soft_n = ~(ctrl_rx_reset | ctrl_engine_reset) | test_mode;
  assign engine_source_n = rst_n & engine_soft_n;
  assign rxpath_source_n = rst_n & rxpath_soft_n;

  // Core domain
  reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sync_rst_n (core_rst_n)
  );

  reset_sync u_engine_reset_sync (
    .clk        (clk),
    .rst_n      (engine_source_n),
    .test_en    (test_en),
    .sync_rst_n (engine_rst_n)
  );

  reset_sync u_rxpath_core_reset_sync (
    .clk        (clk),
    .rst_n      (rxpath_source_n),
    .test_en    (test_en),
    .sync_rst_n (rxpath_core_rst_n)
  );

  // Receive domain
  reset_sync u_rxpath_reset_sync (
    .clk        (rx_clk_int),
    .rst_n      (rxpath_source_n),
    .test_en    (test_en),
    .sync_rst_n (rxpath_rst_n)
  );

  reset_sync u_timer_reset_sync (
    .clk        (rx_clk_int),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .sync_rst_n (timer_rst_n)
  );

  // SPI domain
  // spi_sclk stops between transfers, so a synchronizer would hold the
  // shift logic in reset into the next frame. The chip select releases it
  // instead, and its recovery is timed through the input budget. After
  // rst_n rises, the slave stays in reset until the core has sampled
  // spi_cs_n high, so a frame whose clocks began before the release is
  // ignored whole. The sampler runs through reset, so a frame that begins
  // after the release is served at once.
  logic cs_high;
  logic spi_ready_q;

  sync_bit u_cs_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (spi_cs_n),
    .q     (cs_high)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_ready_q <= 1'b0;
    end else if (cs_high) begin
      spi_ready_q <= 1'b1;
    end
  end

  assign spi_rst_n = rst_n & (test_mode | (spi_ready_q & ~spi_cs_n));
  assign spi_por_n = rst_n;

endmodule
