module cpm_channel #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               srst,
  input  wire [31:0]        set_step,
  input  wire [5:0]         set_index,
  input  wire [3:0]         set_inc_shift,
  input  wire [2:0]         set_gain,
  input  wire [1:0]         set_pulse_len,
  input  wire [31:0]        set_bound1,
  input  wire [31:0]        set_bound2,
  input  wire [31:0]        set_bound3,
  input  wire               sym_run,
  output reg  [1:0]         sym_req,
  input  wire [7:0]         sym_data,
  input  wire               tbl_we,
  input  wire [7:0]         tbl_addr,
  input  wire               tbl_hi,
  input  wire [31:0]        tbl_data,
  input  wire               bist_start,
  output reg                bist_done,
  output reg                bist_fail,
  output reg  [LANES*14-1:0] smp_i,
  output reg  [LANES*14-1:0] smp_q,
  output reg                smp_valid,
  output reg  [LANES-1:0]   smp_marker,
  // scan ports are stitched by the flow after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire               scan_en,
  input  wire               scan_mode,
  input  wire [3:0]         scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [3:0]         scan_out
);

  // Groups are counted from the request cycle T, in which the registered sym_run
  // is high. The answer is registered in T+6, the lane SRAMs are read in T+7, the
  // lane phases enter the synthesizers in T+13 and the samples leave in T+17.
  localparam DRAIN_CYCLES = 4'd15;

  genvar lane;
  genvar factor;

  // input registers
  reg        reset;
  reg        run;
  reg        table_write;
  reg [7:0]  table_addr;
  reg        table_hi;
  reg [31:0] table_data;
  reg        bist_go;

  // The output pin registers clear on srst itself, so that they are low from its
  // first edge. Every other flop clears on this register.
  always @(posedge clk) begin
    reset <= srst;
  end

  always @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      table_write <= 1'b0;
      table_addr <= 8'd0;
      table_hi <= 1'b0;
      table_data <= 32'd0;
      bist_go <= 1'b0;
    end else begin
      run <= sym_run;
      table_write <= tbl_we;
      table_addr <= tbl_addr;
      table_hi <= tbl_hi;
      table_data <= tbl_data;
      bist_go <= bist_start;
    end
  end

  // settings
  // The static settings are registered at the pins, so their paths from the top end here.
  reg  [31:0]  setting_step;
  reg  [5:0]   setting_index;
  reg  [3:0]   setting_inc_shift;
  reg  [2:0]   setting_gain;
  reg  [1:0]   setting_pulse_len;
  reg  [31:0]  setting_bound1;
  reg  [31:0]  setting_bound2;
  reg  [31:0]  setting_bound3;

  always @(posedge clk) begin
    if (reset) begin
      setting_step <= 32'd0;
      setting_index <= 6'd0;
      setting_inc_shift <= 4'd0;
      setting_gain <= 3'd0;
      setting_pulse_len <= 2'd0;
      setting_bound1 <= 32'd0;
      setting_bound2 <= 32'd0;
      setting_bound3 <= 32'd0;
    end else begin
      setting_step <= set_step;
      setting_index <= set_index;
      setting_inc_shift <= set_inc_shift;
      setting_gain <= set_gain;
      setting_pulse_len <= set_pulse_len;
      setting_bound1 <= set_bound1;
      setting_bound2 <= set_bound2;
      setting_bound3 <= set_bound3;
    end
  end

  // group valid by stage
  reg [16:1] run_stage;
  wire       request_first;
  wire       position_first;
  wire       table_read;
  wire       phase_first;
  wire       group_valid;

  always @(posedge clk) begin
    if (reset)
      run_stage <= 16'd0;
    else
      run_stage <= {run_stage[15:1], run};
  end

  assign request_first = run & ~run_stage[1];
  assign position_first = run_stage[6] & ~run_stage[7];
  assign table_read = run_stage[7];
  assign phase_first = run_stage[10] & ~run_stage[11];
  assign group_valid = run_stage[16];

  // datapath clock gate
  // The gate stays open for the pipeline to drain after a burst and after BIST,
  // whose last reads reach the data registers two cycles after they issue.
  wire       bist_running;
  reg  [3:0] drain;
  wire       clock_enable;
  wire       clk_lane;

  always @(posedge clk) begin
    if (reset)
      drain <= 4'd0;
    else if (run | bist_running)
      drain <= DRAIN_CYCLES;
    else if (drain != 4'd0)
      drain <= drain - 4'd1;
  end

  assign clock_enable = reset | run | table_write | bist_running | (drain != 4'd0);

  cpm_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_mode),
    .gated_clk   (clk_lane)
  );

  // step multiples
  // Multiples that are not powers of two are registered from the static step,
  // which keeps their adder out of the timing paths.
  wire [LANES*34-1:0] step_multiple;

  generate
    for (factor = 1; factor <= LANES; factor = factor + 1) begin : g_step
      localparam [33:0] FACTOR = factor;

      if ((factor & (factor - 1)) == 0) begin : g_shift
        assign step_multiple[(factor-1)*34 +: 34] = FACTOR * {2'b00, setting_step};
      end else begin : g_register
        reg [33:0] multiple;

        always @(posedge clk) begin
          if (reset)
            multiple <= 34'd0;
          else
            multiple <= FACTOR * {2'b00, setting_step};
        end
        assign step_multiple[(factor-1)*34 +: 34] = multiple;
      end
    end
  endgenerate

  // boundary multiples
  wire [95:0] bound;
  reg  [95:0] bound_triple;

  assign bound = {setting_bound3, setting_bound2, setting_bound1};

  always @(posedge clk) begin
    if (reset)
      bound_triple <= 96'd0;
    else begin
      bound_triple[0 +: 32] <= setting_bound1 + {setting_bound1[30:0], 1'b0};
      bound_triple[32 +: 32] <= setting_bound2 + {setting_bound2[30:0], 1'b0};
      bound_triple[64 +: 32] <= setting_bound3 + {setting_bound3[30:0], 1'b0};
    end
  end

  // symbol timing
  wire [1:0]         request_count;
  wire [LANES*8-1:0] lane_addr;
  wire [LANES-1:0]   position_boundary;

  cpm_chan_timing #(
    .LANES (LANES)
  ) u_timing (
    .clk            (clk_lane),
    .srst           (reset),
    .step_multiple  (step_multiple),
    .request_first  (request_first),
    .request_count  (request_count),
    .position_first (position_first),
    .table_addr     (lane_addr),
    .boundary       (position_boundary)
  );

  always @(posedge clk) begin
    if (srst)
      sym_req <= 2'd0;
    else
      sym_req <= run ? request_count : 2'd0;
  end

  // symbol answer
  reg [7:0]  symbol_data;
  reg [9:0]  count_stage;
  wire [1:0] answer_count;

  always @(posedge clk_lane) begin
    if (reset) begin
      symbol_data <= 8'd0;
      count_stage <= 10'd0;
    end else begin
      symbol_data <= sym_data;
      count_stage <= {count_stage[7:0], sym_req};
    end
  end

  assign answer_count = count_stage[9:8];

  // symbol window
  wire [LANES*12-1:0] lane_symbols;
  wire [LANES-1:0]    lane_marker;
  wire [LANES-1:0]    window_boundary;
  wire [11:0]         phase_symbols;

  cpm_chan_window #(
    .LANES (LANES)
  ) u_window (
    .clk           (clk_lane),
    .srst          (reset),
    .first         (position_first),
    .count         (answer_count),
    .symbols       (symbol_data),
    .boundary_in   (position_boundary),
    .lane_symbols  (lane_symbols),
    .lane_marker   (lane_marker),
    .boundary      (window_boundary),
    .phase_symbols (phase_symbols)
  );

  // memory BIST
  wire                  bist_en;
  wire                  bist_enable;
  wire                  bist_write;
  wire                  bist_read;
  wire [7:0]            bist_addr;
  wire [63:0]           bist_wdata;
  wire [63:0]           bist_wmask;
  wire [LANES*64-1:0]   bist_rdata;
  wire                  bist_finished;
  wire [LANES-1:0]      bist_failed;

  cpm_mbist #(
    .DATA_WIDTH (64),
    .ADDR_WIDTH (8),
    .MEMORIES   (LANES)
  ) u_mbist (
    .clk        (clk),
    .rst_n      (1'b1),
    .clear      (reset),
    .start      (bist_go),
    .running    (bist_running),
    .done       (bist_finished),
    .fail       (bist_failed),
    .bist_en    (bist_en),
    .mem_enable (bist_enable),
    .mem_write  (bist_write),
    .mem_read   (bist_read),
    .mem_addr   (bist_addr),
    .mem_wdata  (bist_wdata),
    .mem_wmask  (bist_wmask),
    .mem_rdata  (bist_rdata)
  );

  always @(posedge clk) begin
    if (srst) begin
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      bist_done <= bist_finished;
      bist_fail <= bist_finished & (|bist_failed);
    end
  end

  // lanes
  wire [LANES*32-1:0] frequency;
  wire [LANES*32-1:0] lane_phase;
  wire [LANES*14-1:0] sample_i;
  wire [LANES*14-1:0] sample_q;
  wire [63:0]         table_wdata;
  wire [63:0]         table_wmask;

  assign table_wdata = {table_data, table_data};
  assign table_wmask = {{32{table_hi}}, {32{~table_hi}}};

  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
      wire [63:0] sram_rdata;

      cpm_sram_256x64 u_sram (
        .clk         (clk_lane),
        .enable      (table_read | table_write),
        .write       (table_write),
        .read        (table_read),
        .addr        (table_write ? table_addr : lane_addr[lane*8 +: 8]),
        .wdata       (table_wdata),
        .wmask       (table_wmask),
        .rdata       (sram_rdata),
        .bist_en     (bist_en),
        .bist_enable (bist_enable),
        .bist_write  (bist_write),
        .bist_read   (bist_read),
        .bist_addr   (bist_addr),
        .bist_wdata  (bist_wdata),
        .bist_wmask  (bist_wmask)
      );

      cpm_chan_filter u_filter (
        .clk        (clk_lane),
        .srst       (reset),
        .table_data (sram_rdata),
        .symbols    (lane_symbols[lane*12 +: 12]),
        .pulse_len  (setting_pulse_len),
        .inc_shift  (setting_inc_shift),
        .tap_data   (bist_rdata[lane*64 +: 64]),
        .frequency  (frequency[lane*32 +: 32])
      );

      cpm_chan_sincos u_sincos (
        .clk      (clk_lane),
        .srst     (reset),
        .phase    (lane_phase[lane*32 +: 32]),
        .gain     (setting_gain),
        .sample_i (sample_i[lane*14 +: 14]),
        .sample_q (sample_q[lane*14 +: 14])
      );
    end
  endgenerate

  // phase accumulator
  cpm_chan_phase #(
    .LANES (LANES)
  ) u_phase (
    .clk          (clk_lane),
    .srst         (reset),
    .first        (phase_first),
    .boundary_in  (window_boundary),
    .symbols_in   (phase_symbols),
    .frequency    (frequency),
    .index        (setting_index),
    .pulse_len    (setting_pulse_len),
    .bound        (bound),
    .bound_triple (bound_triple),
    .lane_phase   (lane_phase)
  );

  // markers to the output stage
  reg [LANES*7-1:0] marker_stage;

  always @(posedge clk_lane) begin
    if (reset)
      marker_stage <= {LANES*7{1'b0}};
    else
      marker_stage <= {marker_stage[LANES*6-1:0], lane_marker};
  end

  // output registers
  always @(posedge clk) begin
    if (srst) begin
      smp_i <= {LANES*14{1'b0}};
      smp_q <= {LANES*14{1'b0}};
      smp_valid <= 1'b0;
      smp_marker <= {LANES{1'b0}};
    end else begin
      smp_i <= group_valid ? sample_i : {LANES*14{1'b0}};
      smp_q <= group_valid ? sample_q : {LANES*14{1'b0}};
      smp_valid <= group_valid;
      smp_marker <= group_valid ? marker_stage[LANES*6 +: LANES] : {LANES{1'b0}};
    end
  end

  assign scan_out = 4'b0000;

endmodule
