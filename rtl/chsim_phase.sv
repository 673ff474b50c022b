// Shift and slope phases, one pair per mode. The sequencer reads a mode's
// phases while it sweeps that mode, and once it has finished with the mode for
// the current sample, the mode is stepped by its active words. Modes are
// stepped one per cycle, lowest first, so one pair of adders serves all four.
// Each add is split over two cycles, the low halves with the operand
// registers and the high halves after them, so a step takes three cycles from
// the mode's end to the new phase.
module chsim_phase (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0][31:0] shift_word,
  input  logic [3:0][31:0] slope_word,
  input  logic [1:0]       shift_select,
  input  logic [1:0]       slope_select,
  output logic [31:0]      shift_phase,
  output logic [31:0]      slope_phase,
  input  logic             sweep_start,
  input  logic [3:0]       mode_done,
  output logic             settled
);

  logic [3:0][31:0] shift_acc;
  logic [3:0][31:0] slope_acc;
  logic [3:0]       stepped;

  // Sequencer read ports
  assign shift_phase = shift_acc[shift_select];
  assign slope_phase = slope_acc[slope_select];

  // Step selection, lowest due mode first, registered one cycle ahead of the
  // add to keep the selection out of the adder path
  logic [3:0]  due;
  logic        step;
  logic [1:0]  step_mode;
  logic [1:0]  due_mode;
  logic [31:0] shift_next;
  logic [31:0] slope_next;

  assign due = mode_done & ~stepped;

  always_comb begin
    if (due[0]) begin
      due_mode = 2'd0;
    end else if (due[1]) begin
      due_mode = 2'd1;
    end else if (due[2]) begin
      due_mode = 2'd2;
    end else begin
      due_mode = 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
    end else begin
      step <= |due;
    end
    step_mode <= due_mode;
  end

  // Operands of the step. The low halves are added as the operands are
  // registered, and only the high halves and the carry are left for the cycle
  // that writes the phase.
  logic        write_step;
  logic [1:0]  write_mode;
  logic [16:0] shift_low;
  logic [15:0] shift_operand;
  logic [15:0] shift_increment;
  logic [16:0] slope_low;
  logic [15:0] slope_operand;
  logic [15:0] slope_increment;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_step <= 1'b0;
    end else begin
      write_step <= step;
    end
    write_mode      <= step_mode;
    shift_low       <= {1'b0, shift_acc[step_mode][15:0]} + {1'b0, shift_word[step_mode][15:0]};
    shift_operand   <= shift_acc[step_mode][31:16];
    shift_increment <= shift_word[step_mode][31:16];
    slope_low       <= {1'b0, slope_acc[step_mode][15:0]} + {1'b0, slope_word[step_mode][15:0]};
    slope_operand   <= slope_acc[step_mode][31:16];
    slope_increment <= slope_word[step_mode][31:16];
  end

  // Reset clears the shared sums and opens all four gates, so the registers
  // need no reset gates of their own
  assign shift_next = rst ? 32'd0 : {shift_operand + shift_increment + 16'(shift_low[16]), shift_low[15:0]};
  assign slope_next = rst ? 32'd0 : {slope_operand + slope_increment + 16'(slope_low[16]), slope_low[15:0]};

  // Phase registers, one gated clock per mode
  for (genvar m = 0; m < 4; m++) begin : g_mode
    logic        mode_clk;
    logic [31:0] shift_reg;
    logic [31:0] slope_reg;

    chsim_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst | (write_step & (write_mode == 2'(m)))),
      .test_enable (scan_en),
      .gated_clk   (mode_clk)
    );

    always_ff @(posedge mode_clk) begin
      shift_reg <= shift_next;
      slope_reg <= slope_next;
    end

    assign shift_acc[m] = shift_reg;
    assign slope_acc[m] = slope_reg;
  end

  // Steps owed for the current sample
  always_ff @(posedge clk) begin
    if (rst) begin
      stepped <= '1;
    end else if (sweep_start) begin
      stepped <= '0;
    end else if (|due) begin
      stepped[due_mode] <= 1'b1;
    end
  end

  assign settled = &stepped & ~step & ~write_step;

  // Assertions wait for the first reset, since a simulation may start the
  // lane in any state. A bit variable starts at zero.
  bit checked;

  always_ff @(posedge clk) begin
    if (rst) begin
      checked <= 1'b1;
    end
  end

  // A new sample must not start while the last one still owes a step
  always_ff @(posedge clk) begin
    if (checked && !rst) begin
      a_start_settled: assert (!sweep_start || settled);
    end
  end

endmodule
