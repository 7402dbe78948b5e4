module cpm_chan_window #(
  parameter LANES = 4
) (
  input  wire                clk,
  input  wire                srst,
  input  wire                first,
  input  wire [1:0]          count,
  input  wire [7:0]          symbols,
  input  wire [LANES-1:0]    boundary_in,
  output reg  [LANES*12-1:0] lane_symbols,
  output reg  [LANES-1:0]    lane_marker,
  output reg  [LANES-1:0]    boundary,
  output reg  [11:0]         phase_symbols
);

  // Symbols are kept as {valid, code}, the newest in the low bits. The group
  // vector holds the two new symbols below the four of the history, so lane k
  // takes its window at an offset set by the boundaries up to lane k.

  genvar lane;

  // history update
  reg  [11:0] history;
  wire [11:0] history_now;
  reg  [17:0] group;
  reg  [1:0]  group_marker;

  assign history_now = first ? 12'd0 : history;

  always @(posedge clk) begin
    if (srst) begin
      history <= 12'd0;
      group <= 18'd0;
      group_marker <= 2'b00;
    end else begin
      case (count)
        2'd0: history <= history_now;
        2'd1: history <= {history_now[8:0], symbols[2:0]};
        default: history <= {history_now[5:0], symbols[2:0], symbols[6:4]};
      endcase
      group <= {history_now, symbols[2:0], symbols[6:4]};
      group_marker <= {symbols[7], symbols[3]};
    end
  end

  // align with the boundaries
  reg [17:0]      group_aligned;
  reg [1:0]       marker_aligned;
  reg [LANES-1:0] boundary_aligned;

  always @(posedge clk) begin
    if (srst) begin
      group_aligned <= 18'd0;
      marker_aligned <= 2'b00;
      boundary_aligned <= {LANES{1'b0}};
    end else begin
      group_aligned <= group;
      marker_aligned <= group_marker;
      boundary_aligned <= boundary_in;
    end
  end

  // lane windows
  wire [LANES*2-1:0] crossings;

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      if (lane == 0) begin : g_first
        assign crossings[1:0] = {1'b0, boundary_aligned[0]};
      end else begin : g_next
        assign crossings[lane*2 +: 2] = crossings[(lane-1)*2 +: 2] + {1'b0, boundary_aligned[lane]};
      end

      always @(posedge clk) begin
        if (srst) begin
          lane_symbols[lane*12 +: 12] <= 12'd0;
          lane_marker[lane] <= 1'b0;
        end else begin
          case (crossings[lane*2 +: 2])
            2'd0: lane_symbols[lane*12 +: 12] <= group_aligned[17:6];
            2'd1: lane_symbols[lane*12 +: 12] <= group_aligned[14:3];
            default: lane_symbols[lane*12 +: 12] <= group_aligned[11:0];
          endcase
          lane_marker[lane] <= boundary_aligned[lane] & (crossings[lane*2+1] ? marker_aligned[1] : marker_aligned[0]);
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (srst) begin
      boundary <= {LANES{1'b0}};
      phase_symbols <= 12'd0;
    end else begin
      boundary <= boundary_aligned;
      phase_symbols <= group_aligned[14:3];
    end
  end

endmodule
