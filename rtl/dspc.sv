// Bareilly-DSPC cluster top.
module dspc
  import dspc_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        noc_clk,
  input  logic        noc_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tuser,
  output logic        s_axis_tready,

  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  output logic [7:0]  m_axis_tuser,
  input  logic        m_axis_tready
);

  // LANE COUNT
  // The requirements accept 2 to 6 lanes, but only 2, 4 and 6 are built and benched.
  if (LANES != 2 && LANES != 4 && LANES != 6) begin : gen_lanes_refused
    $fatal(1, "dspc: DSPC_LANES=%0d is not built; the built values are 2, 4 and 6", LANES);
  end

  logic              core_rst_sync_n;
  logic              core_rst;
  logic              core_rst_noc_n;
  logic              core_rst_noc;
  logic              noc_rst_sync_n;
  logic              noc_rst;
  logic              noc_rst_core_n;
  logic              noc_rst_core;
  logic              test_enable;

  logic [LANES-1:0]  clk_lane;
  logic              clk_network;
  logic              clk_crossbar;
  logic              clk_twiddle;
  logic              clk_history;
  logic              clk_output;
  logic              clk_control;
  logic              enable_lane;
  logic              enable_network;
  logic              enable_crossbar;
  logic              enable_twiddle;
  logic              enable_history;
  logic              enable_output;
  logic              enable_control;

  logic              cfg_fir;
  logic [3:0]        cfg_log2n;
  logic [5:0]        cfg_half;
  logic [4:0]        cfg_shift;
  logic              cfg_continue;
  logic              fft_start;
  logic              fft_src;
  logic [1:0]        fft_shift0;
  logic              fft_done;
  logic              fft_dst;
  logic [4:0]        fft_exp;
  logic              fir_clear;
  logic              engine_busy;
  logic              clk_en_next;
  logic              fir_en_next;
  logic              control_en_next;
  logic              fir_in_valid;
  logic              fir_in_ready;
  logic [63:0]       fir_in_data;
  logic              fir_in_first;
  logic              fir_in_last;
  logic              fir_out_valid;
  logic              fir_out_ready;
  logic [63:0]       fir_out_data;
  logic              fir_out_last;

  logic              set_fft;
  logic              set_fir;
  logic [3:0]        set_log2n;
  logic [5:0]        set_half;
  logic [4:0]        set_shift;
  logic              set_continue;
  logic              load_start;
  logic              load_done;
  logic              load_length;
  logic [1:0]        load_shift;
  logic              fir_start;
  logic              packet_dropped;
  logic              table_active;
  logic              fir_pending;
  logic              in_data_lookahead;
  logic              in_table_lookahead;
  logic              block_idle;
  logic              load_ready;
  logic              load_buffer;
  logic              fir_ready;

  logic              unload_start;
  logic              unload_buffer;
  logic [3:0]        unload_log2n;
  logic [7:1]        unload_user;
  logic              unload_done;
  logic              output_idle;
  logic              fir_flag_valid;
  logic              fir_flag_dropped;
  logic              fir_flag_take;
  logic              out_memory_lookahead;
  logic              out_data_lookahead;

  logic              fifo_flush;
  logic [4:0]        credit_return;
  logic              fifo_valid;
  logic [72:0]       fifo_data;

  logic [9:0]        select_engine;
  logic [9:0]        select_input;
  logic [9:0]        select_output;
  logic [9:0]        engine_ce;
  logic [9:0]        engine_we;
  logic [9:0][7:0]   engine_addr;
  logic [9:0][63:0]  engine_wdata;
  logic [9:0]        input_ce;
  logic [9:0]        input_we;
  logic [9:0][7:0]   input_addr;
  logic [9:0][63:0]  input_wdata;
  logic [7:0]        output_ce;
  logic [7:0][7:0]   output_addr;
  logic [9:0]        request_ce;
  logic [9:0]        request_we;
  logic [9:0][7:0]   request_addr;
  logic [9:0][63:0]  request_wdata;
  logic [9:0][63:0]  mem_rdata;

  // RESETS
  // Each raw reset is synchronized into both domains. The peer copy lets the FIFO stop the
  // other side before any pointer moves.
  dspc_reset_sync u_rsync_core (
    .clk       (core_clk),
    .raw_n     (core_rst_n),
    .test_mode (test_mode),
    .sync_n    (core_rst_sync_n)
  );

  dspc_reset_sync u_rsync_core_noc (
    .clk       (noc_clk),
    .raw_n     (core_rst_n),
    .test_mode (test_mode),
    .sync_n    (core_rst_noc_n)
  );

  dspc_reset_sync u_rsync_noc (
    .clk       (noc_clk),
    .raw_n     (noc_rst_n),
    .test_mode (test_mode),
    .sync_n    (noc_rst_sync_n)
  );

  dspc_reset_sync u_rsync_noc_core (
    .clk       (core_clk),
    .raw_n     (noc_rst_n),
    .test_mode (test_mode),
    .sync_n    (noc_rst_core_n)
  );

  assign core_rst = ~core_rst_sync_n;
  assign core_rst_noc = ~core_rst_noc_n;
  assign noc_rst = ~noc_rst_sync_n;
  assign noc_rst_core = ~noc_rst_core_n;

  // ROOT CLOCK GATES
  assign test_enable = test_mode | scan_en;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_cg_lane
    dspc_clock_gate u_cg (
      .clk         (core_clk),
      .rst         (core_rst),
      .enable_next (enable_lane),
      .test_enable (test_enable),
      .gated_clk   (clk_lane[lane])
    );
  end

  dspc_clock_gate u_cg_network (
    .clk         (core_clk),
    .rst         (core_rst),
    .enable_next (enable_network),
    .test_enable (test_enable),
    .gated_clk   (clk_network)
  );

  dspc_clock_gate u_cg_crossbar (
    .clk         (core_clk),
    .rst         (core_rst),
    .enable_next (enable_crossbar),
    .test_enable (test_enable),
    .gated_clk   (clk_crossbar)
  );

  dspc_clock_gate u_cg_twiddle (
    .clk         (core_clk),
    .rst         (core_rst),
    .enable_next (enable_twiddle),
    .test_enable (test_enable),
    .gated_clk   (clk_twiddle)
  );

  dspc_clock_gate u_cg_history (
    .clk         (core_clk),
    .rst         (core_rst),
    .enable_next (enable_history),
    .test_enable (test_enable),
    .gated_clk   (clk_history)
  );

  dspc_clock_gate u_cg_output (
    .clk         (core_clk),
    .rst         (core_rst),
    .enable_next (enable_output),
    .test_enable (test_enable),
    .gated_clk   (clk_output)
  );

  dspc_clock_gate u_cg_control (
    .clk         (core_clk),
    .rst         (core_rst),
    .enable_next (enable_control),
    .test_enable (test_enable),
    .gated_clk   (clk_control)
  );

  // UNITS
  dspc_stream_in u_stream_in (
    .clk             (core_clk),
    .rst             (core_rst),
    .test_enable     (test_enable),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tuser    (s_axis_tuser),
    .s_axis_tready   (s_axis_tready),
    .fifo_flush      (fifo_flush),
    .cfg_fir         (cfg_fir),
    .cfg_log2n       (cfg_log2n),
    .cfg_half        (cfg_half),
    .block_idle      (block_idle),
    .load_ready      (load_ready),
    .load_buffer     (load_buffer),
    .fir_ready       (fir_ready),
    .set_fft         (set_fft),
    .set_fir         (set_fir),
    .set_log2n       (set_log2n),
    .set_half        (set_half),
    .set_shift       (set_shift),
    .set_continue    (set_continue),
    .load_start      (load_start),
    .load_done       (load_done),
    .load_length     (load_length),
    .load_shift      (load_shift),
    .fir_start       (fir_start),
    .packet_dropped  (packet_dropped),
    .table_active    (table_active),
    .fir_pending     (fir_pending),
    .data_lookahead  (in_data_lookahead),
    .table_lookahead (in_table_lookahead),
    .fir_in_valid    (fir_in_valid),
    .fir_in_ready    (fir_in_ready),
    .fir_in_data     (fir_in_data),
    .fir_in_first    (fir_in_first),
    .fir_in_last     (fir_in_last),
    .mem_ce          (input_ce),
    .mem_we          (input_we),
    .mem_addr        (input_addr),
    .mem_wdata       (input_wdata)
  );

  dspc_sequencer u_sequencer (
    .clk                  (core_clk),
    .rst                  (core_rst),
    .set_fft              (set_fft),
    .set_fir              (set_fir),
    .set_log2n            (set_log2n),
    .set_half             (set_half),
    .set_shift            (set_shift),
    .set_continue         (set_continue),
    .load_start           (load_start),
    .load_done            (load_done),
    .load_length          (load_length),
    .load_shift           (load_shift),
    .fir_start            (fir_start),
    .packet_dropped       (packet_dropped),
    .table_active         (table_active),
    .fir_pending          (fir_pending),
    .in_data_lookahead    (in_data_lookahead),
    .in_table_lookahead   (in_table_lookahead),
    .block_idle           (block_idle),
    .load_ready           (load_ready),
    .load_buffer          (load_buffer),
    .fir_ready            (fir_ready),
    .cfg_fir              (cfg_fir),
    .cfg_log2n            (cfg_log2n),
    .cfg_half             (cfg_half),
    .cfg_shift            (cfg_shift),
    .cfg_continue         (cfg_continue),
    .fft_start            (fft_start),
    .fft_src              (fft_src),
    .fft_shift0           (fft_shift0),
    .fir_clear            (fir_clear),
    .fft_done             (fft_done),
    .fft_dst              (fft_dst),
    .fft_exp              (fft_exp),
    .engine_busy          (engine_busy),
    .clk_en_next          (clk_en_next),
    .fir_en_next          (fir_en_next),
    .control_en_next      (control_en_next),
    .unload_start         (unload_start),
    .unload_buffer        (unload_buffer),
    .unload_log2n         (unload_log2n),
    .unload_user          (unload_user),
    .unload_done          (unload_done),
    .output_idle          (output_idle),
    .fir_flag_valid       (fir_flag_valid),
    .fir_flag_dropped     (fir_flag_dropped),
    .fir_flag_take        (fir_flag_take),
    .out_memory_lookahead (out_memory_lookahead),
    .out_data_lookahead   (out_data_lookahead),
    .select_engine        (select_engine),
    .select_input         (select_input),
    .select_output        (select_output),
    .enable_lane          (enable_lane),
    .enable_network       (enable_network),
    .enable_crossbar      (enable_crossbar),
    .enable_twiddle       (enable_twiddle),
    .enable_history       (enable_history),
    .enable_output        (enable_output),
    .enable_control       (enable_control)
  );

  dspc_engine u_engine (
    .clk           (core_clk),
    .rst           (core_rst),
    .test_enable   (test_enable),
    .clk_lane      (clk_lane),
    .clk_network   (clk_network),
    .clk_crossbar  (clk_crossbar),
    .clk_twiddle   (clk_twiddle),
    .clk_history   (clk_history),
    .clk_control   (clk_control),
    .clk_en_next   (clk_en_next),
    .fir_en_next   (fir_en_next),
    .control_en_next (control_en_next),
    .busy          (engine_busy),
    .cfg_fir       (cfg_fir),
    .cfg_log2n     (cfg_log2n),
    .cfg_half      (cfg_half),
    .cfg_shift     (cfg_shift),
    .cfg_continue  (cfg_continue),
    .fft_start     (fft_start),
    .fft_src       (fft_src),
    .fft_shift0    (fft_shift0),
    .fft_done      (fft_done),
    .fft_dst       (fft_dst),
    .fft_exp       (fft_exp),
    .fir_clear     (fir_clear),
    .tables_written (table_active),
    .fir_in_valid  (fir_in_valid),
    .fir_in_ready  (fir_in_ready),
    .fir_in_data   (fir_in_data),
    .fir_in_first  (fir_in_first),
    .fir_in_last   (fir_in_last),
    .fir_out_valid (fir_out_valid),
    .fir_out_ready (fir_out_ready),
    .fir_out_data  (fir_out_data),
    .fir_out_last  (fir_out_last),
    .mem_ce        (engine_ce),
    .mem_we        (engine_we),
    .mem_addr      (engine_addr),
    .mem_wdata     (engine_wdata),
    .mem_rdata     (mem_rdata)
  );

  dspc_stream_out u_stream_out (
    .clk              (core_clk),
    .clk_output       (clk_output),
    .rst              (core_rst),
    .unload_start     (unload_start),
    .unload_buffer    (unload_buffer),
    .unload_log2n     (unload_log2n),
    .unload_user      (unload_user),
    .unload_done      (unload_done),
    .output_idle      (output_idle),
    .fir_flag_valid   (fir_flag_valid),
    .fir_flag_dropped (fir_flag_dropped),
    .fir_flag_take    (fir_flag_take),
    .memory_lookahead (out_memory_lookahead),
    .data_lookahead   (out_data_lookahead),
    .fir_out_valid    (fir_out_valid),
    .fir_out_ready    (fir_out_ready),
    .fir_out_data     (fir_out_data),
    .fir_out_last     (fir_out_last),
    .mem_ce           (output_ce),
    .mem_addr         (output_addr),
    .mem_rdata        (mem_rdata[7:0]),
    .fifo_flush       (fifo_flush),
    .credit_return    (credit_return),
    .fifo_valid       (fifo_valid),
    .fifo_data        (fifo_data)
  );

  dspc_async_fifo u_fifo (
    .core_clk      (core_clk),
    .core_rst      (core_rst),
    .test_enable   (test_enable),
    .core_peer_rst (noc_rst_core),
    .write_valid   (fifo_valid),
    .write_data    (fifo_data),
    .write_flush   (fifo_flush),
    .credit_return (credit_return),
    .noc_clk       (noc_clk),
    .noc_rst       (noc_rst),
    .noc_peer_rst  (core_rst_noc),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // OWNER SELECT
  // One-hot selects from registers, so a request passes one AND-OR level into its wrapper.
  for (genvar macro = 0; macro < NUM_MACROS; macro++) begin : gen_owner
    logic        out_ce;
    logic [7:0]  out_addr;

    if (macro < 8) begin : gen_data
      assign out_ce = output_ce[macro];
      assign out_addr = output_addr[macro];
    end else begin : gen_table
      assign out_ce = 1'b0;
      assign out_addr = 8'd0;
    end

    always_comb begin
      request_ce[macro] = (select_engine[macro] & engine_ce[macro])
                          | (select_input[macro] & input_ce[macro])
                          | (select_output[macro] & out_ce);
      request_we[macro] = (select_engine[macro] & engine_we[macro])
                          | (select_input[macro] & input_we[macro]);
      request_addr[macro] = ({8{select_engine[macro]}} & engine_addr[macro])
                            | ({8{select_input[macro]}} & input_addr[macro])
                            | ({8{select_output[macro]}} & out_addr);
      request_wdata[macro] = ({64{select_engine[macro]}} & engine_wdata[macro])
                             | ({64{select_input[macro]}} & input_wdata[macro]);
    end
  end

  // MEMORIES
  dspc_sram u_sram_a0 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[0]),
    .we    (request_we[0]),
    .addr  (request_addr[0]),
    .wdata (request_wdata[0]),
    .rdata (mem_rdata[0])
  );

  dspc_sram u_sram_a1 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[1]),
    .we    (request_we[1]),
    .addr  (request_addr[1]),
    .wdata (request_wdata[1]),
    .rdata (mem_rdata[1])
  );

  dspc_sram u_sram_a2 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[2]),
    .we    (request_we[2]),
    .addr  (request_addr[2]),
    .wdata (request_wdata[2]),
    .rdata (mem_rdata[2])
  );

  dspc_sram u_sram_a3 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[3]),
    .we    (request_we[3]),
    .addr  (request_addr[3]),
    .wdata (request_wdata[3]),
    .rdata (mem_rdata[3])
  );

  dspc_sram u_sram_b0 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[4]),
    .we    (request_we[4]),
    .addr  (request_addr[4]),
    .wdata (request_wdata[4]),
    .rdata (mem_rdata[4])
  );

  dspc_sram u_sram_b1 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[5]),
    .we    (request_we[5]),
    .addr  (request_addr[5]),
    .wdata (request_wdata[5]),
    .rdata (mem_rdata[5])
  );

  dspc_sram u_sram_b2 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[6]),
    .we    (request_we[6]),
    .addr  (request_addr[6]),
    .wdata (request_wdata[6]),
    .rdata (mem_rdata[6])
  );

  dspc_sram u_sram_b3 (
    .clk   (clk_crossbar),
    .rst   (core_rst),
    .ce    (request_ce[7]),
    .we    (request_we[7]),
    .addr  (request_addr[7]),
    .wdata (request_wdata[7]),
    .rdata (mem_rdata[7])
  );

  dspc_sram u_sram_t0 (
    .clk   (clk_twiddle),
    .rst   (core_rst),
    .ce    (request_ce[MACRO_T0]),
    .we    (request_we[MACRO_T0]),
    .addr  (request_addr[MACRO_T0]),
    .wdata (request_wdata[MACRO_T0]),
    .rdata (mem_rdata[MACRO_T0])
  );

  dspc_sram u_sram_t1 (
    .clk   (clk_twiddle),
    .rst   (core_rst),
    .ce    (request_ce[MACRO_T1]),
    .we    (request_we[MACRO_T1]),
    .addr  (request_addr[MACRO_T1]),
    .wdata (request_wdata[MACRO_T1]),
    .rdata (mem_rdata[MACRO_T1])
  );

  // SCAN
  // Scan chains are stitched in layout, so the RTL ties the outputs low.
  assign scan_out = 8'd0;

endmodule
