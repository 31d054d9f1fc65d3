// ADC loopback source, black box
(* blackbox *)
module fiber_adc (
  output wire        rx_clk,
  output wire [31:0] rx_data
);
endmodule
