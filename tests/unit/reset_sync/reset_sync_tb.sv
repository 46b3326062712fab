// Reset synchronizer testbench

`timescale 1ps/1ps

module reset_sync_tb;

  localparam int PERIOD = 1000;
  localparam int HALF = PERIOD / 2;
  // Changes this close to a rising edge count as near-edge cases
  localparam int NEAR_EDGE = 6;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_mode = 1'b0;
  logic reset;

  reset_sync dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .reset     (reset)
  );

  int unsigned random_state = 32'h2545_F491;
  int     seed = 1;
  int     checks = 0;
  int     failures = 0;
  int     changes = 0;
  // Offsets from a rising edge for the directed latency cases
  int     offsets[8] = '{-5, -1, 1, 5, 250, 499, 501, -250};
  int     near_edge_changes = 0;
  bit     clock_running = 1'b1;

  // Model of the two flops, valid once two edges have passed
  logic   first_stage = 1'b0;
  logic   expected_reset = 1'b0;
  int     edges_seen = 0;
  longint rise_time = -1;
  longint rst_n_time = -1;
  longint scan_mode_time = -1;

  // Generate the clock on a fixed grid, so edge times are known in advance
  initial begin
    forever begin
      #(HALF);
      if (clock_running) clk = 1'b1;
      #(HALF);
      clk = 1'b0;
    end
  end

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(next_random() % limit);
  endfunction

  task automatic check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      if (failures <= 20) $display("  error at %0d ps: %s", $time, message);
    end
  endtask

  // Shift the model on every rising edge
  always @(posedge clk) begin
    rise_time = $time;
    expected_reset = first_stage;
    first_stage = !rst_n;
    edges_seen++;
  end

  // Check every change of reset for its time and value. A change at a scan_mode switch is
  // left out, because the bypass mux moves the output at once.
  always @(reset) begin
    if (scan_mode_time != $time && scan_mode) begin
      check(rst_n_time == $time, "reset changed in scan mode without a change of rst_n");
      check(reset === !rst_n, "reset differs from ~rst_n in scan mode");
    end else if (scan_mode_time != $time && edges_seen >= 2) begin
      check(rise_time == $time, $sformatf("reset changed to %b between clock edges", reset));
      check(reset === expected_reset, $sformatf("reset changed to %b, expected %b", reset, expected_reset));
    end
  end

  // Check the held value a quarter period after every edge
  always @(posedge clk) begin
    #(PERIOD / 4);
    if (!scan_mode && edges_seen >= 2)
      check(reset === expected_reset, $sformatf("reset is %b after the edge, expected %b", reset, expected_reset));
  end

  // Find the first rising edge of the grid after a time
  function automatic longint edge_after(longint when);
    if (when < HALF) return HALF;
    return HALF + ((when - HALF) / PERIOD + 1) * PERIOD;
  endfunction

  // Change rst_n at an absolute time, never exactly on a rising edge
  task automatic drive_at(longint when, logic value);
    longint distance;
    if (when <= $time) when = $time + 1;
    if ((when - HALF) % PERIOD == 0) when += 1;
    #(when - $time);
    rst_n = value;
    rst_n_time = $time;
    changes++;
    distance = edge_after($time) - $time;
    if (distance <= NEAR_EDGE || PERIOD - distance <= NEAR_EDGE) near_edge_changes++;
  endtask

  // Pick a time for the next change, a third of them within a few ps of a rising edge
  function automatic longint pick_time();
    longint edge_time = edge_after($time) + PERIOD * random_below(4);
    int offset;
    if (random_below(3) == 0) begin
      offset = 1 + random_below(NEAR_EDGE);
      return random_below(2) ? edge_time + offset : edge_time - offset;
    end
    return edge_time + random_below(PERIOD);
  endfunction

  task automatic random_phase(string name, int count);
    int first_failures = failures;
    int first_checks = checks;
    int first_near = near_edge_changes;
    for (int k = 0; k < count; k++) drive_at(pick_time(), !rst_n);
    repeat (4) @(posedge clk);
    $display("%s: %0d rst_n changes, %0d within %0d ps of a rising edge, %0d checks, %0d failures",
             name, count, near_edge_changes - first_near, NEAR_EDGE, checks - first_checks, failures - first_failures);
  endtask

  // Measure the latency of one change placed at a given offset from a rising edge
  task automatic latency_case(int offset, logic value);
    longint change_time;
    longint sample_edge;
    longint target;
    longint seen = -1;
    string  place = (offset < 0) ? $sformatf("edge -%0d ps", -offset) : $sformatf("edge +%0d ps", offset);
    drive_at(edge_after($time) + 3 * PERIOD + offset, value);
    change_time = $time;
    sample_edge = edge_after(change_time);
    target = sample_edge + PERIOD;
    fork
      begin
        @(reset);
        seen = $time;
      end
      #(6 * PERIOD);
    join_any
    disable fork;
    check(seen == target, $sformatf("rst_n %s at %s: reset changed at %0d ps, expected %0d ps",
                                    value ? "released" : "asserted", place, seen, target));
    $display("rst_n %s at %s: reset %s %0d ps after the sampling edge",
             value ? "released" : "asserted", place, value ? "fell" : "rose", seen < 0 ? -1 : seen - sample_edge);
    repeat (3) @(posedge clk);
  endtask

  initial begin
    int first_checks;
    int first_failures;

    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (seed * 32'h9E37_79B9);
    void'(next_random());
    $display("reset_sync_tb: seed %0d, period %0d ps", seed, PERIOD);

    // Start in reset and release
    repeat (4) @(posedge clk);
    check(reset === 1'b1, "reset not asserted after four edges with rst_n low");
    drive_at(edge_after($time) + HALF, 1'b1);
    repeat (4) @(posedge clk);
    check(reset === 1'b0, "reset not released four edges after rst_n rose");
    $display("start: reset %b after release", reset);

    // Directed latency, both directions
    foreach (offsets[k]) begin
      latency_case(offsets[k], 1'b0);
      latency_case(offsets[k], 1'b1);
    end

    random_phase("random, scan_mode low", 3000);

    // Bypass with the clock running, then stopped
    first_checks = checks;
    first_failures = failures;
    @(negedge clk);
    scan_mode = 1'b1;
    scan_mode_time = $time;
    #1;
    check(reset === !rst_n, "reset differs from ~rst_n after scan_mode rose");
    for (int k = 0; k < 200; k++) begin
      drive_at($time + 10 + random_below(3 * PERIOD), !rst_n);
      #1;
      check(reset === !rst_n, "reset does not follow rst_n in scan mode");
    end
    $display("scan_mode high, clock running: 200 rst_n changes, %0d checks, %0d failures",
             checks - first_checks, failures - first_failures);
    first_checks = checks;
    first_failures = failures;
    clock_running = 1'b0;
    for (int k = 0; k < 50; k++) begin
      drive_at($time + 10 + random_below(3 * PERIOD), !rst_n);
      #1;
      check(reset === !rst_n, "reset does not follow rst_n in scan mode with the clock stopped");
    end
    $display("scan_mode high, clock stopped: 50 rst_n changes, %0d checks, %0d failures",
             checks - first_checks, failures - first_failures);
    clock_running = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    scan_mode = 1'b0;
    scan_mode_time = $time;

    random_phase("random after scan mode", 1000);

    $display("%0d rst_n changes, %0d checks, %0d failures", changes, checks, failures);
    if (failures == 0) begin
      $display("PASS");
      $finish;
    end else begin
      $display("FAIL");
      $fatal(1, "reset_sync_tb failed");
    end
  end

  // Watchdog
  initial begin
    #(longint'(PERIOD) * 40000);
    $display("FAIL: watchdog");
    $fatal(1, "reset_sync_tb timed out");
  end

endmodule
