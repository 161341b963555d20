// Wrapper of one 256x64 macro with request and read data registers.
module dspc_sram (
  input  logic        clk,
  input  logic        rst,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        request_ce;
  logic        request_we;
  logic [7:0]  request_addr;
  logic [63:0] request_wdata;
  logic        read_pending;
  logic [63:0] macro_rdata;
  logic [63:0] rdata_q;

  // REQUEST REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      request_ce <= 1'b0;
      request_we <= 1'b0;
      read_pending <= 1'b0;
    end else begin
      request_ce <= ce;
      request_we <= we;
      read_pending <= request_ce & ~request_we;
    end
  end

  always_ff @(posedge clk) begin
    if (ce) begin
      request_addr <= addr;
      request_wdata <= wdata;
    end
  end

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (request_ce),
    .we_in   (request_we),
    .addr_in (request_addr),
    .wd_in   (request_wdata),
    .rd_out  (macro_rdata)
  );

  // OUTPUT REGISTER
  // The macro output is undefined after a cycle without chip enable, so only a read loads it.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      rdata_q <= macro_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
