module fakeram_256x64 (
  output reg [63:0] rd_out,
  input  [7:0]      addr_in,
  input             we_in,
  input  [63:0]     wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:255];
  reg [63:0] noise;

  initial noise = 64'h9E37_79B9_7F4A_7C15;

  // The write is a plain write, unlike the kit's model, which ORs the old word in.
  // The output is undefined after any edge that is not a read, so it takes a new noise
  // word then, and a word that no read asked for cannot pass for the data.
  always @(posedge clk) begin
    noise <= {noise[62:0], noise[63] ^ noise[62] ^ noise[60] ^ noise[59]};
    if (ce_in && !we_in) begin
      rd_out <= mem[addr_in];
    end else begin
      rd_out <= noise;
    end
    if (ce_in && we_in) begin
      mem[addr_in] <= wd_in;
    end
  end

endmodule
