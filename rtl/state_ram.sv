// ==========================================================================
// state_ram.sv  Cell-state SRAM with read-capture register
// ==========================================================================

module state_ram (
  input  logic        clk,
  input  logic        test_en,

  // Functional port, applied at the next edge
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  row,
  input  logic [63:0] write_data,

  // Read data, two edges after the access
  output logic [63:0] read_data,

  // BIST port
  input  logic        bist_enable,
  input  logic        bist_block,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [63:0] sram_dout
);

  logic sram_clk;
  logic reading;

  // Macro clock
  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (access | bist_enable),
    .test_en   (test_en),
    .gated_clk (sram_clk)
  );

  RM_IHPSG13_1P_256x64_c2_bm_bist u_sram (
    .A_CLK       (sram_clk),
    .A_MEN       (access & ~bist_block),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (row),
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
    reading <= access & ~write;
    if (reading) begin
      read_data <= sram_dout;
    end
  end

endmodule
