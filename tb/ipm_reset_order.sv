// Reset release order check of ipm

`timescale 1ns / 1ps

module ipm_reset_order;

  localparam real PERIOD_NS = 8.6956;
  localparam int SRC_ROWS = 16;
  localparam int WIDTH = 8;
  localparam int HEIGHT = 4;
  localparam int FRAME_BEATS = WIDTH / 4 * HEIGHT;
  localparam int LIMIT = 200000;

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_GRID = 8'h08;
  localparam logic [7:0] ADDR_SRC_ROWS = 8'h0c;
  localparam logic [7:0] ADDR_BORDER = 8'h10;
  localparam logic [7:0] ADDR_H0 = 8'h20;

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
  logic m_axis_bev_tready = 1'b1;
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

  // Misses are counted and the run goes on, so that every order is reported
  integer misses = 0;

  task automatic miss(input string message);
    $display("RESET_ORDER MISS: %s (cycle %0d)", message, cycle);
    misses = misses + 1;
  endtask

  task automatic give_up(input string message);
    $display("RESET_ORDER FAIL: %s (cycle %0d)", message, cycle);
    $finish;
  endtask

  always @(posedge clk)
    if (cycle > LIMIT)
      give_up($sformatf("no result after %0d cycles", LIMIT));

  // Output beats
  integer beats_out = 0;

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (m_axis_bev_tvalid === 1'b1 && m_axis_bev_tready)
      beats_out = beats_out + 1;
  end

  // s_axil_rdata from the fall of axil_rst_n to the first read after it
  logic rdata_watch = 1'b0;
  string rdata_order = "";

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (rdata_watch && s_axil_rdata !== 32'h0) begin
      miss($sformatf("%s: s_axil_rdata is %08h before the first read", rdata_order, s_axil_rdata));
      rdata_watch = 1'b0;
    end
  end

  // Wait for a clk falling edge half an axil_clk cycle after its rising edge
  task automatic axil_drive_point();
    @(negedge clk);
    while (axil_clk !== 1'b1)
      @(negedge clk);
  endtask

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
      if (waited > 1000)
        give_up($sformatf("write to %02h got no response", address));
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
    rdata_watch = 1'b0;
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
      if (waited > 1000)
        give_up($sformatf("read of %02h got no response", address));
      axil_drive_point();
      s_axil_arvalid = !address_done;
      s_axil_rready = !response_done;
    end
  endtask

  // Send one frame of SRC_ROWS lines
  task automatic send_frame();
    integer waited;
    for (integer row = 0; row < SRC_ROWS; row = row + 1)
      for (integer beat = 0; beat < 256; beat = beat + 1) begin
        @(negedge clk);
        s_axis_pix_tdata = 16'((row * 37 + beat * 11) ^ (beat << 8));
        s_axis_pix_tuser = row == 0 && beat == 0;
        s_axis_pix_tlast = beat == 255;
        s_axis_pix_tvalid = 1'b1;
        #(PERIOD_NS / 4.0);
        waited = 0;
        while (s_axis_pix_tready !== 1'b1) begin
          @(negedge clk);
          #(PERIOD_NS / 4.0);
          waited = waited + 1;
          if (waited > 20000)
            give_up($sformatf("pixel beat %0d of row %0d was never accepted", beat, row));
        end
      end
    @(negedge clk);
    s_axis_pix_tvalid = 1'b0;
  endtask

  // Send a frame and count its output beats until none has come for 3,000 cycles
  task automatic frame_beats(output integer beats);
    integer first;
    integer seen;
    integer quiet;
    first = beats_out;
    send_frame();
    seen = beats_out;
    quiet = 0;
    while (quiet < 3000) begin
      @(negedge clk);
      quiet = beats_out == seen ? quiet + 1 : 0;
      seen = beats_out;
    end
    beats = beats_out - first;
  endtask

  // Commit set A (ENABLE, BORDER 0x55, x = u + 2, y = v + 2) and check that a frame gives its beats
  task automatic commit_and_run(input string what);
    integer beats;
    write_register(ADDR_GRID, (HEIGHT << 16) | WIDTH);
    write_register(ADDR_SRC_ROWS, SRC_ROWS);
    write_register(ADDR_BORDER, 32'h55);
    for (integer n = 0; n < 9; n = n + 1)
      write_register(ADDR_H0 + 8'(4 * n), (n == 0 || n == 4 || n == 8) ? 32'h1_0000
                                          : (n == 2 || n == 5) ? 32'h2_0000 : 32'h0);
    write_register(ADDR_CTRL, 32'h3);
    frame_beats(beats);
    if (beats != FRAME_BEATS)
      give_up($sformatf("the frame with set A %s gave %0d beats, expected %0d", what, beats, FRAME_BEATS));
    if (dut.u_regs.frame_set === '0)
      give_up("the frame set is 0 after a frame with set A");
    $display("reset_order: frame with set A %s gave %0d beats", what, beats);
  endtask

  // Edges of the domain's clock from the pin's rise to the release of its clear and step resets
  task automatic watch_release(input bit axil, output integer clear_edge, output integer step_edge);
    clear_edge = 0;
    step_edge = 0;
    for (integer edge_number = 1; edge_number <= 6; edge_number = edge_number + 1) begin
      if (axil)
        @(posedge axil_clk);
      else
        @(posedge clk);
      #(PERIOD_NS / 8.0);
      if (clear_edge == 0 && (axil ? dut.axil_clear_n : dut.core_clear_n) === 1'b1)
        clear_edge = edge_number;
      if (step_edge == 0 && (axil ? dut.axil_step_n : dut.core_step_n) === 1'b1)
        step_edge = edge_number;
    end
  endtask

  // Hold one first-stage flop at 0 over the first edge after the pin rises
  // A flop released after that edge keeps the forced 0 until the next edge, as a flop that missed its setup or
  // recovery time would, so its reset is released one edge late.
  task hold_first(input bit axil, input bit step_late);
    case ({axil, step_late})
      2'b00: force dut.u_core_reset.clear_first = 1'b0;
      2'b01: force dut.u_core_reset.step_first = 1'b0;
      2'b10: force dut.u_axil_reset.clear_first = 1'b0;
      default: force dut.u_axil_reset.step_first = 1'b0;
    endcase
    if (axil)
      @(posedge axil_clk);
    else
      @(posedge clk);
    #(PERIOD_NS / 8.0);
    case ({axil, step_late})
      2'b00: release dut.u_core_reset.clear_first;
      2'b01: release dut.u_core_reset.step_first;
      2'b10: release dut.u_axil_reset.clear_first;
      default: release dut.u_axil_reset.step_first;
    endcase
  endtask

  function automatic string order_text(input bit axil, input bit step_late);
    string pin;
    string late;
    pin = axil ? "axil_rst_n" : "rst_n";
    late = step_late ? "step" : "clear";
    return {pin, " with the ", late, " reset released one edge late"};
  endfunction

  // Apply one reset pin for the given clk cycles and release its two resets one edge apart
  task automatic reset_apart(input bit axil, input bit step_late, input integer cycles);
    integer clear_edge;
    integer step_edge;
    axil_drive_point();
    #(PERIOD_NS / 8.0);
    if (axil) begin
      axil_rst_n = 1'b0;
      #(PERIOD_NS / 8.0);
      rdata_order = order_text(axil, step_late);
      rdata_watch = 1'b1;
    end else begin
      rst_n = 1'b0;
    end
    repeat (cycles)
      @(negedge clk);
    #(PERIOD_NS / 8.0);
    if (axil)
      axil_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    fork
      hold_first(axil, step_late);
      watch_release(axil, clear_edge, step_edge);
    join
    $display("reset_order: %s: clear reset released on edge %0d, step reset on edge %0d", order_text(axil, step_late),
             clear_edge, step_edge);
    if (clear_edge != (step_late ? 2 : 3) || step_edge != (step_late ? 3 : 2))
      give_up($sformatf("%s: the releases came on edges %0d and %0d, so the order was not placed",
                        order_text(axil, step_late), clear_edge, step_edge));
  endtask

  // rst_n alone: the frame set must be 0 and the next frame without COMMIT dropped
  task automatic core_order(input bit step_late);
    integer beats;
    logic [31:0] rdata_before;

    // Write BORDER without COMMIT, so that the shadow set differs from 0 and from the frame set
    write_register(ADDR_BORDER, 32'haa);
    rdata_before = s_axil_rdata;
    reset_apart(1'b0, step_late, 6);
    repeat (4)
      @(negedge clk);
    if (dut.u_regs.frame_set !== '0)
      miss($sformatf("%s: the frame set is not 0 (enable %0d, border %02h, width %0d)", order_text(1'b0, step_late),
                     dut.u_regs.frame_enable, dut.u_regs.frame_border, dut.u_regs.frame_width));
    if (s_axil_rdata !== rdata_before)
      miss($sformatf("%s: s_axil_rdata changed to %08h", order_text(1'b0, step_late), s_axil_rdata));

    // Send a frame with no COMMIT since the reset
    frame_beats(beats);
    $display("reset_order: %s: the next frame without COMMIT gave %0d beats", order_text(1'b0, step_late), beats);
    if (beats != 0)
      miss($sformatf("%s: the frame without COMMIT gave %0d beats, expected none", order_text(1'b0, step_late), beats));
    commit_and_run($sformatf("after %s", order_text(1'b0, step_late)));
  endtask

  // axil_rst_n alone: s_axil_rdata must be 0 until the first read, and the frame set kept
  task automatic axil_order(input bit step_late);
    logic [31:0] status;
    logic [31:0] again;
    logic [328:0] frame_before;

    // Read STATUS last, so that the read data is not 0
    read_register(ADDR_STATUS, status);
    if (status === 32'h0 || s_axil_rdata !== status)
      give_up($sformatf("STATUS reads %08h and s_axil_rdata is %08h, so the reset would not show", status,
                        s_axil_rdata));
    frame_before = dut.u_regs.frame_set;
    reset_apart(1'b1, step_late, 8);
    repeat (16)
      @(negedge clk);
    read_register(ADDR_STATUS, again);
    $display("reset_order: %s: the first read after the reset returned %08h", order_text(1'b1, step_late), again);
    if (again !== status)
      miss($sformatf("%s: STATUS reads %08h, expected %08h", order_text(1'b1, step_late), again, status));
    if (dut.u_regs.frame_set !== frame_before)
      miss($sformatf("%s: the frame set changed", order_text(1'b1, step_late)));
  endtask

  initial begin : run

    // Fill the synchronizers with ones, then reset both domains together
    repeat (6)
      @(negedge clk);
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    repeat (10)
      @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    repeat (8)
      @(negedge clk);
    commit_and_run("after both resets");

    // Each order in each domain
    core_order(1'b1);
    core_order(1'b0);
    axil_order(1'b1);
    axil_order(1'b0);

    if (misses != 0) begin
      $display("RESET_ORDER FAIL: %0d misses", misses);
      $finish;
    end
    $display("RESET_ORDER PASS");
    $finish;
  end

endmodule
