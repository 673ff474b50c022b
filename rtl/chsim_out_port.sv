// Output combiner: a round-robin arbiter takes one finished sum from a lane or
// the status word per core cycle and writes it with its ID into an
// asynchronous FIFO. The stream side moves the FIFO head into an output
// register that drives the AXI4-Stream master.
module chsim_out_port #(
  parameter int LANES = 2
) (
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   core_hold,
  input  logic                   scan_en,
  input  logic                   clk_stream,
  input  logic                   stream_rst,
  input  logic [LANES-1:0]       result_valid,
  input  logic [LANES-1:0][31:0] result_data,
  output logic [LANES-1:0]       result_ready,
  input  logic                   status_valid,
  input  logic [31:0]            status_data,
  output logic                   status_ready,
  input  logic                   m_axis_tready,
  output logic                   m_axis_tvalid,
  output logic [1:0]             m_axis_tid,
  output logic [31:0]            m_axis_tdata
);

  localparam int SOURCES = LANES + 1;
  localparam int DEPTH = 8;
  localparam int POINTER_BITS = 4;

  // Pointers in both domains
  logic [POINTER_BITS-1:0] write_bin;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_bin;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    chsim_sync u_write_sync (
      .clk      (clk_stream),
      .rst      (stream_rst),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );

    chsim_sync u_read_sync (
      .clk      (clk_core),
      .rst      (core_rst),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  // Round-robin arbiter
  // Sources above the last grant come first, the status word is the highest.
  logic [SOURCES-1:0] request;
  logic [SOURCES-1:0] priority_mask;
  logic [SOURCES-1:0] masked_request;
  logic [SOURCES-1:0] candidates;
  logic [SOURCES-1:0] grant;
  logic               full;
  logic               write_open;
  logic               write_enable;

  assign request        = {status_valid, result_valid};
  assign masked_request = request & priority_mask;
  assign candidates     = (|masked_request) ? masked_request : request;
  assign full           = write_gray == {~read_gray_synced[3:2], read_gray_synced[1:0]};
  assign write_open     = ~full & ~core_hold;
  assign grant          = write_open ? (candidates & (~candidates + SOURCES'(1))) : '0;
  assign write_enable   = |grant;
  assign result_ready   = grant[LANES-1:0];
  assign status_ready   = grant[LANES];

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      priority_mask <= '0;
    end else if (write_enable) begin
      priority_mask <= ~(grant | (grant - SOURCES'(1)));
    end
  end

  // Word and ID of the granted source
  logic [1:0]  grant_id;
  logic [31:0] grant_data;

  always_comb begin
    grant_id   = grant[LANES] ? 2'd3 : 2'd0;
    grant_data = grant[LANES] ? status_data : '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (grant[lane]) begin
        grant_id   = 2'(lane);
        grant_data = result_data[lane];
      end
    end
  end

  // Core side: storage and write pointer
  logic [DEPTH-1:0][33:0]  storage;
  logic [POINTER_BITS-1:0] write_bin_next;

  assign write_bin_next = write_bin + POINTER_BITS'(1);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_bin  <= write_bin_next;
      write_gray <= write_bin_next ^ (write_bin_next >> 1);
    end
  end

  // One gated clock per slot. The blocks keep the name storage, which the
  // crossing constraints match.
  logic [DEPTH-1:0] slot_clk;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot_gate
    chsim_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (core_rst | (write_enable & (write_bin[2:0] == 3'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : storage_slot
    logic [33:0] word;

    always_ff @(posedge slot_clk[slot]) begin
      word <= {grant_id, grant_data};
    end

    assign storage[slot] = word;
  end

  // Stream side: output register
  // The valid flop can still be high in the first cycle of stream_rst, so the
  // port masks it with the reset to present nothing while the pointers clear.
  logic                    empty;
  logic                    load;
  logic                    valid_q;
  logic [33:0]             word_q;
  logic [POINTER_BITS-1:0] read_bin_next;

  assign empty         = read_gray == write_gray_synced;
  assign load          = ~empty & (~valid_q | m_axis_tready);
  assign read_bin_next = read_bin + POINTER_BITS'(1);

  always_ff @(posedge clk_stream) begin
    if (stream_rst) begin
      valid_q   <= 1'b0;
      read_bin  <= '0;
      read_gray <= '0;
    end else if (load) begin
      valid_q   <= 1'b1;
      read_bin  <= read_bin_next;
      read_gray <= read_bin_next ^ (read_bin_next >> 1);
    end else if (m_axis_tready) begin
      valid_q   <= 1'b0;
    end
  end

  // The ID is cleared by reset so that it is never unknown while the output
  // is idle. The data needs no reset.
  logic word_clk;

  chsim_clock_gate u_word_gate (
    .clk         (clk_stream),
    .enable      (stream_rst | load),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word_q <= storage[read_bin[2:0]];
    if (stream_rst) begin
      word_q[33:32] <= 2'd0;
    end
  end

  assign m_axis_tvalid = valid_q & ~stream_rst;
  assign m_axis_tid    = word_q[33:32];
  assign m_axis_tdata  = word_q[31:0];

endmodule
