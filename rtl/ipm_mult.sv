// Carry-save multiplier stage

module ipm_mult #(
  parameter int A_WIDTH = 32,
  parameter int B_WIDTH = 18,
  parameter bit A_SIGNED = 1'b0,
  parameter bit B_SIGNED = 1'b0,
  parameter int P_WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic               clk,
  input  logic [A_WIDTH-1:0] a,
  input  logic [B_WIDTH-1:0] b,
  output logic [P_WIDTH-1:0] sum,
  output logic [P_WIDTH-1:0] carry
);

  // Baugh-Wooley: a partial product bit of negative weight is inverted, and
  // the constant row below takes away one unit of each such weight.
  function automatic bit negative_bit(int i, int j);
    bit a_top;
    bit b_top;
    a_top = A_SIGNED && (i == A_WIDTH - 1);
    b_top = B_SIGNED && (j == B_WIDTH - 1);
    return a_top != b_top;
  endfunction

  function automatic logic [P_WIDTH-1:0] correction();
    logic [P_WIDTH-1:0] value;
    value = '0;
    for (int j = 0; j < B_WIDTH; j++) begin
      for (int i = 0; i < A_WIDTH; i++) begin
        if (negative_bit(i, j) && (i + j < P_WIDTH)) begin
          value = value - (P_WIDTH'(1) << (i + j));
        end
      end
    end
    return value;
  endfunction

  localparam int CORRECTION_ROWS = (A_SIGNED || B_SIGNED) ? 1 : 0;
  localparam int ROWS = B_WIDTH + CORRECTION_ROWS;

  // rows left after each level of 3:2 compression
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int l = 0; l < level; l++) begin
      count = (count / 3) * 2 + (count % 3);
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = level_count();

  // partial products and constant, then three rows into two until two are left
  for (genvar l = 0; l <= LEVELS; l++) begin : g_level
    localparam int COUNT = rows_at(l);
    logic [P_WIDTH-1:0] rows [COUNT];

    if (l == 0) begin : g_product
      for (genvar j = 0; j < B_WIDTH; j++) begin : g_row
        logic [A_WIDTH-1:0] bits;
        for (genvar i = 0; i < A_WIDTH; i++) begin : g_bit
          if (negative_bit(i, j)) begin : g_negative
            assign bits[i] = ~(a[i] & b[j]);
          end else begin : g_positive
            assign bits[i] = a[i] & b[j];
          end
        end
        assign rows[j] = P_WIDTH'({{P_WIDTH{1'b0}}, bits} << j);
      end
      if (CORRECTION_ROWS > 0) begin : g_correction
        assign rows[B_WIDTH] = correction();
      end
    end else begin : g_compress
      localparam int GROUPS = rows_at(l - 1) / 3;
      for (genvar g = 0; g < GROUPS; g++) begin : g_group
        logic [P_WIDTH-1:0] x;
        logic [P_WIDTH-1:0] y;
        logic [P_WIDTH-1:0] z;
        assign x = g_level[l-1].rows[3*g];
        assign y = g_level[l-1].rows[3*g+1];
        assign z = g_level[l-1].rows[3*g+2];
        assign rows[2*g] = x ^ y ^ z;
        assign rows[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end
      for (genvar k = 3 * GROUPS; k < rows_at(l - 1); k++) begin : g_pass
        assign rows[k-GROUPS] = g_level[l-1].rows[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= g_level[LEVELS].rows[0];
    carry <= g_level[LEVELS].rows[1];
  end

endmodule
