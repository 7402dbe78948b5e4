module cpm_top_global #(
  parameter LANES = 4
) (
  input  wire        clk,
  input  wire        clk_cfg,
  input  wire        rst_clk_n,
  input  wire        rst_cfg_n,
  input  wire        cfg_phase,
  input  wire        bus_request,
  input  wire        bus_write,
  input  wire [15:2] bus_address,
  input  wire [15:0] bus_wdata,
  input  wire [3:0]  bus_wstrb,
  input  wire        return_ack_in,
  input  wire [1:0]  return_resp_in,
  input  wire [31:0] return_rdata_in,
  output wire        return_ack_out,
  output wire [1:0]  return_resp_out,
  output wire [31:0] return_rdata_out,
  output reg         irq,
  output reg         power_command,
  output reg         power_request,
  output reg         chan_reset_command,
  output reg  [15:0] power_timeout,
  input  wire [2:0]  power_state,
  input  wire        pgood_sync,
  input  wire        rail_enable,
  input  wire        clamps_open,
  input  wire        power_on,
  input  wire        timeout_event,
  input  wire        lost_event,
  input  wire [3:0]  chan_busy,
  input  wire [3:0]  chan_done_event,
  input  wire        trig_in,
  output wire        trigger,
  output reg         bist_start,
  output reg         bist_running,
  input  wire        mbist_running,
  input  wire        mbist_done,
  input  wire [3:0]  mbist_fail,
  input  wire [3:0]  lane_bist_done,
  input  wire [3:0]  lane_bist_fail
);

  localparam [31:0] ID_VALUE = 32'h4350_4D00 + LANES;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;
  localparam [1:0] DECERR = 2'b11;

  localparam [2:0] REG_ID          = 3'd0;
  localparam [2:0] REG_PWR_CTRL    = 3'd1;
  localparam [2:0] REG_PWR_STATUS  = 3'd2;
  localparam [2:0] REG_PWR_TIMEOUT = 3'd3;
  localparam [2:0] REG_IRQ_STATUS  = 3'd4;
  localparam [2:0] REG_IRQ_ENABLE  = 3'd5;
  localparam [2:0] REG_BIST_CTRL   = 3'd6;

  integer lane;

  // trigger
  reg trig_sample;
  reg trig_previous;

  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      trig_sample <= 1'b0;
      trig_previous <= 1'b0;
    end else begin
      trig_sample <= trig_in;
      trig_previous <= trig_sample;
    end
  end

  assign trigger = trig_sample & ~trig_previous;

  // memory bist on clk
  reg        bist_command;
  reg [4:0]  bist_low_seen;
  reg [4:0]  bist_finished;
  reg [3:0]  lane_failed;
  reg [3:0]  playback_failed;
  reg        bist_complete;
  reg        bist_event;

  wire       bist_go = bist_command & cfg_phase;
  wire       bist_end = bist_running & (&bist_finished);

  // a done flag still high from the previous run counts only after it has been
  // seen low; a partition that leaves ON during the run cannot finish, so it is
  // finished at once and reported as failed
  always @(posedge clk or negedge rst_clk_n) begin
    if (!rst_clk_n) begin
      bist_start <= 1'b0;
      bist_running <= 1'b0;
      bist_low_seen <= 5'd0;
      bist_finished <= 5'd0;
      lane_failed <= 4'd0;
      playback_failed <= 4'd0;
      bist_complete <= 1'b0;
      bist_event <= 1'b0;
    end else begin
      bist_start <= bist_go;
      bist_event <= bist_end | (bist_event & ~cfg_phase);

      if (bist_go) begin
        bist_running <= 1'b1;
        bist_complete <= 1'b0;
        bist_low_seen <= 5'd0;
        bist_finished <= 5'd0;
        lane_failed <= 4'd0;
        playback_failed <= 4'd0;
      end else if (bist_end) begin
        bist_running <= 1'b0;
        bist_complete <= 1'b1;
      end else if (bist_running) begin
        for (lane = 0; lane < 4; lane = lane + 1) begin
          if (!bist_finished[lane]) begin
            if (!power_on) begin
              bist_finished[lane] <= 1'b1;
              lane_failed[lane] <= 1'b1;
            end else begin
              if (!lane_bist_done[lane]) begin
                bist_low_seen[lane] <= 1'b1;
              end
              if (bist_low_seen[lane] && lane_bist_done[lane]) begin
                bist_finished[lane] <= 1'b1;
                lane_failed[lane] <= lane_bist_fail[lane];
              end
            end
          end
        end

        if (!bist_finished[4]) begin
          if (!mbist_done || mbist_running) begin
            bist_low_seen[4] <= 1'b1;
          end
          if (bist_low_seen[4] && mbist_done) begin
            bist_finished[4] <= 1'b1;
            playback_failed <= mbist_fail;
          end
        end
      end
    end
  end

  // register access on clk_cfg
  wire       selected = bus_request & (bus_address[15:12] == 4'd0);
  wire       mapped = bus_address[11:5] == 7'd0;
  wire [2:0] register = bus_address[4:2];
  wire       strobe_full = &bus_wstrb;
  wire       any_busy = |chan_busy;

  reg        ack;
  reg [1:0]  resp;
  reg [31:0] rdata;
  reg [7:0]  irq_status;
  reg [7:0]  irq_enable;

  reg [7:0]  irq_status_next;
  reg [7:0]  irq_enable_next;

  always @(*) begin
    irq_status_next = irq_status;
    irq_enable_next = irq_enable;
    if (selected && mapped && bus_write && strobe_full) begin
      if (register == REG_IRQ_STATUS) begin
        irq_status_next = irq_status & ~bus_wdata[7:0];
      end
      if (register == REG_IRQ_ENABLE) begin
        irq_enable_next = bus_wdata[7:0] & 8'hF7;
      end
    end
    irq_status_next = irq_status_next | {chan_done_event, 1'b0, bist_event, lost_event, timeout_event};
  end

  always @(posedge clk_cfg or negedge rst_cfg_n) begin
    if (!rst_cfg_n) begin
      ack <= 1'b0;
      resp <= OKAY;
      rdata <= 32'd0;
      irq <= 1'b0;
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      power_command <= 1'b0;
      power_request <= 1'b0;
      chan_reset_command <= 1'b0;
      power_timeout <= 16'h0FFF;
      bist_command <= 1'b0;
    end else begin
      ack <= selected;
      resp <= OKAY;
      rdata <= 32'd0;
      power_command <= 1'b0;
      chan_reset_command <= 1'b0;
      bist_command <= 1'b0;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      irq <= |(irq_status_next & irq_enable_next);

      if (selected) begin
        if (!mapped) begin
          resp <= DECERR;
        end else if (bus_write) begin
          if (!strobe_full) begin
            resp <= SLVERR;
          end else begin
            case (register)
              REG_PWR_CTRL: begin
                if (bus_wdata[1] && !power_on) begin
                  resp <= SLVERR;
                end else begin
                  power_request <= bus_wdata[0];
                  power_command <= 1'b1;
                  chan_reset_command <= bus_wdata[1];
                end
              end
              REG_PWR_TIMEOUT: begin
                power_timeout <= bus_wdata[15:0];
              end
              REG_IRQ_STATUS, REG_IRQ_ENABLE: begin
              end
              REG_BIST_CTRL: begin
                if (bus_wdata[0]) begin
                  if (bist_running || any_busy || !power_on) begin
                    resp <= SLVERR;
                  end else begin
                    bist_command <= 1'b1;
                  end
                end
              end
              default: begin
                resp <= SLVERR;
              end
            endcase
          end
        end else begin
          case (register)
            REG_ID:          rdata <= ID_VALUE;
            REG_PWR_CTRL:    rdata <= {31'd0, power_request};
            REG_PWR_STATUS:  rdata <= {25'd0, ~clamps_open, rail_enable, pgood_sync, 1'b0, power_state};
            REG_PWR_TIMEOUT: rdata <= {16'd0, power_timeout};
            REG_IRQ_STATUS:  rdata <= {24'd0, irq_status};
            REG_IRQ_ENABLE:  rdata <= {24'd0, irq_enable};
            REG_BIST_CTRL:   rdata <= 32'd0;
            default:         rdata <= {16'd0, playback_failed, lane_failed, 6'd0, bist_complete, bist_running};
          endcase
        end
      end
    end
  end

  assign return_ack_out = ack | return_ack_in;
  assign return_resp_out = resp | return_resp_in;
  assign return_rdata_out = rdata | return_rdata_in;

endmodule
