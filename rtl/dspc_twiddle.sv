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
  output logic [LANES-1:0][35:0] operand        // lane operand b, {im, re}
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
      2'd1: coefficient = widen(table_word[63:32]);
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

endmodule
