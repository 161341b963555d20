// Pass sequencing, read shifts and block exponent of a transform.
module dspc_fft_control
  import dspc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [3:0]       log2n,
  input  logic             start,
  input  logic             source,
  input  logic [1:0]       first_shift,
  input  logic [RESULT_SOURCES-1:0][31:0] result,  // written results, {im, re}
  output logic             source_buffer,   // buffer read by pass 0 of the running transform
  output logic             twiddle_valid,
  output logic [3:0]       twiddle_span,
  output logic [ISSUE_BITS-1:0] twiddle_cycle,
  output logic             read_valid,
  output logic [3:0]       read_span,
  output logic             read_odd,        // pass index is odd
  output logic [ISSUE_BITS-1:0] read_cycle,
  output logic [3:0]       tree_span,
  output logic [ISSUE_BITS-1:0] tree_cycle,
  output logic             write_valid,
  output logic [3:0]       write_span,
  output logic             write_odd,
  output logic [ISSUE_BITS-1:0] write_cycle,
  output logic [1:0]       read_shift,
  output logic             running,
  output logic             done,
  output logic             destination,
  output logic [4:0]       exponent
);

  // Entry k of the pipeline is the butterfly issued k cycles ago. Its twiddle
  // is requested from entry 0, its words from entry 3 and written from entry
  // 14; its results reach the lane outputs with entry 14. At six lanes an
  // entry is a job of four words, read from entry 5 and written from entry 15,
  // and its results reach the lane outputs with entry 16.
  localparam int TWIDDLE_ENTRY = 0;
  localparam int READ_ENTRY = LANES == 6 ? 5 : 3;
  localparam int SHIFT_ENTRY = LANES == 6 ? 8 : 6;
  localparam int TREE_ENTRY = LANES == 6 ? 10 : 8;
  localparam int WRITE_ENTRY = LANES == 6 ? 15 : 14;
  localparam int DONE_ENTRY = LANES == 6 ? 16 : 15;
  localparam int FLAG_ENTRY = LANES == 6 ? 16 : 14;

  // ISSUE
  // A pass of span s = log2n - 2p has butterflies of L = 2^s points; span 2
  // or 1 is the last pass. A pass issues N/4 cycles at four lanes and N/2 at
  // two, where each butterfly takes two. At six lanes the count runs over frames
  // of four cycles, in which three jobs issue and the fourth cycle is left free
  // for the W^3m products. After the last butterfly of a pass the issue waits
  // until the next pass's first read can follow the last write: ten cycles
  // after a pass of shared words (span 3 and more), eleven after the others.
  logic       issuing;
  logic [3:0] wait_count;
  logic [ISSUE_BITS-1:0] last_cycle;
  logic       issue_valid;
  logic [3:0] issue_span;
  logic       issue_odd;
  logic       issue_first_pass;
  logic [ISSUE_BITS-1:0] issue_cycle;
  logic [7:0] issue_job;
  logic       final_entry;

  // Pass cycle of the last job at six lanes: job k issues in cycle 4 (k / 3) + k mod 3.
  function automatic logic [ISSUE_BITS-1:0] last_frame_cycle(input logic [3:0] size);
    case (size)
      4'd6: last_frame_cycle = ISSUE_BITS'(9);
      4'd7: last_frame_cycle = ISSUE_BITS'(20);
      4'd8: last_frame_cycle = ISSUE_BITS'(41);
      4'd9: last_frame_cycle = ISSUE_BITS'(84);
      4'd10: last_frame_cycle = ISSUE_BITS'(169);
      default: last_frame_cycle = ISSUE_BITS'(340);
    endcase
  endfunction

  assign final_entry = issue_span <= 4'd2 && issue_cycle == last_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      issuing <= 1'b0;
      wait_count <= '0;
      last_cycle <= '0;
      issue_valid <= 1'b0;
      issue_span <= '0;
      issue_odd <= 1'b0;
      issue_first_pass <= 1'b0;
      issue_cycle <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      wait_count <= '0;
      last_cycle <= LANES == 6 ? last_frame_cycle(log2n)
                               : ISSUE_BITS'((11'd1 << (log2n - 4'(LANES / 2))) - 11'd1);
      issue_valid <= 1'b1;
      issue_span <= log2n;
      issue_odd <= 1'b0;
      issue_first_pass <= 1'b1;
      issue_cycle <= '0;
    end else if (issue_valid) begin
      if (issue_cycle != last_cycle) begin
        issue_cycle <= issue_cycle + 1'b1;
      end else if (final_entry) begin
        issuing <= 1'b0;
        issue_valid <= 1'b0;
      end else begin
        issue_valid <= 1'b0;
        issue_span <= issue_span - 4'd2;
        issue_odd <= ~issue_odd;
        issue_first_pass <= 1'b0;
        issue_cycle <= '0;
        wait_count <= (issue_span >= 4'd3) ? 4'd9 : 4'd10;
      end
    end else if (issuing) begin
      if (wait_count == 4'd0) begin
        issue_valid <= 1'b1;
      end else begin
        wait_count <= wait_count - 4'd1;
      end
    end
  end

  // JOB COUNT
  // At six lanes an entry carries its job's index in the pass rather than the pass cycle.
  if (LANES == 6) begin : gen_six_lanes
    always_ff @(posedge clk) begin
      if (rst || !issue_valid) begin
        issue_job <= '0;
      end else if (issue_cycle[1:0] != 2'd3) begin
        issue_job <= issue_job + 8'd1;
      end
    end
  end else begin : gen_pass_cycles
    assign issue_job = '0;
  end

  // ENTRY PIPELINE
  logic [DONE_ENTRY:0]       entry_valid;
  logic [DONE_ENTRY:0]       entry_last;
  logic [WRITE_ENTRY:0]      entry_first;
  logic [WRITE_ENTRY:0]      entry_first_pass;
  logic [WRITE_ENTRY:0]      entry_odd;
  logic [WRITE_ENTRY:0][3:0] entry_span;
  logic [WRITE_ENTRY:0][ISSUE_BITS-1:0] entry_cycle;

  assign entry_valid[0] = LANES == 6 ? issue_valid && issue_cycle[1:0] != 2'd3 : issue_valid;
  assign entry_last[0] = issue_valid & final_entry;
  assign entry_first[0] = issue_cycle == '0;
  assign entry_first_pass[0] = issue_first_pass;
  assign entry_odd[0] = issue_odd;
  assign entry_span[0] = issue_span;
  assign entry_cycle[0] = LANES == 6 ? ISSUE_BITS'(issue_job) : issue_cycle;

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid[DONE_ENTRY:1] <= '0;
      entry_last[DONE_ENTRY:1] <= '0;
    end else begin
      entry_valid[DONE_ENTRY:1] <= entry_valid[DONE_ENTRY - 1:0];
      entry_last[DONE_ENTRY:1] <= entry_last[DONE_ENTRY - 1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      entry_first[WRITE_ENTRY:1] <= entry_first[WRITE_ENTRY - 1:0];
      entry_first_pass[WRITE_ENTRY:1] <= entry_first_pass[WRITE_ENTRY - 1:0];
      entry_odd[WRITE_ENTRY:1] <= entry_odd[WRITE_ENTRY - 1:0];
      entry_span[WRITE_ENTRY:1] <= entry_span[WRITE_ENTRY - 1:0];
      entry_cycle[WRITE_ENTRY:1] <= entry_cycle[WRITE_ENTRY - 1:0];
    end
  end

  assign twiddle_valid = entry_valid[TWIDDLE_ENTRY];
  assign twiddle_span = entry_span[TWIDDLE_ENTRY];
  assign twiddle_cycle = entry_cycle[TWIDDLE_ENTRY];
  assign read_valid = entry_valid[READ_ENTRY];
  assign read_span = entry_span[READ_ENTRY];
  assign read_odd = entry_odd[READ_ENTRY];
  assign read_cycle = entry_cycle[READ_ENTRY];
  assign tree_span = entry_span[TREE_ENTRY];
  assign tree_cycle = entry_cycle[TREE_ENTRY];
  assign write_valid = entry_valid[WRITE_ENTRY];
  assign write_span = entry_span[WRITE_ENTRY];
  assign write_odd = entry_odd[WRITE_ENTRY];
  assign write_cycle = entry_cycle[WRITE_ENTRY];

  // MAGNITUDE
  // Three flags record whether any written part reached 5793, 11584 or
  // 23167, the limits of read shifts 1, 2 and 3.
  localparam logic signed [15:0] LIMIT_1 = 16'sd5793;
  localparam logic signed [15:0] LIMIT_2 = 16'sd11584;
  localparam logic signed [15:0] LIMIT_3 = 16'sd23167;

  function automatic logic [2:0] magnitude(input logic [15:0] value);
    logic signed [15:0] part;
    part = value;
    magnitude[0] = part >= LIMIT_1 || part <= -LIMIT_1;
    magnitude[1] = part >= LIMIT_2 || part <= -LIMIT_2;
    magnitude[2] = part >= LIMIT_3 || part <= -LIMIT_3;
  endfunction

  logic [2:0] result_flags;
  logic [2:0] pass_flags;
  logic [1:0] next_shift;
  logic [1:0] start_shift;

  always_comb begin
    result_flags = '0;
    for (int lane = 0; lane < RESULT_SOURCES; lane++) begin
      result_flags = result_flags | magnitude(result[lane][15:0]) | magnitude(result[lane][31:16]);
    end
  end

  always_comb begin
    if (entry_first_pass[SHIFT_ENTRY]) begin
      next_shift = start_shift;
    end else if (pass_flags[2]) begin
      next_shift = 2'd3;
    end else if (pass_flags[1]) begin
      next_shift = 2'd2;
    end else if (pass_flags[0]) begin
      next_shift = 2'd1;
    end else begin
      next_shift = 2'd0;
    end
  end

  // SHIFT AND EXPONENT
  // The first entry of a pass takes its shift from the flags of the pass
  // before, which has written its last result by then.
  always_ff @(posedge clk) begin
    if (rst) begin
      pass_flags <= '0;
      read_shift <= '0;
      exponent <= '0;
    end else if (entry_valid[SHIFT_ENTRY] && entry_first[SHIFT_ENTRY]) begin
      pass_flags <= '0;
      read_shift <= next_shift;
      exponent <= (entry_first_pass[SHIFT_ENTRY] ? 5'd0 : exponent) + 5'(next_shift);
    end else if (entry_valid[FLAG_ENTRY]) begin
      pass_flags <= pass_flags | result_flags;
    end
  end

  // STATUS
  // floor(n/2) radix-4 passes and a radix-2 pass for odd n
  logic passes_odd;

  assign passes_odd = log2n[1] ^ log2n[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      done <= 1'b0;
      source_buffer <= 1'b0;
      start_shift <= '0;
      destination <= 1'b0;
    end else begin
      done <= entry_valid[DONE_ENTRY] & entry_last[DONE_ENTRY];
      if (start) begin
        running <= 1'b1;
        source_buffer <= source;
        start_shift <= first_shift;
        destination <= source ^ passes_odd;
      end else if (entry_valid[DONE_ENTRY] && entry_last[DONE_ENTRY]) begin
        running <= 1'b0;
      end
    end
  end

endmodule
