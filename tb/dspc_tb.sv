`timescale 1ns/1ps

module dspc_tb;

  // CLOCKS

  localparam real NOC_PERIOD = 1.25;
  localparam real NOC_OFFSET = 0.317;

  real  core_period;
  logic core_clk;
  logic noc_clk;

  initial begin
    core_period = 0.904;
    void'($value$plusargs("period_ns=%f", core_period));
    // The ratio run slows the core clock six times, so that the network side is the faster one.
    if ($test$plusargs("test=ratio")) begin
      core_period = core_period * 6.0;
    end
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    noc_clk = 1'b0;
    #(NOC_OFFSET);
    forever #(NOC_PERIOD / 2.0) noc_clk = ~noc_clk;
  end

  // DEVICE UNDER TEST

  logic        core_rst_n;
  logic        noc_rst_n;
  logic [63:0] s_axis_tdata;
  logic        s_axis_tvalid;
  logic        s_axis_tlast;
  logic        s_axis_tuser;
  logic        s_axis_tready;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tlast;
  logic [7:0]  m_axis_tuser;
  logic        m_axis_tready;
  logic [7:0]  scan_out;

  dspc dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .noc_clk       (noc_clk),
    .noc_rst_n     (noc_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'h00),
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

  // BEATS

  typedef struct packed {
    logic        user;
    logic        last;
    logic [63:0] data;
  } in_beat_t;

  typedef struct packed {
    logic        last;
    logic [7:0]  user;
    logic [63:0] data;
  } out_beat_t;

  localparam logic [15:0] CHECK_FIELD = 16'hD5C7;
  localparam logic [7:0]  OP_SET_FFT = 8'h01;
  localparam logic [7:0]  OP_SET_FIR = 8'h02;
  localparam logic [7:0]  OP_LOAD_TWIDDLES = 8'h03;
  localparam logic [7:0]  OP_LOAD_COEFFICIENTS = 8'h04;
  localparam int          MODE_FFT = 1;
  localparam int          MODE_FIR = 2;

  // The level's lane count comes from its macro, so that the bench builds on a netlist too.
`ifdef DSPC_LANES
  localparam int LANES = `DSPC_LANES;
`else
  localparam int LANES = 4;
`endif

  // A configuration header may be accepted only when every earlier result is in the
  // output FIFO, so at most the FIFO (16 words), the east skid buffer (2) and the
  // words crossing between them can still be ahead of the port.
  localparam int HEADER_SLACK = 24;

  // RUN STATE

  string  test_name;
  bit     checks_on;
  bit     idle_window;      // the workload's idle power window, where every clock gate must stay shut
  int     error_count;
  int     header_errors;
  int     assertion_errors;
  longint core_cycle;
  longint watchdog_limit;
  longint last_progress;
  longint stall_limit;

  initial begin
    checks_on = 1'b0;
    idle_window = 1'b0;
    error_count = 0;
    header_errors = 0;
    assertion_errors = 0;
    core_cycle = 0;
    watchdog_limit = 200000;
    last_progress = 0;
    stall_limit = 20000;
  end

  // input beats waiting or on the bus, and their acceptance times
  in_beat_t in_queue[$];
  int       in_tag[$];
  int       in_pushed;
  int       in_accepted;
  real      in_accept_time[$];
  bit       in_offered;
  int       in_gap_percent;
  int       in_gap_left;

  initial begin
    in_pushed = 0;
    in_accepted = 0;
    in_offered = 1'b0;
    in_gap_percent = 0;
    in_gap_left = 0;
  end

  // expected result beats, with packet and beat numbers for messages
  out_beat_t expect_queue[$];
  int        expect_packet[$];
  int        expect_beat[$];
  int        not_before[int];
  int        packets_pushed;
  int        expect_pushed;
  int        expect_popped;
  int        results_taken;
  real       out_time[$];

  bit        cut_active;
  int        cut_packet;
  int        cut_min;
  int        cut_max;
  int        cut_seen;

  initial begin
    packets_pushed = 0;
    expect_pushed = 0;
    expect_popped = 0;
    results_taken = 0;
    cut_active = 1'b0;
    cut_packet = -1;
    cut_min = 0;
    cut_max = 0;
    cut_seen = 0;
  end

  // REPORTING

  function automatic void finish_run();
    $display("%0d result beats taken, %0d still expected, %0d errors, %0d header errors, %0d failed assertions",
             results_taken, expect_queue.size(), error_count, header_errors, assertion_errors);
    if (error_count == 0 && header_errors == 0 && assertion_errors == 0 && expect_queue.size() == 0 &&
        in_queue.size() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors, %0d header errors, %0d failed assertions, %0d result beats missing, %0d input beats not accepted",
               error_count, header_errors, assertion_errors, expect_queue.size(), in_queue.size());
    end
    $finish;
  endfunction

  // A run stops at the tenth error, so a broken design fails quickly.
  function automatic void note_error(string text);
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    if (error_count >= 10) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note_header_error(string text);
    header_errors++;
    if (header_errors <= 5) begin
      $display("[%0.3f ns] ERROR %s", $realtime, text);
    end
  endfunction

  function automatic void stop_now(string text);
    error_count++;
    $display("[%0.3f ns] ERROR %s", $realtime, text);
    finish_run();
  endfunction

  // WATCHDOG

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    if (core_cycle > watchdog_limit) begin
      stop_now($sformatf("watchdog: run still going after %0d core cycles", core_cycle));
    end
    if ((in_queue.size() > 0 || expect_queue.size() > 0) && core_cycle - last_progress > stall_limit) begin
      stop_now($sformatf("no transfer on either port for %0d core cycles", stall_limit));
    end
  end

  // INPUT STREAM

  // A tag of zero or more marks a configuration header and gives the number of result
  // beats that must have been taken, less the slack, before it may be accepted.
  function automatic void push_input(in_beat_t beat, int tag);
    in_queue.push_back(beat);
    in_tag.push_back(tag);
    in_pushed++;
  endfunction

  // Both sides of the handshake are sampled at the rising edge.
  always @(posedge core_clk) begin
    if (s_axis_tvalid && s_axis_tready) begin
      if (!in_offered || in_queue.size() == 0) begin
        stop_now("input handshake with no beat offered");
      end
      if (in_tag[0] >= 0 && expect_popped < in_tag[0] - HEADER_SLACK) begin
        note_header_error($sformatf("configuration header (input beat %0d) accepted while %0d earlier result beats had still to leave, more than the %0d that can be past the FIFO input",
                                    in_accepted, in_tag[0] - expect_popped, HEADER_SLACK));
      end
      void'(in_queue.pop_front());
      void'(in_tag.pop_front());
      in_accept_time.push_back($realtime);
      in_accepted++;
      in_offered = 1'b0;
      last_progress = core_cycle;
      if (in_gap_percent > 0 && $urandom_range(99) < in_gap_percent) begin
        in_gap_left = ($urandom_range(9) == 0) ? $urandom_range(200, 40) : $urandom_range(8, 1);
      end
    end
  end

  // DRIVERS

  initial begin
    s_axis_tvalid = 1'b0;
    s_axis_tdata = '0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    forever begin
      @(negedge core_clk);
      if (!in_offered) begin
        if (in_gap_left > 0) begin
          in_gap_left--;
          s_axis_tvalid <= 1'b0;
        end else if (in_queue.size() > 0) begin
          s_axis_tvalid <= 1'b1;
          s_axis_tdata <= in_queue[0].data;
          s_axis_tlast <= in_queue[0].last;
          s_axis_tuser <= in_queue[0].user;
          in_offered = 1'b1;
        end else begin
          s_axis_tvalid <= 1'b0;
        end
      end
    end
  end

  localparam int READY_HIGH = 0;
  localparam int READY_HELD = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_COUNTED = 3;

  int ready_mode;
  bit ready_level;
  int ready_left;
  int ready_kind;
  int ready_budget;

  initial begin
    ready_mode = READY_HIGH;
    ready_level = 1'b1;
    ready_left = 0;
    ready_kind = 0;
    ready_budget = 0;
    m_axis_tready = 1'b0;
    forever begin
      @(negedge noc_clk);
      case (ready_mode)
        READY_HIGH: m_axis_tready <= 1'b1;
        READY_HELD: m_axis_tready <= ready_level;
        READY_COUNTED: m_axis_tready <= ready_budget > 0;
        default: begin
          // stretches of ready, short stalls, long stalls and ready on random cycles
          if (ready_left == 0) begin
            ready_kind = $urandom_range(3);
            case (ready_kind)
              0: ready_left = $urandom_range(80, 1);
              1: ready_left = $urandom_range(30, 1);
              2: ready_left = $urandom_range(700, 150);
              default: ready_left = $urandom_range(120, 20);
            endcase
          end
          ready_left--;
          case (ready_kind)
            0: m_axis_tready <= 1'b1;
            1, 2: m_axis_tready <= 1'b0;
            default: m_axis_tready <= ($urandom_range(1) == 1);
          endcase
        end
      endcase
    end
  end

  // beats still to accept in the counted mode
  always @(posedge noc_clk) begin
    if (ready_mode == READY_COUNTED && m_axis_tvalid && m_axis_tready) begin
      ready_budget <= ready_budget - 1;
    end
  end

  // RESULT CHECKER

  function automatic string show(out_beat_t beat);
    return $sformatf("tlast=%b tuser=%02h tdata=%016h", beat.last, beat.user, beat.data);
  endfunction

  function automatic void pop_expected();
    void'(expect_queue.pop_front());
    void'(expect_packet.pop_front());
    void'(expect_beat.pop_front());
    expect_popped++;
  endfunction

  // After a reset cuts the result packet at the head of the queue, between low and
  // high more of its beats may leave, then the next packet must start.
  function automatic void cut_result(int low, int high);
    if (expect_queue.size() == 0) begin
      return;
    end
    cut_active = 1'b1;
    cut_packet = expect_packet[0];
    cut_min = low;
    cut_max = high;
    cut_seen = 0;
  endfunction

  function automatic void take_result(out_beat_t got);
    results_taken++;
    out_time.push_back($realtime);
    last_progress = core_cycle;

    if (cut_active) begin
      if (got.user[0] || expect_queue.size() == 0 || expect_packet[0] != cut_packet) begin
        if (cut_seen < cut_min) begin
          note_error($sformatf("%0d beat(s) of result packet %0d offered before the reset never left",
                               cut_min - cut_seen, cut_packet));
        end
        $display("[%0.3f ns] %0d beat(s) of result packet %0d left after the reset cut it",
                 $realtime, cut_seen, cut_packet);
        while (expect_queue.size() > 0 && expect_packet[0] == cut_packet) begin
          pop_expected();
        end
        cut_active = 1'b0;
      end else if (cut_seen >= cut_max) begin
        note_error($sformatf("beat %0d of result packet %0d left after the reset cut the packet: %s",
                             expect_beat[0], cut_packet, show(got)));
        pop_expected();
        return;
      end else begin
        cut_seen++;
      end
    end

    if (expect_queue.size() == 0) begin
      note_error($sformatf("unexpected result beat %0d: %s", results_taken - 1, show(got)));
      return;
    end
    if (got !== expect_queue[0]) begin
      note_error($sformatf("result beat %0d (packet %0d beat %0d): got %s, expected %s",
                           expect_popped, expect_packet[0], expect_beat[0], show(got), show(expect_queue[0])));
    end else if (expect_beat[0] == 0 && not_before.exists(expect_packet[0])) begin
      if (in_accepted < not_before[expect_packet[0]]) begin
        note_error($sformatf("result packet %0d started before input beat %0d was accepted, so it is stale",
                             expect_packet[0], not_before[expect_packet[0]] - 1));
      end
    end
    pop_expected();
  endfunction

  always @(posedge noc_clk) begin
    if (checks_on && m_axis_tvalid && m_axis_tready) begin
      take_result({m_axis_tlast, m_axis_tuser, m_axis_tdata});
    end
  end

  // PORT ASSERTIONS

  int core_reset_edges;
  int noc_reset_edges;
  int noc_reset_core_edges;

  initial begin
    core_reset_edges = 0;
    noc_reset_edges = 0;
    noc_reset_core_edges = 0;
  end

  always @(posedge core_clk) begin
    core_reset_edges <= core_rst_n ? 0 : core_reset_edges + 1;
    noc_reset_core_edges <= noc_rst_n ? 0 : noc_reset_core_edges + 1;
  end

  always @(posedge noc_clk) begin
    noc_reset_edges <= noc_rst_n ? 0 : noc_reset_edges + 1;
  end

  // A reset reaches the port gating through a two-flop synchronizer, so each check
  // starts one edge after that. The network reset reaches s_axis_tready through the
  // core side's flush flag, which takes two edges more.
  assert property (@(posedge core_clk) disable iff (!checks_on)
                   core_reset_edges >= 3 |-> !s_axis_tready)
    else begin
      assertion_errors++;
      $error("s_axis_tready high during core reset");
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   noc_reset_core_edges >= 5 |-> !s_axis_tready)
    else begin
      assertion_errors++;
      $error("s_axis_tready high during network reset, before the FIFO was flushed");
    end

  assert property (@(posedge noc_clk) disable iff (!checks_on)
                   noc_reset_edges >= 3 |-> !m_axis_tvalid)
    else begin
      assertion_errors++;
      $error("m_axis_tvalid high during network reset");
    end

  assert property (@(posedge noc_clk) disable iff (!checks_on || !noc_rst_n)
                   m_axis_tvalid && !m_axis_tready |=>
                   m_axis_tvalid && $stable(m_axis_tdata) && $stable(m_axis_tuser) && $stable(m_axis_tlast))
    else begin
      assertion_errors++;
      $error("m_axis beat changed or withdrawn before it was accepted");
    end

  assert property (@(posedge core_clk) disable iff (!checks_on)
                   !$isunknown(s_axis_tready))
    else begin
      assertion_errors++;
      $error("s_axis_tready unknown");
    end

  assert property (@(posedge noc_clk) disable iff (!checks_on)
                   !$isunknown(m_axis_tvalid))
    else begin
      assertion_errors++;
      $error("m_axis_tvalid unknown");
    end

  assert property (@(posedge noc_clk) disable iff (!checks_on)
                   m_axis_tvalid |-> !$isunknown({m_axis_tlast, m_axis_tuser, m_axis_tdata}))
    else begin
      assertion_errors++;
      $error("m_axis payload unknown while valid");
    end

  // RESETS

  task automatic reset_core(int cycles);
    @(negedge core_clk);
    if (checks_on) begin
      $display("[%0.3f ns] core reset after %0d input beats and %0d result beats",
               $realtime, in_accepted, results_taken);
    end
    core_rst_n <= 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n <= 1'b1;
  endtask

  task automatic reset_noc(int cycles);
    @(negedge noc_clk);
    if (checks_on) begin
      $display("[%0.3f ns] network reset after %0d input beats and %0d result beats",
               $realtime, in_accepted, results_taken);
    end
    noc_rst_n <= 1'b0;
    repeat (cycles) @(negedge noc_clk);
    noc_rst_n <= 1'b1;
  endtask

  task automatic reset_both();
    fork
      reset_core(10);
      reset_noc(8);
    join
    repeat (8) @(negedge core_clk);
    checks_on = 1'b1;
  endtask

  // CASE FILES

  localparam int FILE_DEPTH = 65536;

  logic [67:0] in_file [0:FILE_DEPTH-1];
  logic [75:0] out_file [0:FILE_DEPTH-1];
  string       case_dir;

  task automatic load_case(input string name, ref in_beat_t beats[$], ref out_beat_t results[$]);
    string in_path;
    string out_path;
    int fd;
    int count;

    in_path = {case_dir, "/", name, ".in.hex"};
    out_path = {case_dir, "/", name, ".out.hex"};
    beats.delete();
    results.delete();

    fd = $fopen(in_path, "r");
    if (fd == 0) begin
      stop_now($sformatf("cannot read %s", in_path));
      return;
    end
    $fclose(fd);
    fd = $fopen(out_path, "r");
    if (fd == 0) begin
      stop_now($sformatf("cannot read %s", out_path));
      return;
    end
    $fclose(fd);

    // Lines the file does not reach keep a marker in the bits above the beat.
    for (int i = 0; i < FILE_DEPTH; i++) begin
      in_file[i] = {2'b11, 66'h0};
      out_file[i] = {3'b111, 73'h0};
    end
    $readmemh(in_path, in_file);
    $readmemh(out_path, out_file);

    count = int'(in_file[0]);
    if (in_file[0] >= 68'(FILE_DEPTH - 1) || count < 1) begin
      stop_now($sformatf("%s: bad beat count", in_path));
      return;
    end
    for (int i = 1; i <= count; i++) begin
      if (in_file[i][67:66] != 2'b00) begin
        stop_now($sformatf("%s: beat %0d missing or malformed", in_path, i - 1));
        return;
      end
      beats.push_back(in_file[i][65:0]);
    end
    if (in_file[count + 1][67:66] != 2'b11) begin
      stop_now($sformatf("%s: more beats than its count", in_path));
      return;
    end

    count = int'(out_file[0]);
    if (out_file[0] >= 76'(FILE_DEPTH - 1)) begin
      stop_now($sformatf("%s: bad beat count", out_path));
      return;
    end
    for (int i = 1; i <= count; i++) begin
      if (out_file[i][75:73] != 3'b000) begin
        stop_now($sformatf("%s: beat %0d missing or malformed", out_path, i - 1));
        return;
      end
      results.push_back(out_file[i][72:0]);
    end
    if (out_file[count + 1][75:73] != 3'b111) begin
      stop_now($sformatf("%s: more beats than its count", out_path));
      return;
    end

    $display("case %s: %0d input beats, %0d result beats", name, beats.size(), results.size());
  endtask

  // STREAM LAYOUT

  // Packets of an input stream, with the mode that the last set FFT or set FIR before
  // each sample packet asked for (log2n or taps in pkt_size), and the result packets.
  int pkt_first[$];
  int pkt_last[$];
  bit pkt_config[$];
  int pkt_mode[$];
  int pkt_size[$];
  bit pkt_continue[$];
  int res_first[$];
  int res_length[$];

  function automatic void analyse(ref in_beat_t beats[$], ref out_beat_t results[$]);
    int start;
    int mode;
    int size;
    bit continued;

    pkt_first.delete();
    pkt_last.delete();
    pkt_config.delete();
    pkt_mode.delete();
    pkt_size.delete();
    pkt_continue.delete();
    res_first.delete();
    res_length.delete();

    start = 0;
    mode = 0;
    size = 0;
    continued = 1'b0;
    foreach (beats[i]) begin
      if (beats[i].last || i == beats.size() - 1) begin
        pkt_first.push_back(start);
        pkt_last.push_back(i);
        pkt_config.push_back(beats[start].user);
        if (beats[start].user && beats[start].data[63:48] == CHECK_FIELD) begin
          if (beats[start].data[47:40] == OP_SET_FFT) begin
            mode = MODE_FFT;
            size = int'(beats[start].data[3:0]);
          end else if (beats[start].data[47:40] == OP_SET_FIR) begin
            mode = MODE_FIR;
            size = int'(beats[start].data[6:0]);
            continued = beats[start].data[16];
          end
        end
        pkt_mode.push_back(beats[start].user ? 0 : mode);
        pkt_size.push_back(size);
        pkt_continue.push_back(continued);
        start = i + 1;
      end
    end

    foreach (results[i]) begin
      if (results[i].user[0]) begin
        res_first.push_back(i);
        res_length.push_back(1);
      end else if (res_length.size() > 0) begin
        res_length[res_length.size() - 1]++;
      end
    end
  endfunction

  function automatic int sample_packets();
    int count;
    count = 0;
    foreach (pkt_config[i]) begin
      if (!pkt_config[i]) begin
        count++;
      end
    end
    return count;
  endfunction

  // Where every sample packet gives a result, results map onto sample packets in order.
  function automatic bit one_result_each();
    return sample_packets() == res_first.size();
  endfunction

  // QUEUEING

  task automatic queue_results(ref out_beat_t results[$], input bit dropped);
    out_beat_t beat;
    int beat_index;

    beat_index = 0;
    foreach (results[i]) begin
      beat = results[i];
      if (beat.user[0] && i > 0) begin
        packets_pushed++;
        beat_index = 0;
      end
      if (dropped) begin
        beat.user[2] = 1'b1;
      end
      expect_queue.push_back(beat);
      expect_packet.push_back(packets_pushed);
      expect_beat.push_back(beat_index);
      expect_pushed++;
      beat_index++;
    end
    packets_pushed++;
  endtask

  task automatic queue_case(ref in_beat_t beats[$], ref out_beat_t results[$], input bit header_check);
    int base;
    int ahead;
    int samples_seen;
    int tag;

    base = expect_pushed;
    analyse(beats, results);
    if (header_check && !one_result_each()) begin
      $display("%0d sample packets give %0d results, so header timing is not checked in this case",
               sample_packets(), res_first.size());
      header_check = 1'b0;
    end
    queue_results(results, 1'b0);

    ahead = 0;
    samples_seen = 0;
    foreach (pkt_first[p]) begin
      for (int i = pkt_first[p]; i <= pkt_last[p]; i++) begin
        tag = (header_check && pkt_config[p] && i == pkt_first[p]) ? base + ahead : -1;
        push_input(beats[i], tag);
      end
      if (!pkt_config[p]) begin
        ahead += res_length[samples_seen];
        samples_seen++;
      end
    end
  endtask

  task automatic queue_beats(ref in_beat_t beats[$], input int first, input int last);
    for (int i = first; i <= last; i++) begin
      push_input(beats[i], -1);
    end
  endtask

  // Anything that leaves after the last expected beat is caught in the final wait.
  task automatic wait_done();
    while (in_queue.size() > 0 || expect_queue.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (400) @(negedge noc_clk);
  endtask

  task automatic wait_results(int count);
    while (expect_popped < count) begin
      @(negedge noc_clk);
    end
  endtask

  function automatic void set_watchdog(int beats, int cycles_per_beat);
    watchdog_limit = core_cycle + 100000 + longint'(beats) * cycles_per_beat;
  endfunction

  // TESTS

  in_beat_t  case_in[$];
  out_beat_t case_out[$];
  in_beat_t  other_in[$];
  out_beat_t other_out[$];

  task automatic run_case(string name);
    load_case(name, case_in, case_out);
    set_watchdog(case_in.size() + case_out.size(), 60);
    queue_case(case_in, case_out, 1'b1);
    wait_done();
  endtask

  // Last input beat to first result beat of each transform, for the interface document's
  // latency row.
  task automatic test_fft_sizes();
    int in_base;
    int out_base;

    in_base = in_accepted;
    out_base = results_taken;
    run_case("fft_sizes");
    analyse(case_in, case_out);
    if (!one_result_each()) begin
      stop_now("fft_sizes: results do not map onto sample packets");
      return;
    end
    for (int p = 0, r = 0; p < pkt_first.size(); p++) begin
      if (!pkt_config[p]) begin
        if (pkt_mode[p] == MODE_FFT) begin
          $display("fft latency, %0d points: %0.1f core cycles", 1 << pkt_size[p],
                   (out_time[out_base + res_first[r]] - in_accept_time[in_base + pkt_last[p]]) / core_period);
        end
        r++;
      end
    end
  endtask

  // Mean core cycles per output sample of every 32-tap result packet, from its ninth
  // beat on, with both streams running freely.
  task automatic test_fir32();
    int base;
    int first;
    int last;
    int outputs;
    real span;

    base = results_taken;
    run_case("fir32");
    analyse(case_in, case_out);
    if (!one_result_each()) begin
      stop_now("fir32: results do not map onto sample packets");
      return;
    end

    outputs = 0;
    span = 0.0;
    for (int p = 0, r = 0; p < pkt_first.size(); p++) begin
      if (!pkt_config[p]) begin
        if (pkt_mode[p] == MODE_FIR && pkt_size[p] == 32 && res_length[r] > 9) begin
          first = base + res_first[r] + 8;
          last = base + res_first[r] + res_length[r] - 1;
          span += out_time[last] - out_time[first];
          outputs += 2 * (last - first);
        end
        r++;
      end
    end
    if (outputs < 1024) begin
      stop_now($sformatf("fir32 gives %0d steady-state outputs of a 32-tap filter, at least 1024 are needed", outputs));
      return;
    end
    $display("FIGURE fir32_cycles_per_output %0.3f", span / core_period / outputs);
  endtask

  // Core cycles a filter block of LANES words takes. At six lanes the staging refills one
  // word a cycle, which holds a 4-tap block to 8 cycles.
  function automatic real block_cycles(int taps);
    return (LANES == 6 && taps == 4) ? 8.0 : 1.5 * taps;
  endfunction

  // Each long FIR packet of fir_rate must leave at the slower of the block rate and one
  // m_axis beat a noc_clk cycle, measured from result beat 120 to beat 1,080.
  task automatic test_fir_rate();
    localparam int FIRST_BEAT = 120;
    localparam int LAST_BEAT = 1080;
    localparam int OUTPUTS = 2 * (LAST_BEAT - FIRST_BEAT);
    int       base;
    bit [2:0] measured;
    real      start;
    real      period;
    real      span;
    real      rate;
    real      block_rate;
    real      port_rate;
    real      bound;

    base = results_taken;
    run_case("fir_rate");
    analyse(case_in, case_out);
    if (!one_result_each()) begin
      stop_now("fir_rate: results do not map onto sample packets");
      return;
    end

    // The simulator rounds the core half period to its 1 ps step (813.8 ps runs at 814 ps),
    // so the bounds take the period as run.
    @(posedge core_clk);
    start = $realtime;
    repeat (8) @(posedge core_clk);
    period = ($realtime - start) / 8.0;

    measured = '0;
    port_rate = NOC_PERIOD / 2.0 / period;
    for (int p = 0, r = 0; p < pkt_first.size(); p++) begin
      if (!pkt_config[p]) begin
        if (pkt_mode[p] == MODE_FIR && pkt_size[p] inside {4, 6, 8} && res_length[r] > LAST_BEAT) begin
          span = out_time[base + res_first[r] + LAST_BEAT] - out_time[base + res_first[r] + FIRST_BEAT];
          rate = span / period / OUTPUTS;
          block_rate = block_cycles(pkt_size[p]) / (2 * LANES);
          bound = (block_rate > port_rate) ? block_rate : port_rate;
          $display("fir rate, %0d lanes, %0d taps: %0.3f core cycles an output, bound %0.3f (block %0.3f, port %0.3f)",
                   LANES, pkt_size[p], rate, bound, block_rate, port_rate);

          // One noc_clk and one core_clk period of span cover the phase of the two clocks
          // at the window's ends.
          if (span > bound * OUTPUTS * period + NOC_PERIOD + period) begin
            note_error($sformatf("fir rate at %0d taps: %0.3f core cycles an output, above the bound of %0.3f",
                                 pkt_size[p], rate, bound));
          end
          measured[(pkt_size[p] - 4) / 2] = 1'b1;
        end
        r++;
      end
    end
    if (measured != 3'b111) begin
      stop_now($sformatf("fir_rate lacks a FIR result longer than %0d beats at 4, 6 or 8 taps", LAST_BEAT));
    end
  endtask

  task automatic test_fir_sizes();
    bit has_continue;
    bit has_odd;
    bit has_reload;
    bit has_twiddle_reload;
    bit filtered;
    bit twiddled;
    int reload;
    logic [7:0] opcode;

    load_case("fir_sizes", case_in, case_out);
    analyse(case_in, case_out);
    has_continue = 1'b0;
    has_odd = 1'b0;
    foreach (pkt_first[p]) begin
      if (pkt_mode[p] == MODE_FIR && pkt_continue[p]) begin
        has_continue = 1'b1;
      end
      if (pkt_mode[p] == MODE_FIR && (pkt_last[p] - pkt_first[p]) % 2 == 0) begin
        has_odd = 1'b1;
      end
    end
    if (!has_continue || !has_odd) begin
      stop_now("fir_sizes lacks a continued packet or a packet of an odd number of beats");
      return;
    end

    // coefficient loads between continued packets, alone and after a twiddle load
    has_reload = 1'b0;
    has_twiddle_reload = 1'b0;
    filtered = 1'b0;
    twiddled = 1'b0;
    reload = 0;
    foreach (pkt_first[p]) begin
      opcode = case_in[pkt_first[p]].data[47:40];
      if (pkt_config[p] && opcode == OP_SET_FIR) begin
        filtered = 1'b0;
        twiddled = 1'b0;
        reload = 0;
      end else if (pkt_config[p] && opcode == OP_LOAD_TWIDDLES) begin
        twiddled = filtered;
      end else if (pkt_config[p] && opcode == OP_LOAD_COEFFICIENTS) begin
        reload = !filtered ? 0 : twiddled ? 2 : 1;
      end else if (pkt_mode[p] == MODE_FIR) begin
        has_reload |= pkt_continue[p] && reload == 1;
        has_twiddle_reload |= pkt_continue[p] && reload == 2;
        filtered = 1'b1;
        twiddled = 1'b0;
        reload = 0;
      end
    end
    if (!has_reload || !has_twiddle_reload) begin
      stop_now("fir_sizes lacks a coefficient load between continued packets, alone or after a twiddle load");
      return;
    end
    set_watchdog(case_in.size() + case_out.size(), 60);
    queue_case(case_in, case_out, 1'b1);
    wait_done();
  endtask

  // The case must send set FIR straight after the last beat of a transform.
  task automatic test_switch();
    bit found;

    load_case("switch", case_in, case_out);
    analyse(case_in, case_out);
    found = 1'b0;
    for (int p = 1; p < pkt_first.size(); p++) begin
      if (pkt_mode[p - 1] == MODE_FFT && pkt_config[p] && case_in[pkt_first[p]].data[47:40] == OP_SET_FIR) begin
        found = 1'b1;
      end
    end
    if (!found || !one_result_each()) begin
      stop_now("switch needs a set FIR right after an FFT sample packet and one result per sample packet");
      return;
    end
    set_watchdog(case_in.size() + case_out.size(), 60);
    queue_case(case_in, case_out, 1'b1);
    wait_done();
  endtask

  task automatic test_backpressure();
    string names[4];

    names = '{"fft_sizes", "fir_sizes", "switch", "malformed"};
    in_gap_percent = 25;
    ready_mode = READY_RANDOM;
    stall_limit = 40000;
    foreach (names[i]) begin
      if (i > 0) begin
        reset_both();
      end
      load_case(names[i], case_in, case_out);
      set_watchdog(case_in.size() + case_out.size(), 400);
      queue_case(case_in, case_out, 1'b1);
      wait_done();
    end
  endtask

  // The clocks are asynchronous, so the FIFO must also keep every word when the network side
  // drains several entries between two core edges.
  task automatic test_ratio();
    in_gap_percent = 10;
    ready_mode = READY_RANDOM;
    stall_limit = 40000;
    load_case("fir_sizes", case_in, case_out);
    set_watchdog(case_in.size() + case_out.size(), 400);
    queue_case(case_in, case_out, 1'b1);
    wait_done();
  endtask

  task automatic test_workload();
    int in_base;
    int out_base;
    int first;
    int first_result;
    int last_result;
    int transforms;
    real first_out;
    real last_out;
    real idle_start;

    in_base = in_accepted;
    out_base = results_taken;
    run_case("workload");
    analyse(case_in, case_out);
    if (!one_result_each()) begin
      stop_now("workload: results do not map onto sample packets");
      return;
    end

    first = -1;
    first_result = 0;
    last_result = 0;
    transforms = 0;
    for (int p = 0, r = 0; p < pkt_first.size(); p++) begin
      if (!pkt_config[p]) begin
        if (pkt_mode[p] == MODE_FFT && pkt_size[p] == 11 && res_length[r] == 1024) begin
          if (first < 0) begin
            first = p;
            first_result = r;
          end
          last_result = r;
          transforms++;
        end
        r++;
      end
    end
    if (transforms < 3) begin
      stop_now($sformatf("workload has %0d 2048-point transforms, at least 3 are needed", transforms));
      return;
    end

    // FIGURES
    first_out = out_time[out_base + res_first[first_result]];
    last_out = out_time[out_base + res_first[last_result]];
    $display("FIGURE fft2048_cycles %0d",
             $rtoi((first_out - in_accept_time[in_base + pkt_last[first]]) / core_period + 0.5));
    $display("FIGURE fft2048_period_cycles %0d",
             $rtoi((last_out - first_out) / core_period / (transforms - 1) + 0.5));
    $display("FIGURE sustained_start_ns %0.1f", first_out);
    $display("FIGURE sustained_end_ns %0.1f", last_out);

    // Idle window with nothing in flight and both clocks running.
    idle_start = out_time[out_time.size() - 1] + 500.0;
    while ($realtime < idle_start) begin
      @(negedge core_clk);
    end
    $display("FIGURE idle_start_ns %0.1f", idle_start);
    idle_window = 1'b1;
    while ($realtime < idle_start + 2500.0) begin
      @(negedge core_clk);
    end
    idle_window = 1'b0;
    $display("FIGURE idle_end_ns %0.1f", $realtime);
  endtask

  // Both reset cases are configuration packets and one sample packet, with the twiddle
  // load second in reset_cfg. Their sample packets are sent again on their own after
  // a network reset, so reset_fir must not set continue.
  task automatic load_reset_cases();
    bit layout_ok;

    load_case("reset_fir", other_in, other_out);
    analyse(other_in, other_out);
    layout_ok = pkt_first.size() >= 2 && res_first.size() == 1 && !pkt_continue[pkt_continue.size() - 1];
    foreach (pkt_config[p]) begin
      layout_ok &= pkt_config[p] == (p < pkt_config.size() - 1);
    end

    load_case("reset_cfg", case_in, case_out);
    analyse(case_in, case_out);
    layout_ok &= pkt_first.size() == 3 && res_first.size() == 1;
    layout_ok &= pkt_config[0] && pkt_config[1] && !pkt_config[2];
    layout_ok &= case_in[pkt_first[1]].data[47:40] == OP_LOAD_TWIDDLES && pkt_last[1] - pkt_first[1] == 512;
    if (!layout_ok) begin
      stop_now("reset_cfg or reset_fir is not laid out as this run needs");
      return;
    end
    watchdog_limit = core_cycle + 200000;
  endtask

  // Core reset alone, four times: during an FFT unload with a beat held on m_axis, in
  // the middle of a twiddle load, during a FIR packet with m_axis_tready high, and
  // during the passes of a transform.
  // Input beats still waiting when the reset ends are dropped by the block, which
  // flags the next result.
  task automatic test_reset_core();
    int target;
    int boundary;

    load_reset_cases();

    // UNLOAD HELD
    ready_mode = READY_HELD;
    ready_level = 1'b1;
    target = expect_popped + 10;
    queue_case(case_in, case_out, 1'b0);
    wait_results(target);
    ready_level = 1'b0;
    while (!m_axis_tvalid) begin
      @(negedge noc_clk);
    end
    repeat (40) @(negedge noc_clk);
    if (!m_axis_tvalid) begin
      stop_now("no result beat held on m_axis before the core reset");
      return;
    end
    boundary = in_pushed;
    cut_result(1, 1);
    fork
      reset_core(6);
      begin
        // offered once the reset has closed the port, and still there when it reopens
        repeat (4) @(negedge core_clk);
        queue_beats(case_in, 0, case_in.size() - 1);
      end
    join
    queue_results(case_out, in_accepted < boundary);
    not_before[packets_pushed - 1] = in_pushed;
    repeat (40) @(negedge noc_clk);
    ready_level = 1'b1;
    wait_done();

    // TWIDDLE LOAD CUT
    analyse(case_in, case_out);
    target = in_accepted + pkt_first[1] + 201;
    queue_beats(case_in, 0, pkt_last[1]);
    while (in_accepted < target) begin
      @(negedge core_clk);
    end
    reset_core(6);
    if (in_queue.size() == 0) begin
      stop_now("the core reset did not cut the twiddle load");
      return;
    end
    queue_results(case_out, 1'b1);
    queue_beats(case_in, 0, case_in.size() - 1);
    not_before[packets_pushed - 1] = in_pushed;
    wait_done();

    // FIR PACKET CUT
    analyse(other_in, other_out);
    target = expect_popped + 4;
    queue_case(other_in, other_out, 1'b0);
    wait_results(target);
    // Beats keep leaving for the two edges that the reset takes to reach the network
    // side, and the beat offered then still leaves. Five leaves two edges of margin.
    cut_result(0, 5);
    reset_core(6);
    queue_results(other_out, in_queue.size() > 0);
    queue_beats(other_in, 0, other_in.size() - 1);
    not_before[packets_pushed - 1] = in_pushed - (other_in.size() - 1 - pkt_last[pkt_last.size() - 2]) + 1;
    wait_done();

    // TRANSFORM CUT IN ITS PASSES
    queue_case(case_in, case_out, 1'b0);
    while (in_queue.size() > 0) begin
      @(negedge core_clk);
    end
    repeat (20) @(negedge core_clk);
    if (m_axis_tvalid || expect_beat[0] != 0) begin
      stop_now("the 64-point transform finished before the core reset meant for its passes");
      return;
    end
    cut_result(0, 0);
    reset_core(6);
    queue_results(case_out, 1'b0);
    queue_beats(case_in, 0, case_in.size() - 1);
    not_before[packets_pushed - 1] = in_pushed;
    wait_done();
  endtask

  // Network reset alone, during an FFT unload with the beat held and during a FIR
  // unload with m_axis_tready high. Each time the sample packet is sent again without
  // configuration, and m_axis_tready is high when the reset ends.
  task automatic test_reset_noc();
    int target;
    int last_config;

    load_reset_cases();

    // FFT UNLOAD
    analyse(case_in, case_out);
    last_config = pkt_last[pkt_last.size() - 2];
    ready_mode = READY_HELD;
    ready_level = 1'b1;
    target = expect_popped + 6;
    queue_case(case_in, case_out, 1'b0);
    wait_results(target);
    ready_level = 1'b0;
    repeat (10) @(negedge noc_clk);
    cut_result(0, 0);
    fork
      reset_noc(6);
      begin
        queue_beats(case_in, last_config + 1, case_in.size() - 1);
        repeat (4) @(negedge noc_clk);
        ready_level = 1'b1;
      end
    join
    queue_results(case_out, 1'b0);
    not_before[packets_pushed - 1] = in_pushed;
    wait_done();

    // UNLOAD WAITING FOR A CREDIT
    // With m_axis_tready low the FIFO, the skid register and the output register hold 18
    // beats, so 14 accepted beats let the first 32-beat result finish its reads with no
    // credit left. The second result's unload then starts and waits, so when the reset
    // comes none of its words has been read, and it must be sent whole.
    ready_mode = READY_COUNTED;
    ready_budget = 14;
    target = expect_popped + 14;
    queue_results(case_out, 1'b0);
    queue_results(case_out, 1'b0);
    queue_beats(case_in, last_config + 1, case_in.size() - 1);
    queue_beats(case_in, last_config + 1, case_in.size() - 1);
    wait_results(target);
    repeat (600) @(negedge core_clk);
    if (!m_axis_tvalid || in_queue.size() > 0) begin
      stop_now("the second transform was not waiting for its unload before the network reset");
      return;
    end
    cut_result(0, 0);
    reset_noc(6);
    ready_mode = READY_HELD;
    ready_level = 1'b1;
    wait_done();

    // FIR UNLOAD
    analyse(other_in, other_out);
    last_config = pkt_last[pkt_last.size() - 2];
    ready_mode = READY_HIGH;
    target = expect_popped + 4;
    queue_case(other_in, other_out, 1'b0);
    wait_results(target);
    // Beats may leave until the synchronized reset closes the port.
    cut_result(0, 4);
    queue_beats(other_in, last_config + 1, other_in.size() - 1);
    reset_noc(6);
    queue_results(other_out, 1'b0);
    not_before[packets_pushed - 1] = in_pushed - (other_in.size() - 1 - last_config) + 1;
    wait_done();

    // A network reset of an idle block still closes s_axis until the FIFO is flushed.
    repeat (20) @(negedge core_clk);
    reset_noc(8);
    repeat (40) @(negedge core_clk);
  endtask

  // MAIN

  initial begin
    int seed;

    core_rst_n = 1'b0;
    noc_rst_n = 1'b0;
    if (!$value$plusargs("cases=%s", case_dir)) begin
      case_dir = "tests/cases";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    $display("test %s, core_clk period %0.3f ns", test_name, core_period);

    reset_both();
    case (test_name)
      "fft2048": run_case("fft2048");
      "fft_sizes": test_fft_sizes();
      "fullscale": begin
        run_case("fft_fullscale");
        reset_both();
        run_case("fir_fullscale");
      end
      "fir32": begin
        test_fir32();
        test_fir_rate();
      end
      "fir_sizes": test_fir_sizes();
      "switch": test_switch();
      "malformed": begin
        run_case("malformed");
        reset_both();
        run_case("fft_length");
      end
      "backpressure": test_backpressure();
      "ratio": test_ratio();
      "reset_core": test_reset_core();
      "reset_noc": test_reset_noc();
      "workload": test_workload();
      default: stop_now($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
