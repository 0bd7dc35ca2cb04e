// ==========================================================================
// activity_dump.sv  Net activity dump of the routed chip
// ==========================================================================

`timescale 1ns/1ps

module activity_dump;

  localparam realtime POLL_NS = 1000.0;

  string   file_name = "activity.vcd";
  realtime delay_ns  = 100000.0;
  realtime length_ns = 200000.0;
  realtime start_ns;
  bit      running_throughout = 1'b1;

  // The search state flip-flop keeps its RTL name in the routed netlist.
  // The window opens a set time after the search starts, and the search
  // must run until it closes.
  function automatic bit search_running();
    return polcalock_tb.dut.\u_core.u_cell_manager.search_running$_DFFE_PN0P_ .Q === 1'b1;
  endfunction

  initial begin
    void'($value$plusargs("activity_file=%s", file_name));
    void'($value$plusargs("activity_delay_ns=%f", delay_ns));
    void'($value$plusargs("activity_length_ns=%f", length_ns));

    while (!search_running())
      #(POLL_NS);
    $display("ACTIVITY search running at %0.1f ns", $realtime);
    #(delay_ns);

    // Every level, so that each cell pin has its own signal. A dump of the
    // chip's nets alone made the simulator run ten times slower.
    start_ns = $realtime;
    $dumpfile(file_name);
    $dumpvars(0, polcalock_tb.dut);
    for (realtime waited = 0.0; waited < length_ns; waited += POLL_NS) begin
      running_throughout &= search_running();
      #(POLL_NS);
    end
    $dumpflush;

    // The run goes on to the bench's verdict with the dump stopped. The
    // simulator writes every signal as x where the dump stops, so the make
    // rule cuts the file there.
    $dumpoff;

    if (running_throughout && search_running())
      $display("ACTIVITY PASS window %0.1f to %0.1f ns, search running throughout", start_ns, $realtime);
    else
      $display("ACTIVITY FAIL window %0.1f to %0.1f ns, search not running throughout", start_ns, $realtime);
  end

endmodule
