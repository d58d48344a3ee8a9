// Two-stage synchronizer
module sfa_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync1_q;
  logic [WIDTH-1:0] sync2_q;

  always_ff @(posedge clk) begin
    sync1_q <= d;
    sync2_q <= sync1_q;
  end

  assign q = sync2_q;

endmodule
