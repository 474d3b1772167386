// Quad banks and addresses

module ipm_gather_quad (
  input  logic [14:0] x_level,
  input  logic [15:0] y_level,
  input  logic [9:0]  rows_level,
  input  logic [4:0]  slot_base,
  input  logic [1:0]  level,

  output logic [3:0]  bank_read,
  output logic [35:0] bank_addr,
  output logic        top_parity,
  output logic        bottom_parity,
  output logic        word_parity,
  output logic        next_word,
  output logic [2:0]  left_byte,
  output logic [2:0]  right_byte,
  output logic [5:0]  weight_x,
  output logic [5:0]  weight_y
);

  logic [8:0]  column;
  logic [8:0]  column_last;
  logic [8:0]  column_right;
  logic [9:0]  row_raw;
  logic [10:0] row_next;
  logic        top_clamped;
  logic        bottom_clamped;
  logic [4:0]  slot_last;
  logic [4:0]  slot_raw;
  logic [4:0]  slot_next;
  logic [4:0]  slot_top;
  logic [4:0]  slot_bottom;
  logic [5:0]  word_left;
  logic [5:0]  word_right;

  // clamp columns i and i' at the right edge
  assign column = x_level[14:6];
  assign weight_x = x_level[5:0];
  assign column_last = 9'd511 >> level;
  assign column_right = column == column_last ? column : column + 9'd1;

  // clamp rows j and j' at the level's last row
  assign row_raw = y_level[15:6];
  assign weight_y = y_level[5:0];
  assign row_next = {1'b0, row_raw} + 11'd1;
  assign top_clamped = row_raw >= rows_level;
  assign bottom_clamped = row_next >= {1'b0, rows_level};

  // find the ring slots of rows (F >> L) + j and (F >> L) + j'
  // The sums are formed beside the clamps and selected after them to keep this path short.
  assign slot_last = slot_base + rows_level[4:0] - 5'd1;
  assign slot_raw = slot_base + row_raw[4:0];
  assign slot_next = slot_base + row_next[4:0];
  assign slot_top = top_clamped ? slot_last : slot_raw;
  assign slot_bottom = bottom_clamped ? slot_last : slot_next;

  // find the words of columns i and i'
  assign word_left = column[8:3];
  assign word_right = column_right[8:3];

  // form the pixel selects
  assign top_parity = slot_top[0];
  assign bottom_parity = slot_bottom[0];
  assign word_parity = word_left[0];
  assign next_word = word_right[0] != word_left[0];
  assign left_byte = column[2:0];
  assign right_byte = column_right[2:0];

  // address bank {row parity, word parity} at this level
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    localparam logic ROW_PARITY = 1'(bank >> 1);
    localparam logic WORD_PARITY = 1'(bank);

    logic [3:0] slot_half;
    logic [4:0] word_half;

    assign bank_read[bank] = (slot_top[0] == ROW_PARITY || slot_bottom[0] == ROW_PARITY) && (word_left[0] == WORD_PARITY || word_right[0] == WORD_PARITY);
    assign slot_half = slot_top[0] == ROW_PARITY ? slot_top[4:1] : slot_bottom[4:1];
    assign word_half = word_left[0] == WORD_PARITY ? word_left[5:1] : word_right[5:1];

    always_comb begin
      case (level)
        2'd0: bank_addr[9 * bank +: 9] = {slot_half, word_half};
        2'd1: bank_addr[9 * bank +: 9] = {1'b0, slot_half, word_half[3:0]};
        2'd2: bank_addr[9 * bank +: 9] = {2'b10, slot_half, word_half[2:0]};
        default: bank_addr[9 * bank +: 9] = {3'b110, slot_half, word_half[1:0]};
      endcase
    end
  end

endmodule
