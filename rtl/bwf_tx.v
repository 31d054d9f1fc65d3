// TX output select and lanes
module bwf_tx #(
  parameter COLUMNS = 4
) (
  input  wire        clk,
  input  wire        reset,
  input  wire [3:0]  slot,
  input  wire        sample_valid,
  input  wire [31:0] lane0_word,
  input  wire [31:0] lane1_word,
  input  wire        lane0_clip,
  input  wire        lane1_clip,
  input  wire        pilot_on,
  input  wire [31:0] pilot_lane0,
  input  wire [31:0] pilot_lane1,
  input  wire        pilot_frame,
  output wire [31:0] tx0_data,
  output wire        tx0_frame,
  output wire [31:0] tx1_data,
  output wire        tx1_frame,
  output wire        tx_fclk0,
  output wire        tx_fclk1,
  output wire        datapath_busy,
  output wire        select_frame_start,
  output wire [1:0]  saturations
);

  localparam DEPTH = (COLUMNS == 3) ? 9 : 7;
  localparam FIRST_WORD = (COLUMNS == 3) ? 6 : 4;

  // Track accepted samples until their last word is selected
  reg [DEPTH:1] accepted_q;

  always @(posedge clk) begin
    if (reset) begin
      accepted_q <= {DEPTH{1'b0}};
    end else begin
      accepted_q <= {accepted_q[DEPTH - 1:1], sample_valid};
    end
  end

  wire [DEPTH:0] accepted = {accepted_q, sample_valid};
  wire word_valid = |accepted[DEPTH:FIRST_WORD];
  wire frame_first = (COLUMNS == 3) ? (slot == 4'd1) || (slot == 4'd7) || (slot == 4'd12)
                                    : (slot[1:0] == 2'd1);

  assign datapath_busy = |accepted;
  assign select_frame_start = (COLUMNS == 3) ? (slot[1:0] == 2'd0) : (slot[1:0] == 2'd1);

  // Select data, pilot or zero
  reg [31:0] select0_q;
  reg [31:0] select1_q;
  reg        select_frame_q;

  always @(posedge clk) begin
    if (reset) begin
      select0_q <= 32'd0;
      select1_q <= 32'd0;
      select_frame_q <= 1'b0;
    end else if (pilot_on) begin
      select0_q <= pilot_lane0;
      select1_q <= pilot_lane1;
      select_frame_q <= pilot_frame;
    end else begin
      select0_q <= word_valid ? lane0_word : 32'd0;
      select1_q <= word_valid ? lane1_word : 32'd0;
      select_frame_q <= frame_first;
    end
  end

  // Flag the data words that the select takes and whose sample was clipped
  // Zero words, pilot words and words during a reset carry no flag.
  reg [1:0] clip_q;

  always @(posedge clk) begin
    if (reset || pilot_on) begin
      clip_q <= 2'b00;
    end else begin
      clip_q <= {lane1_clip & word_valid, lane0_clip & word_valid};
    end
  end

  assign saturations = clip_q;

  // Launch the lanes
  // Each group keeps its own frame register, beside its lanes
  reg [31:0] tx0_data_q;
  (* keep *) reg        tx0_frame_q;
  reg [31:0] tx1_data_q;
  (* keep *) reg        tx1_frame_q;

  always @(posedge clk) begin
    if (reset) begin
      tx0_data_q <= 32'd0;
      tx0_frame_q <= 1'b0;
      tx1_data_q <= 32'd0;
      tx1_frame_q <= 1'b0;
    end else begin
      tx0_data_q <= select0_q;
      tx0_frame_q <= select_frame_q;
      tx1_data_q <= select1_q;
      tx1_frame_q <= select_frame_q;
    end
  end

  assign tx0_data = tx0_data_q;
  assign tx0_frame = tx0_frame_q;
  assign tx1_data = tx1_data_q;
  assign tx1_frame = tx1_frame_q;

  // Forward the core clock to each group
  bwf_clock_buffer forward0 (
    .clk_in  (clk),
    .clk_out (tx_fclk0)
  );

  bwf_clock_buffer forward1 (
    .clk_in  (clk),
    .clk_out (tx_fclk1)
  );

endmodule
