// One complex multiply-accumulate lane with FFT rounding and two FIR accumulators.
module dspc_lane (
  input  logic        clk_lane,
  input  logic        test_enable,       // opens the sum's word gate in test
  input  logic        fir,
  input  logic [35:0] operand_a,         // {im, re}, 18-bit signed each
  input  logic [35:0] operand_b,         // {im, re}, 18-bit signed each
  input  logic        accumulate,        // the product register holds a FIR product
  input  logic        accumulate_first,  // and it is the first of its sum
  output logic [31:0] result,            // {im, re}, rounded and saturated product
  output logic [79:0] sum                // {im, re}, 40-bit FIR sums
);

  logic signed [17:0] a_re;
  logic signed [17:0] a_im;
  logic signed [17:0] b_re;
  logic signed [17:0] b_im;

  assign a_re = operand_a[17:0];
  assign a_im = operand_a[35:18];
  assign b_re = operand_b[17:0];
  assign b_im = operand_b[35:18];

  // STAGE 1: SLICE PRODUCTS
  // Each product is split on three six-bit slices of b: the low and middle
  // slices taken unsigned and the upper slice signed. Nine-bit halves missed
  // the clock after placement.
  logic signed [24:0] re_re_low;
  logic signed [24:0] im_im_low;
  logic signed [24:0] re_im_low;
  logic signed [24:0] im_re_low;
  logic signed [24:0] re_re_middle;
  logic signed [24:0] im_im_middle;
  logic signed [24:0] re_im_middle;
  logic signed [24:0] im_re_middle;
  logic signed [23:0] re_re_high;
  logic signed [23:0] im_im_high;
  logic signed [23:0] re_im_high;
  logic signed [23:0] im_re_high;

  always_ff @(posedge clk_lane) begin
    re_re_low <= a_re * $signed({1'b0, b_re[5:0]});
    im_im_low <= a_im * $signed({1'b0, b_im[5:0]});
    re_im_low <= a_re * $signed({1'b0, b_im[5:0]});
    im_re_low <= a_im * $signed({1'b0, b_re[5:0]});
    re_re_middle <= a_re * $signed({1'b0, b_re[11:6]});
    im_im_middle <= a_im * $signed({1'b0, b_im[11:6]});
    re_im_middle <= a_re * $signed({1'b0, b_im[11:6]});
    im_re_middle <= a_im * $signed({1'b0, b_re[11:6]});
    re_re_high <= a_re * $signed(b_re[17:12]);
    im_im_high <= a_im * $signed(b_im[17:12]);
    re_im_high <= a_re * $signed(b_im[17:12]);
    im_re_high <= a_im * $signed(b_re[17:12]);
  end

  // STAGE 2: PRODUCTS
  logic signed [35:0] re_re;
  logic signed [35:0] im_im;
  logic signed [35:0] re_im;
  logic signed [35:0] im_re;

  always_ff @(posedge clk_lane) begin
    re_re <= (36'(re_re_high) <<< 12) + (36'(re_re_middle) <<< 6) + 36'(re_re_low);
    im_im <= (36'(im_im_high) <<< 12) + (36'(im_im_middle) <<< 6) + 36'(im_im_low);
    re_im <= (36'(re_im_high) <<< 12) + (36'(re_im_middle) <<< 6) + 36'(re_im_low);
    im_re <= (36'(im_re_high) <<< 12) + (36'(im_re_middle) <<< 6) + 36'(im_re_low);
  end

  // STAGE 3: COMPLEX ADD
  logic signed [36:0] product_re;
  logic signed [36:0] product_im;

  always_ff @(posedge clk_lane) begin
    product_re <= re_re - im_im;
    product_im <= re_im + im_re;
  end

  // ROUNDING AND SATURATION
  // (v + 2^14) >>> 15 from bits 36:14 of v
  function automatic logic [15:0] round_saturate(input logic [22:0] value);
    logic signed [21:0] rounded;
    rounded = value[22:1] + 22'(value[0]);
    if (rounded > 22'sd32767) begin
      round_saturate = 16'h7fff;
    end else if (rounded < -22'sd32768) begin
      round_saturate = 16'h8000;
    end else begin
      round_saturate = rounded[15:0];
    end
  endfunction

  always_ff @(posedge clk_lane) begin
    if (!fir) begin
      result <= {round_saturate(product_im[36:14]), round_saturate(product_re[36:14])};
    end
  end

  // ACCUMULATORS
  logic signed [39:0] sum_re;
  logic signed [39:0] sum_im;
  logic               sum_clk;

  dspc_enable_gate u_sum_gate (
    .clk         (clk_lane),
    .enable      (accumulate),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_re <= (accumulate_first ? 40'sd0 : sum_re) + 40'(product_re);
    sum_im <= (accumulate_first ? 40'sd0 : sum_im) + 40'(product_im);
  end

  assign sum = {sum_im, sum_re};

endmodule
