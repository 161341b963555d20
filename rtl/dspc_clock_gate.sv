// Root clock gate with its enable flop.
module dspc_clock_gate (
  input  logic clk,
  input  logic rst,
  input  logic enable_next,
  input  logic test_enable,
  output logic gated_clk
);

  // Synthesis would share one flop among gates with the same enable, and that flop then
  // drives gates spread across the die, so each gate keeps its own.
  (* keep *) logic enable_q;

  // Reset holds the gate open so that flops behind it see the reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b1;
    end else begin
      enable_q <= enable_next;
    end
  end

  ICGx2_ASAP7_75t_R u_icg (
    .ENA  (enable_q),
    .SE   (test_enable),
    .CLK  (clk),
    .GCLK (gated_clk)
  );

endmodule
