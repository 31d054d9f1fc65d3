// Scan shift test
`timescale 1ns/1ps

module scan_shift_tb;

  // Shift mode, resets released, functional inputs idle
  reg         shift_clk = 1'b0;
  reg         core_rst_n = 1'bx;
  reg         rx_rst_n = 1'bx;
  reg         apb_rst_n = 1'bx;
  reg         scan_en = 1'bx;
  reg         test_mode = 1'bx;
  reg  [15:0] scan_in = 16'd0;
  wire [15:0] scan_out;

  bwf dut (
    .core_clk       (shift_clk),
    .core_rst_n     (core_rst_n),
    .s_axis_tdata   (64'd0),
    .s_axis_tuser   (8'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .dfe_sym_strobe (1'b0),
    .dfe_tdd_guard  (1'b0),
    .tx0_data       (),
    .tx0_frame      (),
    .tx1_data       (),
    .tx1_frame      (),
    .tx_fclk0       (),
    .tx_fclk1       (),
    .rx_clk         (shift_clk),
    .rx_rst_n       (rx_rst_n),
    .rx_data        (32'd0),
    .apb_clk        (shift_clk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (1'b0),
    .apb_penable    (1'b0),
    .apb_pwrite     (1'b0),
    .apb_paddr      (16'd0),
    .apb_pwdata     (32'd0),
    .apb_prdata     (),
    .apb_pready     (),
    .apb_pslverr    (),
    .apb_irq        (),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Stimulus and response files
  reg [15:0] stimulus [0:65535];
  integer cycles;
  integer cycle;
  integer response;
  reg [1023:0] stimulus_file;
  reg [1023:0] response_file;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stimulus=%s", stimulus_file)
        || !$value$plusargs("response=%s", response_file)) begin
      $display("scan_shift: FAIL, +cycles, +stimulus and +response are needed");
      $finish;
    end
    $readmemb(stimulus_file, stimulus, 0, cycles - 1);
    response = $fopen(response_file, "w");

    // Enter shift mode with the clock low, so every clock gate opens first
    #1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    #4;
    $display("scan_shift: shifting %0d cycles of 10 ns", cycles);
    $fflush;

    // Drive scan_in with the clock low and record scan_out after each rising edge
    for (cycle = 0; cycle < cycles; cycle = cycle + 1) begin
      scan_in = stimulus[cycle];
      #5 shift_clk = 1'b1;
      #5 shift_clk = 1'b0;
      $fdisplay(response, "%b", scan_out);
      if (cycle % 500 == 499) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
        $fflush;
      end
    end
    $fclose(response);
    $display("scan_shift: response written");
    $finish;
  end

endmodule
