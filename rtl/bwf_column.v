// Complex multiply column
module bwf_column (
  input  wire        clk,
  input  wire [31:0] operand,
  input  wire [23:0] weight_a,
  input  wire [23:0] weight_b,
  output wire [27:0] ii_sum,
  output wire [27:0] ii_carry,
  output wire [27:0] qq_sum,
  output wire [27:0] qq_carry,
  output wire [27:0] iq_sum,
  output wire [27:0] iq_carry,
  output wire [27:0] qi_sum,
  output wire [27:0] qi_carry
);

  wire [15:0] x_i = operand[31:16];
  wire [15:0] x_q = operand[15:0];
  // Take the weight once per operand half, so that each weight bit drives only 16 partial products
  wire [11:0] w_i_a = weight_a[23:12];
  wire [11:0] w_q_a = weight_a[11:0];
  wire [11:0] w_i_b = weight_b[23:12];
  wire [11:0] w_q_b = weight_b[11:0];

  // Form partial products in carry-save
  // The Q times Q product is negated, so that the I result is a plain sum of vectors.
  wire [27:0] ii_sum_d;
  wire [27:0] ii_carry_d;
  wire [27:0] qq_sum_d;
  wire [27:0] qq_carry_d;
  wire [27:0] iq_sum_d;
  wire [27:0] iq_carry_d;
  wire [27:0] qi_sum_d;
  wire [27:0] qi_carry_d;

  bwf_multiplier_rows #(.NEGATE(0)) rows_ii (
    .x     (x_i),
    .w     (w_i_a),
    .sum   (ii_sum_d),
    .carry (ii_carry_d)
  );

  bwf_multiplier_rows #(.NEGATE(1)) rows_qq (
    .x     (x_q),
    .w     (w_q_b),
    .sum   (qq_sum_d),
    .carry (qq_carry_d)
  );

  bwf_multiplier_rows #(.NEGATE(0)) rows_iq (
    .x     (x_i),
    .w     (w_q_a),
    .sum   (iq_sum_d),
    .carry (iq_carry_d)
  );

  bwf_multiplier_rows #(.NEGATE(0)) rows_qi (
    .x     (x_q),
    .w     (w_i_b),
    .sum   (qi_sum_d),
    .carry (qi_carry_d)
  );

  // Register the vectors
  reg [27:0] ii_sum_q;
  reg [27:0] ii_carry_q;
  reg [27:0] qq_sum_q;
  reg [27:0] qq_carry_q;
  reg [27:0] iq_sum_q;
  reg [27:0] iq_carry_q;
  reg [27:0] qi_sum_q;
  reg [27:0] qi_carry_q;

  always @(posedge clk) begin
    ii_sum_q <= ii_sum_d;
    ii_carry_q <= ii_carry_d;
    qq_sum_q <= qq_sum_d;
    qq_carry_q <= qq_carry_d;
    iq_sum_q <= iq_sum_d;
    iq_carry_q <= iq_carry_d;
    qi_sum_q <= qi_sum_d;
    qi_carry_q <= qi_carry_d;
  end

  assign ii_sum = ii_sum_q;
  assign ii_carry = ii_carry_q;
  assign qq_sum = qq_sum_q;
  assign qq_carry = qq_carry_q;
  assign iq_sum = iq_sum_q;
  assign iq_carry = iq_carry_q;
  assign qi_sum = qi_sum_q;
  assign qi_carry = qi_carry_q;

endmodule
