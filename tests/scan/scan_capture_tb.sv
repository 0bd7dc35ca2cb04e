// ==========================================================================
// scan_capture_tb.sv  Scan capture of a layout netlist against synthesis
// ==========================================================================

`timescale 1ns/1ps

module scan_capture_tb;

  `include "scan_capture.svh"

  localparam real PERIOD = 50.0;

  // Candidate patterns have the density of ones below, in sixteenths, by
  // their number modulo 8, and the first PLAIN are run in any case. Faults
  // are placed on every GATE_STRIDE-th clock gate by name, from the first,
  // and each is tried with up to TRIES candidates that drive its enable to
  // the other value.
  localparam int PLAIN       = 4;
  localparam int CANDIDATES  = 1024;
  localparam int DENSITY [8] = '{8, 8, 8, 8, 2, 14, 1, 15};
  localparam int GATE_STRIDE = 9;
  localparam int TRIES       = 2;
  localparam int REPORTED    = 10;
  localparam int PORT_BITS   = 11;

  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain])
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain();

  // ------------------------------------------------------------------------
  // Pads
  // ------------------------------------------------------------------------
  logic        core_clk;
  logic        rx_clk = 1'b0;
  logic        spi_sclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_frame = 1'b0;
  logic [7:0]  rx_data = 8'h00;
  logic        spi_cs_n = 1'b1;
  logic        spi_mosi = 1'b0;
  logic        test_mode = 1'b1;
  logic        scan_en = 1'b1;
  logic [3:0]  scan_in = 4'h0;
  wire  [13:0] dac_data;
  wire         dac_load;
  wire         frame_pulse;
  wire         pps;
  wire         spi_miso;
  wire         irq;
  wire  [3:0]  scan_out;

  polcalock_chip dut (
    .rx_clk      (rx_clk),
    .rx_frame    (rx_frame),
    .rx_data     (rx_data),
    .dac_data    (dac_data),
    .dac_load    (dac_load),
    .frame_pulse (frame_pulse),
    .pps         (pps),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Reference
  // The synthesized netlist sees the test clock in capture cycles only, so
  // its flip-flops keep the state that the bench loads by name.
  logic        capture_window = 1'b0;
  wire         reference_clk = core_clk & capture_window;
  wire  [13:0] reference_dac_data;
  wire         reference_dac_load;
  wire         reference_frame_pulse;
  wire         reference_pps;
  wire         reference_spi_miso;
  wire         reference_irq;
  wire  [3:0]  reference_scan_out;

  polcalock_reference reference (
    .rx_clk      (rx_clk),
    .rx_frame    (rx_frame),
    .rx_data     (rx_data),
    .dac_data    (reference_dac_data),
    .dac_load    (reference_dac_load),
    .frame_pulse (reference_frame_pulse),
    .pps         (reference_pps),
    .core_clk    (reference_clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (reference_spi_miso),
    .irq         (reference_irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (reference_scan_out)
  );

  // Test clock
  // Each cycle starts low and rises at its middle, as in the shift test, so
  // the falling-edge flops capture at the end of the capture cycle.
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  task automatic next_cycle();
    @(negedge core_clk);
    #(PERIOD / 10);
  endtask

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------
  // A flop's or port's bit of a pattern, from a hash of both
  function automatic logic pattern_bit(input int pattern, input int index);
    bit [31:0] hash = (pattern << 16) ^ index ^ 32'h5bd1_e995;
    hash ^= hash >> 16;
    hash *= 32'h7feb_352d;
    hash ^= hash >> 15;
    hash *= 32'h846c_a68b;
    hash ^= hash >> 16;
    return int'(hash >> 28) < DENSITY[pattern % 8];
  endfunction

  task automatic make_state(input int pattern, ref logic state [FLOPS]);
    for (int flop = 0; flop < FLOPS; flop++)
      state[flop] = pattern_bit(pattern, flop);
  endtask

  task automatic apply_ports(input int pattern);
    logic [PORT_BITS-1:0] bits;
    for (int bit_index = 0; bit_index < PORT_BITS; bit_index++)
      bits[bit_index] = pattern_bit(pattern, FLOPS + bit_index);
    {rx_data, rx_frame, spi_mosi, spi_cs_n} = bits;
  endtask

  // ------------------------------------------------------------------------
  // Jobs
  // ------------------------------------------------------------------------
  // A job is a pattern captured fault-free (fault -1) or with one enable
  // stuck at a value.
  typedef struct {
    int    gate;
    logic  value;
    int    targets [$];
    int    tried [$];
    int    detected_by;
    int    differ;
    string first;
  } fault_t;

  typedef struct {
    int pattern;
    int fault;
  } job_t;

  fault_t faults [$];
  job_t   jobs [$];
  int     fault_free [$];

  logic loaded     [FLOPS];
  logic next_state [FLOPS];
  logic expected   [FLOPS];
  logic observed   [FLOPS];
  logic candidate_enable [CANDIDATES][GATES];

  // Share of this run: fault-free patterns and faults whose index is PART
  // modulo PARTS
  int part = 0;
  int parts = 1;

  // Fault-free totals
  int     patterns_run;
  longint bits_compared;
  longint bits_masked;
  int     mismatches;
  int     load_errors;
  int     enable_errors;
  int     reported;

  // Planted fault of every fault-free capture, none at -1
  int   stuck_gate = -1;
  logic stuck_value;

  function automatic string job_name(input job_t job);
    if (job.fault < 0)
      return $sformatf("pattern %0d", job.pattern);
    return $sformatf("pattern %0d with %s stuck-at-%b", job.pattern, GATE_NAME[faults[job.fault].gate],
                     faults[job.fault].value);
  endfunction

  function automatic string unit_of(input string name);
    for (int index = name.len() - 1; index > 0; index--)
      if (name[index] == ".") return name.substr(0, index - 1);
    return name;
  endfunction

  // Flops loaded by the shift against the pattern, by name
  task automatic check_load(input job_t job);
    int errors = 0;
    read_netlist(observed);
    for (int flop = 0; flop < FLOPS; flop++)
      if (observed[flop] !== loaded[flop]) begin
        if (errors < REPORTED)
          $display("load %s: %s holds %b, loaded %b", job_name(job), FLOP_NAME[flop], observed[flop],
                   loaded[flop]);
        errors++;
      end
    load_errors += errors;
  endtask

  // Test enable of every clock gate of the netlist against scan_en
  task automatic check_test_enables(input job_t job);
    for (int gate = 0; gate < GATES; gate++)
      if (netlist_test_enable(gate) !== scan_en) begin
        if (enable_errors < REPORTED)
          $display("test enable %s: %s is %b with scan_en %b", job_name(job), GATE_NAME[gate],
                   netlist_test_enable(gate), scan_en);
        enable_errors++;
      end
  endtask

  // One capture cycle with scan_en low, the reference clocked beside it.
  // The forced enable is set and released while the clock is low, when the
  // gate's latch is open.
  task automatic capture(input job_t job);
    int gate = job.fault >= 0 ? faults[job.fault].gate : stuck_gate;
    check_load(job);
    scan_en = 1'b0;
    apply_ports(job.pattern);
    load_reference(loaded);
    clear_reference_macros();
    if (job.fault >= 0)
      force_enable(gate, faults[job.fault].value);
    else if (gate >= 0)
      force_enable(gate, stuck_value);
    capture_window = 1'b1;
    #(PERIOD / 5);
    check_test_enables(job);
    next_cycle();
    capture_window = 1'b0;
    if (gate >= 0)
      release_enable(gate);
    read_reference(expected);
  endtask

  // The next pattern shifts in while the captured response shifts out.
  // Each scan_out bit is compared with the reference's flop at that place,
  // and an unknown expected bit is masked.
  task automatic shift(input bit load, input bit unload, input job_t job,
                       output int differ, output int masked, output string first);
    int   position;
    int   flop;
    logic seen;
    differ = 0;
    masked = 0;
    first = "";
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      scan_en = 1'b1;
      position = SHIFT_CYCLES - 1 - cycle;
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = load && position < CHAIN_LENGTH[chain] ? next_state[CHAIN_START[chain] + position] : 1'b0;
      #(PERIOD * 3 / 10);
      if (cycle == 0 && unload)
        check_test_enables(job);
      for (int chain = 0; chain < CHAINS && unload; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) continue;
        flop = CHAIN_START[chain] + CHAIN_LENGTH[chain] - 1 - cycle;
        seen = scan_out[chain];
        if (expected[flop] === 1'bx) begin
          masked++;
        end else if (seen !== expected[flop]) begin
          if (differ == 0)
            first = $sformatf("scan_out[%0d] bit %0d (%s) %b, expected %b", chain, cycle, FLOP_NAME[flop], seen,
                              expected[flop]);
          if (job.fault < 0 && reported < REPORTED) begin
            $display("mismatch %s: scan_out[%0d] bit %0d (%s) %b, expected %b", job_name(job), chain, cycle,
                     FLOP_NAME[flop], seen, expected[flop]);
            reported++;
          end
          differ++;
        end
      end
      next_cycle();
    end
  endtask

  // ------------------------------------------------------------------------
  // Pattern choice
  // ------------------------------------------------------------------------
  // Each candidate is loaded into the reference alone, and the enables of
  // the sampled gates are kept.
  task automatic screen_candidates();
    logic state [FLOPS];
    for (int pattern = 0; pattern < CANDIDATES; pattern++) begin
      make_state(pattern, state);
      load_reference(state);
      apply_ports(pattern);
      #1;
      foreach (faults[fault])
        candidate_enable[pattern][faults[fault].gate] = reference_enable(faults[fault].gate);
    end
  endtask

  // Next candidate after the given one that sets the gate's enable to the
  // value, a pattern already chosen if there is one, else -1
  function automatic int target_pattern(input int gate, input logic value, input int after);
    for (int pattern = after + 1; pattern < CANDIDATES; pattern++)
      if (pattern inside {fault_free} && candidate_enable[pattern][gate] === value)
        return pattern;
    for (int pattern = after + 1; pattern < CANDIDATES; pattern++)
      if (candidate_enable[pattern][gate] === value)
        return pattern;
    return -1;
  endfunction

  // Every run builds the same lists and takes its own share of them. Each
  // pattern that a fault may try is captured fault-free in one of the runs.
  task automatic choose_patterns();
    int target;
    for (int gate = 0; gate < GATES; gate += GATE_STRIDE)
      for (int value = 0; value < 2; value++)
        faults.push_back('{gate: gate, value: value, targets: {}, tried: {}, detected_by: -1, differ: 0,
                           first: ""});
    screen_candidates();
    for (int pattern = 0; pattern < PLAIN; pattern++)
      fault_free.push_back(pattern);
    foreach (faults[fault]) begin
      target = -1;
      repeat (TRIES) begin
        target = target_pattern(faults[fault].gate, !faults[fault].value, target);
        if (target < 0) break;
        faults[fault].targets.push_back(target);
        if (!(target inside {fault_free})) fault_free.push_back(target);
      end
    end

    foreach (fault_free[index])
      if (index % parts == part)
        jobs.push_back('{pattern: fault_free[index], fault: -1});
    foreach (faults[fault])
      if (fault % parts == part && stuck_gate < 0)
        jobs.push_back('{pattern: faults[fault].targets.size() ? faults[fault].targets[0] : 0, fault: fault});
  endtask

  // ------------------------------------------------------------------------
  // Run
  // ------------------------------------------------------------------------
  initial begin
    string  stuck_name;
    string  verdict;
    int     detected;
    int     faults_run;
    int     differ;
    int     masked;
    string  first;
    string  tried_list;
    int     shifted_in;
    bit     more;
    job_t   job;
    fault_t fault;
    int     unit_masked [string];

    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    if ($value$plusargs("stuck_gate=%s", stuck_name)) begin
      foreach (GATE_NAME[gate])
        if (GATE_NAME[gate] == stuck_name) stuck_gate = gate;
      if (stuck_gate < 0 || !$value$plusargs("stuck_value=%b", stuck_value))
        $fatal(1, "no clock gate %s or no +stuck_value", stuck_name);
      $display("planted fault %s stuck-at-%b in every capture, fault list skipped", stuck_name, stuck_value);
    end

    repeat (4) @(negedge core_clk);
    rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    choose_patterns();

    // The first pattern goes in alone, and so does a retry queued after the
    // last unload. Every other one shifts in while the one before shifts out.
    shifted_in = -1;
    next_cycle();
    for (int index = 0; index < jobs.size(); index++) begin
      job = jobs[index];
      if (shifted_in != index) begin
        make_state(job.pattern, next_state);
        shift(1'b1, 1'b0, job, differ, masked, first);
      end
      loaded = next_state;
      capture(job);
      more = index + 1 < jobs.size();
      if (more)
        make_state(jobs[index + 1].pattern, next_state);
      shift(more, 1'b1, job, differ, masked, first);
      shifted_in = more ? index + 1 : -1;

      if (job.fault < 0) begin
        patterns_run++;
        mismatches += differ;
        bits_masked += masked;
        bits_compared += FLOPS - masked;
        $display("pattern %0d density %0d/16: %0d bits compared, %0d masked, %0d differ", job.pattern,
                 DENSITY[job.pattern % 8], FLOPS - masked, masked, differ);
        if (job.pattern == 0) begin
          foreach (expected[flop])
            if (expected[flop] === 1'bx) unit_masked[unit_of(FLOP_NAME[flop])]++;
          foreach (unit_masked[unit])
            $display("pattern 0 masked %3d in %s", unit_masked[unit], unit);
        end
      end else begin
        faults[job.fault].tried.push_back(job.pattern);
        $display("try %s: %0d bits differ", job_name(job), differ);
        if (differ > 0) begin
          faults[job.fault].detected_by = job.pattern;
          faults[job.fault].differ = differ;
          faults[job.fault].first = first;
        end else if (faults[job.fault].tried.size() < faults[job.fault].targets.size()) begin
          jobs.push_back('{pattern: faults[job.fault].targets[faults[job.fault].tried.size()], fault: job.fault});
        end
      end
    end

    // Faults of this run
    detected = 0;
    faults_run = 0;
    foreach (faults[index]) begin
      fault = faults[index];
      if (index % parts != part || stuck_gate >= 0) continue;
      faults_run++;
      verdict = $sformatf("fault %s stuck-at-%b (%0d flops, %0d macros):", GATE_NAME[fault.gate], fault.value,
                          GATE_FLOPS[fault.gate], GATE_MACROS[fault.gate]);
      tried_list = "";
      foreach (fault.tried[attempt]) tried_list = $sformatf("%s %0d", tried_list, fault.tried[attempt]);
      if (fault.detected_by >= 0) begin
        detected++;
        $display("%s detected by pattern %0d, %0d bits differ, first at %s", verdict, fault.detected_by,
                 fault.differ, fault.first);
      end else if (fault.tried.size() == 0) begin
        $display("%s NOT RUN", verdict);
      end else if (fault.targets.size() == 0) begin
        $display("%s NOT DETECTED by pattern%s, no candidate sets the enable to %b", verdict, tried_list,
                 !fault.value);
      end else begin
        $display("%s NOT DETECTED by patterns%s", verdict, tried_list);
      end
    end

    verdict = $sformatf("patterns %0d, bits compared %0d, bits masked %0d, faults detected %0d of %0d",
                        patterns_run, bits_compared, bits_masked, detected, faults_run);
    $display("test enables of %0d gates checked in %0d captures and the shift cycles after them, %0d wrong",
             GATES, jobs.size(), enable_errors);
    if (mismatches == 0 && load_errors == 0 && enable_errors == 0 && bits_compared > 0) begin
      $display("CAPTURE PASS part %0d of %0d: %s", part, parts, verdict);
    end else begin
      $display("CAPTURE FAIL part %0d of %0d: %s; %0d bits differ, %0d flops loaded wrong, %0d test enables wrong",
               part, parts, verdict, mismatches, load_errors, enable_errors);
      $error("the capture check failed");
    end
    $finish;
  end

endmodule
