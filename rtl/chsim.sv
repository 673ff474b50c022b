// chsim: two-path HF channel simulator core
module chsim #(
  parameter int LANES = 2
) (
  input  logic [7:0]  scan_in,
  input  logic        scan_en,
  input  logic [31:0] s_axis_tdata,
  input  logic [1:0]  s_axis_tdest,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        rst_n,
  input  logic        clk_stream,
  input  logic        clk_core,
  input  logic        m_axis_tready,
  output logic        m_axis_tvalid,
  output logic [1:0]  m_axis_tid,
  output logic [31:0] m_axis_tdata,
  output logic [7:0]  scan_out
);

  // Reset sequence
  // The stream domain enters reset first and leaves last. The core domain is
  // in reset only while rst_n is low and the stream reset has come back, so no
  // FIFO pointer moves while the other side still reads it.
  logic stream_rst;
  logic stream_rst_back;
  logic core_hold;
  logic core_rst;

  chsim_reset_sync u_stream_reset (
    .clk       (clk_stream),
    .reset_in  (~rst_n),
    .reset_out (stream_rst)
  );

  chsim_reset_sync u_stream_reset_back (
    .clk       (clk_core),
    .reset_in  (stream_rst),
    .reset_out (stream_rst_back)
  );

  always_ff @(posedge clk_core) begin
    core_hold <= ~rst_n;
    core_rst  <= ~rst_n & stream_rst_back;
  end

  // Input port and dispatcher
  logic              cfg_valid;
  logic [31:0]       cfg_data;
  logic              cfg_ready;
  logic              sample_strobe;
  logic              sample_dropped;
  logic              dispatch_stall;
  logic [LANES-1:0]  mark_set;
  logic [LANES-1:0]  hold_marked;
  logic [LANES-1:0]  sample_valid;
  logic [LANES-1:0][31:0] sample_data;
  logic [LANES-1:0]  sample_commit;
  logic [LANES-1:0]  sample_ready;

  chsim_in_port #(
    .LANES (LANES)
  ) u_in_port (
    .clk_stream     (clk_stream),
    .stream_rst     (stream_rst),
    .clk_core       (clk_core),
    .core_rst       (core_rst),
    .core_hold      (core_hold),
    .scan_en        (scan_en),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tdest   (s_axis_tdest),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .cfg_valid      (cfg_valid),
    .cfg_data       (cfg_data),
    .cfg_ready      (cfg_ready),
    .sample_strobe  (sample_strobe),
    .sample_dropped (sample_dropped),
    .dispatch_stall (dispatch_stall),
    .mark_set       (mark_set),
    .hold_marked    (hold_marked),
    .sample_valid   (sample_valid),
    .sample_data    (sample_data),
    .sample_commit  (sample_commit),
    .sample_ready   (sample_ready)
  );

  // Configuration decoder
  logic [LANES-1:0]  lane_commit_busy;
  logic [LANES-1:0]  lane_reject;
  logic [LANES-1:0]  cfg_write_even;
  logic [LANES-1:0]  cfg_write_odd;
  logic [4:0]        cfg_even_pair;
  logic [4:0]        cfg_odd_pair;
  logic [31:0]       cfg_even_data;
  logic [31:0]       cfg_odd_data;
  logic              status_valid;
  logic [31:0]       status_data;
  logic              status_ready;

  chsim_cfg_decoder #(
    .LANES (LANES)
  ) u_cfg_decoder (
    .clk              (clk_core),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .cfg_valid        (cfg_valid),
    .cfg_data         (cfg_data),
    .cfg_ready        (cfg_ready),
    .sample_strobe    (sample_strobe),
    .sample_dropped   (sample_dropped),
    .dispatch_stall   (dispatch_stall),
    .mark_set         (mark_set),
    .hold_marked      (hold_marked),
    .lane_commit_busy (lane_commit_busy),
    .lane_reject      (lane_reject),
    .cfg_write_even   (cfg_write_even),
    .cfg_write_odd    (cfg_write_odd),
    .cfg_even_pair    (cfg_even_pair),
    .cfg_odd_pair     (cfg_odd_pair),
    .cfg_even_data    (cfg_even_data),
    .cfg_odd_data     (cfg_odd_data),
    .status_valid     (status_valid),
    .status_data      (status_data),
    .status_ready     (status_ready)
  );

  // Lanes, one path each
  logic [LANES-1:0]  result_valid;
  logic [LANES-1:0][31:0] result_data;
  logic [LANES-1:0]  result_ready;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    chsim_lane #(
      .LANE_INDEX (lane)
    ) u_lane (
      .clk            (clk_core),
      .rst            (core_rst),
      .scan_en        (scan_en),
      .sample_valid   (sample_valid[lane]),
      .sample_data    (sample_data[lane]),
      .sample_commit  (sample_commit[lane]),
      .sample_ready   (sample_ready[lane]),
      .cfg_write_even (cfg_write_even[lane]),
      .cfg_write_odd  (cfg_write_odd[lane]),
      .cfg_even_pair  (cfg_even_pair),
      .cfg_odd_pair   (cfg_odd_pair),
      .cfg_even_data  (cfg_even_data),
      .cfg_odd_data   (cfg_odd_data),
      .commit_busy    (lane_commit_busy[lane]),
      .reject         (lane_reject[lane]),
      .result_valid   (result_valid[lane]),
      .result_data    (result_data[lane]),
      .result_ready   (result_ready[lane])
    );
  end

  // Output combiner
  chsim_out_port #(
    .LANES (LANES)
  ) u_out_port (
    .clk_core      (clk_core),
    .core_rst      (core_rst),
    .core_hold     (core_hold),
    .scan_en       (scan_en),
    .clk_stream    (clk_stream),
    .stream_rst    (stream_rst),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .result_ready  (result_ready),
    .status_valid  (status_valid),
    .status_data   (status_data),
    .status_ready  (status_ready),
    .m_axis_tready (m_axis_tready),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tid    (m_axis_tid),
    .m_axis_tdata  (m_axis_tdata)
  );

  // Scan chains are stitched after synthesis
  assign scan_out = 8'h00;

endmodule
