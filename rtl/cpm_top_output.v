module cpm_top_output #(
  parameter LANES = 4
) (
  input  wire                 clk,
  input  wire                 rst_n,
  input  wire                 clamps_open,
  input  wire                 scan_mode,
  input  wire                 output_kill,
  input  wire [1:0]           chan_sym_req,
  input  wire                 chan_bist_done,
  input  wire                 chan_bist_fail,
  input  wire [LANES*14-1:0]  chan_smp_i,
  input  wire [LANES*14-1:0]  chan_smp_q,
  input  wire                 chan_smp_valid,
  input  wire [LANES-1:0]     chan_smp_marker,
  input  wire [3:0]           chan_scan_out,
  output wire [1:0]           sym_req,
  output wire [3:0]           scan_out,
  output reg                  bist_done,
  output reg                  bist_fail,
  output reg  [LANES*14-1:0]  dac_i,
  output reg  [LANES*14-1:0]  dac_q,
  output reg                  dac_valid,
  output reg  [LANES-1:0]     dac_marker
);

  localparam WIDTH = 2 + 1 + 1 + 2 * LANES * 14 + 1 + LANES;

  wire                bist_done_clamped;
  wire                bist_fail_clamped;
  wire [LANES*14-1:0] smp_i;
  wire [LANES*14-1:0] smp_q;
  wire                smp_valid;
  wire [LANES-1:0]    smp_marker;

  // isolation clamps
  cpm_clamp #(
    .WIDTH (WIDTH)
  ) u_clamp (
    .d    ({chan_sym_req, chan_bist_done, chan_bist_fail,
            chan_smp_i, chan_smp_q, chan_smp_valid, chan_smp_marker}),
    .pass (clamps_open | scan_mode),
    .q    ({sym_req, bist_done_clamped, bist_fail_clamped,
            smp_i, smp_q, smp_valid, smp_marker})
  );

  // The chain outputs pass only in scan mode, so that in functional mode the scan_out
  // ports hold still and carry no path from the partition.
  cpm_clamp #(
    .WIDTH (4)
  ) u_scan_clamp (
    .d    (chan_scan_out),
    .pass (scan_mode),
    .q    (scan_out)
  );

  // output port registers, cleared in the cycle a power-good loss is seen
  wire valid_next = smp_valid & ~output_kill;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      dac_i <= {LANES*14{1'b0}};
      dac_q <= {LANES*14{1'b0}};
      dac_valid <= 1'b0;
      dac_marker <= {LANES{1'b0}};
    end else begin
      bist_done <= bist_done_clamped;
      bist_fail <= bist_fail_clamped;
      dac_valid <= valid_next;
      dac_i <= smp_i & {LANES*14{valid_next}};
      dac_q <= smp_q & {LANES*14{valid_next}};
      dac_marker <= smp_marker & {LANES{valid_next}};
    end
  end

endmodule
