// Address generators: bank requests and crossbar selects for FFT passes and FIR blocks.
module dspc_agu
  import dspc_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                fir,
  input  logic                active,             // a transform or filter block is in flight
  input  logic                source,             // buffer read by pass 0
  // FFT ENTRIES
  input  logic                twiddle_valid,
  input  logic [3:0]          twiddle_span,
  input  logic [ISSUE_BITS-1:0] twiddle_cycle,
  input  logic                read_valid,
  input  logic [3:0]          read_span,
  input  logic                read_odd,
  input  logic [ISSUE_BITS-1:0] read_cycle,
  input  logic [3:0]          tree_span,
  input  logic [ISSUE_BITS-1:0] tree_cycle,
  input  logic                write_valid,
  input  logic [3:0]          write_span,
  input  logic                write_odd,
  input  logic [ISSUE_BITS-1:0] write_cycle,
  // FIR REQUEST
  input  logic                fir_valid,
  input  logic [1:0]          fir_stage,
  input  logic [4:0]          fir_tap,
  input  logic                fir_history,
  input  logic [9:0]          fir_history_word,
  input  logic                fir_write,
  input  logic [9:0]          fir_base,
  input  logic [2:0]          fir_count,
  // MEMORY REQUESTS
  output logic [9:0]          mem_ce,
  output logic [9:0]          mem_we,
  output logic [9:0][7:0]     mem_addr,
  output logic [3:0]          history_returned,
  output logic [1:0]          table_returned,
  // CROSSBAR AND TREE SELECTS
  output logic [3:0][2:0]     read_bank,
  output logic [3:0]          read_high,
  output logic                read_spare,
  output logic                unit_twiddle,
  output logic                radix2,
  output logic                tree_half,          // second half of a two-lane butterfly
  output logic                cube_load,          // the lanes take the W^3m operands (two and six lanes)
  output logic [3:0][SOURCE_BITS-1:0] write_low,
  output logic [3:0][SOURCE_BITS-1:0] write_high,
  output logic                write_pair,
  output logic [1:0]          write_rotate,
  // SECOND TREE AND PAIRED TABLES (SIX LANES)
  output logic [3:0][2:0]     read_bank_y,
  output logic [3:0]          read_high_y,
  output logic                unit_twiddle_y,
  output logic                twiddle_swap        // T1 holds the twiddles of the job's first butterfly
);

  // PASS GEOMETRY
  // A pass of span s = log2n - 2p has butterflies of L = 2^s points. Spans of
  // 3 and more share each word between butterflies j and j+1; span 2 is the
  // last radix-4 pass and span 1 the radix-2 pass.
  function automatic logic shared_of(input logic [3:0] span);
    shared_of = span >= 4'd3;
  endfunction

  function automatic logic [8:0] mask_of(input logic [3:0] span);
    mask_of = 9'((10'd1 << (span - 4'd2)) - 10'd1);
  endfunction

  // Word of slot q: the sample index g L + q L/4 + j without its bit 0.
  function automatic logic [9:0] slot_word(input logic [3:0] span, input logic [8:0] cycle, input logic [1:0] slot);
    logic [8:0] high;
    logic [8:0] low;
    high = cycle & ~mask_of(span);
    low = cycle & mask_of(span);
    if (shared_of(span)) begin
      slot_word = {high, 1'b0} | (10'(slot) << (span - 4'd3)) | ({1'b0, low} >> 1);
    end else begin
      slot_word = {cycle, slot[0]};
    end
  endfunction

  // m = j 2048 / L
  function automatic logic [8:0] twiddle_of(input logic [3:0] span, input logic [8:0] cycle);
    if (shared_of(span)) begin
      twiddle_of = (cycle & mask_of(span)) << (4'd11 - span);
    end else begin
      twiddle_of = '0;
    end
  endfunction

  // BUTTERFLY AND HALF
  // At four lanes an issue cycle is a butterfly cycle. At two lanes each
  // butterfly takes two: shared words issue j and j+1 in their first halves,
  // then both second halves; the other spans issue the halves back to back.
  logic [8:0] twiddle_butterfly;
  logic [8:0] read_butterfly;
  logic [8:0] tree_butterfly;
  logic [8:0] write_butterfly;
  logic       read_half;
  logic       tree_second;
  logic       write_half;

  if (LANES == 2) begin : gen_halves
    function automatic logic [9:0] split(input logic [3:0] span, input logic [9:0] cycle);
      if (shared_of(span)) begin
        split = {cycle[1], cycle[9:2], cycle[0]};
      end else begin
        split = {cycle[0], cycle[9:1]};
      end
    endfunction

    logic twiddle_half;

    assign {twiddle_half, twiddle_butterfly} = split(twiddle_span, twiddle_cycle);
    assign {read_half, read_butterfly} = split(read_span, read_cycle);
    assign {tree_second, tree_butterfly} = split(tree_span, tree_cycle);
    assign {write_half, write_butterfly} = split(write_span, write_cycle);
  end else if (LANES == 6) begin : gen_six_lanes
    // The cycle field holds the job index. A job of a shared pass takes
    // butterflies j and j + 1 with j = 2 k.
    assign twiddle_butterfly = {twiddle_cycle[7:0], 1'b0};
    assign read_butterfly = {read_cycle[7:0], 1'b0};
    assign tree_butterfly = {tree_cycle[7:0], 1'b0};
    assign write_butterfly = {write_cycle[7:0], 1'b0};
    assign read_half = 1'b0;
    assign tree_second = 1'b0;
    assign write_half = 1'b0;
  end else begin : gen_whole
    assign twiddle_butterfly = twiddle_cycle;
    assign read_butterfly = read_cycle;
    assign tree_butterfly = tree_cycle;
    assign write_butterfly = write_cycle;
    assign read_half = 1'b0;
    assign tree_second = 1'b0;
    assign write_half = 1'b0;
  end

  // REQUESTS FOR THE NEXT CYCLE
  logic [9:0]      next_ce;
  logic [9:0]      next_we;
  logic [9:0][7:0] next_addr;
  logic [8:0]      twiddle_index;
  logic            read_buffer;
  logic            write_buffer;
  logic [3:0][9:0] read_words;
  logic [3:0][9:0] write_words;
  logic [3:0]      read_slots;
  logic [3:0]      write_slots;
  logic [9:0]      block_word;
  logic [9:0]      paired_ce;
  logic [9:0][7:0] paired_addr;

  assign twiddle_index = twiddle_of(twiddle_span, twiddle_butterfly);
  assign read_buffer = source ^ read_odd;
  assign write_buffer = ~(source ^ write_odd);

  // A shared word is read with the even butterfly and written with the odd one.
  if (LANES == 2) begin : gen_words_two
    // Both halves read the butterfly's words. A half writes the two shared
    // words of its outputs, or the one word of an L = 4 or radix-2 half.
    always_comb begin
      read_words = '0;
      write_words = '0;
      if (read_span == 4'd1) begin
        // one radix-2 word a cycle, on both butterfly input pairs
        read_words[0] = {read_butterfly, read_half};
        read_words[1] = {read_butterfly, read_half};
        read_slots = {3'b000, read_valid};
      end else begin
        for (int slot = 0; slot < 4; slot++) begin
          read_words[slot] = slot_word(read_span, read_butterfly, 2'(slot));
        end
        if (shared_of(read_span)) begin
          read_slots = {4{read_valid & ~read_butterfly[0]}};
        end else begin
          read_slots = {2'b00, {2{read_valid}}};
        end
      end
      if (shared_of(write_span)) begin
        for (int slot = 0; slot < 2; slot++) begin
          write_words[slot] = slot_word(write_span, write_butterfly, {write_half, 1'(slot)});
        end
        write_slots = {2'b00, {2{write_valid & ~write_butterfly[0]}}};
      end else begin
        write_words[0] = {write_butterfly, write_half};
        write_slots = {3'b000, write_valid};
      end
    end
  end else if (LANES == 6) begin : gen_words_six
    // A job reads its four words in one cycle and writes them in one cycle.
    // Spans 2 and 1 take words 4k to 4k + 3.
    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        if (shared_of(read_span)) begin
          read_words[slot] = slot_word(read_span, read_butterfly, 2'(slot));
        end else begin
          read_words[slot] = {read_cycle[7:0], 2'(slot)};
        end
        if (shared_of(write_span)) begin
          write_words[slot] = slot_word(write_span, write_butterfly, 2'(slot));
        end else begin
          write_words[slot] = {write_cycle[7:0], 2'(slot)};
        end
      end
      read_slots = {4{read_valid}};
      write_slots = {4{write_valid}};
    end
  end else begin : gen_words_four
    always_comb begin
      for (int slot = 0; slot < 4; slot++) begin
        read_words[slot] = slot_word(read_span, read_cycle, 2'(slot));
        write_words[slot] = slot_word(write_span, write_cycle, 2'(slot));
      end
      if (shared_of(read_span)) begin
        read_slots = {4{read_valid & ~read_cycle[0]}};
      end else begin
        read_slots = {2'b00, {2{read_valid}}};
      end
      if (shared_of(write_span)) begin
        write_slots = {4{write_valid & ~write_cycle[0]}};
      end else begin
        write_slots = {2'b00, {2{write_valid}}};
      end
    end
  end

  always_comb begin
    next_ce = '0;
    next_we = '0;
    next_addr = '0;
    block_word = '0;
    if (fir) begin
      if (fir_valid) begin
        next_ce[MACRO_T0 + 32'(fir_stage == 2'd2)] = 1'b1;
        next_addr[MACRO_T0 + 32'(fir_stage == 2'd2)] = 8'(fir_tap);
      end
      if (fir_valid && fir_history) begin
        next_ce[{2'b00, fir_history_word[1:0]}] = 1'b1;
        next_addr[{2'b00, fir_history_word[1:0]}] = fir_history_word[9:2];
      end
      for (int slot = 0; slot < 4; slot++) begin
        block_word = fir_base + 10'(slot);
        if (fir_valid && fir_write && 3'(slot) < fir_count) begin
          next_ce[{2'b00, block_word[1:0]}] = 1'b1;
          next_we[{2'b00, block_word[1:0]}] = 1'b1;
          next_addr[{2'b00, block_word[1:0]}] = block_word[9:2];
        end
      end
      // Words 4 and 5 of a six-word block go in the first cycle of the Y1 accumulation.
      for (int slot = 4; slot < LANES; slot++) begin
        block_word = fir_base + 10'(slot);
        if (fir_valid && fir_stage == 2'd1 && fir_tap == 5'd0 && 3'(slot) < fir_count) begin
          next_ce[{2'b00, block_word[1:0]}] = 1'b1;
          next_we[{2'b00, block_word[1:0]}] = 1'b1;
          next_addr[{2'b00, block_word[1:0]}] = block_word[9:2];
        end
      end
    end else begin
      if (twiddle_valid) begin
        next_ce[MACRO_T0 + 32'(twiddle_index[8])] = 1'b1;
        next_addr[MACRO_T0 + 32'(twiddle_index[8])] = twiddle_index[7:0];
      end
      for (int slot = 0; slot < 4; slot++) begin
        if (read_slots[slot]) begin
          next_ce[{1'b0, read_buffer, bank_of(read_words[slot])}] = 1'b1;
          next_addr[{1'b0, read_buffer, bank_of(read_words[slot])}] = addr_of(read_words[slot]);
        end
        if (write_slots[slot]) begin
          next_ce[{1'b0, write_buffer, bank_of(write_words[slot])}] = 1'b1;
          next_we[{1'b0, write_buffer, bank_of(write_words[slot])}] = 1'b1;
          next_addr[{1'b0, write_buffer, bank_of(write_words[slot])}] = addr_of(write_words[slot]);
        end
      end
    end
  end

  // PAIRED TABLE READS
  // At six lanes twiddle word m sits in T0 or T1 by the parity of m, at address
  // m >> 1. The m of a job's two butterflies differ in one bit, so the job reads
  // each table once, and the twiddle path learns which table holds butterfly j.
  if (LANES == 6) begin : gen_paired_tables
    logic [8:0] first_index;
    logic [8:0] second_index;
    logic       first_odd;
    logic [2:0] swap_delay;

    assign first_index = twiddle_of(twiddle_span, twiddle_butterfly);
    assign second_index = twiddle_of(twiddle_span, twiddle_butterfly | 9'd1);
    // the shift in twiddle_of leaves the parity as it is
    assign first_odd = ^(twiddle_butterfly & mask_of(twiddle_span));

    always_comb begin
      paired_ce = next_ce;
      paired_addr = next_addr;
      if (!fir) begin
        paired_ce[MACRO_T1:MACRO_T0] = {2{twiddle_valid && shared_of(twiddle_span)}};
        paired_addr[MACRO_T0] = first_odd ? second_index[8:1] : first_index[8:1];
        paired_addr[MACRO_T1] = first_odd ? first_index[8:1] : second_index[8:1];
      end
    end

    // to the cycle in which the table words return
    always_ff @(posedge clk) begin
      if (active) begin
        swap_delay <= {swap_delay[1:0], first_odd};
        twiddle_swap <= swap_delay[2];
      end
    end
  end else begin : gen_single_table
    assign paired_ce = next_ce;
    assign paired_addr = next_addr;
    assign twiddle_swap = 1'b0;
  end

  // Read data of a macro is used only in the third cycle after its read.
  // Only the history banks and the tables are tracked: {T1, T0, A3..A0}.
  logic [5:0] read_issued;
  logic [5:0] read_waiting;
  logic [5:0] read_returned;

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_ce <= '0;
      mem_we <= '0;
      read_issued <= '0;
      read_waiting <= '0;
      read_returned <= '0;
    end else begin
      mem_ce <= LANES == 6 ? paired_ce : next_ce;
      mem_we <= next_we;
      read_issued <= {mem_ce[MACRO_T1:MACRO_T0] & ~mem_we[MACRO_T1:MACRO_T0], mem_ce[3:0] & ~mem_we[3:0]};
      read_waiting <= read_issued;
      read_returned <= read_waiting;
    end
  end

  assign history_returned = read_returned[3:0];
  assign table_returned = read_returned[5:4];

  always_ff @(posedge clk) begin
    if (active) begin
      mem_addr <= LANES == 6 ? paired_addr : next_addr;
      write_rotate <= fir_base[1:0];
    end
  end

  // READ SELECTS
  // Worked out with the read request and carried to the cycle in which the
  // data reaches the lane input registers.
  logic [3:0][2:0] bank_select;
  logic [3:0]      high_select;
  logic            spare_select;

  always_comb begin
    logic [1:0] low_bank;
    logic [1:0] high_bank;
    low_bank = bank_of(read_words[0]);
    high_bank = bank_of(read_words[1]);
    spare_select = 1'b0;
    if (shared_of(read_span)) begin
      for (int lane = 0; lane < 4; lane++) begin
        bank_select[lane] = {read_buffer, bank_of(read_words[lane])};
        high_select[lane] = 1'b0;
      end
      spare_select = read_butterfly[0];
    end else if (read_span == 4'd2) begin
      bank_select = {{read_buffer, high_bank}, {read_buffer, high_bank}, {read_buffer, low_bank}, {read_buffer, low_bank}};
      high_select = 4'b1010;
    end else begin
      bank_select = {{read_buffer, high_bank}, {read_buffer, low_bank}, {read_buffer, high_bank}, {read_buffer, low_bank}};
      high_select = 4'b1100;
    end
  end

  logic [2:0][3:0][2:0] bank_delay;
  logic [2:0][3:0]      high_delay;
  logic [2:0]           spare_delay;

  always_ff @(posedge clk) begin
    if (active) begin
      bank_delay[0] <= bank_select;
      high_delay[0] <= high_select;
      spare_delay[0] <= spare_select;
      for (int stage = 1; stage < 3; stage++) begin
        bank_delay[stage] <= bank_delay[stage - 1];
        high_delay[stage] <= high_delay[stage - 1];
        spare_delay[stage] <= spare_delay[stage - 1];
      end
      read_bank <= bank_delay[2];
      read_high <= high_delay[2];
      read_spare <= spare_delay[2];
    end
  end

  // SECOND TREE
  // At six lanes the second tree takes the high halves of a shared job's words,
  // or words 2 and 3 of the others, as the first tree takes words 0 and 1.
  if (LANES == 6) begin : gen_second_tree
    logic [3:0][2:0]      bank_select_y;
    logic [3:0]           high_select_y;
    logic [2:0][3:0][2:0] bank_delay_y;
    logic [2:0][3:0]      high_delay_y;

    always_comb begin
      logic [1:0] low_bank;
      logic [1:0] high_bank;
      low_bank = bank_of(read_words[2]);
      high_bank = bank_of(read_words[3]);
      if (shared_of(read_span)) begin
        for (int lane = 0; lane < 4; lane++) begin
          bank_select_y[lane] = {read_buffer, bank_of(read_words[lane])};
        end
        high_select_y = 4'b1111;
      end else if (read_span == 4'd2) begin
        bank_select_y = {{read_buffer, high_bank}, {read_buffer, high_bank}, {read_buffer, low_bank}, {read_buffer, low_bank}};
        high_select_y = 4'b1010;
      end else begin
        bank_select_y = {{read_buffer, high_bank}, {read_buffer, low_bank}, {read_buffer, high_bank}, {read_buffer, low_bank}};
        high_select_y = 4'b1100;
      end
    end

    always_ff @(posedge clk) begin
      if (active) begin
        bank_delay_y[0] <= bank_select_y;
        high_delay_y[0] <= high_select_y;
        for (int stage = 1; stage < 3; stage++) begin
          bank_delay_y[stage] <= bank_delay_y[stage - 1];
          high_delay_y[stage] <= high_delay_y[stage - 1];
        end
        read_bank_y <= bank_delay_y[2];
        read_high_y <= high_delay_y[2];
        unit_twiddle_y <= !shared_of(tree_span);
      end
    end
  end else begin : gen_one_tree
    assign read_bank_y = '0;
    assign read_high_y = '0;
    assign unit_twiddle_y = 1'b0;
  end

  // TREE AND TWIDDLE MODES
  always_ff @(posedge clk) begin
    if (active) begin
      unit_twiddle <= twiddle_of(tree_span, tree_butterfly) == 9'd0;
      radix2 <= tree_span == 4'd1;
    end
  end

  if (LANES == 2) begin : gen_two_lane_modes
    // Lane 0 loads the W^3m operands two cycles after the words' read
    // request, in a first half, and a radix-2 pair always runs as a first half.
    logic cube_delay;

    always_ff @(posedge clk) begin
      if (active) begin
        tree_half <= tree_second && tree_span != 4'd1;
        cube_delay <= read_valid && !read_half;
        cube_load <= cube_delay;
      end
    end
  end else if (LANES == 6) begin : gen_six_lane_modes
    // The lanes form the W^3m of a frame's three jobs in the free slot of the
    // frame. Their operands load in entry 6 of the frame's first job, which is
    // the first job after a cycle without one.
    logic read_before;

    always_ff @(posedge clk) begin
      if (active) begin
        read_before <= read_valid;
        cube_load <= read_valid && !read_before;
      end
    end

    assign tree_half = 1'b0;
  end else begin : gen_four_lane_modes
    assign tree_half = 1'b0;
    assign cube_load = 1'b0;
  end

  // WRITE SELECTS
  if (LANES == 2) begin : gen_write_two
    always_ff @(posedge clk) begin
      if (active) begin
        if (shared_of(write_span)) begin
          for (int lane = 0; lane < 2; lane++) begin
            write_low[bank_of(write_words[lane])] <= 1'(lane);
            write_high[bank_of(write_words[lane])] <= 1'(lane);
          end
          write_pair <= 1'b0;
        end else begin
          write_low[bank_of(write_words[0])] <= 1'd0;
          write_high[bank_of(write_words[0])] <= 1'd1;
          write_pair <= 1'b1;
        end
      end
    end
  end else if (LANES == 6) begin : gen_write_six
    // Results 0 to 3 are the first tree's y0 to y3 (bypass and lanes 0 to 2),
    // results 4 to 7 the second tree's. A shared word takes y_q of both trees,
    // and the words of spans 2 and 1 take a tree's y0, y1 or y2, y3.
    always_ff @(posedge clk) begin
      if (active) begin
        for (int slot = 0; slot < 4; slot++) begin
          if (shared_of(write_span)) begin
            write_low[bank_of(write_words[slot])] <= 3'(slot);
            write_high[bank_of(write_words[slot])] <= 3'(4 + slot);
          end else begin
            write_low[bank_of(write_words[slot])] <= 3'(2 * slot);
            write_high[bank_of(write_words[slot])] <= 3'(2 * slot + 1);
          end
        end
      end
    end

    assign write_pair = 1'b0;
  end else begin : gen_write_four
    always_ff @(posedge clk) begin
      if (active) begin
        if (shared_of(write_span)) begin
          for (int lane = 0; lane < 4; lane++) begin
            write_low[bank_of(write_words[lane])] <= 2'(lane);
            write_high[bank_of(write_words[lane])] <= 2'(lane);
          end
          write_pair <= 1'b0;
        end else begin
          write_low[bank_of(write_words[0])] <= 2'd0;
          write_high[bank_of(write_words[0])] <= 2'd1;
          write_low[bank_of(write_words[1])] <= 2'd2;
          write_high[bank_of(write_words[1])] <= 2'd3;
          write_pair <= 1'b1;
        end
      end
    end
  end

endmodule
