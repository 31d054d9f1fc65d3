// Link calibration
module bwf_cal (
  input  wire         clk,
  input  wire         reset,
  input  wire         rx_reset,
  input  wire         test_enable,

  // Settings
  input  wire         cal_enable,
  input  wire [7:0]   cal_mask,
  input  wire [13:0]  cal_lag,
  input  wire [4:0]   cal_norm,
  input  wire [3:0]   cal_mu,
  input  wire [16:0]  cal_floor,

  // Register writes
  input  wire [31:0]  write_data,
  input  wire         pilot_low_write,
  input  wire         pilot_high_write,
  input  wire [8:0]   pilot_address,
  input  wire         pilot_commit,
  input  wire         pilot_fetch,
  output reg          command_done,
  output reg  [63:0]  pilot_stage,
  input  wire         correction_write,
  input  wire [2:0]   correction_index,
  output wire [255:0] corrections,

  // Stream and lanes
  input  wire         guard,
  input  wire         datapath_busy,
  input  wire         select_frame_start,
  output wire         cal_hold,
  output wire         pilot_on,
  output wire [31:0]  pilot_lane0,
  output wire [31:0]  pilot_lane1,
  output wire         pilot_frame,

  // Loopback
  input  wire [31:0]  rx_word,
  input  wire         rx_valid,
  input  wire         rx_error,

  // Status and events
  output wire         cal_busy,
  output wire [2:0]   cal_next,
  output reg  [7:0]   calibrated,
  output wire [8:0]   cal_result,
  output reg  [31:0]  cal_response,
  output reg          cal_update,
  output reg          cal_abort,
  output reg          cal_floor_event,
  output reg          cal_refold_request
);

  localparam [2:0] IDLE      = 3'd0;
  localparam [2:0] WAIT      = 3'd1;
  localparam [2:0] PILOT     = 3'd2;
  localparam [2:0] CORRELATE = 3'd3;
  localparam [2:0] SOLVE     = 3'd4;

  localparam [1:0] READ_NONE     = 2'd0;
  localparam [1:0] READ_PILOT    = 2'd1;
  localparam [1:0] READ_REFERENCE = 2'd2;
  localparam [1:0] READ_FETCH    = 2'd3;

  reg  [2:0]  state;
  reg         guard_previous;
  reg  [2:0]  subcarrier;
  reg  [2:0]  last_subcarrier;
  reg  [31:0] burst_correction;
  reg         burst_first;
  reg  [1:0]  phase;
  reg  [11:0] sample_index;
  reg         pilot_ready;
  reg  [31:0] pilot_word;
  reg  [1:0]  result_offset;
  reg         result_updated;
  reg  [2:0]  result_subcarrier;

  wire correlator_collecting;
  wire correlator_done;
  wire correlator_fault;
  wire solver_done;
  wire solver_updated;
  wire [1:0]  solver_choice;
  wire [31:0] solver_response;
  wire [31:0] solver_correction;

  // Next subcarrier in the mask after the last one finished
  reg [2:0] next_subcarrier;
  integer j;

  always @(*) begin
    next_subcarrier = last_subcarrier;
    for (j = 7; j >= 1; j = j - 1) begin
      if (cal_mask[(last_subcarrier + j[2:0]) & 3'd7]) begin
        next_subcarrier = last_subcarrier + j[2:0];
      end
    end
  end

  assign cal_next = next_subcarrier;

  // Burst start on a rising guard
  wire launch = (state == IDLE) & guard & ~guard_previous & cal_enable & (cal_mask != 8'd0);
  wire start_pilot = (state == WAIT) & pilot_ready & select_frame_start & ~datapath_busy;
  wire collecting = (state == WAIT) | (state == PILOT) | ((state == CORRELATE) & correlator_collecting);
  wire abort = collecting & (~guard | rx_error | rx_reset | correlator_fault);
  wire last_frame = (sample_index == 12'd2048) & (phase == 2'd3);

  // The hold starts with the launch and ends with an abort, each in the cycle that decides it, so that
  // the stream's ready of a slot that starts at the next edge follows the decision at both ends
  assign cal_hold = ((state != IDLE) & ~abort) | launch;
  assign cal_busy = state != IDLE;
  assign pilot_on = (state == PILOT) | start_pilot;
  assign pilot_frame = phase == 2'd0;
  assign pilot_lane0 = (~subcarrier[2] & (phase == subcarrier[1:0])) ? pilot_word : 32'd0;
  assign pilot_lane1 = (subcarrier[2] & (phase == subcarrier[1:0])) ? pilot_word : 32'd0;

  // Sequence the burst
  always @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
      guard_previous <= 1'b0;
      subcarrier <= 3'd0;
      last_subcarrier <= 3'd7;
      calibrated <= 8'd0;
      result_offset <= 2'd0;
      result_updated <= 1'b0;
      result_subcarrier <= 3'd0;
      cal_response <= 32'd0;
      cal_update <= 1'b0;
      cal_abort <= 1'b0;
      cal_floor_event <= 1'b0;
      cal_refold_request <= 1'b0;
    end else begin
      guard_previous <= guard;
      cal_update <= 1'b0;
      cal_abort <= 1'b0;
      cal_floor_event <= 1'b0;
      cal_refold_request <= cal_update;

      if (abort) begin
        state <= IDLE;
        cal_abort <= 1'b1;
      end else begin
        case (state)
          IDLE: begin
            if (launch) begin
              subcarrier <= next_subcarrier;
              burst_first <= ~calibrated[next_subcarrier];
              state <= WAIT;
            end
          end
          WAIT: begin
            if (start_pilot) begin
              state <= PILOT;
            end
          end
          PILOT: begin
            if (last_frame) begin
              state <= CORRELATE;
            end
          end
          CORRELATE: begin
            if (correlator_done) begin
              state <= SOLVE;
            end
          end
          default: begin
            if (solver_done) begin
              state <= IDLE;
              last_subcarrier <= subcarrier;
              result_subcarrier <= subcarrier;
              result_offset <= solver_choice;
              result_updated <= solver_updated;
              cal_response <= solver_response;
              cal_update <= solver_updated;
              cal_floor_event <= ~solver_updated;
              if (solver_updated) begin
                calibrated[subcarrier] <= 1'b1;
              end
            end
          end
        endcase
      end
    end
  end

  assign cal_result = {result_updated, 2'd0, result_offset, 1'b0, result_subcarrier};

  // Corrections, 1.0 after reset
  wire correction_clock;
  reg  [31:0] correction [0:7];
  wire solver_write = (state == SOLVE) & solver_done & solver_updated;
  integer k;

  bwf_clock_gate correction_gate (
    .clk(clk),
    .enable(correction_write | solver_write | reset),
    .test_enable(test_enable),
    .gclk(correction_clock)
  );

  always @(posedge correction_clock) begin
    if (reset) begin
      for (k = 0; k < 8; k = k + 1) begin
        correction[k] <= 32'h4000_0000;
      end
    end else begin
      for (k = 0; k < 8; k = k + 1) begin
        if (solver_write && subcarrier == k[2:0]) begin
          correction[k] <= solver_correction;
        end else if (correction_write && correction_index == k[2:0]) begin
          correction[k] <= write_data;
        end
      end
    end
  end

  genvar n;
  generate
    for (n = 0; n < 8; n = n + 1) begin : correction_word
      assign corrections[32 * n +: 32] = correction[n];
    end
  endgenerate

  // Snapshot of the burst's correction
  always @(posedge clk) begin
    if (launch) begin
      burst_correction <= correction[next_subcarrier];
    end
  end

  // Frame phase of the output select
  always @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
    end else if (select_frame_start) begin
      phase <= 2'd1;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Pilot memory port: pilot reads, then reference reads, then commands
  reg         memory_enable;
  reg         memory_write;
  reg  [8:0]  memory_address;
  reg  [1:0]  memory_kind;
  reg  [1:0]  memory_lane;
  reg  [1:0]  data_kind;
  reg  [1:0]  data_lane;
  reg         data_high;
  reg  [63:0] read_data;
  reg  [1:0]  read_kind;
  reg  [1:0]  read_lane;
  reg         commit_pending;
  reg         fetch_pending;
  reg         reference_pending;
  reg  [10:0] reference_sample;

  wire [63:0] pilot_read0;
  wire [63:0] pilot_read1;
  wire        reference_request;
  wire [10:0] reference_request_sample;
  wire        sending = (state == WAIT) | ((state == PILOT) & ~sample_index[11]);
  wire [8:0]  following_word = sample_index[10:2] + {8'd0, sample_index[1:0] == 2'd3};
  wire [8:0]  pilot_next_word = (state == PILOT) ? following_word : 9'd0;
  wire        reference_wanted = reference_pending | reference_request;
  wire [10:0] reference_wanted_sample = reference_pending ? reference_sample : reference_request_sample;

  // Fetch the next pilot word in frame phase 2
  // A burst launched in phase 2 fetches in its launch cycle, so that its first word is ready for the next frame.
  wire        pilot_slot = (phase == 2'd2) & ~abort & (sending | launch);

  bwf_sram_256x64 pilot0 (
    .clk(clk), .ce(memory_enable & ~memory_address[8]), .we(memory_write), .addr(memory_address[7:0]),
    .wdata(pilot_stage), .rdata(pilot_read0)
  );
  bwf_sram_256x64 pilot1 (
    .clk(clk), .ce(memory_enable & memory_address[8]), .we(memory_write), .addr(memory_address[7:0]),
    .wdata(pilot_stage), .rdata(pilot_read1)
  );

  always @(posedge clk) begin
    if (reset) begin
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_kind <= READ_NONE;
      data_kind <= READ_NONE;
      read_kind <= READ_NONE;
      commit_pending <= 1'b0;
      fetch_pending <= 1'b0;
      reference_pending <= 1'b0;
      command_done <= 1'b0;
    end else begin
      if (pilot_commit) begin
        commit_pending <= 1'b1;
      end
      if (pilot_fetch) begin
        fetch_pending <= 1'b1;
      end
      if (reference_request) begin
        reference_pending <= 1'b1;
        reference_sample <= reference_request_sample;
      end

      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_kind <= READ_NONE;
      if (pilot_slot) begin
        memory_enable <= 1'b1;
        memory_address <= pilot_next_word;
        memory_kind <= READ_PILOT;
      end else if (reference_wanted) begin
        memory_enable <= 1'b1;
        memory_address <= reference_wanted_sample[10:2];
        memory_lane <= reference_wanted_sample[1:0];
        memory_kind <= READ_REFERENCE;
        reference_pending <= 1'b0;
      end else if (commit_pending || fetch_pending) begin
        memory_enable <= 1'b1;
        memory_write <= commit_pending;
        memory_address <= pilot_address;
        memory_kind <= commit_pending ? READ_NONE : READ_FETCH;
        commit_pending <= 1'b0;
        fetch_pending <= 1'b0;
      end

      data_kind <= memory_enable ? memory_kind : READ_NONE;
      read_kind <= data_kind;
      command_done <= (memory_enable & memory_write) | (read_kind == READ_FETCH);
    end
  end

  // Register the read word in the cycle after the read
  always @(posedge clk) begin
    data_lane <= memory_lane;
    data_high <= memory_address[8];
    read_lane <= data_lane;
    if (data_kind != READ_NONE) begin
      read_data <= data_high ? pilot_read1 : pilot_read0;
    end
  end

  // Pilot staging word
  always @(posedge clk) begin
    if (reset) begin
      pilot_stage <= 64'd0;
    end else if (read_kind == READ_FETCH) begin
      pilot_stage <= read_data;
    end else if (pilot_low_write) begin
      pilot_stage[31:0] <= write_data;
    end else if (pilot_high_write) begin
      pilot_stage[63:32] <= write_data;
    end
  end

  // Pilot sample times correction, one sample a frame
  wire datapath_clock;

  bwf_clock_gate datapath_gate (
    .clk(clk),
    .enable(cal_busy | launch | reset),
    .test_enable(test_enable),
    .gclk(datapath_clock)
  );

  wire [1:0]  select_lane = (read_kind == READ_PILOT) ? sample_index[1:0] : read_lane;
  wire [15:0] read_sample = read_data[16 * select_lane +: 16];

  // Register the pilot sample and the correction ahead of the multiplier
  // Keep these on the free-running clock, because a valid bit frozen by the gate after an abort would mark a stale sample at the next launch.
  reg         operand_valid;
  reg  [7:0]  operand_i;
  reg  [7:0]  operand_q;
  reg  [15:0] operand_correction_i;
  reg  [15:0] operand_correction_q;

  always @(posedge clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= read_kind == READ_PILOT;
    end
    if (read_kind == READ_PILOT) begin
      operand_i <= read_sample[15:8];
      operand_q <= read_sample[7:0];
      operand_correction_i <= burst_correction[31:16];
      operand_correction_q <= burst_correction[15:0];
    end
  end

  // Stage 1: partial products to carry-save, with the rounding constant
  wire [24:0] rows_i_sum;
  wire [24:0] rows_i_carry;
  wire [24:0] rows_q_sum;
  wire [24:0] rows_q_carry;

  bwf_product_pair #(.A_WIDTH(16), .B_WIDTH(8), .NEGATE(1), .CONSTANT(32)) rows_i (
    .a0    (operand_correction_i),
    .b0    (operand_i),
    .a1    (operand_correction_q),
    .b1    (operand_q),
    .sum   (rows_i_sum),
    .carry (rows_i_carry)
  );

  bwf_product_pair #(.A_WIDTH(16), .B_WIDTH(8), .NEGATE(0), .CONSTANT(32)) rows_q (
    .a0    (operand_correction_q),
    .b0    (operand_i),
    .a1    (operand_correction_i),
    .b1    (operand_q),
    .sum   (rows_q_sum),
    .carry (rows_q_carry)
  );

  reg  [24:0] product_i_sum;
  reg  [24:0] product_i_carry;
  reg  [24:0] product_q_sum;
  reg  [24:0] product_q_carry;
  reg         product_valid;

  always @(posedge datapath_clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid;
    end
    product_i_sum <= rows_i_sum;
    product_i_carry <= rows_i_carry;
    product_q_sum <= rows_q_sum;
    product_q_carry <= rows_q_carry;
  end

  // Stage 2: final add, scale and saturate
  wire signed [24:0] rounded_i = product_i_sum + product_i_carry;
  wire signed [24:0] rounded_q = product_q_sum + product_q_carry;
  wire signed [18:0] scaled_i = rounded_i[24:6];
  wire signed [18:0] scaled_q = rounded_q[24:6];
  wire [5:0] unused_fraction_i = rounded_i[5:0];
  wire [5:0] unused_fraction_q = rounded_q[5:0];
  wire [15:0] word_i = (scaled_i > 19'sd32767) ? 16'h7fff : (scaled_i < -19'sd32768) ? 16'h8000 : scaled_i[15:0];
  wire [15:0] word_q = (scaled_q > 19'sd32767) ? 16'h7fff : (scaled_q < -19'sd32768) ? 16'h8000 : scaled_q[15:0];

  always @(posedge datapath_clock) begin
    if (reset) begin
      pilot_ready <= 1'b0;
    end else if (state == IDLE) begin
      pilot_ready <= 1'b0;
    end else if (product_valid) begin
      pilot_ready <= 1'b1;
    end
    if (product_valid) begin
      pilot_word <= {word_i, word_q};
    end
  end

  // Count pilot frames: sample_index is one ahead of the frame on the lanes
  always @(posedge clk) begin
    if (reset) begin
      sample_index <= 12'd0;
    end else if (state != PILOT) begin
      sample_index <= start_pilot ? 12'd1 : 12'd0;
    end else if (phase == 2'd3) begin
      sample_index <= sample_index + 12'd1;
    end
  end

  // Correlator and loop update
  wire [39:0] early_i;
  wire [39:0] early_q;
  wire [39:0] center_i;
  wire [39:0] center_q;
  wire [39:0] late_i;
  wire [39:0] late_q;

  bwf_correlator correlator (
    .clk(clk),
    .reset(reset | abort),
    .test_enable(test_enable),
    .enable(cal_busy),
    .start(start_pilot),
    .lag(cal_lag),
    .rx_word(rx_word),
    .rx_valid(rx_valid),
    .sample_load((read_kind == READ_REFERENCE) | ((read_kind == READ_PILOT) & (state == WAIT))),
    .sample(read_sample),
    .read_request(reference_request),
    .read_sample(reference_request_sample),
    .collecting(correlator_collecting),
    .done(correlator_done),
    .fault(correlator_fault),
    .early_i(early_i),
    .early_q(early_q),
    .center_i(center_i),
    .center_q(center_q),
    .late_i(late_i),
    .late_q(late_q)
  );

  bwf_cal_solver solver (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .start((state == CORRELATE) & correlator_done),
    .early_i(early_i),
    .early_q(early_q),
    .center_i(center_i),
    .center_q(center_q),
    .late_i(late_i),
    .late_q(late_q),
    .norm(cal_norm),
    .mu(cal_mu),
    .floor(cal_floor),
    .correction(burst_correction),
    .first(burst_first),
    .done(solver_done),
    .updated(solver_updated),
    .choice(solver_choice),
    .response(solver_response),
    .new_correction(solver_correction)
  );

endmodule
