module cpm_top_clock (
  input  wire       clk,
  input  wire       rst_n,
  input  wire       scan_mode,
  input  wire       chan_clock_enable,
  output wire       clk_cfg,
  output wire       clk_cfg_phase,
  output wire       rst_clk_n,
  output wire       rst_cfg_n,
  output wire [3:0] chan_clk
);

  reg phase;

  // resets
  cpm_reset_sync u_clk_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_clk_n)
  );

  cpm_reset_sync u_cfg_reset (
    .clk        (clk_cfg),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_cfg_n)
  );

  // clk_cfg
  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  // the gate stays open while the clk reset is asserted, so that the clk_cfg
  // reset synchronizer is clocked and both domains leave reset on the same clk
  // edge; only the synchronizer flops can change on the closely spaced edges
  assign clk_cfg_phase = phase | ~rst_clk_n;

  cpm_clock_gate u_cfg_gate (
    .clk         (clk),
    .enable      (clk_cfg_phase),
    .test_enable (scan_mode),
    .gated_clk   (clk_cfg)
  );

  // partition clocks
  cpm_clock_gate u_chan_gate0 (
    .clk         (clk),
    .enable      (chan_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (chan_clk[0])
  );

  cpm_clock_gate u_chan_gate1 (
    .clk         (clk),
    .enable      (chan_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (chan_clk[1])
  );

  cpm_clock_gate u_chan_gate2 (
    .clk         (clk),
    .enable      (chan_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (chan_clk[2])
  );

  cpm_clock_gate u_chan_gate3 (
    .clk         (clk),
    .enable      (chan_clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (chan_clk[3])
  );

endmodule
