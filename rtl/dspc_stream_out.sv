// Output path: natural-order unload, filter result words and the FIFO write side.
module dspc_stream_out
  import dspc_pkg::*;
(
  input  logic            clk,
  input  logic            clk_output,
  input  logic            rst,

  input  logic            unload_start,
  input  logic            unload_buffer,
  input  logic [3:0]      unload_log2n,
  input  logic [7:1]      unload_user,
  output logic            unload_done,
  output logic            output_idle,
  input  logic            fir_flag_valid,
  input  logic            fir_flag_dropped,
  output logic            fir_flag_take,
  output logic            memory_lookahead,
  output logic            data_lookahead,

  input  logic            fir_out_valid,
  output logic            fir_out_ready,
  input  logic [63:0]     fir_out_data,
  input  logic            fir_out_last,

  output logic [7:0]      mem_ce,
  output logic [7:0][7:0] mem_addr,
  input  logic [7:0][63:0] mem_rdata,

  input  logic            fifo_flush,
  input  logic [4:0]      credit_return,
  output logic            fifo_valid,
  output logic [72:0]     fifo_data
);

  localparam int STAGES = 4;  // request to wrapper output register

  logic        active;
  logic        issuing;
  logic        opened;
  logic        buffer_q;
  logic [5:0]  size_q;            // one-hot, 64 to 2048 points
  logic [7:1]  user_q;
  logic [9:0]  beat;
  logic [9:0]  last_beat;
  logic [9:0]  last_beat_next;
  logic        issue;
  logic        drained;
  logic        done_q;
  logic [4:0]  credits;
  logic        claim;

  logic [10:0] position_low;
  logic [10:0] position_high;
  logic [1:0]  bank_low;
  logic [1:0]  bank_high;
  logic [7:0]  ce_next;
  logic [7:0]  ce_q;
  logic [3:0][7:0] addr_q;

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [STAGES-1:0] stage_last;
  logic [1:0]  stage_bank_low [STAGES];
  logic [1:0]  stage_bank_high [STAGES];
  logic [STAGES-1:0] stage_half_low;
  logic [STAGES-1:0] stage_half_high;
  logic [31:0] sample_low;
  logic [31:0] sample_high;
  logic [63:0] word_low;
  logic [63:0] word_high;
  logic        capture;
  logic [7:0]  capture_user;
  logic [7:0]  fir_user;

  logic        fir_open;
  logic        fir_drop;
  logic        fir_dropped_q;
  logic        fir_accept;
  logic        fir_claim;
  logic        output_open;

  logic        beat_valid;
  logic [63:0] beat_data;
  logic [7:0]  beat_user;
  logic        beat_last;

  // UNLOAD ORDER
  // The size is kept one-hot so that the digit reversal is a single AND-OR level.
  always_comb begin
    position_low = 11'd0;
    position_high = 11'd0;
    for (int size = 0; size < 6; size++) begin
      position_low = position_low | ({11{size_q[size]}} & pos_of({beat, 1'b0}, 4'(size + 6)));
      position_high = position_high | ({11{size_q[size]}} & pos_of({beat, 1'b1}, 4'(size + 6)));
    end
  end

  assign last_beat_next = ~(10'h3FF << (unload_log2n - 4'd1));
  assign bank_low = bank_of(position_low[10:1]);
  assign bank_high = bank_of(position_high[10:1]);

  // A flush stops a packet that has started. Its reads in flight are still waited for, so
  // the buffer is released only when none is left.
  assign issue = active & issuing & ~fifo_flush & (credits != 5'd0);
  assign drained = ~(|stage_valid);

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      ce_next[bank] = issue && bank[2] == buffer_q && (bank[1:0] == bank_low || bank[1:0] == bank_high);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      issuing <= 1'b0;
      opened <= 1'b0;
      beat <= 10'd0;
      done_q <= 1'b0;
      ce_q <= 8'd0;
    end else begin
      if (unload_start) begin
        active <= 1'b1;
        issuing <= 1'b1;
        opened <= 1'b0;
        beat <= 10'd0;
      end else if (issue) begin
        opened <= 1'b1;
        beat <= beat + 10'd1;
        if (beat == last_beat) begin
          issuing <= 1'b0;
        end
      end else if (fifo_flush && opened) begin
        issuing <= 1'b0;
      end
      done_q <= active & ~issuing & drained & ~done_q;
      if (done_q) begin
        active <= 1'b0;
        opened <= 1'b0;
      end
      ce_q <= ce_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_q <= 1'b0;
      size_q <= 6'd0;
      last_beat <= 10'd0;
      user_q <= 7'd0;
    end else if (unload_start) begin
      buffer_q <= unload_buffer;
      for (int size = 0; size < 6; size++) begin
        size_q[size] <= unload_log2n == 4'(size + 6);
      end
      last_beat <= last_beat_next;
      user_q <= unload_user;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (issue) begin
        if (bank_low == bank[1:0]) begin
          addr_q[bank] <= addr_of(position_low[10:1]);
        end else begin
          addr_q[bank] <= addr_of(position_high[10:1]);
        end
      end
    end
  end

  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mem_ce[bank] = ce_q[bank];
      mem_addr[bank] = addr_q[bank % 4];
    end
  end

  assign unload_done = done_q;

  // READ PIPELINE
  // Words still in flight when a flush starts reach the FIFO while it refuses writes,
  // because the flush lasts longer than this pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[STAGES-2:0], beat == 10'd0};
    stage_last <= {stage_last[STAGES-2:0], beat == last_beat};
    stage_half_low <= {stage_half_low[STAGES-2:0], position_low[0]};
    stage_half_high <= {stage_half_high[STAGES-2:0], position_high[0]};
    stage_bank_low[0] <= bank_low;
    stage_bank_high[0] <= bank_high;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_bank_low[stage] <= stage_bank_low[stage - 1];
      stage_bank_high[stage] <= stage_bank_high[stage - 1];
    end
  end

  assign capture = stage_valid[STAGES-1];
  assign word_low = mem_rdata[{buffer_q, stage_bank_low[STAGES-1]}];
  assign word_high = mem_rdata[{buffer_q, stage_bank_high[STAGES-1]}];
  assign sample_low = stage_half_low[STAGES-1] ? word_low[63:32] : word_low[31:0];
  assign sample_high = stage_half_high[STAGES-1] ? word_high[63:32] : word_high[31:0];

  // FILTER RESULTS
  // A word is taken only when the output gate was opened a cycle before, because the
  // filter gives no warning of its first result.
  always_comb begin
    if (fir_drop) begin
      fir_out_ready = 1'b1;
    end else begin
      fir_out_ready = output_open & ~active & ~fifo_flush & (credits != 5'd0) & (fir_open | fir_flag_valid);
    end
  end

  assign fir_accept = fir_out_valid & fir_out_ready;
  assign fir_claim = fir_accept & ~fir_drop;
  assign fir_flag_take = fir_accept & ~fir_open;

  always_ff @(posedge clk) begin
    if (rst) begin
      fir_open <= 1'b0;
      fir_drop <= 1'b0;
      output_open <= 1'b0;
    end else begin
      if (fir_accept) begin
        fir_open <= ~fir_out_last;
      end
      if (fir_accept && fir_out_last) begin
        fir_drop <= 1'b0;
      end else if (fifo_flush && fir_open) begin
        fir_drop <= 1'b1;
      end
      output_open <= data_lookahead;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fir_dropped_q <= 1'b0;
    end else if (fir_flag_take) begin
      fir_dropped_q <= fir_flag_dropped;
    end
  end

  // CREDITS
  // A beat claims its FIFO entry when its read is issued or its filter word is taken, and
  // the entry comes back once the network side has read it.
  assign claim = issue | fir_claim;

  always_ff @(posedge clk) begin
    if (rst || fifo_flush) begin
      credits <= 5'd16;
    end else begin
      credits <= credits - 5'(claim) + credit_return;
    end
  end

  // BEAT REGISTER
  always_comb begin
    capture_user = {user_q, 1'b0};
    capture_user[USER_FIRST] = stage_first[STAGES-1];
    fir_user = 8'd0;
    fir_user[USER_FIRST] = ~fir_open;
    fir_user[USER_DROPPED] = fir_open ? fir_dropped_q : fir_flag_dropped;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= capture | fir_claim;
    end
  end

  always_ff @(posedge clk_output) begin
    if (capture) begin
      beat_data <= {sample_high, sample_low};
      beat_user <= capture_user;
      beat_last <= stage_last[STAGES-1];
    end else if (fir_claim) begin
      beat_data <= fir_out_data;
      beat_user <= fir_user;
      beat_last <= fir_out_last;
    end
  end

  assign fifo_valid = beat_valid;
  assign fifo_data = {beat_last, beat_user, beat_data};

  // LOOKAHEADS AND IDLE
  assign memory_lookahead = active | stage_valid[0] | stage_valid[1];
  assign data_lookahead = active | (|stage_valid[STAGES-2:0]) | fir_open | fir_flag_valid | fir_out_valid;
  assign output_idle = ~active & ~unload_start & ~fir_open & ~beat_valid;

endmodule
