`timescale 1ns/1ps
module reset_tb;

  localparam real CORE_PERIOD_NS = 0.8138;
  localparam real NOC_PERIOD_NS = 1.25;
  localparam int RESET_CYCLES = 6;        // of the slower clock, so at least four of each
  localparam int CORE_SAMPLES = 600;
  localparam int NOC_SAMPLES = 450;

  logic        core_clk = 1'b0;
  logic        noc_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        noc_rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic [63:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tready = 1'b0;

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
  always #(CORE_PERIOD_NS / 2) core_clk = ~core_clk;
  initial begin
    #0.3;
    forever #(NOC_PERIOD_NS / 2) noc_clk = ~noc_clk;
  end

  // RESETS
  // Both resets are asserted from the start, without a clock relation, and released apart.
  bit released = 1'b0;
  initial begin
    #(RESET_CYCLES * NOC_PERIOD_NS);
    @(negedge noc_clk);
    noc_rst_n = 1'b1;
    #(1.7);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    released = 1'b1;
  end

  // SAMPLES
  // Each output is sampled at the falling edge of its own clock, half a cycle after it changes.
  int core_seen = 0;
  int noc_seen = 0;
  int unknown_ready = 0;
  int unknown_valid = 0;
  int unknown_last = 0;
  int unknown_user = 0;

  always @(negedge core_clk) begin
    if (released && core_seen < CORE_SAMPLES) begin
      core_seen++;
      if ($isunknown(s_axis_tready)) begin
        unknown_ready++;
        if (unknown_ready <= 3) $error("s_axis_tready is %b at %0.3f ns", s_axis_tready, $realtime);
      end
    end
  end

  always @(negedge noc_clk) begin
    if (released && noc_seen < NOC_SAMPLES) begin
      noc_seen++;
      // The receiver stalls for the first third, so an output register that only a reset
      // can clear keeps its unknown value there.
      m_axis_tready <= noc_seen > NOC_SAMPLES / 3;
      unknown_valid += $isunknown(m_axis_tvalid);
      unknown_last += $isunknown(m_axis_tlast);
      unknown_user += $isunknown(m_axis_tuser);
      if ($isunknown({m_axis_tvalid, m_axis_tlast, m_axis_tuser}) && noc_seen <= 3) begin
        $error("m_axis_tvalid %b, m_axis_tlast %b, m_axis_tuser %b at %0.3f ns",
               m_axis_tvalid, m_axis_tlast, m_axis_tuser, $realtime);
      end
    end
  end

  // RESULT
  initial begin
    int unknown;
    wait (core_seen == CORE_SAMPLES && noc_seen == NOC_SAMPLES);
    $display("s_axis_tready unknown in %0d of %0d core cycles", unknown_ready, core_seen);
    $display("m_axis_tvalid unknown in %0d of %0d noc cycles", unknown_valid, noc_seen);
    $display("m_axis_tlast  unknown in %0d of %0d noc cycles", unknown_last, noc_seen);
    $display("m_axis_tuser  unknown in %0d of %0d noc cycles", unknown_user, noc_seen);
    unknown = unknown_ready + unknown_valid + unknown_last + unknown_user;
    if (unknown > 0) begin
      $fatal(1, "RESET FAIL");
    end
    $display("RESET PASS");
    $finish;
  end

  // WATCHDOG
  initial begin
    #2000;
    $fatal(1, "RESET FAIL: watchdog");
  end

endmodule
