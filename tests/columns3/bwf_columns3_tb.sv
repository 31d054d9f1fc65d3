// Kalymnos-BWF three-column schedule test
`timescale 1ns/1ps

module bwf_columns3_tb;

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic [7:0]  s_axis_tuser = 8'd0;
  logic        s_axis_tvalid = 1'b0;
  wire         s_axis_tready;
  logic        dfe_sym_strobe = 1'b0;
  wire  [31:0] tx0_data;
  wire         tx0_frame;
  wire  [31:0] tx1_data;
  wire         tx1_frame;
  wire         tx_fclk0;
  wire         tx_fclk1;
  logic        rx_clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = 16'd0;
  logic [31:0] apb_pwdata = 32'd0;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire         apb_irq;
  wire  [15:0] scan_out;

  bwf #(.COLUMNS(3)) dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .dfe_sym_strobe (dfe_sym_strobe),
    .dfe_tdd_guard  (1'b0),
    .tx0_data       (tx0_data),
    .tx0_frame      (tx0_frame),
    .tx1_data       (tx1_data),
    .tx1_frame      (tx1_frame),
    .tx_fclk0       (tx_fclk0),
    .tx_fclk1       (tx_fclk1),
    .rx_clk         (rx_clk),
    .rx_rst_n       (core_rst_n),
    .rx_data        (32'd0),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .apb_irq        (apb_irq),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  int failures = 0;
  int checked_words = 0;
  int checked_idle = 0;
  int samples = 0;
  int latency = -1;

  task automatic report(input string message);
    failures++;
    $display("columns3: FAIL %s (time %0t)", message, $time);
    if (failures >= 10) finish();
  endtask

  task automatic finish();
    $display("columns3: %0d samples, %0d words and %0d idle cycles checked, latency %0d", samples, checked_words,
             checked_idle, latency);
    $display("columns3: %s (%0d failures)", failures == 0 ? "PASS" : "FAIL", failures);
    $finish;
  endtask

  // Clocks
  initial forever begin
    #0.471 core_clk = 1'b1;
    #0.470 core_clk = 1'b0;
  end
  initial begin
    #0.2;
    forever begin
      #0.470 rx_clk = 1'b1;
      #0.471 rx_clk = 1'b0;
    end
  end
  initial forever begin
    #5 apb_clk = 1'b1;
    #5 apb_clk = 1'b0;
  end

  // Arithmetic of the specification
  function automatic longint sx(input longint value, input int bits);
    longint field;
    field = value & ((longint'(1) <<< bits) - 1);
    if (field >= (longint'(1) <<< (bits - 1))) field = field - (longint'(1) <<< bits);
    return field;
  endfunction

  function automatic longint sat16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return value;
  endfunction

  function automatic logic [31:0] matrix_word(input logic [31:0] x0, input logic [31:0] x1, input logic [23:0] w0,
                                              input logic [23:0] w1);
    longint yi, yq;
    yi = sx(x0 >> 16, 16) * sx(w0 >> 12, 12) - sx(x0, 16) * sx(w0, 12) + sx(x1 >> 16, 16) * sx(w1 >> 12, 12)
         - sx(x1, 16) * sx(w1, 12);
    yq = sx(x0 >> 16, 16) * sx(w0, 12) + sx(x0, 16) * sx(w0 >> 12, 12) + sx(x1 >> 16, 16) * sx(w1, 12)
         + sx(x1, 16) * sx(w1 >> 12, 12);
    yi = sat16((yi + 1024) >>> 11);
    yq = sat16((yq + 1024) >>> 11);
    return {yi[15:0], yq[15:0]};
  endfunction

  function automatic logic [31:0] word_of(input logic [63:0] tdata, input logic [383:0] row, input int k);
    int n0, n1;
    n0 = 8 * (k >> 2) + (k & 3);
    n1 = n0 + 4;
    return matrix_word(tdata[31:0], tdata[63:32], row[24 * n0 +: 24], row[24 * n1 +: 24]);
  endfunction

  // Whether sat16 clipped the I or Q part of subcarrier k
  function automatic bit clip_of(input logic [63:0] tdata, input logic [383:0] row, input int k);
    longint yi, yq;
    logic [31:0] x0, x1;
    logic [23:0] w0, w1;
    int n0;
    n0 = 8 * (k >> 2) + (k & 3);
    x0 = tdata[31:0];
    x1 = tdata[63:32];
    w0 = row[24 * n0 +: 24];
    w1 = row[24 * (n0 + 4) +: 24];
    yi = sx(x0 >> 16, 16) * sx(w0 >> 12, 12) - sx(x0, 16) * sx(w0, 12) + sx(x1 >> 16, 16) * sx(w1 >> 12, 12)
         - sx(x1, 16) * sx(w1, 12);
    yq = sx(x0 >> 16, 16) * sx(w0, 12) + sx(x0, 16) * sx(w0 >> 12, 12) + sx(x1 >> 16, 16) * sx(w1, 12)
         + sx(x1, 16) * sx(w1 >> 12, 12);
    yi = (yi + 1024) >>> 11;
    yq = (yq + 1024) >>> 11;
    return sat16(yi) != yi || sat16(yq) != yq;
  endfunction

  // APB
  task automatic apb(input bit write, input logic [15:0] address, input logic [31:0] value, output logic [31:0] data);
    @(posedge apb_clk);
    #1;
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = value;
    @(posedge apb_clk);
    #1;
    apb_penable = 1'b1;
    for (int t = 0; t < 400; t++) begin
      @(posedge apb_clk);
      if (apb_pready) break;
      if (t == 399) begin
        report("no PREADY");
        finish();
      end
    end
    data = apb_prdata;
    if (apb_pslverr) report($sformatf("PSLVERR at address %04x", address));
    #1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // Stream and lane check
  logic [383:0] rows [2];
  logic [383:0] active_row;
  logic [383:0] copy_row;
  bit           copy_pending = 1'b0;
  int           pending_beam = 0;
  bit           streaming = 1'b0;
  bit           checking = 1'b0;
  int           next_beam = 0;
  longint       strobe_at = -1;
  longint       cycle = 0;
  longint       superframe_start = -1;
  longint       last_ready = -1;
  longint       ready_gap [$];
  logic [31:0]  expect0 [longint];
  logic [31:0]  expect1 [longint];
  bit           expect_frame [longint];
  int           expect_slot [longint];
  longint       expect_accept [longint];
  longint       saturations = 0;
  logic [7:0]   next_user = 8'd0;
  bit           next_strobe = 1'b0;
  logic [63:0]  next_data = 64'd0;
  bit           next_valid = 1'b0;

  always @(posedge core_clk) begin
    longint launch, offset;
    bit accepted;
    cycle++;
    launch = cycle - 1;
    accepted = s_axis_tready && s_axis_tvalid;

    // Find slot 0 from the TREADY pattern 5, 5, 6
    if (s_axis_tready) begin
      if (last_ready >= 0 && superframe_start < 0 && cycle - last_ready == 6) superframe_start = cycle;
      if (superframe_start >= 0) begin
        offset = (cycle - superframe_start) % 16;
        if (offset != 0 && offset != 5 && offset != 10) report($sformatf("TREADY at superframe offset %0d", offset));
      end
      last_ready = cycle;
    end else if (streaming && superframe_start >= 0) begin
      offset = (cycle - superframe_start) % 16;
      if (offset == 0 || offset == 5 || offset == 10) report($sformatf("TREADY low at superframe offset %0d", offset));
    end

    // Copy on the first acceptance after a strobe, then expected words at a + 8 to a + 11
    if (accepted) begin
      if (copy_pending) begin
        active_row = copy_row;
        copy_pending = 1'b0;
      end
      samples++;
      for (int k = 0; k < 8; k++) if (clip_of(s_axis_tdata, active_row, k)) saturations++;
      for (int p = 0; p < 4; p++) begin
        expect0[cycle + 8 + p] = word_of(s_axis_tdata, active_row, p);
        expect1[cycle + 8 + p] = word_of(s_axis_tdata, active_row, 4 + p);
        expect_frame[cycle + 8 + p] = (p == 0);
        expect_slot[cycle + 8 + p] = p;
        expect_accept[cycle + 8 + p] = cycle;
      end
    end
    if (dfe_sym_strobe) begin
      copy_row = rows[pending_beam];
      copy_pending = 1'b1;
    end
    if (accepted) pending_beam = s_axis_tuser;

    // Lanes launched at the previous edge
    if (checking && superframe_start >= 0 && launch > superframe_start + 32) begin
      if (expect0.exists(launch)) begin
        if (tx0_data !== expect0[launch] || tx1_data !== expect1[launch] || tx0_frame !== expect_frame[launch]
            || tx1_frame !== expect_frame[launch])
          report($sformatf("edge %0d: expected %08x %08x frame %0d, seen %08x %08x frame %0d%0d", launch, expect0[launch],
                           expect1[launch], expect_frame[launch], tx0_data, tx1_data, tx0_frame, tx1_frame));
        if (expect_slot[launch] == 3) begin
          if (latency < 0) latency = int'(launch - expect_accept[launch]);
          else if (latency != int'(launch - expect_accept[launch])) report("latency changed");
          if (latency > 11) report($sformatf("latency %0d cycles, bound 11", latency));
        end
        checked_words++;
        expect0.delete(launch);
        expect1.delete(launch);
        expect_frame.delete(launch);
        expect_slot.delete(launch);
        expect_accept.delete(launch);
      end else begin
        offset = ((launch - superframe_start) % 16 + 16) % 16;
        if (offset != 1 && offset != 6 && offset != 7 && offset != 12)
          report($sformatf("edge %0d (superframe offset %0d) carries no word", launch, offset));
        if (tx0_data !== 32'd0 || tx1_data !== 32'd0 || tx0_frame !== 1'b0 || tx1_frame !== 1'b0)
          report($sformatf("idle edge %0d: %08x %08x frame %0d%0d, expected zero", launch, tx0_data, tx1_data, tx0_frame, tx1_frame));
        checked_idle++;
      end
    end

    // Next inputs
    if (!(s_axis_tvalid && !accepted)) begin
      next_valid = streaming;
      next_data = {$urandom, $urandom};
    end
    if (accepted) next_user = 8'(next_beam);
    next_strobe = (cycle + 1 == strobe_at);
  end

  // Drive the inputs a quarter period after the edge
  always @(posedge core_clk) begin
    #0.235;
    s_axis_tvalid = next_valid;
    s_axis_tdata = next_data;
    s_axis_tuser = next_user;
    dfe_sym_strobe = next_strobe;
  end

  initial begin
    logic [31:0] data;
    $display("columns3: three-column build, words at a + 8 to a + 11");
    #40.3;
    apb_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (10) @(posedge apb_clk);
    apb(1'b0, 16'h000, 0, data);
    if (data !== 32'h4257_0103) report($sformatf("ID %08x, expected 42570103", data));

    // Write beams 0 and 1 and fold them with unit corrections
    for (int b = 0; b < 2; b++) begin
      for (int n = 0; n < 16; n++) begin
        rows[b][24 * n +: 24] = 24'($urandom);
        apb(1'b1, 16'h040 + 16'(4 * n), {8'd0, rows[b][24 * n +: 24]}, data);
      end
      apb(1'b1, 16'h018, b, data);
      apb(1'b1, 16'h014, 2, data);
    end
    active_row = rows[0];
    apb(1'b1, 16'h014, 1, data);
    for (int t = 0; t < 200; t++) begin
      apb(1'b0, 16'h008, 0, data);
      if (data[1]) break;
    end
    if (!data[1]) report("live bank not valid after the refold");
    $display("columns3: codebook written and folded");

    // Stream, then change to beam 1 at a strobe
    streaming = 1'b1;
    apb(1'b1, 16'h004, 1, data);
    repeat (100) @(posedge core_clk);
    checking = 1'b1;
    repeat (2000) @(posedge core_clk);
    next_beam = 1;
    repeat (40) @(posedge core_clk);
    strobe_at = cycle + 20;
    repeat (2000) @(posedge core_clk);
    apb(1'b0, 16'h0A0, 0, data);
    if (data != 0) report($sformatf("UNDERFLOWS %0d with a continuous stream", data));
    if (superframe_start < 0) report("no superframe found in TREADY");
    if (checked_words < 1000 || checked_idle < 300) report("too few words checked");

    // Stop the samples and let the lanes drain, then check the saturation count and its interrupt
    // A strobe after the last sample stops the underflows of the empty slots
    streaming = 1'b0;
    checking = 1'b0;
    strobe_at = cycle + 20;
    repeat (40) @(posedge core_clk);
    $display("columns3: %0d clipped samples in %0d samples", saturations, samples);
    if (saturations == 0) report("no clipped sample in the stream");
    apb(1'b0, 16'h0A8, 0, data);
    if (data != (saturations > 65535 ? 65535 : saturations)) report($sformatf("SATURATIONS %0d, expected %0d", data, saturations));
    apb(1'b0, 16'h00C, 0, data);
    if (data[7] !== 1'b1) report($sformatf("IRQ_STATUS %08x without SATURATION", data));
    apb(1'b1, 16'h010, 32'h80, data);
    repeat (8) @(posedge apb_clk);
    if (apb_irq !== 1'b1) report("apb_irq low with SATURATION set and enabled");
    apb(1'b1, 16'h00C, 32'h7F, data);
    apb(1'b0, 16'h00C, 0, data);
    if (data !== 32'h80) report($sformatf("IRQ_STATUS %08x after clearing the other bits", data));
    apb(1'b1, 16'h00C, 32'h80, data);
    apb(1'b0, 16'h00C, 0, data);
    if (data !== 32'd0) report($sformatf("IRQ_STATUS %08x after clearing SATURATION", data));
    repeat (8) @(posedge apb_clk);
    if (apb_irq !== 1'b0) report("apb_irq high after SATURATION was cleared");
    apb(1'b1, 16'h0A8, 32'h5555_AAAA, data);
    apb(1'b0, 16'h0A8, 0, data);
    if (data !== 32'd0) report($sformatf("SATURATIONS %0d after a write", data));

    // Frames with no sample and the zero-word cycles add nothing
    repeat (400) @(posedge core_clk);
    apb(1'b0, 16'h0A8, 0, data);
    if (data !== 32'd0) report($sformatf("SATURATIONS %0d with no sample", data));
    apb(1'b0, 16'h00C, 0, data);
    if (data[7] !== 1'b0) report("SATURATION set with no sample");
    $display("columns3: saturation count and interrupt checked");
    finish();
  end

  initial begin
    #50000;
    report("watchdog");
    finish();
  end

endmodule
