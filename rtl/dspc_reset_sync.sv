// Two-flop synchronizer of an active-low reset, bypassed in test mode.
module dspc_reset_sync (
  input  logic clk,
  input  logic raw_n,
  input  logic test_mode,
  output logic sync_n
);

  logic capture_n;
  logic stable_n;

  // Both edges pass through the flops, so assertion is synchronous too.
  always_ff @(posedge clk) begin
    capture_n <= raw_n;
    stable_n <= capture_n;
  end

  assign sync_n = test_mode ? raw_n : stable_n;

endmodule
