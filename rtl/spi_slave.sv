// ==========================================================================
// spi_slave.sv  Mode 0 SPI shift register and host request
// ==========================================================================

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        por_n,
  input  logic        mosi,
  output logic        miso,
  output logic        request_toggle,
  output logic        request_write,
  output logic [15:0] request_addr,
  output logic [31:0] request_wdata,
  input  logic        response_toggle,
  input  logic [31:0] response_rdata,
  input  logic [7:0]  response_status
);

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;
  localparam logic [7:0] STATUS_LATE   = 8'h08;

  // Frame clocks as edge counts, clock n arriving with a count of n - 1
  localparam logic [6:0] COMMAND_EDGE = 7'd7;
  localparam logic [6:0] ADDRESS_EDGE = 7'd23;
  localparam logic [6:0] LOAD_EDGE    = 7'd31;
  localparam logic [6:0] WRITE_EDGE   = 7'd55;
  localparam logic [6:0] OUTPUT_LAST  = 7'd70;

  logic [6:0]  edge_count_q;
  logic [38:0] shift_q;
  logic        read_q;
  logic        write_q;
  logic        miso_q;
  logic        request_toggle_q;
  logic        request_write_q;
  logic [15:0] request_addr_q;
  logic [31:0] request_wdata_q;
  logic        response_sync;
  logic [7:0]  command;
  logic        response_ready;
  logic        output_phase;

  assign command = {shift_q[6:0], mosi};
  assign response_ready = (response_sync == request_toggle_q);
  assign output_phase = (edge_count_q > LOAD_EDGE) && (edge_count_q <= OUTPUT_LAST);

  // Frame position
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_count_q <= '0;
    end else if (edge_count_q != 7'h7F) begin
      edge_count_q <= edge_count_q + 7'd1;
    end
  end

  // Command decode
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
    end else if (edge_count_q == COMMAND_EDGE) begin
      read_q <= (command == COMMAND_READ);
      write_q <= (command == COMMAND_WRITE);
    end
  end

  // Shift register and MISO
  // Read data and status load at the edge of clock 32, which also
  // launches bit 31, so the host samples it at clock 33.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q <= '0;
      miso_q <= 1'b0;
    end else if (read_q && edge_count_q == LOAD_EDGE) begin
      if (response_ready) begin
        shift_q <= {response_rdata[30:0], response_status};
        miso_q <= response_rdata[31];
      end else begin
        shift_q <= {31'd0, STATUS_LATE};
        miso_q <= 1'b0;
      end
    end else begin
      shift_q <= {shift_q[37:0], mosi};
      miso_q <= read_q & output_phase & shift_q[38];
    end
  end

  assign miso = miso_q;

  // Response toggle into the SPI clock
  sync_bit u_response_sync (
    .clk   (clk),
    .rst_n (por_n),
    .d     (response_toggle),
    .q     (response_sync)
  );

  // Held request
  // Only rst_n clears these, so raising spi_cs_n never makes or cancels a
  // request. A write is issued with its 32nd data bit.
  always_ff @(posedge clk or negedge por_n) begin
    if (!por_n) begin
      request_toggle_q <= 1'b0;
      request_write_q <= 1'b0;
      request_addr_q <= '0;
      request_wdata_q <= '0;
    end else if ((read_q || write_q) && edge_count_q == ADDRESS_EDGE) begin
      request_addr_q <= {shift_q[14:0], mosi};
      if (read_q) begin
        request_write_q <= 1'b0;
        request_toggle_q <= ~request_toggle_q;
      end
    end else if (write_q && edge_count_q == WRITE_EDGE) begin
      request_wdata_q <= {shift_q[30:0], mosi};
      request_write_q <= 1'b1;
      request_toggle_q <= ~request_toggle_q;
    end
  end

  assign request_toggle = request_toggle_q;
  assign request_write = request_write_q;
  assign request_addr = request_addr_q;
  assign request_wdata = request_wdata_q;

endmodule
