// Two-flop synchronizer
module bwf_sync #(
  parameter WIDTH = 1
) (
  input  wire             clk,
  input  wire             reset,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [WIDTH-1:0] meta;
  reg [WIDTH-1:0] stable;

  always @(posedge clk) begin
    if (reset) begin
      meta <= {WIDTH{1'b0}};
      stable <= {WIDTH{1'b0}};
    end else begin
      meta <= d;
      stable <= meta;
    end
  end

  assign q = stable;

endmodule
