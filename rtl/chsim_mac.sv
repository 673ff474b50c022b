// Multiply-accumulate: sums the complex products of tap gain and history sample
// over one sample. The products are radix-4 Booth rows in carry-save form. The
// accumulators add in 8-bit segments whose carries wait one cycle, so the loop
// stays short, and the two stages after the last tap resolve those carries and
// saturate bits 40:13 (the accumulators start from the rounding constant).
module chsim_mac (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        tap_valid,
  input  logic        tap_first,
  input  logic        tap_last,
  input  logic [15:0] tap_i,
  input  logic [15:0] tap_q,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic        sum_valid,
  output logic [15:0] sum_i,
  output logic [15:0] sum_q
);

  // Rounding constant, and the sign extension of the 16 Booth rows of a term.
  // The accumulators are one bit wider than the specified 40 bits, because a
  // sum can reach 2^39 (256 taps with all four factors at -32768) and the
  // rounding constant is added at the start.
  localparam logic [40:0] ROUNDING   = 41'd4096;
  localparam logic [40:0] ROW_OFFSET = -41'h0_AAAA_0000;

  // Kogge-Stone adder; the prefix form keeps the carry path short after mapping
  function automatic logic [8:0] prefix_add(
    input logic [7:0] a,
    input logic [7:0] b,
    input logic       carry_in
  );
    logic [7:0] carry_generate;
    logic [7:0] carry_propagate;
    logic [7:0] half_sum;
    half_sum        = a ^ b;
    carry_generate  = a & b;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
    for (int span = 1; span < 8; span = span * 2) begin
      for (int bit_index = 7; bit_index >= span; bit_index--) begin
        carry_generate[bit_index]  = carry_generate[bit_index]
                                   | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
      end
    end
    return {carry_generate[7], half_sum ^ {carry_generate[6:0], carry_in}};
  endfunction

  // Booth digit (one, two, negative) and row
  function automatic logic [2:0] booth_digit(input logic [2:0] bits, input logic negate);
    logic [2:0] digit;
    digit[2] = bits[2] ^ negate;
    digit[1] = (bits == 3'b011) || (bits == 3'b100);
    digit[0] = bits[1] ^ bits[0];
    return digit;
  endfunction

  function automatic logic [16:0] booth_row(input logic [15:0] multiplicand, input logic [2:0] digit);
    logic [16:0] magnitude;
    logic [16:0] row;
    if (digit[0]) begin
      magnitude = {multiplicand[15], multiplicand};
    end else if (digit[1]) begin
      magnitude = {multiplicand, 1'b0};
    end else begin
      magnitude = '0;
    end
    row = magnitude ^ {17{digit[2]}};
    return {~row[16], row[15:0]};
  endfunction

  // Rows of multiplicand_a*multiplier_a +- multiplicand_b*multiplier_b without
  // ROW_OFFSET. All rows are positive and their sum stays below 2^33.
  function automatic logic [17:0][32:0] term_rows(
    input logic [15:0] multiplicand_a,
    input logic [15:0] multiplier_a,
    input logic [15:0] multiplicand_b,
    input logic [15:0] multiplier_b,
    input logic        negate_b
  );
    logic [16:0] bits_a;
    logic [16:0] bits_b;
    logic [2:0]  digit_a;
    logic [2:0]  digit_b;
    logic        negative_a;
    logic        negative_b;
    term_rows  = '0;
    bits_a     = {multiplier_a, 1'b0};
    bits_b     = {multiplier_b, 1'b0};
    negative_a = 1'b0;
    negative_b = 1'b0;
    for (int k = 0; k < 8; k++) begin
      digit_a = booth_digit(bits_a[2*k +: 3], 1'b0);
      digit_b = booth_digit(bits_b[2*k +: 3], negate_b);
      term_rows[2*k]   = 33'(booth_row(multiplicand_a, digit_a)) << (2*k);
      term_rows[2*k+1] = 33'(booth_row(multiplicand_b, digit_b)) << (2*k);
      if (k > 0) begin
        term_rows[2*k][2*k-2]   = negative_a;
        term_rows[2*k+1][2*k-2] = negative_b;
      end
      negative_a = digit_a[2];
      negative_b = digit_b[2];
    end
    term_rows[16][14] = negative_a;
    term_rows[17][14] = negative_b;
  endfunction

  // Word-level Wallace reduction to a sum and a carry row
  function automatic logic [1:0][32:0] carry_save(input logic [17:0][32:0] rows);
    logic [17:0][32:0] level;
    logic [32:0] a;
    logic [32:0] b;
    logic [32:0] c;
    int count;
    int groups;
    level = rows;
    count = 18;
    while (count > 2) begin
      groups = count / 3;
      for (int g = 0; g < groups; g++) begin
        a = level[3*g];
        b = level[3*g+1];
        c = level[3*g+2];
        level[2*g]   = a ^ b ^ c;
        level[2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end
      for (int r = 3 * groups; r < count; r++) begin
        level[r - groups] = level[r];
      end
      count = count - groups;
    end
    return level[1:0];
  endfunction

  // Tap controls
  logic [1:0] valid_pipe;
  logic [1:0] first_pipe;
  logic [1:0] last_pipe;
  logic       sum_done;
  logic       sum_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe  <= '0;
      sum_done   <= 1'b0;
      sum_ready  <= 1'b0;
      sum_valid  <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], tap_valid};
      first_pipe <= {first_pipe[0], tap_first};
      last_pipe  <= {last_pipe[0], tap_last};
      sum_done   <= valid_pipe[1] & last_pipe[1];
      sum_ready  <= sum_done;
      sum_valid  <= sum_ready;
    end
  end

  // Input registers
  logic [15:0] gain_i;
  logic [15:0] gain_q;
  logic [15:0] delayed_i;
  logic [15:0] delayed_q;

  always_ff @(posedge clk) begin
    gain_i    <= tap_i;
    gain_q    <= tap_q;
    delayed_i <= sample_i;
    delayed_q <= sample_q;
  end

  // Complex terms in carry-save form
  logic [1:0][32:0] term_i;
  logic [1:0][32:0] term_q;

  always_ff @(posedge clk) begin
    term_i <= carry_save(term_rows(gain_i, delayed_i, gain_q, delayed_q, 1'b1));
    term_q <= carry_save(term_rows(gain_i, delayed_q, gain_q, delayed_i, 1'b0));
  end

  // Accumulation in segments; the carries into bits 8, 16, 24 and 32 wait
  logic [40:0] acc_i;
  logic [40:0] acc_q;
  logic [3:0]  pending_i;
  logic [3:0]  pending_q;

  function automatic logic [44:0] accumulate(
    input logic [40:0]      acc,
    input logic [3:0]       pending,
    input logic             restart,
    input logic [1:0][32:0] term
  );
    logic [40:0] base;
    logic [40:0] offset_sum;
    logic [40:0] offset_carry;
    logic [40:0] total_sum;
    logic [40:0] total_carry;
    logic [4:0]  carry_in;
    logic [4:0]  carry_out;
    logic [8:0]  segment;
    logic [40:0] result;
    base         = restart ? ROUNDING : acc;
    carry_in     = {restart ? 4'd0 : pending, 1'b0};
    offset_sum   = 41'(term[0]) ^ 41'(term[1]) ^ ROW_OFFSET;
    offset_carry = ((41'(term[0]) & 41'(term[1])) | (41'(term[0]) & ROW_OFFSET)
                   | (41'(term[1]) & ROW_OFFSET)) << 1;
    total_sum    = base ^ offset_sum ^ offset_carry;
    total_carry  = ((base & offset_sum) | (base & offset_carry) | (offset_sum & offset_carry)) << 1;
    for (int j = 0; j < 5; j++) begin
      segment          = prefix_add(total_sum[8*j +: 8], total_carry[8*j +: 8], carry_in[j]);
      result[8*j +: 8] = segment[7:0];
      carry_out[j]     = segment[8];
    end
    result[40] = total_sum[40] ^ total_carry[40] ^ carry_out[4];
    return {carry_out[3:0], result};
  endfunction

  logic acc_clk;

  chsim_clock_gate u_acc_gate (
    .clk         (clk),
    .enable      (rst | valid_pipe[1]),
    .test_enable (scan_en),
    .gated_clk   (acc_clk)
  );

  always_ff @(posedge acc_clk) begin
    {pending_i, acc_i} <= accumulate(acc_i, pending_i, first_pipe[1], term_i);
    {pending_q, acc_q} <= accumulate(acc_q, pending_q, first_pipe[1], term_q);
  end

  // Pending carries added to their segments; the carries this leaves are
  // resolved in the output stage
  function automatic logic [31:0] absorb(input logic [40:0] acc, input logic [3:0] pending);
    logic [31:0] partial;
    logic [8:0]  segment;
    logic [3:0]  carries;
    for (int j = 1; j < 5; j++) begin
      segment      = prefix_add(acc[8*j +: 8], 8'd0, pending[j-1]);
      carries[j-1] = segment[8];
      if (j == 1) begin
        partial[2:0] = segment[7:5];
      end else begin
        partial[8*j-13 +: 8] = segment[7:0];
      end
    end
    partial[27]    = acc[40];
    partial[31:28] = carries;
    return partial;
  endfunction

  logic [31:0] partial_i;
  logic [31:0] partial_q;

  always_ff @(posedge clk) begin
    partial_i <= absorb(acc_i, pending_i);
    partial_q <= absorb(acc_q, pending_q);
  end

  // Output: remaining carries, then saturation of bits 40:13
  function automatic logic [15:0] finish(input logic [31:0] partial);
    logic [27:0] upper;
    logic [3:0]  carries;
    logic [8:0]  segment;
    logic        carry;
    upper   = partial[27:0];
    carries = partial[31:28];
    carry   = 1'b0;
    for (int j = 0; j < 4; j++) begin
      // A segment that carried out in the previous stage is now zero, so it
      // cannot pass on a second carry; an OR is enough.
      carry = carries[j] | carry;
      if (j < 3) begin
        segment           = prefix_add(upper[8*j+3 +: 8], 8'd0, carry);
        upper[8*j+3 +: 8] = segment[7:0];
        carry             = segment[8];
      end else begin
        upper[27] = upper[27] ^ carry;
      end
    end
    if (upper[27:15] == {13{upper[27]}}) begin
      return upper[15:0];
    end else begin
      return {upper[27], {15{~upper[27]}}};
    end
  endfunction

  logic sum_clk;

  chsim_clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (rst | sum_ready),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= finish(partial_i);
    sum_q <= finish(partial_q);
  end

endmodule
