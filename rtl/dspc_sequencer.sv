// Mode registers, buffer ownership, transform handover and clock-gate enables.
module dspc_sequencer
  import dspc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        set_fft,
  input  logic        set_fir,
  input  logic [3:0]  set_log2n,
  input  logic [5:0]  set_half,
  input  logic [4:0]  set_shift,
  input  logic        set_continue,
  input  logic        load_start,
  input  logic        load_done,
  input  logic        load_length,
  input  logic [1:0]  load_shift,
  input  logic        fir_start,
  input  logic        packet_dropped,
  input  logic        table_active,
  input  logic        fir_pending,
  input  logic        in_data_lookahead,
  input  logic        in_table_lookahead,
  output logic        block_idle,
  output logic        load_ready,
  output logic        load_buffer,
  output logic        fir_ready,

  output logic        cfg_fir,
  output logic [3:0]  cfg_log2n,
  output logic [5:0]  cfg_half,
  output logic [4:0]  cfg_shift,
  output logic        cfg_continue,

  output logic        fft_start,
  output logic        fft_src,
  output logic [1:0]  fft_shift0,
  output logic        fir_clear,
  input  logic        fft_done,
  input  logic        fft_dst,
  input  logic [4:0]  fft_exp,
  input  logic        engine_busy,
  input  logic        clk_en_next,
  input  logic        fir_en_next,
  input  logic        control_en_next,

  output logic        unload_start,
  output logic        unload_buffer,
  output logic [3:0]  unload_log2n,
  output logic [7:1]  unload_user,
  input  logic        unload_done,
  input  logic        output_idle,
  output logic        fir_flag_valid,
  output logic        fir_flag_dropped,
  input  logic        fir_flag_take,
  input  logic        out_memory_lookahead,
  input  logic        out_data_lookahead,

  output logic [9:0]  select_engine,
  output logic [9:0]  select_input,
  output logic [9:0]  select_output,

  output logic        enable_lane,
  output logic        enable_network,
  output logic        enable_crossbar,
  output logic        enable_twiddle,
  output logic        enable_history,
  output logic        enable_output,
  output logic        enable_control
);

  typedef enum logic [1:0] {
    BUFFER_FREE,
    BUFFER_LOADING,
    BUFFER_LOADED,
    BUFFER_RESULT
  } buffer_t;

  buffer_t     buffer_state [2];
  buffer_t     buffer_next [2];
  logic        computing;
  logic        computing_next;
  logic        start_now;
  logic        start_source;
  logic        loading_buffer;
  logic [1:0]  buffer_dropped;
  logic [1:0]  buffer_length;
  logic [1:0]  buffer_shift [2];
  logic        compute_dropped;
  logic        compute_length;
  logic        fir_next;

  logic        cfg_fir_q;
  logic [3:0]  cfg_log2n_q;
  logic [5:0]  cfg_half_q;
  logic [4:0]  cfg_shift_q;
  logic        cfg_continue_q;
  logic        fir_clear_q;
  logic        fft_start_q;
  logic        fft_src_q;
  logic [1:0]  fft_shift0_q;
  logic        unload_start_q;
  logic        unload_buffer_q;
  logic [3:0]  unload_log2n_q;
  logic [7:1]  unload_user_q;
  logic        load_ready_q;
  logic        load_buffer_q;
  logic        block_idle_q;
  logic [9:0]  select_engine_q;
  logic [9:0]  select_input_q;
  logic [7:0]  select_output_q;

  logic [3:0]  flag_entry;
  logic [1:0]  flag_write;
  logic [1:0]  flag_read;
  logic [2:0]  flag_count;
  logic [2:0]  flag_count_next;

  // MODE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_fir_q <= 1'b0;
      cfg_log2n_q <= 4'd0;
      cfg_half_q <= 6'd0;
      cfg_shift_q <= 5'd0;
      cfg_continue_q <= 1'b0;
      fir_clear_q <= 1'b0;
    end else begin
      if (set_fft) begin
        cfg_fir_q <= 1'b0;
        cfg_log2n_q <= set_log2n;
      end
      if (set_fir) begin
        cfg_fir_q <= 1'b1;
        cfg_half_q <= set_half;
        cfg_shift_q <= set_shift;
        cfg_continue_q <= set_continue;
      end
      fir_clear_q <= set_fir;
    end
  end

  assign fir_next = set_fir | (cfg_fir_q & ~set_fft);

  assign cfg_fir = cfg_fir_q;
  assign cfg_log2n = cfg_log2n_q;
  assign cfg_half = cfg_half_q;
  assign cfg_shift = cfg_shift_q;
  assign cfg_continue = cfg_continue_q;
  assign fir_clear = fir_clear_q;

  // BUFFER HANDOVER
  // A transform starts only when its buffer is loaded and the other buffer has been read out.
  // A new load is refused while a loaded transform waits, so that it cannot take the buffer
  // that the waiting transform needs.
  always_comb begin
    start_source = buffer_state[1] == BUFFER_LOADED;
    start_now = !computing
                && ((buffer_state[0] == BUFFER_LOADED && buffer_state[1] == BUFFER_FREE)
                    || (buffer_state[1] == BUFFER_LOADED && buffer_state[0] == BUFFER_FREE));
  end

  always_comb begin
    buffer_next = buffer_state;
    computing_next = computing;
    if (load_start) begin
      buffer_next[load_buffer_q] = BUFFER_LOADING;
    end
    if (load_done) begin
      buffer_next[loading_buffer] = BUFFER_LOADED;
    end
    if (unload_done) begin
      buffer_next[unload_buffer_q] = BUFFER_FREE;
    end
    if (start_now) begin
      computing_next = 1'b1;
      buffer_next[0] = BUFFER_FREE;
      buffer_next[1] = BUFFER_FREE;
    end
    if (fft_done) begin
      computing_next = 1'b0;
      buffer_next[fft_dst] = BUFFER_RESULT;
      buffer_next[~fft_dst] = BUFFER_FREE;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_state[0] <= BUFFER_FREE;
      buffer_state[1] <= BUFFER_FREE;
      computing <= 1'b0;
      loading_buffer <= 1'b0;
      fft_start_q <= 1'b0;
      unload_start_q <= 1'b0;
    end else begin
      buffer_state <= buffer_next;
      computing <= computing_next;
      if (load_start) begin
        loading_buffer <= load_buffer_q;
      end
      fft_start_q <= start_now;
      unload_start_q <= fft_done;
    end
  end

  // RESULT FLAGS
  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_dropped <= 2'b00;
      buffer_length <= 2'b00;
      buffer_shift[0] <= 2'd0;
      buffer_shift[1] <= 2'd0;
      fft_src_q <= 1'b0;
      fft_shift0_q <= 2'd0;
      compute_dropped <= 1'b0;
      compute_length <= 1'b0;
      unload_buffer_q <= 1'b0;
      unload_log2n_q <= 4'd0;
      unload_user_q <= 7'd0;
    end else begin
      if (load_start) begin
        buffer_dropped[load_buffer_q] <= packet_dropped;
      end
      if (load_done) begin
        buffer_length[loading_buffer] <= load_length;
        buffer_shift[loading_buffer] <= load_shift;
      end
      if (start_now) begin
        fft_src_q <= start_source;
        fft_shift0_q <= buffer_shift[start_source];
        compute_dropped <= buffer_dropped[start_source];
        compute_length <= buffer_length[start_source];
      end
      if (fft_done) begin
        unload_buffer_q <= fft_dst;
        unload_log2n_q <= cfg_log2n_q;
        unload_user_q <= {fft_exp, compute_dropped, compute_length};
      end
    end
  end

  assign fft_start = fft_start_q;
  assign fft_src = fft_src_q;
  assign fft_shift0 = fft_shift0_q;
  assign unload_start = unload_start_q;
  assign unload_buffer = unload_buffer_q;
  assign unload_log2n = unload_log2n_q;
  assign unload_user = unload_user_q;

  // FILTER PACKET FLAGS
  // A filter packet's dropped flag waits here until its first result word is taken.
  assign flag_count_next = flag_count + 3'(fir_start) - 3'(fir_flag_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      flag_write <= 2'd0;
      flag_read <= 2'd0;
      flag_count <= 3'd0;
    end else begin
      if (fir_start) begin
        flag_write <= flag_write + 2'd1;
      end
      if (fir_flag_take) begin
        flag_read <= flag_read + 2'd1;
      end
      flag_count <= flag_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (fir_start) begin
      flag_entry[flag_write] <= packet_dropped;
    end
  end

  assign fir_flag_valid = flag_count != 3'd0;
  assign fir_flag_dropped = flag_entry[flag_read];

  // OWNER SELECTS
  // Selects follow the next buffer state, so an owner and its buffer state change together.
  always_ff @(posedge clk) begin
    if (rst) begin
      select_engine_q <= 10'd0;
      select_input_q <= 10'd0;
      select_output_q <= 8'd0;
    end else begin
      for (int macro = 0; macro < 8; macro++) begin
        if (computing_next || (macro < 4 && fir_next)) begin
          select_engine_q[macro] <= 1'b1;
          select_input_q[macro] <= 1'b0;
          select_output_q[macro] <= 1'b0;
        end else begin
          select_engine_q[macro] <= 1'b0;
          select_input_q[macro] <= buffer_next[macro / 4] != BUFFER_RESULT;
          select_output_q[macro] <= buffer_next[macro / 4] == BUFFER_RESULT;
        end
      end
      select_engine_q[MACRO_T0] <= ~table_active;
      select_engine_q[MACRO_T1] <= ~table_active;
      select_input_q[MACRO_T0] <= table_active;
      select_input_q[MACRO_T1] <= table_active;
    end
  end

  assign select_engine = select_engine_q;
  assign select_input = select_input_q;
  assign select_output = {2'b00, select_output_q};

  // LOAD GRANT AND IDLE
  always_ff @(posedge clk) begin
    if (rst) begin
      load_ready_q <= 1'b0;
      load_buffer_q <= 1'b0;
      block_idle_q <= 1'b0;
    end else begin
      load_ready_q <= !computing_next && !fir_next
                      && buffer_next[0] != BUFFER_LOADING && buffer_next[0] != BUFFER_LOADED
                      && buffer_next[1] != BUFFER_LOADING && buffer_next[1] != BUFFER_LOADED
                      && (buffer_next[0] == BUFFER_FREE || buffer_next[1] == BUFFER_FREE);
      load_buffer_q <= buffer_next[0] != BUFFER_FREE;
      block_idle_q <= !computing_next && !engine_busy && output_idle && !fir_pending
                      && buffer_next[0] == BUFFER_FREE && buffer_next[1] == BUFFER_FREE
                      && flag_count_next == 3'd0;
    end
  end

  // A filter packet starts only once the engine owns the history banks and the tables, so
  // that its first reads cannot meet the tail of a coefficient load.
  assign fir_ready = (flag_count != 3'd4) & select_engine_q[0] & select_engine_q[MACRO_T0];

  assign load_ready = load_ready_q;
  assign load_buffer = load_buffer_q;
  assign block_idle = block_idle_q;

  // CLOCK-GATE ENABLES
  assign enable_lane = clk_en_next;
  assign enable_network = clk_en_next;
  assign enable_history = fir_en_next;
  assign enable_crossbar = clk_en_next | in_data_lookahead | out_memory_lookahead;
  assign enable_twiddle = clk_en_next | in_table_lookahead;
  assign enable_output = out_data_lookahead;
  assign enable_control = control_en_next | start_now | fft_start_q;

endmodule
