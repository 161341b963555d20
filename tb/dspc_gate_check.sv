module dspc_gate_check (
  input logic core_clk,
  input bit   checks_on,
  input bit   idle_window
);

  localparam int LANES = dspc_pkg::LANES;
  localparam int FIFO_WORDS = 16;
  localparam int STAGING_WORDS = LANES;
  localparam int RESULT_WORDS = 16;

  // ENABLE FLOPS OF THE ROOT GATES
  logic [LANES-1:0] lane_open;
  logic [LANES+4:0] root_open;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    assign lane_open[lane] = dut.gen_cg_lane[lane].u_cg.enable_q;
  end

  assign root_open = {dut.u_cg_output.enable_q, dut.u_cg_history.enable_q, dut.u_cg_twiddle.enable_q,
                      dut.u_cg_crossbar.enable_q, dut.u_cg_network.enable_q, lane_open};

  // WORD GATES
  logic [FIFO_WORDS-1:0]    fifo_open;
  logic [STAGING_WORDS-1:0] staging_open;
  logic [RESULT_WORDS-1:0]  result_open;

  for (genvar word = 0; word < FIFO_WORDS; word++) begin : gen_fifo
    assign fifo_open[word] = dut.u_fifo.gen_entry[word].u_gate.enable;
  end

  for (genvar word = 0; word < STAGING_WORDS; word++) begin : gen_staging
    assign staging_open[word] = dut.u_engine.u_fir_control.gen_staging[word].u_gate.enable;
  end

  for (genvar word = 0; word < RESULT_WORDS; word++) begin : gen_result
    assign result_open[word] = dut.u_engine.u_fir_control.gen_result[word].u_gate.enable;
  end

  // EDGES THAT THE WRAPPERS NEED
  // A wrapper needs the edge that registers a request, the edge that presents it to the
  // macro and the edge that loads a read into its output register.
  logic [9:0] macro_busy;

  assign macro_busy[0] = dut.request_ce[0] | dut.u_sram_a0.request_ce | dut.u_sram_a0.read_pending;
  assign macro_busy[1] = dut.request_ce[1] | dut.u_sram_a1.request_ce | dut.u_sram_a1.read_pending;
  assign macro_busy[2] = dut.request_ce[2] | dut.u_sram_a2.request_ce | dut.u_sram_a2.read_pending;
  assign macro_busy[3] = dut.request_ce[3] | dut.u_sram_a3.request_ce | dut.u_sram_a3.read_pending;
  assign macro_busy[4] = dut.request_ce[4] | dut.u_sram_b0.request_ce | dut.u_sram_b0.read_pending;
  assign macro_busy[5] = dut.request_ce[5] | dut.u_sram_b1.request_ce | dut.u_sram_b1.read_pending;
  assign macro_busy[6] = dut.request_ce[6] | dut.u_sram_b2.request_ce | dut.u_sram_b2.read_pending;
  assign macro_busy[7] = dut.request_ce[7] | dut.u_sram_b3.request_ce | dut.u_sram_b3.read_pending;
  assign macro_busy[8] = dut.request_ce[8] | dut.u_sram_t0.request_ce | dut.u_sram_t0.read_pending;
  assign macro_busy[9] = dut.request_ce[9] | dut.u_sram_t1.request_ce | dut.u_sram_t1.read_pending;

  logic beat_load;

  assign beat_load = dut.u_stream_out.capture | dut.u_stream_out.fir_claim;

  // ASSERTIONS
  // An enable flop that is high in a cycle lets the next core clock edge through.
  assert property (@(posedge core_clk) disable iff (!checks_on)
                   |macro_busy[7:0] |-> dut.u_cg_crossbar.enable_q)
    else begin
      dspc_tb.assertion_errors++;
      $error("crossbar clock gate closed on an edge that a data bank wrapper needs: %b", macro_busy[7:0]);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   |macro_busy[9:8] |-> dut.u_cg_twiddle.enable_q)
    else begin
      dspc_tb.assertion_errors++;
      $error("twiddle clock gate closed on an edge that a table wrapper needs: %b", macro_busy[9:8]);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   beat_load |-> dut.u_cg_output.enable_q)
    else begin
      dspc_tb.assertion_errors++;
      $error("output clock gate closed on an edge that loads the beat register");
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || !idle_window)
                   root_open == '0)
    else begin
      dspc_tb.assertion_errors++;
      $error("root clock gates open in the idle window: %b (output, history, twiddle, crossbar, network, lanes %0d to 0)",
             root_open, LANES - 1);
    end

  assert property (@(posedge core_clk) disable iff (!checks_on || !idle_window)
                   fifo_open == '0 && staging_open == '0 && result_open == '0)
    else begin
      dspc_tb.assertion_errors++;
      $error("word clock gates open in the idle window: FIFO %b, staging %b, result buffer %b",
             fifo_open, staging_open, result_open);
    end

endmodule

// Sign-off builds the bench from dspc_tb.sv alone, which must not reach inside the design,
// so these checks are attached only in the bench build that tb/bench.f lists.
bind dspc_tb dspc_gate_check u_gate_check (.*);
