// DAC lane receiver, black box
// The DAC samples each lane group on the falling edge of its forwarded clock.
(* blackbox *)
module fiber_dac (
  input  wire        tx_fclk0,
  input  wire [31:0] tx0_data,
  input  wire        tx0_frame,

  input  wire        tx_fclk1,
  input  wire [31:0] tx1_data,
  input  wire        tx1_frame
);
endmodule
