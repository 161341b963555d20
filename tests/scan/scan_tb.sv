`timescale 1ns/1ps
module scan_tb;

  localparam int CHAINS = 8;
  localparam real PERIOD_NS = 10.0;

  logic              core_clk = 1'b0;
  logic              noc_clk = 1'b0;
  logic              core_rst_n = 1'b1;
  logic              noc_rst_n = 1'b1;
  logic              test_mode = 1'b1;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [63:0]       s_axis_tdata = '0;
  logic              s_axis_tvalid = 1'b0;
  logic              s_axis_tlast = 1'b0;
  logic              s_axis_tuser = 1'b0;
  logic              s_axis_tready;
  logic [63:0]       m_axis_tdata;
  logic              m_axis_tvalid;
  logic              m_axis_tlast;
  logic [7:0]        m_axis_tuser;
  logic              m_axis_tready = 1'b0;

  dspc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready)
  );

  // CLOCKS
  // The tester drives both clocks from one source, so they rise together.
  always #(PERIOD_NS / 2) begin
    core_clk = ~core_clk;
    noc_clk = ~noc_clk;
  end

  // CHAINS
  int          length [CHAINS];
  int          invert [CHAINS];
  bit          sent [CHAINS][$];
  int          checked [CHAINS];
  int          errors [CHAINS];
  logic [31:0] pattern [CHAINS];
  int          longest;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d or +invert%0d", chain, chain);
      end
      if (length[chain] < 1) begin
        $fatal(1, "SCAN FAIL: chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
      pattern[chain] = 32'h1234_5678 ^ (32'h0101_0101 * (chain + 1));
    end
  end

  // SHIFT
  // A bit driven at the falling edge of cycle k is taken by the first flop at the next rising
  // edge and by the last flop of a chain of length L at the L-th. It is read 1 ns after the
  // falling edge of cycle k + L, when a lockup latch at the end of the chain, which opens on
  // that edge, has also passed it.
  initial begin
    int cycles;
    cycles = 2 * longest + 16;
    @(negedge core_clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain] = {pattern[chain][30:0], pattern[chain][31] ^ pattern[chain][21] ^ pattern[chain][1] ^ pattern[chain][0]};
        scan_in[chain] = pattern[chain][0];
        sent[chain].push_back(pattern[chain][0]);
      end
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          bit expected;
          expected = sent[chain][cycle - length[chain]] ^ invert[chain][0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b (bit of cycle %0d)",
                       chain, cycle, scan_out[chain], expected, cycle - length[chain]);
            end
          end
        end
      end
      @(negedge core_clk);
    end

    // RESULT
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
        if (errors[chain] > 0 || checked[chain] < length[chain]) begin
          failed++;
        end
      end
      if (failed > 0) begin
        $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      end
      $display("SCAN PASS");
      $finish;
    end
  end

  // WATCHDOG
  initial begin
    #(PERIOD_NS * 100000);
    $fatal(1, "SCAN FAIL: watchdog");
  end

endmodule
