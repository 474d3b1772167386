// Quad select from one bank group

module ipm_gather_select (
  input  logic [255:0] rdata,
  input  logic         top_parity,
  input  logic         bottom_parity,
  input  logic         word_parity,
  input  logic         next_word,
  input  logic [2:0]   left_byte,
  input  logic [2:0]   right_byte,
  output logic [31:0]  quad
);

  logic [7:0] left_pixel [2];
  logic [7:0] right_pixel [2];

  // pick both columns in each row parity
  // Column i' can only leave the word of column i at its byte 0, so one word mux serves both columns.
  for (genvar parity = 0; parity < 2; parity++) begin : g_row
    logic [63:0] left_word;
    logic [7:0]  next_pixel;

    assign left_word = word_parity ? rdata[128 * parity + 64 +: 64] : rdata[128 * parity +: 64];
    assign next_pixel = word_parity ? rdata[128 * parity +: 8] : rdata[128 * parity + 64 +: 8];
    assign left_pixel[parity] = left_word[8 * left_byte +: 8];
    assign right_pixel[parity] = next_word ? next_pixel : left_word[8 * right_byte +: 8];
  end

  // order rows j and j'
  assign quad = {right_pixel[bottom_parity], left_pixel[bottom_parity], right_pixel[top_parity], left_pixel[top_parity]};

endmodule
