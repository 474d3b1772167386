// Level 0 write queue

module ipm_pyramid_level0_queue (
  input  logic        clk,
  input  logic        core_clear_n,
  input  logic        scan_en,

  input  logic        push,
  input  logic [63:0] push_data,
  input  logic [4:0]  push_slot,
  input  logic [5:0]  push_word,
  output logic [2:0]  count,
  output logic        row_written,

  output logic        l0q_valid,
  output logic        l0q_full,
  output logic [1:0]  l0q_bank,
  output logic [8:0]  l0q_addr,
  output logic [63:0] l0q_data,
  input  logic        l0q_grant
);

  logic [1:0]  head;
  logic [1:0]  tail;
  logic        pop;
  logic        pointer_clk;

  logic [63:0] entry_data [4];
  logic [4:0]  entry_slot [4];
  logic [5:0]  entry_word [4];

  assign pop = l0q_grant && l0q_valid;

  // entries, each loaded only by its own push
  for (genvar index = 0; index < 4; index++) begin : g_entry
    logic        entry_clk;
    logic [63:0] data;
    logic [4:0]  slot;
    logic [5:0]  word;

    ipm_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push && tail == 2'(index)),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= push_data;
      slot <= push_slot;
      word <= push_word;
    end

    assign entry_data[index] = data;
    assign entry_slot[index] = slot;
    assign entry_word[index] = word;
  end

  // pointers and fill count
  ipm_clock_gate u_pointer_gate (
    .clk(clk),
    .enable(push || pop),
    .scan_en(scan_en),
    .gclk(pointer_clk)
  );

  always_ff @(posedge pointer_clk or negedge core_clear_n) begin
    if (!core_clear_n) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      count <= count + (push ? 3'd1 : 3'd0) - (pop ? 3'd1 : 3'd0);
    end
  end

  // head, word w of slot s in bank 2 (s mod 2) + (w mod 2)
  assign l0q_valid = count != 3'd0;
  assign l0q_full = count[2];
  assign l0q_bank = {entry_slot[head][0], entry_word[head][0]};
  assign l0q_addr = {entry_slot[head][4:1], entry_word[head][5:1]};
  assign l0q_data = entry_data[head];

  // a row is written once its last word leaves
  assign row_written = pop && entry_word[head] == 6'd63;

endmodule
