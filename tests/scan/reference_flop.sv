// ==========================================================================
// reference_flop.sv  Loadable flip-flop of the capture reference
// ==========================================================================

`timescale 1ns/1ps

module reference_flop (
  input  wire CLK,
  input  wire D,
  input  wire RESET_B,
  output wire Q
);

  logic state;

  assign Q = state;

  // An edge to an unknown clock keeps a state equal to D, as the kit's
  // table does. An unknown reset makes the state unknown, which is more
  // pessimistic than the kit and only masks bits.
  always @(posedge CLK or negedge RESET_B)
    if (RESET_B === 1'b0)
      state <= 1'b0;
    else if (RESET_B !== 1'b1)
      state <= 1'bx;
    else if (CLK === 1'b1)
      state <= D;
    else
      state <= state === D ? state : 1'bx;

endmodule
