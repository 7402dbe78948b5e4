module cpm_chan_timing #(
  parameter LANES = 4
) (
  input  wire                   clk,
  input  wire                   srst,
  input  wire [LANES*34-1:0]    step_multiple,
  input  wire                   request_first,
  output wire [1:0]             request_count,
  input  wire                   position_first,
  output reg  [LANES*8-1:0]     table_addr,
  output reg  [LANES-1:0]       boundary
);

  // Both accumulators follow the same sequence, the position one six cycles later.
  // A burst starts at -step, so the first group takes its positions straight from
  // the step multiples and counts one extra boundary for sample 0. Multiple k of
  // the step is at bits (k-1)*34.

  genvar lane;

  // request accumulator
  reg  [31:0] request_acc;
  wire [33:0] request_sum;
  wire [32:0] request_start;

  assign request_sum = {2'b00, request_acc} + step_multiple[(LANES-1)*34 +: 34];
  assign request_start = step_multiple[(LANES-2)*34 +: 33];
  assign request_count = request_first ? {request_start[32], ~request_start[32]} : request_sum[33:32];

  always @(posedge clk) begin
    if (srst)
      request_acc <= 32'd0;
    else if (request_first)
      request_acc <= request_start[31:0];
    else
      request_acc <= request_sum[31:0];
  end

  // lane positions
  reg  [31:0]         position_acc;
  // below bit 24 only the last lane's sum is read, the others carry into the address
  /* verilator lint_off UNUSEDSIGNAL */
  wire [LANES*34-1:0] lane_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [7:0] address;
      wire       crossing;

      assign lane_sum[lane*34 +: 34] = {2'b00, position_acc} + step_multiple[lane*34 +: 34];

      if (lane == 0) begin : g_first
        assign address = position_first ? 8'd0 : lane_sum[31:24];
        assign crossing = position_first | lane_sum[32];
      end else if (lane == 1) begin : g_second
        assign address = position_first ? step_multiple[24 +: 8] : lane_sum[lane*34+24 +: 8];
        assign crossing = position_first ? step_multiple[32 +: 2] != 2'd0
                                         : lane_sum[lane*34+32 +: 2] != lane_sum[(lane-1)*34+32 +: 2];
      end else begin : g_next
        assign address = position_first ? step_multiple[(lane-1)*34+24 +: 8] : lane_sum[lane*34+24 +: 8];
        assign crossing = position_first ? step_multiple[(lane-1)*34+32 +: 2] != step_multiple[(lane-2)*34+32 +: 2]
                                         : lane_sum[lane*34+32 +: 2] != lane_sum[(lane-1)*34+32 +: 2];
      end

      always @(posedge clk) begin
        if (srst) begin
          table_addr[lane*8 +: 8] <= 8'd0;
          boundary[lane] <= 1'b0;
        end else begin
          table_addr[lane*8 +: 8] <= address;
          boundary[lane] <= crossing;
        end
      end
    end
  endgenerate

  always @(posedge clk) begin
    if (srst)
      position_acc <= 32'd0;
    else if (position_first)
      position_acc <= step_multiple[(LANES-2)*34 +: 32];
    else
      position_acc <= lane_sum[(LANES-1)*34 +: 32];
  end

endmodule
