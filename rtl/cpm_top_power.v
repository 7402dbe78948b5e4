module cpm_top_power (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_phase,
  input  wire        scan_mode,
  input  wire        rail_mod_pgood,
  output wire        rail_mod_en,
  input  wire        power_command,
  input  wire        power_request,
  input  wire        chan_reset_command,
  input  wire [15:0] power_timeout,
  output reg  [2:0]  state,
  output wire        pgood_sync,
  output reg         clamps_open,
  output reg         inputs_released,
  output reg         chan_clock_enable,
  output reg         srst,
  output reg         power_on,
  output wire        stop_channels,
  output wire        output_kill,
  output reg         timeout_event,
  output reg         lost_event
);

  localparam [2:0] OFF      = 3'd0;
  localparam [2:0] WAIT_LOW = 3'd1;
  localparam [2:0] RAMP     = 3'd2;
  localparam [2:0] RESET    = 3'd3;
  localparam [2:0] ON       = 3'd4;

  reg        rail_enable;
  reg        seen_low;
  reg [23:0] timer;
  reg [5:0]  reset_count;
  reg [2:0]  state_next;

  cpm_sync u_pgood_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rail_mod_pgood),
    .q     (pgood_sync)
  );

  // host commands from clk_cfg
  wire on_go = power_command & cfg_phase & power_request;
  wire off_go = power_command & cfg_phase & ~power_request;
  wire reset_go = chan_reset_command & cfg_phase;

  // conditions
  wire partition_live = (state == RESET) | (state == ON);
  wire pgood_drop = partition_live & ~pgood_sync;
  wire timer_expired = timer == 24'd0;
  wire low_seen_now = ~rail_enable & (seen_low | ~pgood_sync);
  wire srst_last_edge = srst & chan_clock_enable & (reset_count == 6'd31);
  wire reset_finished = ~srst & (reset_count == 6'd33);

  wire wait_timeout = (state == WAIT_LOW) & ~off_go & ~low_seen_now & timer_expired;
  wire ramp_timeout = (state == RAMP) & ~off_go & ~pgood_sync & timer_expired;

  always @(*) begin
    state_next = state;
    case (state)
      OFF: begin
        if (on_go) begin
          state_next = WAIT_LOW;
        end
      end
      WAIT_LOW: begin
        if (off_go || wait_timeout) begin
          state_next = OFF;
        end else if (low_seen_now) begin
          state_next = RAMP;
        end
      end
      RAMP: begin
        if (off_go || ramp_timeout) begin
          state_next = OFF;
        end else if (pgood_sync) begin
          state_next = RESET;
        end
      end
      RESET: begin
        if (off_go || pgood_drop) begin
          state_next = OFF;
        end else if (reset_finished) begin
          state_next = ON;
        end
      end
      ON: begin
        if (off_go || pgood_drop) begin
          state_next = OFF;
        end else if (reset_go) begin
          state_next = RESET;
        end
      end
      default: begin
        state_next = OFF;
      end
    endcase
  end

  wire live_next = (state_next == RESET) | (state_next == ON);
  wire entering_reset = (state_next == RESET) & (state != RESET);

  // going down, each control waits one cycle for the one before it (clamps,
  // partition clocks, input gating, rail); going up, the clocks start one cycle
  // after the inputs are released
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OFF;
      rail_enable <= 1'b0;
      clamps_open <= 1'b0;
      inputs_released <= 1'b0;
      chan_clock_enable <= 1'b0;
      srst <= 1'b1;
      power_on <= 1'b0;
      seen_low <= 1'b0;
      timer <= 24'd0;
      reset_count <= 6'd0;
      timeout_event <= 1'b0;
      lost_event <= 1'b0;
    end else begin
      state <= state_next;
      power_on <= state_next == ON;
      clamps_open <= state_next == ON;
      chan_clock_enable <= (live_next & inputs_released) | (chan_clock_enable & clamps_open);
      inputs_released <= live_next | chan_clock_enable;
      rail_enable <= live_next | (state_next == RAMP) | inputs_released;
      seen_low <= low_seen_now;

      if (!live_next || entering_reset) begin
        srst <= 1'b1;
      end else if (state == RESET && srst_last_edge) begin
        srst <= 1'b0;
      end

      if (entering_reset) begin
        reset_count <= 6'd0;
      end else if (state == RESET && (!srst || chan_clock_enable)) begin
        reset_count <= reset_count + 6'd1;
      end

      if (state_next != state) begin
        timer <= {power_timeout, 8'hFF};
      end else if (!timer_expired) begin
        timer <= timer - 24'd1;
      end

      timeout_event <= wait_timeout | ramp_timeout | (timeout_event & ~cfg_phase);
      lost_event <= pgood_drop | (lost_event & ~cfg_phase);
    end
  end

  assign rail_mod_en = rail_enable | scan_mode;
  assign stop_channels = state_next != ON;
  assign output_kill = pgood_drop;

endmodule
