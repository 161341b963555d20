// Inter-lane network: butterfly tree for the FFT, sample chain and post-adders for the FIR.
module dspc_network
  import dspc_pkg::*;
(
  input  logic             clk_network,
  input  logic             clk_history,
  input  logic             fir,
  input  logic [4:0]       output_shift,
  // FFT
  input  logic [3:0][33:0] lane_input,        // {im, im round, re, re round} per lane
  input  logic             radix2,            // at the second tree stage
  input  logic             tree_half,         // second half of a two-lane butterfly
  input  logic             cube_load,         // lane 0 takes W^m for W^3m
  input  logic [31:0]      twiddle,           // W^m from the table read, {im, re}
  output logic [LANES-1:0][35:0] operand,     // {im, re} lane operands
  output logic [31:0]      bypass_result,     // saturated B0, in step with the lane results
  output logic             result_half,       // lane 0 holds a second-half product
  input  logic [3:0][33:0] lane_input_y,      // second tree at six lanes
  input  logic [5:0][31:0] cube_twiddle,      // W^m of each lane's W^3m at six lanes
  output logic [31:0]      bypass_result_y,
  // FIR SAMPLES
  input  logic [LANES-1:0][63:0] staging,
  input  logic             block_load,
  output logic [LANES-1:0][63:0] block_words,
  input  logic             preload_load,
  input  logic [1:0]       preload_stage,
  input  logic             operand_load,      // first cycle of an accumulation
  input  logic             operand_carry,     // of the carry stage, one word back
  input  logic             operand_shift,
  input  logic [1:0]       operand_stage,
  input  logic [3:0][63:0] history_data,      // read data of A0 to A3
  input  logic [3:0]       history_returned,  // which bank returned a history read
  // FIR SUMS
  input  logic [LANES-1:0][79:0] sum,         // {im, re} lane sums
  input  logic             capture_first,     // end of the Y0 accumulation
  input  logic             capture_second,    // end of the Y1 accumulation
  input  logic             capture_last,      // end of the Y2 accumulation
  input  logic             capture_carry,     // end of the carry stage's Y1
  input  logic [2:0]       capture_count,     // words in the block
  input  logic             capture_restart,   // the block starts a new history
  input  logic [BLOCK_WORD_BITS-1:0] output_lane,
  output logic [63:0]      output_word
);

  // SAMPLE FORMS
  // X0, X1 and their 17-bit sum X2 = X0 + X1, as 18-bit operands.
  function automatic logic [35:0] subfilter_sample(input logic [63:0] word, input logic [1:0] stage);
    logic signed [17:0] even_re;
    logic signed [17:0] even_im;
    logic signed [17:0] odd_re;
    logic signed [17:0] odd_im;
    even_re = 18'(signed'(word[15:0]));
    even_im = 18'(signed'(word[31:16]));
    odd_re = 18'(signed'(word[47:32]));
    odd_im = 18'(signed'(word[63:48]));
    case (stage)
      2'd0: subfilter_sample = {even_im, even_re};
      2'd1, 2'd3: subfilter_sample = {odd_im, odd_re};
      default: subfilter_sample = {even_im + odd_im, even_re + odd_re};
    endcase
  endfunction

  function automatic logic [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767) begin
      saturate = 16'h7fff;
    end else if (value < -18'sd32768) begin
      saturate = 16'h8000;
    end else begin
      saturate = value[15:0];
    end
  endfunction

  // BUTTERFLY TREE
  logic signed [16:0] sum02_re;
  logic signed [16:0] sum02_im;
  logic signed [16:0] difference02_re;
  logic signed [16:0] difference02_im;
  logic signed [16:0] sum13_re;
  logic signed [16:0] sum13_im;
  logic signed [16:0] difference13_re;
  logic signed [16:0] difference13_im;

  // Each input part is a shifted sample and its rounding bit.
  logic signed [15:0] in_re [4];
  logic signed [15:0] in_im [4];
  logic               round_re [4];
  logic               round_im [4];

  for (genvar lane = 0; lane < 4; lane++) begin : gen_input
    assign in_re[lane] = lane_input[lane][16:1];
    assign round_re[lane] = lane_input[lane][0];
    assign in_im[lane] = lane_input[lane][33:18];
    assign round_im[lane] = lane_input[lane][17];
  end

  always_ff @(posedge clk_network) begin
    if (!fir) begin
      sum02_re <= 17'(in_re[0]) + 17'(in_re[2]) + 17'(round_re[0]) + 17'(round_re[2]);
      sum02_im <= 17'(in_im[0]) + 17'(in_im[2]) + 17'(round_im[0]) + 17'(round_im[2]);
      difference02_re <= 17'(in_re[0]) - 17'(in_re[2]) + 17'(round_re[0]) - 17'(round_re[2]);
      difference02_im <= 17'(in_im[0]) - 17'(in_im[2]) + 17'(round_im[0]) - 17'(round_im[2]);
      sum13_re <= 17'(in_re[1]) + 17'(in_re[3]) + 17'(round_re[1]) + 17'(round_re[3]);
      sum13_im <= 17'(in_im[1]) + 17'(in_im[3]) + 17'(round_im[1]) + 17'(round_im[3]);
      difference13_re <= 17'(in_re[1]) - 17'(in_re[3]) + 17'(round_re[1]) - 17'(round_re[3]);
      difference13_im <= 17'(in_im[1]) - 17'(in_im[3]) + 17'(round_im[1]) - 17'(round_im[3]);
    end
  end

  // Radix-4 forms B0 = sum02 + sum13, B1 = difference02 - j difference13,
  // B2 = sum02 - sum13 and B3 = difference02 + j difference13. Radix-2
  // passes the four first-stage values through.
  logic [3:0][35:0] tree;

  always_comb begin
    if (radix2) begin
      tree[0] = {18'(sum02_im), 18'(sum02_re)};
      tree[1] = {18'(difference02_im), 18'(difference02_re)};
      tree[2] = {18'(sum13_im), 18'(sum13_re)};
      tree[3] = {18'(difference13_im), 18'(difference13_re)};
    end else begin
      tree[0][17:0] = 18'(sum02_re) + 18'(sum13_re);
      tree[0][35:18] = 18'(sum02_im) + 18'(sum13_im);
      tree[1][17:0] = 18'(difference02_re) + 18'(difference13_im);
      tree[1][35:18] = 18'(difference02_im) - 18'(difference13_re);
      tree[2][17:0] = 18'(sum02_re) - 18'(sum13_re);
      tree[2][35:18] = 18'(sum02_im) - 18'(sum13_im);
      tree[3][17:0] = 18'(difference02_re) - 18'(difference13_im);
      tree[3][35:18] = 18'(difference02_im) + 18'(difference13_re);
    end
  end

  // FIR BLOCK AND PRELOAD
  logic [LANES-1:0][63:0] block;
  logic [LANES-1:0][35:0] preload;

  always_ff @(posedge clk_history) begin
    if (block_load) begin
      block <= staging;
    end
    if (preload_load) begin
      for (int lane = 0; lane < LANES; lane++) begin
        preload[lane] <= subfilter_sample(block[lane], preload_stage);
      end
    end
  end

  assign block_words = block;

  // LANE OPERANDS
  // In FIR mode the operands form the sample chain: parallel load from the
  // preload register, then a shift by one lane a cycle with lane 0 fed from
  // the history. A bank that returned no read gives zero.
  logic [63:0] history_word;

  always_comb begin
    history_word = '0;
    for (int bank = 0; bank < 4; bank++) begin
      history_word = history_word | (history_data[bank] & {64{history_returned[bank]}});
    end
  end

  // In FFT mode lane 0 multiplies W^m by W^2m, so its operand takes W^m
  // from the table read while the other lanes take B1 to B3. At two lanes
  // lane 0 takes B2 in second halves, and lane 1 takes B1 or B3.
  logic [35:0] twiddle_operand;

  assign twiddle_operand = {18'(signed'(twiddle[31:16])), 18'(signed'(twiddle[15:0]))};

  if (LANES == 2) begin : gen_two_lanes
    always_ff @(posedge clk_network) begin
      if (!fir) begin
        operand[0] <= cube_load ? twiddle_operand : tree[2];
        operand[1] <= tree_half ? tree[3] : tree[1];
      end else if (operand_load && !operand_carry) begin
        operand <= preload;
      end else if (operand_load) begin
        operand[0] <= subfilter_sample(history_word, operand_stage);
        operand[1] <= preload[0];
      end else if (operand_shift) begin
        operand[0] <= subfilter_sample(history_word, operand_stage);
        operand[1] <= operand[0];
      end
    end

    // HALF OF THE LANE RESULTS
    logic [4:0] half_delay;

    always_ff @(posedge clk_network) begin
      half_delay <= {half_delay[3:0], tree_half};
    end

    assign result_half = half_delay[4];
  end else if (LANES == 6) begin : gen_six_lanes
    // Lanes 0 to 2 take B1 to B3 of the first tree and lanes 3 to 5 those of the
    // second. In the frame's free slot every lane takes the W^m of its W^3m.
    // Each input part is a shifted sample and its rounding bit, {part, round}.
    function automatic logic signed [16:0] combine(input logic [16:0] first, input logic [16:0] second,
                                                   input logic difference);
      logic signed [16:0] value;
      value = 17'(signed'(first[16:1])) + 17'(first[0]);
      if (difference) begin
        combine = value - 17'(signed'(second[16:1])) - 17'(second[0]);
      end else begin
        combine = value + 17'(signed'(second[16:1])) + 17'(second[0]);
      end
    endfunction

    // SECOND TREE
    logic signed [16:0] sum02_re_y;
    logic signed [16:0] sum02_im_y;
    logic signed [16:0] difference02_re_y;
    logic signed [16:0] difference02_im_y;
    logic signed [16:0] sum13_re_y;
    logic signed [16:0] sum13_im_y;
    logic signed [16:0] difference13_re_y;
    logic signed [16:0] difference13_im_y;
    logic [3:0][35:0]   tree_y;
    logic [3:0][35:0]   bypass_y;

    always_ff @(posedge clk_network) begin
      if (!fir) begin
        sum02_re_y <= combine(lane_input_y[0][16:0], lane_input_y[2][16:0], 1'b0);
        sum02_im_y <= combine(lane_input_y[0][33:17], lane_input_y[2][33:17], 1'b0);
        difference02_re_y <= combine(lane_input_y[0][16:0], lane_input_y[2][16:0], 1'b1);
        difference02_im_y <= combine(lane_input_y[0][33:17], lane_input_y[2][33:17], 1'b1);
        sum13_re_y <= combine(lane_input_y[1][16:0], lane_input_y[3][16:0], 1'b0);
        sum13_im_y <= combine(lane_input_y[1][33:17], lane_input_y[3][33:17], 1'b0);
        difference13_re_y <= combine(lane_input_y[1][16:0], lane_input_y[3][16:0], 1'b1);
        difference13_im_y <= combine(lane_input_y[1][33:17], lane_input_y[3][33:17], 1'b1);
      end
    end

    always_comb begin
      if (radix2) begin
        tree_y[0] = {18'(sum02_im_y), 18'(sum02_re_y)};
        tree_y[1] = {18'(difference02_im_y), 18'(difference02_re_y)};
        tree_y[2] = {18'(sum13_im_y), 18'(sum13_re_y)};
        tree_y[3] = {18'(difference13_im_y), 18'(difference13_re_y)};
      end else begin
        tree_y[0][17:0] = 18'(sum02_re_y) + 18'(sum13_re_y);
        tree_y[0][35:18] = 18'(sum02_im_y) + 18'(sum13_im_y);
        tree_y[1][17:0] = 18'(difference02_re_y) + 18'(difference13_im_y);
        tree_y[1][35:18] = 18'(difference02_im_y) - 18'(difference13_re_y);
        tree_y[2][17:0] = 18'(sum02_re_y) - 18'(sum13_re_y);
        tree_y[2][35:18] = 18'(sum02_im_y) - 18'(sum13_im_y);
        tree_y[3][17:0] = 18'(difference02_re_y) - 18'(difference13_im_y);
        tree_y[3][35:18] = 18'(difference02_im_y) + 18'(difference13_re_y);
      end
    end

    // B0 of the second tree, in step with the lane results
    always_ff @(posedge clk_network) begin
      if (!fir) begin
        bypass_y[0] <= tree_y[0];
        for (int stage = 1; stage < 4; stage++) begin
          bypass_y[stage] <= bypass_y[stage - 1];
        end
        bypass_result_y <= {saturate(bypass_y[3][35:18]), saturate(bypass_y[3][17:0])};
      end
    end

    // OPERANDS
    always_ff @(posedge clk_network) begin
      if (!fir) begin
        if (cube_load) begin
          for (int lane = 0; lane < 6; lane++) begin
            operand[lane] <= {18'(signed'(cube_twiddle[lane][31:16])), 18'(signed'(cube_twiddle[lane][15:0]))};
          end
        end else begin
          operand[2:0] <= tree[3:1];
          operand[5:3] <= tree_y[3:1];
        end
      end else if (operand_load && !operand_carry) begin
        operand <= preload;
      end else if (operand_load) begin
        operand[0] <= subfilter_sample(history_word, operand_stage);
        for (int lane = 1; lane < LANES; lane++) begin
          operand[lane] <= preload[lane - 1];
        end
      end else if (operand_shift) begin
        operand[0] <= subfilter_sample(history_word, operand_stage);
        for (int lane = 1; lane < LANES; lane++) begin
          operand[lane] <= operand[lane - 1];
        end
      end
    end

    assign result_half = 1'b0;
  end else begin : gen_four_lanes
    always_ff @(posedge clk_network) begin
      if (!fir) begin
        operand[0] <= twiddle_operand;
        operand[3:1] <= tree[3:1];
      end else if (operand_load && !operand_carry) begin
        operand <= preload;
      end else if (operand_load) begin
        operand[0] <= subfilter_sample(history_word, operand_stage);
        for (int lane = 1; lane < LANES; lane++) begin
          operand[lane] <= preload[lane - 1];
        end
      end else if (operand_shift) begin
        operand[0] <= subfilter_sample(history_word, operand_stage);
        for (int lane = 1; lane < LANES; lane++) begin
          operand[lane] <= operand[lane - 1];
        end
      end
    end

    assign result_half = 1'b0;
  end

  if (LANES != 6) begin : gen_one_tree
    assign bypass_result_y = '0;
  end

  // B0 BYPASS
  // Lane 0 forms W^3m, so B0 takes no multiply and waits here for the lanes.
  logic [3:0][35:0] bypass;

  always_ff @(posedge clk_network) begin
    if (!fir) begin
      bypass[0] <= tree[0];
      for (int stage = 1; stage < 4; stage++) begin
        bypass[stage] <= bypass[stage - 1];
      end
      bypass_result <= {saturate(bypass[3][35:18]), saturate(bypass[3][17:0])};
    end
  end

  // POST-ADDERS
  // y(2k) = Y0(k) + Y1(k-1) and y(2k+1) = Y2(k) - Y0(k) - Y1(k), with the
  // rounding constant of the output shift added here.
  logic [LANES-1:0][79:0] first_sum;
  logic [LANES-1:0][79:0] second_sum;
  logic [79:0]      carry;
  logic [LANES-1:0][83:0] even_output;
  logic [LANES-1:0][83:0] odd_output;
  logic signed [41:0] rounding;
  logic [4:0]         shift;

  // The output shift is static while a filter runs; local copies keep the
  // decoder and its fan-out out of the post-adder and output paths. The FIR
  // registers from here on run on the history clock, which transforms leave shut.
  always_ff @(posedge clk_history) begin
    shift <= output_shift;
    rounding <= (output_shift == 5'd0) ? 42'sd0 : (42'sd1 <<< (output_shift - 5'd1));
  end

  logic [LANES-1:0][83:0] even_next;
  logic [LANES-1:0][83:0] odd_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int part = 0; part < 2; part++) begin
        logic signed [39:0] y0;
        logic signed [39:0] y1;
        logic signed [39:0] y1_before;
        logic signed [39:0] y2;
        y0 = first_sum[lane][40 * part +: 40];
        y1 = second_sum[lane][40 * part +: 40];
        y2 = sum[lane][40 * part +: 40];
        if (lane == 0) begin
          y1_before = capture_restart ? 40'sd0 : carry[40 * part +: 40];
        end else begin
          y1_before = second_sum[lane - 1][40 * part +: 40];
        end
        even_next[lane][42 * part +: 42] = 42'(y0) + 42'(y1_before) + rounding;
        odd_next[lane][42 * part +: 42] = 42'(y2) - 42'(y0) - 42'(y1) + rounding;
      end
    end
  end

  always_ff @(posedge clk_history) begin
    if (capture_first) begin
      first_sum <= sum;
    end
    if (capture_second) begin
      second_sum <= sum;
    end
    if (capture_carry) begin
      carry <= sum[0];
    end
    if (capture_last) begin
      carry <= second_sum[SUM_SELECT_BITS'(capture_count - 3'd1)];
      even_output <= even_next;
      odd_output <= odd_next;
    end
  end

  // OUTPUT SHIFT AND SATURATION
  // The shift and the saturation take a cycle each; in one cycle they missed
  // the clock after placement.
  function automatic logic [15:0] saturate_part(input logic signed [41:0] value);
    logic [15:0] clamped;
    if (value > 42'sd32767) begin
      clamped = 16'h7fff;
    end else if (value < -42'sd32768) begin
      clamped = 16'h8000;
    end else begin
      clamped = value[15:0];
    end
    // The stage after the cluster negates FIR results, so -32768 leaves as -32767.
    // Setting bit 0 of 16'h8000 alone covers both the clamp and an exact -32768.
    saturate_part = {clamped[15:1], clamped[0] | (clamped[15:1] == 15'h4000)};
  endfunction

  logic [83:0] even_selected;
  logic [83:0] odd_selected;
  logic signed [3:0][41:0] shifted;

  assign even_selected = even_output[output_lane[SUM_SELECT_BITS-1:0]];
  assign odd_selected = odd_output[output_lane[SUM_SELECT_BITS-1:0]];

  always_ff @(posedge clk_history) begin
    shifted[0] <= $signed(even_selected[41:0]) >>> shift;
    shifted[1] <= $signed(even_selected[83:42]) >>> shift;
    shifted[2] <= $signed(odd_selected[41:0]) >>> shift;
    shifted[3] <= $signed(odd_selected[83:42]) >>> shift;
  end

  always_ff @(posedge clk_history) begin
    output_word <= {saturate_part(shifted[3]),
                    saturate_part(shifted[2]),
                    saturate_part(shifted[1]),
                    saturate_part(shifted[0])};
  end

endmodule
