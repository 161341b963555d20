// Shared widths, packet codes and the data bank mapping.
package dspc_pkg;

  // LANES
  // A level picks its lane count with DSPC_LANES: 2, 4 or 6.
`ifdef DSPC_LANES
  localparam int LANES = `DSPC_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int LANE_BITS = LANES == 2 ? 1 : 2;
  localparam int ISSUE_BITS = LANES == 2 ? 10 : 9;   // issue cycles of one pass
  localparam int RESULT_SOURCES = LANES == 6 ? 8 : LANES;     // results written in one cycle
  localparam int SOURCE_BITS = LANES == 6 ? 3 : LANE_BITS;    // write select of a half word
  localparam int NUM_MACROS = 10;
  localparam int MACRO_T0 = 8;
  localparam int MACRO_T1 = 9;

  // FIR BLOCKS
  // Two and four lanes keep their released widths, so only six lanes take three bits.
  localparam int BLOCK_WORD_BITS = LANES == 6 ? 3 : 2;           // staging word, output lane
  localparam int SUM_SELECT_BITS = LANES == 6 ? 3 : LANE_BITS;   // post-adder pair of a lane

  // PACKET CODES
  localparam logic [15:0] CHECK_FIELD = 16'hD5C7;
  localparam logic [7:0] OP_SET_FFT = 8'h01;
  localparam logic [7:0] OP_SET_FIR = 8'h02;
  localparam logic [7:0] OP_LOAD_TWIDDLE = 8'h03;
  localparam logic [7:0] OP_LOAD_COEF = 8'h04;
  localparam int TWIDDLE_WORDS = 512;

  // RESULT FLAGS
  localparam int USER_FIRST = 0;
  localparam int USER_LENGTH = 1;
  localparam int USER_DROPPED = 2;

  // BANK MAPPING
  // Bank of data word w: sum of its radix-4 digits modulo 4.
  function automatic logic [1:0] bank_of(input logic [9:0] word);
    bank_of = word[1:0] + word[3:2] + word[5:4] + word[7:6] + word[9:8];
  endfunction

  function automatic logic [7:0] addr_of(input logic [9:0] word);
    addr_of = word[9:2];
  endfunction

  // Position of result X[k] after the passes: digit reversal over the pass radices.
  function automatic logic [10:0] pos_of(input logic [10:0] k, input logic [3:0] log2n);
    logic [10:0] pos;
    logic [10:0] rest;
    int shift;
    pos = '0;
    rest = k;
    shift = int'(log2n);
    for (int digit = 0; digit < 5; digit++) begin
      if (shift >= 2) begin
        shift = shift - 2;
        pos = pos | (11'(rest[1:0]) << shift);
        rest = rest >> 2;
      end
    end
    if (shift == 1) begin
      pos = pos | 11'(rest[0]);
    end
    pos_of = pos;
  endfunction

endpackage
