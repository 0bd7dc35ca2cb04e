// ==========================================================================
// magnitude.sv  Max plus half min magnitude estimate
// ==========================================================================

module magnitude (
  input  logic signed [16:0] re,
  input  logic signed [16:0] im,
  output logic        [15:0] mag
);

  logic [16:0] absolute_re;
  logic [16:0] absolute_im;
  logic        re_larger;
  logic [17:0] estimate_re;
  logic [17:0] estimate_im;
  logic [17:0] estimate;

  // A 17-bit absolute value holds 65,536, the magnitude of -65,536.
  assign absolute_re = re[16] ? 17'(-re) : 17'(re);
  assign absolute_im = im[16] ? 17'(-im) : 17'(im);

  // Both sums are formed beside the comparison, which then only selects.
  assign re_larger = absolute_re > absolute_im;
  assign estimate_re = 18'(absolute_re) + 18'(absolute_im >> 1);
  assign estimate_im = 18'(absolute_im) + 18'(absolute_re >> 1);
  assign estimate = re_larger ? estimate_re : estimate_im;

  assign mag = (estimate > 18'd65535) ? 16'hffff : estimate[15:0];

endmodule
