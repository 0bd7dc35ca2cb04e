// ==========================================================================
// register_file.sv  Host registers, memory windows and interrupt
// ==========================================================================

module register_file
  import polcalock_pkg::*;
(
  input  logic        clk,
  input  logic        test_en,
  input  logic        rst_n,

  // SPI request and response
  input  logic        spi_request_toggle,
  input  logic        spi_request_write,
  input  logic [15:0] spi_request_addr,
  input  logic [31:0] spi_request_wdata,
  output logic        spi_response_toggle,
  output logic [31:0] spi_response_rdata,
  output logic [7:0]  spi_response_status,

  // Control
  output logic        ctrl_engine_reset,
  output logic        ctrl_rx_reset,
  output logic        ctrl_search_auto,
  output logic        ctrl_track_enable,
  output logic        ctrl_loop_enable,
  output logic [15:0] threshold,
  output logic [13:0] target_offset,
  output logic [31:0] kalman_cfg,
  output logic [13:0] dac_manual,
  output logic        dac_manual_write,
  output logic        agc_freeze,
  output logic [11:0] agc_gain_value,
  output logic        agc_gain_write,
  output logic        search_request,
  output logic        state_clear_request,
  output logic        rx_reset_active,
  output logic        capture_arm,

  // Engine status
  input  logic        search_busy,
  input  logic        search_pending,
  input  logic        locked,
  input  logic        state_ready,
  input  logic        capture_done,
  input  logic [31:0] search_cycles,
  input  logic [15:0] search_count,
  input  logic [3:0]  tracked_cells,
  input  logic [3:0]  candidate_cells,
  input  logic [15:0] half_frames,
  input  logic [15:0] broken_frames,
  input  logic [23:0] phase,
  input  logic [23:0] frequency,
  input  logic [13:0] held_dac,
  input  logic [11:0] agc_gain,

  // Events
  input  logic        search_done,
  input  logic        start_ignored,
  input  logic        cell_lost,
  input  logic        broken_frame,
  input  logic        drop_pulse,

  // Trace window
  output logic        trace_host_req,
  output logic [8:0]  trace_host_addr,
  input  logic        trace_host_ack,
  input  logic [31:0] trace_host_rdata,

  // Cell-state window
  output logic        state_host_req,
  output logic        state_host_write,
  output logic [8:0]  state_host_addr,
  output logic [31:0] state_host_wdata,
  input  logic        state_host_ack,
  input  logic [31:0] state_host_rdata,

  // BIST
  output logic        bist_enable,
  output logic        bist_switch,
  output logic        bist_start,
  output logic        bist_diag,
  output logic [3:0]  bist_diag_sel,
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [9:0]  bist_fail,
  input  logic [15:0] bist_cycles,

  output logic        irq
);

  // ------------------------------------------------------------------------
  // Addresses and codes
  // ------------------------------------------------------------------------

  localparam logic [15:0] ADDR_ID            = 16'h0000;
  localparam logic [15:0] ADDR_CTRL          = 16'h0001;
  localparam logic [15:0] ADDR_STATUS        = 16'h0002;
  localparam logic [15:0] ADDR_IRQ_STATUS    = 16'h0003;
  localparam logic [15:0] ADDR_IRQ_ENABLE    = 16'h0004;
  localparam logic [15:0] ADDR_SEARCH_CMD    = 16'h0005;
  localparam logic [15:0] ADDR_SEARCH_CYCLES = 16'h0006;
  localparam logic [15:0] ADDR_SEARCH_COUNT  = 16'h0007;
  localparam logic [15:0] ADDR_THRESHOLD     = 16'h0008;
  localparam logic [15:0] ADDR_CELLS         = 16'h0009;
  localparam logic [15:0] ADDR_DAC_WORD      = 16'h000A;
  localparam logic [15:0] ADDR_DAC_MANUAL    = 16'h000B;
  localparam logic [15:0] ADDR_TARGET_OFFSET = 16'h000C;
  localparam logic [15:0] ADDR_KALMAN        = 16'h000D;
  localparam logic [15:0] ADDR_AGC_CTRL      = 16'h000E;
  localparam logic [15:0] ADDR_AGC_GAIN      = 16'h000F;
  localparam logic [15:0] ADDR_SAMPLE_DROPS  = 16'h0010;
  localparam logic [15:0] ADDR_HALF_FRAMES   = 16'h0011;
  localparam logic [15:0] ADDR_BROKEN_FRAMES = 16'h0012;
  localparam logic [15:0] ADDR_PHASE         = 16'h0013;
  localparam logic [15:0] ADDR_FREQUENCY     = 16'h0014;
  localparam logic [15:0] ADDR_SPI_DROPS     = 16'h0015;
  localparam logic [15:0] ADDR_CONFIG        = 16'h0016;
  localparam logic [15:0] ADDR_BIST_CTRL     = 16'h0020;
  localparam logic [15:0] ADDR_BIST_STATUS   = 16'h0021;
  localparam logic [15:0] ADDR_BIST_CYCLES   = 16'h0022;

  localparam logic [6:0]  TRACE_PAGE = 7'h08;
  localparam logic [6:0]  STATE_PAGE = 7'h10;

  localparam logic [31:0] CHIP_ID = 32'h504C_4E31;
  localparam logic [31:0] CHIP_CONFIG = {16'd0, 8'(MACROS), 8'(LANES)};

  localparam logic [7:0]  STATUS_OK       = 8'h01;
  localparam logic [7:0]  STATUS_RESET    = 8'h02;
  localparam logic [7:0]  STATUS_BIST     = 8'h04;
  localparam logic [7:0]  STATUS_UNMAPPED = 8'h10;

  localparam int IRQ_SEARCH_DONE   = 0;
  localparam int IRQ_BIST_DONE     = 1;
  localparam int IRQ_SAMPLE_DROP   = 2;
  localparam int IRQ_START_IGNORED = 3;
  localparam int IRQ_CELL_LOST     = 4;
  localparam int IRQ_BROKEN_FRAME  = 5;
  localparam int IRQ_BIST_REFUSED  = 6;
  localparam int IRQ_LOCK_CHANGE   = 7;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_DECODE,
    STATE_WINDOW
  } command_state_t;

  // ------------------------------------------------------------------------
  // Register state
  // ------------------------------------------------------------------------

  logic [4:0]  ctrl_q;
  logic [7:0]  irq_status_q;
  logic [7:0]  irq_enable_q;
  logic [15:0] threshold_q;
  logic [13:0] dac_manual_q;
  logic [13:0] target_offset_q;
  logic [4:0]  phase_shift_q;
  logic [4:0]  freq_shift_q;
  logic [4:0]  cfo_shift_q;
  logic [4:0]  dac_shift_q;
  logic        agc_freeze_q;
  logic [15:0] sample_drops_q;
  logic [15:0] spi_drops_q;
  logic        bist_diag_q;
  logic [3:0]  bist_diag_sel_q;
  logic        bist_done_q;
  logic        bist_enable_q;
  logic        switching_q;
  logic        armed_q;
  logic        engine_active;
  logic        rx_active;

  // ------------------------------------------------------------------------
  // SPI request
  // ------------------------------------------------------------------------

  command_state_t state_q;
  logic           request_sync;
  logic           request_seen_q;
  logic           command_write_q;
  logic [15:0]    command_addr_q;
  logic [31:0]    command_wdata_q;
  logic           response_toggle_q;
  logic [31:0]    response_rdata_q;
  logic [7:0]     response_status_q;
  logic           host_req_q;
  logic           window_trace_q;
  logic           command_load;
  logic           window_ack;
  logic           response_load;
  logic           command_clk;
  logic           response_clk;

  sync_bit u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_request_toggle),
    .q     (request_sync)
  );

  // ------------------------------------------------------------------------
  // Decode
  // ------------------------------------------------------------------------

  logic        is_trace;
  logic        is_state;
  logic        is_window;
  logic        register_mapped;
  logic        register_engine;
  logic [31:0] register_word;
  logic        decode;
  logic        refused_bist;
  logic        refused_reset;
  logic        window_access;
  logic [7:0]  decode_status;
  logic        write_strobe;
  logic        write_dropped;

  assign is_trace = (command_addr_q[15:9] == TRACE_PAGE);
  assign is_state = (command_addr_q[15:9] == STATE_PAGE);
  assign is_window = is_trace | is_state;


  logic [8:0]  status_word;

  // Register read mux
  assign status_word = {capture_done, state_ready, locked, bist_done_q, bist_busy,
                        search_pending, search_busy, ~rx_active, ~engine_active};

  always_comb begin
    register_mapped = 1'b1;
    register_engine = 1'b0;
    register_word = '0;
    case (command_addr_q)
      ADDR_ID:            register_word = CHIP_ID;
      ADDR_CTRL:          register_word = {26'd0, armed_q, ctrl_q};
      ADDR_STATUS:        register_word = {23'd0, status_word};
      ADDR_IRQ_STATUS:    register_word = {24'd0, irq_status_q};
      ADDR_IRQ_ENABLE:    register_word = {24'd0, irq_enable_q};
      ADDR_SEARCH_CMD:    register_word = '0;
      ADDR_SEARCH_CYCLES: begin
        register_word = search_cycles;
        register_engine = 1'b1;
      end
      ADDR_SEARCH_COUNT: begin
        register_word = {16'd0, search_count};
        register_engine = 1'b1;
      end
      ADDR_THRESHOLD:     register_word = {16'd0, threshold_q};
      ADDR_CELLS: begin
        register_word = {20'd0, candidate_cells, 4'd0, tracked_cells};
        register_engine = 1'b1;
      end
      ADDR_DAC_WORD:      register_word = {18'd0, held_dac};
      ADDR_DAC_MANUAL:    register_word = {18'd0, dac_manual_q};
      ADDR_TARGET_OFFSET: register_word = {18'd0, target_offset_q};
      ADDR_KALMAN:        register_word = kalman_cfg;
      ADDR_AGC_CTRL:      register_word = {31'd0, agc_freeze_q};
      ADDR_AGC_GAIN: begin
        register_word = {20'd0, agc_gain};
        register_engine = 1'b1;
      end
      ADDR_SAMPLE_DROPS:  register_word = {16'd0, sample_drops_q};
      ADDR_HALF_FRAMES: begin
        register_word = {16'd0, half_frames};
        register_engine = 1'b1;
      end
      ADDR_BROKEN_FRAMES: begin
        register_word = {16'd0, broken_frames};
        register_engine = 1'b1;
      end
      ADDR_PHASE: begin
        register_word = {{8{phase[23]}}, phase};
        register_engine = 1'b1;
      end
      ADDR_FREQUENCY: begin
        register_word = {{8{frequency[23]}}, frequency};
        register_engine = 1'b1;
      end
      ADDR_SPI_DROPS:     register_word = {16'd0, spi_drops_q};
      ADDR_CONFIG:        register_word = CHIP_CONFIG;
      ADDR_BIST_CTRL:     register_word = {24'd0, bist_diag_sel_q, 1'b0, bist_diag_q,
                                           1'b0, bist_enable_q};
      ADDR_BIST_STATUS:   register_word = {14'd0, bist_done_q, bist_busy, 6'd0, bist_fail};
      ADDR_BIST_CYCLES:   register_word = {16'd0, bist_cycles};
      default:            register_mapped = 1'b0;
    endcase
  end

  // Access rules
  // BIST ownership is reported ahead of reset, because the engine is always
  // held in reset while BIST runs.
  assign decode = (state_q == STATE_DECODE);
  assign refused_bist = is_window & bist_enable_q;
  assign refused_reset = (is_window | register_engine) & ~engine_active;

  always_comb begin
    if (refused_bist) begin
      decode_status = STATUS_BIST;
    end else if (refused_reset) begin
      decode_status = STATUS_RESET;
    end else if (!is_window && !register_mapped) begin
      decode_status = STATUS_UNMAPPED;
    end else begin
      decode_status = STATUS_OK;
    end
  end

  // Read-only windows and registers ignore writes without counting them
  assign window_access = decode & is_window & ~refused_bist & ~refused_reset
                       & (is_state | ~command_write_q);
  assign write_strobe = decode & command_write_q & ~is_window;
  assign write_dropped = decode & command_write_q
                       & ((is_state & (refused_bist | refused_reset))
                          | (command_addr_q == ADDR_AGC_GAIN & ~engine_active)
                          | (command_addr_q == ADDR_SEARCH_CMD & command_wdata_q[0]
                             & ~engine_active));

  // ------------------------------------------------------------------------
  // Command sequence
  // ------------------------------------------------------------------------

  assign command_load = (state_q == STATE_IDLE) && (request_sync != request_seen_q);
  assign window_ack = window_trace_q ? trace_host_ack : state_host_ack;
  assign response_load = !command_write_q
                       && ((decode && !window_access) || (state_q == STATE_WINDOW && window_ack));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= STATE_IDLE;
      response_toggle_q <= 1'b0;
      host_req_q <= 1'b0;
      window_trace_q <= 1'b0;
    end else begin
      host_req_q <= 1'b0;
      case (state_q)
        STATE_IDLE: begin
          if (command_load) begin
            state_q <= STATE_DECODE;
          end
        end
        STATE_DECODE: begin
          if (window_access) begin
            host_req_q <= 1'b1;
            window_trace_q <= is_trace;
            state_q <= STATE_WINDOW;
          end else begin
            response_toggle_q <= request_seen_q;
            state_q <= STATE_IDLE;
          end
        end
        STATE_WINDOW: begin
          if (window_ack) begin
            response_toggle_q <= request_seen_q;
            state_q <= STATE_IDLE;
          end
        end
        default: state_q <= STATE_IDLE;
      endcase
    end
  end

  // The SPI side holds these since before its toggle changed
  clock_gate u_command_gate (
    .clk       (clk),
    .enable    (command_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen_q <= 1'b0;
      command_write_q <= 1'b0;
      command_addr_q <= '0;
      command_wdata_q <= '0;
    end else begin
      request_seen_q <= request_sync;
      command_write_q <= spi_request_write;
      command_addr_q <= spi_request_addr;
      command_wdata_q <= spi_request_wdata;
    end
  end

  // The response word loads on the edge that changes response_toggle_q, so
  // the SPI side finds it settled once the toggle has passed its
  // synchronizer.
  clock_gate u_response_gate (
    .clk       (clk),
    .enable    (response_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (response_clk)
  );

  always_ff @(posedge response_clk or negedge rst_n) begin
    if (!rst_n) begin
      response_rdata_q <= '0;
      response_status_q <= '0;
    end else if (state_q == STATE_WINDOW) begin
      response_rdata_q <= window_trace_q ? trace_host_rdata : state_host_rdata;
      response_status_q <= STATUS_OK;
    end else begin
      response_rdata_q <= (decode_status == STATUS_OK) ? register_word : '0;
      response_status_q <= decode_status;
    end
  end

  assign spi_response_toggle = response_toggle_q;
  assign spi_response_rdata = response_rdata_q;
  assign spi_response_status = response_status_q;

  assign trace_host_req = host_req_q & window_trace_q;
  assign trace_host_addr = command_addr_q[8:0];
  assign state_host_req = host_req_q & ~window_trace_q;
  assign state_host_write = command_write_q;
  assign state_host_addr = command_addr_q[8:0];
  assign state_host_wdata = command_wdata_q;

  // ------------------------------------------------------------------------
  // Control registers
  // ------------------------------------------------------------------------

  logic [11:0] agc_gain_value_q;
  logic        dac_manual_write_q;
  logic        agc_gain_write_q;
  logic        ctrl_load;
  logic        irq_enable_load;
  logic        threshold_load;
  logic        dac_manual_load;
  logic        target_offset_load;
  logic        kalman_load;
  logic        agc_gain_load;
  logic        ctrl_clk;
  logic        irq_enable_clk;
  logic        threshold_clk;
  logic        dac_manual_clk;
  logic        target_offset_clk;
  logic        kalman_clk;
  logic        agc_gain_clk;

  assign ctrl_load = write_strobe && command_addr_q == ADDR_CTRL;
  assign irq_enable_load = write_strobe && command_addr_q == ADDR_IRQ_ENABLE;
  assign threshold_load = write_strobe && command_addr_q == ADDR_THRESHOLD;
  assign dac_manual_load = write_strobe && command_addr_q == ADDR_DAC_MANUAL;
  assign target_offset_load = write_strobe && command_addr_q == ADDR_TARGET_OFFSET;
  assign kalman_load = write_strobe && command_addr_q == ADDR_KALMAN;
  assign agc_gain_load = write_strobe && command_addr_q == ADDR_AGC_GAIN && engine_active;

  // Write strobes and AGC freeze
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_freeze_q <= 1'b0;
      dac_manual_write_q <= 1'b0;
      agc_gain_write_q <= 1'b0;
    end else begin
      dac_manual_write_q <= dac_manual_load;
      agc_gain_write_q <= agc_gain_load;
      if (write_strobe && command_addr_q == ADDR_AGC_CTRL) begin
        agc_freeze_q <= command_wdata_q[0];
      end
    end
  end

  // CTRL
  clock_gate u_ctrl_gate (
    .clk       (clk),
    .enable    (ctrl_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= 5'b00011;
    end else begin
      ctrl_q <= command_wdata_q[4:0];
    end
  end

  // IRQ_ENABLE
  clock_gate u_irq_enable_gate (
    .clk       (clk),
    .enable    (irq_enable_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= command_wdata_q[7:0];
    end
  end

  // THRESHOLD
  clock_gate u_threshold_gate (
    .clk       (clk),
    .enable    (threshold_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= 16'h0800;
    end else begin
      threshold_q <= command_wdata_q[15:0];
    end
  end

  // DAC_MANUAL
  clock_gate u_dac_manual_gate (
    .clk       (clk),
    .enable    (dac_manual_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (dac_manual_clk)
  );

  always_ff @(posedge dac_manual_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_manual_q <= 14'd8192;
    end else begin
      dac_manual_q <= command_wdata_q[13:0];
    end
  end

  // TARGET_OFFSET
  clock_gate u_target_offset_gate (
    .clk       (clk),
    .enable    (target_offset_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (target_offset_clk)
  );

  always_ff @(posedge target_offset_clk or negedge rst_n) begin
    if (!rst_n) begin
      target_offset_q <= 14'd832;
    end else begin
      target_offset_q <= command_wdata_q[13:0];
    end
  end

  // KALMAN
  clock_gate u_kalman_gate (
    .clk       (clk),
    .enable    (kalman_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (kalman_clk)
  );

  always_ff @(posedge kalman_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_shift_q <= 5'd2;
      freq_shift_q <= 5'd4;
      cfo_shift_q <= 5'd6;
      dac_shift_q <= 5'd0;
    end else begin
      phase_shift_q <= command_wdata_q[4:0];
      freq_shift_q <= command_wdata_q[12:8];
      cfo_shift_q <= command_wdata_q[20:16];
      dac_shift_q <= command_wdata_q[28:24];
    end
  end

  // AGC_GAIN
  clock_gate u_agc_gain_gate (
    .clk       (clk),
    .enable    (agc_gain_load || !rst_n),
    .test_en   (test_en),
    .gated_clk (agc_gain_clk)
  );

  always_ff @(posedge agc_gain_clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_gain_value_q <= 12'd256;
    end else begin
      agc_gain_value_q <= command_wdata_q[11:0];
    end
  end

  assign ctrl_engine_reset = ctrl_q[0];
  assign ctrl_rx_reset = ctrl_q[1];
  assign ctrl_search_auto = ctrl_q[2];
  assign ctrl_track_enable = ctrl_q[3];
  assign ctrl_loop_enable = ctrl_q[4];
  assign threshold = threshold_q;
  assign target_offset = target_offset_q;
  assign kalman_cfg = {3'd0, dac_shift_q, 3'd0, cfo_shift_q, 3'd0, freq_shift_q, 3'd0, phase_shift_q};
  assign dac_manual = dac_manual_q;
  assign dac_manual_write = dac_manual_write_q;
  assign agc_freeze = agc_freeze_q;
  assign agc_gain_value = agc_gain_value_q;
  assign agc_gain_write = agc_gain_write_q;

  // ------------------------------------------------------------------------
  // Search requests
  // ------------------------------------------------------------------------

  // The cell manager decides whether a request is ignored
  logic search_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_request_q <= 1'b0;
    end else begin
      search_request_q <= write_strobe & (command_addr_q == ADDR_SEARCH_CMD)
                        & command_wdata_q[0] & engine_active;
    end
  end

  assign search_request = search_request_q;

  // ------------------------------------------------------------------------
  // Sample capture
  // ------------------------------------------------------------------------

  // CAPTURE_ARM stays set until the capture completes. The arm request is
  // sent once the engine runs, and sent again if an engine reset discards it.
  logic arm_sent_q;
  logic capture_arm_q;
  logic capture_done_q;
  logic capture_write;
  logic arm_issue;

  assign capture_write = write_strobe & (command_addr_q == ADDR_CTRL) & command_wdata_q[5];
  assign arm_issue = armed_q & ~arm_sent_q & engine_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_q <= 1'b0;
      arm_sent_q <= 1'b0;
      capture_arm_q <= 1'b0;
      capture_done_q <= 1'b0;
    end else begin
      capture_done_q <= capture_done;
      capture_arm_q <= arm_issue;
      if (capture_write) begin
        armed_q <= 1'b1;
      end else if (capture_done && !capture_done_q) begin
        armed_q <= 1'b0;
      end
      if (!engine_active || !armed_q) begin
        arm_sent_q <= 1'b0;
      end else if (arm_issue) begin
        arm_sent_q <= 1'b1;
      end
    end
  end

  assign capture_arm = capture_arm_q;

  // ------------------------------------------------------------------------
  // Reset status
  // ------------------------------------------------------------------------

  // The soft resets are released through two synchronizer stages. These
  // copies follow one cycle later, so no request reaches a block before it
  // has left reset.
  logic [2:0] engine_release_q;
  logic [2:0] rx_release_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_release_q <= '0;
      rx_release_q <= '0;
    end else begin
      engine_release_q <= ctrl_q[0] ? 3'b000 : {engine_release_q[1:0], 1'b1};
      rx_release_q <= (ctrl_q[0] | ctrl_q[1]) ? 3'b000 : {rx_release_q[1:0], 1'b1};
    end
  end

  assign engine_active = engine_release_q[2];
  assign rx_active = rx_release_q[2];
  assign rx_reset_active = ~rx_active;

  // ------------------------------------------------------------------------
  // BIST control
  // ------------------------------------------------------------------------

  // An ENABLE change is announced by bist_switch for two cycles and applied
  // at the end of the second, so every collar can block its macro for one
  // cycle on each side of the A_BIST_EN edge.
  logic bist_write;
  logic start_accepted;
  logic bist_refused;
  logic enable_change;
  logic bist_target_q;
  logic switch_first_q;
  logic bist_start_q;
  logic bist_diag_clk;

  assign bist_write = write_strobe & (command_addr_q == ADDR_BIST_CTRL);
  assign start_accepted = bist_write & command_wdata_q[1] & bist_enable_q & ctrl_q[0]
                        & ~bist_busy & ~switching_q;
  assign bist_refused = bist_write & command_wdata_q[1] & ~start_accepted;
  assign enable_change = bist_write & (command_wdata_q[0] != bist_enable_q)
                       & ~bist_busy & ~switching_q & ~command_wdata_q[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_enable_q <= 1'b0;
      bist_target_q <= 1'b0;
      switching_q <= 1'b0;
      switch_first_q <= 1'b0;
      bist_start_q <= 1'b0;
      bist_done_q <= 1'b0;
    end else begin
      bist_start_q <= start_accepted;
      switch_first_q <= enable_change;
      if (enable_change) begin
        bist_target_q <= command_wdata_q[0];
        switching_q <= 1'b1;
      end else if (switching_q && !switch_first_q) begin
        bist_enable_q <= bist_target_q;
        switching_q <= 1'b0;
      end
      if (start_accepted) begin
        bist_done_q <= 1'b0;
      end else if (bist_done) begin
        bist_done_q <= 1'b1;
      end
    end
  end

  // Diagnosis select
  clock_gate u_bist_diag_gate (
    .clk       (clk),
    .enable    (bist_write || !rst_n),
    .test_en   (test_en),
    .gated_clk (bist_diag_clk)
  );

  always_ff @(posedge bist_diag_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_diag_q <= 1'b0;
      bist_diag_sel_q <= '0;
    end else begin
      bist_diag_q <= command_wdata_q[2];
      bist_diag_sel_q <= command_wdata_q[7:4];
    end
  end

  assign bist_enable = bist_enable_q;
  assign bist_switch = switching_q;
  assign bist_start = bist_start_q;
  assign bist_diag = bist_diag_q;
  assign bist_diag_sel = bist_diag_sel_q;

  // ------------------------------------------------------------------------
  // Cell-state clear
  // ------------------------------------------------------------------------

  // Requested once after rst_n and at every BIST start, so STATE_READY
  // falls while the run overwrites the rows. The cell manager holds the
  // request and clears only once the macros are back in functional mode
  // and the engine is released.
  logic powered_q;
  logic clear_request_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      powered_q <= 1'b0;
      clear_request_q <= 1'b0;
    end else begin
      powered_q <= 1'b1;
      clear_request_q <= ~powered_q | start_accepted;
    end
  end

  assign state_clear_request = clear_request_q;

  // ------------------------------------------------------------------------
  // Counters
  // ------------------------------------------------------------------------

  logic sample_drops_clk;
  logic spi_drops_clk;

  // Sample drops
  clock_gate u_sample_drops_gate (
    .clk       (clk),
    .enable    (drop_pulse && sample_drops_q != 16'hFFFF || !rst_n),
    .test_en   (test_en),
    .gated_clk (sample_drops_clk)
  );

  always_ff @(posedge sample_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_drops_q <= '0;
    end else begin
      sample_drops_q <= sample_drops_q + 16'd1;
    end
  end

  // Dropped SPI writes
  clock_gate u_spi_drops_gate (
    .clk       (clk),
    .enable    (write_dropped && spi_drops_q != 16'hFFFF || !rst_n),
    .test_en   (test_en),
    .gated_clk (spi_drops_clk)
  );

  always_ff @(posedge spi_drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      spi_drops_q <= '0;
    end else begin
      spi_drops_q <= spi_drops_q + 16'd1;
    end
  end

  // ------------------------------------------------------------------------
  // Interrupt
  // ------------------------------------------------------------------------

  logic [7:0] irq_event;
  logic [7:0] irq_clear;
  logic       irq_q;
  logic       locked_seen;
  logic       locked_q;

  // The engine reset clears LOCKED late in the cycle, through the reset
  // tree, so its fall is taken from CTRL.ENGINE_RESET in the cycle that
  // register is written.
  assign locked_seen = locked & ~ctrl_q[0];

  always_comb begin
    irq_event = '0;
    irq_event[IRQ_SEARCH_DONE] = search_done;
    irq_event[IRQ_BIST_DONE] = bist_done;
    irq_event[IRQ_SAMPLE_DROP] = drop_pulse;
    irq_event[IRQ_START_IGNORED] = start_ignored;
    irq_event[IRQ_CELL_LOST] = cell_lost;
    irq_event[IRQ_BROKEN_FRAME] = broken_frame;
    irq_event[IRQ_BIST_REFUSED] = bist_refused;
    irq_event[IRQ_LOCK_CHANGE] = locked_seen ^ locked_q;
  end

  assign irq_clear = (write_strobe && command_addr_q == ADDR_IRQ_STATUS)
                   ? command_wdata_q[7:0] : 8'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq_q <= 1'b0;
      locked_q <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_event;
      irq_q <= |(irq_status_q & irq_enable_q);
      locked_q <= locked_seen;
    end
  end

  assign irq = irq_q;

endmodule
