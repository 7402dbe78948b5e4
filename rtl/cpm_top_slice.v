module cpm_top_slice #(
  parameter [3:0] CHANNEL = 4'd0,
  parameter       LANES   = 4
) (
  input  wire                 clk,
  input  wire                 clk_cfg,
  input  wire                 rst_clk_n,
  input  wire                 rst_cfg_n,
  input  wire                 cfg_phase,

  // column bus
  input  wire                 bus_request,
  input  wire                 bus_write,
  input  wire [15:2]          bus_address,
  input  wire [31:0]          bus_wdata,
  input  wire [3:0]           bus_wstrb,
  input  wire                 return_ack_in,
  input  wire [1:0]           return_resp_in,
  input  wire [31:0]          return_rdata_in,
  output wire                 return_ack_out,
  output wire [1:0]           return_resp_out,
  output wire [31:0]          return_rdata_out,

  // power, trigger and status
  input  wire                 power_on,
  input  wire                 inputs_released,
  input  wire                 clamps_open,
  input  wire                 srst,
  input  wire                 stop_channels,
  input  wire                 output_kill,
  input  wire                 trigger,
  output wire                 busy,
  output wire                 done_event,

  // memory bist
  input  wire                 bist_start,
  input  wire                 bist_running,
  input  wire                 mbist_bist_en,
  input  wire                 mbist_enable,
  input  wire                 mbist_write,
  input  wire                 mbist_read,
  input  wire [7:0]           mbist_addr,
  input  wire [31:0]          mbist_wdata,
  input  wire [31:0]          mbist_wmask,
  output wire [31:0]          playback_data,
  output wire                 lane_bist_done,
  output wire                 lane_bist_fail,

  // partition pins
  output wire                 chan_srst,
  output wire [31:0]          chan_set_step,
  output wire [5:0]           chan_set_index,
  output wire [3:0]           chan_set_inc_shift,
  output wire [2:0]           chan_set_gain,
  output wire [1:0]           chan_set_pulse_len,
  output wire [31:0]          chan_set_bound1,
  output wire [31:0]          chan_set_bound2,
  output wire [31:0]          chan_set_bound3,
  output wire                 chan_sym_run,
  input  wire [1:0]           chan_sym_req,
  output wire [7:0]           chan_sym_data,
  output wire                 chan_tbl_we,
  output wire [7:0]           chan_tbl_addr,
  output wire                 chan_tbl_hi,
  output wire [31:0]          chan_tbl_data,
  output wire                 chan_bist_start,
  input  wire                 chan_bist_done,
  input  wire                 chan_bist_fail,
  input  wire [LANES*14-1:0]  chan_smp_i,
  input  wire [LANES*14-1:0]  chan_smp_q,
  input  wire                 chan_smp_valid,
  input  wire [LANES-1:0]     chan_smp_marker,
  output wire                 chan_scan_en,
  output wire                 chan_scan_mode,
  output wire [3:0]           chan_scan_in,
  input  wire [3:0]           chan_scan_out,

  // output port
  output wire [LANES*14-1:0]  dac_i,
  output wire [LANES*14-1:0]  dac_q,
  output wire                 dac_valid,
  output wire [LANES-1:0]     dac_marker,

  // scan
  input  wire                 scan_en,
  input  wire                 scan_mode,
  input  wire [3:0]           scan_in,
  output wire [3:0]           scan_out
);

  // settings and commands
  wire [31:0] set_step;
  wire [5:0]  set_index;
  wire [3:0]  set_inc_shift;
  wire [2:0]  set_gain;
  wire [1:0]  set_pulse_len;
  wire [31:0] set_bound1;
  wire [31:0] set_bound2;
  wire [31:0] set_bound3;
  wire        mode_trigger;
  wire [11:0] seq_start;
  wire [11:0] seq_length;
  wire [15:0] seq_loops;
  wire [12:0] marker0;
  wire [12:0] marker1;
  wire        arm_command;
  wire        stop_command;
  wire        host_command;
  wire        host_write;
  wire        table_command;

  // sequencer and table writes
  wire        sym_run;
  wire [7:0]  sym_data;
  wire [1:0]  sym_req;
  wire        armed;
  wire        done;
  wire        arm_done;
  wire        host_done;
  wire        tbl_we;
  wire [7:0]  tbl_addr;
  wire        tbl_hi;
  wire [31:0] tbl_data;
  wire        table_done;

  cpm_top_bank #(
    .CHANNEL (CHANNEL)
  ) u_bank (
    .clk_cfg          (clk_cfg),
    .rst_n            (rst_cfg_n),
    .bus_request      (bus_request),
    .bus_write        (bus_write),
    .bus_address      (bus_address),
    .bus_wdata        (bus_wdata),
    .bus_wstrb        (bus_wstrb),
    .return_ack_in    (return_ack_in),
    .return_resp_in   (return_resp_in),
    .return_rdata_in  (return_rdata_in),
    .return_ack_out   (return_ack_out),
    .return_resp_out  (return_resp_out),
    .return_rdata_out (return_rdata_out),
    .set_step         (set_step),
    .set_index        (set_index),
    .set_inc_shift    (set_inc_shift),
    .set_gain         (set_gain),
    .set_pulse_len    (set_pulse_len),
    .set_bound1       (set_bound1),
    .set_bound2       (set_bound2),
    .set_bound3       (set_bound3),
    .mode_trigger     (mode_trigger),
    .seq_start        (seq_start),
    .seq_length       (seq_length),
    .seq_loops        (seq_loops),
    .marker0          (marker0),
    .marker1          (marker1),
    .arm_command      (arm_command),
    .stop_command     (stop_command),
    .host_command     (host_command),
    .host_write       (host_write),
    .table_command    (table_command),
    .power_on         (power_on),
    .bist_running     (bist_running),
    .seq_armed        (armed),
    .seq_running      (sym_run),
    .seq_busy         (busy),
    .seq_done         (done),
    .arm_done         (arm_done),
    .host_done        (host_done),
    .table_done       (table_done),
    .playback_rdata   (playback_data)
  );

  cpm_top_sequencer u_seq (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .cfg_phase     (cfg_phase),
    .mode_trigger  (mode_trigger),
    .seq_start     (seq_start),
    .seq_length    (seq_length),
    .seq_loops     (seq_loops),
    .marker0       (marker0),
    .marker1       (marker1),
    .arm_command   (arm_command),
    .stop_command  (stop_command),
    .host_command  (host_command),
    .host_write    (host_write),
    .host_word     (bus_address[9:2]),
    .host_wdata    (bus_wdata),
    .stop_channels (stop_channels),
    .trigger       (trigger),
    .sym_req       (sym_req),
    .sym_run       (sym_run),
    .sym_data      (sym_data),
    .armed         (armed),
    .busy          (busy),
    .done          (done),
    .arm_done      (arm_done),
    .host_done     (host_done),
    .done_event    (done_event),
    .bist_en       (mbist_bist_en),
    .bist_enable   (mbist_enable),
    .bist_write    (mbist_write),
    .bist_read     (mbist_read),
    .bist_addr     (mbist_addr),
    .bist_wdata    (mbist_wdata),
    .bist_wmask    (mbist_wmask),
    .read_data     (playback_data)
  );

  cpm_top_table u_table (
    .clk           (clk),
    .rst_n         (rst_clk_n),
    .cfg_phase     (cfg_phase),
    .table_command (table_command),
    .table_address (bus_address[10:3]),
    .table_high    (bus_address[2]),
    .table_data    (bus_wdata),
    .tbl_we        (tbl_we),
    .tbl_addr      (tbl_addr),
    .tbl_hi        (tbl_hi),
    .tbl_data      (tbl_data),
    .table_done    (table_done)
  );

  cpm_top_input u_in (
    .inputs_released    (inputs_released),
    .scan_mode          (scan_mode),
    .srst               (srst),
    .set_step           (set_step),
    .set_index          (set_index),
    .set_inc_shift      (set_inc_shift),
    .set_gain           (set_gain),
    .set_pulse_len      (set_pulse_len),
    .set_bound1         (set_bound1),
    .set_bound2         (set_bound2),
    .set_bound3         (set_bound3),
    .sym_run            (sym_run),
    .sym_data           (sym_data),
    .tbl_we             (tbl_we),
    .tbl_addr           (tbl_addr),
    .tbl_hi             (tbl_hi),
    .tbl_data           (tbl_data),
    .bist_start         (bist_start),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .chan_srst          (chan_srst),
    .chan_set_step      (chan_set_step),
    .chan_set_index     (chan_set_index),
    .chan_set_inc_shift (chan_set_inc_shift),
    .chan_set_gain      (chan_set_gain),
    .chan_set_pulse_len (chan_set_pulse_len),
    .chan_set_bound1    (chan_set_bound1),
    .chan_set_bound2    (chan_set_bound2),
    .chan_set_bound3    (chan_set_bound3),
    .chan_sym_run       (chan_sym_run),
    .chan_sym_data      (chan_sym_data),
    .chan_tbl_we        (chan_tbl_we),
    .chan_tbl_addr      (chan_tbl_addr),
    .chan_tbl_hi        (chan_tbl_hi),
    .chan_tbl_data      (chan_tbl_data),
    .chan_bist_start    (chan_bist_start),
    .chan_scan_en       (chan_scan_en),
    .chan_scan_mode     (chan_scan_mode),
    .chan_scan_in       (chan_scan_in)
  );

  cpm_top_output #(
    .LANES (LANES)
  ) u_out (
    .clk             (clk),
    .rst_n           (rst_clk_n),
    .clamps_open     (clamps_open),
    .scan_mode       (scan_mode),
    .output_kill     (output_kill),
    .chan_sym_req    (chan_sym_req),
    .chan_bist_done  (chan_bist_done),
    .chan_bist_fail  (chan_bist_fail),
    .chan_smp_i      (chan_smp_i),
    .chan_smp_q      (chan_smp_q),
    .chan_smp_valid  (chan_smp_valid),
    .chan_smp_marker (chan_smp_marker),
    .chan_scan_out   (chan_scan_out),
    .sym_req         (sym_req),
    .scan_out        (scan_out),
    .bist_done       (lane_bist_done),
    .bist_fail       (lane_bist_fail),
    .dac_i           (dac_i),
    .dac_q           (dac_q),
    .dac_valid       (dac_valid),
    .dac_marker      (dac_marker)
  );

endmodule
