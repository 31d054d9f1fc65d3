// Weight banks and registers
module bwf_weights (
  input  wire         clk,
  input  wire         reset,
  input  wire         test_enable,
  input  wire         stream_enable,
  input  wire         sample_valid,
  input  wire [7:0]   sample_beam,
  input  wire         strobe,
  input  wire         swap_pending,
  input  wire         fold_write,
  input  wire [7:0]   fold_row,
  input  wire [383:0] fold_data,
  output wire [383:0] weights,
  output wire         live_bank,
  output wire         live_valid,
  output wire         swap_done
);

  reg         live_bank_q;
  reg         live_valid_q;
  reg         swap_taken_q;
  reg         swap_pending_q;
  reg         stream_enable_q;
  reg         swapped_q;
  reg [7:0]   pending_beam_q;
  reg [2:0]   drain_q;
  reg         copy_pending_q;
  reg [7:0]   target_beam_q;
  reg         target_bank_q;
  reg         target_valid_q;
  reg         read_valid_q;
  reg [7:0]   read_beam_q;
  reg         read_bank_q;
  reg         shadow_valid_q;
  reg [7:0]   shadow_beam_q;
  reg         shadow_bank_q;
  reg         active_set_q;
  reg [7:0]   active_beam_q;
  reg         active_bank_q;
  reg [383:0] shadow_q;
  reg [383:0] active_q;

  wire [383:0] bank_a_data;
  wire [383:0] bank_b_data;

  // Treat the stream as off only once its last handshake slot has passed
  wire stream_off = ~stream_enable & ~stream_enable_q;
  wire drained = ~sample_valid & (drain_q == 3'd0);

  // Swap at a strobe, or at once while the stream is off
  // A swap request stays visible for a cycle or two after the swap, so it is ignored until it has been low.
  wire swap_request = stream_off ? swap_pending : (strobe & swap_pending_q);
  wire swap_now = swap_request & ~swap_taken_q;
  wire bank_after = live_bank_q ^ swap_now;
  wire next_bank = swap_now ? bank_after : live_bank_q ^ (swap_pending & ~swap_taken_q);

  // Fetch the frozen target, a target being set by a strobe, or else the latest beam for the next live bank
  wire       frozen = copy_pending_q & ~strobe;
  wire [7:0] fetch_beam = frozen ? target_beam_q : pending_beam_q;
  wire       fetch_bank = strobe ? bank_after : (copy_pending_q ? target_bank_q : next_bank);
  wire shadow_fetched = shadow_valid_q & (shadow_bank_q == fetch_bank) & (shadow_beam_q == fetch_beam);
  wire read_fetched = read_valid_q & (read_bank_q == fetch_bank) & (read_beam_q == fetch_beam);

  // Read whenever neither the shadow nor the read in flight holds the row
  // A further strobe that moves the target to the other bank misses both, so it reads in its own cycle, ahead of the copy.
  wire read_request = ~shadow_fetched & ~read_fetched;

  // Copy at the operand edge of the first sample accepted after the strobe's edge
  // A sample accepted at the strobe's own edge is valid together with the strobe and still takes the old set.
  // A pending copy is made even at a further strobe's edge, which then sets the next target.
  wire copy_event = sample_valid & copy_pending_q;
  wire copy_from_read = read_valid_q & (read_beam_q == target_beam_q);
  wire copy_from_shadow = shadow_valid_q & (shadow_bank_q == target_bank_q) & (shadow_beam_q == target_beam_q);
  wire copy_now = copy_event & target_valid_q & (copy_from_read | copy_from_shadow);

  // Follow the latest beam in the live bank while the stream is off and drained
  wire follow_allowed = stream_off & drained & live_valid_q & ~swap_now;
  wire follow_from_read = read_valid_q & (read_beam_q == pending_beam_q);
  wire follow_from_shadow = shadow_valid_q & (shadow_bank_q == live_bank_q) & (shadow_beam_q == pending_beam_q);
  wire follow_current = active_set_q & (active_bank_q == live_bank_q) & (active_beam_q == pending_beam_q);
  wire follow_now = follow_allowed & ~follow_current & (follow_from_read | follow_from_shadow);

  wire       load_from_read = copy_now ? copy_from_read : follow_from_read;
  wire       load_bank = copy_now ? target_bank_q : live_bank_q;
  wire [7:0] load_beam = copy_now ? target_beam_q : pending_beam_q;

  // Track banks, beams and tags
  always @(posedge clk) begin
    if (reset) begin
      live_bank_q <= 1'b0;
      live_valid_q <= 1'b0;
      swap_taken_q <= 1'b0;
      swap_pending_q <= 1'b0;
      stream_enable_q <= 1'b0;
      swapped_q <= 1'b0;
      pending_beam_q <= 8'd0;
      drain_q <= 3'd0;
      copy_pending_q <= 1'b0;
      target_beam_q <= 8'd0;
      target_bank_q <= 1'b0;
      target_valid_q <= 1'b0;
      read_valid_q <= 1'b0;
      read_beam_q <= 8'd0;
      read_bank_q <= 1'b0;
      shadow_valid_q <= 1'b0;
      shadow_beam_q <= 8'd0;
      shadow_bank_q <= 1'b0;
      active_set_q <= 1'b0;
      active_beam_q <= 8'd0;
      active_bank_q <= 1'b0;
    end else begin
      live_bank_q <= bank_after;
      live_valid_q <= live_valid_q | swap_now;
      swap_pending_q <= swap_pending;
      stream_enable_q <= stream_enable;
      swapped_q <= swap_now;
      if (swap_now) begin
        swap_taken_q <= 1'b1;
      end else if (~swap_pending) begin
        swap_taken_q <= 1'b0;
      end

      if (sample_valid) begin
        pending_beam_q <= sample_beam;
        drain_q <= 3'd7;
      end else if (drain_q != 3'd0) begin
        drain_q <= drain_q - 3'd1;
      end

      if ((copy_event & ~strobe) | (stream_off & drained)) begin
        copy_pending_q <= 1'b0;
      end else if (strobe & ~stream_off) begin
        copy_pending_q <= 1'b1;
        target_beam_q <= pending_beam_q;
        target_bank_q <= bank_after;
        target_valid_q <= live_valid_q | swap_now;
      end

      read_valid_q <= read_request;
      read_beam_q <= fetch_beam;
      read_bank_q <= fetch_bank;

      // Drop a row read from a bank that a swap around the read has made idle
      if (read_valid_q) begin
        shadow_valid_q <= ~((swap_now | swapped_q) & (read_bank_q != bank_after));
        shadow_beam_q <= read_beam_q;
        shadow_bank_q <= read_bank_q;
      end else if (swap_now & (shadow_bank_q == live_bank_q)) begin
        shadow_valid_q <= 1'b0;
      end

      if (copy_now | follow_now) begin
        active_set_q <= 1'b1;
        active_beam_q <= load_beam;
        active_bank_q <= load_bank;
      end else if (swap_now & (active_bank_q == live_bank_q)) begin
        active_set_q <= 1'b0;
      end
    end
  end

  // Load the shadow in the cycle after its read
  wire shadow_clk;

  bwf_clock_gate shadow_gate (
    .clk         (clk),
    .enable      (read_valid_q),
    .test_enable (test_enable),
    .gclk        (shadow_clk)
  );

  always @(posedge shadow_clk) begin
    shadow_q <= read_bank_q ? bank_b_data : bank_a_data;
  end

  // Load the active weights from the shadow, or straight from a read that lands now
  wire active_clk;

  bwf_clock_gate active_gate (
    .clk         (clk),
    .enable      (reset | copy_now | follow_now),
    .test_enable (test_enable),
    .gclk        (active_clk)
  );

  always @(posedge active_clk) begin
    if (reset) begin
      active_q <= 384'd0;
    end else if (load_from_read) begin
      active_q <= load_bank ? bank_b_data : bank_a_data;
    end else begin
      active_q <= shadow_q;
    end
  end

  assign weights = active_q;
  assign live_bank = live_bank_q;
  assign live_valid = live_valid_q;
  assign swap_done = swap_now;

  // Write the idle bank, read both
  wire write_a = fold_write & live_bank_q;
  wire write_b = fold_write & ~live_bank_q;
  wire [7:0] address_a = write_a ? fold_row : fetch_beam;
  wire [7:0] address_b = write_b ? fold_row : fetch_beam;
  wire enable_a = write_a | read_request;
  wire enable_b = write_b | read_request;

  bwf_sram_256x64 bank_a0 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (fold_data[63:0]),
    .rdata (bank_a_data[63:0])
  );

  bwf_sram_256x64 bank_a1 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (fold_data[127:64]),
    .rdata (bank_a_data[127:64])
  );

  bwf_sram_256x64 bank_a2 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (fold_data[191:128]),
    .rdata (bank_a_data[191:128])
  );

  bwf_sram_256x64 bank_a3 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (fold_data[255:192]),
    .rdata (bank_a_data[255:192])
  );

  bwf_sram_256x64 bank_a4 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (fold_data[319:256]),
    .rdata (bank_a_data[319:256])
  );

  bwf_sram_256x64 bank_a5 (
    .clk   (clk),
    .ce    (enable_a),
    .we    (write_a),
    .addr  (address_a),
    .wdata (fold_data[383:320]),
    .rdata (bank_a_data[383:320])
  );

  bwf_sram_256x64 bank_b0 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (fold_data[63:0]),
    .rdata (bank_b_data[63:0])
  );

  bwf_sram_256x64 bank_b1 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (fold_data[127:64]),
    .rdata (bank_b_data[127:64])
  );

  bwf_sram_256x64 bank_b2 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (fold_data[191:128]),
    .rdata (bank_b_data[191:128])
  );

  bwf_sram_256x64 bank_b3 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (fold_data[255:192]),
    .rdata (bank_b_data[255:192])
  );

  bwf_sram_256x64 bank_b4 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (fold_data[319:256]),
    .rdata (bank_b_data[319:256])
  );

  bwf_sram_256x64 bank_b5 (
    .clk   (clk),
    .ce    (enable_b),
    .we    (write_b),
    .addr  (address_b),
    .wdata (fold_data[383:320]),
    .rdata (bank_b_data[383:320])
  );

endmodule
