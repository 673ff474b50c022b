// Doppler filter of one lane. It captures both state memories, then starts a
// tap (init), runs the second-order recursion (update) or interpolates between
// the two stored outputs, and writes init and update results back. We write
// the interpolation as (s2*(8192-c) + s1*c) >>> 13, which is exact, so it runs
// on the recursion's two state multipliers with coefficients swapped by the
// newer-memory bit, and an init runs the update path with b0 = 7*2^16 and no
// rounding. The multipliers end in carry-save form at their first register.
module chsim_doppler_filter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  // Stage 3: state read issued
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  // Stage 4: read data from the macros and the tap's controls
  input  logic [31:0] state_a_data,
  input  logic [31:0] state_b_data,
  input  logic        tap_init,
  input  logic        tap_update,
  input  logic        tap_newer,
  input  logic [12:0] tap_count,
  input  logic [17:0] b0,
  input  logic [17:0] a1,
  input  logic [17:0] a2,
  // Stage 5: noise word
  input  logic [15:0] noise_i,
  input  logic [15:0] noise_q,
  // Stage 7: fading gain
  output logic [15:0] gain_i,
  output logic [15:0] gain_q,
  // Stage 9: write-back
  output logic        write_a,
  output logic        write_b,
  output logic [7:0]  write_address,
  output logic [31:0] write_data
);

  localparam int WIDTH = 36;
  localparam logic signed [19:0] INIT_FACTOR = 20'sh70000;
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(524288);

  // Sum of -2^(b+2k) over the eight Booth rows of a b-bit multiplicand,
  // modulo 2^36, which stands in for the rows' sign extension
  localparam logic [WIDTH-1:0] SIGN_OFFSET_20 = WIDTH'(43691) << 20;
  localparam logic [WIDTH-1:0] SIGN_OFFSET_18 = WIDTH'(240299) << 18;

  typedef logic [WIDTH-1:0] row_t;

  // Three rows to two
  function automatic logic [1:0][WIDTH-1:0] carry_save(input row_t a, input row_t b, input row_t c);
    return {(a & b | a & c | b & c) << 1, a ^ b ^ c};
  endfunction

  // Radix-4 Booth rows of x*y, eight digits of x, for a y of 20 or 18 bits.
  // Each row keeps one bit more than y with its sign bit inverted, and the
  // last row holds the sign offset and the +1s that complete the negated rows.
  function automatic logic [8:0][WIDTH-1:0] booth_rows(input logic signed [15:0] x,
                                                        input logic signed [19:0] y,
                                                        input int                 y_bits);
    logic [8:0][WIDTH-1:0] rows;
    logic [2:0]            digit;
    logic [20:0]           magnitude;
    logic [20:0]           term;
    logic [WIDTH-1:0]      row;

    rows[8] = y_bits == 18 ? SIGN_OFFSET_18 : SIGN_OFFSET_20;
    for (int k = 0; k < 8; k++) begin
      digit = {x[2*k+1], x[2*k], k == 0 ? 1'b0 : x[2*k-1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: magnitude = 21'(y);
        3'b011, 3'b100:                 magnitude = {y, 1'b0};
        default:                        magnitude = '0;
      endcase
      term = digit[2] ? ~magnitude : magnitude;
      row = WIDTH'(term) & ((WIDTH'(1) << y_bits) - WIDTH'(1));
      row[y_bits] = ~term[y_bits];
      rows[k] = row << (2*k);
      rows[8][2*k] = digit[2];
    end
    return rows;
  endfunction

  // Nine rows to two in four levels
  function automatic logic [1:0][WIDTH-1:0] reduce_9(input logic [8:0][WIDTH-1:0] rows);
    logic [5:0][WIDTH-1:0] level_1;
    logic [3:0][WIDTH-1:0] level_2;
    logic [2:0][WIDTH-1:0] level_3;

    for (int i = 0; i < 3; i++) begin
      level_1[2*i +: 2] = carry_save(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level_2[2*i +: 2] = carry_save(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
    end
    level_3[1:0] = carry_save(level_2[0], level_2[1], level_2[2]);
    level_3[2]   = level_2[3];
    return carry_save(level_3[0], level_3[1], level_3[2]);
  endfunction

  // Eighteen rows to two in six levels
  function automatic logic [1:0][WIDTH-1:0] reduce_18(input logic [17:0][WIDTH-1:0] rows);
    logic [11:0][WIDTH-1:0] level_1;
    logic [7:0][WIDTH-1:0]  level_2;
    logic [5:0][WIDTH-1:0]  level_3;
    logic [3:0][WIDTH-1:0]  level_4;
    logic [2:0][WIDTH-1:0]  level_5;

    for (int i = 0; i < 6; i++) begin
      level_1[2*i +: 2] = carry_save(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    for (int i = 0; i < 4; i++) begin
      level_2[2*i +: 2] = carry_save(level_1[3*i], level_1[3*i+1], level_1[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level_3[2*i +: 2] = carry_save(level_2[3*i], level_2[3*i+1], level_2[3*i+2]);
    end
    level_3[5:4] = level_2[7:6];
    for (int i = 0; i < 2; i++) begin
      level_4[2*i +: 2] = carry_save(level_3[3*i], level_3[3*i+1], level_3[3*i+2]);
    end
    level_5[1:0] = carry_save(level_4[0], level_4[1], level_4[2]);
    level_5[2]   = level_4[3];
    return carry_save(level_5[0], level_5[1], level_5[2]);
  endfunction

  // Tap controls, stages 5 to 8
  logic [8:5] init;
  logic [8:5] update;
  logic [8:5] newer;

  always_ff @(posedge clk) begin
    if (rst) begin
      init   <= '0;
      update <= '0;
    end else begin
      init   <= {init[7:5], tap_init};
      update <= {update[7:5], tap_update};
    end
  end

  always_ff @(posedge clk) begin
    newer <= {newer[7:5], tap_newer};
  end

  // Update-only stages, clocked while an update or init is in them
  logic update_clk;

  chsim_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (rst | (|init) | (|update)),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Capture beside the macros
  logic [31:0] state_a;
  logic [31:0] state_b;

  always_ff @(posedge clk) begin
    state_a <= state_a_data;
    state_b <= state_b_data;
  end

  // Coefficients
  logic [13:0]        count_low;
  logic [13:0]        count_high;
  logic signed [17:0] coef_a;
  logic signed [17:0] coef_b;
  logic signed [19:0] coef_w;

  assign count_low  = {1'b0, tap_count};
  assign count_high = 14'd8192 - count_low;

  always_ff @(posedge clk) begin
    if (tap_init) begin
      coef_a <= '0;
      coef_b <= '0;
    end else if (tap_update) begin
      coef_a <= tap_newer ? a2 : a1;
      coef_b <= tap_newer ? a1 : a2;
    end else begin
      coef_a <= {4'b0, tap_newer ? count_high : count_low};
      coef_b <= {4'b0, tap_newer ? count_low : count_high};
    end
    coef_w <= tap_init ? INIT_FACTOR : {2'b0, b0};
  end

  // Write-back address
  logic [5:4][7:0] address_early;
  logic [9:6][7:0] address_late;
  logic [9:4][7:0] address;

  always_ff @(posedge clk) begin
    address_early <= {address_early[4], read_address};
  end

  always_ff @(posedge update_clk) begin
    address_late <= {address_late[8:6], address_early[5]};
  end

  assign address       = {address_late, address_early};
  assign write_address = address[9];

  // Datapath, one copy per component (0 = I, 1 = Q)
  logic [1:0][15:0] gain;
  logic [1:0][15:0] result;

  for (genvar c = 0; c < 2; c++) begin : g_component
    logic signed [15:0] sample_a;
    logic signed [15:0] sample_b;
    logic signed [15:0] noise;

    assign sample_a = state_a[16*c +: 16];
    assign sample_b = state_b[16*c +: 16];
    assign noise    = c == 0 ? noise_i : noise_q;

    // Products in carry-save form
    logic [1:0][WIDTH-1:0] state_rows;
    logic [1:0][WIDTH-1:0] noise_rows;
    logic signed [15:0]    newest_6;

    always_ff @(posedge clk) begin
      state_rows <= reduce_18({booth_rows(sample_b, 20'(coef_b), 18), booth_rows(sample_a, 20'(coef_a), 18)});
      newest_6   <= newer[5] ? sample_b : sample_a;
    end

    always_ff @(posedge update_clk) begin
      noise_rows <= reduce_9(booth_rows(noise, coef_w, 20));
    end

    // State sum, noise product and gain
    logic signed [34:0] state_sum;
    logic signed [35:0] noise_product;
    logic signed [34:0] state_sum_7;
    logic signed [35:0] noise_product_7;
    logic        [15:0] gain_7;

    assign state_sum     = 35'(state_rows[0]) + 35'(state_rows[1]);
    assign noise_product = noise_rows[0] + noise_rows[1] + (init[6] ? '0 : ROUNDING);

    always_ff @(posedge clk) begin
      if (init[6]) begin
        gain_7 <= noise_product[35:20];
      end else if (update[6]) begin
        gain_7 <= newest_6;
      end else begin
        gain_7 <= state_sum[28:13];
      end
    end

    always_ff @(posedge update_clk) begin
      state_sum_7     <= state_sum;
      noise_product_7 <= noise_product;
    end

    assign gain[c] = gain_7;

    // Recursion output
    logic signed [39:0] recursion;
    logic        [15:0] result_9;

    always_ff @(posedge update_clk) begin
      recursion <= 40'(noise_product_7) - (40'(state_sum_7) <<< 4);
    end

    always_ff @(posedge update_clk) begin
      if (recursion[39:35] == {5{recursion[35]}}) begin
        result_9 <= recursion[35:20];
      end else begin
        result_9 <= {recursion[39], {15{~recursion[39]}}};
      end
    end

    assign result[c] = result_9;
  end

  assign gain_i     = gain[0];
  assign gain_q     = gain[1];
  assign write_data = {result[1], result[0]};

  // Write enables: an update overwrites the older memory
  always_ff @(posedge clk) begin
    if (rst) begin
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      write_a <= init[8] | (update[8] & newer[8]);
      write_b <= init[8] | (update[8] & ~newer[8]);
    end
  end

  // A read must never meet a write-back still in flight to the same address
  logic [9:4] pending;
  logic [9:4] conflict;

  assign pending = {write_a | write_b, init | update, tap_init | tap_update};

  for (genvar j = 4; j <= 9; j++) begin : g_conflict
    assign conflict[j] = pending[j] & (address[j] == read_address);
  end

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
      a_read_after_write: assert (!(read_enable && |conflict));
    end
  end

endmodule
