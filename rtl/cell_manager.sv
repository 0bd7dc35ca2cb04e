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

  // Mark registers
  logic mark_clk;

  clock_gate u_mark_gate (
    .clk       (clk),
    .enable    (mark_event || !rst_n),
    .test_en   (test_en),
    .gated_clk (mark_clk)
  );

  always_ff @(posedge mark_clk or negedge rst_n) begin
    if (!rst_n) begin
      mark_seen <= 1'b0;
      last_mark_addr <= '0;
    end else begin
      mark_seen <= 1'b1;
      last_mark_addr <= mark_addr;
    end
  end

  // Step sent in the half-frame
  logic frame_step_clk;

  clock_gate u_frame_step_gate (
    .clk       (clk),
    .enable    (mark_event || step_sent || !rst_n),
    .test_en   (test_en),
    .gated_clk (frame_step_clk)
  );

  always_ff @(posedge frame_step_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_step <= '0;
    end else begin
      frame_step <= step_sent ? step_value : 5'sd0;
    end
  end

  // Owed half-frame
  logic owed_clk;

  clock_gate u_owed_gate (
    .clk       (clk),
    .enable    (mark_event && mark_seen || !rst_n),
    .test_en   (test_en),
    .gated_clk (owed_clk)
  );

  always_ff @(posedge owed_clk or negedge rst_n) begin
    if (!rst_n) begin
      owed_base <= '0;
      owed_length_ok <= 1'b0;
      owed_step <= '0;
    end else begin
      owed_base <= last_mark_addr;
      owed_length_ok <= hf_samples == expected_samples;
      owed_step <= frame_step;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_fault <= 1'b0;
      schedule_owed <= 1'b0;
      owed_fault <= 1'b0;
      armed <= 1'b0;
    end else if (mark_event) begin
      frame_fault <= fault_now;
      if (mark_seen) begin
        schedule_owed <= 1'b1;
        owed_fault <= frame_fault || fault_now;
        armed <= 1'b0;
      end
    end else begin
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
      irq_broken_frame <= 1'b0;
      hf_coast <= 1'b0;
      offset_correct <= 1'b0;
    end else begin
      irq_broken_frame <= begin_broken;
      hf_coast <= begin_broken;
      offset_correct <= begin_broken && owed_step != 5'sd0;
    end
  end

  logic outcome_clk;
  logic half_frames_clk;
  logic broken_frames_clk;
  logic base_clk;

  // Step and validity
  clock_gate u_outcome_gate (
    .clk       (clk),
    .enable    (begin_valid || begin_broken || !rst_n),
    .test_en   (test_en),
    .gated_clk (outcome_clk)
  );

  always_ff @(posedge outcome_clk or negedge rst_n) begin
    if (!rst_n) begin
      schedule_step <= '0;
      last_valid <= 1'b0;
    end else begin
      schedule_step <= owed_step;
      last_valid <= begin_valid;
    end
  end

  // Saturating frame counters
  clock_gate u_half_frames_gate (
    .clk       (clk),
    .enable    ((begin_valid || begin_broken) && half_frames != '1 || !rst_n),
    .test_en   (test_en),
    .gated_clk (half_frames_clk)
  );

  always_ff @(posedge half_frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      half_frames <= '0;
    end else begin
      half_frames <= half_frames + 1'b1;
    end
  end

  clock_gate u_broken_frames_gate (
    .clk       (clk),
    .enable    (begin_broken && broken_frames != '1 || !rst_n),
    .test_en   (test_en),
    .gated_clk (broken_frames_clk)
  );

  always_ff @(posedge broken_frames_clk or negedge rst_n) begin
    if (!rst_n) begin
      broken_frames <= '0;
    end else begin
      broken_frames <= broken_frames + 1'b1;
    end
  end

  // Base of a valid half-frame
  clock_gate u_base_gate (
    .clk       (clk),
    .enable    (begin_valid || !rst_n),
    .test_en   (test_en),
    .gated_clk (base_clk)
  );

  always_ff @(posedge base_clk or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
    end else begin
      base <= owed_base;
    end
  end

  // ------------------------------------------------------------------------
  // Tracked list
  // ------------------------------------------------------------------------

  logic [TRACKED_CELLS-1:0] list_valid;
  logic [TRACKED_CELLS-1:0][1:0]  list_root;
  logic [TRACKED_CELLS-1:0][13:0] list_offset;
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

  // Slot entries
  logic [TRACKED_CELLS-1:0] list_clk;

  for (genvar i = 0; i < TRACKED_CELLS; i++) begin : slot_entry
    clock_gate u_list_gate (
      .clk       (clk),
      .enable    ((state == SCAN_TAKE && scan_slot == 3'(i))
                  || (state == PROMOTE_WRITE && fsm_grant && free_slot == 3'(i))),
      .test_en   (test_en),
      .gated_clk (list_clk[i])
    );

    always_ff @(posedge list_clk[i]) begin
      if (state == SCAN_TAKE) begin
        list_root[i] <= state_rdata[15:14];
        list_offset[i] <= state_rdata[13:0];
      end else begin
        list_root[i] <= promote_root;
        list_offset[i] <= promote_offset;
      end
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
      search_begin <= 1'b0;
    end else begin
      pass_start <= issue_track || issue_search;
      search_begin <= search_starting;
    end
  end

  // Pass parameters
  logic pass_clk;

  clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (issue_track || issue_search || !rst_n),
    .test_en   (test_en),
    .gated_clk (pass_clk)
  );

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_addr <= '0;
      pass_root <= '0;
      pass_tag <= '0;
    end else if (issue_track) begin
      pass_addr <= base + track_offset - 1'b1;
      pass_root <= track_root;
      pass_tag <= {1'b1, track_slot, track_root, track_last, 3'd0, early_offset};
    end else begin
      pass_addr <= base + search_offset;
      pass_root <= search_root;
      pass_tag <= {1'b0, 3'd0, search_root, 4'd0, search_offset};
    end
  end

  // Slots awaiting a tracking pass
  logic pending_clk;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (state == ISSUE_SETUP || issue_track || !rst_n),
    .test_en   (test_en),
    .gated_clk (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_slots <= '0;
    end else if (state == ISSUE_SETUP) begin
      pending_slots <= list_valid;
    end else begin
      pending_slots[track_slot] <= 1'b0;
    end
  end

  // Pass spacing
  logic pass_timer_clk;

  clock_gate u_pass_timer_gate (
    .clk       (clk),
    .enable    (state == ISSUE_SETUP || state == ISSUE || !rst_n),
    .test_en   (test_en),
    .gated_clk (pass_timer_clk)
  );

  always_ff @(posedge pass_timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_timer <= '0;
    end else if (state == ISSUE_SETUP) begin
      pass_timer <= '0;
    end else if (issue_track || issue_search) begin
      pass_timer <= PASS_SPACING;
    end else begin
      pass_timer <= pass_timer - 1'b1;
    end
  end

  // Search position
  logic search_position_clk;

  clock_gate u_search_position_gate (
    .clk       (clk),
    .enable    (state == ISSUE_SETUP || issue_search || !rst_n),
    .test_en   (test_en),
    .gated_clk (search_position_clk)
  );

  always_ff @(posedge search_position_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_on <= 1'b0;
      search_root <= '0;
      search_offset <= '0;
    end else if (state == ISSUE_SETUP) begin
      search_on <= 1'b0;
      search_root <= '0;
      search_offset <= '0;
    end else begin
      search_on <= 1'b1;
      if (search_offset == LAST_SEARCH_OFFSET) begin
        search_offset <= '0;
        search_root <= search_root + 1'b1;
      end else begin
        search_offset <= search_offset + 14'(LANES);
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

      if (search_starting) begin
        search_timing <= 1'b1;
      end else if (search_timing && last_result) begin
        search_timing <= 1'b0;
      end
    end
  end

  // Counting starts in the cycle of the first pass_start
  logic search_timer_clk;
  logic search_end_clk;

  clock_gate u_search_timer_gate (
    .clk       (clk),
    .enable    (search_starting || (search_timing && !last_result) || !rst_n),
    .test_en   (test_en),
    .gated_clk (search_timer_clk)
  );

  always_ff @(posedge search_timer_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_timer <= '0;
    end else if (search_starting) begin
      search_timer <= '0;
    end else begin
      search_timer <= search_timer + 1'b1;
    end
  end

  // Search length and count
  clock_gate u_search_end_gate (
    .clk       (clk),
    .enable    (!search_starting && search_timing && last_result || !rst_n),
    .test_en   (test_en),
    .gated_clk (search_end_clk)
  );

  always_ff @(posedge search_end_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_length <= '0;
      search_count <= '0;
    end else begin
      search_length <= search_timer;
      search_count <= search_count + 1'b1;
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
  candidate_t [1:0]   queue;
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
    arriving.present = arriving_mag >= threshold;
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
    end else if (push && !pop && queue_count != 2'd2) begin
      queue_count <= queue_count + 1'b1;
    end else if (pop && !push) begin
      queue_count <= queue_count - 1'b1;
    end
  end

  // Candidate index and count
  logic candidate_index_clk;
  logic candidate_count_clk;

  clock_gate u_candidate_index_gate (
    .clk       (clk),
    .enable    (search_starting || push || !rst_n),
    .test_en   (test_en),
    .gated_clk (candidate_index_clk)
  );

  always_ff @(posedge candidate_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_index <= '0;
    end else if (search_starting) begin
      candidate_index <= '0;
    end else begin
      candidate_index <= candidate_index + 1'b1;
    end
  end

  clock_gate u_candidate_count_gate (
    .clk       (clk),
    .enable    (search_starting || (push && arriving.present) || !rst_n),
    .test_en   (test_en),
    .gated_clk (candidate_count_clk)
  );

  always_ff @(posedge candidate_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_count <= '0;
    end else if (search_starting) begin
      candidate_count <= '0;
    end else begin
      candidate_count <= candidate_count + 1'b1;
    end
  end

  // Queue entries
  logic queue_head_clk;
  logic queue_tail_clk;

  clock_gate u_queue_head_gate (
    .clk       (clk),
    .enable    (pop || (push && queue_count == '0)),
    .test_en   (test_en),
    .gated_clk (queue_head_clk)
  );

  always_ff @(posedge queue_head_clk) begin
    queue[0] <= (pop && queue_count == 2'd2) ? queue[1] : arriving;
  end

  clock_gate u_queue_tail_gate (
    .clk       (clk),
    .enable    (push && (pop || queue_count == 2'd1)),
    .test_en   (test_en),
    .gated_clk (queue_tail_clk)
  );

  always_ff @(posedge queue_tail_clk) begin
    queue[1] <= arriving;
  end

  // ------------------------------------------------------------------------
  // Promotion
  // ------------------------------------------------------------------------

  assign distance = $signed({1'b0, promote_offset}) - $signed({1'b0, list_offset[check_slot]});
  assign near_slot = list_valid[check_slot] && list_root[check_slot] == promote_root
                     && ((distance >= -NEAR && distance <= NEAR) || distance >= FAR || distance <= -FAR);

  logic promote_clk;
  logic check_clk;

  // Candidate row
  clock_gate u_promote_gate (
    .clk       (clk),
    .enable    (state == PROMOTE_TAKE),
    .test_en   (test_en),
    .gated_clk (promote_clk)
  );

  always_ff @(posedge promote_clk) begin
    promote_valid <= state_rdata[16];
    promote_root <= state_rdata[15:14];
    promote_offset <= state_rdata[13:0];
    promote_mag <= state_rdata[35:20];
  end

  // Distance checks
  clock_gate u_check_gate (
    .clk       (clk),
    .enable    (state == PROMOTE_TAKE || state == PROMOTE_CHECK || !rst_n),
    .test_en   (test_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_found <= 1'b0;
      check_slot <= '0;
    end else if (state == PROMOTE_TAKE) begin
      near_found <= 1'b0;
      check_slot <= '0;
    end else begin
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

  // State register
  state_t state_next;
  logic   state_load;
  logic   state_clk;

  always_comb begin
    state_next = IDLE;
    state_load = 1'b1;
    unique case (state)
      IDLE: begin
        state_next = SCAN_READ;
        state_load = begin_valid;
      end
      SCAN_READ: begin
        state_next = SCAN_WAIT;
        state_load = fsm_grant;
      end
      SCAN_WAIT: begin
        state_next = SCAN_TAKE;
      end
      SCAN_TAKE: begin
        if (scan_slot != 3'd7) begin
          state_next = SCAN_READ;
        end else if (promoting) begin
          state_next = PROMOTE_READ;
        end else begin
          state_next = ISSUE_SETUP;
        end
      end
      ISSUE_SETUP: begin
        state_next = ISSUE;
      end
      ISSUE: begin
        state_next = issue_search && search_last ? DRAIN : FINISH;
        state_load = (issue_search && search_last) || (pass_due && !issue_track && !issue_search);
      end
      DRAIN: begin
        state_next = candidate_index[3] ? PROMOTE_START : FILL;
        state_load = search_done;
      end
      FILL: begin
        state_next = PROMOTE_START;
        state_load = fsm_grant && row_index == 3'd7;
      end
      PROMOTE_START: begin
        state_next = track_enable ? SCAN_READ : FINISH;
      end
      PROMOTE_READ: begin
        state_next = PROMOTE_WAIT;
        state_load = fsm_grant;
      end
      PROMOTE_WAIT: begin
        state_next = PROMOTE_TAKE;
      end
      PROMOTE_TAKE: begin
        state_next = PROMOTE_CHECK;
      end
      PROMOTE_CHECK: begin
        if (!promote_valid) begin
          state_next = row_index == 3'd7 ? FINISH : PROMOTE_READ;
        end else begin
          state_next = PROMOTE_DECIDE;
        end
        state_load = !promote_valid || check_slot == 3'd7;
      end
      PROMOTE_DECIDE: begin
        if (!near_found && free_found) begin
          state_next = PROMOTE_WRITE;
        end else begin
          state_next = row_index == 3'd7 ? FINISH : PROMOTE_READ;
        end
      end
      PROMOTE_WRITE: begin
        state_next = row_index == 3'd7 ? FINISH : PROMOTE_READ;
        state_load = fsm_grant;
      end
      FINISH: begin
        state_next = IDLE;
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (state_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      state <= state_next;
    end
  end

  // Slot and row counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_slot <= '0;
      promoting <= 1'b0;
      row_index <= '0;
      irq_search_done <= 1'b0;
    end else begin
      irq_search_done <= 1'b0;
      unique case (state)
        IDLE: begin
          if (begin_valid) begin
            scan_slot <= '0;
            promoting <= 1'b0;
          end
        end
        SCAN_TAKE: begin
          scan_slot <= scan_slot + 1'b1;
          if (scan_slot == 3'd7 && promoting) begin
            row_index <= '0;
          end
        end
        DRAIN: begin
          if (search_done) begin
            row_index <= candidate_index[2:0];
          end
        end
        FILL: begin
          if (fsm_grant) begin
            row_index <= row_index + 1'b1;
          end
        end
        PROMOTE_START: begin
          scan_slot <= '0;
          promoting <= 1'b1;
        end
        PROMOTE_CHECK: begin
          if (!promote_valid) begin
            row_index <= row_index + 1'b1;
          end
        end
        PROMOTE_DECIDE: begin
          if (near_found || !free_found) begin
            row_index <= row_index + 1'b1;
          end
        end
        PROMOTE_WRITE: begin
          if (fsm_grant) begin
            row_index <= row_index + 1'b1;
          end
        end
        FINISH: begin
          irq_search_done <= search_running;
        end
        default: ;
      endcase
    end
  end

  // Candidate total of the search
  logic candidate_cells_clk;

  clock_gate u_candidate_cells_gate (
    .clk       (clk),
    .enable    (state == FINISH && search_running || !rst_n),
    .test_en   (test_en),
    .gated_clk (candidate_cells_clk)
  );

  always_ff @(posedge candidate_cells_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_cells <= '0;
    end else begin
      candidate_cells <= candidate_count;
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

  // Capture position
  logic capture_index_clk;

  clock_gate u_capture_index_gate (
    .clk       (clk),
    .enable    (capture_arm || capture_sample || !rst_n),
    .test_en   (test_en),
    .gated_clk (capture_index_clk)
  );

  always_ff @(posedge capture_index_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_waiting <= 1'b0;
      capture_running <= 1'b0;
      capture_index <= '0;
    end else if (capture_arm) begin
      capture_waiting <= 1'b1;
      capture_running <= 1'b0;
      capture_index <= CAPTURE_FIRST;
    end else begin
      capture_waiting <= 1'b0;
      capture_running <= capture_index != '1;
      capture_index <= capture_index + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_pending <= 1'b0;
      capture_done <= 1'b0;
    end else if (capture_arm) begin
      capture_pending <= 1'b0;
      capture_done <= 1'b0;
    end else begin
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

  // Even sample and row word
  logic capture_even_clk;
  logic capture_row_clk;

  clock_gate u_capture_even_gate (
    .clk       (clk),
    .enable    (capture_sample && !capture_index[0]),
    .test_en   (test_en),
    .gated_clk (capture_even_clk)
  );

  always_ff @(posedge capture_even_clk) begin
    capture_even <= {dec_i, dec_q};
  end

  clock_gate u_capture_row_gate (
    .clk       (clk),
    .enable    (capture_sample && capture_index[0]),
    .test_en   (test_en),
    .gated_clk (capture_row_clk)
  );

  always_ff @(posedge capture_row_clk) begin
    capture_row <= capture_index[8:1];
    capture_wdata <= {dec_i, dec_q, capture_even};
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
    .test_en             (test_en),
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
