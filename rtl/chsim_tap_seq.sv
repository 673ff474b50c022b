// Tap sequencer of one lane. The front issues the active taps of a sample in
// order of k, mode 0 first, one per cycle, accumulates each tap's phase, and
// pads the sweep to 16 cycles. Every tap then travels down a control pipeline
// that hands each datapath unit its controls in the stage where the unit uses
// them, so the per-mode registers, phases and configuration can move on to the
// next sample while the last taps are in flight. The state address, profile position and
// history addresses are counted in the stages that use them instead of being
// carried from the front.
module chsim_tap_seq (
  input  logic             clk,
  input  logic             pipe_clk,
  input  logic             rst,
  // Sweep control
  input  logic             start,
  output logic             busy,
  output logic             sweep_end,
  output logic             in_flight,
  output logic             first_tap_stage2,
  output logic             first_tap_stage8,
  // Active configuration
  input  logic [3:0][8:0]  tap_count,
  input  logic [3:0][8:0]  first_delay,
  input  logic [3:0][8:0]  delay_step,
  input  logic [3:0][15:0] profile_step,
  // Per-mode filter controls
  input  logic [3:0]       mode_init,
  input  logic [3:0][12:0] mode_count,
  input  logic [3:0]       mode_newer,
  // Phases
  output logic [1:0]       shift_select,
  output logic [1:0]       slope_select,
  input  logic [31:0]      shift_phase,
  input  logic [31:0]      slope_phase,
  output logic [3:0]       mode_done,
  // Stage 0: rotator
  output logic [17:0]      tap_phase,
  // Stage 3: state read and noise
  output logic             state_read,
  output logic [7:0]       state_address,
  output logic             noise_advance,
  // Stage 4: filter controls and profile
  output logic [1:0]       filter_mode,
  output logic             filter_init,
  output logic             filter_update,
  output logic             filter_newer,
  output logic [12:0]      filter_count,
  output logic [1:0]       profile_mode,
  output logic             profile_zero,
  output logic [15:0]      profile_position,
  // Stage 9: history write, stage 10: history read
  output logic             history_write,
  output logic [8:0]       history_write_address,
  output logic             history_read,
  output logic [8:0]       history_read_address,
  // Stage 12: multiply-accumulate
  output logic             mac_valid,
  output logic             mac_first,
  output logic             mac_last
);

  localparam logic [3:0] LAST_SWEEP_CYCLE = 4'd15;

  function automatic logic [1:0] lowest(input logic [3:0] modes);
    if (modes[0]) begin
      return 2'd0;
    end else if (modes[1]) begin
      return 2'd1;
    end else if (modes[2]) begin
      return 2'd2;
    end else begin
      return 2'd3;
    end
  endfunction

  // Modes with taps
  logic [3:0] nonempty;

  for (genvar m = 0; m < 4; m++) begin : g_nonempty
    assign nonempty[m] = |tap_count[m];
  end

  // Front: the tap in stage 0
  logic        tap_valid;
  logic        tap_first;
  logic        tap_last;
  logic        tap_empty;
  logic        tap_mode_first;
  logic [1:0]  tap_mode;
  logic [8:0]  remaining;
  logic        mode_last;
  logic [31:0] phase_acc;
  logic [31:0] tap_slope;
  logic [3:0]  sweep_cycle;

  // Next tap
  logic       more;
  logic       stay;
  logic [3:0] later;
  logic [1:0] next_mode;
  logic       next_last;

  assign more      = tap_valid & ~tap_last;
  assign stay      = ~mode_last;
  assign later     = nonempty & (4'b1110 << tap_mode);
  assign next_mode = start ? lowest(nonempty) : lowest(later);
  assign next_last = (tap_count[next_mode] == 9'd1) & ~|(nonempty & (4'b1110 << next_mode));
  assign sweep_end = busy & ~more & (sweep_cycle == LAST_SWEEP_CYCLE);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy      <= 1'b0;
      tap_valid <= 1'b0;
    end else if (start) begin
      busy      <= 1'b1;
      tap_valid <= 1'b1;
    end else if (busy) begin
      busy      <= ~sweep_end;
      tap_valid <= more;
    end
  end

  // A sample without taps sends one empty tap
  always_ff @(posedge clk) begin
    if (start) begin
      sweep_cycle    <= '0;
      tap_first      <= 1'b1;
      tap_empty      <= ~|nonempty;
      tap_mode_first <= 1'b1;
      tap_mode       <= next_mode;
      remaining      <= tap_count[next_mode] - 9'd1;
      mode_last      <= tap_count[next_mode] == 9'd1;
      tap_last       <= next_last | ~|nonempty;
      phase_acc      <= shift_phase;
      tap_slope      <= slope_phase;
    end else if (busy) begin
      if (sweep_cycle != LAST_SWEEP_CYCLE) begin
        sweep_cycle <= sweep_cycle + 4'd1;
      end
      tap_first <= 1'b0;
      if (more) begin
        tap_mode_first <= ~stay;
        if (stay) begin
          remaining <= remaining - 9'd1;
          mode_last <= remaining == 9'd1;
          tap_last  <= (remaining == 9'd1) & ~|later;
          phase_acc <= phase_acc + tap_slope;
        end else begin
          tap_mode  <= next_mode;
          remaining <= tap_count[next_mode] - 9'd1;
          mode_last <= tap_count[next_mode] == 9'd1;
          tap_last  <= next_last;
          phase_acc <= shift_phase;
          tap_slope <= slope_phase;
        end
      end
    end
  end

  // Both phases are read for the mode being loaded, and the slope is held with
  // the mode to keep the select out of the 32-bit add. The held copy stays
  // exact because a mode is stepped only after the sweep has left it.
  assign shift_select = next_mode;
  assign slope_select = next_mode;
  assign tap_phase    = phase_acc[31:14];

  // Modes whose phases this sample no longer reads
  always_comb begin
    if (start) begin
      mode_done = ~nonempty;
    end else if (busy && more) begin
      mode_done = ~nonempty | ~(4'b1111 << tap_mode);
    end else begin
      mode_done = 4'b1111;
    end
  end

  // Control pipeline
  logic [17:1]      valid;
  logic [12:1]      first;
  logic [12:1]      last;
  logic [4:1]       empty;
  logic [9:1]       mode_first;
  logic [9:1][1:0]  mode;
  logic [4:1]       init;
  logic [4:1]       update;
  logic [4:1]       newer;
  logic [4:1][12:0] count;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      valid  <= '0;
      init   <= '0;
      update <= '0;
    end else begin
      valid  <= {valid[16:1], tap_valid};
      init   <= {init[3:1], tap_valid & ~tap_empty & mode_init[tap_mode]};
      update <= {update[3:1], tap_valid & ~tap_empty & ~mode_init[tap_mode] & (mode_count[tap_mode] == '0)};
    end
  end

  always_ff @(posedge pipe_clk) begin
    first      <= {first[11:1], tap_first};
    last       <= {last[11:1], tap_last};
    empty      <= {empty[3:1], tap_empty};
    mode_first <= {mode_first[8:1], tap_mode_first};
    mode       <= {mode[8:1], tap_mode};
    newer      <= {newer[3:1], mode_newer[tap_mode]};
    count      <= {count[3:1], mode_count[tap_mode]};
  end

  assign in_flight = tap_valid | (|valid);

  // A sample's first tap in stages 2 and 8, ahead of the configuration reads
  assign first_tap_stage2 = valid[2] & first[2];
  assign first_tap_stage8 = valid[8] & first[8];

  // Stage 3: state address k
  logic [7:0] tap_index;

  always_ff @(posedge pipe_clk) begin
    if (valid[2]) begin
      tap_index <= first[2] ? 8'd0 : tap_index + 8'd1;
    end
  end

  assign state_read    = valid[3];
  assign state_address = tap_index;
  assign noise_advance = valid[3] & ~empty[3];

  // Stage 4: filter controls
  assign filter_mode   = mode[4];
  assign filter_init   = init[4];
  assign filter_update = update[4];
  assign filter_newer  = newer[4];
  assign filter_count  = count[4];

  // Stage 4: profile position i*step
  logic [15:0] position;

  always_ff @(posedge pipe_clk) begin
    if (valid[3]) begin
      position <= mode_first[3] ? 16'd0 : position + profile_step[mode[3]];
    end
  end

  assign profile_mode     = mode[4];
  assign profile_zero     = empty[4];
  assign profile_position = position;

  // Stage 9: sample number n mod 512, moved on by each sample's first tap
  logic [8:0] sample_address;

  always_ff @(posedge pipe_clk) begin
    if (rst) begin
      sample_address <= '1;
    end else if (valid[8] && first[8]) begin
      sample_address <= sample_address + 9'd1;
    end
  end

  assign history_write         = valid[9] & first[9];
  assign history_write_address = sample_address;

  // Stage 10: history read address n - d0 - i*ds
  logic [8:0] delay_address;

  always_ff @(posedge pipe_clk) begin
    if (valid[9]) begin
      if (mode_first[9]) begin
        delay_address <= sample_address - first_delay[mode[9]];
      end else begin
        delay_address <= delay_address - delay_step[mode[9]];
      end
    end
  end

  assign history_read         = valid[10];
  assign history_read_address = delay_address;

  // Stage 12
  assign mac_valid = valid[12];
  assign mac_first = first[12];
  assign mac_last  = last[12];

  // Assertions wait for the first reset, since a simulation may start the
  // lane in any state. A bit variable starts at zero.
  bit checked;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // A sample's history word must be written after the last read of the sample
  // before it, and never in a cycle with a history read
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      a_history_write_alone: assert (!(history_write && history_read));
    end
  end

endmodule
