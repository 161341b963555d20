module dspc_power_gate_check (
  input logic core_clk,
  input logic noc_clk,
  input bit   checks_on,
  input bit   idle_window
);

  localparam int LANES = dspc_pkg::LANES;
  localparam int RESULT_WORDS = (LANES == 6) ? 32 : 16;   // the engine's FIR result buffer

  localparam logic [2:0] STATE_TWIDDLE = 3'd2;  // input interface states
  localparam logic [2:0] STATE_COEF = 3'd3;

  // CONTROL GATE
  // Edges that the FFT control and the address generator need
  logic       block_started;
  logic [8:0] control_need;

  always_ff @(posedge core_clk) begin
    block_started <= dut.u_engine.fir_block_start;
  end

  assign control_need = {dut.u_engine.clk_en_next,
                         |{dut.u_engine.u_agu.read_issued, dut.u_engine.u_agu.read_waiting,
                           dut.u_engine.u_agu.read_returned},
                         |dut.u_engine.u_agu.mem_ce,
                         block_started,
                         dut.u_engine.u_fir_control.plan_valid,
                         dut.u_engine.u_fft_control.issuing | (|dut.u_engine.u_fft_control.entry_valid),
                         dut.u_engine.u_fft_control.done,
                         dut.u_engine.u_fft_control.running,
                         dut.u_engine.fft_start};

  // FREE-RUNNING COPIES
  // Both units run again here on the ungated clock from the same inputs. A register
  // that parts from its copy was held on an edge that would have moved it. Registers
  // without a reset are compared too, so both must start from the same values, which
  // the simulator's zero start gives.
  dspc_fft_control free_fft_control (
    .clk           (core_clk),
    .rst           (dut.core_rst),
    .log2n         (dut.u_engine.cfg_log2n),
    .start         (dut.u_engine.fft_start),
    .source        (dut.u_engine.fft_src),
    .first_shift   (dut.u_engine.fft_shift0),
    .result        (dut.u_engine.result),
    .source_buffer (),
    .twiddle_valid (),
    .twiddle_span  (),
    .twiddle_cycle (),
    .read_valid    (),
    .read_span     (),
    .read_odd      (),
    .read_cycle    (),
    .tree_span     (),
    .tree_cycle    (),
    .write_valid   (),
    .write_span    (),
    .write_odd     (),
    .write_cycle   (),
    .read_shift    (),
    .running       (),
    .done          (),
    .destination   (),
    .exponent      ()
  );

  dspc_agu free_agu (
    .clk              (core_clk),
    .rst              (dut.core_rst),
    .fir              (dut.u_engine.cfg_fir),
    .active           (dut.u_engine.clk_en_next),
    .source           (dut.u_engine.source_buffer),
    .twiddle_valid    (dut.u_engine.twiddle_valid),
    .twiddle_span     (dut.u_engine.twiddle_span),
    .twiddle_cycle    (dut.u_engine.twiddle_cycle),
    .read_valid       (dut.u_engine.read_valid),
    .read_span        (dut.u_engine.read_span),
    .read_odd         (dut.u_engine.read_odd),
    .read_cycle       (dut.u_engine.read_cycle),
    .tree_span        (dut.u_engine.tree_span),
    .tree_cycle       (dut.u_engine.tree_cycle),
    .write_valid      (dut.u_engine.write_valid),
    .write_span       (dut.u_engine.write_span),
    .write_odd        (dut.u_engine.write_odd),
    .write_cycle      (dut.u_engine.write_cycle),
    .fir_valid        (dut.u_engine.request_valid),
    .fir_stage        (dut.u_engine.request_stage),
    .fir_tap          (dut.u_engine.request_tap),
    .fir_history      (dut.u_engine.request_history),
    .fir_history_word (dut.u_engine.request_history_word),
    .fir_write        (dut.u_engine.request_write),
    .fir_base         (dut.u_engine.request_base),
    .fir_count        (dut.u_engine.request_count),
    .mem_ce           (),
    .mem_we           (),
    .mem_addr         (),
    .history_returned (),
    .table_returned   (),
    .read_bank        (),
    .read_high        (),
    .read_spare       (),
    .unit_twiddle     (),
    .radix2           (),
    .tree_half        (),
    .cube_load        (),
    .write_low        (),
    .write_high       (),
    .write_pair       (),
    .write_rotate     (),
    .read_bank_y      (),
    .read_high_y      (),
    .unit_twiddle_y   (),
    .twiddle_swap     ()
  );

  // REGISTER COMPARE
  // The address generator has three more registers at two lanes, for the butterfly halves.
  localparam int FFT_REGISTERS = 23;
  localparam int AGU_REGISTERS = LANES == 2 ? 21 : 18;

  logic [FFT_REGISTERS-1:0] fft_differs;
  logic [AGU_REGISTERS-1:0] agu_differs;
  string                    fft_names [FFT_REGISTERS];
  string                    agu_names [21];

  initial begin
    fft_names = '{"issuing", "wait_count", "last_cycle", "issue_valid", "issue_span", "issue_odd",
                  "issue_first_pass", "issue_cycle", "entry_valid", "entry_last", "entry_first",
                  "entry_first_pass", "entry_odd", "entry_span", "entry_cycle", "pass_flags",
                  "read_shift", "exponent", "running", "done", "source_buffer", "start_shift",
                  "destination"};
    agu_names = '{"mem_ce", "mem_we", "mem_addr", "read_issued", "read_waiting", "read_returned",
                  "write_rotate", "bank_delay", "high_delay", "spare_delay", "read_bank", "read_high",
                  "read_spare", "unit_twiddle", "radix2", "write_low", "write_high", "write_pair",
                  "tree_half", "cube_delay", "cube_load"};
  end

  assign fft_differs[0] = free_fft_control.issuing != dut.u_engine.u_fft_control.issuing;
  assign fft_differs[1] = free_fft_control.wait_count != dut.u_engine.u_fft_control.wait_count;
  assign fft_differs[2] = free_fft_control.last_cycle != dut.u_engine.u_fft_control.last_cycle;
  assign fft_differs[3] = free_fft_control.issue_valid != dut.u_engine.u_fft_control.issue_valid;
  assign fft_differs[4] = free_fft_control.issue_span != dut.u_engine.u_fft_control.issue_span;
  assign fft_differs[5] = free_fft_control.issue_odd != dut.u_engine.u_fft_control.issue_odd;
  assign fft_differs[6] = free_fft_control.issue_first_pass != dut.u_engine.u_fft_control.issue_first_pass;
  assign fft_differs[7] = free_fft_control.issue_cycle != dut.u_engine.u_fft_control.issue_cycle;
  assign fft_differs[8] = free_fft_control.entry_valid != dut.u_engine.u_fft_control.entry_valid;
  assign fft_differs[9] = free_fft_control.entry_last != dut.u_engine.u_fft_control.entry_last;
  assign fft_differs[10] = free_fft_control.entry_first != dut.u_engine.u_fft_control.entry_first;
  assign fft_differs[11] = free_fft_control.entry_first_pass != dut.u_engine.u_fft_control.entry_first_pass;
  assign fft_differs[12] = free_fft_control.entry_odd != dut.u_engine.u_fft_control.entry_odd;
  assign fft_differs[13] = free_fft_control.entry_span != dut.u_engine.u_fft_control.entry_span;
  assign fft_differs[14] = free_fft_control.entry_cycle != dut.u_engine.u_fft_control.entry_cycle;
  assign fft_differs[15] = free_fft_control.pass_flags != dut.u_engine.u_fft_control.pass_flags;
  assign fft_differs[16] = free_fft_control.read_shift != dut.u_engine.u_fft_control.read_shift;
  assign fft_differs[17] = free_fft_control.exponent != dut.u_engine.u_fft_control.exponent;
  assign fft_differs[18] = free_fft_control.running != dut.u_engine.u_fft_control.running;
  assign fft_differs[19] = free_fft_control.done != dut.u_engine.u_fft_control.done;
  assign fft_differs[20] = free_fft_control.source_buffer != dut.u_engine.u_fft_control.source_buffer;
  assign fft_differs[21] = free_fft_control.start_shift != dut.u_engine.u_fft_control.start_shift;
  assign fft_differs[22] = free_fft_control.destination != dut.u_engine.u_fft_control.destination;

  assign agu_differs[0] = free_agu.mem_ce != dut.u_engine.u_agu.mem_ce;
  assign agu_differs[1] = free_agu.mem_we != dut.u_engine.u_agu.mem_we;
  assign agu_differs[2] = free_agu.mem_addr != dut.u_engine.u_agu.mem_addr;
  assign agu_differs[3] = free_agu.read_issued != dut.u_engine.u_agu.read_issued;
  assign agu_differs[4] = free_agu.read_waiting != dut.u_engine.u_agu.read_waiting;
  assign agu_differs[5] = free_agu.read_returned != dut.u_engine.u_agu.read_returned;
  assign agu_differs[6] = free_agu.write_rotate != dut.u_engine.u_agu.write_rotate;
  assign agu_differs[7] = free_agu.bank_delay != dut.u_engine.u_agu.bank_delay;
  assign agu_differs[8] = free_agu.high_delay != dut.u_engine.u_agu.high_delay;
  assign agu_differs[9] = free_agu.spare_delay != dut.u_engine.u_agu.spare_delay;
  assign agu_differs[10] = free_agu.read_bank != dut.u_engine.u_agu.read_bank;
  assign agu_differs[11] = free_agu.read_high != dut.u_engine.u_agu.read_high;
  assign agu_differs[12] = free_agu.read_spare != dut.u_engine.u_agu.read_spare;
  assign agu_differs[13] = free_agu.unit_twiddle != dut.u_engine.u_agu.unit_twiddle;
  assign agu_differs[14] = free_agu.radix2 != dut.u_engine.u_agu.radix2;
  assign agu_differs[15] = free_agu.write_low != dut.u_engine.u_agu.write_low;
  assign agu_differs[16] = free_agu.write_high != dut.u_engine.u_agu.write_high;
  assign agu_differs[17] = free_agu.write_pair != dut.u_engine.u_agu.write_pair;

  if (LANES == 2) begin : gen_two_lane_agu
    assign agu_differs[18] = free_agu.tree_half != dut.u_engine.u_agu.tree_half;
    assign agu_differs[19] = free_agu.gen_two_lane_modes.cube_delay
                             != dut.u_engine.u_agu.gen_two_lane_modes.cube_delay;
    assign agu_differs[20] = free_agu.cube_load != dut.u_engine.u_agu.cube_load;
  end

  // At six lanes the FFT control counts jobs, and the address generator has the second
  // tree's selects, the table parity and the W^3m load besides.
  if (LANES == 6) begin : gen_six_lane_copies
    localparam int SIX_REGISTERS = 10;

    logic [SIX_REGISTERS-1:0] six_differs;
    logic                     six_differed;
    string                    six_names [SIX_REGISTERS];

    initial begin
      six_names = '{"issue_job", "swap_delay", "twiddle_swap", "bank_delay_y", "high_delay_y",
                    "read_bank_y", "read_high_y", "unit_twiddle_y", "read_before", "cube_load"};
    end

    assign six_differs[0] = free_fft_control.issue_job != dut.u_engine.u_fft_control.issue_job;
    assign six_differs[1] = free_agu.gen_paired_tables.swap_delay
                            != dut.u_engine.u_agu.gen_paired_tables.swap_delay;
    assign six_differs[2] = free_agu.twiddle_swap != dut.u_engine.u_agu.twiddle_swap;
    assign six_differs[3] = free_agu.gen_second_tree.bank_delay_y
                            != dut.u_engine.u_agu.gen_second_tree.bank_delay_y;
    assign six_differs[4] = free_agu.gen_second_tree.high_delay_y
                            != dut.u_engine.u_agu.gen_second_tree.high_delay_y;
    assign six_differs[5] = free_agu.read_bank_y != dut.u_engine.u_agu.read_bank_y;
    assign six_differs[6] = free_agu.read_high_y != dut.u_engine.u_agu.read_high_y;
    assign six_differs[7] = free_agu.unit_twiddle_y != dut.u_engine.u_agu.unit_twiddle_y;
    assign six_differs[8] = free_agu.gen_six_lane_modes.read_before
                            != dut.u_engine.u_agu.gen_six_lane_modes.read_before;
    assign six_differs[9] = free_agu.cube_load != dut.u_engine.u_agu.cube_load;

    always_ff @(posedge core_clk) begin
      six_differed <= six_differs != '0;
    end

    function automatic string six_differing(input logic [SIX_REGISTERS-1:0] mask);
      string text;
      text = "";
      for (int index = 0; index < SIX_REGISTERS; index++) begin
        if (mask[index]) begin
          text = {text, " ", six_names[index]};
        end
      end
      return text;
    endfunction

    assert property (@(posedge core_clk) disable iff (!checks_on || dut.core_rst)
                     six_differs == '0 || six_differed)
      else begin
        dspc_tb.assertion_errors++;
        $error("six-lane registers of the FFT control or address generator parted from their free-running copies after a held edge:%s",
               six_differing(six_differs));
      end
  end

  // Only the first cycle of a difference is reported, since a lost edge often leaves a
  // unit one cycle behind its copy until it next goes idle.
  logic fft_differed;
  logic agu_differed;

  always_ff @(posedge core_clk) begin
    fft_differed <= fft_differs != '0;
    agu_differed <= agu_differs != '0;
  end

  function automatic string differing(input logic [31:0] mask, input bit agu);
    string text;
    text = "";
    for (int index = 0; index < (agu ? AGU_REGISTERS : FFT_REGISTERS); index++) begin
      if (mask[index]) begin
        text = {text, " ", agu ? agu_names[index] : fft_names[index]};
      end
    end
    return text;
  endfunction

  // HISTORY GATE
  logic [6:0] history_need;

  assign history_need = {dut.u_engine.u_fir_control.shift_write,
                         dut.u_engine.u_fir_control.draining,
                         dut.u_engine.capture_last,
                         dut.u_engine.capture_second,
                         dut.u_engine.capture_first,
                         dut.u_engine.preload_load,
                         dut.u_engine.block_load};

  // LANE SUM GATES
  logic [LANES-1:0] lane_open;
  logic [LANES-1:0] sum_open;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_open[lane] = dut.gen_cg_lane[lane].u_cg.enable_q;
    assign sum_open[lane] = dut.u_engine.gen_lane[lane].u_lane.u_sum_gate.enable;
  end

  // INPUT WORD GATES
  logic [4:0] input_open;
  logic       port_accept;
  logic       table_beat;
  logic       fir_stage_free;

  assign input_open = {dut.u_stream_in.u_fir_gate.enable, dut.u_stream_in.u_table_gate.enable,
                       dut.u_stream_in.u_data_gate.enable, dut.u_stream_in.u_skid_gate.enable,
                       dut.u_stream_in.u_head_gate.enable};
  assign port_accept = dut.s_axis_tvalid & dut.s_axis_tready;
  assign table_beat = dut.u_stream_in.head_valid
                      & (dut.u_stream_in.state == STATE_TWIDDLE || dut.u_stream_in.state == STATE_COEF);
  assign fir_stage_free = ~dut.u_stream_in.fir_valid_q | dut.u_stream_in.fir_in_ready;

  // The head, data and FIR sample words are checked against the flags that load on the
  // same edge, which the free-running clock takes.
  logic       reset_before;
  logic [4:0] input_before;
  logic       head_free_before;
  logic       stage_free_before;

  always_ff @(posedge core_clk) begin
    reset_before <= dut.core_rst;
    input_before <= input_open;
    head_free_before <= dut.u_stream_in.head_free;
    stage_free_before <= fir_stage_free;
  end

  // FIR IDLE STRETCH
  // A stretch starts IDLE_DELAY core cycles after the bench has sent its last beat and
  // taken its last result with the block set for FIR, and ends when the bench queues the
  // next beat. It also ends STRETCH_END network cycles after the last beat, short of the
  // 400 after which the bench closes a run, so that its line is printed ahead of the
  // bench's verdict, which must stay the last line of the log.
  localparam int IDLE_DELAY = 16;
  localparam int STRETCH_END = 384;

  logic        fir_quiet;
  int unsigned result_beats;
  int unsigned results_seen;
  int          quiet_cycles;
  int          quiet_network_cycles;
  logic        fir_stretch;

  assign fir_quiet = checks_on && !dut.core_rst && dut.cfg_fir
                     && dspc_tb.in_accepted == dspc_tb.in_pushed
                     && dspc_tb.expect_popped == dspc_tb.expect_pushed;

  always_ff @(posedge noc_clk) begin
    if (dut.m_axis_tvalid && dut.m_axis_tready) begin
      result_beats <= result_beats + 1;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (!fir_quiet || (dut.m_axis_tvalid && dut.m_axis_tready)) begin
      quiet_network_cycles <= 0;
    end else if (quiet_network_cycles < STRETCH_END) begin
      quiet_network_cycles <= quiet_network_cycles + 1;
    end
  end

  always_ff @(posedge core_clk) begin
    results_seen <= result_beats;
    if (!fir_quiet || port_accept || result_beats != results_seen) begin
      quiet_cycles <= 0;
    end else if (quiet_cycles < IDLE_DELAY) begin
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  assign fir_stretch = fir_quiet && quiet_cycles == IDLE_DELAY && quiet_network_cycles < STRETCH_END;

  // Every gate must be shut in the stretch. The registers left on the free-running clock
  // (the FIR control, the sequencer, the input and output control, the FIFO pointers) keep
  // FIR mode ready for the next beat, and no gated register loads without a block, a beat
  // or a result in flight.
  logic [LANES+5:0] root_open;
  logic [15:0]      fifo_open;
  logic [LANES-1:0] staging_open;
  logic [RESULT_WORDS-1:0] result_open;

  assign root_open = {dut.u_cg_control.enable_q, dut.u_cg_output.enable_q, dut.u_cg_history.enable_q,
                      dut.u_cg_twiddle.enable_q, dut.u_cg_crossbar.enable_q, dut.u_cg_network.enable_q,
                      lane_open};

  for (genvar word = 0; word < 16; word++) begin : gen_fifo
    assign fifo_open[word] = dut.u_fifo.gen_entry[word].u_gate.enable;
  end

  for (genvar word = 0; word < RESULT_WORDS; word++) begin : gen_result
    assign result_open[word] = dut.u_engine.u_fir_control.gen_result[word].u_gate.enable;
  end

  for (genvar word = 0; word < LANES; word++) begin : gen_staging
    assign staging_open[word] = dut.u_engine.u_fir_control.gen_staging[word].u_gate.enable;
  end

  // Stretch count
  int  stretch_cycles;
  int  stretches;
  int  checked_cycles;
  real stretch_start;

  always @(posedge core_clk) begin
    if (fir_stretch) begin
      if (stretch_cycles == 0) begin
        stretch_start = $realtime;
      end
      stretch_cycles++;
    end else if (stretch_cycles > 0) begin
      stretches++;
      checked_cycles += stretch_cycles;
      $display("power gate check: FIR idle stretch %0d, %0d core cycles from %0.1f ns, %0d checked in this run",
               stretches, stretch_cycles, stretch_start, checked_cycles);
      stretch_cycles = 0;
    end
  end

  // Runs whose input leaves the block set for FIR at the end of one of their parts
  function automatic bit ends_in_fir(string name);
    string runs [8];
    runs = '{"fullscale", "fir32", "fir_sizes", "malformed", "backpressure", "ratio", "reset_core",
             "reset_noc"};
    foreach (runs[index]) begin
      if (runs[index] == name) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // ASSERTIONS
  // An enable flop that is high in a cycle lets the next core clock edge through, and so
  // does a word gate's enable.
  assert property (@(posedge core_clk) disable iff (!checks_on)
                   |control_need |-> dut.u_cg_control.enable_q)
    else begin
      dspc_tb.assertion_errors++;
      $error("control clock gate closed on an edge that the FFT control or address generator needs: %b (active, read tracking, requests, block started, FIR plan, pipeline, done, running, start)",
             control_need);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || dut.core_rst)
                   fft_differs == '0 || fft_differed)
    else begin
      dspc_tb.assertion_errors++;
      $error("FFT control parted from its free-running copy after a held edge:%s",
             differing(32'(fft_differs), 1'b0));
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || dut.core_rst)
                   agu_differs == '0 || agu_differed)
    else begin
      dspc_tb.assertion_errors++;
      $error("address generator parted from its free-running copy after a held edge:%s",
             differing(32'(agu_differs), 1'b1));
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   |history_need |-> dut.u_cg_history.enable_q)
    else begin
      dspc_tb.assertion_errors++;
      $error("history clock gate closed on an edge that a FIR register needs: %b (shift write, draining, capture last, second, first, preload, block)",
             history_need);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   dut.u_engine.u_fft_control.running && !dut.cfg_fir |-> !dut.u_cg_history.enable_q)
    else begin
      dspc_tb.assertion_errors++;
      $error("history clock gate open while a transform runs");
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   dut.u_engine.accumulate |-> &lane_open)
    else begin
      dspc_tb.assertion_errors++;
      $error("lane clock gates closed on an accumulate edge: %b (lanes %0d to 0)", lane_open, LANES - 1);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   sum_open == {LANES{dut.u_engine.accumulate}})
    else begin
      dspc_tb.assertion_errors++;
      $error("lane sum gates %b (lanes %0d to 0) do not follow accumulate (%b)",
             sum_open, LANES - 1, dut.u_engine.accumulate);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || dut.core_rst || reset_before)
                   input_before[0] == (head_free_before && dut.u_stream_in.head_valid))
    else begin
      dspc_tb.assertion_errors++;
      $error("head word gate %b on the edge before, head free %b, head valid after it %b",
             input_before[0], head_free_before, dut.u_stream_in.head_valid);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   input_open[1] == (port_accept && !dut.u_stream_in.skid_valid))
    else begin
      dspc_tb.assertion_errors++;
      $error("skid word gate %b, accepted beat %b, skid valid %b", input_open[1], port_accept,
             dut.u_stream_in.skid_valid);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || dut.core_rst || reset_before)
                   input_before[2] == (|dut.u_stream_in.data_ce_q))
    else begin
      dspc_tb.assertion_errors++;
      $error("data word gate %b on the edge before, data bank write requests after it %b",
             input_before[2], dut.u_stream_in.data_ce_q);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   input_open[3] == table_beat)
    else begin
      dspc_tb.assertion_errors++;
      $error("table word gate %b, table beat %b", input_open[3], table_beat);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || dut.core_rst || reset_before)
                   input_before[4] == (stage_free_before && dut.u_stream_in.fir_valid_q))
    else begin
      dspc_tb.assertion_errors++;
      $error("FIR sample word gate %b on the edge before, stage free %b, sample valid after it %b",
             input_before[4], stage_free_before, dut.u_stream_in.fir_valid_q);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || !idle_window)
                   !dut.u_cg_control.enable_q && input_open == '0 && sum_open == '0)
    else begin
      dspc_tb.assertion_errors++;
      $error("power clock gates open in the idle window: control %b, input words %b (FIR sample, table, data, skid, head), lane sums %b",
             dut.u_cg_control.enable_q, input_open, sum_open);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   fir_stretch |-> root_open == '0)
    else begin
      dspc_tb.assertion_errors++;
      $error("root clock gates open in a FIR idle stretch: %b (control, output, history, twiddle, crossbar, network, lanes %0d to 0)",
             root_open, LANES - 1);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   fir_stretch |-> fifo_open == '0 && staging_open == '0 && result_open == '0
                                   && sum_open == '0 && input_open == '0)
    else begin
      dspc_tb.assertion_errors++;
      $error("word clock gates open in a FIR idle stretch: FIFO %b, staging %b, result buffer %b, lane sums %b, input words %b (FIR sample, table, data, skid, head)",
             fifo_open, staging_open, result_open, sum_open, input_open);
    end

  // REPORT
  // Both checks come after the bench's verdict, so each fails the run through $error.
  final begin
    if (stretch_cycles > 0) begin
      $error("FIR idle stretch of %0d core cycles still open when the run ended, so it was not reported",
             stretch_cycles);
    end
    if (stretches == 0 && ends_in_fir(dspc_tb.test_name)) begin
      $error("no FIR idle stretch in test=%s, which ends a part in FIR mode", dspc_tb.test_name);
    end
  end

endmodule

bind dspc_tb dspc_power_gate_check u_power_gate_check (.*);
