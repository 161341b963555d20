// Two-flop synchronizer for a level or a Gray-coded bus.
module dspc_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] capture;
  logic [WIDTH-1:0] stable;

  always_ff @(posedge clk) begin
    capture <= d;
    stable <= capture;
  end

  assign q = stable;

endmodule
