// Reset review testbench

`timescale 1ns/1ps

module reset_review_tb;

  localparam real PERIOD = 1.111;
  localparam int FULL_RESET = 20;
  localparam int STREAM_LIMIT = 60000;
  localparam int QUIET_LIMIT = 3000;
  localparam int REPORT_LIMIT = 16;

  // Ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_valid = 1'b0;
  logic        in_ready;
  logic [63:0] in_data = 64'd0;
  logic        out_valid;
  logic        out_ready = 1'b1;
  logic [63:0] out_data;
  logic [3:0]  out_bytes;
  logic        out_last;
  logic        scan_enable = 1'b0;
  logic        scan_mode = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  logic [7:0]  scan_out;

  fse_encoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .in_data    (in_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_bytes  (out_bytes),
    .out_last   (out_last),
    .scan_enable(scan_enable),
    .scan_mode  (scan_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Run settings
  string test_name = "pulse";
  string case_dir = "tests/cases";
  string case_name = "short";
  int    seed = 1;
  int    pulse_cycles = 1;
  real   glitch_ns = 0.0;
  real   lead_ns = 0.111;
  real   skew_ns = 0.0;
  int    trials = 0;
  int    near_end = 3;
  int    stall_after = 30;
  bit    cut_on_input = 1'b0;
  bit    closure = 1'b1;

  // Case under test
  logic [63:0] input_beats[$];
  logic [63:0] expected_data[$];
  logic [3:0]  expected_bytes[$];
  logic        expected_last[$];
  int          packet_start[$];
  int          packet_length[$];

  // Beats that the frame writer took
  logic [63:0] taken_data[$];
  logic [3:0]  taken_bytes[$];
  logic        taken_last[$];

  // Bench state
  int unsigned random_state = 32'h1234_5678;
  int  cycle = 0;
  int  in_index = 0;
  bit  source_on = 1'b0;
  bit  sink_stalled = 1'b0;
  bit  collecting = 1'b0;
  bit  checking_closed = 1'b0;
  int  faults = 0;
  int  corrupt_packets = 0;
  int  corrupt_cuts = 0;
  int  cut_packets = 0;
  int  complete_packets = 0;
  int  hidden_pops = 0;
  int  hidden_pushes = 0;
  int  open_edges = 0;
  int  trials_with_reset = 0;
  int  trial_hidden_pops = 0;
  int  trial_hidden_pushes = 0;
  int  trial_open_edges = 0;
  bit  units_in_reset = 1'b0;
  bit  units_took_reset = 1'b0;
  bit  pulse_active = 1'b0;
  int  edges_since_fall = 0;

  // Clock, rising edges at half a period and every period after it
  initial begin
    #(PERIOD / 2.0);
    forever begin
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      #(PERIOD / 2.0);
    end
  end

  // Delay the synchronizer's branch of rst_n against the ports' branch. The first stage is forced to what it would
  // sample through the longer branch, because a force on the port of an inlined module would move rst_n itself.
  logic rst_n_late = 1'b0;
  logic stage_first_late = 1'b0;

  always @(rst_n) rst_n_late <= #(skew_ns) rst_n;

  always @(posedge clk) stage_first_late <= !rst_n_late;

  initial begin
    void'($value$plusargs("skew_ns=%f", skew_ns));
    if (skew_ns > 0.0) force dut.u_reset_sync.stage_first = stage_first_late;
  end

  // Pseudo-random numbers
  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  // Report a fault, listing the first few
  task fault(input string message);
    faults++;
    if (faults <= REPORT_LIMIT)
      $display("REVIEW FAIL %s (cycle %0d, %.3f ns)", message, cycle, $realtime);
  endtask

  // Read a case and split its expected beats into packets
  task load_case(input string name);
    int fd;
    string line;
    logic [63:0] data;
    logic [3:0] bytes;
    logic last;
    input_beats.delete();
    expected_data.delete();
    expected_bytes.delete();
    expected_last.delete();
    packet_start.delete();
    packet_length.delete();
    fd = $fopen({case_dir, "/", name, ".in.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/%s.in.hex", case_dir, name);
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 16 && line[0] != "#" && $sscanf(line, "%h", data) == 1) input_beats.push_back(data);
    end
    $fclose(fd);
    fd = $fopen({case_dir, "/", name, ".out.hex"}, "r");
    if (fd == 0) $fatal(1, "cannot open %s/%s.out.hex", case_dir, name);
    while ($fgets(line, fd) > 0) begin
      if (line.len() >= 16 && line[0] != "#" && $sscanf(line, "%h %h %h", data, bytes, last) == 3) begin
        if (bytes == 4'd0) begin
          packet_start.push_back(expected_data.size());
          packet_length.push_back(0);
        end
        packet_length[packet_length.size() - 1]++;
        expected_data.push_back(data);
        expected_bytes.push_back(bytes);
        expected_last.push_back(last);
      end
    end
    $fclose(fd);
    $display("[%s] %0d input beats, %0d output beats in %0d packets", name, input_beats.size(),
             expected_data.size(), packet_start.size());
  endtask

  // Judge the taken beats as a frame writer does: a header drops an unfinished packet, and every packet that
  // ends with out_last must be one of the model's packets, in order
  task judge_taken(input string label);
    int start;
    int next_packet;
    int found;
    bit open;
    bit same;
    open = 1'b0;
    start = 0;
    next_packet = 0;
    for (int beat = 0; beat < taken_data.size(); beat++) begin
      if (taken_bytes[beat] == 4'd0) begin
        if (open) cut_packets++;
        open = 1'b1;
        start = beat;
      end else if (!open) begin
        fault($sformatf("%s: beat %0d taken outside a packet", label, beat));
      end
      if (open && taken_last[beat]) begin
        open = 1'b0;
        complete_packets++;
        found = -1;
        for (int packet = next_packet; packet < packet_start.size() && found < 0; packet++)
          if (expected_data[packet_start[packet]] == taken_data[start]) found = packet;
        same = (found >= 0) && (packet_length[found] == beat - start + 1);
        for (int index = 0; same && index <= beat - start; index++) begin
          same = taken_data[start + index] == expected_data[packet_start[found] + index]
                 && taken_bytes[start + index] == expected_bytes[packet_start[found] + index]
                 && taken_last[start + index] == expected_last[packet_start[found] + index];
        end
        if (!same) begin
          corrupt_packets++;
          fault($sformatf("%s: packet of %0d beats from taken beat %0d ended with out_last but is not the model's (%s)",
                          label, beat - start + 1, start,
                          found < 0 ? "no packet with its header"
                                    : $sformatf("model packet %0d has %0d beats", found, packet_length[found])));
        end
        if (found >= 0) next_packet = found + 1;
      end
    end
  endtask

  // Edge monitor: the bench is both neighbours, and counts a transfer only where valid and ready are high at the
  // ports. The units' own transfers are read inside the design for comparison.
  always @(posedge clk) begin : monitor
    bit in_fire;
    bit out_fire;
    cycle++;
    in_fire = (in_valid === 1'b1) && (in_ready === 1'b1);
    out_fire = (out_valid === 1'b1) && (out_ready === 1'b1);
    units_in_reset = (dut.u_framer.reset === 1'b1) || (dut.u_ingest.reset === 1'b1);

    // Check the ports while rst_n is low
    if (closure && checking_closed && rst_n === 1'b0) begin
      if (in_ready !== 1'b0) fault($sformatf("in_ready is %b at an edge with rst_n low", in_ready));
      if (out_valid !== 1'b0) fault($sformatf("out_valid is %b at an edge with rst_n low", out_valid));
    end

    // Count what the units did behind closed ports, and ports open after a fall before the units took it
    if (pulse_active) begin
      if (dut.u_framer.pop === 1'b1 && !out_fire) begin
        hidden_pops++;
        trial_hidden_pops++;
      end
      if (dut.u_ingest.skid_push === 1'b1 && !in_fire) begin
        hidden_pushes++;
        trial_hidden_pushes++;
      end
      edges_since_fall++;
      if (!units_took_reset && edges_since_fall <= 4 && rst_n === 1'b1 && (in_fire || out_fire)) begin
        open_edges++;
        trial_open_edges++;
      end
    end

    // Stop taking beats for the judgement once the units have taken a reset, because the stream after it is new
    if (pulse_active && units_in_reset) begin
      units_took_reset = 1'b1;
      collecting = 1'b0;
    end

    // Take beats as the frame writer
    if (collecting && out_fire) begin
      taken_data.push_back(out_data);
      taken_bytes.push_back(out_bytes);
      taken_last.push_back(out_last);
    end

    // Take input beats as the match finder
    if (in_fire && source_on) in_index++;

    // Drive away from the edge
    #(0.25 * PERIOD);
    in_valid = source_on && in_index < input_beats.size();
    in_data = in_valid ? input_beats[in_index] : 64'd0;
    out_ready = !sink_stalled;
  end

  // Hold rst_n low for whole cycles, released away from the edges
  task full_reset(input int edges);
    @(posedge clk);
    #(0.3 * PERIOD);
    rst_n = 1'b0;
    repeat (edges) @(posedge clk);
    #(0.4 * PERIOD);
    rst_n = 1'b1;
    ->first_release;
  endtask

  // Start the case from a full reset
  task start_stream();
    source_on = 1'b0;
    collecting = 1'b0;
    full_reset(FULL_RESET);
    taken_data.delete();
    taken_bytes.delete();
    taken_last.delete();
    in_index = 0;
    source_on = 1'b1;
    collecting = 1'b1;
  endtask

  // Wait until the stream is done or quiet
  task finish_stream();
    int quiet;
    int limit;
    quiet = 0;
    limit = 0;
    while (taken_data.size() < expected_data.size() && quiet < QUIET_LIMIT && limit < STREAM_LIMIT) begin
      int taken_before;
      taken_before = taken_data.size();
      @(posedge clk);
      quiet = (taken_data.size() == taken_before) ? quiet + 1 : 0;
      limit++;
    end
    #(0.5 * PERIOD);
  endtask

  // Drop rst_n ahead of the edge at which output beat `cut` is taken, for whole cycles or as a glitch
  task apply_pulse(input int cut, output bit reached);
    real fall_offset;
    int waited;
    bit missed;
    waited = 0;
    missed = 1'b0;
    while ((cut_on_input ? in_index : taken_data.size()) < cut && waited <= STREAM_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    while (waited <= STREAM_LIMIT && !missed
           && (cut_on_input ? !(in_valid === 1'b1 && in_ready === 1'b1) : !(out_valid === 1'b1 && out_ready === 1'b1))) begin
      @(negedge clk);
      missed = cut_on_input ? in_index > cut + 8 : taken_data.size() > cut + 2;
    end
    reached = waited <= STREAM_LIMIT && !missed;

    // Fall at the chosen time before the next rising edge
    if (reached) begin
      fall_offset = (glitch_ns > 0.0) ? glitch_ns / 2.0 : lead_ns;
      #(PERIOD / 2.0 - fall_offset);
      pulse_active = 1'b1;
      units_took_reset = 1'b0;
      edges_since_fall = 0;
      rst_n = 1'b0;
      #0.010;
      if (closure && (in_ready !== 1'b0 || out_valid !== 1'b0))
        fault($sformatf("ports in_ready %b out_valid %b 10 ps after rst_n fell", in_ready, out_valid));
      if (glitch_ns > 0.0) #(glitch_ns - 0.010);
      else #(pulse_cycles * PERIOD - 0.010);
      rst_n = 1'b1;
    end
  endtask

  // Collect until the output logic takes the reset, or to the end of the stream when it never does, then judge
  task run_cut(input int cut, input bit show);
    int quiet;
    int taken_before;
    int faults_before;
    int corrupt_before;
    string outcome;
    repeat (4) @(posedge clk);
    quiet = 0;
    while (!units_took_reset && taken_data.size() < expected_data.size() && quiet <= QUIET_LIMIT) begin
      taken_before = taken_data.size();
      @(posedge clk);
      quiet = (taken_data.size() == taken_before) ? quiet + 1 : 0;
    end
    collecting = 1'b0;
    pulse_active = 1'b0;
    trials_with_reset += units_took_reset;
    faults_before = faults;
    corrupt_before = corrupt_packets;
    judge_taken($sformatf("cut %0d", cut));
    if (corrupt_packets != corrupt_before) corrupt_cuts++;
    outcome = "reset";
    if (!units_took_reset) outcome = "never reset";
    if (faults != faults_before || trial_open_edges > 0 || show)
      $display("[%s] cut at beat %0d: units %s, %0d transfers at the ports in the 4 edges after the fall before the units took it, %0d beats popped and %0d taken by the units behind closed ports, %0d beats reached the frame writer",
               case_name, cut, outcome, trial_open_edges, trial_hidden_pops,
               trial_hidden_pushes, taken_data.size());
  endtask

  // Short pulses and glitches in mid-traffic, each from its own full reset
  task run_pulse();
    int cuts[$];
    int cuts_run;
    bit reached;
    string shape;
    string stream;
    shape = (glitch_ns > 0.0) ? $sformatf("glitch of %.0f ps around an edge", glitch_ns * 1000.0)
                              : $sformatf("pulse of %0d cycles, falling %.0f ps before an edge", pulse_cycles,
                                          lead_ns * 1000.0);
    stream = "output";
    if (cut_on_input) stream = "input";
    $display("[%s] %s, cut at %s beats, synchronizer branch %.0f ps behind the ports, scan_mode %b", case_name, shape,
             stream, skew_ns * 1000.0, scan_mode);

    // Cut on input beats, or a few beats ahead of the end of an output packet, where a beat lost at the cut can
    // still leave a packet that ends
    if (cut_on_input) for (int beat = 2; beat + 2 < input_beats.size(); beat++) cuts.push_back(beat);
    else for (int beat = 1; beat + near_end < expected_data.size(); beat++) begin
      bit ends;
      ends = 1'b0;
      for (int ahead = 1; ahead <= near_end; ahead++) ends |= expected_last[beat + ahead];
      if (ends && expected_bytes[beat] != 4'd0) cuts.push_back(beat);
    end
    if (trials > 0) while (cuts.size() > trials) cuts.delete(next_random() % cuts.size());
    $display("[%s] %0d cuts", case_name, cuts.size());

    cuts_run = 0;
    foreach (cuts[index]) begin
      start_stream();
      checking_closed = 1'b1;
      trial_hidden_pops = 0;
      trial_hidden_pushes = 0;
      trial_open_edges = 0;
      apply_pulse(cuts[index], reached);
      if (!reached) begin
        fault($sformatf("cut at %s beat %0d not reached: %0d input beats and %0d output beats taken", stream,
                        cuts[index], in_index, taken_data.size()));
      end else begin
        run_cut(cuts[index], index < 2);
        cuts_run++;
      end
    end
    $display("[%s] %0d cuts run, %0d with a unit reset, %0d with a packet that ended but is not the model's",
             case_name, cuts_run, trials_with_reset, corrupt_cuts);
    $display("[%s] over all cuts: %0d packets ended, %0d cut by a header, %0d ended but not the model's", case_name,
             complete_packets, cut_packets, corrupt_packets);
    $display("[%s] over all cuts: %0d transfers at the ports in the 4 edges after a fall before the units' reset, %0d beats popped and %0d taken by the units behind closed ports",
             case_name, open_edges, hidden_pops, hidden_pushes);
  endtask

  // Power-up from random flops with rst_n high, then a reset at a random point and the case after it
  task run_powerhigh();
    int high_edges;
    high_edges = 2 + next_random() % 30;
    $display("[%s] rst_n high from time zero for %0d edges", case_name, high_edges);
    out_ready = 1'b1;
    rst_n = 1'b1;
    repeat (high_edges) @(posedge clk);
    #(PERIOD * (0.05 + 0.9 * (next_random() % 1000) / 1000.0));
    rst_n = 1'b0;
    checking_closed = 1'b1;
    #0.010;
    $display("[%s] rst_n fell at %.3f ns, ports 10 ps later: in_ready %b out_valid %b", case_name, $realtime - 0.010,
             in_ready, out_valid);
    if (in_ready !== 1'b0 || out_valid !== 1'b0)
      fault($sformatf("ports in_ready %b out_valid %b 10 ps after rst_n fell", in_ready, out_valid));
    repeat (FULL_RESET) @(posedge clk);
    #(0.4 * PERIOD);
    rst_n = 1'b1;
    ->first_release;
    in_index = 0;
    source_on = 1'b1;
    collecting = 1'b1;
    finish_stream();
    judge_whole();
  endtask

  // Stall the output across a reset and its release, with the input offered throughout
  task run_stall();
    int cut;
    bit reached;
    cut = expected_data.size() / 3 + next_random() % (expected_data.size() / 3);
    $display("[%s] output stalled from beat %0d through the reset to %0d edges after release, input offered throughout",
             case_name, cut, stall_after);
    start_stream();
    checking_closed = 1'b1;
    while (taken_data.size() < cut) @(negedge clk);
    sink_stalled = 1'b1;
    repeat (3) @(posedge clk);
    #(0.6 * PERIOD);
    rst_n = 1'b0;
    #0.010;
    if (out_valid !== 1'b0 || in_ready !== 1'b0)
      fault($sformatf("ports in_ready %b out_valid %b 10 ps after rst_n fell", in_ready, out_valid));

    // Offer the case again from its first beat while rst_n is low
    collecting = 1'b0;
    in_index = 0;
    repeat (FULL_RESET) @(posedge clk);
    #(0.4 * PERIOD);
    taken_data.delete();
    taken_bytes.delete();
    taken_last.delete();
    in_index = 0;
    collecting = 1'b1;
    rst_n = 1'b1;
    repeat (stall_after) @(posedge clk);
    sink_stalled = 1'b0;
    finish_stream();
    judge_whole();
  endtask

  // Every beat of the case, in order
  task judge_whole();
    judge_taken("stream");
    if (taken_data.size() != expected_data.size())
      fault($sformatf("%0d output beats taken, the model has %0d", taken_data.size(), expected_data.size()));
    if (in_index != input_beats.size())
      fault($sformatf("%0d input beats taken, the case has %0d", in_index, input_beats.size()));
    $display("[%s] %0d input beats and %0d output beats taken, %0d packets ended", case_name, in_index,
             taken_data.size(), complete_packets);
  endtask

  // Keep the design's assertions off until the first full reset has been released, because their guard powers up
  // random
  event first_release;

`ifdef VERILATOR
  initial begin
    $assertoff;
    @(first_release);
    $asserton;
  end
`endif

  initial begin : main
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case_dir=%s", case_dir));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("pulse_cycles=%d", pulse_cycles));
    void'($value$plusargs("glitch_ns=%f", glitch_ns));
    void'($value$plusargs("lead_ns=%f", lead_ns));
    void'($value$plusargs("trials=%d", trials));
    void'($value$plusargs("near_end=%d", near_end));
    void'($value$plusargs("stall_after=%d", stall_after));
    if ($test$plusargs("scan_mode")) scan_mode = 1'b1;
    if ($test$plusargs("cut_on_input")) cut_on_input = 1'b1;
    if ($test$plusargs("consistency_only")) closure = 1'b0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101 + 1);
    void'(next_random());
    if (test_name == "powerhigh") rst_n = 1'b1;
    $display("reset_review_tb: test %s, seed %0d", test_name, seed);
    load_case(case_name);

    if (test_name == "pulse") run_pulse();
    else if (test_name == "powerhigh") run_powerhigh();
    else if (test_name == "stall") run_stall();
    else $fatal(1, "unknown test %s", test_name);

    if (faults > REPORT_LIMIT) $display("REVIEW FAIL %0d further faults not listed", faults - REPORT_LIMIT);
    if (faults == 0) $display("RESULT PASS %s", test_name);
    else $display("RESULT FAIL %s: %0d faults", test_name, faults);
    $finish;
  end

endmodule
