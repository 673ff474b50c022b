// Noise source: a 127-bit generator for x^127 + x + 1 that takes 112 new bits
// per advance. Every new bit is the exclusive-or of two old bits, so the step
// has no chained logic. The 112 bits form eight signed 14-bit words, and the
// sums of words 0..3 and 4..7 are registered one cycle after the step.
module chsim_noise #(
  parameter logic [127:0] SEED_WORD = 128'hA54FF53A_3C6EF372_BB67AE85_6A09E667
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        advance,
  output logic [15:0] noise_i,
  output logic [15:0] noise_q
);

  localparam logic [126:0] SEED = SEED_WORD[126:0];

  // Kogge-Stone adder; the prefix form keeps the carry path short after mapping
  function automatic logic [15:0] prefix_add(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;
    logic [15:0] half_sum;
    half_sum        = a ^ b;
    carry_generate  = a & b;
    carry_propagate = half_sum;
    for (int span = 1; span < 16; span = span * 2) begin
      for (int bit_index = 15; bit_index >= span; bit_index--) begin
        carry_generate[bit_index]  = carry_generate[bit_index]
                                   | (carry_propagate[bit_index] & carry_generate[bit_index - span]);
        carry_propagate[bit_index] = carry_propagate[bit_index] & carry_propagate[bit_index - span];
      end
    end
    return half_sum ^ {carry_generate[14:0], 1'b0};
  endfunction

  // Sum of four signed 14-bit words. Each word is taken with its sign bit
  // inverted (word + 2^13), so the four add as unsigned values and the total
  // offset of 2^15 is removed by inverting bit 15.
  function automatic logic [15:0] word_sum(input logic [55:0] bits);
    logic [3:0][15:0] word;
    logic [15:0] sum_first;
    logic [15:0] carry_first;
    logic [15:0] sum_second;
    logic [15:0] carry_second;
    logic [15:0] total;
    for (int v = 0; v < 4; v++) begin
      word[v] = {2'b00, ~bits[14*v+13], bits[14*v +: 13]};
    end
    sum_first    = word[0] ^ word[1] ^ word[2];
    carry_first  = ((word[0] & word[1]) | (word[0] & word[2]) | (word[1] & word[2])) << 1;
    sum_second   = sum_first ^ carry_first ^ word[3];
    carry_second = ((sum_first & carry_first) | (sum_first & word[3]) | (carry_first & word[3])) << 1;
    total        = prefix_add(sum_second, carry_second);
    return {~total[15], total[14:0]};
  endfunction

  // Generator, bit 0 oldest
  logic [126:0] sequence_bits;
  logic [111:0] new_bits;

  assign new_bits = sequence_bits[112:1] ^ sequence_bits[111:0];

  logic advance_clk;

  chsim_clock_gate u_advance_gate (
    .clk         (clk),
    .enable      (rst | advance),
    .test_enable (scan_en),
    .gated_clk   (advance_clk)
  );

  always_ff @(posedge advance_clk) begin
    if (rst) begin
      sequence_bits <= SEED;
    end else begin
      sequence_bits <= {new_bits, sequence_bits[126:112]};
    end
  end

  // Noise word of the last advance
  always_ff @(posedge clk) begin
    noise_i <= word_sum(sequence_bits[15 +: 56]);
    noise_q <= word_sum(sequence_bits[71 +: 56]);
  end

endmodule
