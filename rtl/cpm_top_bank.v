module cpm_top_bank #(
  parameter [3:0] CHANNEL = 4'd0
) (
  input  wire        clk_cfg,
  input  wire        rst_n,
  input  wire        bus_request,
  input  wire        bus_write,
  input  wire [15:2] bus_address,
  input  wire [31:0] bus_wdata,
  input  wire [3:0]  bus_wstrb,
  input  wire        return_ack_in,
  input  wire [1:0]  return_resp_in,
  input  wire [31:0] return_rdata_in,
  output wire        return_ack_out,
  output wire [1:0]  return_resp_out,
  output wire [31:0] return_rdata_out,
  output reg  [31:0] set_step,
  output reg  [5:0]  set_index,
  output reg  [3:0]  set_inc_shift,
  output reg  [2:0]  set_gain,
  output reg  [1:0]  set_pulse_len,
  output reg  [31:0] set_bound1,
  output reg  [31:0] set_bound2,
  output reg  [31:0] set_bound3,
  output reg         mode_trigger,
  output reg  [11:0] seq_start,
  output reg  [11:0] seq_length,
  output reg  [15:0] seq_loops,
  output reg  [12:0] marker0,
  output reg  [12:0] marker1,
  output reg         arm_command,
  output reg         stop_command,
  output reg         host_command,
  output reg         host_write,
  output reg         table_command,
  input  wire        power_on,
  input  wire        bist_running,
  input  wire        seq_armed,
  input  wire        seq_running,
  input  wire        seq_busy,
  input  wire        seq_done,
  input  wire        arm_done,
  input  wire        host_done,
  input  wire        table_done,
  input  wire [31:0] playback_rdata
);

  localparam [3:0] WINDOW = CHANNEL + 4'd1;

  localparam [1:0] OKAY   = 2'b00;
  localparam [1:0] SLVERR = 2'b10;
  localparam [1:0] DECERR = 2'b11;

  localparam [4:0] REG_CTRL       = 5'd0;
  localparam [4:0] REG_STATUS     = 5'd1;
  localparam [4:0] REG_MODE       = 5'd2;
  localparam [4:0] REG_STEP       = 5'd4;
  localparam [4:0] REG_INDEX      = 5'd5;
  localparam [4:0] REG_INC_SHIFT  = 5'd6;
  localparam [4:0] REG_GAIN       = 5'd7;
  localparam [4:0] REG_PULSE_LEN  = 5'd8;
  localparam [4:0] REG_BOUND1     = 5'd9;
  localparam [4:0] REG_BOUND2     = 5'd10;
  localparam [4:0] REG_BOUND3     = 5'd11;
  localparam [4:0] REG_SEQ_START  = 5'd12;
  localparam [4:0] REG_SEQ_LENGTH = 5'd13;
  localparam [4:0] REG_SEQ_LOOPS  = 5'd14;
  localparam [4:0] REG_MARKER0    = 5'd15;
  localparam [4:0] REG_MARKER1    = 5'd16;

  reg        ack;
  reg [1:0]  resp;
  reg [31:0] rdata;
  reg        waiting;
  reg        waiting_read;

  // decode
  wire       selected = bus_request & (bus_address[15:12] == WINDOW);
  wire [9:0] offset = bus_address[11:2];
  wire [4:0] register = offset[4:0];
  wire       is_pulse = offset[9];
  wire       is_playback = offset[9:8] == 2'b01;
  wire       is_register = (offset[9:5] == 5'd0) & (register <= REG_MARKER1) & (register != 5'd3);
  wire       mapped = is_pulse | is_playback | is_register;
  wire       strobe_full = &bus_wstrb;

  // checks
  wire channel_busy = seq_busy | bist_running;
  wire step_ok = (set_step[31:16] != 16'd0) & (~set_step[31] | (set_step[30:0] == 31'd0));
  wire answer_ready = arm_done | host_done | table_done;

  reg [31:0] register_value;

  always @(*) begin
    case (register)
      REG_STATUS:     register_value = {28'd0, seq_done, channel_busy, seq_running, seq_armed};
      REG_MODE:       register_value = {31'd0, mode_trigger};
      REG_STEP:       register_value = set_step;
      REG_INDEX:      register_value = {26'd0, set_index};
      REG_INC_SHIFT:  register_value = {28'd0, set_inc_shift};
      REG_GAIN:       register_value = {29'd0, set_gain};
      REG_PULSE_LEN:  register_value = {30'd0, set_pulse_len};
      REG_BOUND1:     register_value = set_bound1;
      REG_BOUND2:     register_value = set_bound2;
      REG_BOUND3:     register_value = set_bound3;
      REG_SEQ_START:  register_value = {20'd0, seq_start};
      REG_SEQ_LENGTH: register_value = {20'd0, seq_length};
      REG_SEQ_LOOPS:  register_value = {16'd0, seq_loops};
      REG_MARKER0:    register_value = {marker0[12], 19'd0, marker0[11:0]};
      REG_MARKER1:    register_value = {marker1[12], 19'd0, marker1[11:0]};
      default:        register_value = 32'd0;
    endcase
  end

  always @(posedge clk_cfg or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
      resp <= OKAY;
      rdata <= 32'd0;
      waiting <= 1'b0;
      waiting_read <= 1'b0;
      arm_command <= 1'b0;
      stop_command <= 1'b0;
      host_command <= 1'b0;
      host_write <= 1'b0;
      table_command <= 1'b0;
      set_step <= 32'd0;
      set_index <= 6'd0;
      set_inc_shift <= 4'd0;
      set_gain <= 3'd0;
      set_pulse_len <= 2'd0;
      set_bound1 <= 32'd0;
      set_bound2 <= 32'd0;
      set_bound3 <= 32'd0;
      mode_trigger <= 1'b0;
      seq_start <= 12'd0;
      seq_length <= 12'd0;
      seq_loops <= 16'd0;
      marker0 <= 13'd0;
      marker1 <= 13'd0;
    end else begin
      ack <= 1'b0;
      resp <= OKAY;
      rdata <= 32'd0;
      arm_command <= 1'b0;
      stop_command <= 1'b0;
      host_command <= 1'b0;
      table_command <= 1'b0;

      // answers that wait for the clk side
      if (waiting && answer_ready) begin
        waiting <= 1'b0;
        ack <= 1'b1;
        if (waiting_read) begin
          rdata <= playback_rdata;
        end
      end

      if (selected) begin
        if (!mapped) begin
          ack <= 1'b1;
          resp <= DECERR;
        end else if (bus_write) begin
          if (!strobe_full) begin
            ack <= 1'b1;
            resp <= SLVERR;
          end else if (is_pulse) begin
            if (!power_on || channel_busy) begin
              ack <= 1'b1;
              resp <= SLVERR;
            end else begin
              table_command <= 1'b1;
              waiting <= 1'b1;
              waiting_read <= 1'b0;
            end
          end else if (is_playback) begin
            if (channel_busy) begin
              ack <= 1'b1;
              resp <= SLVERR;
            end else begin
              host_command <= 1'b1;
              host_write <= 1'b1;
              waiting <= 1'b1;
              waiting_read <= 1'b0;
            end
          end else if (register == REG_CTRL) begin
            if (bus_wdata[1]) begin
              stop_command <= 1'b1;
              ack <= 1'b1;
            end else if (bus_wdata[0]) begin
              if (channel_busy || !power_on || !step_ok) begin
                ack <= 1'b1;
                resp <= SLVERR;
              end else begin
                arm_command <= 1'b1;
                waiting <= 1'b1;
                waiting_read <= 1'b0;
              end
            end else begin
              ack <= 1'b1;
            end
          end else if (register == REG_STATUS || channel_busy) begin
            ack <= 1'b1;
            resp <= SLVERR;
          end else begin
            ack <= 1'b1;
            case (register)
              REG_MODE:       mode_trigger <= bus_wdata[0];
              REG_STEP:       set_step <= bus_wdata;
              REG_INDEX:      set_index <= bus_wdata[5:0];
              REG_INC_SHIFT:  set_inc_shift <= bus_wdata[3:0];
              REG_GAIN:       set_gain <= bus_wdata[2:0];
              REG_PULSE_LEN:  set_pulse_len <= bus_wdata[1:0];
              REG_BOUND1:     set_bound1 <= bus_wdata;
              REG_BOUND2:     set_bound2 <= bus_wdata;
              REG_BOUND3:     set_bound3 <= bus_wdata;
              REG_SEQ_START:  seq_start <= bus_wdata[11:0];
              REG_SEQ_LENGTH: seq_length <= bus_wdata[11:0];
              REG_SEQ_LOOPS:  seq_loops <= bus_wdata[15:0];
              REG_MARKER0:    marker0 <= {bus_wdata[31], bus_wdata[11:0]};
              REG_MARKER1:    marker1 <= {bus_wdata[31], bus_wdata[11:0]};
              default:        ;
            endcase
          end
        end else begin
          if (is_pulse) begin
            ack <= 1'b1;
            resp <= power_on ? OKAY : SLVERR;
          end else if (is_playback) begin
            host_command <= 1'b1;
            host_write <= 1'b0;
            waiting <= 1'b1;
            waiting_read <= 1'b1;
          end else begin
            ack <= 1'b1;
            rdata <= register_value;
          end
        end
      end
    end
  end

  assign return_ack_out = ack | return_ack_in;
  assign return_resp_out = resp | return_resp_in;
  assign return_rdata_out = rdata | return_rdata_in;

endmodule
