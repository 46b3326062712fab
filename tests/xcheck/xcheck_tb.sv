// Reset X check testbench

`timescale 1ns/1ps

module xcheck_tb;

  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 50;
  localparam int OUTPUTS = 5;
  localparam real HALF_PERIOD = 5.0;

  // Start checking after the third edge of reset. The synchronizer samples rst_n at the first edge and passes it
  // on at the second, and each unit registers it at the third, so its outputs are unknown until then.
  localparam int RESET_SETTLE = 3;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_ready;
  logic        out_valid;
  logic [63:0] out_data;
  logic [3:0]  out_bytes;
  logic        out_last;
  logic [7:0]  scan_out;

  int          failures [2][OUTPUTS];
  int          first_edge [2][OUTPUTS];
  int          checked [2];
  int          passed = 0;
  int          failed = 0;

  fse_encoder dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (1'b0),
    .in_ready    (in_ready),
    .in_data     (64'd0),
    .out_valid   (out_valid),
    .out_ready   (1'b1),
    .out_data    (out_data),
    .out_bytes   (out_bytes),
    .out_last    (out_last),
    .scan_enable (1'b0),
    .scan_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  function automatic string output_name(input int index);
    case (index)
      0: return "in_ready";
      1: return "out_valid";
      2: return "out_last";
      3: return "out_bytes";
      default: return "scan_out";
    endcase
  endfunction

  // Record which control outputs are X or Z just before an edge
  task automatic sample(input int phase, input int edge_number);
    logic [OUTPUTS-1:0] unknown;
    unknown[0] = $isunknown(in_ready);
    unknown[1] = $isunknown(out_valid);
    unknown[2] = $isunknown(out_last);
    unknown[3] = $isunknown(out_bytes);
    unknown[4] = $isunknown(scan_out);
    checked[phase]++;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index]) begin
        if (failures[phase][index] == 0) begin
          first_edge[phase][index] = edge_number;
        end
        failures[phase][index]++;
      end
    end
  endtask

  task automatic clock_edge(input int phase, input int edge_number, input bit check);
    #(HALF_PERIOD);
    if (check) begin
      sample(phase, edge_number);
    end
    clk = 1'b1;
    #(HALF_PERIOD);
    clk = 1'b0;
  endtask

  task automatic report(input int phase, input string window);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (failures[phase][index] == 0) begin
        $display("PASS %-9s known %s, %0d edges", output_name(index), window, checked[phase]);
        passed++;
      end else begin
        $display("FAIL %-9s X or Z %s at %0d of %0d edges, first at edge %0d", output_name(index), window,
                 failures[phase][index], checked[phase], first_edge[phase][index]);
        failed++;
      end
    end
  endtask

  initial begin
    $display("xcheck_tb: every register starts unknown, in_valid 0, out_ready 1, scan pins 0");
    $display("xcheck_tb: rst_n low for %0d edges, checked from edge %0d, then %0d edges after release",
             RESET_CYCLES, RESET_SETTLE + 1, RUN_CYCLES);

    // Assert reset after time 0 so that the negative edge is seen
    #(1.0);
    rst_n = 1'b0;

    // Hold reset, checking once it has settled
    for (int edge_number = 1; edge_number <= RESET_CYCLES; edge_number++) begin
      clock_edge(0, edge_number, edge_number > RESET_SETTLE);
    end
    $display("xcheck_tb: releasing rst_n after edge %0d", RESET_CYCLES);
    rst_n = 1'b1;

    // Run idle after release
    for (int edge_number = RESET_CYCLES + 1; edge_number <= RESET_CYCLES + RUN_CYCLES; edge_number++) begin
      clock_edge(1, edge_number, 1'b1);
    end

    report(0, $sformatf("during reset (edges %0d to %0d)", RESET_SETTLE + 1, RESET_CYCLES));
    report(1, $sformatf("after release (edges %0d to %0d)", RESET_CYCLES + 1, RESET_CYCLES + RUN_CYCLES));
    $display("xcheck_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
