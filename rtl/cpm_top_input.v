module cpm_top_input (
  input  wire        inputs_released,
  input  wire        scan_mode,
  input  wire        srst,
  input  wire [31:0] set_step,
  input  wire [5:0]  set_index,
  input  wire [3:0]  set_inc_shift,
  input  wire [2:0]  set_gain,
  input  wire [1:0]  set_pulse_len,
  input  wire [31:0] set_bound1,
  input  wire [31:0] set_bound2,
  input  wire [31:0] set_bound3,
  input  wire        sym_run,
  input  wire [7:0]  sym_data,
  input  wire        tbl_we,
  input  wire [7:0]  tbl_addr,
  input  wire        tbl_hi,
  input  wire [31:0] tbl_data,
  input  wire        bist_start,
  input  wire        scan_en,
  input  wire [3:0]  scan_in,
  output wire        chan_srst,
  output wire [31:0] chan_set_step,
  output wire [5:0]  chan_set_index,
  output wire [3:0]  chan_set_inc_shift,
  output wire [2:0]  chan_set_gain,
  output wire [1:0]  chan_set_pulse_len,
  output wire [31:0] chan_set_bound1,
  output wire [31:0] chan_set_bound2,
  output wire [31:0] chan_set_bound3,
  output wire        chan_sym_run,
  output wire [7:0]  chan_sym_data,
  output wire        chan_tbl_we,
  output wire [7:0]  chan_tbl_addr,
  output wire        chan_tbl_hi,
  output wire [31:0] chan_tbl_data,
  output wire        chan_bist_start,
  output wire        chan_scan_en,
  output wire        chan_scan_mode,
  output wire [3:0]  chan_scan_in
);

  localparam WIDTH = 1 + 32 + 6 + 4 + 3 + 2 + 3 * 32 + 1 + 8 + 1 + 8 + 1 + 32 + 1 + 1 + 1 + 4;

  // every partition input but the clock is held low while the rail is off
  cpm_clamp #(
    .WIDTH (WIDTH)
  ) u_gate (
    .d    ({srst, set_step, set_index, set_inc_shift, set_gain, set_pulse_len,
            set_bound1, set_bound2, set_bound3, sym_run, sym_data,
            tbl_we, tbl_addr, tbl_hi, tbl_data, bist_start, scan_en, scan_mode, scan_in}),
    .pass (inputs_released | scan_mode),
    .q    ({chan_srst, chan_set_step, chan_set_index, chan_set_inc_shift, chan_set_gain, chan_set_pulse_len,
            chan_set_bound1, chan_set_bound2, chan_set_bound3, chan_sym_run, chan_sym_data,
            chan_tbl_we, chan_tbl_addr, chan_tbl_hi, chan_tbl_data, chan_bist_start, chan_scan_en, chan_scan_mode, chan_scan_in})
  );

endmodule
