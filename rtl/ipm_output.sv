// Output buffer and packer

module ipm_output (
  input  logic        clk,
  input  logic        core_clear_n,
  input  logic        scan_en,

  input  logic        pix_valid,
  input  logic [7:0]  pix_value,
  input  logic        pix_row_end,
  input  logic        pix_frame_start,
  input  logic        pix_frame_end,

  output logic [31:0] m_axis_bev_tdata,
  output logic        m_axis_bev_tvalid,
  output logic        m_axis_bev_tlast,
  output logic        m_axis_bev_tuser,
  input  logic        m_axis_bev_tready,

  output logic [4:0]  out_space,
  output logic        frame_done,
  output logic        busy
);

  // Three beats are packed here and the output register is the fourth, 16 cells in all.
  localparam int BEATS = 3;

  logic [1:0]  cell_place;
  logic [1:0]  write_beat;
  logic [1:0]  read_beat;
  logic [1:0]  full_beats;

  logic [31:0] beat_data [BEATS];
  logic        beat_first [BEATS];
  logic        beat_last [BEATS];
  logic        beat_frame_end [BEATS];

  logic        beat_closes;
  logic        accepted;
  logic        load_beat;
  logic        beat_clk;
  logic        out_frame_end;
  logic [4:0]  space_next;

  // place cells into beats
  assign beat_closes = pix_valid && cell_place == 2'd3;
  assign accepted = m_axis_bev_tvalid && m_axis_bev_tready;
  assign load_beat = full_beats != 2'd0 && (!m_axis_bev_tvalid || m_axis_bev_tready);

  for (genvar beat = 0; beat < BEATS; beat++) begin : g_beat
    logic first_cell;
    logic last_cell;
    logic frame_end_cell;

    for (genvar place = 0; place < 4; place++) begin : g_place
      logic       cell_enable;
      logic       cell_clk;
      logic [7:0] cell_value;

      // gate each cell place alone
      // Form the enable on a net first, because Icarus rejects a genvar in this port expression.
      assign cell_enable = pix_valid && write_beat == beat && cell_place == place;

      ipm_clock_gate u_cell_gate (
        .clk(clk),
        .enable(cell_enable),
        .scan_en(scan_en),
        .gclk(cell_clk)
      );

      always_ff @(posedge cell_clk) begin
        cell_value <= pix_value;
      end

      assign beat_data[beat][8 * place +: 8] = cell_value;

      // keep beat flags with the first and last cells
      if (place == 0) begin : g_first
        always_ff @(posedge cell_clk) begin
          first_cell <= pix_frame_start;
        end
      end

      if (place == 3) begin : g_last
        always_ff @(posedge cell_clk) begin
          last_cell <= pix_row_end;
          frame_end_cell <= pix_frame_end;
        end
      end
    end

    assign beat_first[beat] = first_cell;
    assign beat_last[beat] = last_cell;
    assign beat_frame_end[beat] = frame_end_cell;
  end

  // count free cells after this edge
  assign space_next = out_space + (accepted ? 5'd4 : 5'd0) - (pix_valid ? 5'd1 : 5'd0);

  // update pointers and counts
  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      cell_place <= 2'd0;
      write_beat <= 2'd0;
      read_beat <= 2'd0;
      full_beats <= 2'd0;
      m_axis_bev_tvalid <= 1'b0;
      out_space <= 5'd16;
      busy <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      if (pix_valid) begin
        cell_place <= cell_place + 2'd1;
      end
      if (beat_closes) begin
        write_beat <= write_beat == 2'(BEATS - 1) ? 2'd0 : write_beat + 2'd1;
      end
      if (load_beat) begin
        read_beat <= read_beat == 2'(BEATS - 1) ? 2'd0 : read_beat + 2'd1;
      end
      full_beats <= full_beats + (beat_closes ? 2'd1 : 2'd0) - (load_beat ? 2'd1 : 2'd0);
      m_axis_bev_tvalid <= load_beat || (m_axis_bev_tvalid && !m_axis_bev_tready);
      out_space <= space_next;
      busy <= space_next != 5'd16;
      frame_done <= accepted && out_frame_end;
    end
  end

  // load the output register from the oldest full beat
  ipm_clock_gate u_beat_gate (
    .clk(clk),
    .enable(load_beat),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    m_axis_bev_tdata <= beat_data[read_beat];
    out_frame_end <= beat_frame_end[read_beat];
  end

  // clear the stream flags so that they are known after reset
  always_ff @(posedge beat_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      m_axis_bev_tuser <= 1'b0;
      m_axis_bev_tlast <= 1'b0;
    end else begin
      m_axis_bev_tuser <= beat_first[read_beat];
      m_axis_bev_tlast <= beat_last[read_beat];
    end
  end

endmodule
