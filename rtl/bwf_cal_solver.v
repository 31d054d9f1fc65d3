// Calibration loop update
module bwf_cal_solver (
  input  wire        clk,
  input  wire        reset,
  input  wire        test_enable,
  input  wire        start,

  // Correlations for lag offsets -1, 0 and +1
  input  wire [39:0] early_i,
  input  wire [39:0] early_q,
  input  wire [39:0] center_i,
  input  wire [39:0] center_q,
  input  wire [39:0] late_i,
  input  wire [39:0] late_q,

  // Settings and the correction in use
  input  wire [4:0]  norm,
  input  wire [3:0]  mu,
  input  wire [16:0] floor,
  input  wire [31:0] correction,
  input  wire        first,

  // Results
  output reg         done,
  output reg         updated,
  output reg  [1:0]  choice,
  output wire [31:0] response,
  output wire [31:0] new_correction
);

  localparam [4:0] IDLE       = 5'd0;
  localparam [4:0] ABSOLUTE   = 5'd1;
  localparam [4:0] ADD_LOW    = 5'd2;
  localparam [4:0] ADD_HIGH   = 5'd3;
  localparam [4:0] COMPARE    = 5'd4;
  localparam [4:0] LOAD       = 5'd5;
  localparam [4:0] SHIFT      = 5'd6;
  localparam [4:0] SATURATE   = 5'd7;
  localparam [4:0] SIZE       = 5'd8;
  localparam [4:0] FLOOR      = 5'd9;
  localparam [4:0] MULTIPLY   = 5'd10;
  localparam [4:0] SUM_LOW    = 5'd11;
  localparam [4:0] SUM_HIGH   = 5'd12;
  localparam [4:0] DIVIDE_SET = 5'd13;
  localparam [4:0] DIVIDE_LOW = 5'd14;
  localparam [4:0] DIVIDE     = 5'd15;
  localparam [4:0] QUOTIENT   = 5'd16;
  localparam [4:0] ERROR      = 5'd17;
  localparam [4:0] UPDATE     = 5'd18;

  reg [4:0]  state;
  reg [1:0]  candidate;
  reg [2:0]  step;
  reg [4:0]  count;

  reg signed [39:0] work_i;
  reg signed [39:0] work_q;
  reg        [40:0] magnitude;
  reg               magnitude_carry;
  reg               low_greater;
  reg        [40:0] best;
  reg signed [15:0] response_i;
  reg signed [15:0] response_q;
  reg        [17:0] response_size;
  reg signed [15:0] multiplicand;
  reg signed [16:0] product_high;
  reg        [15:0] product_low;
  reg signed [33:0] sum;
  reg               sum_carry;
  reg        [31:0] divisor;
  reg        [31:0] remainder;
  reg        [15:0] difference_low;
  reg               borrow;
  reg               checking;
  reg        [1:0]  tail;
  reg        [15:0] quotient;
  reg               overflow;
  reg               negative;
  reg signed [15:0] estimate;
  reg signed [16:0] scaled;
  reg signed [15:0] next_i;
  reg signed [15:0] next_q;

  wire busy = state != IDLE;
  wire solver_clock;

  bwf_clock_gate solver_gate (
    .clk(clk),
    .enable(busy | start | reset),
    .test_enable(test_enable),
    .gclk(solver_clock)
  );

  // Candidates in tie order: lag offset 0, then -1, then +1
  reg [39:0] candidate_i;
  reg [39:0] candidate_q;
  reg [1:0]  candidate_code;

  always @(*) begin
    case (candidate)
      2'd0: begin
        candidate_i = center_i;
        candidate_q = center_q;
        candidate_code = 2'd1;
      end
      2'd1: begin
        candidate_i = early_i;
        candidate_q = early_q;
        candidate_code = 2'd0;
      end
      default: begin
        candidate_i = late_i;
        candidate_q = late_q;
        candidate_code = 2'd2;
      end
    endcase
  end

  // Products in order: ei*ei, eq*eq, ci*ei, cq*eq, cq*ei, ci*eq
  wire signed [15:0] correction_i = correction[31:16];
  wire signed [15:0] correction_q = correction[15:0];
  wire        [2:0]  next_step = step + 3'd1;
  reg  signed [15:0] factor_a;
  reg  signed [15:0] factor_b;

  always @(*) begin
    case (next_step)
      3'd0: begin
        factor_a = response_i;
        factor_b = response_i;
      end
      3'd1: begin
        factor_a = response_q;
        factor_b = response_q;
      end
      3'd2: begin
        factor_a = correction_i;
        factor_b = response_i;
      end
      3'd3: begin
        factor_a = correction_q;
        factor_b = response_q;
      end
      3'd4: begin
        factor_a = correction_q;
        factor_b = response_i;
      end
      default: begin
        factor_a = correction_i;
        factor_b = response_q;
      end
    endcase
  end

  // Magnitude sum and comparison, 21 low bits and 20 high bits in separate cycles
  wire [21:0] magnitude_low = {1'b0, work_i[20:0]} + {1'b0, work_q[20:0]};
  wire [19:0] magnitude_high = {1'b0, work_i[39:21]} + {1'b0, work_q[39:21]} + {19'd0, magnitude_carry};
  wire        high_greater = magnitude[40:21] > best[40:21];
  wire        high_equal = magnitude[40:21] == best[40:21];

  // Shift-and-add multiplier step, the last partial product negated
  wire        last_partial = count == 5'd15;
  wire [17:0] multiplicand_wide = {{2{multiplicand[15]}}, multiplicand};
  wire [17:0] addend = ~product_low[0] ? 18'd0 : last_partial ? ~multiplicand_wide : multiplicand_wide;
  wire [17:0] partial = {product_high[16], product_high} + addend + {17'd0, product_low[0] & last_partial};
  wire signed [31:0] product = {product_high[15:0], product_low};
  wire signed [33:0] product_wide = {{2{product[31]}}, product};

  // Sums of products, 17 low bits and 17 high bits in separate cycles
  wire        subtract = step == 3'd5;
  wire        restart = step[0] == 1'b0;
  wire [33:0] summand = subtract ? ~product_wide : product_wide;
  wire [33:0] accumulated = restart ? 34'd0 : sum;
  wire [17:0] sum_low = {1'b0, accumulated[16:0]} + {1'b0, summand[16:0]} + {17'd0, subtract};
  wire [16:0] sum_high = accumulated[33:17] + summand[33:17] + {16'd0, sum_carry};

  // Divide magnitudes, one quotient bit in two cycles
  // The first pass compares the unshifted dividend with the divisor and sets the overflow flag only.
  wire [31:0] dividend = sum[33] ? -sum[31:0] : sum[31:0];
  wire [32:0] shifted = checking ? {1'b0, remainder} : {remainder, tail[1]};
  wire [16:0] subtract_low = {1'b0, shifted[15:0]} - {1'b0, divisor[15:0]};
  wire [17:0] subtract_high = {1'b0, shifted[32:16]} - {2'b00, divisor[31:16]} - {17'd0, borrow};
  wire        fits = ~subtract_high[17];
  wire        unused_subtract_bit = subtract_high[16];

  // Loop step from the estimate
  wire signed [15:0] current = (step == 3'd3) ? correction_i : correction_q;
  wire signed [16:0] error = {estimate[15], estimate} - {current[15], current};
  wire signed [17:0] stepped = {current[15], current[15], current} + {scaled[16], scaled};
  wire signed [15:0] limited = (stepped > 18'sd32767) ? 16'sh7fff : (stepped < -18'sd32768) ? 16'sh8000 : stepped[15:0];
  wire signed [15:0] loop_value = first ? estimate : limited;

  // Response magnitude for the floor test
  wire [16:0] response_i_size = response_i[15] ? -{response_i[15], response_i} : {1'b0, response_i};
  wire [16:0] response_q_size = response_q[15] ? -{response_q[15], response_q} : {1'b0, response_q};

  // Saturation of the normalized correlation
  wire high_i_clear = (work_i[39:15] == {25{work_i[39]}});
  wire high_q_clear = (work_q[39:15] == {25{work_q[39]}});
  wire [15:0] saturated_i = high_i_clear ? work_i[15:0] : {work_i[39], {15{~work_i[39]}}};
  wire [15:0] saturated_q = high_q_clear ? work_q[15:0] : {work_q[39], {15{~work_q[39]}}};

  // Sequence the update
  always @(posedge solver_clock) begin
    if (reset) begin
      state <= IDLE;
      done <= 1'b0;
      updated <= 1'b0;
      choice <= 2'd1;
      response_i <= 16'sd0;
      response_q <= 16'sd0;
      next_i <= 16'sd0;
      next_q <= 16'sd0;
    end else begin
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            candidate <= 2'd0;
            updated <= 1'b0;
            state <= ABSOLUTE;
          end
        end

        // Pick the lag offset with the largest |I| + |Q|
        ABSOLUTE: begin
          work_i <= candidate_i[39] ? -candidate_i : candidate_i;
          work_q <= candidate_q[39] ? -candidate_q : candidate_q;
          state <= ADD_LOW;
        end
        ADD_LOW: begin
          magnitude[20:0] <= magnitude_low[20:0];
          magnitude_carry <= magnitude_low[21];
          state <= ADD_HIGH;
        end
        ADD_HIGH: begin
          magnitude[40:21] <= magnitude_high;
          low_greater <= magnitude[20:0] > best[20:0];
          state <= COMPARE;
        end
        COMPARE: begin
          if (candidate == 2'd0 || high_greater || (high_equal && low_greater)) begin
            best <= magnitude;
            choice <= candidate_code;
          end
          if (candidate == 2'd2) begin
            state <= LOAD;
          end else begin
            candidate <= candidate + 2'd1;
            state <= ABSOLUTE;
          end
        end

        // Normalize and saturate the chosen correlation
        LOAD: begin
          case (choice)
            2'd0: begin
              work_i <= early_i;
              work_q <= early_q;
            end
            2'd1: begin
              work_i <= center_i;
              work_q <= center_q;
            end
            default: begin
              work_i <= late_i;
              work_q <= late_q;
            end
          endcase
          count <= norm;
          state <= SHIFT;
        end
        SHIFT: begin
          if (count == 5'd0) begin
            state <= SATURATE;
          end else begin
            work_i <= work_i >>> 1;
            work_q <= work_q >>> 1;
            count <= count - 5'd1;
          end
        end
        SATURATE: begin
          response_i <= saturated_i;
          response_q <= saturated_q;
          state <= SIZE;
        end
        SIZE: begin
          response_size <= {1'b0, response_i_size} + {1'b0, response_q_size};
          state <= FLOOR;
        end
        FLOOR: begin
          if (response_size < {1'b0, floor} || (response_i == 16'sd0 && response_q == 16'sd0)) begin
            done <= 1'b1;
            state <= IDLE;
          end else begin
            step <= 3'd0;
            state <= MULTIPLY;
            count <= 5'd0;
            product_high <= 17'sd0;
            product_low <= response_i;
            multiplicand <= response_i;
          end
        end

        // Form the sums of products
        MULTIPLY: begin
          product_high <= partial[17:1];
          product_low <= {partial[0], product_low[15:1]};
          if (count == 5'd15) begin
            state <= SUM_LOW;
          end else begin
            count <= count + 5'd1;
          end
        end
        SUM_LOW: begin
          sum[16:0] <= sum_low[16:0];
          sum_carry <= sum_low[17];
          state <= SUM_HIGH;
        end
        SUM_HIGH: begin
          sum[33:17] <= sum_high;
          if (step == 3'd1) begin
            divisor <= {sum_high[14:0], sum[16:0]};
          end
          if (step[0] == 1'b1 && step != 3'd1) begin
            state <= DIVIDE_SET;
          end else begin
            step <= next_step;
            state <= MULTIPLY;
            count <= 5'd0;
            product_high <= 17'sd0;
            product_low <= factor_b;
            multiplicand <= factor_a;
          end
        end

        // Divide the sum by ei^2 + eq^2
        DIVIDE_SET: begin
          remainder <= {2'd0, dividend[31:2]};
          tail <= dividend[1:0];
          negative <= sum[33];
          checking <= 1'b1;
          count <= 5'd0;
          state <= DIVIDE_LOW;
        end
        DIVIDE_LOW: begin
          difference_low <= subtract_low[15:0];
          borrow <= subtract_low[16];
          state <= DIVIDE;
        end
        DIVIDE: begin
          state <= DIVIDE_LOW;
          if (checking) begin
            overflow <= fits;
            checking <= 1'b0;
          end else begin
            if (fits) begin
              remainder <= {subtract_high[15:0], difference_low};
              quotient <= {quotient[14:0], 1'b1};
            end else begin
              remainder <= shifted[31:0];
              quotient <= {quotient[14:0], 1'b0};
            end
            tail <= {tail[0], 1'b0};
            if (count == 5'd15) begin
              state <= QUOTIENT;
            end else begin
              count <= count + 5'd1;
            end
          end
        end
        QUOTIENT: begin
          if (!negative) begin
            estimate <= (overflow || quotient[15]) ? 16'sh7fff : quotient;
          end else begin
            estimate <= (overflow || quotient > 16'h8000) ? 16'sh8000 : -quotient;
          end
          state <= ERROR;
        end
        ERROR: begin
          scaled <= error >>> mu;
          state <= UPDATE;
        end
        default: begin
          if (step == 3'd3) begin
            next_i <= loop_value;
            step <= next_step;
            state <= MULTIPLY;
            count <= 5'd0;
            product_high <= 17'sd0;
            product_low <= factor_b;
            multiplicand <= factor_a;
          end else begin
            next_q <= loop_value;
            updated <= 1'b1;
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign response = {response_i, response_q};
  assign new_correction = {next_i, next_q};

endmodule
