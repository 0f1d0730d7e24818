module rxpcs_sync #(
  parameter STAGES = 2,
  parameter WIDTH  = 1
) (
  input  wire             clk,
  input  wire [WIDTH-1:0] d,
  output wire [WIDTH-1:0] q
);

  reg [STAGES*WIDTH-1:0] chain;

  always @(posedge clk) begin
    chain <= {chain[(STAGES-1)*WIDTH-1:0], d};
  end

  assign q = chain[STAGES*WIDTH-1 -: WIDTH];

endmodule
