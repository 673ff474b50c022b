// One lane: the configuration of one path, its history and filter-state
// memories and the tap datapath. A sample is accepted when the sequencer is
// free and its sum has a place in the result queue, and a marked sample first
// commits the shadow configuration. The sweep starts the next cycle, while the
// previous sample's last taps may still be in the pipeline, so each group of
// active words changes only as the committing sample's first tap reaches the
// stage that reads it. The sample is written into history by its first tap,
// just ahead of the first history read, so the previous sample's reads are all
// done by then.
module chsim_lane #(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sample_valid,
  input  logic [31:0] sample_data,
  input  logic        sample_commit,
  output logic        sample_ready,
  input  logic        cfg_write_even,
  input  logic        cfg_write_odd,
  input  logic [4:0]  cfg_even_pair,
  input  logic [4:0]  cfg_odd_pair,
  input  logic [31:0] cfg_even_data,
  input  logic [31:0] cfg_odd_data,
  output logic        commit_busy,
  output logic        reject,
  output logic        result_valid,
  output logic [31:0] result_data,
  input  logic        result_ready
);

  localparam logic [127:0] SEED_WORD = LANE_INDEX == 0 ? 128'hA54FF53A_3C6EF372_BB67AE85_6A09E667
                                     : LANE_INDEX == 1 ? 128'h5BE0CD19_1F83D9AB_9B05688C_510E527F
                                     : 128'hE9B5DBA5_B5C0FBCF_71374491_428A2F98;

  // Sample acceptance
  logic accept;
  logic start;
  logic busy;
  logic in_flight;
  logic sweep_end;
  logic phases_settled;
  logic clearing;
  logic commit_pending;
  logic commit_start;
  logic [2:0] outstanding;

  assign sample_ready = ~clearing & ~busy & ~commit_pending & ~commit_start
                      & phases_settled & (outstanding != 3'd4);
  assign accept = sample_valid & sample_ready;
  assign start  = (accept & ~sample_commit) | commit_start;

  logic [31:0] sample_word;
  logic        sample_clk;

  chsim_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (rst | accept),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_word <= sample_data;
  end

  // Shadow and active configuration
  // Each word keeps its listed bits in a shadow and an active register, each on
  // its own gated clock. A word written since the last commit is flagged, and
  // a commit that passes copies only the flagged words, so a rejection just
  // clears the flags and the unflagged shadow words stand for the active ones.
  // Reset writes zeros into every shadow word, and the active words copy them
  // during reset and in the cycle after it (settle), which saves a reset gate
  // on each bit. The decoder sees commit_busy during settle and cannot write.
  //
  // Words that the sequencer front reads (1, 5 and 6 of each mode) are copied
  // at the commit. The profile step, the filter coefficients and the
  // breakpoints, read in stages 3 and 4, are copied as the committing sample's
  // first tap leaves stage 2, and the delays, read in stage 9, as it leaves
  // stage 8. The earlier sample's taps are at least three stages ahead by
  // then. The flags and commit_busy hold until the last copy, so the shadow
  // cannot change in between.
  localparam int WORD_BITS [8] = '{18, 13, 18, 18, 18, 32, 32, 16};

  function automatic logic [31:0] stored_bits(input int word, input logic [31:0] data);
    if (word >= 32) begin
      return data;
    end
    case (word % 8)
      0:       return {14'b0, data[24:16], data[8:0]};
      1:       return {19'b0, data[19:16], data[8:0]};
      2, 3, 4: return {14'b0, data[17:0]};
      7:       return {16'b0, data[15:0]};
      default: return data;
    endcase
  endfunction

  logic                  settle;
  logic                  adopt;
  logic                  apply;
  logic                  copying;
  logic                  first_tap_stage2;
  logic                  first_tap_stage8;
  logic                  copy_stage3;
  logic                  copy_stage9;
  logic                  cfg_write;
  logic [47:0]           word_write;
  logic [47:0]           word_written;
  logic [31:0]           even_data;
  logic [31:0]           odd_data;
  logic [47:0][31:0]     active_word;
  logic [3:0][1:0][31:0] pending_word;

  assign even_data   = rst ? 32'd0 : cfg_even_data;
  assign odd_data    = rst ? 32'd0 : cfg_odd_data;
  assign cfg_write   = cfg_write_even | cfg_write_odd;
  assign copy_stage3 = copying & first_tap_stage2;
  assign copy_stage9 = copying & first_tap_stage8;

  always_ff @(posedge clk) begin
    settle <= rst;
  end

  always_ff @(posedge clk) begin
    if (rst || reject || copy_stage9) begin
      word_written <= '0;
    end else begin
      word_written <= word_written | word_write;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || copy_stage9) begin
      copying <= 1'b0;
    end else if (adopt) begin
      copying <= 1'b1;
    end
  end

  for (genvar w = 0; w < 48; w++) begin : g_word
    localparam int BITS = w < 32 ? WORD_BITS[w % 8] : 32;
    localparam bit FRONT = w < 32 && (w % 8 == 1 || w % 8 == 5 || w % 8 == 6);
    localparam bit LATE = w < 32 && w % 8 == 0;

    logic            shadow_clk;
    logic            active_clk;
    logic            copy;
    logic [31:0]     word_data;
    logic [BITS-1:0] shadow;
    logic [BITS-1:0] active;

    if (w % 2 == 0) begin : g_even
      assign word_write[w] = cfg_write_even & (cfg_even_pair == 5'(w / 2));
      assign word_data     = even_data;
    end else begin : g_odd
      assign word_write[w] = cfg_write_odd & (cfg_odd_pair == 5'(w / 2));
      assign word_data     = odd_data;
    end

    if (FRONT) begin : g_front
      assign copy = adopt;
    end else if (LATE) begin : g_late
      assign copy = copy_stage9;
    end else begin : g_stage3
      assign copy = copy_stage3;
    end

    chsim_clock_gate u_shadow_gate (
      .clk         (clk),
      .enable      (rst | word_write[w]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    chsim_clock_gate u_active_gate (
      .clk         (clk),
      .enable      (rst | settle | (copy & word_written[w])),
      .test_enable (scan_en),
      .gated_clk   (active_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow <= BITS'(stored_bits(w, word_data));
    end

    always_ff @(posedge active_clk) begin
      active <= shadow;
    end

    assign active_word[w] = 32'(active);

    // Delay and count words as a commit would leave them, for the check
    if (w < 32 && w % 8 < 2) begin : g_pending
      assign pending_word[w / 8][w % 8] = word_written[w] ? 32'(shadow) : 32'(active);
    end
  end

  logic [3:0][8:0]       first_delay;
  logic [3:0][8:0]       delay_step;
  logic [3:0][8:0]       tap_count;
  logic [3:0][3:0]       update_exp;
  logic [3:0][17:0]      b0;
  logic [3:0][17:0]      a1;
  logic [3:0][17:0]      a2;
  logic [3:0][31:0]      shift_word;
  logic [3:0][31:0]      slope_word;
  logic [3:0][15:0]      profile_step;
  logic [3:0][7:0][15:0] breakpoint;
  logic [3:0][8:0]       pending_first_delay;
  logic [3:0][8:0]       pending_delay_step;
  logic [3:0][8:0]       pending_tap_count;
  logic [3:0][3:0]       pending_update_exp;
  logic [3:0]            own_written;
  logic [3:0]            count_written;
  logic [3:0]            written;

  for (genvar m = 0; m < 4; m++) begin : g_mode
    assign first_delay[m]         = active_word[8*m][8:0];
    assign delay_step[m]          = active_word[8*m][17:9];
    assign tap_count[m]           = active_word[8*m+1][8:0];
    assign update_exp[m]          = active_word[8*m+1][12:9];
    assign b0[m]                  = active_word[8*m+2][17:0];
    assign a1[m]                  = active_word[8*m+3][17:0];
    assign a2[m]                  = active_word[8*m+4][17:0];
    assign shift_word[m]          = active_word[8*m+5];
    assign slope_word[m]          = active_word[8*m+6];
    assign profile_step[m]        = active_word[8*m+7][15:0];
    assign breakpoint[m]          = active_word[32+4*m +: 4];
    assign pending_first_delay[m] = pending_word[m][0][8:0];
    assign pending_delay_step[m]  = pending_word[m][0][17:9];
    assign pending_tap_count[m]   = pending_word[m][1][8:0];
    assign pending_update_exp[m]  = pending_word[m][1][12:9];
    assign own_written[m]         = |word_written[8*m +: 5];
    assign count_written[m]       = word_written[8*m + 1];
  end

  // A commit restarts a mode for its own words 0 to 4 or a lower mode's count
  assign written = own_written | {|count_written[2:0], |count_written[1:0], count_written[0], 1'b0};

  // Commit check, rerun after every shadow write so that it has finished by
  // the time the marked sample arrives. One mode enters per cycle, and each
  // passes a load, a multiply for (n-1)*ds and a compare, so the result is
  // ready seven cycles after the last write.
  logic        check_restart;
  logic [2:0]  check_mode;
  logic [10:0] check_total;
  logic        check_fail;
  logic        check_done;
  logic        load_valid;
  logic        load_last;
  logic        load_used;
  logic        load_exp_bad;
  logic [8:0]  load_count_less;
  logic [8:0]  load_stride;
  logic [8:0]  load_first;
  logic        product_valid;
  logic        product_last;
  logic        product_used;
  logic        product_exp_bad;
  logic [17:0] product;
  logic [8:0]  product_first;
  logic [1:0]  load_mode;

  assign check_restart = rst | settle | cfg_write | apply;
  assign load_mode     = check_mode[1:0];

  always_ff @(posedge clk) begin
    if (check_restart) begin
      check_mode    <= '0;
      check_total   <= '0;
      check_fail    <= 1'b0;
      check_done    <= 1'b0;
      load_valid    <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      load_valid    <= ~check_mode[2];
      product_valid <= load_valid;
      if (!check_mode[2]) begin
        check_mode  <= check_mode + 3'd1;
        check_total <= check_total + {2'b0, pending_tap_count[load_mode]};
      end
      if (product_valid) begin
        check_fail <= check_fail
                    | (product_used & (product_exp_bad | ({2'b0, product} + 20'(product_first) > 20'd511)));
        check_done <= product_last;
      end
    end
  end

  always_ff @(posedge clk) begin
    load_last       <= load_mode == 2'd3;
    load_used       <= pending_tap_count[load_mode] != '0;
    load_exp_bad    <= (pending_update_exp[load_mode] < 4'd4) | (pending_update_exp[load_mode] > 4'd13);
    load_count_less <= pending_tap_count[load_mode] - 9'd1;
    load_stride     <= pending_delay_step[load_mode];
    load_first      <= pending_first_delay[load_mode];
    product_last    <= load_last;
    product_used    <= load_used;
    product_exp_bad <= load_exp_bad;
    product         <= load_count_less * load_stride;
    product_first   <= load_first;
  end

  // Commit, once the sweep has ended and the phases have been stepped
  logic check_bad;

  assign check_bad = check_fail | (check_total > 11'd256);
  assign apply     = commit_pending & check_done & ~busy & phases_settled;
  assign adopt     = apply & ~check_bad;
  assign reject    = apply & check_bad;

  always_ff @(posedge clk) begin
    if (rst) begin
      commit_pending <= 1'b0;
      commit_start   <= 1'b0;
    end else begin
      commit_pending <= (commit_pending & ~apply) | (accept & sample_commit);
      commit_start   <= apply;
    end
  end

  assign commit_busy = commit_pending | settle | copying;

  // Per-mode filter controls, stepped at the end of every sweep
  logic [3:0]       mode_init;
  logic [3:0][12:0] mode_count;
  logic [3:0]       mode_newer;

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_init  <= '1;
      mode_count <= '0;
      mode_newer <= '0;
    end else if (adopt) begin
      for (int m = 0; m < 4; m++) begin
        if (written[m]) begin
          mode_init[m]  <= 1'b1;
          mode_count[m] <= '0;
        end
      end
    end else if (sweep_end) begin
      for (int m = 0; m < 4; m++) begin
        mode_init[m]  <= 1'b0;
        mode_count[m] <= mode_count[m] + (13'd1 << (4'd13 - update_exp[m]));
        if (mode_init[m]) begin
          mode_newer[m] <= 1'b0;
        end else if (mode_count[m] == '0) begin
          mode_newer[m] <= ~mode_newer[m];
        end
      end
    end
  end

  // Memory clear after reset
  logic [8:0] clear_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing      <= 1'b1;
      clear_address <= '0;
    end else if (clearing) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'd511) begin
        clearing <= 1'b0;
      end
    end
  end

  // Pipeline clock, running while a tap is in flight
  logic pipe_clk;

  chsim_clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (rst | in_flight),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  // Sequencer and phases
  logic [1:0]  shift_select;
  logic [1:0]  slope_select;
  logic [31:0] shift_phase;
  logic [31:0] slope_phase;
  logic [3:0]  mode_done;
  logic [17:0] tap_phase;
  logic        state_read;
  logic [7:0]  state_address;
  logic        noise_advance;
  logic [1:0]  filter_mode;
  logic        filter_init;
  logic        filter_update;
  logic        filter_newer;
  logic [12:0] filter_count;
  logic [1:0]  profile_mode;
  logic        profile_zero;
  logic [15:0] profile_position;
  logic        history_write;
  logic [8:0]  history_write_address;
  logic        history_read;
  logic [8:0]  history_read_address;
  logic        mac_valid;
  logic        mac_first;
  logic        mac_last;

  chsim_tap_seq u_tap_seq (
    .clk                   (clk),
    .pipe_clk              (pipe_clk),
    .rst                   (rst),
    .start                 (start),
    .busy                  (busy),
    .sweep_end             (sweep_end),
    .in_flight             (in_flight),
    .first_tap_stage2      (first_tap_stage2),
    .first_tap_stage8      (first_tap_stage8),
    .tap_count             (tap_count),
    .first_delay           (first_delay),
    .delay_step            (delay_step),
    .profile_step          (profile_step),
    .mode_init             (mode_init),
    .mode_count            (mode_count),
    .mode_newer            (mode_newer),
    .shift_select          (shift_select),
    .slope_select          (slope_select),
    .shift_phase           (shift_phase),
    .slope_phase           (slope_phase),
    .mode_done             (mode_done),
    .tap_phase             (tap_phase),
    .state_read            (state_read),
    .state_address         (state_address),
    .noise_advance         (noise_advance),
    .filter_mode           (filter_mode),
    .filter_init           (filter_init),
    .filter_update         (filter_update),
    .filter_newer          (filter_newer),
    .filter_count          (filter_count),
    .profile_mode          (profile_mode),
    .profile_zero          (profile_zero),
    .profile_position      (profile_position),
    .history_write         (history_write),
    .history_write_address (history_write_address),
    .history_read          (history_read),
    .history_read_address  (history_read_address),
    .mac_valid             (mac_valid),
    .mac_first             (mac_first),
    .mac_last              (mac_last)
  );

  chsim_phase u_phase (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .shift_word   (shift_word),
    .slope_word   (slope_word),
    .shift_select (shift_select),
    .slope_select (slope_select),
    .shift_phase  (shift_phase),
    .slope_phase  (slope_phase),
    .sweep_start  (start),
    .mode_done    (mode_done),
    .settled      (phases_settled)
  );

  // History memory
  logic [31:0] history_data;
  logic [31:0] history_sample;

  chsim_sram_512x32 u_history (
    .clk        (clk),
    .write_en   (clearing | history_write),
    .write_addr (clearing ? clear_address : history_write_address),
    .write_data (clearing ? 32'd0 : sample_word),
    .read_en    (history_read),
    .read_addr  (history_read_address),
    .read_data  (history_data)
  );

  always_ff @(posedge pipe_clk) begin
    history_sample <= history_data;
  end

  // Filter state memories
  logic [31:0] state_a_data;
  logic [31:0] state_b_data;
  logic        state_write_a;
  logic        state_write_b;
  logic [7:0]  state_write_address;
  logic [31:0] state_write_data;
  logic [7:0]  state_port_address;
  logic [31:0] state_port_data;

  assign state_port_address = clearing ? clear_address[7:0] : state_write_address;
  assign state_port_data    = clearing ? 32'd0 : state_write_data;

  chsim_sram_256x32 u_state_a (
    .clk        (clk),
    .write_en   (clearing | state_write_a),
    .write_addr (state_port_address),
    .write_data (state_port_data),
    .read_en    (state_read),
    .read_addr  (state_address),
    .read_data  (state_a_data)
  );

  chsim_sram_256x32 u_state_b (
    .clk        (clk),
    .write_en   (clearing | state_write_b),
    .write_addr (state_port_address),
    .write_data (state_port_data),
    .read_en    (state_read),
    .read_addr  (state_address),
    .read_data  (state_b_data)
  );

  // Noise and Doppler filter
  logic [15:0] noise_i;
  logic [15:0] noise_q;
  logic [15:0] fading_i;
  logic [15:0] fading_q;

  chsim_noise #(
    .SEED_WORD (SEED_WORD)
  ) u_noise (
    .clk     (pipe_clk),
    .rst     (rst),
    .scan_en (scan_en),
    .advance (noise_advance),
    .noise_i (noise_i),
    .noise_q (noise_q)
  );

  chsim_doppler_filter u_filter (
    .clk           (pipe_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .read_enable   (state_read),
    .read_address  (state_address),
    .state_a_data  (state_a_data),
    .state_b_data  (state_b_data),
    .tap_init      (filter_init),
    .tap_update    (filter_update),
    .tap_newer     (filter_newer),
    .tap_count     (filter_count),
    .b0            (b0[filter_mode]),
    .a1            (a1[filter_mode]),
    .a2            (a2[filter_mode]),
    .noise_i       (noise_i),
    .noise_q       (noise_q),
    .gain_i        (fading_i),
    .gain_q        (fading_q),
    .write_a       (state_write_a),
    .write_b       (state_write_b),
    .write_address (state_write_address),
    .write_data    (state_write_data)
  );

  // Profile breakpoints, zero for the empty tap. Word v holds p[2v] and
  // p[2v+1], so of the pair p[j], p[j+1] the odd point is always in word j/2
  // and the even one in word (j+1)/2, and each needs one select only. For
  // j = 7 both points are p[7].
  logic [2:0]  point_index;
  logic [1:0]  even_word;
  logic [15:0] odd_point;
  logic [15:0] even_point;
  logic        odd_first;
  logic [15:0] point_low;
  logic [15:0] point_high;
  logic [12:0] fraction;

  assign point_index = profile_position[15:13];
  assign even_word   = 2'((point_index + 3'd1) >> 1);
  assign odd_point   = breakpoint[profile_mode][{point_index[2:1], 1'b1}];
  assign even_point  = breakpoint[profile_mode][{even_word, 1'b0}];
  assign odd_first   = point_index[0];

  always_ff @(posedge pipe_clk) begin
    point_low  <= profile_zero ? 16'd0 : odd_first ? odd_point : even_point;
    point_high <= profile_zero ? 16'd0 : (odd_first && point_index != 3'd7) ? even_point : odd_point;
    fraction   <= profile_position[12:0];
  end

  // Gain chain and accumulation
  logic [15:0] scaled_i;
  logic [15:0] scaled_q;
  logic [15:0] tap_i;
  logic [15:0] tap_q;
  logic        sum_valid;
  logic [15:0] sum_i;
  logic [15:0] sum_q;

  chsim_profile u_profile (
    .clk             (pipe_clk),
    .breakpoint_low  (point_low),
    .breakpoint_high (point_high),
    .fraction        (fraction),
    .gain_i          (fading_i),
    .gain_q          (fading_q),
    .scaled_i        (scaled_i),
    .scaled_q        (scaled_q)
  );

  chsim_rotator u_rotator (
    .clk    (pipe_clk),
    .phase  (tap_phase),
    .gain_i (scaled_i),
    .gain_q (scaled_q),
    .tap_i  (tap_i),
    .tap_q  (tap_q)
  );

  chsim_mac u_mac (
    .clk       (pipe_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .tap_valid (mac_valid),
    .tap_first (mac_first),
    .tap_last  (mac_last),
    .tap_i     (tap_i),
    .tap_q     (tap_q),
    .sample_i  (history_sample[15:0]),
    .sample_q  (history_sample[31:16]),
    .sum_valid (sum_valid),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  // Result queue, one slot per credit
  logic [3:0][31:0] result_slot;
  logic [1:0]       write_slot;
  logic [1:0]       read_slot;
  logic [2:0]       result_count;
  logic             pop;

  assign pop = result_valid & result_ready;

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic        slot_clk;
    logic [31:0] slot_word;

    chsim_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (sum_valid & (write_slot == 2'(s)))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_word <= {sum_q, sum_i};
    end

    assign result_slot[s] = slot_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot   <= '0;
      read_slot    <= '0;
      result_count <= '0;
      outstanding  <= '0;
    end else begin
      if (sum_valid) begin
        write_slot <= write_slot + 2'd1;
      end
      if (pop) begin
        read_slot <= read_slot + 2'd1;
      end
      result_count <= result_count + 3'(sum_valid) - 3'(pop);
      outstanding  <= outstanding + 3'(accept) - 3'(pop);
    end
  end

  assign result_valid = result_count != '0;
  assign result_data  = result_slot[read_slot];

  // Assertions wait for the first reset, since a simulation may start the
  // lane in any state. A bit variable starts at zero.
  bit checked;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      a_result_room: assert (!sum_valid || result_count != 3'd4);
      a_start_idle: assert (!start || !busy);
      a_copy_alone: assert (!(copying && (cfg_write || apply)));
    end
  end

endmodule
