// Trilinear filter

module ipm_filter (
  input  logic        clk,
  input  logic        core_clear_n,
  input  logic        scan_en,

  input  logic        quad_valid,
  input  logic        quad_border,
  input  logic [7:0]  quad_border_value,
  input  logic [31:0] quad_fine,
  input  logic [31:0] quad_coarse,
  input  logic [5:0]  quad_fine_wx,
  input  logic [5:0]  quad_fine_wy,
  input  logic [5:0]  quad_coarse_wx,
  input  logic [5:0]  quad_coarse_wy,
  input  logic [3:0]  quad_blend,
  input  logic        quad_row_end,
  input  logic        quad_frame_start,
  input  logic        quad_frame_end,

  output logic        pix_valid,
  output logic [7:0]  pix_value,
  output logic        pix_row_end,
  output logic        pix_frame_start,
  output logic        pix_frame_end
);

  // a + (((b - a) * w + 32) >> 6), kept to the low eight bits
  // The result always lies between a and b, so the sum wraps back into range.
  function automatic logic [7:0] lerp(input logic [7:0] a, input logic [7:0] b, input logic [5:0] weight);
    logic signed [8:0]  difference;
    logic signed [6:0]  signed_weight;
    logic signed [14:0] product;
    logic signed [14:0] rounded;
    difference = {1'b0, b} - {1'b0, a};
    signed_weight = {1'b0, weight};
    product = difference * signed_weight;
    rounded = product + 15'sd32;
    return a + 8'(rounded >>> 6);
  endfunction

  logic       horizontal_valid;
  logic       horizontal_clk;
  logic [7:0] fine_top;
  logic [7:0] fine_bottom;
  logic [7:0] coarse_top;
  logic [7:0] coarse_bottom;
  logic [5:0] fine_wy;
  logic [5:0] coarse_wy;
  logic [3:0] horizontal_blend;
  logic       horizontal_row_end;
  logic       horizontal_frame_start;
  logic       horizontal_frame_end;

  logic       vertical_valid;
  logic       vertical_clk;
  logic [7:0] fine_value;
  logic [7:0] coarse_value;
  logic [3:0] vertical_blend;
  logic       vertical_row_end;
  logic       vertical_frame_start;
  logic       vertical_frame_end;

  logic       blend_clk;

  // shift the stage valid bits
  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      horizontal_valid <= 1'b0;
      vertical_valid <= 1'b0;
      pix_valid <= 1'b0;
    end else begin
      horizontal_valid <= quad_valid;
      vertical_valid <= horizontal_valid;
      pix_valid <= vertical_valid;
    end
  end

  // interpolate along rows
  ipm_clock_gate u_horizontal_gate (
    .clk(clk),
    .enable(quad_valid),
    .scan_en(scan_en),
    .gclk(horizontal_clk)
  );

  // A border cell enters as a fine top row with both later weights zero, so it passes unchanged.
  always_ff @(posedge horizontal_clk) begin
    fine_top <= quad_border ? quad_border_value : lerp(quad_fine[7:0], quad_fine[15:8], quad_fine_wx);
    fine_bottom <= lerp(quad_fine[23:16], quad_fine[31:24], quad_fine_wx);
    coarse_top <= lerp(quad_coarse[7:0], quad_coarse[15:8], quad_coarse_wx);
    coarse_bottom <= lerp(quad_coarse[23:16], quad_coarse[31:24], quad_coarse_wx);
    fine_wy <= quad_border ? 6'd0 : quad_fine_wy;
    coarse_wy <= quad_coarse_wy;
    horizontal_blend <= quad_border ? 4'd0 : quad_blend;
    horizontal_row_end <= quad_row_end;
    horizontal_frame_start <= quad_frame_start;
    horizontal_frame_end <= quad_frame_end;
  end

  // interpolate between rows
  ipm_clock_gate u_vertical_gate (
    .clk(clk),
    .enable(horizontal_valid),
    .scan_en(scan_en),
    .gclk(vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    fine_value <= lerp(fine_top, fine_bottom, fine_wy);
    coarse_value <= lerp(coarse_top, coarse_bottom, coarse_wy);
    vertical_blend <= horizontal_blend;
    vertical_row_end <= horizontal_row_end;
    vertical_frame_start <= horizontal_frame_start;
    vertical_frame_end <= horizontal_frame_end;
  end

  // blend the levels with weight 4 * blend
  ipm_clock_gate u_blend_gate (
    .clk(clk),
    .enable(vertical_valid),
    .scan_en(scan_en),
    .gclk(blend_clk)
  );

  always_ff @(posedge blend_clk) begin
    pix_value <= lerp(fine_value, coarse_value, {vertical_blend, 2'b00});
    pix_row_end <= vertical_row_end;
    pix_frame_start <= vertical_frame_start;
    pix_frame_end <= vertical_frame_end;
  end

endmodule
