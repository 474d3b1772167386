// Register unit

module ipm_regs (
  input  logic         clk,
  input  logic         axil_clk,
  input  logic         core_clear_n,
  input  logic         core_step_n,
  input  logic         axil_clear_n,
  input  logic         axil_step_n,
  input  logic         scan_en,

  input  logic [7:0]   s_axil_awaddr,
  input  logic [2:0]   s_axil_awprot,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [7:0]   s_axil_araddr,
  input  logic [2:0]   s_axil_arprot,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,

  input  logic         frame_start,
  output logic [287:0] frame_h,
  output logic [11:0]  frame_width,
  output logic [11:0]  frame_height,
  output logic [9:0]   frame_src_rows,
  output logic [7:0]   frame_border,
  output logic         frame_enable,

  input  logic         flag_line_error,
  input  logic         flag_frame_error,
  input  logic         flag_window,
  input  logic         frame_done,
  input  logic         busy
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h04;
  localparam logic [7:0] ADDR_GRID = 8'h08;
  localparam logic [7:0] ADDR_SRC_ROWS = 8'h0c;
  localparam logic [7:0] ADDR_BORDER = 8'h10;
  localparam logic [7:0] ADDR_H0 = 8'h20;

  // Each set holds H0 to H8 in its low 288 bits, then width, height, rows, border and enable.
  localparam int SET_BITS = 329;

  // AXI4-Lite domain
  logic         core_running;
  logic         link_open;
  logic         axil_phase;

  logic         aw_full;
  logic [7:0]   aw_addr;
  logic         aw_take;
  logic         aw_clk;
  logic         w_full;
  logic [31:0]  w_data;
  logic [3:0]   w_strb;
  logic         w_take;
  logic         w_clk;
  logic         b_pending;
  logic         b_take;
  logic         write_go;

  logic         ar_full;
  logic [7:0]   ar_addr;
  logic         ar_take;
  logic         ar_clk;
  logic         r_pending;
  logic         r_take;
  logic         read_go;
  logic         read_load;
  logic         read_clk;
  logic [31:0]  read_value;

  logic [31:0]  shadow_data;
  logic         shadow_written;
  logic         ctrl_write;
  logic [3:0]   grid_write;
  logic [1:0]   src_rows_write;
  logic         border_write;
  logic [35:0]  h_write;
  logic [8:0]   h_hit;
  logic [3:0]   grid_clk;
  logic [1:0]   src_rows_clk;
  logic         border_clk;
  logic [35:0]  h_clk;

  logic [7:2]   width_low;
  logic [11:8]  width_high;
  logic [7:0]   height_low;
  logic [11:8]  height_high;
  logic [7:0]   src_rows_low;
  logic [9:8]   src_rows_high;
  logic         shadow_enable;
  logic [11:2]  shadow_width;
  logic [11:0]  shadow_height;
  logic [9:0]   shadow_src_rows;
  logic [7:0]   shadow_border;
  logic [287:0] shadow_h;
  logic [SET_BITS-1:0] shadow_set;
  logic [SET_BITS-1:0] frame_data;

  // core domain
  logic         axil_phase_seen;
  logic         axil_edge_next;
  logic         commit_strobe;
  logic         clear_strobe;
  logic         shadow_strobe;
  logic         pending;
  logic         copy;
  logic         frame_load;
  logic [9:0]   frame_clk;
  logic [SET_BITS-1:288] frame_misc;
  logic [SET_BITS-1:0] frame_set;

  logic [2:0]   flag_events;
  logic [2:0]   sticky;
  logic         sticky_load;
  logic         sticky_clk;
  logic         withdraw_event;
  logic         withdrawn_load;
  logic         withdrawn_clk;
  logic         withdrawn;
  logic [15:0]  frame_count;
  logic         count_load;
  logic         count_clk;
  logic         busy_seen;

  // Protection bits carry no meaning for this slave.
  logic         unused_prot;
  assign unused_prot = ^{s_axil_awprot, s_axil_arprot};

  // core reset as seen from the AXI4-Lite domain
  // This flop only samples a synchronizer output, so it needs no reset of its own.
  always_ff @(posedge axil_clk) begin
    core_running <= core_step_n;
  end

  assign link_open = axil_step_n & core_running;

  // phase toggle, read by the core to find the axil_clk edges
  always_ff @(posedge axil_clk) begin
    if (!axil_step_n) begin
      axil_phase <= 1'b0;
    end else begin
      axil_phase <= ~axil_phase;
    end
  end

  // write address channel
  assign s_axil_awready = ~aw_full & ~b_pending & link_open;
  assign aw_take = s_axil_awvalid & s_axil_awready;

  always_ff @(posedge axil_clk) begin
    if (!axil_step_n) begin
      aw_full <= 1'b0;
    end else if (aw_take) begin
      aw_full <= 1'b1;
    end else if (write_go) begin
      aw_full <= 1'b0;
    end
  end

  ipm_clock_gate u_aw_gate (
    .clk(axil_clk),
    .enable(aw_take),
    .scan_en(scan_en),
    .gclk(aw_clk)
  );

  always_ff @(posedge aw_clk) begin
    aw_addr <= s_axil_awaddr;
  end

  // write data channel
  assign s_axil_wready = ~w_full & ~b_pending & link_open;
  assign w_take = s_axil_wvalid & s_axil_wready;

  always_ff @(posedge axil_clk) begin
    if (!axil_step_n) begin
      w_full <= 1'b0;
    end else if (w_take) begin
      w_full <= 1'b1;
    end else if (write_go) begin
      w_full <= 1'b0;
    end
  end

  ipm_clock_gate u_w_gate (
    .clk(axil_clk),
    .enable(w_take),
    .scan_en(scan_en),
    .gclk(w_clk)
  );

  always_ff @(posedge w_clk) begin
    w_data <= s_axil_wdata;
    w_strb <= s_axil_wstrb;
  end

  // write response
  assign write_go = aw_full & w_full & axil_step_n;
  // Both responses are low from the fall of axil_rst_n, which the clear reset follows at once.
  assign s_axil_bvalid = b_pending & axil_step_n & axil_clear_n;
  assign s_axil_bresp = 2'b00;
  assign b_take = s_axil_bvalid & s_axil_bready;

  always_ff @(posedge axil_clk) begin
    if (!axil_step_n) begin
      b_pending <= 1'b0;
    end else if (write_go) begin
      b_pending <= 1'b1;
    end else if (b_take) begin
      b_pending <= 1'b0;
    end
  end

  // decode the byte lanes that hold a shadow field
  assign ctrl_write = write_go & (aw_addr == ADDR_CTRL) & w_strb[0];
  assign grid_write = {4{write_go & (aw_addr == ADDR_GRID)}} & w_strb;
  assign src_rows_write = {2{write_go & (aw_addr == ADDR_SRC_ROWS)}} & w_strb[1:0];
  assign border_write = write_go & (aw_addr == ADDR_BORDER) & w_strb[0];

  for (genvar n = 0; n < 9; n++) begin : g_h_decode
    assign h_hit[n] = aw_addr == ADDR_H0 + 8'(4 * n);
    assign h_write[4*n +: 4] = {4{write_go & h_hit[n]}} & w_strb;
  end

  assign shadow_written = ctrl_write | (|grid_write) | (|src_rows_write) | border_write | (|h_write);

  // shadow registers
  // The step reset loads zeros through the write data, so every lane's gate opens while it is asserted.
  assign shadow_data = w_data & {32{axil_step_n}};

  always_ff @(posedge axil_clk) begin
    if (!axil_step_n) begin
      shadow_enable <= 1'b0;
    end else if (ctrl_write) begin
      shadow_enable <= w_data[0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_grid
    ipm_clock_gate u_gate (
      .clk(axil_clk),
      .enable(grid_write[k] | ~axil_step_n),
      .scan_en(scan_en),
      .gclk(grid_clk[k])
    );
  end

  always_ff @(posedge grid_clk[0]) begin
    width_low <= shadow_data[7:2];
  end

  always_ff @(posedge grid_clk[1]) begin
    width_high <= shadow_data[11:8];
  end

  always_ff @(posedge grid_clk[2]) begin
    height_low <= shadow_data[23:16];
  end

  always_ff @(posedge grid_clk[3]) begin
    height_high <= shadow_data[27:24];
  end

  assign shadow_width = {width_high, width_low};
  assign shadow_height = {height_high, height_low};

  for (genvar k = 0; k < 2; k++) begin : g_src_rows
    ipm_clock_gate u_gate (
      .clk(axil_clk),
      .enable(src_rows_write[k] | ~axil_step_n),
      .scan_en(scan_en),
      .gclk(src_rows_clk[k])
    );
  end

  always_ff @(posedge src_rows_clk[0]) begin
    src_rows_low <= shadow_data[7:0];
  end

  always_ff @(posedge src_rows_clk[1]) begin
    src_rows_high <= shadow_data[9:8];
  end

  assign shadow_src_rows = {src_rows_high, src_rows_low};

  ipm_clock_gate u_border_gate (
    .clk(axil_clk),
    .enable(border_write | ~axil_step_n),
    .scan_en(scan_en),
    .gclk(border_clk)
  );

  always_ff @(posedge border_clk) begin
    shadow_border <= shadow_data[7:0];
  end

  for (genvar lane = 0; lane < 36; lane++) begin : g_h
    ipm_clock_gate u_gate (
      .clk(axil_clk),
      .enable(h_write[lane] | ~axil_step_n),
      .scan_en(scan_en),
      .gclk(h_clk[lane])
    );

    logic [7:0] value;

    always_ff @(posedge h_clk[lane]) begin
      value <= shadow_data[8*(lane%4) +: 8];
    end

    assign shadow_h[8*lane +: 8] = value;
  end

  assign shadow_set = {shadow_enable, shadow_border, shadow_src_rows, shadow_height, shadow_width, shadow_h};

  // read address channel
  assign s_axil_arready = ~ar_full & ~r_pending & link_open;
  assign ar_take = s_axil_arvalid & s_axil_arready;

  always_ff @(posedge axil_clk) begin
    if (!axil_step_n) begin
      ar_full <= 1'b0;
    end else if (ar_take) begin
      ar_full <= 1'b1;
    end else if (read_go) begin
      ar_full <= 1'b0;
    end
  end

  ipm_clock_gate u_ar_gate (
    .clk(axil_clk),
    .enable(ar_take),
    .scan_en(scan_en),
    .gclk(ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    ar_addr <= s_axil_araddr;
  end

  // read data mux
  always_comb begin
    read_value = '0;
    case (ar_addr)
      ADDR_CTRL: read_value[0] = shadow_enable;
      ADDR_STATUS: read_value = {frame_count, 8'd0, withdrawn, sticky, 2'd0, pending, busy_seen};
      ADDR_GRID: read_value = {4'd0, shadow_height, 4'd0, shadow_width, 2'd0};
      ADDR_SRC_ROWS: read_value[9:0] = shadow_src_rows;
      ADDR_BORDER: read_value[7:0] = shadow_border;
      default: begin
        for (int n = 0; n < 9; n++) begin
          if (ar_addr == ADDR_H0 + 8'(4 * n)) begin
            read_value = shadow_h[32*n +: 32];
          end
        end
      end
    endcase
  end

  // read response
  assign read_go = ar_full & axil_step_n;
  assign s_axil_rvalid = r_pending & axil_step_n & axil_clear_n;
  assign s_axil_rresp = 2'b00;
  assign r_take = s_axil_rvalid & s_axil_rready;

  always_ff @(posedge axil_clk) begin
    if (!axil_step_n) begin
      r_pending <= 1'b0;
    end else if (read_go) begin
      r_pending <= 1'b1;
    end else if (r_take) begin
      r_pending <= 1'b0;
    end
  end

  // The gate opens under the step reset too, and the data loads zeros then, so that it is 0 whichever
  // of the two synchronizers releases first.
  assign read_load = read_go | ~axil_step_n;

  ipm_clock_gate u_read_gate (
    .clk(axil_clk),
    .enable(read_load),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk or negedge axil_clear_n) begin
    if (!axil_clear_n) begin
      s_axil_rdata <= '0;
    end else begin
      s_axil_rdata <= read_value & {32{axil_step_n}};
    end
  end

  // find the clk cycle that ends on an axil_clk edge
  // The toggle has already flipped in the cycle after an axil_clk edge and agrees with its sample in the
  // cycle before the next one. The sample needs no reset because it follows the toggle on every edge.
  always_ff @(posedge clk) begin
    axil_phase_seen <= axil_phase;
  end

  assign axil_edge_next = axil_phase_seen == axil_phase;

  // write strobes, one clk cycle each, ending on the edge that writes the shadow set
  assign commit_strobe = ctrl_write & w_data[1] & axil_edge_next;
  assign clear_strobe = ctrl_write & w_data[2] & axil_edge_next;
  assign shadow_strobe = shadow_written & axil_edge_next;

  // pending mark
  // A COMMIT outranks the withdrawal by its own ENABLE write and the copy on the same edge.
  always_ff @(posedge clk) begin
    if (!core_step_n || !axil_step_n) begin
      pending <= 1'b0;
    end else if (commit_strobe) begin
      pending <= 1'b1;
    end else if (shadow_strobe || frame_start) begin
      pending <= 1'b0;
    end
  end

  // frame set, copied whole at the first beat of a frame
  // The gates also open under the step reset, so that the set is cleared on a clock edge even where
  // the clear reset was low from power-up and never fell. They load zeros then, so that the set is 0
  // whichever of the two synchronizers releases first.
  assign copy = frame_start & pending & axil_step_n;
  assign frame_load = copy | ~core_step_n;
  assign frame_data = shadow_set & {SET_BITS{core_step_n}};

  for (genvar group = 0; group < 10; group++) begin : g_frame
    ipm_clock_gate u_gate (
      .clk(clk),
      .enable(frame_load),
      .scan_en(scan_en),
      .gclk(frame_clk[group])
    );
  end

  for (genvar n = 0; n < 9; n++) begin : g_frame_h
    logic [31:0] value;

    always_ff @(posedge frame_clk[n] or negedge core_clear_n) begin
      if (!core_clear_n) begin
        value <= '0;
      end else begin
        value <= frame_data[32*n +: 32];
      end
    end

    assign frame_set[32*n +: 32] = value;
  end

  always_ff @(posedge frame_clk[9] or negedge core_clear_n) begin
    if (!core_clear_n) begin
      frame_misc <= '0;
    end else begin
      frame_misc <= frame_data[SET_BITS-1:288];
    end
  end

  assign frame_set[SET_BITS-1:288] = frame_misc;

  assign frame_h = frame_set[287:0];
  assign frame_width = {frame_set[297:288], 2'd0};
  assign frame_height = frame_set[309:298];
  // raise a frame height below 16 to 16, the least the window rules allow
  assign frame_src_rows = (frame_set[319:314] == 6'd0) ? 10'd16 : frame_set[319:310];
  assign frame_border = frame_set[327:320];
  assign frame_enable = frame_set[328];

  // sticky flags
  // An event in the cycle of a CLEAR is kept, so no event is lost.
  assign flag_events = {flag_window, flag_frame_error, flag_line_error};
  assign sticky_load = clear_strobe | (|flag_events) | ~core_step_n;

  ipm_clock_gate u_sticky_gate (
    .clk(clk),
    .enable(sticky_load),
    .scan_en(scan_en),
    .gclk(sticky_clk)
  );

  always_ff @(posedge sticky_clk) begin
    if (!core_step_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~{3{clear_strobe}}) | flag_events;
    end
  end

  // withdrawn commit: a shadow write clears a set mark with no copy on its edge
  assign withdraw_event = shadow_strobe & pending & ~commit_strobe & ~frame_start;
  assign withdrawn_load = withdraw_event | clear_strobe | ~core_step_n;

  ipm_clock_gate u_withdrawn_gate (
    .clk(clk),
    .enable(withdrawn_load),
    .scan_en(scan_en),
    .gclk(withdrawn_clk)
  );

  // the gate opens only to load, so the flop takes the event alone
  always_ff @(posedge withdrawn_clk) begin
    withdrawn <= withdraw_event & core_step_n;
  end

  // frame count
  assign count_load = frame_done | ~core_step_n;

  ipm_clock_gate u_count_gate (
    .clk(clk),
    .enable(count_load),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_step_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 16'd1;
    end
  end

  // busy
  always_ff @(posedge clk) begin
    if (!core_step_n) begin
      busy_seen <= 1'b0;
    end else begin
      busy_seen <= busy;
    end
  end

endmodule
