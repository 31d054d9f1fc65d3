// Integration top of bwf with its DAC and ADC

module bwf_top (
  input wire core_clk
);

  wire        tx_fclk0;
  wire [31:0] tx0_data;
  wire        tx0_frame;
  wire        tx_fclk1;
  wire [31:0] tx1_data;
  wire        tx1_frame;
  wire        rx_clk;
  wire [31:0] rx_data;

  bwf u_bwf (
    .core_clk  (core_clk),
    .tx_fclk0  (tx_fclk0),
    .tx0_data  (tx0_data),
    .tx0_frame (tx0_frame),
    .tx_fclk1  (tx_fclk1),
    .tx1_data  (tx1_data),
    .tx1_frame (tx1_frame),
    .rx_clk    (rx_clk),
    .rx_data   (rx_data)
  );

  fiber_dac u_dac (
    .tx_fclk0  (tx_fclk0),
    .tx0_data  (tx0_data),
    .tx0_frame (tx0_frame),
    .tx_fclk1  (tx_fclk1),
    .tx1_data  (tx1_data),
    .tx1_frame (tx1_frame)
  );

  fiber_adc u_adc (
    .rx_clk  (rx_clk),
    .rx_data (rx_data)
  );

endmodule
