// Twiddle and coefficient operands of the lanes, read from T0 and T1.
module dspc_twiddle
  import dspc_pkg::*;
(
  input  logic             clk_twiddle,
  input  logic             fir,
  input  logic [1:0][63:0] table_data,          // read data of T0, T1
  input  logic [1:0]       table_returned,      // which table returned a read
  input  logic             unit_twiddle,        // m = 0 at the lane operand load
  input  logic             tree_half,           // second half of a two-lane butterfly
  input  logic             cube_load,           // lane 0 takes the W^3m operands
  input  logic [31:0]      cube,                // W^3m from lane 0, {im, re}
  input  logic [1:0]       coefficient_stage,   // FIR subfilter of the returned word
  output logic [31:0]      twiddle,             // W^m for lane 0, {im, re}
  output logic [LANES-1:0][35:0] operand,       // lane operand b, {im, re}
  // PAIRED TABLES AND SECOND TREE (SIX LANES)
  input  logic             twiddle_swap,        // T1 holds the first butterfly's word
  input  logic             unit_twiddle_y,      // m = 0 for the second tree
  input  logic [LANES-1:0][31:0] cubes,         // lane results, {im, re}
  output logic [5:0][31:0] cube_twiddle         // W^m of each lane's W^3m, {im, re}
);

  // Multiplying by 2^15 stands for the skipped multiply when m = 0: it
  // rounds back to the operand itself, which the lanes then saturate.
  localparam logic [35:0] UNIT = {18'sd0, 18'sd32768};

  function automatic logic [35:0] widen(input logic [31:0] value);
    widen = {18'(signed'(value[31:16])), 18'(signed'(value[15:0]))};
  endfunction

  logic [63:0] table_word;

  always_comb begin
    table_word = '0;
    for (int index = 0; index < 2; index++) begin
      table_word = table_word | (table_data[index] & {64{table_returned[index]}});
    end
  end

  // FIR COEFFICIENTS
  // T0 holds {H1, H0} as 16-bit samples; T1 holds H2 with 17-bit parts in
  // bits 16:0 and 48:32.
  logic [35:0] coefficient;

  always_comb begin
    case (coefficient_stage)
      2'd0: coefficient = widen(table_word[31:0]);
      2'd1, 2'd3: coefficient = widen(table_word[63:32]);
      default: coefficient = {18'(signed'(table_word[48:32])), 18'(signed'(table_word[16:0]))};
    endcase
  end

  // TWIDDLE DELAY
  // Lane 0 forms W^3m five cycles before the other lanes use their twiddles,
  // so W^m and W^2m wait here for those cycles.
  logic [4:0][63:0] delay;

  always_ff @(posedge clk_twiddle) begin
    if (!fir) begin
      delay[0] <= table_word;
      for (int stage = 1; stage < 5; stage++) begin
        delay[stage] <= delay[stage - 1];
      end
    end
  end

  // LANE OPERANDS
  if (LANES == 2) begin : gen_two_lanes
    // Lane 0 forms W^3m one cycle after the table word has been registered,
    // and the product waits a cycle here for lane 1's second half.
    logic [31:0] cube_held;

    assign twiddle = delay[0][31:0];

    always_ff @(posedge clk_twiddle) begin
      cube_held <= cube;
      if (fir) begin
        for (int lane = 0; lane < LANES; lane++) begin
          operand[lane] <= coefficient;
        end
      end else begin
        if (cube_load) begin
          operand[0] <= widen(delay[0][63:32]);
        end else begin
          operand[0] <= unit_twiddle ? UNIT : widen(delay[4][63:32]);
        end
        if (tree_half) begin
          operand[1] <= unit_twiddle ? UNIT : widen(cube_held);
        end else begin
          operand[1] <= unit_twiddle ? UNIT : widen(delay[4][31:0]);
        end
      end
    end
  end else if (LANES == 6) begin : gen_six_lanes
    // A job's two table words, the first butterfly's in bits 63:0. The frame's
    // W^3m operands load from the delay line for jobs A and B and from the tables
    // for job C. The products come out of the lanes as job A loads its operands,
    // and B and C take theirs from the hold register one and two cycles later.
    logic [127:0]      job_words;
    logic [6:0][127:0] pair_delay;
    logic [2:0][127:0] cube_words;
    logic [5:0]        cube_delay;
    logic [5:2][31:0]  cube_hold;
    logic [31:0]       cube_first;
    logic [31:0]       cube_second;

    assign job_words = twiddle_swap ? {table_data[0], table_data[1]} : {table_data[1], table_data[0]};
    assign twiddle = '0;

    assign cube_words = {job_words, pair_delay[0], pair_delay[1]};

    for (genvar job = 0; job < 3; job++) begin : gen_cube_twiddle
      assign cube_twiddle[2 * job] = cube_words[job][31:0];
      assign cube_twiddle[2 * job + 1] = cube_words[job][95:64];
    end

    always_comb begin
      if (cube_delay[4]) begin
        cube_first = cubes[0];
        cube_second = cubes[1];
      end else if (cube_delay[5]) begin
        cube_first = cube_hold[2];
        cube_second = cube_hold[3];
      end else begin
        cube_first = cube_hold[4];
        cube_second = cube_hold[5];
      end
    end

    always_ff @(posedge clk_twiddle) begin
      if (!fir) begin
        pair_delay[0] <= job_words;
        for (int stage = 1; stage < 7; stage++) begin
          pair_delay[stage] <= pair_delay[stage - 1];
        end
      end
      cube_delay <= {cube_delay[4:0], cube_load};
      if (cube_delay[4]) begin
        cube_hold <= cubes[5:2];
      end
    end

    always_ff @(posedge clk_twiddle) begin
      if (fir) begin
        for (int lane = 0; lane < LANES; lane++) begin
          operand[lane] <= coefficient;
        end
      end else if (cube_load) begin
        for (int job = 0; job < 3; job++) begin
          operand[2 * job] <= widen(cube_words[job][63:32]);
          operand[2 * job + 1] <= widen(cube_words[job][127:96]);
        end
      end else begin
        operand[0] <= unit_twiddle ? UNIT : widen(pair_delay[6][31:0]);
        operand[1] <= unit_twiddle ? UNIT : widen(pair_delay[6][63:32]);
        operand[2] <= unit_twiddle ? UNIT : widen(cube_first);
        operand[3] <= unit_twiddle_y ? UNIT : widen(pair_delay[6][95:64]);
        operand[4] <= unit_twiddle_y ? UNIT : widen(pair_delay[6][127:96]);
        operand[5] <= unit_twiddle_y ? UNIT : widen(cube_second);
      end
    end
  end else begin : gen_four_lanes
    assign twiddle = table_word[31:0];

    always_ff @(posedge clk_twiddle) begin
      if (fir) begin
        for (int lane = 0; lane < LANES; lane++) begin
          operand[lane] <= coefficient;
        end
      end else begin
        operand[0] <= widen(table_word[63:32]);
        operand[1] <= unit_twiddle ? UNIT : widen(delay[4][31:0]);
        operand[2] <= unit_twiddle ? UNIT : widen(delay[4][63:32]);
        operand[3] <= unit_twiddle ? UNIT : widen(cube);
      end
    end
  end

  if (LANES != 6) begin : gen_single_table
    assign cube_twiddle = '0;
  end

endmodule
