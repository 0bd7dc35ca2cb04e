// ==========================================================================
// cell_manager.sv  Boundary schedule, search passes and cell promotion
// ==========================================================================

module cell_manager
  import polcalock_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          core_rst_n,
  input  logic                          test_en,

  // Half-frame bookkeeping
  input  logic                          mark_event,
  input  logic [HISTORY_ADDR_WIDTH-1:0] mark_addr,
  input  logic [HISTORY_ADDR_WIDTH-1:0] hf_samples,
  input  logic [HISTORY_ADDR_WIDTH-1:0] stored_count,
  input  logic                          drop_pulse,
  input  logic                          rx_reset_active,

  // Sample capture
  input  logic                          dec_valid,
  input  logic [15:0]                   dec_i,
  input  logic [15:0]                   dec_q,
  input  logic                          dec_mark,
  input  logic                          capture_arm,
  output logic                          capture_done,

  // Control and status
  input  logic                          search_request,
  input  logic                          search_auto,
  input  logic                          track_enable,
  input  logic [15:0]                   threshold,
  output logic                          search_busy,
  output logic                          search_pending,
  output logic                          locked,
  output logic [31:0]                   search_cycles,
  output logic [15:0]                   search_count,
  output logic [15:0]                   half_frames,
  output logic [15:0]                   broken_frames,
  output logic [3:0]                    tracked_cells,
  output logic [3:0]                    candidate_cells,
  output logic                          irq_search_done,
  output logic                          irq_start_ignored,
  output logic                          irq_broken_frame,

  // Passes
  output logic                          pass_start,
  output logic [HISTORY_ADDR_WIDTH-1:0] pass_addr,
  output logic [1:0]                    pass_root,
  output logic [23:0]                   pass_tag,
  input  logic                          result_valid,
  input  logic [23:0]                   result_tag,

  // Peak detector
  output logic                          search_begin,
  input  logic                          candidate_valid,
  input  logic [31:0]                   candidate_word,
  input  logic                          search_done,

  // Tracker and Kalman filter
  output logic signed [4:0]             schedule_step,
  output logic                          offset_correct,
  output logic                          hf_coast,
  input  logic                          cell_lost,
  input  logic [2:0]                    lost_slot,
  input  logic                          step_sent,
  input  logic signed [4:0]             step_value,

  // Cell-state ports of the tracker and the filter
  input  logic                          tracker_state_req,
  input  logic                          tracker_state_write,
  input  logic                          tracker_state_lock,
  input  logic [7:0]                    tracker_state_row,
  input  logic [63:0]                   tracker_state_wdata,
  output logic                          tracker_state_grant,
  input  logic                          filter_state_req,
  input  logic [7:0]                    filter_state_row,
  input  logic [63:0]                   filter_state_wdata,
  output logic                          filter_state_grant,
  output logic [63:0]                   state_rdata,

  // Host window and clear
  input  logic                          host_req,
  input  logic                          host_write,
  input  logic [8:0]                    host_addr,
  input  logic [31:0]                   host_wdata,
  output logic                          host_ack,
  output logic [31:0]                   host_rdata,
  input  logic                          state_clear_request,
  output logic                          state_ready,
  output logic                          state_clear_done,

  // BIST port
  input  logic                          bist_enable,
  input  logic                          engine_hold,
  input  logic                          bist_block,
  input  logic                          bist_men,
  input  logic                          bist_wen,
  input  logic                          bist_ren,
  input  logic [7:0]                    bist_addr,
  input  logic [63:0]                   bist_din,
  output logic [63:0]                   sram_dout
);

  localparam logic [13:0] OFFSET_COUNT = 14'(OFFSETS);
  localparam logic [13:0] LAST_OFFSET = 14'(OFFSETS - 1);
  localparam logic [13:0] LAST_SEARCH_OFFSET = 14'(OFFSETS - LANES);
  localparam logic [13:0] DELAY_SAMPLES = 14'(SCHEDULE_DELAY);
  localparam logic [6:0]  PASS_SPACING = 7'(TAPS - 1);
  localparam logic signed [14:0] NEAR = 15'sd20;
  localparam logic signed [14:0] FAR = 15'(OFFSETS - 20);

  typedef enum logic [3:0] {
    IDLE,
    SCAN_READ,
    SCAN_WAIT,
    SCAN_TAKE,
    ISSUE_SETUP,
    ISSUE,
    DRAIN,
    FILL,
    PROMOTE_START,
    PROMOTE_READ,
    PROMOTE_WAIT,
    PROMOTE_TAKE,
    PROMOTE_CHECK,
    PROMOTE_DECIDE,
    PROMOTE_WRITE,
    FINISH
  } state_t;

  state_t state;

  // Cell-state requests
  logic        manager_req;
  logic        manager_write;
  logic [7:0]  manager_row;
  logic [63:0] manager_wdata;
  logic        manager_grant;
  logic        fsm_grant;

  // Promotion
  logic [2:0]         row_index;
  logic [2:0]         check_slot;
  logic               near_found;
  logic               promote_valid;
  logic [1:0]         promote_root;
  logic [13:0]        promote_offset;
  logic [15:0]        promote_mag;
  logic signed [14:0] distance;
  logic               near_slot;

  // ------------------------------------------------------------------------
  // Half-frame validity
  // ------------------------------------------------------------------------

  logic                          mark_seen;
  logic [HISTORY_ADDR_WIDTH-1:0] last_mark_addr;
  logic signed [4:0]             frame_step;
  logic                          frame_fault;
  logic                          fault_now;
  logic [HISTORY_ADDR_WIDTH-1:0] expected_samples;

  logic                          schedule_owed;
  logic [HISTORY_ADDR_WIDTH-1:0] owed_base;
  logic                          owed_length_ok;
  logic signed [4:0]             owed_step;
  logic                          owed_fault;
  logic                          armed;

  logic                          decide;
  logic                          valid_now;
  logic                          overdue;
  logic                          begin_valid;
  logic                          begin_broken;
  logic                          last_valid;

  assign fault_now = drop_pulse || rx_reset_active;
  assign expected_samples = OFFSET_COUNT + HISTORY_ADDR_WIDTH'(frame_step);

  // A mark that ends a half-frame while the previous one still waits for
  // its schedule leaves that one too short to read, so it is counted broken
  // at once.
  assign overdue = mark_event && mark_seen && schedule_owed;
  assign decide = state == IDLE && schedule_owed && armed && stored_count >= DELAY_SAMPLES
                  && !mark_event;
  assign valid_now = owed_length_ok && !owed_fault && !fault_now && state_ready;
  assign begin_valid = decide && valid_now;
  assign begin_broken = (decide && !valid_now) || overdue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen <= 1'b0;
      last_mark_addr <= '0;
      frame_step <= '0;
      frame_fault <= 1'b0;
      schedule_owed <= 1'b0;
      owed_base <= '0;
      owed_length_ok <= 1'b0;
      owed_step <= '0;
      owed_fault <= 1'b0;
      armed <= 1'b0;
    end else if (mark_event) begin
      mark_seen <= 1'b1;
      last_mark_addr <= mark_addr;
      frame_step <= step_sent ? step_value : 5'sd0;
      frame_fault <= fault_now;
      if (mark_seen) begin
        schedule_owed <= 1'b1;
        owed_base <= last_mark_addr;
        owed_length_ok <= hf_samples == expected_samples;
        owed_step <= frame_step;
        owed_fault <= frame_fault || fault_now;
        armed <= 1'b0;
      end
    end else begin
      if (step_sent) begin
        frame_step <= step_value;
      end
      if (fault_now) begin
        frame_fault <= 1'b1;
        owed_fault <= 1'b1;
      end
      // stored_count restarts with the mark, so a value below the delay
      // proves that it belongs to the new half-frame.
      if (schedule_owed && stored_count < DELAY_SAMPLES) begin
        armed <= 1'b1;
      end
      if (decide) begin
        schedule_owed <= 1'b0;
      end
    end
  end

  // Schedule outcome
  logic [HISTORY_ADDR_WIDTH-1:0] base;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      schedule_step <= '0;
      last_valid <= 1'b0;
      half_frames <= '0;
      broken_frames <= '0;
      irq_broken_frame <= 1'b0;
      hf_coast <= 1'b0;
      offset_correct <= 1'b0;
    end else begin
      irq_broken_frame <= begin_broken;
      hf_coast <= begin_broken;
      offset_correct <= begin_broken && owed_step != 5'sd0;
      if (begin_valid || begin_broken) begin
        schedule_step <= owed_step;
        last_valid <= begin_valid;
        if (half_frames != '1) begin
          half_frames <= half_frames + 1'b1;
        end
      end
      if (begin_broken && broken_frames != '1) begin
        broken_frames <= broken_frames + 1'b1;
      end
      if (begin_valid) begin
        base <= owed_base;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Tracked list
  // ------------------------------------------------------------------------

  logic [TRACKED_CELLS-1:0] list_valid;
  logic [1:0]               list_root [TRACKED_CELLS];
  logic [13:0]              list_offset [TRACKED_CELLS];
  logic [2:0]               scan_slot;
  logic                     promoting;
  logic [2:0]               free_slot;
  logic                     free_found;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid <= '0;
    end else begin
      for (int i = 0; i < TRACKED_CELLS; i++) begin
        if (state == SCAN_TAKE && scan_slot == 3'(i)) begin
          list_valid[i] <= state_rdata[16];
        end else if (state == PROMOTE_WRITE && fsm_grant && free_slot == 3'(i)) begin
          list_valid[i] <= 1'b1;
        end else if (cell_lost && lost_slot == 3'(i)) begin
          list_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state == SCAN_TAKE) begin
      list_root[scan_slot] <= state_rdata[15:14];
      list_offset[scan_slot] <= state_rdata[13:0];
    end else if (state == PROMOTE_WRITE && fsm_grant) begin
      list_root[free_slot] <= promote_root;
      list_offset[free_slot] <= promote_offset;
    end
  end

  always_comb begin
    free_slot = '0;
    free_found = 1'b0;
    for (int i = TRACKED_CELLS - 1; i >= 0; i--) begin
      if (!list_valid[i]) begin
        free_slot = 3'(i);
        free_found = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracked_cells <= '0;
      locked <= 1'b0;
    end else begin
      tracked_cells <= 4'($countones(list_valid));
      locked <= list_valid != '0 && last_valid;
    end
  end

  // ------------------------------------------------------------------------
  // Pass issue
  // ------------------------------------------------------------------------

  logic [TRACKED_CELLS-1:0] pending_slots;
  logic [2:0]               track_slot;
  logic [13:0]              track_offset;
  logic [1:0]               track_root;
  logic                     track_last;
  logic [13:0]              early_offset;
  logic [6:0]               pass_timer;
  logic                     pass_due;
  logic                     issue_track;
  logic                     issue_search;
  logic                     search_on;
  logic                     search_starting;
  logic [1:0]               search_root;
  logic [13:0]              search_offset;
  logic                     search_last;

  always_comb begin
    track_slot = '0;
    for (int i = TRACKED_CELLS - 1; i >= 0; i--) begin
      if (pending_slots[i]) begin
        track_slot = 3'(i);
      end
    end
  end

  assign track_offset = list_offset[track_slot];
  assign track_root = list_root[track_slot];
  assign track_last = (pending_slots & ~(TRACKED_CELLS'(1) << track_slot)) == '0;
  assign early_offset = track_offset == '0 ? LAST_OFFSET : track_offset - 1'b1;

  // A search runs in a valid schedule after the tracking passes when one is
  // pending or automatic searching is on.
  assign pass_due = state == ISSUE && pass_timer == '0;
  assign issue_track = pass_due && pending_slots != '0;
  assign issue_search = pass_due && pending_slots == '0 && (search_on || search_pending || search_auto);
  assign search_starting = issue_search && !search_on;
  assign search_last = search_root == 2'd2 && search_offset == LAST_SEARCH_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start <= 1'b0;
      pass_addr <= '0;
      pass_root <= '0;
      pass_tag <= '0;
      search_begin <= 1'b0;
    end else begin
      pass_start <= issue_track || issue_search;
      search_begin <= search_starting;
      if (issue_track) begin
        pass_addr <= base + track_offset - 1'b1;
        pass_root <= track_root;
        pass_tag <= {1'b1, track_slot, track_root, track_last, 3'd0, early_offset};
      end else if (issue_search) begin
        pass_addr <= base + search_offset;
        pass_root <= search_root;
        pass_tag <= {1'b0, 3'd0, search_root, 4'd0, search_offset};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_slots <= '0;
      pass_timer <= '0;
      search_on <= 1'b0;
      search_root <= '0;
      search_offset <= '0;
    end else begin
      if (state == ISSUE_SETUP) begin
        pending_slots <= list_valid;
        pass_timer <= '0;
        search_on <= 1'b0;
        search_root <= '0;
        search_offset <= '0;
      end else if (issue_track || issue_search) begin
        pass_timer <= PASS_SPACING;
      end else if (state == ISSUE) begin
        pass_timer <= pass_timer - 1'b1;
      end

      if (issue_track) begin
        pending_slots[track_slot] <= 1'b0;
      end

      if (issue_search) begin
        search_on <= 1'b1;
        if (search_offset == LAST_SEARCH_OFFSET) begin
          search_offset <= '0;
          search_root <= search_root + 1'b1;
        end else begin
          search_offset <= search_offset + 14'(LANES);
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Search requests and timing
  // ------------------------------------------------------------------------

  logic        search_running;
  logic        search_timing;
  logic [19:0] search_timer;
  logic [19:0] search_length;
  logic        last_result;

  assign last_result = result_valid && !result_tag[23] && result_tag[19:18] == 2'd2
                       && result_tag[13:0] == LAST_SEARCH_OFFSET;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_pending <= 1'b0;
      search_running <= 1'b0;
      irq_start_ignored <= 1'b0;
      search_timing <= 1'b0;
      search_timer <= '0;
      search_length <= '0;
      search_count <= '0;
    end else begin
      irq_start_ignored <= search_request && (search_pending || search_running || search_starting);
      if (search_starting) begin
        search_pending <= 1'b0;
      end else if (search_request && !search_running) begin
        search_pending <= 1'b1;
      end

      if (search_starting) begin
        search_running <= 1'b1;
      end else if (state == FINISH) begin
        search_running <= 1'b0;
      end

      // Counting starts in the cycle of the first pass_start
      if (search_starting) begin
        search_timing <= 1'b1;
        search_timer <= '0;
      end else if (search_timing && last_result) begin
        search_timing <= 1'b0;
        search_length <= search_timer;
        search_count <= search_count + 1'b1;
      end else if (search_timing) begin
        search_timer <= search_timer + 1'b1;
      end
    end
  end

  assign search_busy = search_running;
  assign search_cycles = 32'(search_length);

  // ------------------------------------------------------------------------
  // Candidate rows
  // ------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0]  index;
    logic        present;
    logic [1:0]  root;
    logic [13:0] offset;
    logic [15:0] mag;
  } candidate_t;

  // Candidates may arrive on consecutive cycles, and the host can take the
  // port for one of them, so two wait here.
  candidate_t         queue [2];
  logic [1:0]         queue_count;
  candidate_t         arriving;
  logic [3:0]         candidate_index;
  logic [3:0]         candidate_count;
  logic               push;
  logic               pop;
  logic signed [14:0] corrected;
  logic [15:0]        arriving_mag;
  logic [63:0]        queue_row;

  assign arriving_mag = candidate_word[15:0];
  assign corrected = $signed({1'b0, candidate_word[29:16]}) - 15'(schedule_step);

  always_comb begin
    arriving.index = candidate_index[2:0];
    arriving.present = arriving_mag != '0 && arriving_mag >= threshold;
    arriving.root = candidate_word[31:30];
    arriving.mag = arriving_mag;
    if (corrected < 0) begin
      arriving.offset = corrected[13:0] + OFFSET_COUNT;
    end else if (corrected >= $signed({1'b0, OFFSET_COUNT})) begin
      arriving.offset = corrected[13:0] - OFFSET_COUNT;
    end else begin
      arriving.offset = corrected[13:0];
    end
  end

  assign push = candidate_valid && !candidate_index[3];
  assign pop = queue_count != '0 && manager_grant;
  assign queue_row = queue[0].present
                     ? {28'd0, queue[0].mag, 3'd0, 1'b1, queue[0].root, queue[0].offset}
                     : 64'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      candidate_index <= '0;
      candidate_count <= '0;
    end else begin
      if (search_starting) begin
        candidate_index <= '0;
        candidate_count <= '0;
      end else if (push) begin
        candidate_index <= candidate_index + 1'b1;
        if (arriving.present) begin
          candidate_count <= candidate_count + 1'b1;
        end
      end

      if (push && !pop && queue_count != 2'd2) begin
        queue_count <= queue_count + 1'b1;
      end else if (pop && !push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= (queue_count == 2'd2) ? queue[1] : arriving;
      if (push) begin
        queue[1] <= arriving;
      end
    end else if (push && queue_count == '0) begin
      queue[0] <= arriving;
    end else if (push && queue_count == 2'd1) begin
      queue[1] <= arriving;
    end
  end

  // ------------------------------------------------------------------------
  // Promotion
  // ------------------------------------------------------------------------

  assign distance = $signed({1'b0, promote_offset}) - $signed({1'b0, list_offset[check_slot]});
  assign near_slot = list_valid[check_slot] && list_root[check_slot] == promote_root
                     && ((distance >= -NEAR && distance <= NEAR) || distance >= FAR || distance <= -FAR);

  always_ff @(posedge clk) begin
    if (state == PROMOTE_TAKE) begin
      promote_valid <= state_rdata[16];
      promote_root <= state_rdata[15:14];
      promote_offset <= state_rdata[13:0];
      promote_mag <= state_rdata[35:20];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_found <= 1'b0;
      check_slot <= '0;
    end else if (state == PROMOTE_TAKE) begin
      near_found <= 1'b0;
      check_slot <= '0;
    end else if (state == PROMOTE_CHECK) begin
      near_found <= near_found || near_slot;
      check_slot <= check_slot + 1'b1;
    end
  end

  // ------------------------------------------------------------------------
  // Cell-state requests
  // ------------------------------------------------------------------------

  always_comb begin
    manager_req = 1'b1;
    manager_write = 1'b1;
    manager_row = '0;
    manager_wdata = '0;
    if (queue_count != '0) begin
      manager_row = {5'd1, queue[0].index};
      manager_wdata = queue_row;
    end else begin
      unique case (state)
        SCAN_READ: begin
          manager_write = 1'b0;
          manager_row = {5'd0, scan_slot};
        end
        FILL: begin
          manager_row = {5'd1, row_index};
        end
        PROMOTE_READ: begin
          manager_write = 1'b0;
          manager_row = {5'd1, row_index};
        end
        PROMOTE_WRITE: begin
          manager_row = {5'd0, free_slot};
          manager_wdata = {28'd0, promote_mag, 3'd0, 1'b1, promote_root, promote_offset};
        end
        default: begin
          manager_req = 1'b0;
          manager_write = 1'b0;
        end
      endcase
    end
  end

  assign fsm_grant = manager_grant && queue_count == '0;

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      scan_slot <= '0;
      promoting <= 1'b0;
      row_index <= '0;
      irq_search_done <= 1'b0;
      candidate_cells <= '0;
    end else begin
      irq_search_done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (begin_valid) begin
            scan_slot <= '0;
            promoting <= 1'b0;
            state <= SCAN_READ;
          end
        end
        SCAN_READ: begin
          if (fsm_grant) begin
            state <= SCAN_WAIT;
          end
        end
        SCAN_WAIT: begin
          state <= SCAN_TAKE;
        end
        SCAN_TAKE: begin
          scan_slot <= scan_slot + 1'b1;
          if (scan_slot != 3'd7) begin
            state <= SCAN_READ;
          end else if (promoting) begin
            row_index <= '0;
            state <= PROMOTE_READ;
          end else begin
            state <= ISSUE_SETUP;
          end
        end
        ISSUE_SETUP: begin
          state <= ISSUE;
        end
        ISSUE: begin
          if (issue_search && search_last) begin
            state <= DRAIN;
          end else if (pass_due && !issue_track && !issue_search) begin
            state <= FINISH;
          end
        end
        DRAIN: begin
          if (search_done) begin
            row_index <= candidate_index[2:0];
            state <= candidate_index[3] ? PROMOTE_START : FILL;
          end
        end
        FILL: begin
          if (fsm_grant) begin
            row_index <= row_index + 1'b1;
            if (row_index == 3'd7) begin
              state <= PROMOTE_START;
            end
          end
        end
        PROMOTE_START: begin
          scan_slot <= '0;
          promoting <= 1'b1;
          state <= track_enable ? SCAN_READ : FINISH;
        end
        PROMOTE_READ: begin
          if (fsm_grant) begin
            state <= PROMOTE_WAIT;
          end
        end
        PROMOTE_WAIT: begin
          state <= PROMOTE_TAKE;
        end
        PROMOTE_TAKE: begin
          state <= PROMOTE_CHECK;
        end
        PROMOTE_CHECK: begin
          if (!promote_valid) begin
            row_index <= row_index + 1'b1;
            state <= row_index == 3'd7 ? FINISH : PROMOTE_READ;
          end else if (check_slot == 3'd7) begin
            state <= PROMOTE_DECIDE;
          end
        end
        PROMOTE_DECIDE: begin
          if (!near_found && free_found) begin
            state <= PROMOTE_WRITE;
          end else begin
            row_index <= row_index + 1'b1;
            state <= row_index == 3'd7 ? FINISH : PROMOTE_READ;
          end
        end
        PROMOTE_WRITE: begin
          if (fsm_grant) begin
            row_index <= row_index + 1'b1;
            state <= row_index == 3'd7 ? FINISH : PROMOTE_READ;
          end
        end
        FINISH: begin
          irq_search_done <= search_running;
          if (search_running) begin
            candidate_cells <= candidate_count;
          end
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Sample capture
  // ------------------------------------------------------------------------

  localparam logic [8:0] CAPTURE_FIRST = 9'd64;

  // capture_index counts row and half together, so rows 32 to 255 take
  // indices 64 to 511 and the capture ends when the index wraps.
  logic        capture_waiting;
  logic        capture_running;
  logic [8:0]  capture_index;
  logic        capture_sample;
  logic [31:0] capture_even;
  logic        capture_pending;
  logic [7:0]  capture_row;
  logic [63:0] capture_wdata;
  logic        capture_urgent;
  logic        capture_grant;

  assign capture_sample = dec_valid && (capture_running || (capture_waiting && dec_mark));

  // A pending row turns urgent once the next even sample is held, so it
  // still has one sample period before the next odd sample replaces it.
  // The last row is urgent at once.
  assign capture_urgent = capture_pending && (capture_index[0] || !capture_running);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_waiting <= 1'b0;
      capture_running <= 1'b0;
      capture_index <= '0;
      capture_pending <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_arm) begin
      capture_waiting <= 1'b1;
      capture_running <= 1'b0;
      capture_index <= CAPTURE_FIRST;
      capture_pending <= 1'b0;
      capture_done <= 1'b0;
    end else begin
      if (capture_sample) begin
        capture_waiting <= 1'b0;
        capture_running <= capture_index != '1;
        capture_index <= capture_index + 1'b1;
      end

      if (capture_sample && capture_index[0]) begin
        capture_pending <= 1'b1;
      end else if (capture_grant) begin
        capture_pending <= 1'b0;
      end

      if (capture_grant && capture_row == '1) begin
        capture_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_sample && !capture_index[0]) begin
      capture_even <= {dec_i, dec_q};
    end
    if (capture_sample && capture_index[0]) begin
      capture_row <= capture_index[8:1];
      capture_wdata <= {dec_i, dec_q, capture_even};
    end
  end

  // ------------------------------------------------------------------------
  // Cell-state SRAM
  // ------------------------------------------------------------------------

  logic        ram_access;
  logic        ram_write;
  logic [7:0]  ram_row;
  logic [63:0] ram_wdata;

  state_arbiter u_state_arbiter (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .state_clear_request (state_clear_request),
    .bist_enable         (bist_enable),
    .bist_block          (bist_block),
    .engine_hold         (engine_hold),
    .state_ready         (state_ready),
    .state_clear_done    (state_clear_done),
    .manager_req         (manager_req),
    .manager_write       (manager_write),
    .manager_row         (manager_row),
    .manager_wdata       (manager_wdata),
    .manager_grant       (manager_grant),
    .tracker_req         (tracker_state_req),
    .tracker_write       (tracker_state_write),
    .tracker_lock        (tracker_state_lock),
    .tracker_row         (tracker_state_row),
    .tracker_wdata       (tracker_state_wdata),
    .tracker_grant       (tracker_state_grant),
    .filter_req          (filter_state_req),
    .filter_row          (filter_state_row),
    .filter_wdata        (filter_state_wdata),
    .filter_grant        (filter_state_grant),
    .capture_req         (capture_pending),
    .capture_urgent      (capture_urgent),
    .capture_row         (capture_row),
    .capture_wdata       (capture_wdata),
    .capture_grant       (capture_grant),
    .host_req            (host_req),
    .host_write          (host_write),
    .host_addr           (host_addr),
    .host_wdata          (host_wdata),
    .host_ack            (host_ack),
    .host_rdata          (host_rdata),
    .ram_rdata           (state_rdata),
    .ram_access          (ram_access),
    .ram_write           (ram_write),
    .ram_row             (ram_row),
    .ram_wdata           (ram_wdata)
  );

  state_ram u_state_ram (
    .clk         (clk),
    .test_en     (test_en),
    .access      (ram_access),
    .write       (ram_write),
    .row         (ram_row),
    .write_data  (ram_wdata),
    .read_data   (state_rdata),
    .bist_enable (bist_enable),
    .bist_block  (bist_block),
    .bist_men    (bist_men),
    .bist_wen    (bist_wen),
    .bist_ren    (bist_ren),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .sram_dout   (sram_dout)
  );

endmodule
