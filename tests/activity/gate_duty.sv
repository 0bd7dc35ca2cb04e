// ==========================================================================
// gate_duty.sv  Enable duty of every clock gate and ungated register
// ==========================================================================

`timescale 1ns/1ps

module gate_duty (
  input logic clk,
  input logic enable,
  input logic test_en
);

  longint cycles;
  longint enabled;
  longint unknown;

  initial begin
    cycles = 0;
    enabled = 0;
    unknown = 0;
  end

  // Counted once the chip reset is released
  always @(posedge clk) begin
    if (polcalock_tb.dut.rst_n_core === 1'b1) begin
      cycles++;
      if (enable === 1'b1 || test_en === 1'b1)
        enabled++;
      else if (enable !== 1'b0)
        unknown++;
    end
  end

  final begin
    $display("GATE_DUTY %m %0d %0d %0d", enabled, cycles, unknown);
  end

endmodule

bind clock_gate gate_duty u_gate_duty (
  .clk     (clk),
  .enable  (enable),
  .test_en (test_en)
);

// A register on the free clock has no enable to watch, so its duty is the
// share of its clock's edges at which it took a new value. The monitor
// reads the value ahead of each edge's update, so a load is counted one
// edge late. The probes are written from the synthesized netlist.
module register_duty #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  longint           cycles;
  longint           changed;
  longint           unknown;
  logic [WIDTH-1:0] previous;
  bit               seen;

  initial begin
    cycles = 0;
    changed = 0;
    unknown = 0;
    seen = 1'b0;
  end

  always @(posedge clk) begin
    if (polcalock_tb.dut.rst_n_core === 1'b1) begin
      cycles++;
      if ($isunknown(value))
        unknown++;
      if (seen && value !== previous)
        changed++;
      previous = value;
      seen = 1'b1;
    end
  end

  final begin
    $display("REGISTER_DUTY %s %0d %0d %0d", NAME, changed, cycles, unknown);
  end

endmodule
