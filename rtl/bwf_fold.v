// Refold engine
module bwf_fold (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire [3:0]   slot,

  // Requests and status
  input  wire         refold_request,
  input  wire         cal_refold_request,
  input  wire [255:0] corrections,
  output reg          refold_busy,
  output reg          refold_queued,
  output reg          refold_done,
  output reg          swap_pending,
  input  wire         swap_done,

  // Codebook reads
  output wire         fold_read,
  output wire [7:0]   fold_read_row,
  input  wire [383:0] fold_row_data,

  // Idle bank writes
  output reg          fold_write,
  output reg  [7:0]   fold_row,
  output reg  [383:0] fold_data
);

  wire request = refold_request | cal_refold_request;
  wire start = ~refold_busy & ~swap_pending & (request | refold_queued);

  reg [8:0] read_count;
  reg       read_issued;
  reg       processing;
  reg [7:0] process_row;

  // Sequence the refold
  always @(posedge clk) begin
    if (reset) begin
      refold_busy <= 1'b0;
      refold_queued <= 1'b0;
      refold_done <= 1'b0;
      swap_pending <= 1'b0;
      read_count <= 9'd0;
      read_issued <= 1'b0;
      processing <= 1'b0;
      process_row <= 8'd0;
    end else begin
      refold_done <= 1'b0;

      // Queue a request that would rewrite a running or pending table
      if (start) begin
        refold_queued <= 1'b0;
      end else if (request) begin
        refold_queued <= 1'b1;
      end

      if (start) begin
        refold_busy <= 1'b1;
        read_count <= 9'd0;
      end else if (fold_write && fold_row == 8'd255) begin
        refold_busy <= 1'b0;
        refold_done <= 1'b1;
      end

      if (fold_write && fold_row == 8'd255) begin
        swap_pending <= 1'b1;
      end else if (swap_done) begin
        swap_pending <= 1'b0;
      end

      if (fold_read) begin
        read_count <= read_count + 9'd1;
        read_issued <= 1'b1;
      end else if (slot == 4'd1) begin
        read_issued <= 1'b0;
      end

      // The row read in slot 0 is valid from slot 2 to slot 1
      if (slot == 4'd1) begin
        processing <= read_issued;
        process_row <= read_count[7:0] - 8'd1;
      end
    end
  end

  assign fold_read = refold_busy & (slot == 4'd15) & ~read_count[8];
  assign fold_read_row = read_count[7:0];

  // Snapshot of the corrections at the start
  wire snapshot_clock;
  reg  [255:0] snapshot;

  bwf_clock_gate snapshot_gate (
    .clk(clk),
    .enable(start),
    .test_enable(test_enable),
    .gclk(snapshot_clock)
  );

  always @(posedge snapshot_clock) begin
    snapshot <= corrections;
  end

  // Multiplier pipeline, one weight a cycle
  wire datapath_clock;

  bwf_clock_gate datapath_gate (
    .clk(clk),
    .enable(refold_busy | reset),
    .test_enable(test_enable),
    .gclk(datapath_clock)
  );

  wire [3:0] weight = slot - 4'd2;
  wire [2:0] subcarrier = {weight[3], weight[1:0]};

  reg               operand_valid;
  reg        [3:0]  operand_weight;
  reg        [7:0]  operand_row;
  reg signed [11:0] weight_i;
  reg signed [11:0] weight_q;
  reg signed [15:0] correction_i;
  reg signed [15:0] correction_q;

  reg               product_valid;
  reg        [3:0]  product_weight;
  reg        [7:0]  product_row;
  reg        [28:0] product_i_sum;
  reg        [28:0] product_i_carry;
  reg        [28:0] product_q_sum;
  reg        [28:0] product_q_carry;

  reg               sum_valid;
  reg        [3:0]  sum_weight;
  reg        [7:0]  sum_row;
  reg signed [14:0] sum_i;
  reg signed [14:0] sum_q;

  // Select the operands
  always @(posedge datapath_clock) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= processing;
    end
    operand_weight <= weight;
    operand_row <= process_row;
    weight_i <= fold_row_data[24 * weight + 12 +: 12];
    weight_q <= fold_row_data[24 * weight +: 12];
    correction_i <= snapshot[32 * subcarrier + 16 +: 16];
    correction_q <= snapshot[32 * subcarrier +: 16];
  end

  // Stage 1: partial products to carry-save, with the rounding constant
  wire [28:0] rows_i_sum;
  wire [28:0] rows_i_carry;
  wire [28:0] rows_q_sum;
  wire [28:0] rows_q_carry;

  bwf_product_pair #(.A_WIDTH(16), .B_WIDTH(12), .NEGATE(1), .CONSTANT(8192)) rows_i (
    .a0    (correction_i),
    .b0    (weight_i),
    .a1    (correction_q),
    .b1    (weight_q),
    .sum   (rows_i_sum),
    .carry (rows_i_carry)
  );

  bwf_product_pair #(.A_WIDTH(16), .B_WIDTH(12), .NEGATE(0), .CONSTANT(8192)) rows_q (
    .a0    (correction_q),
    .b0    (weight_i),
    .a1    (correction_i),
    .b1    (weight_q),
    .sum   (rows_q_sum),
    .carry (rows_q_carry)
  );

  always @(posedge datapath_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
    product_weight <= operand_weight;
    product_row <= operand_row;
    product_i_sum <= rows_i_sum;
    product_i_carry <= rows_i_carry;
    product_q_sum <= rows_q_sum;
    product_q_carry <= rows_q_carry;
  end

  // Stage 2: final add
  wire [28:0] rounded_i = product_i_sum + product_i_carry;
  wire [28:0] rounded_q = product_q_sum + product_q_carry;
  wire [13:0] unused_fraction_i = rounded_i[13:0];
  wire [13:0] unused_fraction_q = rounded_q[13:0];

  always @(posedge datapath_clock) begin
    if (reset) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= product_valid;
    end
    sum_weight <= product_weight;
    sum_row <= product_row;
    sum_i <= rounded_i[28:14];
    sum_q <= rounded_q[28:14];
  end

  // Scale and saturate into the folded row
  wire [11:0] folded_i = (sum_i > 15'sd2047) ? 12'h7ff : (sum_i < -15'sd2048) ? 12'h800 : sum_i[11:0];
  wire [11:0] folded_q = (sum_q > 15'sd2047) ? 12'h7ff : (sum_q < -15'sd2048) ? 12'h800 : sum_q[11:0];

  // Shift each weight in from the top, so that weight n of a row sits in bits 24n + 23 to 24n once weight 15 is in
  // The weights of a row arrive in 16 consecutive cycles, so the register shifts without an enable.
  always @(posedge datapath_clock) begin
    fold_data <= {folded_i, folded_q, fold_data[383:24]};
  end

  // Write the row once its last weight is in
  always @(posedge clk) begin
    if (reset) begin
      fold_write <= 1'b0;
      fold_row <= 8'd0;
    end else begin
      fold_write <= sum_valid & (sum_weight == 4'd15);
      if (sum_valid) begin
        fold_row <= sum_row;
      end
    end
  end

endmodule
