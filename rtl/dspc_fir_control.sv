// FIR block scheduling: sample staging, history pointer, lane controls and result buffer.
module dspc_fir_control
  import dspc_pkg::*;
#(
  parameter int OUTPUT_DEPTH = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,
  input  logic             fir,
  input  logic [5:0]       half,
  input  logic             continued,
  input  logic             clear,
  input  logic             tables_written,    // a table load since the last block
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [63:0]      in_data,
  input  logic             in_first,
  input  logic             in_last,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [63:0]      out_data,
  output logic             out_last,
  output logic [LANES-1:0][63:0] staging,
  // request for the next cycle
  output logic             request_valid,
  output logic [1:0]       request_stage,
  output logic [4:0]       request_tap,
  output logic             request_history,
  output logic [9:0]       request_history_word,
  output logic             request_write,
  output logic [9:0]       request_base,
  output logic [2:0]       request_count,
  // datapath controls
  output logic             block_load,
  output logic             upper_write,       // words 4 and 5 of a six-word block
  output logic             preload_load,
  output logic [1:0]       preload_stage,
  output logic             operand_load,
  output logic             operand_carry,     // the load shifts in history word k0 - 1
  output logic             operand_shift,
  output logic [1:0]       operand_stage,
  output logic             accumulate,
  output logic             accumulate_first,
  output logic             capture_first,
  output logic             capture_second,
  output logic             capture_last,
  output logic             capture_carry,
  output logic [2:0]       capture_count,
  output logic             capture_restart,
  output logic [BLOCK_WORD_BITS-1:0] output_lane,
  input  logic [63:0]      output_word,
  output logic             busy,
  output logic             clocks_needed,
  output logic             block_start
);

  localparam int POINTER_BITS = $clog2(OUTPUT_DEPTH);
  localparam int COUNT_BITS = $clog2(OUTPUT_DEPTH + 1);

  // Stages of the request pipeline: 0 is the cycle of the memory request,
  // 3 the cycle of its read data, 7 the product's accumulation and 8 the
  // cycle in which an accumulator holds a finished sum.
  localparam int PRELOAD_STAGE = 2;
  localparam int OPERAND_STAGE = 3;
  localparam int ACCUMULATE_STAGE = 7;
  localparam int CAPTURE_STAGE = 8;

  // STAGING
  // One packet word a lane waits here for its block. A word may enter in the
  // cycle in which the block empties the staging.
  logic [2:0] staged;
  logic       staged_last;
  logic       restart;
  logic       staging_full;
  logic       emptying;
  logic       accept;
  logic [2:0] staged_base;

  assign staging_full = staged == 3'(LANES) || staged_last;
  assign in_ready = fir && !rst && (!staging_full || emptying);
  assign accept = in_valid && in_ready;
  assign staged_base = emptying ? 3'd0 : staged;

  for (genvar word = 0; word < LANES; word++) begin : gen_staging
    logic word_clk;

    dspc_enable_gate u_gate (
      .clk         (clk),
      .enable      (accept && staged_base[BLOCK_WORD_BITS-1:0] == BLOCK_WORD_BITS'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [63:0] data;

    always_ff @(posedge word_clk) begin
      data <= in_data;
    end

    assign staging[word] = data;
  end

  // BLOCK START
  // A block starts when the previous block issues its last request, the
  // staging holds a block and the result buffer has room for it, counting
  // every result still on its way.
  logic [4:0]            last_tap;
  logic                  plan_valid;
  logic [1:0]            plan_stage;
  logic [4:0]            plan_tap;
  logic [9:0]            plan_base;
  logic [5:0]            plan_length;
  logic [2:0]            plan_count;
  logic                  plan_last;
  logic                  plan_restart;
  logic                  plan_carry;
  logic                  reload;
  logic                  plan_end;
  logic                  start;
  logic [9:0]            pointer;
  logic [5:0]            history_length;
  logic [5:0]            kept_length;
  logic [COUNT_BITS-1:0] claimed;
  logic                  released;

  assign last_tap = 5'(half - 6'd1);
  assign plan_end = !plan_valid || (plan_stage == 2'd2 && plan_tap == last_tap);
  assign start = fir && plan_end && staging_full && !emptying && (32'(claimed) + 32'(staged) <= OUTPUT_DEPTH);
  assign kept_length = restart ? 6'd0 : history_length;

  // CARRY STAGE
  // Lane 0's even output adds Y1 of the word before the block, which the previous block
  // formed with the taps of its time. After a table load the first block recomputes it
  // with the new taps in a stage of its own (stage 3, between Y0 and Y1), with the chain
  // shifted back by one word, so that it costs T/2 cycles once.
  logic [1:0] next_stage;

  always_comb begin
    case (plan_stage)
      2'd0: next_stage = plan_carry ? 2'd3 : 2'd1;
      2'd3: next_stage = 2'd1;
      default: next_stage = plan_stage + 2'd1;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      staged <= '0;
      staged_last <= 1'b0;
      restart <= 1'b1;
      reload <= 1'b0;
      plan_valid <= 1'b0;
      plan_stage <= '0;
      plan_tap <= '0;
      pointer <= '0;
      history_length <= '0;
      claimed <= '0;
    end else begin
      staged <= staged_base + 3'(accept);
      staged_last <= (staged_last && !emptying) || (accept && in_last);
      restart <= (restart && !start) || clear || (accept && in_first && !continued);
      reload <= (reload && !start) || tables_written;
      claimed <= claimed + (start ? COUNT_BITS'(staged) : '0) - COUNT_BITS'(released);
      if (start) begin
        plan_valid <= 1'b1;
        plan_stage <= '0;
        plan_tap <= '0;
        pointer <= pointer + 10'(staged);
        // saturates above the oldest word a tap can read (k0 - 31)
        history_length <= (kept_length + 6'(staged) > 6'd32) ? 6'd32 : kept_length + 6'(staged);
      end else if (plan_valid) begin
        if (plan_tap != last_tap) begin
          plan_tap <= plan_tap + 5'd1;
        end else if (plan_stage != 2'd2) begin
          plan_tap <= '0;
          plan_stage <= next_stage;
        end else begin
          plan_valid <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      plan_base <= pointer;
      plan_length <= kept_length;
      plan_count <= staged;
      plan_last <= staged_last;
      plan_restart <= restart;
      plan_carry <= reload && !restart;
    end
  end

  // REQUESTS
  // History word k0 - i feeds lane 0 in tap i; words before the start of the
  // history are not read and enter as zero.
  assign request_valid = plan_valid;
  assign request_stage = plan_stage;
  assign request_tap = plan_tap;
  assign request_history = plan_stage == 2'd3 ? 6'(plan_tap) < plan_length
                                             : plan_tap != 5'd0 && 6'(plan_tap) <= plan_length;
  assign request_history_word = plan_base - 10'(plan_tap) - 10'(plan_stage == 2'd3);
  assign request_write = plan_stage == 2'd0 && plan_tap == 5'd0;
  assign request_base = plan_base;
  assign request_count = plan_count;

  // REQUEST PIPELINE
  logic [CAPTURE_STAGE:0]      stage_valid;
  logic [CAPTURE_STAGE:0][1:0] stage_subfilter;
  logic [CAPTURE_STAGE:0]      stage_first;
  logic [CAPTURE_STAGE:0]      stage_end;
  logic [CAPTURE_STAGE:0][2:0] stage_count;
  logic [CAPTURE_STAGE:0]      stage_last;
  logic [CAPTURE_STAGE:0]      stage_restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[CAPTURE_STAGE - 1:0], plan_valid};
    end
  end

  always_ff @(posedge clk) begin
    if (plan_valid || stage_valid != '0) begin
      stage_subfilter <= {stage_subfilter[CAPTURE_STAGE - 1:0], plan_stage};
      stage_first <= {stage_first[CAPTURE_STAGE - 1:0], plan_tap == 5'd0};
      stage_end <= {stage_end[CAPTURE_STAGE - 1:0], plan_tap == last_tap};
      stage_count <= {stage_count[CAPTURE_STAGE - 1:0], plan_count};
      stage_last <= {stage_last[CAPTURE_STAGE - 1:0], plan_last};
      stage_restart <= {stage_restart[CAPTURE_STAGE - 1:0], plan_restart};
    end
  end

  assign emptying = stage_valid[0] && stage_subfilter[0] == 2'd0 && stage_first[0];
  assign block_load = emptying;
  assign upper_write = stage_valid[0] && stage_subfilter[0] == 2'd1 && stage_first[0];
  assign preload_load = stage_valid[PRELOAD_STAGE] && stage_first[PRELOAD_STAGE];
  assign preload_stage = stage_subfilter[PRELOAD_STAGE];
  assign operand_load = stage_valid[OPERAND_STAGE] && stage_first[OPERAND_STAGE];
  assign operand_carry = stage_subfilter[OPERAND_STAGE] == 2'd3;
  assign operand_shift = stage_valid[OPERAND_STAGE] && !stage_first[OPERAND_STAGE];
  assign operand_stage = stage_subfilter[OPERAND_STAGE];
  assign accumulate = stage_valid[ACCUMULATE_STAGE];
  assign accumulate_first = stage_first[ACCUMULATE_STAGE];

  logic finished;

  assign finished = stage_valid[CAPTURE_STAGE] && stage_end[CAPTURE_STAGE];
  assign capture_first = finished && stage_subfilter[CAPTURE_STAGE] == 2'd0;
  assign capture_second = finished && stage_subfilter[CAPTURE_STAGE] == 2'd1;
  assign capture_last = finished && stage_subfilter[CAPTURE_STAGE] == 2'd2;
  assign capture_carry = finished && stage_subfilter[CAPTURE_STAGE] == 2'd3;
  assign capture_count = stage_count[CAPTURE_STAGE];
  assign capture_restart = stage_restart[CAPTURE_STAGE];

  // RESULT WORDS
  // The post-adders hold a result pair a lane; one lane a cycle is
  // shifted, then saturated into the network's output register, and written
  // to the result buffer in the cycle after.
  logic       draining;
  logic [2:0] drain_count;
  logic       drain_last;
  logic       result_write;
  logic       result_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b0;
      output_lane <= '0;
    end else if (capture_last) begin
      draining <= 1'b1;
      output_lane <= '0;
    end else if (draining) begin
      draining <= output_lane != BLOCK_WORD_BITS'(LANES - 1);
      output_lane <= output_lane + BLOCK_WORD_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (capture_last) begin
      drain_count <= capture_count;
      drain_last <= stage_last[CAPTURE_STAGE];
    end
  end

  logic shift_write;
  logic shift_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      shift_write <= 1'b0;
      result_write <= 1'b0;
    end else begin
      shift_write <= draining && 3'(output_lane) < drain_count;
      result_write <= shift_write;
    end
  end

  always_ff @(posedge clk) begin
    shift_last <= drain_last && 3'(output_lane) == drain_count - 3'd1;
    result_last <= shift_last;
  end

  // RESULT BUFFER
  logic [OUTPUT_DEPTH-1:0][63:0] buffer_data;
  logic [OUTPUT_DEPTH-1:0]       buffer_last;
  logic [POINTER_BITS-1:0]       write_pointer;
  logic [POINTER_BITS-1:0]       read_pointer;
  logic [COUNT_BITS-1:0]         occupancy;

  // Each word has a clock gate of its own, so the buffer holds still between writes.
  for (genvar word = 0; word < OUTPUT_DEPTH; word++) begin : gen_result
    logic word_clk;

    dspc_enable_gate u_gate (
      .clk         (clk),
      .enable      (result_write && write_pointer == POINTER_BITS'(word)),
      .test_enable (test_enable),
      .gated_clk   (word_clk)
    );

    logic [63:0] data;
    logic        last;

    always_ff @(posedge word_clk) begin
      data <= output_word;
      last <= result_last;
    end

    assign buffer_data[word] = data;
    assign buffer_last[word] = last;
  end

  assign out_valid = occupancy != '0;
  assign out_data = buffer_data[read_pointer];
  assign out_last = out_valid && buffer_last[read_pointer];
  assign released = out_valid && out_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupancy <= '0;
    end else begin
      if (result_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (released) begin
        read_pointer <= read_pointer + 1'b1;
      end
      occupancy <= occupancy + COUNT_BITS'(result_write) - COUNT_BITS'(released);
    end
  end

  // STATUS
  assign busy = staged != 3'd0 || claimed != '0;
  assign clocks_needed = plan_valid || stage_valid != '0 || draining;
  assign block_start = start;

endmodule
