// ==========================================================================
// rx_capture.sv  DDR sample capture and half-frame mark insertion
// ==========================================================================

module rx_capture (
  input  logic        rx_clk,
  input  logic        rxpath_rst_n,
  input  logic        timer_rst_n,
  input  logic        rx_frame,
  input  logic [7:0]  rx_data,
  input  logic        boundary,
  output logic        sample_valid,
  output logic [16:0] sample_word,
  output logic        frame_seen
);

  logic [7:0] capture_i;
  logic [7:0] capture_q;
  logic       capture_frame;
  logic       frame_early;
  logic       mark_pending;
  logic       mark;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------
  always_ff @(posedge rx_clk or negedge rxpath_rst_n) begin
    if (!rxpath_rst_n) begin
      capture_i     <= '0;
      capture_frame <= 1'b0;
    end else begin
      capture_i     <= rx_data;
      capture_frame <= rx_frame;
    end
  end

  // The kit has no falling-edge flip-flop, so synthesis builds this one as a
  // rising-edge flip-flop on the inverted rx_clk.
  always_ff @(negedge rx_clk or negedge rxpath_rst_n) begin
    if (!rxpath_rst_n)
      capture_q <= '0;
    else
      capture_q <= rx_data;
  end

  // --------------------------------------------------------------------------
  // Sample register with the pending mark
  // --------------------------------------------------------------------------
  assign mark = (mark_pending || boundary) && capture_frame;

  always_ff @(posedge rx_clk or negedge rxpath_rst_n) begin
    if (!rxpath_rst_n) begin
      mark_pending <= 1'b0;
      sample_valid <= 1'b0;
      sample_word  <= '0;
    end else begin
      mark_pending <= (mark_pending || boundary) && !capture_frame;
      sample_valid <= capture_frame;
      if (capture_frame)
        sample_word <= {mark, capture_i, capture_q};
    end
  end

  // --------------------------------------------------------------------------
  // Frame strobe for drop counting
  // --------------------------------------------------------------------------
  // Runs through a receive-path reset, in step with sample_valid, so that
  // the FIFO counts the samples that arrive while the path is held.
  always_ff @(posedge rx_clk or negedge timer_rst_n) begin
    if (!timer_rst_n) begin
      frame_early <= 1'b0;
      frame_seen  <= 1'b0;
    end else begin
      frame_early <= rx_frame;
      frame_seen  <= frame_early;
    end
  end

endmodule
