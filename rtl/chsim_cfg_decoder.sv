// Configuration decoder: checks each packet header, collects the data words of
// a write into the packet buffer and, once the packet is complete, copies them
// two a cycle over the write bus into the path's shadow registers and marks
// the path. The bus has an even and an odd word slot, and two consecutive
// addresses always fill one of each. The dispatcher is stalled from the cycle
// after a packet's last word until the mark is set, so the first later sample
// of the path carries the commit. A status request waits for earlier commits
// and then offers the counters.
module chsim_cfg_decoder #(
  parameter int LANES = 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic             cfg_valid,
  input  logic [31:0]      cfg_data,
  output logic             cfg_ready,
  input  logic             sample_strobe,
  input  logic             sample_dropped,
  output logic             dispatch_stall,
  output logic [LANES-1:0] mark_set,
  input  logic [LANES-1:0] hold_marked,
  input  logic [LANES-1:0] lane_commit_busy,
  input  logic [LANES-1:0] lane_reject,
  output logic [LANES-1:0] cfg_write_even,
  output logic [LANES-1:0] cfg_write_odd,
  output logic [4:0]       cfg_even_pair,
  output logic [4:0]       cfg_odd_pair,
  output logic [31:0]      cfg_even_data,
  output logic [31:0]      cfg_odd_data,
  output logic             status_valid,
  output logic [31:0]      status_data,
  input  logic             status_ready
);

  typedef enum logic [3:0] {
    IDLE,
    CHECK,
    COLLECT,
    DROP,
    COPY_WAIT,
    COPY,
    COPY_END,
    STATUS_WAIT,
    STATUS_LATCH,
    STATUS_OFFER
  } state_t;

  state_t state;

  // Header fields
  logic [31:0]      header;
  logic [7:0]       header_address;
  logic [7:0]       header_count;
  logic [1:0]       header_path;
  logic [12:0]      header_reserved;
  logic             header_status;
  logic [8:0]       header_end;
  logic             write_valid;
  logic             status_request;
  logic [3:0]       last_index;
  logic [LANES-1:0] path_select;

  assign header_address  = header[7:0];
  assign header_count    = header[15:8];
  assign header_path     = header[17:16];
  assign header_reserved = header[30:18];
  assign header_status   = header[31];
  assign header_end      = {1'b0, header_address} + {1'b0, header_count};
  assign last_index      = 4'(header_count - 8'd1);
  assign path_select     = LANES'(1) << header_path;

  assign write_valid = ~header_status
                     & (header_reserved == '0)
                     & (header_count != '0)
                     & (header_count <= 8'd16)
                     & (header_end <= 9'h030)
                     & (32'(header_path) < LANES);

  // Status request
  assign status_request = header_status
                        & (header_reserved == '0)
                        & (header_count == '0);

  // Lane conditions
  logic path_busy;
  logic any_busy;

  assign path_busy = |((hold_marked | lane_commit_busy) & path_select);
  assign any_busy  = |(hold_marked | lane_commit_busy);

  // Packet state machine
  logic [3:0]             word_index;
  logic [15:0][31:0]      buffer;
  logic                   broken_event;
  logic [LANES-1:0]       write_even_q;
  logic [LANES-1:0]       write_odd_q;
  logic [4:0]             even_pair_q;
  logic [4:0]             odd_pair_q;
  logic [31:0]            even_data_q;
  logic [31:0]            odd_data_q;
  logic                   copy_last;
  logic                   second_valid;
  logic [LANES-1:0]       mark_q;
  logic [31:0]            status_q;
  logic [7:0]             broken_count;
  logic [1:0][7:0]        reject_count;
  logic [7:0]             dropped_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      word_index <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (cfg_valid) begin
            state <= CHECK;
          end
        end

        CHECK: begin
          word_index <= '0;
          if (write_valid) begin
            state <= COLLECT;
          end else if (status_request) begin
            state <= STATUS_WAIT;
          end else begin
            state <= DROP;
          end
        end

        COLLECT: begin
          if (sample_strobe) begin
            state <= IDLE;
          end else if (cfg_valid) begin
            word_index <= word_index + 4'd1;
            if (word_index == last_index) begin
              word_index <= '0;
              state      <= COPY_WAIT;
            end
          end
        end

        DROP: begin
          if (sample_strobe) begin
            state <= IDLE;
          end
        end

        COPY_WAIT: begin
          if (!path_busy) begin
            state <= COPY;
          end
        end

        COPY: begin
          word_index <= word_index + 4'd2;
          if (copy_last) begin
            state <= COPY_END;
          end
        end

        COPY_END: begin
          state <= IDLE;
        end

        STATUS_WAIT: begin
          if (!any_busy) begin
            state <= STATUS_LATCH;
          end
        end

        STATUS_LATCH: begin
          state <= STATUS_OFFER;
        end

        STATUS_OFFER: begin
          if (status_ready) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Header and packet buffer, each word on its own gated clock
  logic header_clk;

  chsim_clock_gate u_header_gate (
    .clk         (clk),
    .enable      (rst | (state == IDLE && cfg_valid)),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= cfg_data;
  end

  for (genvar word = 0; word < 16; word++) begin : g_buffer
    logic        word_clk;
    logic [31:0] word_data;

    chsim_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (state == COLLECT && cfg_valid && word_index == 4'(word))),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word_data <= cfg_data;
    end

    assign buffer[word] = word_data;
  end

  // Write bus
  // The bus and the mark are registered, so the last words and the mark appear
  // in COPY_END, which still stalls the dispatcher. The copy moves words i and
  // i+1 of the packet in one cycle, and the header address's low bit decides
  // which of them is the even word.
  logic        odd_start;
  logic [5:0]  first_address;
  logic [5:0]  second_address;
  logic [31:0] first_data;
  logic [31:0] second_data;

  assign copy_last      = (word_index | 4'd1) >= last_index;
  assign second_valid   = (word_index | 4'd1) <= last_index;
  assign odd_start      = header_address[0];
  assign first_address  = header_address[5:0] + 6'(word_index);
  assign second_address = first_address + 6'd1;
  assign first_data     = buffer[word_index];
  assign second_data    = buffer[word_index | 4'd1];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_even_q <= '0;
      write_odd_q  <= '0;
      mark_q       <= '0;
    end else begin
      write_even_q <= (state == COPY && (!odd_start || second_valid)) ? path_select : '0;
      write_odd_q  <= (state == COPY && (odd_start || second_valid)) ? path_select : '0;
      mark_q       <= (state == COPY && copy_last) ? path_select : '0;
    end
  end

  logic copy_clk;

  chsim_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (rst | (state == COPY)),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    even_pair_q <= odd_start ? second_address[5:1] : first_address[5:1];
    odd_pair_q  <= odd_start ? first_address[5:1] : second_address[5:1];
    even_data_q <= odd_start ? second_data : first_data;
    odd_data_q  <= odd_start ? first_data : second_data;
  end

  assign cfg_write_even = write_even_q;
  assign cfg_write_odd  = write_odd_q;
  assign cfg_even_pair  = even_pair_q;
  assign cfg_odd_pair   = odd_pair_q;
  assign cfg_even_data  = even_data_q;
  assign cfg_odd_data   = odd_data_q;
  assign mark_set       = mark_q;

  // Handshakes
  assign cfg_ready = (state == IDLE) || (state == COLLECT) || (state == DROP);

  assign dispatch_stall = (state == CHECK)
                       || (state == COPY_WAIT)
                       || (state == COPY)
                       || (state == COPY_END)
                       || (state == STATUS_WAIT)
                       || (state == STATUS_LATCH);

  // Counters
  // A lane may pulse reject as late as the first cycle after its commit_busy
  // falls, so the status word is latched one cycle after the lanes are idle.
  assign broken_event = ((state == CHECK) && !write_valid && !status_request)
                     || ((state == COLLECT) && sample_strobe);

  always_ff @(posedge clk) begin
    if (rst) begin
      broken_count  <= '0;
      reject_count  <= '0;
      dropped_count <= '0;
    end else begin
      if (broken_event && broken_count != 8'hFF) begin
        broken_count <= broken_count + 8'd1;
      end
      for (int lane = 0; lane < 2; lane++) begin
        if (lane_reject[lane] && reject_count[lane] != 8'hFF) begin
          reject_count[lane] <= reject_count[lane] + 8'd1;
        end
      end
      if (sample_dropped && dropped_count != 8'hFF) begin
        dropped_count <= dropped_count + 8'd1;
      end
    end
  end

  logic status_clk;

  chsim_clock_gate u_status_gate (
    .clk         (clk),
    .enable      (rst | (state == STATUS_LATCH)),
    .test_enable (scan_en),
    .gated_clk   (status_clk)
  );

  always_ff @(posedge status_clk) begin
    status_q <= {dropped_count, reject_count[1], reject_count[0], broken_count};
  end

  assign status_valid = state == STATUS_OFFER;
  assign status_data  = status_q;

endmodule
