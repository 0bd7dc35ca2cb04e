// ==========================================================================
// history_bank.sv  History SRAM bank with read-capture register
// ==========================================================================

module history_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  // Next-cycle requests
  input  logic        read_next,
  input  logic [8:0]  read_row_next,
  input  logic        write_next,
  input  logic [8:0]  write_row_next,
  input  logic [63:0] write_data_next,

  // Read data
  output logic [63:0] bank_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_block,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] sram_dout
);

  logic        memory_enable;
  logic        write_enable;
  logic        read_enable;
  logic [8:0]  address;
  logic [63:0] write_data;
  logic        sram_clk;

  // Request registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      write_enable <= 1'b0;
      read_enable <= 1'b0;
    end else begin
      memory_enable <= read_next | write_next;
      write_enable <= write_next & ~read_next;
      read_enable <= read_next;
      assert (!(read_next && write_next));
    end
  end

  always_ff @(posedge clk) begin
    address <= read_next ? read_row_next : write_row_next;
    write_data <= write_data_next;
  end

  // Macro clock
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (memory_enable | bist_men),
    .test_en   (test_en),
    .gated_clk (sram_clk)
  );

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (memory_enable & ~bist_block),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (sram_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (sram_clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // Read capture
  always_ff @(posedge clk) begin
    bank_data <= sram_dout;
  end

endmodule
