// Loopback capture and receive FIFO
module bwf_rx (
  input  wire        rx_clk,
  input  wire        rx_reset,
  input  wire        rx_core_reset,
  input  wire [31:0] rx_data,
  input  wire        core_clk,
  input  wire        core_reset,
  input  wire        core_rx_reset,
  output reg  [31:0] rx_word,
  output reg         rx_valid,
  output reg         rx_error,
  output reg         rx_running
);

  // Write side
  wire write_reset = rx_reset | rx_core_reset;

  reg [31:0] capture;
  reg [31:0] entry [0:7];
  reg [3:0]  write_pointer;
  reg [3:0]  write_gray;

  wire [3:0] write_next = write_pointer + 4'd1;

  // Capture every rx_clk edge
  always @(posedge rx_clk) begin
    capture <= rx_data;
  end

  // Write one entry every rx_clk cycle
  always @(posedge rx_clk) begin
    if (write_reset) begin
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      write_pointer <= write_next;
      write_gray <= write_next ^ {1'b0, write_next[3:1]};
    end
  end

  always @(posedge rx_clk) begin
    if (!write_reset) begin
      entry[write_pointer[2:0]] <= capture;
    end
  end

  // Read side
  wire read_reset = core_reset | core_rx_reset;

  wire [3:0] write_gray_seen;
  reg  [3:0] read_pointer;

  bwf_sync #(
    .WIDTH(4)
  ) write_pointer_sync (
    .clk(core_clk),
    .reset(read_reset),
    .d(write_gray),
    .q(write_gray_seen)
  );

  // Convert the visible write pointer to binary
  wire [3:0] write_seen;
  assign write_seen[3] = write_gray_seen[3];
  assign write_seen[2] = write_seen[3] ^ write_gray_seen[2];
  assign write_seen[1] = write_seen[2] ^ write_gray_seen[1];
  assign write_seen[0] = write_seen[1] ^ write_gray_seen[0];

  wire [3:0] fill = write_seen - read_pointer;
  wire [3:0] start_pointer = write_seen - 4'd2;

  // Start two entries behind the visible write pointer, so that a late release of this side does not lengthen the delay
  wire ready = fill >= 4'd2;

  // Flag a fault at a visible fill of 0 or 6 and more, because up to three writes can still be in the synchronizer
  wire fault = (fill == 4'd0) | (fill >= 4'd6);
  wire start = ~rx_running & ready;
  wire pop = rx_running | start;
  wire [2:0] read_address = rx_running ? read_pointer[2:0] : start_pointer[2:0];

  // Pop every cycle once running, resynchronize after a fault
  always @(posedge core_clk) begin
    if (read_reset) begin
      rx_running <= 1'b0;
      rx_valid <= 1'b0;
      rx_error <= 1'b0;
      read_pointer <= 4'd0;
    end else begin
      rx_error <= rx_running & fault;
      if (rx_running & fault) begin
        rx_running <= 1'b0;
        rx_valid <= 1'b0;
        read_pointer <= write_seen;
      end else if (rx_running) begin
        rx_valid <= 1'b1;
        read_pointer <= read_pointer + 4'd1;
      end else if (start) begin
        rx_running <= 1'b1;
        rx_valid <= 1'b1;
        read_pointer <= start_pointer + 4'd1;
      end else begin
        rx_valid <= 1'b0;
      end
    end
  end

  // Read word, qualified by the synchronized pointer
  always @(posedge core_clk) begin
    if (pop) begin
      rx_word <= entry[read_address];
    end
  end

endmodule
