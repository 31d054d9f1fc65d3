// Four-state reset test
`timescale 1ns/1ps

module four_state_tb;

  // Idle inputs
  reg         core_clk = 1'b0;
  reg         rx_clk = 1'b0;
  reg         apb_clk = 1'b0;
  reg         core_rst_n = 1'b1;
  reg         rx_rst_n = 1'b1;
  reg         apb_rst_n = 1'b1;
  reg  [63:0] s_axis_tdata = 64'd0;
  reg  [7:0]  s_axis_tuser = 8'd0;
  reg         s_axis_tvalid = 1'b0;
  reg         dfe_sym_strobe = 1'b0;
  reg         dfe_tdd_guard = 1'b0;
  reg  [31:0] rx_data = 32'd0;
  reg         apb_psel = 1'b0;
  reg         apb_penable = 1'b0;
  reg         apb_pwrite = 1'b0;
  reg  [15:0] apb_paddr = 16'd0;
  reg  [31:0] apb_pwdata = 32'd0;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [15:0] scan_in = 16'd0;

  wire        s_axis_tready;
  wire [31:0] tx0_data;
  wire        tx0_frame;
  wire [31:0] tx1_data;
  wire        tx1_frame;
  wire        tx_fclk0;
  wire        tx_fclk1;
  wire [31:0] apb_prdata;
  wire        apb_pready;
  wire        apb_pslverr;
  wire        apb_irq;
  wire [15:0] scan_out;

  bwf dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .dfe_sym_strobe (dfe_sym_strobe),
    .dfe_tdd_guard  (dfe_tdd_guard),
    .tx0_data       (tx0_data),
    .tx0_frame      (tx0_frame),
    .tx1_data       (tx1_data),
    .tx1_frame      (tx1_frame),
    .tx_fclk0       (tx_fclk0),
    .tx_fclk1       (tx_fclk1),
    .rx_clk         (rx_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (rx_data),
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
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, rx_clk at an unrelated phase
  always begin
    #0.470 core_clk = 1'b1;
    #0.471 core_clk = 1'b0;
  end

  initial begin
    #0.157;
    forever begin
      #0.470 rx_clk = 1'b1;
      #0.471 rx_clk = 1'b0;
    end
  end

  initial begin
    #2.3;
    forever begin
      #5 apb_clk = 1'b1;
      #5 apb_clk = 1'b0;
    end
  end

  // Watched outputs
  localparam CONTROL_BITS = 8;
  localparam DATA_BITS = 96;
  wire [CONTROL_BITS-1:0] control = {s_axis_tready, tx0_frame, tx1_frame, tx_fclk0, tx_fclk1,
                                     apb_pready, apb_pslverr, apb_irq};
  wire [DATA_BITS-1:0] data = {tx0_data, tx1_data, apb_prdata};
  string control_names [CONTROL_BITS];
  string data_names [3];
  initial begin
    control_names = '{"s_axis_tready", "tx0_frame", "tx1_frame", "tx_fclk0", "tx_fclk1",
                      "apb_pready", "apb_pslverr", "apb_irq"};
    data_names = '{"tx0_data", "tx1_data", "apb_prdata"};
  end

  reg [CONTROL_BITS-1:0] control_unknown = 0;
  reg [DATA_BITS-1:0] data_unknown = 0;
  integer control_samples [CONTROL_BITS];
  real control_last [CONTROL_BITS];
  integer data_samples [3];
  real data_last [3];
  integer samples = 0;
  reg watching = 1'b0;

  function automatic integer set_bits(input [DATA_BITS-1:0] flags, input integer width);
    integer i;
    begin
      set_bits = 0;
      for (i = 0; i < width; i = i + 1)
        if (flags[i] === 1'b1)
          set_bits = set_bits + 1;
    end
  endfunction

  // Sample every 50 ps while watching
  integer i;
  initial begin
    for (i = 0; i < CONTROL_BITS; i = i + 1) begin
      control_samples[i] = 0;
      control_last[i] = -1.0;
    end
    for (i = 0; i < 3; i = i + 1) begin
      data_samples[i] = 0;
      data_last[i] = -1.0;
    end
    forever begin
      #0.05;
      if (watching) begin
        samples = samples + 1;
        for (i = 0; i < CONTROL_BITS; i = i + 1)
          if (control[i] !== 1'b0 && control[i] !== 1'b1) begin
            control_unknown[i] = 1'b1;
            control_samples[CONTROL_BITS-1-i] = control_samples[CONTROL_BITS-1-i] + 1;
            control_last[CONTROL_BITS-1-i] = $realtime;
          end
        for (i = 0; i < DATA_BITS; i = i + 1)
          if (data[i] !== 1'b0 && data[i] !== 1'b1) begin
            data_unknown[i] = 1'b1;
            data_samples[2-i/32] = data_samples[2-i/32] + 1;
            data_last[2-i/32] = $realtime;
          end
      end
    end
  end

  // Reset timing in ns
  real reset_start = 8.1;
  real core_low = 40.0;
  real apb_low = 40.0;
  real rx_low = 20.0;
  real reset_low;
  real settle = 40.0;
  real window = 400.0;
  integer control_count;
  integer data_count;
  integer group_count;
  integer step;

  initial begin
    if ($value$plusargs("window=%f", window))
      $display("four_state: window of %0.1f ns", window);
    if ($value$plusargs("reset_start=%f", reset_start))
      $display("four_state: resets fall at %0.1f ns", reset_start);
    if ($value$plusargs("reset_low=%f", reset_low)) begin
      core_low = reset_low;
      apb_low = reset_low;
      rx_low = reset_low;
    end
    $display("four_state: core_rst_n low for %0.1f ns, apb_rst_n %0.1f ns, rx_rst_n %0.1f ns",
             core_low, apb_low, rx_low);

    // Assert the three resets together, each for its minimum low time
    #(reset_start);
    core_rst_n = 1'b0;
    rx_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    $display("four_state: resets low at %0.3f ns", $realtime);
    fork
      #(core_low) core_rst_n = 1'b1;
      #(apb_low) apb_rst_n = 1'b1;
      #(rx_low) rx_rst_n = 1'b1;
    join
    $display("four_state: resets high at %0.3f ns", $realtime);

    // Leave four apb_clk edges for every domain to be released
    #(settle);
    $display("four_state: control outputs %b at %0.3f ns", control, $realtime);
    $display("four_state: watching from %0.3f to %0.3f ns", $realtime, $realtime + window);
    watching = 1'b1;
    for (step = 1; step <= 4; step = step + 1) begin
      #(window / 4);
      $display("four_state: %0.1f ns, %0d control and %0d data bits unknown so far",
               $realtime, set_bits(control_unknown, CONTROL_BITS), set_bits(data_unknown, DATA_BITS));
      $fflush;
    end
    watching = 1'b0;

    // Report each output
    for (i = 0; i < CONTROL_BITS; i = i + 1)
      if (control_unknown[CONTROL_BITS-1-i])
        $display("four_state: control %-14s unknown in %0d of %0d samples, last at %0.3f ns",
                 control_names[i], control_samples[i], samples, control_last[i]);
      else
        $display("four_state: control %-14s known", control_names[i]);
    for (i = 0; i < 3; i = i + 1) begin
      group_count = set_bits(data_unknown >> (32 * (2 - i)), 32);
      if (group_count > 0)
        $display("four_state: data    %-14s %0d of 32 bits unknown, in %0d bit samples, last at %0.3f ns",
                 data_names[i], group_count, data_samples[i], data_last[i]);
      else
        $display("four_state: data    %-14s known", data_names[i]);
    end

    // Judge the control outputs, and report the data outputs beside them
    control_count = set_bits(control_unknown, CONTROL_BITS);
    data_count = set_bits(data_unknown, DATA_BITS);
    if (samples == 0)
      $display("four_state: FAIL, no sample was taken");
    else if (control_count == 0)
      $display("four_state: PASS, 0 of %0d control bits unknown in %0d samples (data outputs: %0d of %0d bits unknown)",
               CONTROL_BITS, samples, data_count, DATA_BITS);
    else
      $display("four_state: FAIL, %0d of %0d control bits unknown in %0d samples (data outputs: %0d of %0d bits unknown)",
               control_count, CONTROL_BITS, samples, data_count, DATA_BITS);
    $finish;
  end

endmodule
