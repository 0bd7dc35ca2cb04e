// ==========================================================================
// scan_out_gate.sv  Scan output gated by scan enable
// ==========================================================================

module scan_out_gate (
  input  logic scan_en,
  output logic scan_out
);

  logic chain_tail;

  // Scan stitching connects the chain's last flop in place of this tie
  (* keep *)
  sg13g2_tielo u_tie (
    .L_LO (chain_tail)
  );

  (* keep *)
  sg13g2_and2_1 u_and (
    .A (scan_en),
    .B (chain_tail),
    .X (scan_out)
  );

endmodule
