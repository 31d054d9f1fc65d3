// Pilot correlator
module bwf_correlator (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        enable,
  input  wire        start,
  input  wire [13:0] lag,

  // Loopback words
  input  wire [31:0] rx_word,
  input  wire        rx_valid,

  // Pilot reference
  input  wire        sample_load,
  input  wire [15:0] sample,
  output wire        read_request,
  output wire [10:0] read_sample,

  // Progress and results
  output wire        collecting,
  output reg         done,
  output wire        fault,
  output reg  [39:0] early_i,
  output reg  [39:0] early_q,
  output reg  [39:0] center_i,
  output reg  [39:0] center_q,
  output reg  [39:0] late_i,
  output reg  [39:0] late_q
);

  // Correlator time, 0 one cycle before the first word of the early lag arrives
  reg               running;
  reg signed [14:0] time_count;

  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      time_count <= 15'sd0;
      done <= 1'b0;
    end else begin
      done <= running & (time_count == 15'sd8198);
      if (start) begin
        running <= 1'b1;
        time_count <= 15'sd1 - $signed({1'b0, lag});
      end else if (running) begin
        time_count <= time_count + 15'sd1;
        if (time_count == 15'sd8198) begin
          running <= 1'b0;
        end
      end
    end
  end

  // Fetch pilot sample n ahead of its frame; sample 0 is preloaded
  assign read_request = running & (time_count[1:0] == 2'd0) & (time_count >= 15'sd4) & (time_count <= 15'sd8188);
  assign read_sample = time_count[12:2];

  // The window of frame n is taken at times 4n + 5, 4n + 6 and 4n + 7 for lag offsets -1, 0 and +1
  wire multiply = running & (time_count >= 15'sd5) & (time_count <= 15'sd8195) & (time_count[1:0] != 2'd0);

  assign collecting = running & (time_count <= 15'sd8194);

  wire datapath_clock;

  bwf_clock_gate datapath_gate (
    .clk(clk),
    .enable(enable | reset),
    .test_enable(test_enable),
    .gclk(datapath_clock)
  );

  // Sum four consecutive words. A pilot sample is held for a whole frame, so each lag needs one product of a window sum a frame, and one complex multiplier serves all three lags.
  reg [31:0] word1;
  reg [31:0] word2;
  reg [31:0] word3;
  reg [2:0]  word_valid;
  reg signed [17:0] window_i;
  reg signed [17:0] window_q;
  reg               window_valid;

  wire signed [17:0] word0_i = {{2{rx_word[31]}}, rx_word[31:16]};
  wire signed [17:0] word0_q = {{2{rx_word[15]}}, rx_word[15:0]};
  wire signed [17:0] word1_i = {{2{word1[31]}}, word1[31:16]};
  wire signed [17:0] word1_q = {{2{word1[15]}}, word1[15:0]};
  wire signed [17:0] word2_i = {{2{word2[31]}}, word2[31:16]};
  wire signed [17:0] word2_q = {{2{word2[15]}}, word2[15:0]};
  wire signed [17:0] word3_i = {{2{word3[31]}}, word3[31:16]};
  wire signed [17:0] word3_q = {{2{word3[15]}}, word3[15:0]};

  always @(posedge datapath_clock) begin
    if (reset) begin
      word_valid <= 3'd0;
      window_valid <= 1'b0;
    end else begin
      word_valid <= {word_valid[1:0], rx_valid};
      window_valid <= rx_valid & (&word_valid[2:0]);
    end
    word1 <= rx_word;
    word2 <= word1;
    word3 <= word2;
    window_i <= word0_i + word1_i + word2_i + word3_i;
    window_q <= word0_q + word1_q + word2_q + word3_q;
  end

  assign fault = multiply & ~window_valid;

  // Multiply the window by the conjugate pilot sample
  reg signed [7:0]  pilot_i;
  reg signed [7:0]  pilot_q;

  always @(posedge datapath_clock) begin
    if (sample_load) begin
      pilot_i <= sample[15:8];
      pilot_q <= sample[7:0];
    end
  end

  // Stage 1: partial products to carry-save
  wire [26:0] rows_i_sum;
  wire [26:0] rows_i_carry;
  wire [26:0] rows_q_sum;
  wire [26:0] rows_q_carry;

  bwf_product_pair #(.A_WIDTH(18), .B_WIDTH(8), .NEGATE(0), .CONSTANT(0)) rows_i (
    .a0    (window_i),
    .b0    (pilot_i),
    .a1    (window_q),
    .b1    (pilot_q),
    .sum   (rows_i_sum),
    .carry (rows_i_carry)
  );

  bwf_product_pair #(.A_WIDTH(18), .B_WIDTH(8), .NEGATE(1), .CONSTANT(0)) rows_q (
    .a0    (window_q),
    .b0    (pilot_i),
    .a1    (window_i),
    .b1    (pilot_q),
    .sum   (rows_q_sum),
    .carry (rows_q_carry)
  );

  reg [26:0] product_i_sum;
  reg [26:0] product_i_carry;
  reg [26:0] product_q_sum;
  reg [26:0] product_q_carry;
  reg [1:0]  product_offset;
  reg        product_valid;

  // Stage 2: final add
  reg [26:0] term_i;
  reg [26:0] term_q;
  reg [1:0]  term_offset;
  reg        term_valid;

  always @(posedge datapath_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      product_valid <= multiply;
      term_valid <= product_valid;
    end
    product_i_sum <= rows_i_sum;
    product_i_carry <= rows_i_carry;
    product_q_sum <= rows_q_sum;
    product_q_carry <= rows_q_carry;
    product_offset <= time_count[1:0];
    term_i <= product_i_sum + product_i_carry;
    term_q <= product_q_sum + product_q_carry;
    term_offset <= product_offset;
  end

  // Accumulate per lag offset, the low 20 bits first and the high 20 bits with their carry one cycle later
  // Each lag offset takes a term every fourth cycle, so the two halves never overlap on one accumulator.
  reg  [19:0] low_i;
  reg  [19:0] low_q;
  reg  [19:0] high_i;
  reg  [19:0] high_q;

  always @(*) begin
    case (term_offset)
      2'd1: begin
        low_i = early_i[19:0];
        low_q = early_q[19:0];
      end
      2'd2: begin
        low_i = center_i[19:0];
        low_q = center_q[19:0];
      end
      default: begin
        low_i = late_i[19:0];
        low_q = late_q[19:0];
      end
    endcase
  end

  wire [20:0] low_sum_i = {1'b0, low_i} + {1'b0, term_i[19:0]};
  wire [20:0] low_sum_q = {1'b0, low_q} + {1'b0, term_q[19:0]};

  reg  [6:0]  upper_i;
  reg  [6:0]  upper_q;
  reg         carry_i;
  reg         carry_q;
  reg  [1:0]  upper_offset;
  reg         upper_valid;

  always @(posedge datapath_clock) begin
    if (reset) begin
      upper_valid <= 1'b0;
    end else begin
      upper_valid <= term_valid;
    end
    upper_i <= term_i[26:20];
    upper_q <= term_q[26:20];
    carry_i <= low_sum_i[20];
    carry_q <= low_sum_q[20];
    upper_offset <= term_offset;
  end

  always @(*) begin
    case (upper_offset)
      2'd1: begin
        high_i = early_i[39:20];
        high_q = early_q[39:20];
      end
      2'd2: begin
        high_i = center_i[39:20];
        high_q = center_q[39:20];
      end
      default: begin
        high_i = late_i[39:20];
        high_q = late_q[39:20];
      end
    endcase
  end

  wire [19:0] high_sum_i = high_i + {{13{upper_i[6]}}, upper_i} + {19'd0, carry_i};
  wire [19:0] high_sum_q = high_q + {{13{upper_q[6]}}, upper_q} + {19'd0, carry_q};

  always @(posedge datapath_clock) begin
    if (start) begin
      early_i <= 40'd0;
      early_q <= 40'd0;
      center_i <= 40'd0;
      center_q <= 40'd0;
      late_i <= 40'd0;
      late_q <= 40'd0;
    end else begin
      if (term_valid) begin
        case (term_offset)
          2'd1: begin
            early_i[19:0] <= low_sum_i[19:0];
            early_q[19:0] <= low_sum_q[19:0];
          end
          2'd2: begin
            center_i[19:0] <= low_sum_i[19:0];
            center_q[19:0] <= low_sum_q[19:0];
          end
          default: begin
            late_i[19:0] <= low_sum_i[19:0];
            late_q[19:0] <= low_sum_q[19:0];
          end
        endcase
      end
      if (upper_valid) begin
        case (upper_offset)
          2'd1: begin
            early_i[39:20] <= high_sum_i;
            early_q[39:20] <= high_sum_q;
          end
          2'd2: begin
            center_i[39:20] <= high_sum_i;
            center_q[39:20] <= high_sum_q;
          end
          default: begin
            late_i[39:20] <= high_sum_i;
            late_q[39:20] <= high_sum_q;
          end
        endcase
      end
    end
  end

endmodule
