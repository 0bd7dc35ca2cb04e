// ==========================================================================
// output_timer.sv  Frame timer, DAC word, frame pulse and 1PPS
// ==========================================================================

module output_timer
  import polcalock_pkg::*;
(
  input  logic        rx_clk,
  input  logic        timer_rst_n,
  input  logic [13:0] held_dac,
  input  logic [4:0]  held_step,
  input  logic        held_toggle,
  output logic [13:0] dac_data,
  output logic        dac_load,
  output logic        frame_pulse,
  output logic        pps,
  output logic        boundary
);

  localparam logic [13:0] MID_SCALE  = 14'd8192;
  localparam int          STEP_LIMIT = 8;

  // A step is taken at the count 129 before its boundary, the last from
  // which a skip of 128 counts still lands on the boundary.
  localparam int          STEP_LEAD    = STEP_LIMIT * DECIMATION + 1;
  localparam logic [18:0] END_COUNT    = 19'(FRAME_COUNTS);
  localparam logic [18:0] HALF_COUNT   = 19'(HALF_FRAME_COUNTS);
  localparam logic [18:0] FIRST_POINT  = 19'(HALF_FRAME_COUNTS - STEP_LEAD);
  localparam logic [18:0] SECOND_POINT = 19'(FRAME_COUNTS - STEP_LEAD);
  localparam logic [18:0] PULSE_COUNT  = 19'(FRAME_PULSE_COUNTS);
  localparam logic [18:0] PPS_COUNT    = 19'(PPS_COUNTS);
  localparam logic [6:0]  LAST_FRAME   = 7'(FRAMES_PER_SECOND - 1);

  // --------------------------------------------------------------------------
  // Held word from the core
  // --------------------------------------------------------------------------
  logic       toggle_sync;
  logic       toggle_seen;
  logic [1:0] settle;
  logic       reload;
  logic       new_word;
  logic       load_next;
  logic       step_pending;
  logic [4:0] step;
  logic [4:0] clamped_step;

  sync_bit u_toggle_sync (
    .clk   (rx_clk),
    .rst_n (timer_rst_n),
    .d     (held_toggle),
    .q     (toggle_sync)
  );

  // The word is reloaded once the synchronizer holds the toggle, so that
  // a toggle already set at release is not taken as a new word.
  assign reload   = settle == 2'd1;
  assign new_word = settle == 2'd0 && toggle_sync != toggle_seen;

  always_comb begin
    if (signed'(held_step) > 5'(STEP_LIMIT))
      clamped_step = 5'(STEP_LIMIT);
    else if (signed'(held_step) < -5'(STEP_LIMIT))
      clamped_step = -5'(STEP_LIMIT);
    else
      clamped_step = held_step;
  end

  // --------------------------------------------------------------------------
  // Frame counter with step hold and skip
  // --------------------------------------------------------------------------
  logic [18:0] count;
  logic [6:0]  frame;
  logic [7:0]  hold;
  logic        step_point;
  logic        skip;
  logic [7:0]  step_counts;
  logic [18:0] advance;
  logic [18:0] next_count;

  assign step_point  = step_pending && (count == FIRST_POINT || count == SECOND_POINT);
  assign skip        = step_point && step[4];
  assign step_counts = step[4] ? {-step[3:0], 4'b0} : {step[3:0], 4'b0};
  assign advance     = skip ? 19'd1 + {11'b0, step_counts} : 19'd1;
  assign next_count  = count + advance;

  always_ff @(posedge rx_clk or negedge timer_rst_n) begin
    if (!timer_rst_n) begin
      settle       <= 2'd3;
      toggle_seen  <= 1'b0;
      dac_data     <= MID_SCALE;
      load_next    <= 1'b0;
      dac_load     <= 1'b0;
      step_pending <= 1'b0;
      step         <= '0;
      count        <= '0;
      frame        <= '0;
      hold         <= '0;
    end else begin
      if (settle != 2'd0)
        settle <= settle - 1'b1;

      if (reload || new_word) begin
        dac_data    <= held_dac;
        toggle_seen <= toggle_sync;
      end
      load_next <= reload || new_word;
      dac_load  <= load_next;

      // A word without a step leaves a waiting step in place
      if (new_word && clamped_step != '0) begin
        step_pending <= 1'b1;
        step         <= clamped_step;
      end else if (step_point) begin
        step_pending <= 1'b0;
      end

      if (hold != '0) begin
        hold <= hold - 1'b1;
      end else begin
        if (step_point && !skip)
          hold <= step_counts;
        if (next_count == END_COUNT) begin
          count <= '0;
          frame <= frame == LAST_FRAME ? '0 : frame + 1'b1;
        end else begin
          count <= next_count;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  always_ff @(posedge rx_clk or negedge timer_rst_n) begin
    if (!timer_rst_n) begin
      frame_pulse <= 1'b0;
      pps         <= 1'b0;
      boundary    <= 1'b0;
    end else begin
      frame_pulse <= count < PULSE_COUNT;
      pps         <= frame == '0 && count < PPS_COUNT;
      boundary    <= count == '0 || count == HALF_COUNT;
    end
  end

endmodule
