// Forwarded clock buffer
module bwf_clock_buffer (
  input  wire clk_in,
  output wire clk_out
);

  BUFx4_ASAP7_75t_L buffer_cell (
    .A (clk_in),
    .Y (clk_out)
  );

endmodule
