// Band window and cell check

module ipm_projection_window (
  input  logic        clk,
  input  logic        core_clear_n,
  input  logic        scan_en,
  input  logic        hold,

  input  logic        bank_write,
  input  logic        bank_select,
  input  logic [15:0] write_first_row,
  input  logic [9:0]  write_src_rows,
  input  logic [7:0]  write_border,
  input  logic        active_bank,
  input  logic        frame_active,
  input  logic        wait_full,
  input  logic [15:0] wait_first_row,

  input  logic        end_issued,
  output logic        end_slot_free,
  input  logic        row_issued,
  output logic        row_ready,

  input  logic [15:0] band_done,
  input  logic [15:0] rx_first_row,
  input  logic [15:0] rx_end_row,
  input  logic [15:0] prev_end_row,
  output logic [15:0] band_keep,
  input  logic        row_read_done,

  input  logic        item_valid,
  input  logic        item_end,
  input  logic        item_right,
  input  logic        item_first,
  input  logic        item_last,
  input  logic        item_bank,
  input  logic        item_positive,
  input  logic [15:0] item_x,
  input  logic        item_x_inside,
  input  logic [17:0] item_y,
  input  logic [5:0]  item_lod,

  output logic        cell_valid,
  output logic        cell_border,
  output logic [15:0] cell_x,
  output logic [15:0] cell_y,
  output logic [1:0]  cell_level,
  output logic [3:0]  cell_blend,
  output logic [15:0] cell_first_row,
  output logic [9:0]  cell_src_rows,
  output logic [7:0]  cell_border_value,
  output logic        cell_row_end,
  output logic        cell_frame_start,
  output logic        cell_frame_end,
  output logic        flag_window,
  output logic        idle,
  output logic        wake
);

  logic advance;

  assign advance = ~hold;

  // Frame banks, written when a frame with cells is taken. A bank is written
  // again two frames later, when no cell of its frame is left here, because a
  // frame's first cells wait for its first end cells, which follow every cell
  // of the frames before.
  logic        bank_clk [2];
  logic [15:0] bank_first_row [2];
  logic [9:0]  bank_src_rows [2];
  logic [7:0]  bank_border [2];
  logic [9:0]  bank_last [2][4];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic [15:0] first_row;
    logic [9:0]  src_rows;
    logic [7:0]  border;
    logic [9:0]  last [4];

    ipm_clock_gate u_gate (
      .clk(clk),
      .enable(bank_write & (bank_select == 1'(b))),
      .scan_en(scan_en),
      .gclk(bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      first_row <= write_first_row;
      src_rows <= write_src_rows;
      border <= write_border;
      for (int level = 0; level < 4; level++) begin
        last[level] <= (write_src_rows >> level) - 10'd1;
      end
    end

    assign bank_first_row[b] = first_row;
    assign bank_src_rows[b] = src_rows;
    assign bank_border[b] = border;
    for (genvar level = 0; level < 4; level++) begin : g_last
      assign bank_last[b][level] = last[level];
    end
  end

  // left end cell
  logic        end_left;
  logic        end_right;
  logic        left_clk;
  logic        left_positive;
  logic [17:0] left_y;
  logic [5:0]  left_lod;

  assign end_left = item_valid & item_end & ~item_right & advance;
  assign end_right = item_valid & item_end & item_right & advance;

  ipm_clock_gate u_left_gate (
    .clk(clk),
    .enable(end_left),
    .scan_en(scan_en),
    .gclk(left_clk)
  );

  always_ff @(posedge left_clk) begin
    left_positive <= item_positive;
    left_y <= item_y;
    left_lod <= item_lod;
  end

  // window steps 1 to 3 over four stages, then the raise and cut into the queue
  logic        pair_valid;
  logic        range_valid;
  logic        levels_valid;
  logic        rows_valid;

  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      pair_valid <= 1'b0;
      range_valid <= 1'b0;
      levels_valid <= 1'b0;
      rows_valid <= 1'b0;
    end else begin
      pair_valid <= end_right;
      range_valid <= pair_valid;
      levels_valid <= range_valid;
      rows_valid <= levels_valid;
    end
  end

  // Order the end cells. Only y from bit 5 up is kept, because a level's row
  // number starts at bit 6 and the widening by 32 below leaves the lower bits
  // as they are.
  logic        pair_clk;
  logic        pair_both;
  logic [17:5] pair_y_min;
  logic [17:5] pair_y_max;
  logic [5:0]  pair_lod_min;
  logic [5:0]  pair_lod_max;
  logic        pair_first;
  logic        pair_bank;

  ipm_clock_gate u_pair_gate (
    .clk(clk),
    .enable(end_right),
    .scan_en(scan_en),
    .gclk(pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_both <= left_positive & item_positive;
    pair_y_min <= ($signed(left_y) < $signed(item_y)) ? left_y[17:5] : item_y[17:5];
    pair_y_max <= ($signed(left_y) < $signed(item_y)) ? item_y[17:5] : left_y[17:5];
    pair_lod_min <= (left_lod < item_lod) ? left_lod : item_lod;
    pair_lod_max <= (left_lod < item_lod) ? item_lod : left_lod;
    pair_first <= item_first;
    pair_bank <= item_bank;
  end

  // widen and clamp the source rows and levels
  logic        range_clk;
  logic [9:0]  pair_top;
  logic [18:5] widened_low;
  logic [18:5] widened_high;
  logic [15:6] range_y_low;
  logic [15:6] range_y_high;
  logic [1:0]  range_level_low;
  logic [1:0]  range_level_high;
  logic        range_first;
  logic        range_bank;

  assign pair_top = bank_src_rows[pair_bank] - 10'd1;
  assign widened_low = {pair_y_min[17], pair_y_min} - 14'd1;
  assign widened_high = {pair_y_max[17], pair_y_max} + 14'd1;

  ipm_clock_gate u_range_gate (
    .clk(clk),
    .enable(pair_valid),
    .scan_en(scan_en),
    .gclk(range_clk)
  );

  always_ff @(posedge range_clk) begin
    if (!pair_both || widened_low[18]) begin
      range_y_low <= '0;
    end else if (widened_low[18:6] > {3'b0, pair_top}) begin
      range_y_low <= pair_top;
    end else begin
      range_y_low <= widened_low[15:6];
    end
    if (!pair_both || (!widened_high[18] && widened_high[18:6] > {3'b0, pair_top})) begin
      range_y_high <= pair_top;
    end else if (widened_high[18]) begin
      range_y_high <= '0;
    end else begin
      range_y_high <= widened_high[15:6];
    end
    if (!pair_both || pair_lod_min == 6'd0) begin
      range_level_low <= 2'd0;
    end else begin
      range_level_low <= 2'((pair_lod_min - 6'd1) >> 4);
    end
    if (!pair_both || pair_lod_max == 6'd47) begin
      range_level_high <= 2'd2;
    end else begin
      range_level_high <= 2'((pair_lod_max + 6'd1) >> 4);
    end
    range_first <= pair_first;
    range_bank <= pair_bank;
  end

  // rows of every level used, each counted by its last level 0 row; a level
  // outside Lmin to Lmax + 1 takes values that lose both comparisons below
  logic        levels_clk;
  logic [3:0]  level_used;
  logic [9:0]  levels_low [4];
  logic [9:0]  levels_high [4];
  logic        levels_first;
  logic        levels_bank;

  assign level_used = (4'b1111 << range_level_low) & (4'b1111 >> (2'd2 - range_level_high));

  ipm_clock_gate u_levels_gate (
    .clk(clk),
    .enable(range_valid),
    .scan_en(scan_en),
    .gclk(levels_clk)
  );

  // The bits below a level's own row number are ones in low. In high they
  // all follow level_used, so one of them is kept.
  for (genvar level = 0; level < 4; level++) begin : g_level_rows
    localparam int USED_BIT = (level > 0) ? level - 1 : 0;
    logic [9:0] first_row;
    logic [9:0] final_row;
    logic [9:0] last;
    logic [9:level] low;
    logic [9:USED_BIT] high;

    assign last = bank_last[range_bank][level];
    assign first_row = 10'(range_y_low >> level);
    assign final_row = 10'(range_y_high >> level);

    always_ff @(posedge levels_clk) begin
      if (!level_used[level]) begin
        low <= '1;
        high <= '0;
      end else begin
        low <= (10 - level)'((first_row < last) ? first_row : last);
        high <= (10 - USED_BIT)'({(final_row < last) ? final_row + 10'd1 : last, {(level - USED_BIT){1'b1}}});
      end
    end

    assign levels_low[level] = 10'({low, {level{1'b1}}});
    assign levels_high[level] = 10'({high, {USED_BIT{high[USED_BIT]}}});
  end

  always_ff @(posedge levels_clk) begin
    levels_first <= range_first;
    levels_bank <= range_bank;
  end

  // least and greatest over the levels
  logic        rows_clk;
  logic [9:0]  half_low [2];
  logic [9:0]  half_high [2];
  logic [9:0]  rows_low;
  logic [9:0]  rows_high;
  logic        rows_first;
  logic        rows_bank;

  for (genvar half = 0; half < 2; half++) begin : g_half
    assign half_low[half] = (levels_low[2*half] < levels_low[2*half+1]) ? levels_low[2*half] : levels_low[2*half+1];
    assign half_high[half] = (levels_high[2*half] > levels_high[2*half+1]) ? levels_high[2*half] : levels_high[2*half+1];
  end

  ipm_clock_gate u_rows_gate (
    .clk(clk),
    .enable(levels_valid),
    .scan_en(scan_en),
    .gclk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    rows_low <= (half_low[0] < half_low[1]) ? half_low[0] : half_low[1];
    rows_high <= (half_high[0] > half_high[1]) ? half_high[0] : half_high[1];
    rows_first <= levels_first;
    rows_bank <= levels_bank;
  end

  // raise to the previous row, cut to the ring less one row
  logic        previous_clk;
  logic [9:0]  previous_low;
  logic [9:0]  window_low;
  logic [10:0] window_limit;
  logic [9:0]  window_high;
  logic [15:0] window_keep;

  assign window_low = (!rows_first && rows_low < previous_low) ? previous_low : rows_low;
  // The limit has one bit more than a row number, so that it never wraps past row 1023.
  assign window_limit = {1'b0, window_low} + 11'd30;
  assign window_high = ({1'b0, rows_high} > window_limit) ? window_limit[9:0] : rows_high;
  assign window_keep = bank_first_row[rows_bank] + {6'b0, window_low};

  ipm_clock_gate u_previous_gate (
    .clk(clk),
    .enable(rows_valid),
    .scan_en(scan_en),
    .gclk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_low <= window_low;
  end

  // Row queue: tail takes each new window, issue and check follow the rows
  // through the pipeline, and head is freed when the gather has read a row.
  // Pointers carry a wrap bit.
  logic [2:0]  queue_head;
  logic [2:0]  queue_check;
  logic [2:0]  queue_issue;
  logic [2:0]  queue_tail;
  logic [2:0]  reserved;
  logic        queue_clk [4];
  logic [15:0] queue_keep [4];
  logic [9:0]  queue_low [4];
  logic [9:0]  queue_high [4];
  logic        check_row_end;
  logic        check_done;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic [15:0] keep;
    logic [9:0]  low;
    logic [9:0]  high;

    ipm_clock_gate u_gate (
      .clk(clk),
      .enable(rows_valid & (queue_tail[1:0] == 2'(e))),
      .scan_en(scan_en),
      .gclk(queue_clk[e])
    );

    always_ff @(posedge queue_clk[e]) begin
      keep <= window_keep;
      low <= window_low;
      high <= window_high;
    end

    assign queue_keep[e] = keep;
    assign queue_low[e] = low;
    assign queue_high[e] = high;
  end

  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      queue_head <= '0;
      queue_check <= '0;
      queue_issue <= '0;
      queue_tail <= '0;
      reserved <= '0;
    end else begin
      if (rows_valid) begin
        queue_tail <= queue_tail + 3'd1;
      end
      if (row_issued) begin
        queue_issue <= queue_issue + 3'd1;
      end
      if (check_done) begin
        queue_check <= queue_check + 3'd1;
      end
      if (row_read_done) begin
        queue_head <= queue_head + 3'd1;
      end
      reserved <= reserved + 3'(end_issued) - 3'(row_read_done);
    end
  end

  assign end_slot_free = (reserved != 3'd4);

  // issue once F + hi < band_done, one cycle after the issue pointer settles
  logic [15:0] issue_end;
  logic [15:0] issue_gap;
  logic        row_ready_next;

  assign issue_end = bank_first_row[active_bank] + {6'b0, queue_high[queue_issue[1:0]]};
  assign issue_gap = band_done - issue_end;
  assign row_ready_next = ~row_issued & (queue_issue != queue_tail) & ~issue_gap[15] & (issue_gap != '0);

  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      row_ready <= 1'b0;
    end else begin
      row_ready <= row_ready_next;
    end
  end

  // band_keep
  logic        keep_clk;
  logic [15:0] keep_latest;
  logic [15:0] band_keep_next;

  ipm_clock_gate u_keep_gate (
    .clk(clk),
    .enable(rows_valid | bank_write),
    .scan_en(scan_en),
    .gclk(keep_clk)
  );

  always_ff @(posedge keep_clk) begin
    keep_latest <= rows_valid ? window_keep : write_first_row;
  end

  always_comb begin
    if (queue_head != queue_tail) begin
      band_keep_next = queue_keep[queue_head[1:0]];
    end else if (frame_active) begin
      band_keep_next = keep_latest;
    end else if (wait_full) begin
      band_keep_next = wait_first_row;
    end else begin
      band_keep_next = band_done;
    end
  end

  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      band_keep <= '0;
    end else begin
      band_keep <= band_keep_next;
    end
  end

  // cell rows at the fine and coarse level, each counted by its last level 0 row
  logic        cell_load;
  logic        cell_clk;
  logic        cell_y_inside;
  logic [9:0]  cell_row_low [4];
  logic [9:0]  cell_row_high [4];
  logic [1:0]  coarse_level;
  logic        check_valid;
  logic        check_inside;
  logic [15:0] check_x;
  logic [15:0] check_y;
  logic [1:0]  check_level;
  logic [3:0]  check_blend;
  logic [9:0]  check_low;
  logic [9:0]  check_high;
  logic        check_start;
  logic        check_last;
  logic        check_bank;

  assign cell_load = item_valid & ~item_end & advance;
  assign cell_y_inside = ~item_y[17] & (item_y[16:0] < {1'b0, bank_src_rows[item_bank], 6'b0});
  assign coarse_level = item_lod[5:4] + 2'd1;

  for (genvar level = 0; level < 4; level++) begin : g_cell_rows
    logic [9:0] row;
    logic [9:0] last;

    assign last = bank_last[item_bank][level];
    assign row = 10'(item_y[15:0] >> (6 + level));
    assign cell_row_low[level] = 10'({(row < last) ? row : last, {level{1'b1}}});
    assign cell_row_high[level] = 10'({(row < last) ? row + 10'd1 : last, {level{1'b1}}});
  end

  ipm_clock_gate u_cell_gate (
    .clk(clk),
    .enable(cell_load),
    .scan_en(scan_en),
    .gclk(cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    check_inside <= item_positive & item_x_inside & cell_y_inside;
    check_x <= item_x;
    check_y <= item_y[15:0];
    check_level <= item_lod[5:4];
    check_blend <= item_lod[3:0];
    if (cell_row_low[coarse_level] < cell_row_low[item_lod[5:4]]) begin
      check_low <= cell_row_low[coarse_level];
    end else begin
      check_low <= cell_row_low[item_lod[5:4]];
    end
    if (cell_row_high[coarse_level] > cell_row_high[item_lod[5:4]]) begin
      check_high <= cell_row_high[coarse_level];
    end else begin
      check_high <= cell_row_high[item_lod[5:4]];
    end
    check_row_end <= item_right;
    check_start <= item_first;
    check_last <= item_last;
    check_bank <= item_bank;
  end

  // check against the row's window and the rows received
  logic        output_load;
  logic        output_clk;
  logic        window_miss;
  logic [15:0] check_first_row;
  logic [15:0] check_end_row;
  logic        missing;

  assign output_load = check_valid & advance;
  assign check_done = output_load & check_row_end;
  assign window_miss = check_inside & ((check_low < queue_low[queue_check[1:0]]) | (check_high > queue_high[queue_check[1:0]]));
  assign check_first_row = bank_first_row[check_bank];
  assign check_end_row = (check_first_row == rx_first_row) ? rx_end_row : prev_end_row;
  assign missing = $signed(check_end_row - check_first_row - {6'b0, check_high} - 16'd1) < 0;

  ipm_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gclk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    cell_border <= ~check_inside | window_miss | missing;
    cell_x <= check_x;
    cell_y <= check_y;
    cell_level <= check_level;
    cell_blend <= check_blend;
    cell_first_row <= check_first_row;
    cell_src_rows <= bank_src_rows[check_bank];
    cell_border_value <= bank_border[check_bank];
    cell_row_end <= check_row_end;
    cell_frame_start <= check_start;
    cell_frame_end <= check_last;
  end

  always_ff @(posedge clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      check_valid <= 1'b0;
      cell_valid <= 1'b0;
      flag_window <= 1'b0;
    end else begin
      if (advance) begin
        check_valid <= item_valid & ~item_end;
        cell_valid <= check_valid;
      end
      flag_window <= output_load & window_miss;
    end
  end

  assign idle = (reserved == 3'd0) & ~pair_valid & ~range_valid & ~levels_valid & ~rows_valid & ~check_valid & ~cell_valid;

  // clock the unit while a window forms, a cell moves or a pulse clears, or while row_ready or
  // band_keep is due to change; the projection covers the issue and bank writes
  assign wake = pair_valid
              | range_valid
              | levels_valid
              | rows_valid
              | flag_window
              | row_read_done
              | (advance & (item_valid | check_valid | cell_valid))
              | (row_ready != row_ready_next)
              | (band_keep != band_keep_next);

endmodule
