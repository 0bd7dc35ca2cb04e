// ==========================================================================
// rx_source.sv  DDR transceiver model aligned to the frame pulse
// ==========================================================================

`timescale 1ns/1ps

module rx_source (
  input  logic       rx_clk,
  input  logic       rst_n,
  input  logic       frame_pulse,
  output logic       rx_frame,
  output logic [7:0] rx_data
);

  import polcalock_tb_pkg::*;

  // Launch delays after each edge, inside the 2.0 to 6.5 ns window
  localparam realtime I_DELAY = 4.5;
  localparam realtime Q_DELAY = 3.0;

  logic [16:0] stimulus [HALF_FRAME_RISES];
  longint      rise_count = 0;
  longint      mark_rise = 0;
  longint      stream_rise = -1;
  longint      gap_rise = -1;
  longint      gap_rises = 0;
  bit          learning = 1'b0;
  bit          aligned = 1'b0;
  bit          frame_last = 1'b1;
  logic [7:0]  q_byte = 8'h00;

  initial begin
    rx_frame = 1'b0;
    rx_data = 8'h00;
  end

  // ------------------------------------------------------------------------
  // Stimulus file
  // ------------------------------------------------------------------------
  // Bit 16 marks an entry that the file did not fill.
  task automatic load(input string path);
    foreach (stimulus[n])
      stimulus[n] = 17'h10000;
    $readmemh(path, stimulus);
    foreach (stimulus[n])
      if (stimulus[n][16] !== 1'b0) begin
        fail($sformatf("%s holds no sample %0d", path, n));
        break;
      end
  endtask

  // The next frame_pulse rise after reset release defines sample 0
  function automatic void relearn();
    learning = 1'b1;
    frame_last = 1'b1;
  endfunction

  function automatic int sample_index(input longint rise);
    longint offset;
    offset = (rise - mark_rise) % HALF_FRAME_RISES;
    if (offset < 0)
      offset += HALF_FRAME_RISES;
    return int'(offset);
  endfunction

  // Samples start on the first of a group of 16, so that the decimator
  // phase after engine reset already matches the one the marks impose.
  function automatic void start_stream();
    longint rise;
    rise = rise_count + 8;
    while (sample_index(rise) % 16 != 0)
      rise++;
    stream_rise = rise;
  endfunction

  function automatic bit streaming();
    return aligned && stream_rise >= 0 && rise_count + 1 >= stream_rise &&
           !(rise_count + 1 >= gap_rise && rise_count + 1 < gap_rise + gap_rises);
  endfunction

  // rx_frame low from a given rise on, so those cycles carry no sample
  function automatic void drop_frame(input longint rise, input longint rises);
    gap_rise = rise;
    gap_rises = rises;
  endfunction

  // ------------------------------------------------------------------------
  // Rising edge: count, then launch Q of the sample just started
  // ------------------------------------------------------------------------
  initial forever begin
    @(posedge rx_clk);
    rise_count++;
    #(Q_DELAY);
    rx_data = q_byte;
  end

  // ------------------------------------------------------------------------
  // Falling edge: learn the mark, then launch I for the next rise
  // ------------------------------------------------------------------------
  initial forever begin
    logic [15:0] word;
    bit          frame;
    @(negedge rx_clk);
    if (learning) begin
      if (rst_n === 1'b1 && frame_pulse === 1'b1 && !frame_last) begin
        mark_rise = rise_count;
        aligned = 1'b1;
        learning = 1'b0;
      end
      frame_last = (frame_pulse !== 1'b0);
    end

    frame = streaming();
    word = frame ? stimulus[sample_index(rise_count + 1)][15:0] : 16'h0000;
    #(I_DELAY);
    rx_data = word[15:8];
    rx_frame = frame;
    q_byte = word[7:0];
  end

endmodule
