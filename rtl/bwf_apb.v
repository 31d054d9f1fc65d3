// APB slave and register file
module bwf_apb #(
  parameter COLUMNS = 4
) (
  // APB domain
  input  wire         apb_clk,
  input  wire         apb_reset,
  input  wire         apb_core_reset,
  input  wire         apb_psel,
  input  wire         apb_penable,
  input  wire         apb_pwrite,
  input  wire [15:0]  apb_paddr,
  input  wire [31:0]  apb_pwdata,
  output reg  [31:0]  apb_prdata,
  output reg          apb_pready,
  output reg          apb_pslverr,
  output reg          apb_irq,

  // Core domain
  input  wire         core_clk,
  input  wire         core_reset,
  input  wire         core_apb_reset,
  input  wire         test_enable,

  // Configuration
  output wire         stream_enable,
  output wire         cal_enable,
  output wire [7:0]   cal_mask,
  output wire [13:0]  cal_lag,
  output wire [4:0]   cal_norm,
  output wire [3:0]   cal_mu,
  output wire [16:0]  cal_floor,
  output wire [7:0]   codebook_row,
  output wire [8:0]   pilot_address,

  // Register writes to other units
  output wire [31:0]  write_data,
  output reg          stage_write,
  output wire [3:0]   stage_index,
  output reg          pilot_low_write,
  output reg          pilot_high_write,
  output reg          correction_write,
  output wire [2:0]   correction_index,

  // Commands
  output reg          refold_request,
  output reg          row_commit,
  output reg          row_fetch,
  output reg          pilot_commit,
  output reg          pilot_fetch,
  input  wire         command_done,

  // Read sources
  input  wire [23:0]  stage_read_data,
  input  wire [63:0]  pilot_stage,
  input  wire [255:0] corrections,
  input  wire [8:0]   cal_result,
  input  wire [31:0]  cal_response,
  input  wire         live_bank,
  input  wire         live_valid,
  input  wire         refold_busy,
  input  wire         swap_pending,
  input  wire         refold_queued,
  input  wire         cal_busy,
  input  wire         rx_running,
  input  wire [2:0]   cal_next,
  input  wire [7:0]   calibrated,

  // Events
  input  wire         refold_done,
  input  wire         swap_done,
  input  wire         cal_update,
  input  wire         cal_abort,
  input  wire         cal_floor_event,
  input  wire         underflow,
  input  wire         rx_error,
  input  wire [1:0]   saturations
);

  localparam [2:0] APB_SETTLE   = 3'd0;
  localparam [2:0] APB_SETTLED  = 3'd1;
  localparam [2:0] APB_WAIT_LOW = 3'd2;
  localparam [2:0] APB_IDLE     = 3'd3;
  localparam [2:0] APB_WAIT_ACK = 3'd4;
  localparam [2:0] APB_COMPLETE = 3'd5;

  localparam [2:0] CORE_IDLE    = 3'd0;
  localparam [2:0] CORE_EXECUTE = 3'd1;
  localparam [2:0] CORE_COMMAND = 3'd2;
  localparam [2:0] CORE_ACK     = 3'd3;

  // Handshake signals between the domains
  reg         request;
  reg         request_write;
  reg  [15:2] request_address;
  reg  [31:0] request_data;
  reg         acknowledge;
  reg  [31:0] read_data;
  reg         access_error;
  reg         irq_level;

  wire acknowledge_seen;
  wire irq_seen;
  wire request_seen;

  // APB side
  reg [2:0] apb_state;

  bwf_sync acknowledge_sync (
    .clk(apb_clk),
    .reset(apb_reset),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  bwf_sync irq_sync (
    .clk(apb_clk),
    .reset(apb_reset),
    .d(irq_level),
    .q(irq_seen)
  );

  wire apb_access = apb_psel & apb_penable & ~apb_pready;
  wire [1:0] unused_byte_address = apb_paddr[1:0];

  // The APB side is in reset while either reset is applied. The registered outputs are gated by
  // the reset as well, so that in the cycle whose end applies the reset no access completes.
  wire apb_side_reset = apb_reset | apb_core_reset;
  reg  ready_held;
  reg  error_held;

  always @(*) begin
    apb_pready = ready_held & ~apb_side_reset;
    apb_pslverr = error_held & ~apb_side_reset;
  end

  // An access under way while the core reset is applied, or started during it, is remembered
  // until the APB side leaves reset and then completes with an error. APB holds apb_psel from the
  // setup phase to the completion, so the access that is pending then is the same one.
  reg core_reset_cut;

  always @(posedge apb_clk) begin
    if (apb_reset) begin
      core_reset_cut <= 1'b0;
    end else if (apb_core_reset) begin
      if (apb_psel) begin
        core_reset_cut <= 1'b1;
      end
    end else if (apb_state == APB_IDLE && apb_access) begin
      core_reset_cut <= 1'b0;
    end
  end

  // Run the APB access state machine
  always @(posedge apb_clk) begin
    if (apb_side_reset) begin
      apb_state <= APB_SETTLE;
      request <= 1'b0;
      ready_held <= 1'b0;
      error_held <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      case (apb_state)
        // Wait until the acknowledge synchronizer shows the core's real level
        APB_SETTLE: begin
          apb_state <= APB_SETTLED;
        end
        APB_SETTLED: begin
          apb_state <= APB_WAIT_LOW;
        end
        APB_WAIT_LOW: begin
          if (!acknowledge_seen) begin
            apb_state <= APB_IDLE;
          end
        end
        APB_IDLE: begin
          if (apb_access) begin
            if (core_reset_cut) begin
              ready_held <= 1'b1;
              error_held <= 1'b1;
              apb_prdata <= 32'd0;
              apb_state <= APB_COMPLETE;
            end else begin
              request <= 1'b1;
              apb_state <= APB_WAIT_ACK;
            end
          end
        end
        APB_WAIT_ACK: begin
          if (acknowledge_seen) begin
            request <= 1'b0;
            ready_held <= 1'b1;
            error_held <= access_error;
            apb_prdata <= read_data;
            apb_state <= APB_COMPLETE;
          end
        end
        default: begin
          ready_held <= 1'b0;
          error_held <= 1'b0;
          apb_state <= APB_WAIT_LOW;
        end
      endcase
    end
  end

  // Hold the access stable while the request is high
  always @(posedge apb_clk) begin
    if (apb_state == APB_IDLE) begin
      request_write <= apb_pwrite;
      request_address <= apb_paddr[15:2];
      request_data <= apb_pwdata;
    end
  end

  // Register the interrupt output
  always @(posedge apb_clk) begin
    if (apb_reset) begin
      apb_irq <= 1'b0;
    end else begin
      apb_irq <= irq_seen;
    end
  end

  // Core side of the handshake
  reg [2:0]  core_state;
  reg [1:0]  settle;
  reg        armed;
  reg        access_write;
  reg        access_fault;
  reg        access_performs;
  reg [18:0] access_select;
  reg [5:0]  access_index;
  reg [31:0] access_data;

  bwf_sync request_sync (
    .clk(core_clk),
    .reset(core_reset),
    .d(request),
    .q(request_seen)
  );

  // Arm only after the request has been seen low since either reset, so that a request left high is never replayed
  always @(posedge core_clk) begin
    if (core_reset || core_apb_reset) begin
      settle <= 2'b00;
      armed <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !request_seen) begin
        armed <= 1'b1;
      end
    end
  end

  // Decode the address
  wire [5:0] index = request_address[7:2];
  wire       page_zero = request_address[15:8] == 8'd0;
  wire       mapped = page_zero & ((index <= 6'd9) | ((index >= 6'd16) & (index <= 6'd42)) | ((index >= 6'd48) & (index <= 6'd55)));

  // The access is decoded from the held request, and the decode is captured with the access, so
  // that the strobes of the execute cycle come from registers and not from a decode of the captured
  // index. The request is held for the whole handshake, so this adds no cycle to an access.
  wire [2:0] request_code = request_data[2:0];
  wire       request_code_valid = (request_code != 3'd0) & (request_code <= 3'd5);
  wire       request_fault = ~mapped | (request_write & (index == 6'd5) & ~request_code_valid);
  wire       request_performs = request_write & ~request_fault;

  // One select for each register or group that a performed write reaches
  localparam SELECT_CONTROL    = 0;
  localparam SELECT_IRQ_STATUS = 1;
  localparam SELECT_IRQ_ENABLE = 2;
  localparam SELECT_ROW        = 3;
  localparam SELECT_PILOT      = 4;
  localparam SELECT_PILOT_LOW  = 5;
  localparam SELECT_PILOT_HIGH = 6;
  localparam SELECT_STAGE      = 7;
  localparam SELECT_MASK       = 8;
  localparam SELECT_LAG        = 9;
  localparam SELECT_NORM       = 10;
  localparam SELECT_MU         = 11;
  localparam SELECT_FLOOR      = 12;
  localparam SELECT_ABORTS     = 13;
  localparam SELECT_UNDERFLOWS = 14;
  localparam SELECT_RX_ERRORS  = 15;
  localparam SELECT_CORRECTION = 16;
  localparam SELECT_COMMAND    = 17;
  localparam SELECT_SATURATIONS = 18;

  wire [18:0] request_select = {19{request_performs}} & {
    index == 6'd42,
    index == 6'd5,
    index[5:3] == 3'b110,
    index == 6'd41,
    index == 6'd40,
    index == 6'd39,
    index == 6'd36,
    index == 6'd35,
    index == 6'd34,
    index == 6'd33,
    index == 6'd32,
    index[5:4] == 2'b01,
    index == 6'd9,
    index == 6'd8,
    index == 6'd7,
    index == 6'd6,
    index == 6'd4,
    index == 6'd3,
    index == 6'd1
  };

  wire execute = core_state == CORE_EXECUTE;
  wire [2:0] command_code = access_data[2:0];
  wire command_waits = command_code >= 3'd2;
  wire write_strobe = execute & access_performs;
  wire [18:0] write_select = {19{execute}} & access_select;

  // Run the core access state machine
  always @(posedge core_clk) begin
    if (core_reset) begin
      core_state <= CORE_IDLE;
      acknowledge <= 1'b0;
      refold_request <= 1'b0;
      row_commit <= 1'b0;
      row_fetch <= 1'b0;
      pilot_commit <= 1'b0;
      pilot_fetch <= 1'b0;
    end else begin
      refold_request <= 1'b0;
      row_commit <= 1'b0;
      row_fetch <= 1'b0;
      pilot_commit <= 1'b0;
      pilot_fetch <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          if (armed && request_seen) begin
            core_state <= CORE_EXECUTE;
          end
        end
        CORE_EXECUTE: begin
          if (write_select[SELECT_COMMAND]) begin
            refold_request <= command_code == 3'd1;
            row_commit <= command_code == 3'd2;
            row_fetch <= command_code == 3'd3;
            pilot_commit <= command_code == 3'd4;
            pilot_fetch <= command_code == 3'd5;
          end
          if (write_select[SELECT_COMMAND] && command_waits) begin
            core_state <= CORE_COMMAND;
          end else begin
            core_state <= CORE_ACK;
          end
        end
        CORE_COMMAND: begin
          if (command_done) begin
            core_state <= CORE_ACK;
          end
        end
        default: begin
          if (request_seen) begin
            acknowledge <= 1'b1;
          end else begin
            acknowledge <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Capture the access when the request is seen
  always @(posedge core_clk) begin
    if (core_state == CORE_IDLE && armed && request_seen) begin
      access_write <= request_write;
      access_fault <= request_fault;
      access_performs <= request_performs;
      access_select <= request_select;
      access_index <= index;
      access_data <= request_data;
    end
  end

  // Configuration registers
  wire config_clock;
  reg  [1:0]  control;
  reg  [7:0]  irq_enable;
  reg  [7:0]  row_register;
  reg  [8:0]  pilot_register;
  reg  [7:0]  mask_register;
  reg  [13:0] lag_register;
  reg  [4:0]  norm_register;
  reg  [3:0]  mu_register;
  reg  [16:0] floor_register;

  bwf_clock_gate config_gate (
    .clk(core_clk),
    .enable(write_strobe | core_reset),
    .test_enable(test_enable),
    .gclk(config_clock)
  );

  always @(posedge config_clock) begin
    if (core_reset) begin
      control <= 2'd0;
      irq_enable <= 8'd0;
      row_register <= 8'd0;
      pilot_register <= 9'd0;
      mask_register <= 8'd0;
      lag_register <= 14'd0;
      norm_register <= 5'd0;
      mu_register <= 4'd0;
      floor_register <= 17'd0;
    end else begin
      if (access_select[SELECT_CONTROL]) begin
        control <= access_data[1:0];
      end
      if (access_select[SELECT_IRQ_ENABLE]) begin
        irq_enable <= access_data[7:0];
      end
      if (access_select[SELECT_ROW]) begin
        row_register <= access_data[7:0];
      end
      if (access_select[SELECT_PILOT]) begin
        pilot_register <= access_data[8:0];
      end
      if (access_select[SELECT_MASK]) begin
        mask_register <= access_data[7:0];
      end
      if (access_select[SELECT_LAG]) begin
        lag_register <= access_data[13:0];
      end
      if (access_select[SELECT_NORM]) begin
        norm_register <= access_data[4:0];
      end
      if (access_select[SELECT_MU]) begin
        mu_register <= access_data[3:0];
      end
      if (access_select[SELECT_FLOOR]) begin
        floor_register <= access_data[16:0];
      end
    end
  end

  assign stream_enable = control[0];
  assign cal_enable = control[1];
  assign cal_mask = mask_register;
  assign cal_lag = lag_register;
  assign cal_norm = norm_register;
  assign cal_mu = mu_register;
  assign cal_floor = floor_register;
  assign codebook_row = row_register;
  assign pilot_address = pilot_register;

  // Strobes to the units that hold their own registers
  always @(posedge core_clk) begin
    if (core_reset) begin
      stage_write <= 1'b0;
      pilot_low_write <= 1'b0;
      pilot_high_write <= 1'b0;
      correction_write <= 1'b0;
    end else begin
      stage_write <= write_select[SELECT_STAGE];
      pilot_low_write <= write_select[SELECT_PILOT_LOW];
      pilot_high_write <= write_select[SELECT_PILOT_HIGH];
      correction_write <= write_select[SELECT_CORRECTION];
    end
  end

  assign write_data = access_data;
  assign stage_index = access_index[3:0];
  assign correction_index = access_index[2:0];

  // Interrupt status, set by events and cleared by writing one
  reg  [7:0] irq_status;
  wire       saturation = |saturations;
  wire [7:0] irq_events = {saturation, rx_error, underflow, cal_floor_event, cal_abort, cal_update, swap_done, refold_done};
  wire [7:0] irq_clear = write_select[SELECT_IRQ_STATUS] ? access_data[7:0] : 8'd0;

  always @(posedge core_clk) begin
    if (core_reset) begin
      irq_status <= 8'd0;
      irq_level <= 1'b0;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_events;
      irq_level <= |(irq_status & irq_enable);
    end
  end

  // Event counters, saturating, cleared by any write
  reg [15:0] abort_count;
  reg [15:0] underflow_count;
  reg [15:0] rx_error_count;

  wire abort_clear = write_select[SELECT_ABORTS];
  wire underflow_clear = write_select[SELECT_UNDERFLOWS];
  wire rx_error_clear = write_select[SELECT_RX_ERRORS];

  always @(posedge core_clk) begin
    if (core_reset) begin
      abort_count <= 16'd0;
      underflow_count <= 16'd0;
      rx_error_count <= 16'd0;
    end else begin
      if (abort_clear) begin
        abort_count <= {15'd0, cal_abort};
      end else if (cal_abort && abort_count != 16'hffff) begin
        abort_count <= abort_count + 16'd1;
      end
      if (underflow_clear) begin
        underflow_count <= {15'd0, underflow};
      end else if (underflow && underflow_count != 16'hffff) begin
        underflow_count <= underflow_count + 16'd1;
      end
      if (rx_error_clear) begin
        rx_error_count <= {15'd0, rx_error};
      end else if (rx_error && rx_error_count != 16'hffff) begin
        rx_error_count <= rx_error_count + 16'd1;
      end
    end
  end

  // Clipped TX samples, up to two a cycle, saturating at 0xFFFF, cleared by any write
  // A write that clears the count keeps the samples of its own cycle.
  reg  [15:0] saturation_count;
  wire [1:0]  saturation_step = {1'b0, saturations[0]} + {1'b0, saturations[1]};
  wire [16:0] saturation_sum = {1'b0, saturation_count} + {15'd0, saturation_step};
  wire        saturation_clear = write_select[SELECT_SATURATIONS];

  always @(posedge core_clk) begin
    if (core_reset) begin
      saturation_count <= 16'd0;
    end else if (saturation_clear) begin
      saturation_count <= {14'd0, saturation_step};
    end else begin
      saturation_count <= saturation_sum[16] ? 16'hffff : saturation_sum[15:0];
    end
  end

  // Select the read data
  wire [31:0] status_word = {8'd0, calibrated, 5'd0, cal_next, 1'b0, rx_running, cal_busy, refold_queued, swap_pending, refold_busy, live_valid, live_bank};
  wire [31:0] correction_word = corrections[32 * access_index[2:0] +: 32];
  reg  [31:0] register_word;

  always @(*) begin
    case (access_index)
      6'd0: register_word = {24'h425701, COLUMNS[7:0]};
      6'd1: register_word = {30'd0, control};
      6'd2: register_word = status_word;
      6'd3: register_word = {24'd0, irq_status};
      6'd4: register_word = {24'd0, irq_enable};
      6'd6: register_word = {24'd0, row_register};
      6'd7: register_word = {23'd0, pilot_register};
      6'd8: register_word = pilot_stage[31:0];
      6'd9: register_word = pilot_stage[63:32];
      6'd32: register_word = {24'd0, mask_register};
      6'd33: register_word = {18'd0, lag_register};
      6'd34: register_word = {27'd0, norm_register};
      6'd35: register_word = {28'd0, mu_register};
      6'd36: register_word = {15'd0, floor_register};
      6'd37: register_word = {23'd0, cal_result};
      6'd38: register_word = cal_response;
      6'd39: register_word = {16'd0, abort_count};
      6'd40: register_word = {16'd0, underflow_count};
      6'd41: register_word = {16'd0, rx_error_count};
      6'd42: register_word = {16'd0, saturation_count};
      default: begin
        if (access_index[5:4] == 2'b01) begin
          register_word = {8'd0, stage_read_data};
        end else if (access_index[5:3] == 3'b110) begin
          register_word = correction_word;
        end else begin
          register_word = 32'd0;
        end
      end
    endcase
  end

  // Hold the response from the execute cycle until the next access executes. A core reset leaves
  // it alone, so that the APB side, which may still take an acknowledge seen before the reset,
  // reads the answer that the acknowledge stood for.
  always @(posedge core_clk) begin
    if (!core_reset && core_state == CORE_EXECUTE) begin
      access_error <= access_fault;
      read_data <= (access_write | access_fault) ? 32'd0 : register_word;
    end
  end

endmodule
