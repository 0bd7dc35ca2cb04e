// ==========================================================================
// mbist_collar.sv  Per-macro BIST stage, compare and sticky fail
// ==========================================================================

module mbist_collar #(
  parameter int         DEPTH  = 512,
  parameter int         WIDTH  = 64,
  parameter logic [3:0] NUMBER = 4'd0,
  parameter bit         READ_CAPTURED = 1'b0,
  localparam int        ADDR_WIDTH = $clog2(DEPTH)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  bist_switch,
  input  logic                  bist_op_valid,
  input  logic                  bist_op_write,
  input  logic [8:0]            bist_op_addr,
  input  logic                  bist_op_data_one,
  input  logic                  bist_clear,
  input  logic                  bist_diag,
  input  logic [3:0]            bist_diag_sel,
  output logic                  sram_bist_men,
  output logic                  sram_bist_wen,
  output logic                  sram_bist_ren,
  output logic [ADDR_WIDTH-1:0] sram_bist_addr,
  output logic [WIDTH-1:0]      sram_bist_din,
  input  logic [WIDTH-1:0]      read_data,
  output logic                  bist_block,
  output logic                  bist_fail
);

  logic                  in_range;
  logic                  men_q;
  logic                  wen_q;
  logic                  ren_q;
  logic [ADDR_WIDTH-1:0] addr_q;
  logic                  data_one_q;
  logic                  block_q;
  logic                  diag_select_q;
  logic                  check_access_q;
  logic                  expect_access_q;
  logic                  check_capture_q;
  logic                  expect_capture_q;
  logic                  fail_q;
  logic [WIDTH-1:0]      capture_data;
  logic [WIDTH-1:0]      expected;
  logic                  mismatch;

  // Address mask
  generate
    if (ADDR_WIDTH < 9) begin : gen_mask
      assign in_range = (bist_op_addr[8:ADDR_WIDTH] == '0);
    end else begin : gen_full
      assign in_range = 1'b1;
    end
  endgenerate

  // Stage at the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      men_q <= 1'b0;
      wen_q <= 1'b0;
      ren_q <= 1'b0;
      addr_q <= '0;
      data_one_q <= 1'b0;
      block_q <= 1'b0;
      diag_select_q <= 1'b0;
    end else begin
      men_q <= bist_op_valid & in_range;
      wen_q <= bist_op_valid & in_range & bist_op_write;
      ren_q <= bist_op_valid & in_range & ~bist_op_write;
      addr_q <= bist_op_addr[ADDR_WIDTH-1:0];
      data_one_q <= bist_op_data_one;
      block_q <= bist_switch;
      diag_select_q <= bist_diag & (bist_diag_sel == NUMBER);
    end
  end

  assign sram_bist_men = men_q;
  assign sram_bist_wen = wen_q;
  assign sram_bist_ren = ren_q;
  assign sram_bist_addr = addr_q;
  assign sram_bist_din = {(WIDTH / 2){data_one_q, ~data_one_q}};
  assign bist_block = block_q;

  // Expectation pipeline
  // The macro reads at the edge after the stage, its output is captured at
  // the next edge and compared in the cycle after that.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_access_q <= 1'b0;
      expect_access_q <= 1'b0;
      check_capture_q <= 1'b0;
      expect_capture_q <= 1'b0;
    end else begin
      check_access_q <= ren_q;
      expect_access_q <= data_one_q;
      check_capture_q <= check_access_q;
      expect_capture_q <= expect_access_q ^ diag_select_q;
    end
  end

  // Read capture
  // A wrapper that registers the macro output every cycle already provides
  // this stage. Otherwise the collar adds it, because the macro output has
  // too little time left after its access for the compare.
  generate
    if (READ_CAPTURED) begin : gen_wrapper_capture
      assign capture_data = read_data;
    end else begin : gen_collar_capture
      logic [WIDTH-1:0] capture_q;

      always_ff @(posedge clk) begin
        capture_q <= read_data;
      end

      assign capture_data = capture_q;
    end
  endgenerate

  // Compare and sticky fail
  assign expected = {(WIDTH / 2){expect_capture_q, ~expect_capture_q}};
  assign mismatch = |(capture_data ^ expected);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 1'b0;
    end else if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (check_capture_q && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
