module cpm_chan_filter (
  input  wire        clk,
  input  wire        srst,
  input  wire [63:0] table_data,
  input  wire [11:0] symbols,
  input  wire [1:0]  pulse_len,
  input  wire [3:0]  inc_shift,
  output reg  [63:0] tap_data,
  output reg  [31:0] frequency
);

  genvar tap;

  // table data register
  // No reset here, so that DOUT reaches the flop with no gate between: the SRAM's
  // slow-corner clock-to-output leaves about 1 ns of the period.
  always @(posedge clk) begin
    tap_data <= table_data;
  end

  // tap weighting
  // A weight of +-3 adds the tap and twice the tap. Negative rows are inverted
  // here, and their +1 is collected in the correction so that each pair of taps
  // closes in one carry-save sum.
  wire [4*19-1:0] single_row;
  wire [4*19-1:0] double_row;
  wire [4*2-1:0]  correction;

  generate
    for (tap = 0; tap < 4; tap = tap + 1) begin : g_tap
      wire [15:0] value;
      wire [2:0]  symbol;
      wire        shaped;
      wire        active;
      wire        negative;
      wire        triple;
      wire [18:0] single;
      wire [18:0] double;

      assign value = tap_data[tap*16 +: 16];
      assign symbol = symbols[tap*3 +: 3];
      if (tap == 0) begin : g_lead
        assign shaped = 1'b1;
      end else begin : g_tail
        assign shaped = tap <= pulse_len;
      end
      assign active = symbol[2] & shaped;
      assign negative = ~symbol[1];
      assign triple = ~(symbol[1] ^ symbol[0]);
      assign single = {{3{value[15]}}, value};
      assign double = {{2{value[15]}}, value, 1'b0};

      assign single_row[tap*19 +: 19] = active ? (negative ? ~single : single) : 19'd0;
      assign double_row[tap*19 +: 19] = (active & triple) ? (negative ? ~double : double) : 19'd0;
      assign correction[tap*2 +: 2] = {active & negative & triple, active & negative & ~triple};
    end
  endgenerate

  // pair sums
  reg [18:0] pair_sum [0:1];

  always @(posedge clk) begin
    if (srst) begin
      pair_sum[0] <= 19'd0;
      pair_sum[1] <= 19'd0;
    end else begin
      pair_sum[0] <= single_row[0 +: 19] + single_row[19 +: 19] + double_row[0 +: 19] + double_row[19 +: 19]
                   + {17'd0, correction[0 +: 2]} + {17'd0, correction[2 +: 2]};
      pair_sum[1] <= single_row[38 +: 19] + single_row[57 +: 19] + double_row[38 +: 19] + double_row[57 +: 19]
                   + {17'd0, correction[4 +: 2]} + {17'd0, correction[6 +: 2]};
    end
  end

  // four-tap sum and increment shift
  wire [19:0] tap_sum;

  assign tap_sum = {pair_sum[0][18], pair_sum[0]} + {pair_sum[1][18], pair_sum[1]};

  always @(posedge clk) begin
    if (srst)
      frequency <= 32'd0;
    else
      frequency <= {{12{tap_sum[19]}}, tap_sum} << inc_shift;
  end

endmodule
