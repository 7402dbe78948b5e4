module cpm_chan_sincos (
  input  wire        clk,
  input  wire        srst,
  // phase[15:0] is below the resolution of the table and the correction
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0] phase,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire [2:0]  gain,
  output wire [13:0] sample_i,
  output wire [13:0] sample_q
);

  // octant folding
  // C(i) equals S(127 - i), so the second half of a quadrant is read as the first half
  // mirrored, with sine and cosine exchanged and the fine offset d negated.
  wire [12:0] folded = phase[28:16] ^ {13{phase[29]}};

  // coarse table
  wire [14:0] table_sine;
  wire [13:0] table_cosine;
  wire [8:0]  table_sine_slope;
  wire [7:0]  table_cosine_slope;

  cpm_chan_sincos_rom u_rom (
    .index        (folded[12:7]),
    .sine         (table_sine),
    .cosine       (table_cosine),
    .sine_slope   (table_sine_slope),
    .cosine_slope (table_cosine_slope)
  );

  reg [14:0] stage1_sine;
  reg [13:0] stage1_cosine;
  reg [8:0]  stage1_sine_slope;
  reg [7:0]  stage1_cosine_slope;
  reg [6:0]  stage1_fine;
  reg [2:0]  stage1_octant;

  always @(posedge clk) begin
    if (srst) begin
      stage1_sine <= 15'd0;
      stage1_cosine <= 14'd0;
      stage1_sine_slope <= 9'd0;
      stage1_cosine_slope <= 8'd0;
      stage1_fine <= 7'd0;
      stage1_octant <= 3'd0;
    end else begin
      stage1_sine <= table_sine;
      stage1_cosine <= table_cosine;
      stage1_sine_slope <= table_sine_slope;
      stage1_cosine_slope <= table_cosine_slope;
      stage1_fine <= folded[6:0];
      stage1_octant <= phase[31:29];
    end
  end

  // booth digits of d
  // d = {~u[6], u[5:0], 1}, so digit 0 is +1 or -1 by u[0] alone.
  wire [8:0] booth_bits = {~stage1_fine[6], stage1_fine[5:0], 1'b1, 1'b0};
  wire [3:0] booth_one;
  wire [3:0] booth_two;
  wire [3:0] booth_negative;

  genvar digit;
  generate
    for (digit = 0; digit < 4; digit = digit + 1) begin : g_digit
      assign booth_negative[digit] = booth_bits[2*digit+2];
      assign booth_one[digit] = booth_bits[2*digit+1] ^ booth_bits[2*digit];
      assign booth_two[digit] = (booth_bits[2*digit+2] ^ booth_bits[2*digit+1]) & ~booth_one[digit];
    end
  endgenerate

  // quadrant signs
  wire swap = stage1_octant[1] ^ stage1_octant[0];
  wire negate_i = stage1_octant[2] ^ stage1_octant[1];
  wire negate_q = stage1_octant[2];

  // correction and rounding
  function [51:0] carry_save;
    input [25:0] first;
    input [25:0] second;
    input [25:0] third;
    begin
      carry_save[25:0] = first ^ second ^ third;
      carry_save[51:26] = {(first[24:0] & second[24:0]) | (first[24:0] & third[24:0]) | (second[24:0] & third[24:0]), 1'b0};
    end
  endfunction

  wire [25:0] half = 26'd1024 << gain;
  wire [29:0] sum;

  // Path 0 forms SA and path 1 forms CA of the folded angle, CA with the digits of -d.
  // Each booth row is stored as its magnitude xor the sign, with the sign as a carry-in
  // in a free low bit of the base row and ~sign one place above the row. The constant
  // row removes 2^11 + 2^13 + 2^15 + 2^17 and adds the rounding bias. A negated path
  // inverts the base row and flips every digit, and the constant row then also adds
  // 2^9 - 2^24 to complete the negation.
  genvar path;
  generate
    for (path = 0; path < 2; path = path + 1) begin : g_path
      wire [14:0] base = (path == 0) ? stage1_sine : {1'b1, stage1_cosine};
      wire [8:0]  slope = (path == 0) ? {1'b1, stage1_cosine_slope} : stage1_sine_slope;
      wire        negate = ((path == 0) ^ swap) ? negate_q : negate_i;
      wire [3:0]  negative = booth_negative ^ {4{path[0] ^ negate}};
      wire [25:0] base_row = {2'b00, base ^ {15{negate}}, 1'b0, negative[3], 1'b0, negative[2], 1'b0, negative[1], 1'b0, negative[0], 1'b0};
      wire [25:0] constant_row = 26'h3fd5800 + half + (negate ? 26'h3000200 : 26'd0);
      wire [4*26-1:0] rows;

      for (digit = 0; digit < 4; digit = digit + 1) begin : g_row
        wire [9:0] magnitude = ({10{booth_one[digit]}} & {1'b0, slope}) | ({10{booth_two[digit]}} & {slope, 1'b0});
        assign rows[26*digit +: 26] = {15'd0, ~negative[digit], magnitude ^ {10{negative[digit]}}} << (2*digit+1);
      end

      wire [51:0] level1a = carry_save(rows[0 +: 26], rows[26 +: 26], rows[52 +: 26]);
      wire [51:0] level1b = carry_save(rows[78 +: 26], base_row, constant_row);
      wire [51:0] level2 = carry_save(level1a[25:0], level1a[51:26], level1b[25:0]);
      wire [51:0] level3 = carry_save(level2[25:0], level2[51:26], level1b[51:26]);

      // Bits 10:0 of the sum are dropped, so only their carry is formed.
      /* verilator lint_off UNUSEDSIGNAL */
      wire [11:0] low = {1'b0, level3[10:0]} + {1'b0, level3[36:26]};
      /* verilator lint_on UNUSEDSIGNAL */

      assign sum[15*path +: 15] = level3[25:11] + level3[51:37] + {14'd0, low[11]};
    end
  endgenerate

  reg [14:0] stage2_i;
  reg [14:0] stage2_q;

  always @(posedge clk) begin
    if (srst) begin
      stage2_i <= 15'd0;
      stage2_q <= 15'd0;
    end else begin
      stage2_i <= swap ? sum[14:0] : sum[29:15];
      stage2_q <= swap ? sum[29:15] : sum[14:0];
    end
  end

  // gain and saturation
  wire signed [14:0] scaled_i = $signed(stage2_i) >>> gain;
  wire signed [14:0] scaled_q = $signed(stage2_q) >>> gain;

  // A positive result can reach 8192 at gain 0, and it is the only value out of range.
  wire overflow_i = scaled_i[13] & ~scaled_i[14];
  wire overflow_q = scaled_q[13] & ~scaled_q[14];

  reg [13:0] stage3_i;
  reg [13:0] stage3_q;

  always @(posedge clk) begin
    if (srst) begin
      stage3_i <= 14'd0;
      stage3_q <= 14'd0;
    end else begin
      stage3_i <= {scaled_i[14], scaled_i[12:0] | {13{overflow_i}}};
      stage3_q <= {scaled_q[14], scaled_q[12:0] | {13{overflow_q}}};
    end
  end

  assign sample_i = stage3_i;
  assign sample_q = stage3_q;

endmodule
