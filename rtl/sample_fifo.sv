// ==========================================================================
// sample_fifo.sv  Gray-pointer sample FIFO from rx_clk to core clock
// ==========================================================================

module sample_fifo (
  // Write side, rx_clk
  input  logic        rx_clk,
  input  logic        rxpath_rst_n,
  input  logic        timer_rst_n,
  input  logic        sample_valid,
  input  logic [16:0] sample_word,
  input  logic        frame_seen,
  // Read side, core clock
  input  logic        clk,
  input  logic        rxpath_core_rst_n,
  input  logic        core_rst_n,
  output logic        fifo_valid,
  output logic [16:0] fifo_word,
  input  logic        fifo_pop,
  output logic        drop_pulse
);

  function automatic logic [4:0] gray(input logic [4:0] binary);
    gray = binary ^ (binary >> 1);
  endfunction

  // --------------------------------------------------------------------------
  // Write side
  // --------------------------------------------------------------------------
  logic [16:0] storage [16];
  logic        read_ready;
  logic        write_enable;
  logic        write_acknowledge;
  logic [4:0]  write_binary;
  logic [4:0]  write_gray;
  logic [4:0]  read_gray;
  logic [4:0]  read_gray_rx;
  logic        full;
  logic        write;

  // The write side runs only while the read side asks for it, and clears
  // its pointer whenever it does not.
  sync_bit u_request_sync (
    .clk   (rx_clk),
    .rst_n (rxpath_rst_n),
    .d     (read_ready),
    .q     (write_enable)
  );

  for (genvar b = 0; b < 5; b++) begin : gen_read_sync
    sync_bit u_sync (
      .clk   (rx_clk),
      .rst_n (rxpath_rst_n),
      .d     (read_gray[b]),
      .q     (read_gray_rx[b])
    );
  end

  assign full  = write_gray == {~read_gray_rx[4:3], read_gray_rx[2:0]};
  assign write = sample_valid && write_enable && !full;

  always_ff @(posedge rx_clk or negedge rxpath_rst_n) begin
    if (!rxpath_rst_n) begin
      write_acknowledge <= 1'b0;
      write_binary      <= '0;
      write_gray        <= '0;
    end else begin
      write_acknowledge <= write_enable;
      if (!write_enable) begin
        write_binary <= '0;
        write_gray   <= '0;
      end else if (write) begin
        write_binary <= write_binary + 1'b1;
        write_gray   <= gray(write_binary + 1'b1);
      end
    end
  end

  always_ff @(posedge rx_clk) begin
    if (write)
      storage[write_binary[3:0]] <= sample_word;
  end

  // --------------------------------------------------------------------------
  // Read side
  // --------------------------------------------------------------------------
  logic       acknowledge;
  logic       read_enable;
  logic [4:0] write_gray_sync;
  logic [4:0] write_gray_core;
  logic [4:0] read_binary;
  logic [4:0] read_next;

  // Reset only with the chip, so that after a reset of the read side alone
  // it still shows whether the write side has let go of its pointer.
  sync_bit u_acknowledge_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (write_acknowledge),
    .q     (acknowledge)
  );

  for (genvar b = 0; b < 5; b++) begin : gen_write_sync
    sync_bit u_sync (
      .clk   (clk),
      .rst_n (rxpath_core_rst_n),
      .d     (write_gray[b]),
      .q     (write_gray_sync[b])
    );
  end

  // The extra register on the pointer makes a write-side reset reach the
  // read side through the acknowledge first, so an old pointer is never
  // compared with a cleared one.
  always_ff @(posedge clk or negedge rxpath_core_rst_n) begin
    if (!rxpath_core_rst_n)
      write_gray_core <= '0;
    else
      write_gray_core <= write_gray_sync;
  end

  // A request is raised only once the write side is seen idle, so every
  // start of the write side follows a cleared write pointer.
  always_ff @(posedge clk or negedge rxpath_core_rst_n) begin
    if (!rxpath_core_rst_n)
      read_ready <= 1'b0;
    else if (!acknowledge)
      read_ready <= 1'b1;
  end

  assign read_enable = read_ready && acknowledge;
  assign read_next   = read_binary + {4'b0, fifo_pop};

  always_ff @(posedge clk or negedge rxpath_core_rst_n) begin
    if (!rxpath_core_rst_n) begin
      read_binary <= '0;
      read_gray   <= '0;
      fifo_valid  <= 1'b0;
    end else if (!read_enable) begin
      read_binary <= '0;
      read_gray   <= '0;
      fifo_valid  <= 1'b0;
    end else begin
      read_binary <= read_next;
      read_gray   <= gray(read_next);
      fifo_valid  <= gray(read_next) != write_gray_core;
    end
  end

  // A slot is read only after its pointer has crossed, so it has been
  // stable for at least two core cycles when fifo_valid rises.
  always_ff @(posedge clk) begin
    fifo_word <= storage[read_next[3:0]];
  end

  // --------------------------------------------------------------------------
  // Dropped samples
  // --------------------------------------------------------------------------
  logic drop_toggle;
  logic drop_sync;
  logic drop_seen;

  always_ff @(posedge rx_clk or negedge timer_rst_n) begin
    if (!timer_rst_n)
      drop_toggle <= 1'b0;
    else if (frame_seen && !write)
      drop_toggle <= !drop_toggle;
  end

  sync_bit u_drop_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (drop_toggle),
    .q     (drop_sync)
  );

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      drop_seen  <= 1'b0;
      drop_pulse <= 1'b0;
    end else begin
      drop_seen  <= drop_sync;
      drop_pulse <= drop_sync != drop_seen;
    end
  end

endmodule
