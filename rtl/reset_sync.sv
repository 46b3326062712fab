// Reset synchronizer

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic stage_first;
  logic stage_second;

  // Sample rst_n as data, so that assertion and release both reach the units on a clock edge
  always_ff @(posedge clk) begin
    stage_first <= ~rst_n;
    stage_second <= stage_first;
  end

  // Bypass in test modes
  assign reset = scan_mode ? ~rst_n : stage_second;

endmodule
