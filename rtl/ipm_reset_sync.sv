// Reset synchronizer

module ipm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic clear_n,
  output logic step_n
);

  logic clear_first;
  logic clear_second;
  logic step_first;
  logic step_second;

  // clear reset, asserted at once and released on the second edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_first <= 1'b0;
      clear_second <= 1'b0;
    end else begin
      clear_first <= 1'b1;
      clear_second <= clear_first;
    end
  end

  // step reset, which moves only on clock edges
  always_ff @(posedge clk) begin
    step_first <= rst_n;
    step_second <= step_first;
  end

  // bypass in test mode
  assign clear_n = test_mode ? rst_n : clear_second;
  assign step_n = test_mode ? rst_n : step_second;

endmodule
