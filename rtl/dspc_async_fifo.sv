// Result FIFO from the core clock to the network clock with the east port registers.
module dspc_async_fifo (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         test_enable,
  input  logic         core_peer_rst,   // network reset in the core domain
  input  logic         write_valid,
  input  logic [72:0] write_data,
  output logic        write_flush,
  output logic [4:0]  credit_return,

  input  logic         noc_clk,
  input  logic         noc_rst,
  input  logic         noc_peer_rst,    // core reset in the network domain
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic         m_axis_tready
);

  localparam int DEPTH = 16;

  function automatic logic [4:0] gray_of(input logic [4:0] binary);
    gray_of = binary ^ (binary >> 1);
  endfunction

  function automatic logic [4:0] binary_of(input logic [4:0] gray);
    logic [4:0]  binary;
    binary[4] = gray[4];
    for (int bit_index = 3; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
    end
    binary_of = binary;
  endfunction

  logic [DEPTH-1:0][72:0] memory;
  logic        core_reset_any;
  logic        write_flag;
  logic [4:0]  write_pointer;
  logic [4:0]  write_gray;
  logic        write_enable;
  logic [4:0]  write_pointer_next;
  logic [4:0]  read_gray_core;
  logic        read_flag_core;
  logic [4:0]  read_pointer_core;
  logic [4:0]  read_seen;
  logic [4:0]  credit_return_q;
  logic        noc_reset_any;
  logic        read_flag;
  logic        read_hold;
  logic [4:0]  read_pointer;
  logic [4:0]  read_gray;
  logic [4:0]  read_pointer_next;
  logic [4:0]  write_gray_noc;
  logic        write_flag_noc;
  logic        fifo_empty;
  logic        pop;
  logic [72:0] read_word;
  logic        out_valid;
  logic [63:0] out_data;
  logic        skid_valid;
  logic [72:0] skid_word;
  logic        out_free;

  // CORE SIDE
  assign core_reset_any = core_rst | core_peer_rst;
  assign write_enable = write_valid & ~write_flag & ~core_rst;
  assign write_pointer_next = write_pointer + 5'd1;

  dspc_sync #(.WIDTH(5)) u_sync_read_pointer (
    .clk (core_clk),
    .d   (read_gray),
    .q   (read_gray_core)
  );

  dspc_sync #(.WIDTH(1)) u_sync_read_flag (
    .clk (core_clk),
    .d   (read_flag),
    .q   (read_flag_core)
  );

  // The core side leaves its flush only after the network side has left its own.
  always_ff @(posedge core_clk) begin
    if (core_reset_any) begin
      write_flag <= 1'b1;
    end else if (write_pointer == 5'd0 && read_gray_core == 5'd0 && !read_flag_core) begin
      write_flag <= 1'b0;
    end
  end

  // The write pointer is cleared by the flush handshake, never by reset alone, because the
  // network side may still be comparing against it.
  always_ff @(posedge core_clk) begin
    if (write_flag && read_flag_core) begin
      write_pointer <= 5'd0;
      write_gray <= 5'd0;
    end else if (write_enable) begin
      write_pointer <= write_pointer_next;
      write_gray <= gray_of(write_pointer_next);
    end
  end

  // An entry can be written while the pointer stands still, because the network side
  // cannot see it until the pointer moves past it. Each entry has a clock gate of its own,
  // so the entries hold still between writes.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : gen_entry
    logic        entry_clk;
    logic [72:0] word;

    dspc_enable_gate u_gate (
      .clk         (core_clk),
      .enable      (write_valid && write_pointer[3:0] == 4'(entry)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign memory[entry] = word;
  end

  // CREDIT RETURN
  assign read_pointer_core = binary_of(read_gray_core);

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      read_seen <= 5'd0;
      credit_return_q <= 5'd0;
    end else begin
      read_seen <= read_pointer_core;
      if (write_flag) begin
        credit_return_q <= 5'd0;
      end else begin
        credit_return_q <= read_pointer_core - read_seen;
      end
    end
  end

  assign write_flush = write_flag;
  assign credit_return = credit_return_q;

  // NETWORK SIDE

  assign noc_reset_any = noc_rst | noc_peer_rst;
  assign read_hold = noc_reset_any | read_flag;
  assign read_pointer_next = read_pointer + 5'd1;

  dspc_sync #(.WIDTH(5)) u_sync_write_pointer (
    .clk (noc_clk),
    .d   (write_gray),
    .q   (write_gray_noc)
  );

  dspc_sync #(.WIDTH(1)) u_sync_write_flag (
    .clk (noc_clk),
    .d   (write_flag),
    .q   (write_flag_noc)
  );

  always_ff @(posedge noc_clk) begin
    if (noc_reset_any) begin
      read_flag <= 1'b1;
    end else if (read_pointer == 5'd0 && write_gray_noc == 5'd0) begin
      read_flag <= 1'b0;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (read_flag && write_flag_noc) begin
      read_pointer <= 5'd0;
      read_gray <= 5'd0;
    end else if (pop) begin
      read_pointer <= read_pointer_next;
      read_gray <= gray_of(read_pointer_next);
    end
  end

  // The word is read only once the synchronized write pointer shows it written.
  assign fifo_empty = read_gray == write_gray_noc;
  assign read_word = memory[read_pointer[3:0]];

  // EAST SKID BUFFER

  assign out_free = ~out_valid | m_axis_tready;
  assign pop = ~fifo_empty & ~read_hold & ~skid_valid;

  // An offered beat stays until it is accepted, whatever the core side does, and only the
  // network reset clears it. A beat still in the skid register has not been offered, so a
  // flush discards it.
  always_ff @(posedge noc_clk) begin
    if (noc_rst) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= (skid_valid & ~read_hold) | pop;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | pop) & ~read_hold;
    end
  end

  // The output register loads only a beat that it offers. Its tlast and tuser have a reset,
  // so no control output is unknown after a reset, whatever the entries hold.
  logic       out_load;
  logic [8:0] out_side;

  assign out_load = out_free & ((skid_valid & ~read_hold) | pop);

  always_ff @(posedge noc_clk) begin
    if (noc_rst) begin
      out_side <= 9'd0;
    end else if (out_load) begin
      if (skid_valid) begin
        out_side <= skid_word[72:64];
      end else begin
        out_side <= read_word[72:64];
      end
    end
  end

  always_ff @(posedge noc_clk) begin
    if (out_load) begin
      if (skid_valid) begin
        out_data <= skid_word[63:0];
      end else begin
        out_data <= read_word[63:0];
      end
    end
    if (pop) begin
      skid_word <= read_word;
    end
  end


  assign m_axis_tvalid = out_valid & ~noc_rst;
  assign m_axis_tdata = out_data;
  assign m_axis_tuser = out_side[7:0];
  assign m_axis_tlast = out_side[8];

endmodule
