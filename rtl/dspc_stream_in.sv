// West stream input: packet decoder, configuration state and the loads into the memories.
module dspc_stream_in
  import dspc_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,     // opens the word gates in test

  input  logic [63:0]      s_axis_tdata,
  input  logic             s_axis_tvalid,
  input  logic             s_axis_tlast,
  input  logic             s_axis_tuser,
  output logic             s_axis_tready,

  input  logic             fifo_flush,

  input  logic             cfg_fir,
  input  logic [3:0]       cfg_log2n,
  input  logic [5:0]       cfg_half,
  input  logic             block_idle,
  input  logic             load_ready,
  input  logic             load_buffer,
  input  logic             fir_ready,
  output logic             set_fft,
  output logic             set_fir,
  output logic [3:0]       set_log2n,
  output logic [5:0]       set_half,
  output logic [4:0]       set_shift,
  output logic             set_continue,
  output logic             load_start,
  output logic             load_done,
  output logic             load_length,
  output logic [1:0]       load_shift,
  output logic             fir_start,
  output logic             packet_dropped,
  output logic             table_active,
  output logic             fir_pending,
  output logic             data_lookahead,
  output logic             table_lookahead,

  output logic             fir_in_valid,
  input  logic             fir_in_ready,
  output logic [63:0]      fir_in_data,
  output logic             fir_in_first,
  output logic             fir_in_last,

  output logic [9:0]       mem_ce,
  output logic [9:0]       mem_we,
  output logic [9:0][7:0]  mem_addr,
  output logic [9:0][63:0] mem_wdata
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DISCARD,
    STATE_TWIDDLE,
    STATE_COEF,
    STATE_LOAD,
    STATE_PAD,
    STATE_FILTER
  } state_t;

  // READ SHIFT CLASS
  function automatic logic [1:0] level_of(input logic [15:0] value);
    logic [16:0] magnitude;
    if (value[15]) begin
      magnitude = 17'd0 - {1'b1, value};
    end else begin
      magnitude = {1'b0, value};
    end
    if (magnitude >= 17'd23167) begin
      level_of = 2'd3;
    end else if (magnitude >= 17'd11584) begin
      level_of = 2'd2;
    end else if (magnitude >= 17'd5793) begin
      level_of = 2'd1;
    end else begin
      level_of = 2'd0;
    end
  endfunction

  function automatic logic [1:0] larger(input logic [1:0] first, input logic [1:0] second);
    if (first > second) begin
      larger = first;
    end else begin
      larger = second;
    end
  endfunction

  // H2 HALF WORD
  function automatic logic [31:0] sum_half(input logic [15:0] first, input logic [15:0] second);
    logic [16:0] sum;
    sum = {first[15], first} + {second[15], second};
    sum_half = {{15{sum[16]}}, sum};
  endfunction

  state_t      state;
  state_t      state_next;

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_last;
  logic        head_user;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic        skid_last;
  logic        skid_user;
  logic        skid_valid_next;
  logic        ready_q;
  logic        boundary;
  logic        peek_valid;
  logic        peek_user;
  logic        permit;
  logic        header_permit;
  logic        sample_permit;
  logic        decoder_idle;
  logic        accept;
  logic        take;
  logic        head_free;

  logic        mode_valid;
  logic        twiddle_loaded;
  logic        coef_loaded;
  logic        dropped_q;
  logic        fft_configured;
  logic        fir_configured;
  logic        header_ok;
  logic [7:0]  opcode;
  logic        fft_argument_ok;
  logic        fir_argument_ok;
  logic        drop_event;
  logic        twiddle_begin;
  logic        coef_begin;
  logic        table_end;
  logic        table_exact;

  logic [9:0]  load_count;
  logic [9:0]  last_word;
  logic [5:0]  coef_last;
  logic [9:0]  word_index;
  logic        load_buffer_q;
  logic        data_write;
  logic        data_zero;
  logic        final_write;
  logic        length_q;
  logic        length_next;
  logic        final_q;
  logic        load_done_q;
  logic [1:0]  word_bank;
  logic [7:0]  data_ce_next;
  logic [7:0]  data_ce_q;
  logic [7:0]  data_addr_q;
  logic [63:0] data_wdata_q;
  logic        level_valid_q;
  logic [1:0]  level_max_q;
  logic [1:0]  word_level;

  logic [9:0]  table_count;
  logic        twiddle_write;
  logic        coef_write;
  logic [1:0]  table_ce_next;
  logic [1:0]  table_ce_q;
  logic        table_tail_q;
  logic [7:0]  table_addr_q;
  logic [63:0] table_wdata0_q;
  logic [63:0] table_wdata1_q;

  logic        fir_valid_q;
  logic [63:0] fir_data_q;
  logic        fir_first_q;
  logic        fir_last_q;
  logic        fir_stage_free;
  logic        fir_load;

  // INPUT SKID BUFFER
  assign s_axis_tready = ready_q & ~rst;
  assign accept = s_axis_tvalid & s_axis_tready;
  assign head_free = ~head_valid | take;

  always_comb begin
    if (skid_valid) begin
      skid_valid_next = ~head_free;
    end else begin
      skid_valid_next = accept & ~head_free;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid <= skid_valid | accept;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // PACKET START
  // The first beat of a packet is accepted only when the block can take it, so a header or
  // transform that has to wait sees ready low at the port. An idle block raises ready at
  // once. A busy one first reads the offered beat's tuser from a port flop, because only a
  // sample packet may enter then.
  always_comb begin
    if (fft_configured) begin
      sample_permit = load_ready;
    end else if (fir_configured) begin
      sample_permit = fir_ready;
    end else begin
      sample_permit = 1'b1;
    end
    header_permit = block_idle & ~fir_valid_q;
    if (header_permit && sample_permit) begin
      permit = 1'b1;
    end else if (peek_valid) begin
      permit = peek_user ? header_permit : sample_permit;
    end else begin
      permit = 1'b0;
    end
  end

  assign decoder_idle = (state == STATE_IDLE) & ~head_valid & ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      boundary <= 1'b1;
      peek_valid <= 1'b0;
      peek_user <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (accept) begin
        boundary <= s_axis_tlast;
      end
      peek_valid <= s_axis_tvalid & ~accept;
      peek_user <= s_axis_tuser;
      if (accept ? s_axis_tlast : boundary) begin
        ready_q <= permit & decoder_idle & ~accept & ~fifo_flush;
      end else begin
        ready_q <= ~skid_valid_next & ~fifo_flush;
      end
    end
  end

  // The head and skid words load only with a beat, since they are read only while valid.
  logic head_clk;
  logic skid_clk;

  dspc_enable_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free & (skid_valid | accept)),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  dspc_enable_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid & accept),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      head_data <= skid_data;
      head_last <= skid_last;
      head_user <= skid_user;
    end else begin
      head_data <= s_axis_tdata;
      head_last <= s_axis_tlast;
      head_user <= s_axis_tuser;
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_last <= s_axis_tlast;
    skid_user <= s_axis_tuser;
  end

  // HEADER DECODE
  assign header_ok = head_data[63:48] == CHECK_FIELD;
  assign opcode = head_data[47:40];
  assign fft_argument_ok = head_data[3:0] >= 4'd6 && head_data[3:0] <= 4'd11;
  assign fir_argument_ok = !head_data[0] && head_data[6:0] >= 7'd4 && head_data[6:0] <= 7'd64;
  assign set_log2n = head_data[3:0];
  assign set_half = head_data[6:1];
  assign set_shift = head_data[12:8];
  assign set_continue = head_data[16];
  assign fft_configured = mode_valid & ~cfg_fir & twiddle_loaded;
  assign fir_configured = mode_valid & cfg_fir & coef_loaded;
  assign fir_stage_free = ~fir_valid_q | fir_in_ready;

  // LOAD ADDRESSING
  // The last word and the last coefficient are registered from the mode. A packet reaches
  // them no earlier than two cycles after the mode is set, so the lag is never seen.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_word <= 10'd0;
      coef_last <= 6'd0;
    end else begin
      last_word <= ~(10'h3FF << (cfg_log2n - 4'd1));
      coef_last <= cfg_half - 6'd1;
    end
  end

  assign word_index = (state == STATE_IDLE) ? 10'd0 : load_count;
  assign word_bank = bank_of(word_index);
  assign final_write = data_write && word_index == last_word;
  assign table_exact = (state == STATE_TWIDDLE) ? (table_count == 10'(TWIDDLE_WORDS - 1))
                                                : (table_count == 10'(coef_last));

  // PACKET STATE MACHINE
  // A first beat reaches the head only after the packet start has checked that the block
  // can take it, so the idle and load checks are not repeated here.
  always_comb begin
    state_next = state;
    take = 1'b0;
    set_fft = 1'b0;
    set_fir = 1'b0;
    drop_event = 1'b0;
    load_start = 1'b0;
    fir_start = 1'b0;
    fir_load = 1'b0;
    data_write = 1'b0;
    data_zero = 1'b0;
    length_next = length_q;
    twiddle_begin = 1'b0;
    coef_begin = 1'b0;
    twiddle_write = 1'b0;
    coef_write = 1'b0;
    table_end = 1'b0;
    case (state)
      STATE_IDLE: begin
        if (head_valid && head_user) begin
          take = 1'b1;
          state_next = head_last ? STATE_IDLE : STATE_DISCARD;
          if (!header_ok) begin
            drop_event = 1'b1;
          end else begin
            case (opcode)
              OP_SET_FFT: begin
                set_fft = fft_argument_ok;
                drop_event = ~fft_argument_ok | ~head_last;
              end
              OP_SET_FIR: begin
                set_fir = fir_argument_ok;
                drop_event = ~fir_argument_ok | ~head_last;
              end
              OP_LOAD_TWIDDLE: begin
                twiddle_begin = 1'b1;
                drop_event = head_last;
                state_next = head_last ? STATE_IDLE : STATE_TWIDDLE;
              end
              OP_LOAD_COEF: begin
                if (mode_valid && cfg_fir) begin
                  coef_begin = 1'b1;
                  drop_event = head_last;
                  state_next = head_last ? STATE_IDLE : STATE_COEF;
                end else begin
                  drop_event = 1'b1;
                end
              end
              default: begin
                drop_event = 1'b1;
              end
            endcase
          end
        end else if (head_valid) begin
          if (fft_configured) begin
            take = 1'b1;
            load_start = 1'b1;
            data_write = 1'b1;
            length_next = head_last;
            state_next = head_last ? STATE_PAD : STATE_LOAD;
          end else if (fir_configured) begin
            if (fir_stage_free) begin
              take = 1'b1;
              fir_start = 1'b1;
              fir_load = 1'b1;
              state_next = head_last ? STATE_IDLE : STATE_FILTER;
            end
          end else begin
            take = 1'b1;
            drop_event = 1'b1;
            state_next = head_last ? STATE_IDLE : STATE_DISCARD;
          end
        end
      end
      STATE_DISCARD: begin
        if (head_valid) begin
          take = 1'b1;
          if (head_last) begin
            state_next = STATE_IDLE;
          end
        end
      end
      STATE_TWIDDLE, STATE_COEF: begin
        if (head_valid) begin
          take = 1'b1;
          if (state == STATE_TWIDDLE) begin
            twiddle_write = table_count < 10'(TWIDDLE_WORDS);
          end else begin
            coef_write = table_count <= 10'(coef_last);
          end
          if (head_last) begin
            table_end = 1'b1;
            drop_event = ~table_exact;
            state_next = STATE_IDLE;
          end
        end
      end
      STATE_LOAD: begin
        if (head_valid) begin
          take = 1'b1;
          data_write = 1'b1;
          if (final_write) begin
            length_next = length_q | ~head_last;
            state_next = head_last ? STATE_IDLE : STATE_DISCARD;
          end else if (head_last) begin
            length_next = 1'b1;
            state_next = STATE_PAD;
          end
        end
      end
      STATE_PAD: begin
        data_write = 1'b1;
        data_zero = 1'b1;
        if (final_write) begin
          state_next = STATE_IDLE;
        end
      end
      STATE_FILTER: begin
        if (head_valid && fir_stage_free) begin
          take = 1'b1;
          fir_load = 1'b1;
          if (head_last) begin
            state_next = STATE_IDLE;
          end
        end
      end
      default: begin
        state_next = STATE_IDLE;
      end
    endcase
  end

  // CONFIGURATION STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      mode_valid <= 1'b0;
      twiddle_loaded <= 1'b0;
      coef_loaded <= 1'b0;
      dropped_q <= 1'b0;
    end else begin
      state <= state_next;
      if (set_fft || set_fir) begin
        mode_valid <= 1'b1;
      end
      if (twiddle_begin) begin
        twiddle_loaded <= 1'b0;
      end else if (coef_write && table_count == 10'd0) begin
        twiddle_loaded <= 1'b0;
      end else if (table_end && state == STATE_TWIDDLE) begin
        twiddle_loaded <= table_exact;
      end
      if (set_fir || twiddle_begin || coef_begin) begin
        coef_loaded <= 1'b0;
      end else if (table_end && state == STATE_COEF) begin
        coef_loaded <= table_exact;
      end
      if (drop_event) begin
        dropped_q <= 1'b1;
      end else if (load_start || fir_start) begin
        dropped_q <= 1'b0;
      end
    end
  end

  assign packet_dropped = dropped_q;

  // TRANSFORM LOAD
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      data_ce_next[bank] = data_write && 3'(bank) == {load_start ? load_buffer : load_buffer_q, word_bank};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      load_count <= 10'd0;
      load_buffer_q <= 1'b0;
      length_q <= 1'b0;
      final_q <= 1'b0;
      load_done_q <= 1'b0;
      data_ce_q <= 8'd0;
      level_valid_q <= 1'b0;
      level_max_q <= 2'd0;
    end else begin
      if (load_start) begin
        load_buffer_q <= load_buffer;
      end
      if (data_write) begin
        load_count <= word_index + 10'd1;
      end
      length_q <= length_next;
      final_q <= final_write;
      load_done_q <= final_q;
      data_ce_q <= data_ce_next;
      level_valid_q <= data_write & ~data_zero;
      if (load_start) begin
        level_max_q <= 2'd0;
      end else if (level_valid_q) begin
        level_max_q <= larger(level_max_q, word_level);
      end
    end
  end

  logic data_clk;

  dspc_enable_gate u_data_gate (
    .clk         (clk),
    .enable      (data_write),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    data_addr_q <= addr_of(word_index);
    if (data_zero) begin
      data_wdata_q <= 64'd0;
    end else begin
      data_wdata_q <= head_data;
    end
  end

  // The level is taken from the request register, one cycle after the write is issued, and
  // load_done follows the last write by two cycles, so the shift includes the last word.
  assign word_level = larger(larger(level_of(data_wdata_q[15:0]), level_of(data_wdata_q[31:16])),
                             larger(level_of(data_wdata_q[47:32]), level_of(data_wdata_q[63:48])));

  assign load_done = load_done_q;
  assign load_length = length_q;
  assign load_shift = level_max_q;

  // TABLE LOAD
  // Twiddle word m goes to T1 from m = 256 on, or at six lanes to T1 when m
  // has odd parity, at m >> 1, so that a job's two butterflies read one table each.
  always_comb begin
    table_ce_next = 2'b00;
    if (twiddle_write) begin
      table_ce_next = (LANES == 6 ? ^table_count[8:0] : table_count[8]) ? 2'b10 : 2'b01;
    end else if (coef_write) begin
      table_ce_next = 2'b11;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      table_count <= 10'd0;
      table_ce_q <= 2'b00;
      table_tail_q <= 1'b0;
    end else begin
      if (twiddle_begin || coef_begin) begin
        table_count <= 10'd0;
      end else if ((state == STATE_TWIDDLE || state == STATE_COEF) && take && table_count != 10'h3FF) begin
        table_count <= table_count + 10'd1;
      end
      table_ce_q <= table_ce_next;
      table_tail_q <= |table_ce_q;
    end
  end

  // The data registers load on every table beat and only the chip enables depend on the
  // count, to keep the count compare off the wide enable.
  logic table_clk;

  dspc_enable_gate u_table_gate (
    .clk         (clk),
    .enable      (take && (state == STATE_TWIDDLE || state == STATE_COEF)),
    .test_enable (test_enable),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    table_addr_q <= LANES == 6 ? (state == STATE_TWIDDLE ? table_count[8:1] : table_count[7:0])
                               : table_count[7:0];
    table_wdata0_q <= head_data;
    if (state == STATE_COEF) begin
      table_wdata1_q <= {sum_half(head_data[31:16], head_data[63:48]),
                         sum_half(head_data[15:0], head_data[47:32])};
    end else begin
      table_wdata1_q <= head_data;
    end
  end

  // FILTER SAMPLES
  always_ff @(posedge clk) begin
    if (rst) begin
      fir_valid_q <= 1'b0;
    end else if (fir_stage_free) begin
      fir_valid_q <= fir_load;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fir_first_q <= 1'b0;
      fir_last_q <= 1'b0;
    end else if (fir_load) begin
      fir_first_q <= fir_start;
      fir_last_q <= head_last;
    end
  end

  logic fir_clk;

  dspc_enable_gate u_fir_gate (
    .clk         (clk),
    .enable      (fir_load),
    .test_enable (test_enable),
    .gated_clk   (fir_clk)
  );

  always_ff @(posedge fir_clk) begin
    fir_data_q <= head_data;
  end

  assign fir_in_valid = fir_valid_q;
  assign fir_in_data = fir_data_q;
  assign fir_in_first = fir_first_q;
  assign fir_in_last = fir_last_q;
  assign fir_pending = fir_valid_q | (state == STATE_FILTER);

  // MEMORY REQUESTS
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      mem_ce[bank] = data_ce_q[bank];
      mem_addr[bank] = data_addr_q;
      mem_wdata[bank] = data_wdata_q;
    end
    mem_ce[MACRO_T0] = table_ce_q[0];
    mem_addr[MACRO_T0] = table_addr_q;
    mem_wdata[MACRO_T0] = table_wdata0_q;
    mem_ce[MACRO_T1] = table_ce_q[1];
    mem_addr[MACRO_T1] = table_addr_q;
    mem_wdata[MACRO_T1] = table_wdata1_q;
  end

  assign mem_we = mem_ce;

  // A lookahead covers the cycle that sets a request flop and the cycle that presents it,
  // so the gate passes the edges that register and perform the write.
  assign data_lookahead = data_write | (|data_ce_q);
  assign table_lookahead = twiddle_write | coef_write | (|table_ce_q);
  assign table_active = (state == STATE_TWIDDLE) | (state == STATE_COEF) | (|table_ce_q) | table_tail_q;

endmodule
