// Layer stream input
module bwf_stream_in #(
  parameter COLUMNS = 4
) (
  input  wire        clk,
  input  wire        reset,
  input  wire        stream_enable,
  input  wire        cal_hold,
  input  wire [63:0] s_axis_tdata,
  input  wire [7:0]  s_axis_tuser,
  input  wire        s_axis_tvalid,
  output wire        s_axis_tready,
  input  wire        dfe_sym_strobe,
  input  wire        dfe_tdd_guard,
  output wire [3:0]  slot,
  output wire        strobe,
  output wire        guard,
  output wire        underflow,
  output wire        sample_valid,
  output wire [63:0] sample_data,
  output wire [7:0]  sample_beam
);

  reg [3:0]  slot_q;
  reg        ready_q;
  reg        valid_q;
  reg [63:0] data_q;
  reg [7:0]  beam_q;
  reg        strobe_q;
  reg        guard_q;
  reg        underflow_q;
  reg        accepted_q;

  wire [3:0] next_slot = slot_q + 4'd1;

  // Open one slot a frame, or slots 0, 5 and 10 of a superframe
  wire ready_slot = (COLUMNS == 3) ? (next_slot == 4'd0) || (next_slot == 4'd5) || (next_slot == 4'd10)
                                   : (next_slot[1:0] == 2'd0);

  // Drop the handshake in the cycle whose end applies a core reset
  assign s_axis_tready = ready_q & ~reset;

  wire accept = s_axis_tvalid & s_axis_tready;

  // Count underflows only after a sample of the current symbol
  wire missed = s_axis_tready & ~s_axis_tvalid & ~dfe_tdd_guard & ~dfe_sym_strobe & accepted_q;

  // Advance slot and handshake
  always @(posedge clk) begin
    if (reset) begin
      slot_q <= 4'd0;
      ready_q <= 1'b0;
      valid_q <= 1'b0;
      strobe_q <= 1'b0;
      guard_q <= 1'b0;
      underflow_q <= 1'b0;
      accepted_q <= 1'b0;
    end else begin
      slot_q <= next_slot;
      ready_q <= ready_slot & stream_enable & ~cal_hold;
      valid_q <= accept;
      strobe_q <= dfe_sym_strobe;
      guard_q <= dfe_tdd_guard;
      underflow_q <= missed;
      if (accept) begin
        accepted_q <= 1'b1;
      end else if (dfe_sym_strobe) begin
        accepted_q <= 1'b0;
      end
    end
  end

  // Capture the sample at its acceptance edge
  always @(posedge clk) begin
    if (accept) begin
      data_q <= s_axis_tdata;
      beam_q <= s_axis_tuser;
    end
  end

  assign slot = slot_q;
  assign strobe = strobe_q;
  assign guard = guard_q;
  assign underflow = underflow_q;
  assign sample_valid = valid_q;
  assign sample_data = data_q;
  assign sample_beam = beam_q;

endmodule
