// Unit rule properties

// first frame after a core reset
module ipm_bank_rule (
  input logic clk,
  input logic core_clear_n,
  input logic take_cells,
  input logic active_bank
);

  logic fresh = 1'b0;

  // track the time from a reset to the first frame taken
  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n)
      fresh <= 1'b1;
    else if (take_cells)
      fresh <= 1'b0;
  end

  // the first frame goes to bank 1, so the select must still be 0
  always_comb
    if (fresh)
      assert (!active_bank);

endmodule

// length of the setup program
module ipm_program_rule (
  input logic clk,
  input logic core_clear_n,
  input logic start,
  input logic running
);

  localparam int STEPS = 41;

  logic       counting = 1'b0;
  logic [5:0] steps = '0;

  // count the cycles since the last start
  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      counting <= 1'b0;
      steps <= '0;
    end else if (start) begin
      counting <= 1'b1;
      steps <= '0;
    end else if (counting) begin
      steps <= steps + 6'd1;
      if (steps == 6'(STEPS))
        counting <= 1'b0;
    end
  end

  // the program runs for exactly STEPS cycles
  always_comb
    if (counting && core_clear_n)
      assert (running == (steps < 6'(STEPS)));

endmodule

// pixel input at rest
module ipm_rest_rule (
  input logic        clk,
  input logic        core_clear_n,
  input logic        s_axis_pix_tvalid,
  input logic        s_axis_pix_tready,
  input logic [2:0]  queue_count,
  input logic        holding,
  input logic        frame_start,
  input logic        copying,
  input logic        frame_take,
  input logic        word_ready,
  input logic        pad_busy,
  input logic        flag_line_error,
  input logic        flag_frame_error,
  input logic        start_ok,
  input logic [15:0] keep,
  input logic        wake
);

  logic        rest;
  logic        checked = 1'b0;
  logic        rest_wake;
  logic        last_tready;
  logic        last_start_ok;
  logic [15:0] last_keep;

  // no beat, word, held beat, frame start, copy, take, queue entry or flag
  assign rest = core_clear_n && !s_axis_pix_tvalid && queue_count == 3'd0 && !holding && !frame_start && !copying
             && !frame_take && !word_ready && !pad_busy && !flag_line_error && !flag_frame_error;

  // keep the cycle before each edge
  always_ff @(posedge clk) begin
    checked <= 1'b1;
    rest_wake <= rest && wake;
    last_tready <= s_axis_pix_tready;
    last_start_ok <= start_ok;
    last_keep <= keep;
  end

  // an edge given at rest must move tready, start_ok or keep
  always_comb
    if (checked && rest_wake && core_clear_n)
      assert (s_axis_pix_tready != last_tready || start_ok != last_start_ok || keep != last_keep);

endmodule

bind ipm_projection ipm_bank_rule u_bank_rule (.*);
bind ipm_projection_scale ipm_program_rule u_program_rule (.*);
bind ipm_pyramid_input ipm_rest_rule u_rest_rule (.*);
