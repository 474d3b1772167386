// Four-state check of the ipm control outputs

`timescale 1ns / 1ps

module ipm_x_check;

  localparam real PERIOD_NS = 8.6956;
  localparam int RESET_CYCLES = 10;
  localparam int MINIMUM_RESET = 8;
  localparam int SRC_ROWS = 16;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 4;
  localparam int LIMIT = 40000;

  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b1;
  logic axil_rst_n = 1'b1;
  logic [15:0] s_axis_pix_tdata = '0;
  logic s_axis_pix_tvalid = 1'b0;
  logic s_axis_pix_tlast = 1'b0;
  logic s_axis_pix_tuser = 1'b0;
  wire s_axis_pix_tready;
  wire [31:0] m_axis_bev_tdata;
  wire m_axis_bev_tvalid;
  wire m_axis_bev_tlast;
  wire m_axis_bev_tuser;
  logic m_axis_bev_tready = 1'b0;
  logic [7:0] s_axil_awaddr = '0;
  logic [2:0] s_axil_awprot = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [7:0] s_axil_araddr = '0;
  logic [2:0] s_axil_arprot = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  ipm dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .s_axis_pix_tdata  (s_axis_pix_tdata),
    .s_axis_pix_tvalid (s_axis_pix_tvalid),
    .s_axis_pix_tlast  (s_axis_pix_tlast),
    .s_axis_pix_tuser  (s_axis_pix_tuser),
    .s_axis_pix_tready (s_axis_pix_tready),
    .m_axis_bev_tdata  (m_axis_bev_tdata),
    .m_axis_bev_tvalid (m_axis_bev_tvalid),
    .m_axis_bev_tlast  (m_axis_bev_tlast),
    .m_axis_bev_tuser  (m_axis_bev_tuser),
    .m_axis_bev_tready (m_axis_bev_tready),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awprot     (s_axil_awprot),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arprot     (s_axil_arprot),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in),
    .scan_out          (scan_out)
  );

  // Both clocks from one process, axil_clk rising on every second clk edge
  integer cycle = 0;

  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = 1'b1;
      axil_clk = ~axil_clk;
      cycle = cycle + 1;
      #(PERIOD_NS / 2.0);
      clk = 1'b0;
    end
  end

  // Check every control output at every clk edge from the end of the minimum reset on
  integer unknowns = 0;
  integer check_from = 32'h7fff_ffff;

  task automatic check_known(input string name, input logic value);
    if (value !== 1'b0 && value !== 1'b1) begin
      if (unknowns < 10)
        $display("X_CHECK: %s is %b at cycle %0d", name, value, cycle);
      unknowns = unknowns + 1;
    end
  endtask

  always @(negedge clk) begin
    if (cycle >= check_from) begin
      #(PERIOD_NS / 4.0);
      check_known("s_axis_pix_tready", s_axis_pix_tready);
      check_known("m_axis_bev_tvalid", m_axis_bev_tvalid);
      check_known("m_axis_bev_tlast", m_axis_bev_tlast);
      check_known("m_axis_bev_tuser", m_axis_bev_tuser);
      check_known("s_axil_awready", s_axil_awready);
      check_known("s_axil_wready", s_axil_wready);
      check_known("s_axil_bvalid", s_axil_bvalid);
      check_known("s_axil_bresp[0]", s_axil_bresp[0]);
      check_known("s_axil_bresp[1]", s_axil_bresp[1]);
      check_known("s_axil_arready", s_axil_arready);
      check_known("s_axil_rvalid", s_axil_rvalid);
      check_known("s_axil_rresp[0]", s_axil_rresp[0]);
      check_known("s_axil_rresp[1]", s_axil_rresp[1]);
    end
  end

  // Wait for a clk falling edge half an axil_clk cycle after its rising edge
  task automatic axil_drive_point();
    @(negedge clk);
    while (axil_clk !== 1'b1)
      @(negedge clk);
  endtask

  // AXI4-Lite write, channels together
  task automatic write_register(input [7:0] address, input [31:0] data);
    integer waited;
    logic address_done;
    logic data_done;
    logic response_done;
    axil_drive_point();
    s_axil_awaddr = address;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hf;
    s_axil_wvalid = 1'b1;
    s_axil_bready = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    while (!response_done) begin
      #(PERIOD_NS * 1.25);
      response_done = s_axil_bvalid === 1'b1;
      address_done = address_done || (s_axil_awvalid && s_axil_awready === 1'b1);
      data_done = data_done || (s_axil_wvalid && s_axil_wready === 1'b1);
      waited = waited + 1;
      if (waited > 1000) begin
        $display("X_CHECK FAIL: write to %02h got no response", address);
        $fatal(1);
      end
      axil_drive_point();
      s_axil_awvalid = !address_done;
      s_axil_wvalid = !data_done;
      s_axil_bready = !response_done;
    end
  endtask

  task automatic read_register(input [7:0] address, output [31:0] data);
    integer waited;
    logic address_done;
    logic response_done;
    axil_drive_point();
    s_axil_araddr = address;
    s_axil_arvalid = 1'b1;
    s_axil_rready = 1'b1;
    address_done = 1'b0;
    response_done = 1'b0;
    waited = 0;
    data = 'x;
    while (!response_done) begin
      #(PERIOD_NS * 1.25);
      if (s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        response_done = 1'b1;
      end
      address_done = address_done || (s_axil_arvalid && s_axil_arready === 1'b1);
      waited = waited + 1;
      if (waited > 1000) begin
        $display("X_CHECK FAIL: read of %02h got no response", address);
        $fatal(1);
      end
      axil_drive_point();
      s_axil_arvalid = !address_done;
      s_axil_rready = !response_done;
    end
  endtask

  integer beats_out = 0;

  // Stop a run that hangs
  always @(posedge clk)
    if (cycle > 2 * LIMIT) begin
      $display("X_CHECK FAIL: no result after %0d cycles (%0d output beats, %0d unknown control output samples)",
               cycle, beats_out, unknowns);
      $fatal(1);
    end

  // Output beats, taken in two of every three cycles

  always @(negedge clk) begin
    m_axis_bev_tready = cycle >= check_from && rst_n && (cycle % 3 != 0);
    #(PERIOD_NS / 4.0);
    if (m_axis_bev_tvalid === 1'b1 && m_axis_bev_tready)
      beats_out = beats_out + 1;
  end

  // Send one frame of SRC_ROWS lines
  task automatic send_frame();
    for (integer row = 0; row < SRC_ROWS; row = row + 1)
      for (integer beat = 0; beat < 256; beat = beat + 1) begin
        @(negedge clk);
        s_axis_pix_tdata = 16'((row * 37 + beat * 11) ^ (beat << 8));
        s_axis_pix_tuser = row == 0 && beat == 0;
        s_axis_pix_tlast = beat == 255;
        s_axis_pix_tvalid = 1'b1;
        #(PERIOD_NS / 4.0);
        while (s_axis_pix_tready !== 1'b1) begin
          @(negedge clk);
          #(PERIOD_NS / 4.0);
        end
      end
    @(negedge clk);
    s_axis_pix_tvalid = 1'b0;
  endtask

  initial begin : run
    logic [31:0] status;

    // Fill the synchronizers with ones, then hold both resets past their minimum length
    repeat (6)
      @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    check_from = cycle + MINIMUM_RESET;
    repeat (RESET_CYCLES)
      @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    $display("x_check: resets released at cycle %0d", cycle);

    // Program an identity matrix over a small grid
    write_register(8'h08, (HEIGHT << 16) | WIDTH);
    write_register(8'h0c, SRC_ROWS);
    write_register(8'h10, 32'h55);
    for (integer n = 0; n < 9; n = n + 1)
      write_register(8'h20 + 4 * n, (n == 0 || n == 4 || n == 8) ? 32'd1 : 32'd0);
    write_register(8'h00, 32'h3);
    read_register(8'h04, status);
    $display("x_check: STATUS %08h after COMMIT", status);

    // One frame through the block
    send_frame();
    $display("x_check: frame sent at cycle %0d", cycle);
    while (beats_out < WIDTH / 4 * HEIGHT && cycle < LIMIT)
      @(negedge clk);
    repeat (64)
      @(negedge clk);
    read_register(8'h04, status);
    $display("x_check: %0d output beats, STATUS %08h at cycle %0d", beats_out, status, cycle);

    if (unknowns != 0) begin
      $display("X_CHECK FAIL: %0d unknown control output samples", unknowns);
      $fatal(1);
    end
    if (beats_out != WIDTH / 4 * HEIGHT || status[31:16] !== 16'd1) begin
      $display("X_CHECK FAIL: the frame did not come through, so the check is incomplete");
      $fatal(1);
    end
    $display("X_CHECK PASS");
    $finish;
  end

endmodule
