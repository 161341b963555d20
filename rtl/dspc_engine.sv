// Compute engine: FFT passes and FIR blocks on the lanes over the data banks.
module dspc_engine
  import dspc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,     // opens the word clock gates in test
  input  logic [LANES-1:0] clk_lane,
  input  logic             clk_network,
  input  logic             clk_crossbar,
  input  logic             clk_twiddle,
  input  logic             clk_history,
  input  logic             clk_control,
  output logic             clk_en_next,
  output logic             fir_en_next,
  output logic             control_en_next,
  output logic             busy,
  input  logic             cfg_fir,
  input  logic [3:0]       cfg_log2n,
  input  logic [5:0]       cfg_half,
  input  logic [4:0]       cfg_shift,
  input  logic             cfg_continue,
  input  logic             fft_start,
  input  logic             fft_src,
  input  logic [1:0]       fft_shift0,
  output logic             fft_done,
  output logic             fft_dst,
  output logic [4:0]       fft_exp,
  input  logic             fir_clear,
  input  logic             tables_written,
  input  logic             fir_in_valid,
  output logic             fir_in_ready,
  input  logic [63:0]      fir_in_data,
  input  logic             fir_in_first,
  input  logic             fir_in_last,
  output logic             fir_out_valid,
  input  logic             fir_out_ready,
  output logic [63:0]      fir_out_data,
  output logic             fir_out_last,
  output logic [9:0]       mem_ce,
  output logic [9:0]       mem_we,
  output logic [9:0][7:0]  mem_addr,
  output logic [9:0][63:0] mem_wdata,
  input  logic [9:0][63:0] mem_rdata
);

  // DATAPATH MODE
  // The datapath takes the mode from a local copy, which keeps the
  // sequencer's flop out of the multiplier and crossbar paths. The copy is
  // one cycle late, and no datapath register uses the mode in the first two
  // cycles of a transform or filter block.
  logic fir_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      fir_mode <= 1'b0;
    end else begin
      fir_mode <= cfg_fir;
    end
  end

  // FFT SEQUENCING
  logic             source_buffer;
  logic             twiddle_valid;
  logic [3:0]       twiddle_span;
  logic [ISSUE_BITS-1:0] twiddle_cycle;
  logic             read_valid;
  logic [3:0]       read_span;
  logic             read_odd;
  logic [ISSUE_BITS-1:0] read_cycle;
  logic [3:0]       tree_span;
  logic [ISSUE_BITS-1:0] tree_cycle;
  logic             write_valid;
  logic [3:0]       write_span;
  logic             write_odd;
  logic [ISSUE_BITS-1:0] write_cycle;
  logic [1:0]       read_shift;
  logic             fft_running;
  logic [RESULT_SOURCES-1:0][31:0] result;

  dspc_fft_control u_fft_control (
    .clk           (clk_control),
    .rst           (rst),
    .log2n         (cfg_log2n),
    .start         (fft_start),
    .source        (fft_src),
    .first_shift   (fft_shift0),
    .result        (result),
    .source_buffer (source_buffer),
    .twiddle_valid (twiddle_valid),
    .twiddle_span  (twiddle_span),
    .twiddle_cycle (twiddle_cycle),
    .read_valid    (read_valid),
    .read_span     (read_span),
    .read_odd      (read_odd),
    .read_cycle    (read_cycle),
    .tree_span     (tree_span),
    .tree_cycle    (tree_cycle),
    .write_valid   (write_valid),
    .write_span    (write_span),
    .write_odd     (write_odd),
    .write_cycle   (write_cycle),
    .read_shift    (read_shift),
    .running       (fft_running),
    .done          (fft_done),
    .destination   (fft_dst),
    .exponent      (fft_exp)
  );

  // FIR SEQUENCING
  logic [LANES-1:0][63:0] staging;
  logic             request_valid;
  logic [1:0]       request_stage;
  logic [4:0]       request_tap;
  logic             request_history;
  logic [9:0]       request_history_word;
  logic             request_write;
  logic [9:0]       request_base;
  logic [2:0]       request_count;
  logic             block_load;
  logic             upper_write;
  logic             preload_load;
  logic [1:0]       preload_stage;
  logic             operand_load;
  logic             operand_carry;
  logic             operand_shift;
  logic [1:0]       operand_stage;
  logic             accumulate;
  logic             accumulate_first;
  logic             capture_first;
  logic             capture_second;
  logic             capture_last;
  logic             capture_carry;
  logic [2:0]       capture_count;
  logic             capture_restart;
  logic [BLOCK_WORD_BITS-1:0] output_lane;
  logic [63:0]      output_word;
  logic             fir_busy;
  logic             fir_clocks_needed;
  logic             fir_block_start;

  // Six lanes keep four blocks in flight, so that short filters run at the output port's rate.
  dspc_fir_control #(
    .OUTPUT_DEPTH (LANES == 6 ? 32 : 16)
  ) u_fir_control (
    .clk                  (clk),
    .rst                  (rst),
    .test_enable          (test_enable),
    .fir                  (cfg_fir),
    .half                 (cfg_half),
    .continued            (cfg_continue),
    .clear                (fir_clear),
    .tables_written       (tables_written),
    .in_valid             (fir_in_valid),
    .in_ready             (fir_in_ready),
    .in_data              (fir_in_data),
    .in_first             (fir_in_first),
    .in_last              (fir_in_last),
    .out_valid            (fir_out_valid),
    .out_ready            (fir_out_ready),
    .out_data             (fir_out_data),
    .out_last             (fir_out_last),
    .staging              (staging),
    .request_valid        (request_valid),
    .request_stage        (request_stage),
    .request_tap          (request_tap),
    .request_history      (request_history),
    .request_history_word (request_history_word),
    .request_write        (request_write),
    .request_base         (request_base),
    .request_count        (request_count),
    .block_load           (block_load),
    .upper_write          (upper_write),
    .preload_load         (preload_load),
    .preload_stage        (preload_stage),
    .operand_load         (operand_load),
    .operand_carry        (operand_carry),
    .operand_shift        (operand_shift),
    .operand_stage        (operand_stage),
    .accumulate           (accumulate),
    .accumulate_first     (accumulate_first),
    .capture_first        (capture_first),
    .capture_second       (capture_second),
    .capture_last         (capture_last),
    .capture_carry        (capture_carry),
    .capture_count        (capture_count),
    .capture_restart      (capture_restart),
    .output_lane          (output_lane),
    .output_word          (output_word),
    .busy                 (fir_busy),
    .clocks_needed        (fir_clocks_needed),
    .block_start          (fir_block_start)
  );

  assign busy = fft_running | fir_busy;
  assign clk_en_next = fft_running | fir_clocks_needed;
  assign fir_en_next = fir_clocks_needed;
  assign control_en_next = fft_running | fir_clocks_needed | fir_block_start;

  // ADDRESS GENERATORS
  logic [3:0]      history_returned;
  logic [1:0]      table_returned;
  logic [3:0][2:0] read_bank;
  logic [3:0]      read_high;
  logic            read_spare;
  logic            unit_twiddle;
  logic            radix2;
  logic            tree_half;
  logic            cube_load;
  logic [3:0][SOURCE_BITS-1:0] write_low;
  logic [3:0][SOURCE_BITS-1:0] write_high;
  logic            write_pair;
  logic [1:0]      write_rotate;
  logic [3:0][2:0] read_bank_y;
  logic [3:0]      read_high_y;
  logic            unit_twiddle_y;
  logic            twiddle_swap;

  dspc_agu u_agu (
    .clk              (clk_control),
    .rst              (rst),
    .fir              (cfg_fir),
    .active           (clk_en_next),
    .source           (source_buffer),
    .twiddle_valid    (twiddle_valid),
    .twiddle_span     (twiddle_span),
    .twiddle_cycle    (twiddle_cycle),
    .read_valid       (read_valid),
    .read_span        (read_span),
    .read_odd         (read_odd),
    .read_cycle       (read_cycle),
    .tree_span        (tree_span),
    .tree_cycle       (tree_cycle),
    .write_valid      (write_valid),
    .write_span       (write_span),
    .write_odd        (write_odd),
    .write_cycle      (write_cycle),
    .fir_valid        (request_valid),
    .fir_stage        (request_stage),
    .fir_tap          (request_tap),
    .fir_history      (request_history),
    .fir_history_word (request_history_word),
    .fir_write        (request_write),
    .fir_base         (request_base),
    .fir_count        (request_count),
    .mem_ce           (mem_ce),
    .mem_we           (mem_we),
    .mem_addr         (mem_addr),
    .history_returned (history_returned),
    .table_returned   (table_returned),
    .read_bank        (read_bank),
    .read_high        (read_high),
    .read_spare       (read_spare),
    .unit_twiddle     (unit_twiddle),
    .radix2           (radix2),
    .tree_half        (tree_half),
    .cube_load        (cube_load),
    .write_low        (write_low),
    .write_high       (write_high),
    .write_pair       (write_pair),
    .write_rotate     (write_rotate),
    .read_bank_y      (read_bank_y),
    .read_high_y      (read_high_y),
    .unit_twiddle_y   (unit_twiddle_y),
    .twiddle_swap     (twiddle_swap)
  );

  // CROSSBAR
  logic [3:0][33:0] lane_input;
  logic [3:0][63:0] crossbar_write;
  logic [3:0][33:0] lane_input_y;

  dspc_crossbar u_crossbar (
    .clk_crossbar (clk_crossbar),
    .bank_data    (mem_rdata[7:0]),
    .read_bank    (read_bank),
    .read_high    (read_high),
    .read_spare   (read_spare),
    .read_shift   (read_shift),
    .lane_input   (lane_input),
    .result       (result),
    .write_low    (write_low),
    .write_high   (write_high),
    .write_pair   (write_pair),
    .write_data   (crossbar_write),
    .read_bank_y  (read_bank_y),
    .read_high_y  (read_high_y),
    .lane_input_y (lane_input_y)
  );

  // Data banks take the crossbar in FFT mode and a FIR block's staged words,
  // rotated to their banks, in FIR mode. T0 and T1 are never written here.
  // Words 4 and 5 of a six-word block are written with the Y1 accumulation, when
  // the staging may already hold the next block, so they come from the network's
  // block register and land at the rotation of words 0 and 1.
  logic [3:0][63:0]       staging_words;
  logic [LANES-1:0][63:0] block_words;

  assign staging_words = LANES == 6 && upper_write ? {2{block_words[LANES-1 -: 2]}} : 256'(staging);

  for (genvar macro = 0; macro < NUM_MACROS; macro++) begin : gen_write_data
    if (macro < MACRO_T0) begin : gen_data_bank
      assign mem_wdata[macro] = fir_mode ? staging_words[2'(macro) - write_rotate] : crossbar_write[macro % 4];
    end else begin : gen_table
      assign mem_wdata[macro] = '0;
    end
  end

  // NETWORK
  logic [31:0]      twiddle;
  logic [LANES-1:0][35:0] network_operand;
  logic [31:0]      bypass_result;
  logic             result_half;
  logic [LANES-1:0][79:0] sum;
  logic [5:0][31:0] cube_twiddle;
  logic [31:0]      bypass_result_y;

  dspc_network u_network (
    .clk_network      (clk_network),
    .clk_history      (clk_history),
    .fir              (fir_mode),
    .output_shift     (cfg_shift),
    .lane_input       (lane_input),
    .radix2           (radix2),
    .tree_half        (tree_half),
    .cube_load        (cube_load),
    .twiddle          (twiddle),
    .operand          (network_operand),
    .bypass_result    (bypass_result),
    .result_half      (result_half),
    .staging          (staging),
    .block_load       (block_load),
    .block_words      (block_words),
    .preload_load     (preload_load),
    .preload_stage    (preload_stage),
    .operand_load     (operand_load),
    .operand_carry    (operand_carry),
    .operand_shift    (operand_shift),
    .operand_stage    (operand_stage),
    .history_data     (mem_rdata[3:0]),
    .history_returned (history_returned),
    .sum              (sum),
    .capture_first    (capture_first),
    .capture_second   (capture_second),
    .capture_last     (capture_last),
    .capture_carry    (capture_carry),
    .capture_count    (capture_count),
    .capture_restart  (capture_restart),
    .output_lane      (output_lane),
    .output_word      (output_word),
    .lane_input_y     (lane_input_y),
    .cube_twiddle     (cube_twiddle),
    .bypass_result_y  (bypass_result_y)
  );

  // TWIDDLE PATH
  logic [LANES-1:0][35:0] twiddle_operand;
  logic [LANES-1:0][31:0] lane_result;

  dspc_twiddle u_twiddle (
    .clk_twiddle       (clk_twiddle),
    .fir               (fir_mode),
    .table_data        (mem_rdata[MACRO_T1:MACRO_T0]),
    .table_returned    (table_returned),
    .unit_twiddle      (unit_twiddle),
    .tree_half         (tree_half),
    .cube_load         (cube_load),
    .cube              (lane_result[0]),
    .coefficient_stage (operand_stage),
    .twiddle           (twiddle),
    .operand           (twiddle_operand),
    .twiddle_swap      (twiddle_swap),
    .unit_twiddle_y    (unit_twiddle_y),
    .cubes             (lane_result),
    .cube_twiddle      (cube_twiddle)
  );

  // LANES
  // Lane 0 multiplies W^m by W^2m in FFT mode; B0 reaches the banks through
  // the network's bypass instead. At two lanes lane 0 also gives B2 W^2m in
  // second halves. At six lanes each of the two trees writes B0 through a
  // bypass of its own and B1 to B3 through three lanes.
  assign result[0] = result_half ? lane_result[0] : bypass_result;

  if (LANES == 6) begin : gen_six_results
    assign result[3:1] = lane_result[2:0];
    assign result[4] = bypass_result_y;
    assign result[7:5] = lane_result[5:3];
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    if (lane > 0 && LANES != 6) begin : gen_result
      assign result[lane] = lane_result[lane];
    end

    dspc_lane u_lane (
      .clk_lane         (clk_lane[lane]),
      .test_enable      (test_enable),
      .fir              (fir_mode),
      .operand_a        (network_operand[lane]),
      .operand_b        (twiddle_operand[lane]),
      .accumulate       (accumulate),
      .accumulate_first (accumulate_first),
      .result           (lane_result[lane]),
      .sum              (sum[lane])
    );
  end

endmodule
