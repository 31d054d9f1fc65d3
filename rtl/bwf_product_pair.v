// Signed product pair to carry-save
module bwf_product_pair #(
  parameter A_WIDTH = 16,
  parameter B_WIDTH = 8,
  parameter NEGATE = 0,
  parameter CONSTANT = 0
) (
  input  wire [A_WIDTH - 1:0]       a0,
  input  wire [B_WIDTH - 1:0]       b0,
  input  wire [A_WIDTH - 1:0]       a1,
  input  wire [B_WIDTH - 1:0]       b1,
  output wire [A_WIDTH + B_WIDTH:0] sum,
  output wire [A_WIDTH + B_WIDTH:0] carry
);

  // sum + carry is a0*b0 + a1*b1 + CONSTANT modulo 2^WIDTH, or a0*b0 - a1*b1 + CONSTANT with NEGATE
  localparam integer WIDTH = A_WIDTH + B_WIDTH + 1;
  localparam integer ROWS = 2 * B_WIDTH + 1;

  // A Baugh-Wooley term that enters with weight -1 is inverted, and the -2^k that this leaves is added in the constant row.
  // Negating a product flips the weight of each of its terms.
  function integer inverted;
    input integer i;
    input integer j;
    input integer negate;
    begin
      inverted = (((i == A_WIDTH - 1) != (j == B_WIDTH - 1)) != (negate != 0)) ? 1 : 0;
    end
  endfunction

  function integer constant_sum;
    input integer unused_argument;
    integer i;
    integer j;
    begin
      constant_sum = CONSTANT;
      for (j = 0; j < B_WIDTH; j = j + 1) begin
        for (i = 0; i < A_WIDTH; i = i + 1) begin
          if (inverted(i, j, 0) != 0) begin
            constant_sum = constant_sum - (1 << (i + j));
          end
          if (inverted(i, j, NEGATE) != 0) begin
            constant_sum = constant_sum - (1 << (i + j));
          end
        end
      end
    end
  endfunction

  localparam integer CONSTANT_SUM = constant_sum(0);
  localparam [WIDTH - 1:0] CONSTANT_ROW = CONSTANT_SUM[WIDTH - 1:0];

  function integer rows_after;
    input integer level;
    integer k;
    begin
      rows_after = ROWS;
      for (k = 0; k < level; k = k + 1) begin
        if (rows_after > 2) begin
          rows_after = 2 * (rows_after / 3) + rows_after % 3;
        end
      end
    end
  endfunction

  function integer level_count;
    input integer rows;
    integer remaining;
    begin
      level_count = 0;
      remaining = rows;
      while (remaining > 2) begin
        remaining = 2 * (remaining / 3) + remaining % 3;
        level_count = level_count + 1;
      end
    end
  endfunction

  localparam integer LEVELS = level_count(ROWS);

  genvar level;
  genvar g;
  genvar j;
  generate
    for (level = 0; level <= LEVELS; level = level + 1) begin : stage
      localparam integer COUNT = rows_after(level);
      wire [WIDTH - 1:0] row [0:COUNT - 1];

      if (level == 0) begin : products
        // Form one row per bit of b0 and of b1, and the constant row
        for (j = 0; j < B_WIDTH; j = j + 1) begin : rows
          wire [A_WIDTH - 1:0] first;
          wire [A_WIDTH - 1:0] second;

          for (g = 0; g < A_WIDTH; g = g + 1) begin : terms
            assign first[g] = (a0[g] & b0[j]) ^ (inverted(g, j, 0) != 0);
            assign second[g] = (a1[g] & b1[j]) ^ (inverted(g, j, NEGATE) != 0);
          end

          assign row[j] = {{(WIDTH - A_WIDTH){1'b0}}, first} << j;
          assign row[B_WIDTH + j] = {{(WIDTH - A_WIDTH){1'b0}}, second} << j;
        end

        assign row[2 * B_WIDTH] = CONSTANT_ROW;
      end else begin : reduce
        // Reduce each group of three rows to two
        localparam integer PREVIOUS = rows_after(level - 1);
        localparam integer GROUPS = PREVIOUS / 3;

        for (g = 0; g < GROUPS; g = g + 1) begin : adders
          wire [WIDTH - 1:0] x = stage[level - 1].row[3 * g];
          wire [WIDTH - 1:0] y = stage[level - 1].row[3 * g + 1];
          wire [WIDTH - 1:0] z = stage[level - 1].row[3 * g + 2];
          assign row[2 * g] = x ^ y ^ z;
          assign row[2 * g + 1] = ((x & y) | (x & z) | (y & z)) << 1;
        end

        for (j = 3 * GROUPS; j < PREVIOUS; j = j + 1) begin : passed
          assign row[2 * GROUPS + j - 3 * GROUPS] = stage[level - 1].row[j];
        end
      end
    end
  endgenerate

  assign sum = stage[LEVELS].row[0];
  assign carry = stage[LEVELS].row[1];

endmodule
