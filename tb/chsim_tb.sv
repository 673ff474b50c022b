// chsim testbench: plays a case from tests/cases and checks every output word
`timescale 1ns/1ps

module chsim_tb;

  localparam int DEPTH = 16384;
  localparam real STREAM_PERIOD = 31.25;
  localparam real RESET_REACH = 3.0 * STREAM_PERIOD;
  localparam int RATE_SETTLE = 8;
  localparam int MAX_ERRORS = 20;
  localparam real PROGRESS_LIMIT_NS = 150000.0;

  // Throughput and latency bounds
  localparam int SAMPLE_CYCLES = 264;
  localparam real MIN_RATE_KSPS = 310.0;
  localparam int LATENCY_CORE_CYCLES = 300;
  localparam int LATENCY_STREAM_CYCLES = 3;

  // Stimulus changes this long after a clock edge, which keeps it clear of
  // the edge that samples it
  localparam real SKEW = 1.0;

  // Case entries: {kind[3:0], 1'b0, tuser, tdest[1:0], tdata[31:0]}
  localparam logic [3:0] IN_WORD   = 4'd0;
  localparam logic [3:0] IN_GAP    = 4'd1;
  localparam logic [3:0] IN_RESET  = 4'd2;
  localparam logic [3:0] IN_MODE   = 4'd3;
  localparam logic [3:0] IN_DRAIN  = 4'd4;
  localparam logic [3:0] IN_RESUME = 4'd5;
  localparam logic [3:0] IN_START  = 4'd8;
  localparam logic [3:0] IN_LIMIT  = 4'd9;
  localparam logic [3:0] IN_END    = 4'd15;

  // Expected words: {kind[3:0], 2'b0, tid[1:0], tdata[31:0]}
  localparam logic [3:0] OUT_WORD        = 4'd0;
  localparam logic [3:0] OUT_SEGMENT_END = 4'd1;

  // Clocks
  real core_period = 12.195;
  logic clk_core = 1'b0;
  logic clk_stream = 1'b0;

  real core_high = 6.098;
  real core_low = 6.097;

  // Both halves are whole picoseconds, and the stream edges are placed so that
  // they never coincide with a rising core edge at the nominal period
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    core_high = $floor(core_period * 500.0 + 0.5) / 1000.0;
    core_low = core_period - core_high;
    forever begin
      #(core_high);
      clk_core = 1'b1;
      #(core_low);
      clk_core = 1'b0;
    end
  end

  initial begin
    #7.0;
    forever begin
      #(STREAM_PERIOD / 2.0);
      clk_stream = ~clk_stream;
    end
  end

  // Design
  logic [7:0]  scan_in = 8'h00;
  logic        scan_en = 1'b0;
  logic [31:0] s_axis_tdata = 32'h0;
  logic [1:0]  s_axis_tdest = 2'd0;
  logic        s_axis_tuser = 1'b0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        rst_n = 1'b0;
  logic        m_axis_tready = 1'b0;
  logic        m_axis_tvalid;
  logic [1:0]  m_axis_tid;
  logic [31:0] m_axis_tdata;
  logic [7:0]  scan_out;

  chsim dut (
    .scan_in       (scan_in),
    .scan_en       (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tdest  (s_axis_tdest),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .rst_n         (rst_n),
    .clk_stream    (clk_stream),
    .clk_core      (clk_core),
    .m_axis_tready (m_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tdata  (m_axis_tdata),
    .scan_out      (scan_out)
  );

  // Case data
  string test_name = "";
  logic [39:0] in_mem [DEPTH];
  logic [39:0] out_mem [DEPTH];
  int in_pos = 0;
  int out_pos = 0;

  // Error reporting
  int errors = 0;

  function automatic string stamp();
    return $sformatf("%0.3f ns", $realtime);
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  endtask

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL at %s: %s", stamp(), message);
    if (errors >= MAX_ERRORS) begin
      finish_run();
    end
  endtask

  // Own random numbers, so that a reseeded simulator plays the same case
  function automatic logic [31:0] xorshift(input logic [31:0] state);
    logic [31:0] next;
    next = state ^ (state << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] driver_random = 32'h2545_f491;
  logic [31:0] ready_random = 32'h9e37_79b9;

  // Playback modes
  logic skip_gaps = 1'b0;
  logic random_valid = 1'b0;
  logic [1:0] ready_mode = 2'd0;
  logic measure_rate = 1'b0;
  logic measure_latency = 1'b0;
  logic rate_measured = 1'b0;
  logic latency_measured = 1'b0;

  // Reset state, shared by the driver, the reset control and the monitor
  real t_fall = 0.0;
  real t_rise = -1.0;
  logic reset_active = 1'b1;
  logic judge = 1'b0;
  int rise_edges = 0;
  int resets_requested = 0;
  int resets_done = 0;
  logic reset_request = 1'b0;
  real reset_target = 0.0;
  int reset_length = 0;
  int reset_mode = 0;
  int reset_offset = 0;
  logic ready_reported = 1'b0;
  logic valid_reported = 1'b0;

  // Expected words of the current segment, per tid
  logic [31:0] expect_data [4][DEPTH];
  int expect_count [4] = '{0, 0, 0, 0};
  int expect_read [4] = '{0, 0, 0, 0};
  int segment = -1;
  int segment_received = 0;

  // Acceptance times of samples, for latency
  real accept_time [2][DEPTH];
  int accept_count [2] = '{0, 0};
  int accept_read [2] = '{0, 0};
  real last_accept = 0.0;
  real last_latency = 0.0;
  real max_latency = 0.0;
  int latency_samples = 0;

  // Output rate
  int rate_count [2] = '{0, 0};
  real rate_start [2] = '{0.0, 0.0};
  real rate_end [2] = '{0.0, 0.0};
  real longest_interval [2] = '{0.0, 0.0};
  real longest_at [2] = '{0.0, 0.0};

  // Driver state
  logic input_cut = 1'b0;
  logic driver_sending = 1'b0;
  logic input_taken = 1'b0;
  real stream_edge = 0.0;

  // Progress
  real last_progress = 0.0;
  int words_accepted = 0;
  int stall_checks = 0;

  function automatic logic segment_complete();
    for (int tid = 0; tid < 4; tid++) begin
      if (expect_read[tid] < expect_count[tid]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_segment();
    logic [39:0] entry;
    for (int tid = 0; tid < 4; tid++) begin
      expect_count[tid] = 0;
      expect_read[tid] = 0;
    end
    for (int path = 0; path < 2; path++) begin
      accept_count[path] = 0;
      accept_read[path] = 0;
    end
    segment++;
    segment_received = 0;
    entry = out_mem[out_pos];
    while (entry[39:36] == OUT_WORD && out_pos < DEPTH - 1) begin
      expect_data[entry[33:32]][expect_count[entry[33:32]]] = entry[31:0];
      expect_count[entry[33:32]]++;
      out_pos++;
      entry = out_mem[out_pos];
    end
    if (entry[39:36] != OUT_SEGMENT_END) begin
      fail($sformatf("expected words of segment %0d end without a segment mark", segment));
    end else begin
      out_pos++;
    end
  endtask

  // Reset pulses
  task automatic release_reset(input int cycles);
    repeat (cycles) @(posedge clk_core);
    #(SKEW);
    rst_n = 1'b1;
    t_rise = $realtime;
    load_segment();
    judge = 1'b1;
    resets_done++;
    last_progress = $realtime;
  endtask

  // Called at a rising core edge
  task automatic pull_reset(input int cycles);
    #(SKEW);
    rst_n = 1'b0;
    t_fall = $realtime;
    t_rise = -1.0;
    rise_edges = 0;
    reset_active = 1'b1;
    ready_reported = 1'b0;
    valid_reported = 1'b0;
    release_reset(cycles);
  endtask

  initial begin : reset_control
    forever begin
      wait (reset_request);
      reset_request = 1'b0;
      if (reset_mode == 2) begin
        while (!segment_complete()) begin
          @(posedge clk_stream);
        end
        reset_target = $realtime + reset_offset * core_period;
      end
      @(posedge clk_core);
      while ($realtime < reset_target - 0.001) begin
        @(posedge clk_core);
      end
      pull_reset(reset_length);
    end
  end

  // Stream side of a reset: from three stream cycles after rst_n falls until
  // the second stream edge after it rises, neither port may move a word
  function automatic logic stream_in_reset();
    return reset_active && ($realtime > t_fall + RESET_REACH + 0.001);
  endfunction

  // Output monitor
  logic held = 1'b0;
  logic [1:0] held_tid = 2'd0;
  logic [31:0] held_data = 32'h0;

  task automatic take_output();
    int tid;
    real latency;
    tid = int'(m_axis_tid);
    last_progress = $realtime;
    if (expect_read[tid] >= expect_count[tid]) begin
      fail($sformatf("segment %0d: unexpected word %08h on tid %0d (after %0d expected)",
                     segment, m_axis_tdata, tid, expect_count[tid]));
    end else begin
      if (m_axis_tdata !== expect_data[tid][expect_read[tid]]) begin
        fail($sformatf("segment %0d: tid %0d word %0d is %08h, expected %08h",
                       segment, tid, expect_read[tid], m_axis_tdata, expect_data[tid][expect_read[tid]]));
      end
      expect_read[tid]++;
    end
    segment_received++;

    if (tid < 2 && accept_read[tid] < accept_count[tid]) begin
      latency = $realtime - accept_time[tid][accept_read[tid]];
      accept_read[tid]++;
      last_latency = latency;
      if (measure_latency) begin
        $display("latency of path %0d sample %0d: %0.3f ns", tid, accept_read[tid] - 1, latency);
        latency_samples++;
        if (latency > max_latency) begin
          max_latency = latency;
        end
      end
    end

    if (measure_rate && tid < 2) begin
      rate_count[tid]++;
      if (rate_count[tid] > RATE_SETTLE && $realtime - rate_end[tid] > longest_interval[tid]) begin
        longest_interval[tid] = $realtime - rate_end[tid];
        longest_at[tid] = $realtime;
      end
      if (rate_count[tid] == RATE_SETTLE) begin
        rate_start[tid] = $realtime;
      end
      rate_end[tid] = $realtime;
    end
  endtask

  always @(posedge clk_stream) begin
    if (stream_in_reset()) begin
      if (s_axis_tready && !ready_reported) begin
        fail("s_axis_tready is high while the stream side should be in reset");
        ready_reported = 1'b1;
      end
      if (m_axis_tvalid && !valid_reported) begin
        fail("m_axis_tvalid is high while the stream side should be in reset");
        valid_reported = 1'b1;
      end
    end else begin
      if (judge && held && !reset_active) begin
        if (!m_axis_tvalid) begin
          fail("m_axis_tvalid fell before its word was taken");
        end else if (m_axis_tdata !== held_data || m_axis_tid !== held_tid) begin
          fail($sformatf("output word changed from %0d:%08h to %0d:%08h while waiting",
                         held_tid, held_data, m_axis_tid, m_axis_tdata));
        end
      end
      if (judge && m_axis_tvalid && m_axis_tready) begin
        take_output();
      end
    end
    held = m_axis_tvalid && !m_axis_tready && !reset_active;
    held_tid = m_axis_tid;
    held_data = m_axis_tdata;

    if (reset_active && t_rise >= 0.0 && $realtime > t_rise) begin
      rise_edges++;
      if (rise_edges >= 2) begin
        reset_active = 1'b0;
      end
    end

    if ($realtime - last_progress > PROGRESS_LIMIT_NS) begin
      fail($sformatf("no word has moved for %0.0f ns", PROGRESS_LIMIT_NS));
      finish_run();
    end
  end

  // Output ready: always, random, long stalls with random stretches between,
  // or held low
  logic stall_low = 1'b0;
  int stall_left = 0;

  always @(posedge clk_stream) begin
    ready_random = xorshift(ready_random);
    case (ready_mode)
      2'd0: m_axis_tready <= 1'b1;
      2'd1: m_axis_tready <= ready_random[7];
      2'd2: begin
        if (stall_left == 0) begin
          if (stall_low) begin
            // With the output held long enough the whole path fills up, so a
            // driver that still has words must be stopped by s_axis_tready
            if (driver_sending && !reset_active) begin
              stall_checks++;
              if (!(s_axis_tvalid && !s_axis_tready)) begin
                fail("input still flows after a long output stall");
              end
            end
            stall_low = 1'b0;
            stall_left = 100 + int'(ready_random[23:16]);
          end else begin
            stall_low = 1'b1;
            stall_left = 700 + int'(ready_random[24:16]);
          end
        end
        stall_left--;
        m_axis_tready <= stall_low ? 1'b0 : ready_random[5];
      end
      default: m_axis_tready <= 1'b0;
    endcase
  end

  // Input driver. It works SKEW after each stream edge, from what was seen
  // at that edge.
  always @(posedge clk_stream) begin
    stream_edge = $realtime;
    input_taken = s_axis_tvalid && s_axis_tready;
  end

  task automatic next_edge();
    @(posedge clk_stream);
    #(SKEW);
  endtask

  // The driver offers words until the stream side must be in reset, and
  // then drops the rest of the segment
  function automatic logic input_blocked();
    return reset_active && t_rise < 0.0 && (stream_edge > t_fall + RESET_REACH + 0.001);
  endfunction

  task automatic note_accept(input logic [39:0] entry);
    words_accepted++;
    last_accept = stream_edge;
    last_progress = stream_edge;
    if (!entry[34] && entry[33:32] < 2) begin
      accept_time[entry[32]][accept_count[entry[32]]] = stream_edge;
      accept_count[entry[32]]++;
    end
  endtask

  task automatic send(input logic [39:0] entry);
    int idle;
    if (random_valid) begin
      driver_random = xorshift(driver_random);
      idle = driver_random[1:0] == 2'd0 ? int'(driver_random[4:2]) : 0;
      if (idle > 0) begin
        s_axis_tvalid = 1'b0;
        repeat (idle) next_edge();
      end
    end
    if (input_blocked()) begin
      s_axis_tvalid = 1'b0;
      input_cut = 1'b1;
      return;
    end
    s_axis_tdata = entry[31:0];
    s_axis_tdest = entry[33:32];
    s_axis_tuser = entry[34];
    s_axis_tvalid = 1'b1;
    driver_sending = 1'b1;
    forever begin
      next_edge();
      if (input_blocked()) begin
        s_axis_tvalid = 1'b0;
        input_cut = 1'b1;
        break;
      end
      if (input_taken) begin
        note_accept(entry);
        break;
      end
    end
    driver_sending = 1'b0;
  endtask

  task automatic wait_received(input int count);
    s_axis_tvalid = 1'b0;
    while (segment_received < count) begin
      next_edge();
    end
  endtask

  task automatic play();
    logic [39:0] entry;
    logic [3:0] kind;
    forever begin
      entry = in_mem[in_pos];
      in_pos++;
      kind = entry[39:36];

      // A reset cuts the segment short: skip to the words after it
      if (input_cut && kind != IN_RESUME && kind != IN_END) begin
        continue;
      end

      case (kind)
        IN_WORD: send(entry);
        IN_GAP: begin
          if (!skip_gaps) begin
            s_axis_tvalid = 1'b0;
            repeat (entry[31:0]) next_edge();
          end
        end
        IN_RESET: begin
          reset_length = int'(entry[15:0]);
          reset_offset = int'(entry[23:16]);
          reset_mode = int'(entry[25:24]);
          case (reset_mode)
            0: reset_target = last_accept + reset_offset * core_period;
            1: reset_target = last_accept + last_latency - reset_offset * core_period;
            default: reset_target = 0.0;
          endcase
          resets_requested++;
          reset_request = 1'b1;
        end
        IN_MODE: begin
          skip_gaps = entry[0];
          random_valid = entry[1];
          ready_mode = entry[3:2];
          measure_rate = entry[4];
          measure_latency = entry[5];
          rate_measured |= entry[4];
          latency_measured |= entry[5];
        end
        IN_DRAIN: wait_received(int'(entry[31:0]));
        IN_RESUME: begin
          s_axis_tvalid = 1'b0;
          wait (resets_done >= resets_requested + 1);
          input_cut = 1'b0;
        end
        IN_END: begin
          s_axis_tvalid = 1'b0;
          return;
        end
        default: begin
          fail($sformatf("unknown entry %010h at line %0d of the case", entry, in_pos - 1));
          return;
        end
      endcase
    end
  endtask

  // Run limit
  real limit_ns = 1.0e6;

  initial begin : watchdog
    #1;
    #(limit_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", limit_ns));
    finish_run();
  end

  // Figures and final checks
  task automatic report();
    real rate [2];
    real lowest;
    real interval_limit;
    real latency_limit;
    for (int tid = 0; tid < 4; tid++) begin
      if (expect_read[tid] != expect_count[tid]) begin
        fail($sformatf("segment %0d: tid %0d gave %0d of %0d words",
                       segment, tid, expect_read[tid], expect_count[tid]));
      end
    end
    $display("segments %0d, input words %0d, stall checks %0d", segment + 1, words_accepted, stall_checks);
    if (ready_mode == 2'd2 && stall_checks == 0) begin
      fail("no output stall was long enough to check the input");
    end
    if (rate_measured) begin
      // An output interval may exceed the sample time by two stream cycles,
      // one for the quantisation of the output crossing and one for a word of
      // the other lane that the combiner sends first
      interval_limit = SAMPLE_CYCLES * core_period + 2.0 * STREAM_PERIOD;
      lowest = 1.0e9;
      for (int path = 0; path < 2; path++) begin
        if (rate_count[path] < RATE_SETTLE + 8) begin
          fail($sformatf("path %0d gave too few outputs to measure its rate", path));
          rate[path] = 0.0;
        end else begin
          rate[path] = (rate_count[path] - RATE_SETTLE) / (rate_end[path] - rate_start[path]) * 1.0e6;
        end
        $display("path %0d rate %0.2f kS/s over %0d samples, longest interval %0.3f ns",
                 path, rate[path], rate_count[path] - RATE_SETTLE, longest_interval[path]);
        if (rate[path] < lowest) begin
          lowest = rate[path];
        end
        if (longest_interval[path] > interval_limit) begin
          fail($sformatf("path %0d output at %0.3f ns came %0.3f ns after the one before, more than %0.3f ns",
                         path, longest_at[path], longest_interval[path], interval_limit));
        end
      end
      $display("FIGURE path_rate_ksps %0.2f", lowest);
      if (lowest < MIN_RATE_KSPS) begin
        fail($sformatf("path rate %0.2f kS/s is below %0.2f kS/s", lowest, MIN_RATE_KSPS));
      end
    end
    if (latency_measured) begin
      if (latency_samples == 0) begin
        fail("no latency was measured");
      end
      latency_limit = LATENCY_CORE_CYCLES * core_period + LATENCY_STREAM_CYCLES * STREAM_PERIOD;
      $display("latency over %0d samples, longest %0.3f ns", latency_samples, max_latency);
      $display("FIGURE latency_ns %0.3f", max_latency);
      if (max_latency > latency_limit) begin
        fail($sformatf("latency %0.3f ns is above %0.3f ns", max_latency, latency_limit));
      end
    end
  endtask

  // Main sequence
  initial begin : main
    logic [39:0] entry;
    for (int i = 0; i < DEPTH; i++) begin
      in_mem[i] = {IN_END, 36'h0};
      out_mem[i] = {4'hf, 36'h0};
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      fail("no +test=NAME given");
      finish_run();
    end
    $display("test %s, core period %0.3f ns", test_name, core_period);
    $readmemh({"tests/cases/", test_name, ".in.hex"}, in_mem);
    $readmemh({"tests/cases/", test_name, ".out.hex"}, out_mem);

    entry = in_mem[0];
    if (entry[39:36] != IN_START) begin
      fail($sformatf("tests/cases/%s.in.hex is missing or does not begin with a start entry", test_name));
      finish_run();
    end
    in_pos = 1;
    if (in_mem[1][39:36] == IN_LIMIT) begin
      limit_ns = real'(in_mem[1][31:0]) * 1000.0;
      in_pos = 2;
    end

    // An optional run with rst_n high first lets the design start from
    // whatever state the simulator gave it
    if (entry[31:16] != 0) begin
      rst_n = 1'b1;
      reset_active = 1'b0;
      repeat (int'(entry[31:16])) @(posedge clk_core);
      pull_reset(int'(entry[15:0]));
    end else begin
      release_reset(int'(entry[15:0]));
    end

    play();
    while (!segment_complete()) begin
      @(posedge clk_stream);
    end
    repeat (200) @(posedge clk_stream);
    report();
    finish_run();
  end

endmodule
