// ipm scan chain flush

`timescale 1ns / 1ps

module ipm_scan_flush;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 40.0;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire s_axis_pix_tready;
  wire [31:0] m_axis_bev_tdata;
  wire m_axis_bev_tvalid;
  wire m_axis_bev_tlast;
  wire m_axis_bev_tuser;
  wire s_axil_awready;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;

  ipm dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .s_axis_pix_tdata  (16'h0),
    .s_axis_pix_tvalid (1'b0),
    .s_axis_pix_tlast  (1'b0),
    .s_axis_pix_tuser  (1'b0),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_bev_tdata  (m_axis_bev_tdata),
    .m_axis_bev_tvalid (m_axis_bev_tvalid),
    .m_axis_bev_tlast  (m_axis_bev_tlast),
    .m_axis_bev_tuser  (m_axis_bev_tuser),
    .m_axis_bev_tready (1'b0),
    .s_axil_awaddr     (8'h0),
    .s_axil_awprot     (3'h0),
    .s_axil_awvalid    (1'b0),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (32'h0),
    .s_axil_wstrb      (4'h0),
    .s_axil_wvalid     (1'b0),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (1'b0),
    .s_axil_araddr     (8'h0),
    .s_axil_arprot     (3'h0),
    .s_axil_arvalid    (1'b0),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (1'b0),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // both clock ports at the shift period, edge-aligned
  always begin
    #(PERIOD_NS / 2.0);
    clk = 1'b1;
    axil_clk = 1'b1;
    #(PERIOD_NS / 2.0);
    clk = 1'b0;
    axil_clk = 1'b0;
  end

  // zeros first, then a single one as the marker, then 0011 repeated
  // Each chain starts the repeat one bit later than the chain before, so that crossed chains differ.
  int zeros = 0;
  int total = 0;

  function automatic logic pattern(input int chain, input int shift);
    if (shift <= zeros)
      return shift == zeros;
    return ((shift - zeros - 1 + chain) >> 1) & 1;
  endfunction

  logic [CHAINS-1:0] idle;
  int length [CHAINS];
  int errors [CHAINS];
  int checked [CHAINS];

  initial begin : shift
    if (!$value$plusargs("zeros=%d", zeros) || !$value$plusargs("total=%d", total) || total <= 2 * zeros) begin
      $display("SCAN FAIL: give +zeros=N and +total=M with M > 2N");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      errors[chain] = 0;
      checked[chain] = 0;
    end
    $display("SCAN shifting %0d zeros, the marker and %0d pattern bits", zeros, total - zeros - 1);

    // drive and sample on the falling edge, away from the shifting edge
    for (int shift = 0; shift <= total; shift++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (shift == zeros) begin
          idle[chain] = scan_out[chain];
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            $display("SCAN chain %0d still reads %b after %0d zeros", chain, scan_out[chain], zeros);
            errors[chain]++;
          end
        end else if (shift > zeros && length[chain] == 0 && errors[chain] == 0) begin
          if (scan_out[chain] !== idle[chain])
            length[chain] = shift - zeros;
        end
        if (length[chain] > 0 && shift > zeros + length[chain]) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern(chain, shift - length[chain]) ^ idle[chain])) begin
            if (errors[chain] < 4)
              $display("SCAN chain %0d shift %0d reads %b, expected %b", chain, shift, scan_out[chain],
                       pattern(chain, shift - length[chain]) ^ idle[chain]);
            errors[chain]++;
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern(chain, shift);
      if (shift % 200 == 0)
        $display("SCAN shift %0d of %0d", shift, total);
    end

    // one line a chain for the script
    for (int chain = 0; chain < CHAINS; chain++)
      $display("SCAN chain %0d length %0d inverted %0d checked %0d errors %0d", chain, length[chain], idle[chain],
               checked[chain], errors[chain]);
    $display("SCAN DONE");
    $finish;
  end

endmodule
