// Bank crossbar between the eight data banks, the butterfly inputs and the lanes.
module dspc_crossbar
  import dspc_pkg::*;
(
  input  logic             clk_crossbar,
  input  logic [7:0][63:0] bank_data,     // read data of A0 to A3, B0 to B3
  input  logic [3:0][2:0]  read_bank,     // per butterfly input: buffer and bank
  input  logic [3:0]       read_high,     // per butterfly input: sample in bits 63:32
  input  logic             read_spare,    // second butterfly of a shared read
  input  logic [1:0]       read_shift,
  output logic [3:0][33:0] lane_input,    // {im, im round, re, re round} per butterfly input
  input  logic [RESULT_SOURCES-1:0][31:0] result,  // {im, re} per lane or bypass
  input  logic [3:0][SOURCE_BITS-1:0] write_low,   // per bank: lane of bits 31:0
  input  logic [3:0][SOURCE_BITS-1:0] write_high,  // per bank: lane of bits 63:32
  input  logic             write_pair,    // both halves from the hold registers
  output logic [3:0][63:0] write_data,    // per bank of the written buffer
  // SECOND TREE (SIX LANES)
  input  logic [3:0][2:0]  read_bank_y,
  input  logic [3:0]       read_high_y,
  output logic [3:0][33:0] lane_input_y
);

  // Arithmetic right shift by s, with the last bit shifted out beside it: the
  // tree adds that bit, which gives (v + 2^(s-1)) >>> s.
  function automatic logic [16:0] scale(input logic [15:0] value, input logic [1:0] shift);
    logic signed [15:0] part;
    part = value;
    case (shift)
      2'd1: scale = {16'(part >>> 1), value[0]};
      2'd2: scale = {16'(part >>> 2), value[1]};
      2'd3: scale = {16'(part >>> 3), value[2]};
      default: scale = {value, 1'b0};
    endcase
  endfunction

  // READ SIDE
  logic [3:0][33:0] spare;

  for (genvar lane = 0; lane < 4; lane++) begin : gen_read
    logic [63:0] word;
    logic [31:0] sample;

    assign word = bank_data[read_bank[lane]];
    assign sample = read_high[lane] ? word[63:32] : word[31:0];

    always_ff @(posedge clk_crossbar) begin
      spare[lane] <= {scale(word[63:48], read_shift), scale(word[47:32], read_shift)};
      if (read_spare) begin
        lane_input[lane] <= spare[lane];
      end else begin
        lane_input[lane] <= {scale(sample[31:16], read_shift), scale(sample[15:0], read_shift)};
      end
    end
  end

  // SECOND TREE
  if (LANES == 6) begin : gen_read_six
    for (genvar lane = 0; lane < 4; lane++) begin : gen_read_y
      logic [63:0] word;
      logic [31:0] sample;

      assign word = bank_data[read_bank_y[lane]];
      assign sample = read_high_y[lane] ? word[63:32] : word[31:0];

      always_ff @(posedge clk_crossbar) begin
        lane_input_y[lane] <= {scale(sample[31:16], read_shift), scale(sample[15:0], read_shift)};
      end
    end
  end else begin : gen_one_tree
    assign lane_input_y = '0;
  end

  // WRITE SIDE
  // The first butterfly of a shared word waits one cycle in the hold register
  // because the macro has no write mask. At six lanes both butterflies of a
  // job finish together, and each half takes one of the eight results.
  logic [RESULT_SOURCES-1:0][31:0] hold;

  always_ff @(posedge clk_crossbar) begin
    hold <= result;
  end

  for (genvar bank = 0; bank < 4; bank++) begin : gen_write
    assign write_data[bank][31:0] = LANES == 6 ? result[write_low[bank]] : hold[write_low[bank]];
    assign write_data[bank][63:32] = LANES == 6 ? result[write_high[bank]]
                                                : write_pair ? hold[write_high[bank]] : result[write_high[bank]];
  end

endmodule
