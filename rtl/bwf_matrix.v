// Multiplier matrix
module bwf_matrix #(
  parameter COLUMNS = 4
) (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire         stream_enable,
  input  wire         busy,
  input  wire [3:0]   slot,
  input  wire [63:0]  sample_data,
  input  wire [383:0] weights,
  output wire [31:0]  lane0_word,
  output wire [31:0]  lane1_word,
  output wire         lane0_clip,
  output wire         lane1_clip
);

  // Layer constants of the Baugh-Wooley rows of two columns, with the rounding term
  // Both are the exact sums taken modulo 2^30, so the carry-save total is the two's complement layer sum.
  localparam [29:0] CONSTANT_I = 30'h200223FE;
  localparam [29:0] CONSTANT_Q = 30'h20022400;

  // Add three vectors in carry-save
  function [59:0] add3;
    input [29:0] a;
    input [29:0] b;
    input [29:0] c;
    begin
      add3 = {a ^ b ^ c, ((a & b) | (a & c) | (b & c)) << 1};
    end
  endfunction

  // Reduce the four vectors of one product and two more to two
  function [59:0] add6;
    input [27:0] a0;
    input [27:0] a1;
    input [27:0] a2;
    input [27:0] a3;
    input [29:0] b0;
    input [29:0] b1;
    reg   [59:0] level0;
    reg   [59:0] level1;
    reg   [59:0] level2;
    begin
      level0 = add3({2'b00, a0}, {2'b00, a1}, {2'b00, a2});
      level1 = add3({2'b00, a3}, b0, b1);
      level2 = add3(level0[59:30], level0[29:0], level1[59:30]);
      add6 = add3(level2[59:30], level2[29:0], level1[29:0]);
    end
  endfunction

  // Reduce the vectors of both layers and the constant to two
  function [59:0] add9;
    input [27:0] a0;
    input [27:0] a1;
    input [27:0] a2;
    input [27:0] a3;
    input [27:0] b0;
    input [27:0] b1;
    input [27:0] b2;
    input [27:0] b3;
    input [29:0] k;
    reg   [59:0] level0;
    reg   [59:0] level1;
    reg   [59:0] level2;
    reg   [59:0] level3;
    reg   [59:0] level4;
    reg   [59:0] level5;
    begin
      level0 = add3({2'b00, a0}, {2'b00, a1}, {2'b00, a2});
      level1 = add3({2'b00, a3}, {2'b00, b0}, k);
      level2 = add3({2'b00, b1}, {2'b00, b2}, {2'b00, b3});
      level3 = add3(level0[59:30], level0[29:0], level1[59:30]);
      level4 = add3(level1[29:0], level2[59:30], level2[29:0]);
      level5 = add3(level3[59:30], level3[29:0], level4[59:30]);
      add9 = add3(level5[59:30], level5[29:0], level4[29:0]);
    end
  endfunction

  // Add the layers, round and clip to 16 bits
  // The upper four bits are added for both carries from below, so saturation does not wait for the full sum.
  // The low bits of the sum only pass their carry on, which is why their lint warning is off.
  /* verilator lint_off UNUSEDSIGNAL */
  function [15:0] layer_sum;
    input [59:0] vectors;
    reg   [26:0] low;
    reg   [3:0]  high0;
    reg   [3:0]  high1;
    reg   [3:0]  high;
    reg          saturate;
    begin
      low = {1'b0, vectors[55:30]} + {1'b0, vectors[25:0]};
      high0 = vectors[59:56] + vectors[29:26];
      high1 = vectors[59:56] + vectors[29:26] + 4'd1;
      high = low[26] ? high1 : high0;
      saturate = low[26] ? ((high1 != 4'b0000) && (high1 != 4'b1111)) : ((high0 != 4'b0000) && (high0 != 4'b1111));
      if (saturate) begin
        layer_sum = {high[3], {15{~high[3]}}};
      end else begin
        layer_sum = {high[0], low[25:11]};
      end
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Tell whether the layer sum is clipped: the same test as in layer_sum, taken apart so that the
  // flag can be registered beside the word without adding to the word's own path
  /* verilator lint_off UNUSEDSIGNAL */
  function layer_clips;
    input [59:0] vectors;
    reg   [26:0] low;
    reg   [3:0]  high0;
    reg   [3:0]  high1;
    begin
      low = {1'b0, vectors[55:30]} + {1'b0, vectors[25:0]};
      high0 = vectors[59:56] + vectors[29:26];
      high1 = vectors[59:56] + vectors[29:26] + 4'd1;
      layer_clips = low[26] ? ((high1 != 4'b0000) && (high1 != 4'b1111)) : ((high0 != 4'b0000) && (high0 != 4'b1111));
    end
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // Stop the datapath clock once the stream is off and drained
  wire matrix_clk;

  bwf_clock_gate gate (
    .clk         (clk),
    .enable      (stream_enable | busy),
    .test_enable (test_enable),
    .gclk        (matrix_clk)
  );

  // Decode the schedule one cycle ahead
  // The four-column schedule repeats every frame, so it leaves the upper slot bits unused.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [3:0] next_slot = reset ? 4'd0 : slot + 4'd1;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar c;

  generate
    if (COLUMNS == 3) begin : three

      // Keep copies of the loads and selects, one per column, operand half or lane, to limit their fanout
      (* keep *) reg       load_pair0_q;
      (* keep *) reg       load_pair1_q;
      (* keep *) reg       load_single0_q;
      (* keep *) reg       load_single1_q;
      (* keep *) reg       single_layer0_q;
      (* keep *) reg       single_layer1_q;
      (* keep *) reg [7:0]  pair0_select_a_q;
      (* keep *) reg [7:0]  pair0_select_b_q;
      (* keep *) reg [7:0]  pair1_select_a_q;
      (* keep *) reg [7:0]  pair1_select_b_q;
      (* keep *) reg        pair0_tail_a_q;
      (* keep *) reg        pair0_tail_b_q;
      (* keep *) reg        pair1_tail_a_q;
      (* keep *) reg        pair1_tail_b_q;
      (* keep *) reg [15:0] single_select_a_q;
      (* keep *) reg [15:0] single_select_b_q;
      (* keep *) reg        single_tail_a_q;
      (* keep *) reg        single_tail_b_q;
      reg [15:0] single_select;
      reg [7:0]  pair_write_q;
      reg [7:0]  single_write_q;
      (* keep *) reg [3:0] lane0_select_q;
      (* keep *) reg [3:0] lane1_select_q;
      reg [7:0]  pair_select;
      reg [3:0]  word_select;

      // Pair columns take subcarriers 0 4 1 5 2 | 0 4 1 5 2 7 | 0 4 1 2 7 from slot 2 on
      always @* begin
        case (next_slot)
          4'd2, 4'd7, 4'd13:  pair_select = 8'b00000001;
          4'd4, 4'd9, 4'd15:  pair_select = 8'b00000010;
          4'd6, 4'd11, 4'd0:  pair_select = 8'b00000100;
          4'd3, 4'd8, 4'd14:  pair_select = 8'b00010000;
          4'd5, 4'd10:        pair_select = 8'b00100000;
          4'd1:               pair_select = 8'b10000000;
          default:            pair_select = 8'd0;
        endcase

        // Select the weight of the single column, one layer per cycle, 6 3 7 | 6 3 | 5 6 3 from slot 2 on
        case (next_slot)
          4'd4, 4'd10, 4'd0:  single_select = 16'h0008;
          4'd5, 4'd11, 4'd1:  single_select = 16'h0080;
          4'd12:              single_select = 16'h0200;
          4'd13:              single_select = 16'h2000;
          4'd2, 4'd8, 4'd14:  single_select = 16'h0400;
          4'd3, 4'd9, 4'd15:  single_select = 16'h4000;
          4'd6:               single_select = 16'h0800;
          default:            single_select = 16'h0000;
        endcase

        case (next_slot)
          4'd7, 4'd12, 4'd1:  word_select = 4'b0001;
          4'd8, 4'd13, 4'd2:  word_select = 4'b0010;
          4'd9, 4'd14, 4'd3:  word_select = 4'b0100;
          4'd10, 4'd15, 4'd4: word_select = 4'b1000;
          default:            word_select = 4'd0;
        endcase
      end

      always @(posedge clk) begin
        load_pair0_q <= (next_slot == 4'd1) || (next_slot == 4'd6) || (next_slot == 4'd12);
        load_pair1_q <= (next_slot == 4'd1) || (next_slot == 4'd6) || (next_slot == 4'd12);
        load_single0_q <= (next_slot == 4'd1) || (next_slot == 4'd7) || (next_slot == 4'd11);
        load_single1_q <= (next_slot == 4'd1) || (next_slot == 4'd7) || (next_slot == 4'd11);
        single_layer0_q <= next_slot[0];
        single_layer1_q <= next_slot[0];
        pair0_select_a_q <= pair_select;
        pair0_select_b_q <= pair_select;
        pair1_select_a_q <= pair_select;
        pair1_select_b_q <= pair_select;
        pair0_tail_a_q <= (next_slot == 4'd12);
        pair0_tail_b_q <= (next_slot == 4'd12);
        pair1_tail_a_q <= (next_slot == 4'd12);
        pair1_tail_b_q <= (next_slot == 4'd12);
        single_select_a_q <= single_select;
        single_select_b_q <= single_select;
        single_tail_a_q <= (next_slot == 4'd7);
        single_tail_b_q <= (next_slot == 4'd7);

        // Write pair sums into the result of their subcarrier
        case (next_slot)
          4'd4, 4'd9, 4'd15:  pair_write_q <= 8'b00000001;
          4'd6, 4'd11, 4'd1:  pair_write_q <= 8'b00000010;
          4'd8, 4'd13, 4'd2:  pair_write_q <= 8'b00000100;
          4'd5, 4'd10, 4'd0:  pair_write_q <= 8'b00010000;
          4'd7, 4'd12:        pair_write_q <= 8'b00100000;
          4'd14, 4'd3:        pair_write_q <= 8'b10000000;
          default:            pair_write_q <= 8'd0;
        endcase

        // Write single column sums likewise
        case (next_slot)
          4'd7, 4'd13, 4'd3:  single_write_q <= 8'b00001000;
          4'd15:              single_write_q <= 8'b00100000;
          4'd5, 4'd11, 4'd1:  single_write_q <= 8'b01000000;
          4'd9:               single_write_q <= 8'b10000000;
          default:            single_write_q <= 8'd0;
        endcase

        // Read the word that the output select takes next
        lane0_select_q <= word_select;
        lane1_select_q <= word_select;
      end

      // Load operands per column
      reg [31:0] operand0_q;
      reg [31:0] operand1_q;
      reg [63:0] operand2_q;

      always @(posedge matrix_clk) begin
        if (load_pair0_q) begin
          operand0_q <= sample_data[31:0];
        end
        if (load_pair1_q) begin
          operand1_q <= sample_data[63:32];
        end
        if (load_single0_q) begin
          operand2_q[31:0] <= sample_data[31:0];
        end
        if (load_single1_q) begin
          operand2_q[63:32] <= sample_data[63:32];
        end
      end

      // Keep the weights that a sample finishing after a copy still needs
      reg [23:0] tail11_q;
      reg [23:0] tail15_q;

      always @(posedge matrix_clk) begin
        tail11_q <= weights[24 * 11 +: 24];
        tail15_q <= weights[24 * 15 +: 24];
      end

      // Pick the weights of this cycle, once per operand half
      reg [23:0] weight_a [0:2];
      reg [23:0] weight_b [0:2];

      always @* begin : pick_weights
        integer m;
        weight_a[0] = tail11_q & {24{pair0_tail_a_q}};
        weight_b[0] = tail11_q & {24{pair0_tail_b_q}};
        weight_a[1] = tail15_q & {24{pair1_tail_a_q}};
        weight_b[1] = tail15_q & {24{pair1_tail_b_q}};
        weight_a[2] = tail15_q & {24{single_tail_a_q}};
        weight_b[2] = tail15_q & {24{single_tail_b_q}};
        for (m = 0; m < 8; m = m + 1) begin
          weight_a[0] = weight_a[0] | (weights[24 * (8 * (m / 4) + m % 4) +: 24] & {24{pair0_select_a_q[m]}});
          weight_b[0] = weight_b[0] | (weights[24 * (8 * (m / 4) + m % 4) +: 24] & {24{pair0_select_b_q[m]}});
          weight_a[1] = weight_a[1] | (weights[24 * (8 * (m / 4) + 4 + m % 4) +: 24] & {24{pair1_select_a_q[m]}});
          weight_b[1] = weight_b[1] | (weights[24 * (8 * (m / 4) + 4 + m % 4) +: 24] & {24{pair1_select_b_q[m]}});
        end
        for (m = 0; m < 16; m = m + 1) begin
          weight_a[2] = weight_a[2] | (weights[24 * m +: 24] & {24{single_select_a_q[m]}});
          weight_b[2] = weight_b[2] | (weights[24 * m +: 24] & {24{single_select_b_q[m]}});
        end
      end

      wire [31:0] operand2 = {single_layer1_q ? operand2_q[63:48] : operand2_q[31:16],
                              single_layer0_q ? operand2_q[47:32] : operand2_q[15:0]};

      // Multiply
      wire [27:0] ii_sum [0:2];
      wire [27:0] ii_carry [0:2];
      wire [27:0] qq_sum [0:2];
      wire [27:0] qq_carry [0:2];
      wire [27:0] iq_sum [0:2];
      wire [27:0] iq_carry [0:2];
      wire [27:0] qi_sum [0:2];
      wire [27:0] qi_carry [0:2];
      wire [31:0] operand [0:2];

      assign operand[0] = operand0_q;
      assign operand[1] = operand1_q;
      assign operand[2] = operand2;

      for (c = 0; c < 3; c = c + 1) begin : columns
        bwf_column column (
          .clk      (matrix_clk),
          .operand  (operand[c]),
          .weight_a (weight_a[c]),
          .weight_b (weight_b[c]),
          .ii_sum   (ii_sum[c]),
          .ii_carry (ii_carry[c]),
          .qq_sum   (qq_sum[c]),
          .qq_carry (qq_carry[c]),
          .iq_sum   (iq_sum[c]),
          .iq_carry (iq_carry[c]),
          .qi_sum   (qi_sum[c]),
          .qi_carry (qi_carry[c])
        );
      end

      // Reduce both layers of the pair, and hold layer 0 of the single column for its layer 1
      reg [59:0] pair_i_q;
      reg [59:0] pair_q_q;
      reg [59:0] held_i_q;
      reg [59:0] held_q_q;
      reg [59:0] single_i_q;
      reg [59:0] single_q_q;

      always @(posedge matrix_clk) begin
        pair_i_q <= add9(ii_sum[0], ii_carry[0], qq_sum[0], qq_carry[0], ii_sum[1], ii_carry[1], qq_sum[1], qq_carry[1], CONSTANT_I);
        pair_q_q <= add9(iq_sum[0], iq_carry[0], qi_sum[0], qi_carry[0], iq_sum[1], iq_carry[1], qi_sum[1], qi_carry[1], CONSTANT_Q);
        held_i_q <= add6(ii_sum[2], ii_carry[2], qq_sum[2], qq_carry[2], CONSTANT_I, 30'd0);
        held_q_q <= add6(iq_sum[2], iq_carry[2], qi_sum[2], qi_carry[2], CONSTANT_Q, 30'd0);
        single_i_q <= add6(ii_sum[2], ii_carry[2], qq_sum[2], qq_carry[2], held_i_q[59:30], held_i_q[29:0]);
        single_q_q <= add6(iq_sum[2], iq_carry[2], qi_sum[2], qi_carry[2], held_q_q[59:30], held_q_q[29:0]);
      end

      // Add, round and clip
      wire [31:0] pair_word = {layer_sum(pair_i_q), layer_sum(pair_q_q)};
      wire [31:0] single_word = {layer_sum(single_i_q), layer_sum(single_q_q)};

      wire pair_clip = layer_clips(pair_i_q) | layer_clips(pair_q_q);
      wire single_clip = layer_clips(single_i_q) | layer_clips(single_q_q);

      // Keep each subcarrier until its word is selected, with its clip flag
      reg [31:0] result_q [0:7];
      reg [7:0]  result_clip_q;

      for (c = 0; c < 8; c = c + 1) begin : results
        always @(posedge matrix_clk) begin
          if (pair_write_q[c]) begin
            result_q[c] <= pair_word;
            result_clip_q[c] <= pair_clip;
          end else if (single_write_q[c]) begin
            result_q[c] <= single_word;
            result_clip_q[c] <= single_clip;
          end
        end
      end

      reg [31:0] lane0;
      reg [31:0] lane1;

      always @* begin : pick_word
        integer m;
        lane0 = 32'd0;
        lane1 = 32'd0;
        for (m = 0; m < 4; m = m + 1) begin
          lane0 = lane0 | (result_q[m] & {32{lane0_select_q[m]}});
          lane1 = lane1 | (result_q[4 + m] & {32{lane1_select_q[m]}});
        end
      end

      assign lane0_word = lane0;
      assign lane1_word = lane1;
      assign lane0_clip = |(result_clip_q[3:0] & lane0_select_q);
      assign lane1_clip = |(result_clip_q[7:4] & lane1_select_q);

    end else begin : four

      reg [31:0] operand_q [0:3];
      wire [27:0] ii_sum [0:3];
      wire [27:0] ii_carry [0:3];
      wire [27:0] qq_sum [0:3];
      wire [27:0] qq_carry [0:3];
      wire [27:0] iq_sum [0:3];
      wire [27:0] iq_carry [0:3];
      wire [27:0] qi_sum [0:3];
      wire [27:0] qi_carry [0:3];

      for (c = 0; c < 4; c = c + 1) begin : columns
        // Keep a load register per column and a phase register per operand half to limit their fanout
        (* keep *) reg load_q;
        (* keep *) reg [3:0] phase_a_q;
        (* keep *) reg [3:0] phase_b_q;

        always @(posedge clk) begin
          load_q <= (next_slot[1:0] == 2'd1);
          phase_a_q <= 4'd1 << (next_slot[1:0] - 2'd2);
          phase_b_q <= 4'd1 << (next_slot[1:0] - 2'd2);
        end

        // Load the operands after acceptance
        always @(posedge matrix_clk) begin
          if (load_q) begin
            operand_q[c] <= sample_data[32 * (c % 2) +: 32];
          end
        end

        // Step through the four phases
        reg [23:0] weight_a;
        reg [23:0] weight_b;

        always @* begin : pick_weight
          integer m;
          weight_a = 24'd0;
          weight_b = 24'd0;
          for (m = 0; m < 4; m = m + 1) begin
            weight_a = weight_a | (weights[24 * (4 * c + m) +: 24] & {24{phase_a_q[m]}});
            weight_b = weight_b | (weights[24 * (4 * c + m) +: 24] & {24{phase_b_q[m]}});
          end
        end

        bwf_column column (
          .clk      (matrix_clk),
          .operand  (operand_q[c]),
          .weight_a (weight_a),
          .weight_b (weight_b),
          .ii_sum   (ii_sum[c]),
          .ii_carry (ii_carry[c]),
          .qq_sum   (qq_sum[c]),
          .qq_carry (qq_carry[c]),
          .iq_sum   (iq_sum[c]),
          .iq_carry (iq_carry[c]),
          .qi_sum   (qi_sum[c]),
          .qi_carry (qi_carry[c])
        );
      end

      // Reduce both layers of each group to two vectors
      reg [59:0] lane0_i_q;
      reg [59:0] lane0_q_q;
      reg [59:0] lane1_i_q;
      reg [59:0] lane1_q_q;

      always @(posedge matrix_clk) begin
        lane0_i_q <= add9(ii_sum[0], ii_carry[0], qq_sum[0], qq_carry[0], ii_sum[1], ii_carry[1], qq_sum[1], qq_carry[1], CONSTANT_I);
        lane0_q_q <= add9(iq_sum[0], iq_carry[0], qi_sum[0], qi_carry[0], iq_sum[1], iq_carry[1], qi_sum[1], qi_carry[1], CONSTANT_Q);
        lane1_i_q <= add9(ii_sum[2], ii_carry[2], qq_sum[2], qq_carry[2], ii_sum[3], ii_carry[3], qq_sum[3], qq_carry[3], CONSTANT_I);
        lane1_q_q <= add9(iq_sum[2], iq_carry[2], qi_sum[2], qi_carry[2], iq_sum[3], iq_carry[3], qi_sum[3], qi_carry[3], CONSTANT_Q);
      end

      // Add, round and clip
      reg [31:0] lane0_q;
      reg [31:0] lane1_q;

      always @(posedge matrix_clk) begin
        lane0_q <= {layer_sum(lane0_i_q), layer_sum(lane0_q_q)};
        lane1_q <= {layer_sum(lane1_i_q), layer_sum(lane1_q_q)};
      end

      // Flag each word whose I or Q part was clipped, in a register of its own beside the word
      reg lane0_clip_q;
      reg lane1_clip_q;

      always @(posedge matrix_clk) begin
        lane0_clip_q <= layer_clips(lane0_i_q) | layer_clips(lane0_q_q);
        lane1_clip_q <= layer_clips(lane1_i_q) | layer_clips(lane1_q_q);
      end

      assign lane0_word = lane0_q;
      assign lane1_word = lane1_q;
      assign lane0_clip = lane0_clip_q;
      assign lane1_clip = lane1_clip_q;

    end
  endgenerate

endmodule
