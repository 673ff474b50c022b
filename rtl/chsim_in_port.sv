// Input port: an asynchronous FIFO carries input words from the stream domain
// into the core domain, where the dispatcher takes at most one word per cycle
// in order. Configuration words go to the decoder. A sample waits until its
// lane's holding register is empty and moves into it with the path's pending
// commit mark, and a sample for a path without a lane is read and dropped.
module chsim_in_port #(
  parameter int LANES = 2
) (
  input  logic                   clk_stream,
  input  logic                   stream_rst,
  input  logic                   clk_core,
  input  logic                   core_rst,
  input  logic                   core_hold,
  input  logic                   scan_en,
  input  logic [31:0]            s_axis_tdata,
  input  logic [1:0]             s_axis_tdest,
  input  logic                   s_axis_tuser,
  input  logic                   s_axis_tvalid,
  output logic                   s_axis_tready,
  output logic                   cfg_valid,
  output logic [31:0]            cfg_data,
  input  logic                   cfg_ready,
  output logic                   sample_strobe,
  output logic                   sample_dropped,
  input  logic                   dispatch_stall,
  input  logic [LANES-1:0]       mark_set,
  output logic [LANES-1:0]       hold_marked,
  output logic [LANES-1:0]       sample_valid,
  output logic [LANES-1:0][31:0] sample_data,
  output logic [LANES-1:0]       sample_commit,
  input  logic [LANES-1:0]       sample_ready
);

  localparam int DEPTH = 16;
  localparam int POINTER_BITS = 5;

  // Pointers in both domains
  logic [POINTER_BITS-1:0] write_bin;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] write_gray_synced;
  logic [POINTER_BITS-1:0] read_bin;
  logic [POINTER_BITS-1:0] read_gray;
  logic [POINTER_BITS-1:0] read_gray_synced;

  for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
    chsim_sync u_write_sync (
      .clk      (clk_core),
      .rst      (core_rst),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_synced[bit_index])
    );

    chsim_sync u_read_sync (
      .clk      (clk_stream),
      .rst      (stream_rst),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_synced[bit_index])
    );
  end

  // Stream side
  // The ready flop is set during reset and masked with stream_rst, so tready
  // falls in the first cycle of stream_rst and rises as soon as it ends. The
  // FIFO is empty then, because the core side has left reset earlier.
  logic                          ready_q;
  logic                          write_enable;
  logic [POINTER_BITS-1:0]       write_bin_next;
  logic [POINTER_BITS-1:0]       write_gray_next;
  logic [DEPTH-1:0][34:0]        storage;

  assign s_axis_tready   = ready_q & ~stream_rst;
  assign write_enable    = s_axis_tvalid & s_axis_tready;
  assign write_bin_next  = write_bin + POINTER_BITS'(write_enable);
  assign write_gray_next = write_bin_next ^ (write_bin_next >> 1);

  always_ff @(posedge clk_stream) begin
    if (stream_rst) begin
      write_bin  <= '0;
      write_gray <= '0;
      ready_q    <= 1'b1;
    end else begin
      write_bin  <= write_bin_next;
      write_gray <= write_gray_next;
      ready_q    <= write_gray_next != {~read_gray_synced[4:3], read_gray_synced[2:0]};
    end
  end

  // Storage, one gated clock per slot. The blocks keep the name storage,
  // which the crossing constraints match.
  logic [DEPTH-1:0] slot_clk;

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot_gate
    chsim_clock_gate u_gate (
      .clk         (clk_stream),
      .enable      (stream_rst | (write_enable & (write_bin[3:0] == 4'(slot)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[slot])
    );
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : storage_slot
    logic [34:0] word;

    always_ff @(posedge slot_clk[slot]) begin
      word <= {s_axis_tuser, s_axis_tdest, s_axis_tdata};
    end

    assign storage[slot] = word;
  end

  // Head of the FIFO
  // The core reads the stream-domain storage directly. The synchronized write
  // pointer only shows a slot two core edges after it was written. A one-hot
  // copy of the read pointer selects the slot, which keeps the wide read mux
  // shallow on the dispatch path.
  logic             empty;
  logic [DEPTH-1:0] read_select;
  logic [34:0]      head;
  logic             head_config;
  logic [1:0]       head_path;

  assign empty = read_gray == write_gray_synced;

  always_comb begin
    head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      head = head | (storage[slot] & {35{read_select[slot]}});
    end
  end

  assign head_config = head[34];
  assign head_path   = head[33:32];

  // Dispatch decision
  logic             dispatch_open;
  logic             head_sample;
  logic [LANES-1:0] holding_full;
  logic [LANES-1:0] holding_take;
  logic             path_has_lane;
  logic             read_enable;

  assign dispatch_open = ~empty & ~core_hold & ~dispatch_stall;
  assign head_sample   = dispatch_open & ~head_config;
  assign path_has_lane = 32'(head_path) < LANES;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      holding_take[lane] = head_sample & (32'(head_path) == lane) & ~holding_full[lane];
    end
  end

  assign cfg_valid      = dispatch_open & head_config;
  assign cfg_data       = head[31:0];
  assign sample_dropped = head_sample & ~path_has_lane;
  assign sample_strobe  = (|holding_take) | sample_dropped;
  assign read_enable    = (cfg_valid & cfg_ready) | sample_strobe;

  // Read pointer
  logic [POINTER_BITS-1:0] read_bin_next;

  assign read_bin_next = read_bin + POINTER_BITS'(1);

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      read_bin    <= '0;
      read_gray   <= '0;
      read_select <= DEPTH'(1);
    end else if (read_enable) begin
      read_bin    <= read_bin_next;
      read_gray   <= read_bin_next ^ (read_bin_next >> 1);
      read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
    end
  end

  // Holding registers and commit marks
  logic [LANES-1:0]       mark_pending;
  logic [LANES-1:0]       holding_mark;
  logic [LANES-1:0][31:0] holding_data;

  always_ff @(posedge clk_core) begin
    if (core_rst) begin
      holding_full <= '0;
      holding_mark <= '0;
      mark_pending <= '0;
    end else begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (holding_take[lane]) begin
          holding_full[lane] <= 1'b1;
          holding_mark[lane] <= mark_pending[lane];
        end else if (sample_ready[lane]) begin
          holding_full[lane] <= 1'b0;
        end
      end
      mark_pending <= (mark_pending & ~holding_take) | mark_set;
    end
  end

  // An empty holding register follows the FIFO head, which keeps the
  // dispatch decision off the enables of its data flops. It loads only while
  // the FIFO is not empty, because the stream side may be writing the head
  // slot of an empty FIFO, and in reset, when its word is never used.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_holding
    logic        holding_clk;
    logic [31:0] holding_word;

    chsim_clock_gate u_gate (
      .clk         (clk_core),
      .enable      (core_rst | (~holding_full[lane] & ~empty)),
      .test_enable (scan_en),
      .gated_clk   (holding_clk)
    );

    always_ff @(posedge holding_clk) begin
      holding_word <= head[31:0];
    end

    assign holding_data[lane] = holding_word;
  end

  assign sample_valid  = holding_full;
  assign sample_data   = holding_data;
  assign sample_commit = holding_mark;
  assign hold_marked   = holding_full & holding_mark;

endmodule
