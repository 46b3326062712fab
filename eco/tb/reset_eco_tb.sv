// Reset handshake testbench

`timescale 1ns/1ps

`ifndef DUT_TOP
`define DUT_TOP fse_encoder
`endif

module reset_eco_tb;

  localparam int MIN_HOLD = 16;
  localparam int EXTRA_HOLD = 24;
  localparam int REOPEN_LIMIT = 32;
  localparam int IDLE_LIMIT = 12000;
  localparam int DRAIN_CYCLES = 2000;
  localparam int CUT_TRIES = 4000;
  localparam int STREAM_CYCLE_LIMIT = 400000;
  localparam int REPORT_LIMIT = 12;

  // Source and sink modes
  localparam int IN_IDLE = 0;
  localparam int IN_STREAM = 1;
  localparam int IN_HOLD = 2;
  localparam int IN_WAIT_READY = 3;
  localparam int OUT_READY = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_STALL = 2;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = 64'd0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic [3:0]  out_bytes;
  logic        out_last;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  `DUT_TOP dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .in_data     (in_data),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_data),
    .out_bytes   (out_bytes),
    .out_last    (out_last),
    .scan_enable (scan_enable),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Run settings
  string  test_name = "powerup";
  string  case_dir = "tests/cases";
  string  first_case = "reset_a";
  string  second_case = "short";
  string  cut = "stalled";
  int     seed = 1;
  int     offer_early = 1;
  string  offer_text = "first beat offered from time zero";
  int     gap_percent = 10;
  int     stall_percent = 20;
  int     cut_span = 64;
  real    period_ns = 1.111;
  real    settle_ns = 0.010;

  // Stream under test
  string       stream_name = "none";
  logic [63:0] input_beats[$];
  logic [63:0] expected_data[$];
  logic [3:0]  expected_bytes[$];
  logic        expected_last[$];

  // Bench state
  int unsigned random_state = 32'h1234_5678;
  int     cycle = 0;
  int     last_progress = 0;
  int     stream_start = 0;
  int     in_index = 0;
  int     out_index = 0;
  bit     in_pending = 1'b0;
  int     gap_left = 0;
  int     stall_left = 0;
  int     input_mode = IN_IDLE;
  int     output_mode = OUT_READY;
  bit     scoring = 1'b0;
  bit     strict = 1'b0;
  bit     source_armed = 1'b0;
  bit     waiting_reopen = 1'b0;
  int     release_cycle = 0;
  bit     header_next = 1'b1;
  bit     after_reset = 1'b0;
  int     packet_kind = 0;
  int     packet_beat = 0;
  bit     armed = 1'b0;
  bit     stopped = 1'b0;
  int     faults = 0;
  int     closed_edges = 0;
  int     closed_checks = 0;
  int     reset_transfers = 0;
  bit     held_before = 1'b0;
  logic [63:0] held_data = 64'd0;
  logic [3:0]  held_bytes = 4'd0;
  logic        held_last = 1'b0;
  real         last_rise = 0.0;

  // Clock, first rising edge half a period after time zero
  initial begin
    real high_ns;
    void'($value$plusargs("period_ns=%f", period_ns));
    high_ns = period_ns / 2.0;
    forever begin
      #(period_ns - high_ns);
      clk = 1'b1;
      last_rise = $realtime;
      #(high_ns);
      clk = 1'b0;
    end
  end

  // Model the reset that the units see, two synchronizer flops and one unit register after rst_n
  logic [2:0] reset_stages = 3'b000;
  logic       unit_reset;

  always @(posedge clk) reset_stages <= {reset_stages[1:0], !rst_n};

  assign unit_reset = reset_stages[2];

  // Ports must be closed while rst_n is low and until the units have left reset
  function automatic bit closing();
    return (strict && rst_n !== 1'b1) || unit_reset;
  endfunction

  // Pseudo-random numbers
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return next_random() % limit;
  endfunction

  // Pick a time inside the cycle, away from both clock edges
  function automatic real cycle_offset(input real earliest, input real latest);
    return period_ns * (earliest + (latest - earliest) * random_below(1000) / 1000.0);
  endfunction

  // Report a fault and go on, so that every broken edge is listed
  task automatic fault(input string message);
    if (stopped) return;
    faults++;
    if (faults <= REPORT_LIMIT)
      $display("RESET FAIL %s (stream %s, cycle %0d, %.3f ns)", message, stream_name, cycle, $realtime);
    else if (faults == REPORT_LIMIT + 1)
      $display("RESET FAIL further faults counted but not listed");
  endtask

  // Stop at once, for a fault that leaves nothing worth checking after it
  task automatic stop(input string message);
    if (stopped) return;
    fault(message);
    stopped = 1'b1;
    $display("RESULT FAIL %s: %0d faults, stopped", test_name, faults);
    $finish;
  endtask

  task automatic check_closed(input string where);
    closed_checks++;
    if (in_ready !== 1'b0) fault($sformatf("in_ready is %b %s", in_ready, where));
    if (out_valid !== 1'b0) fault($sformatf("out_valid is %b %s", out_valid, where));
  endtask

  // Read case files
  task automatic load_inputs(input string path);
    int fd;
    string line;
    logic [63:0] beat;
    input_beats.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      stop($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 16 || line[0] == "#") continue;
      if ($sscanf(line, "%h", beat) != 1) stop($sformatf("bad line in %s: %s", path, line));
      input_beats.push_back(beat);
    end
    $fclose(fd);
  endtask

  task automatic load_expected(input string path);
    int fd;
    string line;
    logic [63:0] data;
    logic [3:0] bytes;
    logic last;
    expected_data.delete();
    expected_bytes.delete();
    expected_last.delete();
    fd = $fopen(path, "r");
    if (fd == 0) begin
      stop($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, fd) > 0) begin
      if (line.len() < 16 || line[0] == "#") continue;
      if ($sscanf(line, "%h %h %h", data, bytes, last) != 3) stop($sformatf("bad line in %s: %s", path, line));
      expected_data.push_back(data);
      expected_bytes.push_back(bytes);
      expected_last.push_back(last);
    end
    $fclose(fd);
  endtask

  // Prepare a stream, with the source idle until the caller chooses how to offer it
  task automatic load_stream(input string name);
    stream_name = name;
    load_inputs({case_dir, "/", name, ".in.hex"});
    load_expected({case_dir, "/", name, ".out.hex"});
    if (input_beats.size() == 0 || expected_data.size() == 0) stop($sformatf("case %s is empty", name));
    if (expected_bytes[0] != 4'd0) stop($sformatf("case %s does not start with a header beat", name));
    $display("[%s] %0d input beats, %0d expected output beats", name, input_beats.size(), expected_data.size());
    in_index = 0;
    out_index = 0;
    in_pending = 1'b1;
    gap_left = 0;
    packet_kind = 0;
    packet_beat = 0;
    stream_start = cycle;
    scoring = 1'b1;
  endtask

  // Reset release, asynchronous to the clock
  task automatic release_reset();
    @(posedge clk);
    #(cycle_offset(0.05, 0.95));
    rst_n = 1'b1;
    release_cycle = cycle;
    waiting_reopen = 1'b1;
    source_armed = 1'b1;
    $display("[%s] rst_n released at %.3f ns, in cycle %0d", stream_name, $realtime, cycle);
  endtask

  // Hold reset for a number of rising edges
  task automatic hold_reset(input int edges);
    repeat (edges) @(posedge clk);
    #(0.1 * period_ns);
  endtask

  // Wait for the stream to finish, then check that nothing more leaves
  task automatic finish_stream();
    while (in_index < input_beats.size() || out_index < expected_data.size()) begin
      @(negedge clk);
      if (cycle - stream_start > STREAM_CYCLE_LIMIT) stop("stream cycle limit reached");
    end
    $display("[%s] all %0d input beats taken and %0d output beats matched by cycle %0d",
             stream_name, in_index, out_index, cycle);
    output_mode = OUT_READY;
    repeat (DRAIN_CYCLES) @(negedge clk);
    if (waiting_reopen) fault("in_ready never rose after the reset");
    $display("[%s] no further output in %0d cycles", stream_name, DRAIN_CYCLES);
  endtask

  // Cycle monitor and driver
  always @(posedge clk) begin : monitor
    bit          must_close;
    bit          in_fire;
    bit          out_fire;
    bit          next_valid;
    logic [63:0] next_data;
    bit          next_ready;

    cycle = cycle + 1;
    if (strict || unit_reset) armed = 1'b1;
    must_close = closing();
    in_fire = armed && (in_valid === 1'b1) && (in_ready === 1'b1);
    out_fire = armed && (out_valid === 1'b1) && (out_ready === 1'b1);

    // Check the closed ports, and the beat fields that the units clear in reset
    if (must_close) begin
      closed_edges++;
      last_progress = cycle;
      check_closed(rst_n !== 1'b1 ? "at a rising edge with rst_n low"
                                  : "at a rising edge before the units have left reset");
      if (unit_reset && (out_bytes !== 4'd0 || out_last !== 1'b0))
        fault($sformatf("out_bytes %0d, out_last %b while the output logic is in reset", out_bytes, out_last));
      if (in_fire || out_fire) reset_transfers++;
    end

    // Check that a stalled beat is held until it leaves or the port closes
    if (held_before && armed && !must_close) begin
      if (out_valid !== 1'b1) fault("out_valid dropped without a transfer and without a reset");
      else if (out_data !== held_data || out_bytes !== held_bytes || out_last !== held_last)
        fault("output beat changed under back-pressure");
    end
    held_before = (out_valid === 1'b1) && (out_ready !== 1'b1) && !must_close;
    held_data = out_data;
    held_bytes = out_bytes;
    held_last = out_last;

    // Check the reopening, and that the first beat is taken in the first cycle of in_ready
    if (waiting_reopen && !must_close) begin
      if (in_ready === 1'b1) begin
        waiting_reopen = 1'b0;
        $display("[%s] in_ready high at the edge %0d after rst_n released", stream_name, cycle - release_cycle);
        if (!in_fire || in_index != 0) fault("first beat not taken in the first cycle in which in_ready was high");
        else $display("[%s] first beat taken in the first cycle in which in_ready was high", stream_name);
      end else if (cycle - release_cycle > REOPEN_LIMIT) begin
        waiting_reopen = 1'b0;
        fault($sformatf("in_ready still low %0d edges after rst_n released", REOPEN_LIMIT));
      end
    end

    // Count input beats
    if (in_fire && !must_close) begin
      last_progress = cycle;
      if (in_index >= input_beats.size()) stop("input beat taken with none offered");
      if (in_data !== input_beats[in_index]) stop("input beat taken differs from the one offered");
      in_index++;
      in_pending = (in_index < input_beats.size());
      if (in_pending && gap_percent > 0 && random_below(100) < gap_percent) gap_left = 1 + random_below(6);
    end

    // Compare output beats
    if (out_fire && !must_close) begin
      last_progress = cycle;
      if (after_reset && header_next && out_bytes !== 4'd0)
        stop($sformatf("first beat after the reset has out_bytes %0d, not a header", out_bytes));
      after_reset = 1'b0;
      if (!scoring) stop("output beat with no stream under test");
      if (out_index >= expected_data.size()) begin
        $display("beat %0d: expected none, got data %016h bytes %0d last %0d", out_index, out_data, out_bytes, out_last);
        stop("output beat beyond the expected stream");
      end
      if (out_data !== expected_data[out_index] || out_bytes !== expected_bytes[out_index]
          || out_last !== expected_last[out_index]) begin
        $display("beat %0d: expected data %016h bytes %0d last %0d, got data %016h bytes %0d last %0d",
                 out_index, expected_data[out_index], expected_bytes[out_index], expected_last[out_index],
                 out_data, out_bytes, out_last);
        stop($sformatf("output beat %0d of %s differs from the model", out_index, stream_name));
      end
      if (header_next) begin
        packet_kind = {24'd0, out_data[7:0]};
        packet_beat = 0;
      end else begin
        packet_beat++;
      end
      header_next = out_last;
      out_index++;
    end
    if (unit_reset) begin
      header_next = 1'b1;
      after_reset = 1'b1;
    end

    // Watchdog
    if (!scoring || (in_index >= input_beats.size() && out_index >= expected_data.size())) last_progress = cycle;
    if (output_mode == OUT_STALL) last_progress = cycle;
    if (cycle - last_progress > IDLE_LIMIT) stop($sformatf("no transfer for %0d cycles", IDLE_LIMIT));

    // Drive away from the edge, so gated flops inside never race the bench
    #(0.25 * period_ns);

    // Offer the first beat as soon as in_ready is seen high after the release
    if (input_mode == IN_WAIT_READY && source_armed && in_ready === 1'b1 && !closing()) input_mode = IN_STREAM;

    // Offer the next input beat
    next_valid = in_valid;
    next_data = in_data;
    if (input_mode == IN_IDLE || input_mode == IN_WAIT_READY) begin
      next_valid = 1'b0;
    end else if (input_mode == IN_STREAM) begin
      if (in_pending && gap_left > 0 && !in_fire) gap_left--;
      next_valid = in_pending && gap_left == 0;
      if (next_valid) next_data = input_beats[in_index];
    end

    // Choose out_ready
    if (output_mode == OUT_READY) begin
      next_ready = 1'b1;
    end else if (output_mode == OUT_STALL) begin
      next_ready = 1'b0;
    end else if (stall_left > 0) begin
      stall_left--;
      next_ready = 1'b0;
    end else if (random_below(100) < stall_percent) begin
      stall_left = random_below(8);
      next_ready = 1'b0;
    end else begin
      next_ready = 1'b1;
    end

    in_valid = next_valid;
    in_data = next_data;
    out_ready = next_ready;
  end

  // Check the ports at falling edges too
  always @(negedge clk) begin
    if (closing()) check_closed(rst_n !== 1'b1 ? "at a falling edge with rst_n low"
                                               : "at a falling edge before the units have left reset");
  end

  // Power-up with rst_n low, then the first case from its first cycle
  task automatic run_powerup();
    int hold;
    strict = 1'b1;
    output_mode = OUT_READY;
    load_stream(second_case);
    input_mode = (offer_early != 0) ? IN_STREAM : IN_WAIT_READY;
    hold = MIN_HOLD + random_below(EXTRA_HOLD + 1);
    if (offer_early == 0) offer_text = "first beat offered once in_ready is high";
    $display("[%s] rst_n low from time zero for %0d rising edges, %s", stream_name, hold, offer_text);

    #(settle_ns);
    check_closed("just after time zero");
    $display("[%s] ports checked at %.3f ns: in_ready %b, out_valid %b", stream_name, $realtime, in_ready, out_valid);

    hold_reset(hold);
    release_reset();
    output_mode = OUT_RANDOM;
    finish_stream();
  endtask

  // Reset in the middle of traffic, with the output stalled or moving
  task automatic run_traffic();
    int cut_beat;
    int stall_edges;
    int hold;
    int tries;
    bit ready_point;
    real earliest;
    real offset;

    if (cut != "stalled" && cut != "input" && cut != "output" && cut != "both") stop($sformatf("unknown cut %s", cut));

    // Start from a full reset, judged as the released design does
    output_mode = OUT_READY;
    hold_reset(MIN_HOLD + 4);
    load_stream(first_case);
    input_mode = IN_STREAM;
    gap_percent = 0;
    release_reset();
    strict = 1'b1;

    // Reach the cut region with the input still offering beats
    cut_beat = 2 + random_below(cut_span);
    stall_edges = 1 + random_below(12);
    offer_text = (offer_early != 0) ? "offered during reset" : "offered once in_ready is high";
    $display("[%s] cut %s from output beat %0d on, second stream %s %s", stream_name, cut, cut_beat, second_case,
             offer_text);
    tries = 0;
    while (out_index < cut_beat) begin
      @(negedge clk);
      tries++;
      if (in_index >= input_beats.size()) stop("input ran out before the cut point");
      if (tries > STREAM_CYCLE_LIMIT) stop("cut point not reached");
    end

    // Stall the output in the middle of a section
    if (cut == "stalled") begin
      while (!(packet_kind == 1 && out_valid === 1'b1 && !header_next && out_index < expected_data.size()
               && !expected_last[out_index])) begin
        @(negedge clk);
        if (in_index >= input_beats.size()) stop("input ran out before the cut point");
      end
      output_mode = OUT_STALL;
      repeat (stall_edges + 1) @(posedge clk);
    end

    // Drop rst_n at a time away from the edges, in a cycle that fits the cut. The input cut stalls the
    // output in the very cycle in which an input beat is due to be taken.
    earliest = (cut == "stalled") ? 0.03 : 0.30;
    tries = 0;
    while (1) begin
      @(posedge clk);
      offset = cycle_offset(earliest, 0.97);
      if (cut == "input") begin
        #(0.05 * period_ns);
        offset = offset - 0.05 * period_ns;
        output_mode = (in_ready === 1'b1 && out_valid === 1'b1 && !header_next) ? OUT_STALL : OUT_READY;
      end
      #(offset);
      ready_point = (in_valid === 1'b1) && (out_valid === 1'b1) && !header_next && out_index < expected_data.size()
                    && !expected_last[out_index];
      if (cut == "stalled" || cut == "input") ready_point = ready_point && out_ready === 1'b0;
      if (cut == "output" || cut == "both") ready_point = ready_point && out_ready === 1'b1;
      if (cut == "input" || cut == "both") ready_point = ready_point && in_ready === 1'b1;
      if (ready_point) break;
      tries++;
      if (in_index >= input_beats.size()) stop("input ran out before the cut point");
      if (tries > CUT_TRIES) stop($sformatf("no cycle fit the %s cut", cut));
    end
    rst_n = 1'b0;
    input_mode = IN_HOLD;
    $display("[%s] rst_n fell at %.3f ns, %.0f%% into cycle %0d: in_valid %b in_ready %b, out_valid %b out_ready %b, output beat %0d offered",
             stream_name, $realtime, 100.0 * ($realtime - last_rise) / period_ns, cycle, in_valid, in_ready, out_valid,
             out_ready, out_index);
    #(settle_ns);
    check_closed($sformatf("%.3f ns after rst_n fell", settle_ns));
    $display("[%s] ports checked %.3f ns after the fall: in_ready %b, out_valid %b", stream_name, settle_ns, in_ready, out_valid);

    // Switch to the second stream while the units are in reset
    hold = MIN_HOLD + random_below(EXTRA_HOLD + 1);
    hold_reset(MIN_HOLD / 2);
    load_stream(second_case);
    input_mode = (offer_early != 0) ? IN_STREAM : IN_WAIT_READY;
    source_armed = 1'b0;
    hold_reset(hold - MIN_HOLD / 2);
    release_reset();
    output_mode = OUT_RANDOM;
    gap_percent = 10;
    finish_stream();
  endtask

  // Keep the design's own assertions off until the units have taken the first reset. Their guard is the
  // unit reset register, which holds a random value at power-up.
`ifdef VERILATOR
  initial begin
    $assertoff;
    wait (unit_reset === 1'b1);
    $asserton;
  end
`endif

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("first=%s", first_case));
    void'($value$plusargs("second=%s", second_case));
    void'($value$plusargs("cut=%s", cut));
    void'($value$plusargs("cut_span=%d", cut_span));
    void'($value$plusargs("offer_early=%d", offer_early));
    void'($value$plusargs("settle_ns=%f", settle_ns));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(next_random());
    $display("reset_eco_tb: test %s, seed %0d, period %.3f ns, ports checked %.3f ns after each reset fall",
             test_name, seed, period_ns, settle_ns);

    if (test_name == "powerup") run_powerup();
    else if (test_name == "traffic") run_traffic();
    else stop($sformatf("unknown test %s", test_name));

    $display("reset_eco_tb: %0d closed-port checks at %0d edges in reset, %0d transfers at those edges",
             closed_checks, closed_edges, reset_transfers);
    if (faults == 0) $display("RESULT PASS %s", test_name);
    else $display("RESULT FAIL %s: %0d faults", test_name, faults);
    $finish;
  end

endmodule
