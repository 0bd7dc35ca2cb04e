// ==========================================================================
// reset_sync.sv  Reset synchronizer with test-mode bypass
// ==========================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_en,
  output logic sync_rst_n
);

  logic stage1_q;
  logic stage2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  // Test bypass so the tester drives every reset from the pin. It is one kit
  // mux cell, since a bypass built of gates lets rst_n reach the registers
  // past the synchronizer in functional mode.
  sg13g2_mux2_1 u_cell (
    .A0 (stage2_q),
    .A1 (rst_n),
    .S  (test_en),
    .X  (sync_rst_n)
  );

endmodule
