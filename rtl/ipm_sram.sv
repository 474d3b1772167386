// SRAM bank

module ipm_sram (
  input  logic        clk,
  input  logic        clear_n,
  input  logic        scan_en,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] rdata
);

  logic [63:0] macro_dout;
  logic        read_last;
  logic        capture_clk;

  // macro with the BIST port held off
  // A_DLY is tied high as the SRAM datasheet requires.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(men),
    .A_WEN(wen),
    .A_REN(ren),
    .A_ADDR(addr),
    .A_DIN(din),
    .A_DLY(1'b1),
    .A_DOUT(macro_dout),
    .A_BM({64{1'b1}}),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

  // remember a read for the next edge
  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      read_last <= 1'b0;
    end else begin
      read_last <= ren;
    end
  end

  // capture register, clocked only after a read
  ipm_clock_gate u_capture_gate (
    .clk(clk),
    .enable(read_last),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rdata <= macro_dout;
  end

endmodule
