// ==========================================================================
// output_monitor.sv  Frame pulse, 1PPS and DAC word checks
// ==========================================================================

`timescale 1ns/1ps

module output_monitor (
  input  logic        rx_clk,
  input  logic        rst_n,
  input  logic        frame_pulse,
  input  logic        pps,
  input  logic [13:0] dac_data,
  input  logic        dac_load
);

  import polcalock_tb_pkg::*;

  // Reset release to the first frame pulse, in rx_clk rises
  localparam longint START_BOUND = 8;

  longint      rise_count = 0;
  longint      release_rise = -1;
  bit          running = 1'b0;

  // Frame pulse and 1PPS
  longint      frames = 0;
  longint      first_pulse_rise = -1;
  longint      last_pulse_rise = -1;
  int          pulse_width = 0;
  int          pps_width = 0;
  int          pps_pulses = 0;
  bit          pulse_last = 1'b1;
  bit          pps_last = 1'b1;

  // Timer steps announced for the next frame pulse, in rx_clk rises
  longint      step_rises = 0;

  // DAC word
  int          dac_loads = 0;
  int          load_width = 0;
  logic [13:0] dac_last = '0;
  bit          change_pending = 1'b0;

  initial forever begin
    @(posedge rx_clk);
    rise_count++;
  end

  // ------------------------------------------------------------------------
  // Outputs launched by rise n are sampled at the falling edge after it
  // ------------------------------------------------------------------------
  initial forever begin
    @(negedge rx_clk);
    if (rst_n !== 1'b1) begin
      running = 1'b0;
      release_rise = -1;
      pulse_last = (frame_pulse !== 1'b0);
      pps_last = (pps !== 1'b0);
    end
    else if (!running) begin
      running = 1'b1;
      release_rise = rise_count;
      frames = 0;
      first_pulse_rise = -1;
      last_pulse_rise = -1;
      pulse_width = 0;
      pps_width = 0;
      pps_pulses = 0;
      step_rises = 0;
      change_pending = 1'b0;
      load_width = 0;
      dac_last = dac_data;
      watch_frame_pulse();
      watch_pps();
    end
    else begin
      watch_frame_pulse();
      watch_pps();
      if (rise_count > release_rise + START_BOUND)
        watch_dac();
      else
        dac_last = dac_data;
    end
  end

  // ------------------------------------------------------------------------
  // Frame pulse: 64 rises high, one every 307,200 rises and steps
  // ------------------------------------------------------------------------
  task automatic watch_frame_pulse();
    if (frame_pulse === 1'b1 && !pulse_last) begin
      if (frames == 0) begin
        first_pulse_rise = rise_count;
        if (rise_count - release_rise > START_BOUND)
          fail($sformatf("first frame_pulse %0d rises after reset release", rise_count - release_rise));
      end
      else begin
        if (rise_count != last_pulse_rise + FRAME_RISES + step_rises)
          fail($sformatf("frame_pulse %0d rose after %0d rises, not %0d", frames,
                         rise_count - last_pulse_rise, FRAME_RISES + step_rises));
        step_rises = 0;
      end
      last_pulse_rise = rise_count;
      frames++;
      pulse_width = 0;
    end
    if (frames == 0 && rise_count == release_rise + START_BOUND + 1 && frame_pulse !== 1'b1)
      fail($sformatf("no frame_pulse within %0d rises of reset release", START_BOUND));
    else if (frames > 0 && rise_count == last_pulse_rise + FRAME_RISES + step_rises + 1)
      fail($sformatf("no frame_pulse %0d rises after frame pulse %0d", FRAME_RISES + step_rises, frames - 1));
    if (frame_pulse === 1'b1) begin
      pulse_width++;
      if (pulse_width == FRAME_PULSE_RISES + 1)
        fail("frame_pulse high for more than 64 rises");
    end
    else if (frame_pulse !== 1'b0)
      fail("frame_pulse unknown");
    else if (pulse_last && frames > 0 && pulse_width != FRAME_PULSE_RISES)
      fail($sformatf("frame_pulse high for %0d rises, not 64", pulse_width));
    pulse_last = (frame_pulse !== 1'b0);
  endtask

  // A step s that the output timer applies before the next frame pulse
  // moves that pulse by 16 * s rises.
  function automatic void expect_step(input longint step);
    step_rises += 16 * step;
  endfunction

  // ------------------------------------------------------------------------
  // 1PPS: 3,072 rises high from the frame pulse of frame 0
  // ------------------------------------------------------------------------
  task automatic watch_pps();
    if (pps === 1'b1 && !pps_last) begin
      pps_pulses++;
      pps_width = 0;
      if (frames != 1 || rise_count != first_pulse_rise)
        fail($sformatf("pps rose at rise %0d, outside frame 0 (frame pulse %0d at %0d)",
                       rise_count, frames, last_pulse_rise));
    end
    if (pps === 1'b1) begin
      pps_width++;
      if (pps_width == PPS_RISES + 1)
        fail("pps high for more than 3072 rises");
    end
    else if (pps !== 1'b0)
      fail("pps unknown");
    else if (pps_last && pps_pulses > 0 && pps_width != PPS_RISES)
      fail($sformatf("pps high for %0d rises, not 3072", pps_width));
    if (frames > 0 && rise_count == first_pulse_rise + 1 && pps_pulses == 0)
      fail("pps did not rise with the frame pulse of frame 0");
    pps_last = (pps !== 1'b0);
  endtask

  // ------------------------------------------------------------------------
  // DAC word changes only with a one-rise dac_load
  // ------------------------------------------------------------------------
  task automatic watch_dac();
    if (dac_load === 1'b1) begin
      if (load_width == 0)
        dac_loads++;
      load_width++;
      if (load_width == 2)
        fail("dac_load high for more than one rise");
    end
    else if (dac_load !== 1'b0)
      fail("dac_load unknown");
    else
      load_width = 0;

    if (change_pending && dac_load !== 1'b1)
      fail($sformatf("dac_data changed to %0d without dac_load", dac_data));
    change_pending = 1'b0;
    if ($isunknown(dac_data))
      fail("dac_data unknown");
    else if (dac_data != dac_last && dac_load !== 1'b1)
      change_pending = 1'b1;
    dac_last = dac_data;
  endtask

endmodule
