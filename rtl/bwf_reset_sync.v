// Reset synchronizer
module bwf_reset_sync (
  input  wire clk,
  input  wire rst_n_in,
  input  wire test_mode,
  output wire reset_out
);

  reg meta;
  reg held;
  reg retime;
  reg release_n;

  // Clear at once, release on the clock
  always @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Retime both edges so the logic sees a timed reset
  always @(posedge clk) begin
    retime <= held;
    release_n <= retime;
  end

  // Hand the reset to the scan controller in test mode
  assign reset_out = test_mode ? ~rst_n_in : ~release_n;

endmodule
