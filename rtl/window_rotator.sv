// ==========================================================================
// window_rotator.sv  Word and sample selection of the pass window
// ==========================================================================

module window_rotator
  import polcalock_pkg::*;
(
  input  logic                          clk,

  // Selects, presented with the tap's read requests
  input  logic [2:0]                    word_select,
  input  logic [1:0]                    sample_select,

  // Read-capture registers of the banks
  input  logic [BANKS*WORD_WIDTH-1:0]   bank_data,

  // Lane samples
  output logic [LANES*SAMPLE_WIDTH-1:0] lane_sample
);

  localparam int WINDOW_SAMPLES = LANES + 3;
  localparam int WINDOW_WORDS = (LANES + 6) / 4;
  localparam int SECOND_WORDS = WINDOW_WORDS + 1;
  localparam int FIRST_WORDS = (WINDOW_WORDS + 3 < BANKS) ? WINDOW_WORDS + 3 : BANKS;

  logic [2:0] word_select_delay [3];
  logic [1:0] sample_select_delay [4];

  logic [FIRST_WORDS*WORD_WIDTH-1:0]      rotate_four;
  logic [SECOND_WORDS*WORD_WIDTH-1:0]     rotate_two;
  logic [WINDOW_SAMPLES*SAMPLE_WIDTH-1:0] rotate_one;
  logic [WINDOW_SAMPLES*SAMPLE_WIDTH-1:0] window;

  // Select alignment
  // The selects are issued with the bank request, one register ahead of
  // the macro access and two ahead of the read capture. The word stage
  // therefore takes them three registers late and the sample stage four.
  always_ff @(posedge clk) begin
    word_select_delay[0] <= word_select;
    word_select_delay[1] <= word_select_delay[0];
    word_select_delay[2] <= word_select_delay[1];
    sample_select_delay[0] <= sample_select;
    sample_select_delay[1] <= sample_select_delay[0];
    sample_select_delay[2] <= sample_select_delay[1];
    sample_select_delay[3] <= sample_select_delay[2];
  end

  // Word stage
  // Window word i is bank (word_select + i) mod 8, taken by a rotation in
  // steps of four, two and one words. Each step forms only the words that
  // the later steps use.
  always_comb begin
    for (int i = 0; i < FIRST_WORDS; i++) begin
      rotate_four[i*WORD_WIDTH +: WORD_WIDTH] = word_select_delay[2][2]
          ? bank_data[((i + 4) % BANKS)*WORD_WIDTH +: WORD_WIDTH]
          : bank_data[i*WORD_WIDTH +: WORD_WIDTH];
    end
    for (int i = 0; i < SECOND_WORDS; i++) begin
      rotate_two[i*WORD_WIDTH +: WORD_WIDTH] = word_select_delay[2][1]
          ? rotate_four[((i + 2) % BANKS)*WORD_WIDTH +: WORD_WIDTH]
          : rotate_four[i*WORD_WIDTH +: WORD_WIDTH];
    end
    for (int s = 0; s < WINDOW_SAMPLES; s++) begin
      rotate_one[s*SAMPLE_WIDTH +: SAMPLE_WIDTH] = word_select_delay[2][0]
          ? rotate_two[s*SAMPLE_WIDTH + WORD_WIDTH +: SAMPLE_WIDTH]
          : rotate_two[s*SAMPLE_WIDTH +: SAMPLE_WIDTH];
    end
  end

  always_ff @(posedge clk) begin
    window <= rotate_one;
  end

  // Sample stage
  always_ff @(posedge clk) begin
    for (int j = 0; j < LANES; j++) begin
      case (sample_select_delay[3])
        2'd0: lane_sample[j*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= window[j*SAMPLE_WIDTH +: SAMPLE_WIDTH];
        2'd1: lane_sample[j*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= window[(j + 1)*SAMPLE_WIDTH +: SAMPLE_WIDTH];
        2'd2: lane_sample[j*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= window[(j + 2)*SAMPLE_WIDTH +: SAMPLE_WIDTH];
        2'd3: lane_sample[j*SAMPLE_WIDTH +: SAMPLE_WIDTH] <= window[(j + 3)*SAMPLE_WIDTH +: SAMPLE_WIDTH];
      endcase
    end
  end

endmodule
