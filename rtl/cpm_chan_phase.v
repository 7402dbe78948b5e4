module cpm_chan_phase #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                srst,
  input  wire                first,
  input  wire [LANES-1:0]    boundary_in,
  input  wire [11:0]         symbols_in,
  input  wire [LANES*32-1:0] frequency,
  input  wire [5:0]          index,
  input  wire [1:0]          pulse_len,
  input  wire [95:0]         bound,
  input  wire [95:0]         bound_triple,
  output reg  [LANES*32-1:0] lane_phase
);

  genvar lane;
  genvar term;

  function [5:0] weight;
    input [2:0] symbol;
    begin
      if (!symbol[2])
        weight = 6'd0;
      else if (symbol[1])
        weight = symbol[0] ? 6'd3 : 6'd1;
      else
        weight = symbol[0] ? 6'd63 : 6'd61;
    end
  endfunction

  // align with the frequency terms
  reg [LANES-1:0] boundary_early;
  reg [LANES-1:0] boundary;
  reg [11:0]      symbols;

  always @(posedge clk) begin
    if (srst) begin
      boundary_early <= {LANES{1'b0}};
      boundary <= {LANES{1'b0}};
      symbols <= 12'd0;
    end else begin
      boundary_early <= boundary_in;
      boundary <= boundary_early;
      symbols <= symbols_in;
    end
  end

  // crossings up to each lane
  wire [LANES*2-1:0] crossings;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_crossing
      if (lane == 0) begin : g_first
        assign crossings[1:0] = {1'b0, boundary[0]};
      end else begin : g_next
        assign crossings[lane*2 +: 2] = crossings[(lane-1)*2 +: 2] + {1'b0, boundary[lane]};
      end
    end
  endgenerate

  // theta in units of m x 2^26
  // Symbols x1, a[N], a[N-1], a[N-2] of the group, N being the last symbol
  // before it. theta_(N+1) is held, and the group moves it past its crossings.
  reg  [1:0] group_crossings;
  reg  [5:0] theta;
  integer    lane_index;
  wire [5:0] theta_now;
  wire [5:0] theta_step;

  always @(*) begin
    group_crossings = 2'd0;
    for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1)
      group_crossings = group_crossings + {1'b0, boundary_early[lane_index]};
  end

  assign theta_now = first ? 6'd0 : theta;
  assign theta_step = (group_crossings != 2'd0 ? weight(symbols[11:9]) : 6'd0)
                    + (group_crossings == 2'd2 ? weight(symbols[8:6]) : 6'd0);

  always @(posedge clk) begin
    if (srst)
      theta <= 6'd0;
    else
      theta <= theta_now + theta_step;
  end

  // boundary phases R_(N+1) and R_(N+2)
  // B'_j beyond the pulse length is m x 2^26, which joins theta in the top six
  // bits. The three rows are reduced to carry-save form a cycle ahead of the
  // final add, and inverted rows take their +1 in the correction.
  wire [11:0] lead_weight;
  reg  [63:0] boundary_phase;

  assign lead_weight[5:0] = theta_now;
  assign lead_weight[11:6] = theta_now + weight(symbols[11:9]);

  generate
    for (term = 0; term < 2; term = term + 1) begin : g_boundary
      wire [3*6-1:0]  excess_weight;
      wire [3*32-1:0] row;
      wire [2:0]      negated;
      wire [5:0]      top_weight;
      reg  [5:0]      top_phase;
      reg  [31:0]     row_sum;
      reg  [31:1]     row_carry;
      reg  [1:0]      correction;
      genvar tap;

      for (tap = 1; tap <= 3; tap = tap + 1) begin : g_tap
        wire [2:0]  symbol;
        wire        shaped;
        wire [31:0] magnitude;

        assign symbol = symbols[(tap-term)*3 +: 3];
        assign shaped = tap <= pulse_len;
        assign excess_weight[(tap-1)*6 +: 6] = shaped ? 6'd0 : weight(symbol);
        assign magnitude = (symbol[1] ~^ symbol[0]) ? bound_triple[(tap-1)*32 +: 32] : bound[(tap-1)*32 +: 32];
        assign negated[tap-1] = shaped & symbol[2] & ~symbol[1];
        assign row[(tap-1)*32 +: 32] = (shaped & symbol[2]) ? (symbol[1] ? magnitude : ~magnitude) : 32'd0;
      end

      assign top_weight = lead_weight[term*6 +: 6] + excess_weight[0 +: 6] + excess_weight[6 +: 6] + excess_weight[12 +: 6];

      // carry-save rows
      always @(posedge clk) begin
        if (srst) begin
          top_phase <= 6'd0;
          row_sum <= 32'd0;
          row_carry <= 31'd0;
          correction <= 2'd0;
        end else begin
          top_phase <= top_weight * index;
          row_sum <= row[0 +: 32] ^ row[32 +: 32] ^ row[64 +: 32];
          row_carry <= (row[0 +: 31] & row[32 +: 31]) | (row[0 +: 31] & row[64 +: 31]) | (row[32 +: 31] & row[64 +: 31]);
          correction <= {1'b0, negated[0]} + {1'b0, negated[1]} + {1'b0, negated[2]};
        end
      end

      // final add
      always @(posedge clk) begin
        if (srst)
          boundary_phase[term*32 +: 32] <= 32'd0;
        else
          boundary_phase[term*32 +: 32] <= row_sum + {row_carry, 1'b0} + {top_phase, 26'd0} + {30'd0, correction};
      end
    end
  endgenerate

  // partial sums from the last boundary at or before each lane
  reg [LANES*32-1:0] partial_sum;
  reg [LANES*3-1:0]  base_select;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_partial
      reg [31:0] lane_partial;
      reg        keep;
      integer    operand;

      always @(*) begin
        lane_partial = 32'd0;
        keep = 1'b1;
        for (operand = lane; operand >= 0; operand = operand - 1) begin
          lane_partial = lane_partial + (frequency[operand*32 +: 32] & {32{keep}});
          keep = keep & ~boundary[operand];
        end
      end

      always @(posedge clk) begin
        if (srst) begin
          partial_sum[lane*32 +: 32] <= 32'd0;
          base_select[lane*3 +: 3] <= 3'd0;
        end else begin
          partial_sum[lane*32 +: 32] <= lane_partial;
          base_select[lane*3 +: 3] <= {crossings[lane*2 +: 2] == 2'd2, crossings[lane*2 +: 2] == 2'd1,
                                       crossings[lane*2 +: 2] == 2'd0};
        end
      end
    end
  endgenerate

  // phase loop
  // Only the one-hot base select and one add close the loop through the last lane.
  wire [31:0] running;

  assign running = lane_phase[(LANES-1)*32 +: 32];

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_phase
      wire [31:0] base;

      assign base = ({32{base_select[lane*3]}} & running)
                  | ({32{base_select[lane*3+1]}} & boundary_phase[31:0])
                  | ({32{base_select[lane*3+2]}} & boundary_phase[63:32]);

      always @(posedge clk) begin
        if (srst)
          lane_phase[lane*32 +: 32] <= 32'd0;
        else
          lane_phase[lane*32 +: 32] <= base + partial_sum[lane*32 +: 32];
      end
    end
  endgenerate

endmodule
