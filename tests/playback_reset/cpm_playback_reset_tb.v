`timescale 1ns/1ps

module cpm_playback_reset_tb;

  localparam LANES = 4;
  localparam SAMPLE_BITS = 4 * LANES * 14;

  localparam PERIOD = 7.142;
  localparam HALF_PERIOD = 3.571;
  localparam OFFSETS = 16;
  localparam MARGIN = 0.25;
  localparam RESET_CYCLES = 3;
  localparam SETTLE_CYCLES = 12;
  localparam RAIL_DELAY = 20;
  localparam HOST_LIMIT = 60;
  localparam POWER_POLLS = 200;
  localparam REPORTS = 3;
  // the phase is read this long before the next clk edge at the registers; the port
  // constraints have clk_cfg_phase valid 2.9 ns before it
  localparam PHASE_LEAD = 1.0;

  localparam [15:0] PWR_CTRL = 16'h0004;
  localparam [15:0] PWR_STATUS = 16'h0008;
  localparam [15:0] CTRL = 16'h000;
  localparam [15:0] STATUS = 16'h004;
  localparam [15:0] MODE = 16'h008;
  localparam [15:0] STEP = 16'h010;
  localparam [15:0] SEQ_START = 16'h030;
  localparam [15:0] SEQ_LENGTH = 16'h034;
  localparam [15:0] SEQ_LOOPS = 16'h038;
  localparam [15:0] PLAYBACK = 16'h400;

  localparam [1:0] OKAY = 2'b00;

  localparam SCENARIO_WRITE = 0;
  localparam SCENARIO_READ = 1;
  localparam SCENARIO_ARM = 2;
  localparam SCENARIO_SEQUENCER = 3;

  reg                    clk;
  reg                    rst_n;
  reg                    cfg_awvalid;
  wire                   cfg_awready;
  reg  [15:0]            cfg_awaddr;
  reg                    cfg_wvalid;
  wire                   cfg_wready;
  reg  [31:0]            cfg_wdata;
  reg  [3:0]             cfg_wstrb;
  wire                   cfg_bvalid;
  reg                    cfg_bready;
  wire [1:0]             cfg_bresp;
  reg                    cfg_arvalid;
  wire                   cfg_arready;
  reg  [15:0]            cfg_araddr;
  wire                   cfg_rvalid;
  reg                    cfg_rready;
  wire [31:0]            cfg_rdata;
  wire [1:0]             cfg_rresp;
  wire                   cfg_irq;
  wire                   clk_cfg_phase;
  reg                    trig_in;
  wire                   rail_mod_en;
  reg                    rail_mod_pgood;
  wire [SAMPLE_BITS-1:0] dac_i;
  wire [SAMPLE_BITS-1:0] dac_q;
  wire [3:0]             dac_valid;
  wire [4*LANES-1:0]     dac_marker;
  reg                    scan_en;
  reg                    scan_mode;
  reg  [19:0]            scan_in;
  wire [19:0]            scan_out;

  // clk reaches the netlist through an added transport delay of CLOCK_DELAY ns, if defined,
  // as a clock tree longer than the netlist's own would
`ifdef CLOCK_DELAY
  reg clk_netlist;
  initial clk_netlist = 1'b0;
  always @(clk) clk_netlist <= #(`CLOCK_DELAY) clk;
`else
  wire clk_netlist = clk;
`endif

  cpm_top dut (
    .clk            (clk_netlist),
    .rst_n          (rst_n),
    .cfg_awvalid    (cfg_awvalid),
    .cfg_awready    (cfg_awready),
    .cfg_awaddr     (cfg_awaddr),
    .cfg_wvalid     (cfg_wvalid),
    .cfg_wready     (cfg_wready),
    .cfg_wdata      (cfg_wdata),
    .cfg_wstrb      (cfg_wstrb),
    .cfg_bvalid     (cfg_bvalid),
    .cfg_bready     (cfg_bready),
    .cfg_bresp      (cfg_bresp),
    .cfg_arvalid    (cfg_arvalid),
    .cfg_arready    (cfg_arready),
    .cfg_araddr     (cfg_araddr),
    .cfg_rvalid     (cfg_rvalid),
    .cfg_rready     (cfg_rready),
    .cfg_rdata      (cfg_rdata),
    .cfg_rresp      (cfg_rresp),
    .cfg_irq        (cfg_irq),
    .clk_cfg_phase  (clk_cfg_phase),
    .trig_in        (trig_in),
    .rail_mod_en    (rail_mod_en),
    .rail_mod_pgood (rail_mod_pgood),
    .dac_i          (dac_i),
    .dac_q          (dac_q),
    .dac_valid      (dac_valid),
    .dac_marker     (dac_marker),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // playback SRAM instances, found in the netlist by find_macros.py
  `include "macros.vh"

  wire [3:0] macro_clk = {`PLAYBACK_MACRO3(A_CLK), `PLAYBACK_MACRO2(A_CLK), `PLAYBACK_MACRO1(A_CLK), `PLAYBACK_MACRO0(A_CLK)};
  wire [3:0] macro_men = {`PLAYBACK_MACRO3(A_MEN), `PLAYBACK_MACRO2(A_MEN), `PLAYBACK_MACRO1(A_MEN), `PLAYBACK_MACRO0(A_MEN)};
  wire [3:0] macro_wen = {`PLAYBACK_MACRO3(A_WEN), `PLAYBACK_MACRO2(A_WEN), `PLAYBACK_MACRO1(A_WEN), `PLAYBACK_MACRO0(A_WEN)};
  wire [3:0] macro_ren = {`PLAYBACK_MACRO3(A_REN), `PLAYBACK_MACRO2(A_REN), `PLAYBACK_MACRO1(A_REN), `PLAYBACK_MACRO0(A_REN)};

  initial begin
    $sdf_annotate(`SDF_FILE, dut);
  end

  // run options
  integer scenario;
  integer setup_ps;
  integer hold_ps;
  integer clk_arrival_ps;
  integer cfg_arrival_ps;
  real    clk_arrival;
  real    cfg_arrival;
  real    setup_window;
  real    hold_window;
  reg [8*16-1:0] scenario_name;

  initial begin
    if (!$value$plusargs("scenario=%s", scenario_name)) begin
      scenario_name = "write";
    end
    if (!$value$plusargs("setup_ps=%d", setup_ps)) begin
      setup_ps = -1;
    end
    if (!$value$plusargs("hold_ps=%d", hold_ps)) begin
      hold_ps = -1;
    end
    if (!$value$plusargs("clk_arrival_ps=%d", clk_arrival_ps)) begin
      clk_arrival_ps = -1;
    end
    if (!$value$plusargs("cfg_arrival_ps=%d", cfg_arrival_ps)) begin
      cfg_arrival_ps = -1;
    end
    clk_arrival = clk_arrival_ps / 1000.0;
    cfg_arrival = cfg_arrival_ps / 1000.0;
    setup_window = setup_ps / 1000.0;
    hold_window = hold_ps / 1000.0;
    case (scenario_name)
      "write": scenario = SCENARIO_WRITE;
      "read": scenario = SCENARIO_READ;
      "arm": scenario = SCENARIO_ARM;
      "sequencer": scenario = SCENARIO_SEQUENCER;
      default: scenario = -1;
    endcase
  end

  // clock and edge count; edge n of clk is at edge_at(n) at the port, and at the registers
  // at clk_arrival after it
  integer  edge_count;
  realtime port_edge_time;

  initial begin
    clk = 1'b0;
    edge_count = 0;
    port_edge_time = 0;
    forever begin
      #HALF_PERIOD clk = ~clk;
    end
  end

  function real edge_at;
    input integer index;
    begin
      edge_at = HALF_PERIOD + (index - 1) * PERIOD;
    end
  endfunction

  // The port constraints time the control port against the mean arrival of clk_cfg at its
  // registers, and clk_cfg_phase against that of clk (at_mean_arrival in the SDC), not
  // against the clk port. With the slow corner's clock tree that arrival is close to half a
  // period, so what an edge launches changes after the port's next fall. The host runs on host_clk, the clk port delayed by clk_cfg's mean arrival: it
  // samples at the clk_cfg edges, the host_clk rises that end a cycle with clk_cfg_phase
  // high, and drives at the host_clk fall after them. clk_cfg_phase is read on phase_clk,
  // PHASE_LEAD before the next clk edge at the registers.
  reg        host_clk;
  reg        phase_clk;
  reg        phase_before;
  reg        sample_awready;
  reg        sample_wready;
  reg        sample_bvalid;
  reg [1:0]  sample_bresp;
  reg        sample_arready;
  reg        sample_rvalid;
  reg [1:0]  sample_rresp;
  reg [31:0] sample_rdata;
  integer    host_edge_count;
  integer    cfg_edge_count;
  event      cfg_edge;

  initial begin
    host_clk = 1'b0;
    phase_clk = 1'b0;
    host_edge_count = 0;
  end

  always @(clk) begin
    host_clk <= #(cfg_arrival) clk;
    phase_clk <= #(clk_arrival + PERIOD - PHASE_LEAD) clk;
  end

  always @(posedge phase_clk) begin
    phase_before = clk_cfg_phase;
  end

  always @(posedge host_clk) begin
    host_edge_count = host_edge_count + 1;
    if (phase_before === 1'b1) begin
      sample_awready = cfg_awready;
      sample_wready = cfg_wready;
      sample_bvalid = cfg_bvalid;
      sample_bresp = cfg_bresp;
      sample_arready = cfg_arready;
      sample_rvalid = cfg_rvalid;
      sample_rresp = cfg_rresp;
      sample_rdata = cfg_rdata;
      cfg_edge_count = host_edge_count;
      -> cfg_edge;
    end
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    port_edge_time = $realtime;
  end

  // rail supervisor: power-good follows rail_mod_en after RAIL_DELAY cycles
  integer rail_high;
  integer rail_low;

  initial begin
    rail_high = 0;
    rail_low = 0;
    rail_mod_pgood = 1'b0;
  end

  always @(negedge clk) begin
    if (rail_mod_en === 1'b1) begin
      rail_low = 0;
      rail_high = rail_high + 1;
      if (rail_high >= RAIL_DELAY) begin
        rail_mod_pgood = 1'b1;
      end
    end else begin
      rail_high = 0;
      rail_low = rail_low + 1;
      if (rail_low >= RAIL_DELAY) begin
        rail_mod_pgood = 1'b0;
      end
    end
  end

  // results
  integer passed;
  integer failed;
  integer case_faults;
  reg [8*64-1:0] case_label;

  task check;
    input ok;
    input [8*120-1:0] name;
    begin
      if (ok) begin
        passed = passed + 1;
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: %0s", case_label, name);
      end
    end
  endtask

  // macro pin monitor. Calibration takes the latest change of A_MEN or A_WEN after an A_CLK
  // rise in normal accesses; after it, every change must lie in the window that they span.
  reg      watching;
  reg      calibrating;
  real     normal_latest;
  real     normal_earliest;
  real     window_low;
  real     window_high;
  real     insertion_low;
  real     insertion_high;
  integer  normal_changes;
  integer  checked_changes;
  integer  checked_edges;
  integer  ren_notes;

  initial begin
    watching = 1'b0;
    calibrating = 1'b0;
    normal_latest = -1.0;
    normal_earliest = PERIOD;
    window_low = 0.0;
    window_high = PERIOD;
    insertion_low = PERIOD;
    insertion_high = -1.0;
    normal_changes = 0;
    checked_changes = 0;
    checked_edges = 0;
    ren_notes = 0;
  end

  task pin_fault;
    input integer channel;
    input [8*80-1:0] what;
    input real at;
    input real after_rise;
    begin
      case_faults = case_faults + 1;
      failed = failed + 1;
      if (case_faults <= REPORTS) begin
        $display("FAIL %0s: channel %0d %0s at %0.3f ns, %0.3f ns after the last A_CLK rise (window %0.3f to %0.3f ns, setup %0.3f ns)",
                 case_label, channel, what, at, after_rise, window_low, window_high, setup_window);
      end
    end
  endtask

  // captures of the first accesses after an edge, for the latency calibration
  integer capture_channel;
  integer capture_from;
  integer capture_write;
  integer capture_read;
  integer capture_second_read;

  task capture_start;
    input integer channel;
    begin
      capture_channel = channel;
      capture_from = edge_count;
      capture_write = -1;
      capture_read = -1;
      capture_second_read = -1;
    end
  endtask

  genvar m;
  generate
    for (m = 0; m < 4; m = m + 1) begin : watch
      realtime last_rise;
      realtime last_change;
      realtime after_rise;
      realtime insertion;

      initial begin
        last_rise = -100.0;
        last_change = -100.0;
      end

      always @(posedge macro_clk[m]) begin
        insertion = $realtime - port_edge_time;
        if (watching) begin
          if (insertion < insertion_low) insertion_low = insertion;
          if (insertion > insertion_high) insertion_high = insertion;
          checked_edges = checked_edges + 1;
          if (!calibrating && $realtime - last_change < setup_window) begin
            pin_fault(m, "A_MEN or A_WEN changed within the setup window of an A_CLK rise", last_change,
                      last_change - last_rise);
          end
        end
        if (capture_channel == m && edge_count > capture_from && macro_men[m] === 1'b1) begin
          if (macro_wen[m] === 1'b1 && capture_write < 0) begin
            capture_write = edge_count;
          end else if (macro_wen[m] === 1'b0 && macro_ren[m] === 1'b1) begin
            if (capture_read < 0) begin
              capture_read = edge_count;
            end else if (capture_second_read < 0) begin
              capture_second_read = edge_count;
            end
          end
        end
        last_rise = $realtime;
      end

      always @(macro_men[m] or macro_wen[m]) begin
        after_rise = $realtime - last_rise;
        last_change = $realtime;
        if (watching) begin
          if (macro_men[m] !== 1'b0 && macro_men[m] !== 1'b1 || macro_wen[m] !== 1'b0 && macro_wen[m] !== 1'b1) begin
            pin_fault(m, "A_MEN or A_WEN unknown", $realtime, after_rise);
          end else if (calibrating) begin
            normal_changes = normal_changes + 1;
            if (after_rise > normal_latest) normal_latest = after_rise;
            if (after_rise < normal_earliest) normal_earliest = after_rise;
          end else begin
            checked_changes = checked_changes + 1;
            if (after_rise > window_high || after_rise < window_low) begin
              pin_fault(m, macro_men[m] ? (macro_wen[m] ? "A_MEN A_WEN 11" : "A_MEN A_WEN 10")
                                        : (macro_wen[m] ? "A_MEN A_WEN 01" : "A_MEN A_WEN 00"),
                        $realtime, after_rise);
            end
          end
        end
      end

      // A_REN alone does not start an access, so its changes are only reported
      always @(macro_ren[m]) begin
        if (watching && !calibrating && ($realtime - last_rise > window_high || $realtime - last_rise < window_low)) begin
          ren_notes = ren_notes + 1;
          if (ren_notes <= REPORTS) begin
            $display("note %0s: channel %0d A_REN changed %0.3f ns after the last A_CLK rise", case_label, m,
                     $realtime - last_rise);
          end
        end
      end
    end
  endgenerate

  // host
  integer    waited;
  integer    present_edge;
  reg        accepted;
  reg        answered;
  reg [1:0]  response;
  reg [31:0] read_data;

  task host_idle;
    begin
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_arvalid = 1'b0;
      cfg_bready = 1'b0;
      cfg_rready = 1'b0;
    end
  endtask

  task drive_point;
    begin
      @(cfg_edge);
      @(negedge host_clk);
      present_edge = cfg_edge_count;
    end
  endtask

  task host_write;
    input [15:0] address;
    input [31:0] data;
    begin
      drive_point;
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
      cfg_wvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = 4'b1111;
      waited = 0;
      accepted = 1'b0;
      while (!accepted && waited < HOST_LIMIT) begin
        @(cfg_edge);
        waited = waited + 1;
        accepted = sample_awready === 1'b1 && sample_wready === 1'b1;
      end
      @(negedge host_clk);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = 1'b1;
      answered = 1'b0;
      while (accepted && !answered && waited < HOST_LIMIT) begin
        @(cfg_edge);
        waited = waited + 1;
        answered = sample_bvalid === 1'b1;
      end
      response = answered ? sample_bresp : 2'bxx;
      @(negedge host_clk);
      cfg_bready = 1'b0;
    end
  endtask

  task host_read;
    input [15:0] address;
    begin
      drive_point;
      cfg_arvalid = 1'b1;
      cfg_araddr = address;
      waited = 0;
      accepted = 1'b0;
      while (!accepted && waited < HOST_LIMIT) begin
        @(cfg_edge);
        waited = waited + 1;
        accepted = sample_arready === 1'b1;
      end
      @(negedge host_clk);
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b1;
      answered = 1'b0;
      while (accepted && !answered && waited < HOST_LIMIT) begin
        @(cfg_edge);
        waited = waited + 1;
        answered = sample_rvalid === 1'b1;
      end
      response = answered ? sample_rresp : 2'bxx;
      read_data = sample_rdata;
      @(negedge host_clk);
      cfg_rready = 1'b0;
    end
  endtask

  task write_ok;
    input [15:0] address;
    input [31:0] data;
    begin
      host_write(address, data);
      check(answered && response === OKAY, "write answered OKAY");
      if (!(answered && response === OKAY)) begin
        $display("  write %h to %h: answered %b, response %b", data, address, answered, response);
      end
    end
  endtask

  task read_expect;
    input [15:0] address;
    input [31:0] expected;
    begin
      host_read(address);
      check(answered && response === OKAY && read_data === expected, "read back as expected");
      if (!(answered && response === OKAY && read_data === expected)) begin
        $display("  read of %h: answered %b, response %b, data %h, expected %h", address, answered, response,
                 read_data, expected);
      end
    end
  endtask

  function [15:0] channel_base;
    input integer channel;
    begin
      channel_base = 16'h1000 * (channel + 1);
    end
  endfunction

  function [31:0] pattern;
    input integer channel;
    input integer word;
    input integer salt;
    begin
      pattern = {8'hA0 + channel[7:0], word[7:0], salt[15:0]} ^ 32'h5A5A_0000;
    end
  endfunction

  // reset
  task reset_release;
    begin
      repeat (RESET_CYCLES) @(negedge clk);
      rst_n = 1'b1;
      repeat (SETTLE_CYCLES) @(negedge clk);
    end
  endtask

  // power state ON, as the On sequence leaves it
  integer polls;

  task power_on;
    begin
      write_ok(PWR_CTRL, 32'h1);
      polls = 0;
      read_data = 0;
      while (read_data[2:0] !== 3'd4 && polls < POWER_POLLS) begin
        host_read(PWR_STATUS);
        polls = polls + 1;
      end
      check(read_data[2:0] === 3'd4, "power state ON");
    end
  endtask

  // endless burst of 256 symbols, one symbol a cycle
  task channel_setup;
    input integer channel;
    begin
      write_ok(channel_base(channel) + MODE, 32'h0);
      write_ok(channel_base(channel) + STEP, 32'h4000_0000);
      write_ok(channel_base(channel) + SEQ_START, 32'h0);
      write_ok(channel_base(channel) + SEQ_LENGTH, 32'h0FF);
      write_ok(channel_base(channel) + SEQ_LOOPS, 32'h0);
    end
  endtask

  task channel_stop;
    input integer channel;
    begin
      write_ok(channel_base(channel) + CTRL, 32'h2);
      polls = 0;
      read_data = 32'h4;
      while (read_data[2] !== 1'b0 && polls < POWER_POLLS) begin
        host_read(channel_base(channel) + STATUS);
        polls = polls + 1;
      end
      check(read_data[2] === 1'b0, "channel idle after STOP");
    end
  endtask

  // the access of the scenario, from a drive point
  task access;
    input integer channel;
    input integer word;
    input [31:0] data;
    begin
      case (scenario)
        SCENARIO_WRITE: host_write(channel_base(channel) + PLAYBACK + 4 * word, data);
        SCENARIO_READ: host_read(channel_base(channel) + PLAYBACK + 4 * word);
        default: host_write(channel_base(channel) + CTRL, 32'h1);
      endcase
    end
  endtask

  // latency from the presenting clk_cfg edge to the clk edge whose A_CLK rise takes the access
  integer latency [0:3];
  integer found;

  task calibrate;
    input integer channel;
    begin
      if (scenario == SCENARIO_ARM || scenario == SCENARIO_SEQUENCER) begin
        channel_setup(channel);
      end else begin
        write_ok(channel_base(channel) + PLAYBACK + 4 * 5, pattern(channel, 5, 1));
      end
      capture_start(channel);
      access(channel, 5, pattern(channel, 5, 2));
      repeat (40) @(negedge clk);
      case (scenario)
        SCENARIO_WRITE: found = capture_write;
        SCENARIO_READ, SCENARIO_ARM: found = capture_read;
        default: found = capture_second_read;
      endcase
      capture_channel = -1;
      check(found > present_edge && answered && response === OKAY, "the calibration access reached the SRAM");
      latency[channel] = found - present_edge;
      $display("channel %0d: %0s presented after clk edge %0d reaches the SRAM at clk edge %0d, latency %0d",
               channel, scenario_name, present_edge, found, latency[channel]);
      if (scenario == SCENARIO_ARM || scenario == SCENARIO_SEQUENCER) begin
        repeat (60) @(negedge clk);
        channel_stop(channel);
      end
    end
  endtask

  // one reset, asserted at an offset into the cycle that ends with the issue edge or the one before
  integer  channel;
  integer  word;
  integer  cycle_back;
  integer  offset_index;
  integer  target_edge;
  realtime assert_at;
  reg [31:0] old_value;
  reg [31:0] new_value;

  task one_case;
    begin
      case_faults = 0;
      $sformat(case_label, "%0s ch%0d %0s cycle offset %0d/%0d", scenario_name, channel,
               cycle_back ? "before-issue" : "issue", offset_index, OFFSETS);
      old_value = pattern(channel, word, 3);
      new_value = pattern(channel, word, 4);

      if (scenario == SCENARIO_ARM || scenario == SCENARIO_SEQUENCER) begin
        power_on;
        channel_setup(channel);
      end else begin
        write_ok(channel_base(channel) + PLAYBACK + 4 * word, old_value);
        write_ok(channel_base(channel) + PLAYBACK + 4 * (word + 1), pattern(channel, word + 1, 5));
      end

      fork
        begin : presented
          access(channel, word, new_value);
        end
        begin
          wait (cfg_awvalid === 1'b1 || cfg_arvalid === 1'b1);
          target_edge = present_edge + latency[channel];
          assert_at = edge_at(target_edge - 1 - cycle_back) + clk_arrival + (offset_index + 0.5) * PERIOD / OFFSETS;
          if (assert_at <= $realtime) begin
            check(1'b0, "reset point after the access was presented");
          end else begin
            #(assert_at - $realtime);
          end
          rst_n = 1'b0;
          disable presented;
        end
      join
      host_idle;
      reset_release;

      // contents after the reset
      if (scenario == SCENARIO_WRITE) begin
        host_read(channel_base(channel) + PLAYBACK + 4 * word);
        check(answered && (read_data === old_value || read_data === new_value),
              "the word written across the reset holds its old or its new value");
        if (!(read_data === old_value || read_data === new_value)) begin
          $display("  word %0d: %h, expected %h or %h", word, read_data, old_value, new_value);
        end
        read_expect(channel_base(channel) + PLAYBACK + 4 * (word + 1), pattern(channel, word + 1, 5));
      end else if (scenario == SCENARIO_READ) begin
        read_expect(channel_base(channel) + PLAYBACK + 4 * word, old_value);
        read_expect(channel_base(channel) + PLAYBACK + 4 * (word + 1), pattern(channel, word + 1, 5));
      end else begin
        read_expect(channel_base(channel) + PLAYBACK, pattern(channel, 0, 6));
      end

      $display("%0s %0s: rst_n fell %0.3f ns after clk edge %0d at the registers, the issue edge is %0d; %0d A_MEN/A_WEN changes outside the window",
               case_faults == 0 ? "PASS" : "FAIL", case_label, assert_at - edge_at(target_edge - 1 - cycle_back) - clk_arrival,
               target_edge - 1 - cycle_back, target_edge, case_faults);
      if (case_faults == 0) begin
        passed = passed + 1;
      end
    end
  endtask

  integer index;

  initial begin
    passed = 0;
    failed = 0;
    case_faults = 0;
    case_label = "setup";
    capture_channel = -1;
    rst_n = 1'b0;
    trig_in = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    cfg_awaddr = 16'd0;
    cfg_wdata = 32'd0;
    cfg_wstrb = 4'd0;
    cfg_araddr = 16'd0;
    host_idle;
    #0;
    if (scenario < 0 || setup_ps < 0 || hold_ps < 0 || clk_arrival_ps < 0 || cfg_arrival_ps < 0) begin
      $display("error: +scenario=write|read|arm|sequencer, +setup_ps, +hold_ps, +clk_arrival_ps and +cfg_arrival_ps are needed");
      $display("0 passed, 1 failed");
      $finish;
    end
    // the phase read must come before the host's edge and after clk_cfg_phase has settled
    if (clk_arrival >= PERIOD || cfg_arrival >= PERIOD || cfg_arrival <= clk_arrival - PHASE_LEAD) begin
      $display("error: mean clock arrivals clk %0.3f ns and clk_cfg %0.3f ns leave the host no clk_cfg edge to sample at",
               clk_arrival, cfg_arrival);
      $display("0 passed, 1 failed");
      $finish;
    end
    $display("host clock: mean arrival of clk %0.3f ns, of clk_cfg %0.3f ns", clk_arrival, cfg_arrival);
    $display("scenario %0s: A_MEN/A_WEN setup %0.3f ns and hold %0.3f ns from the Liberty", scenario_name,
             setup_window, hold_window);

    reset_release;
    watching = 1'b1;
    calibrating = 1'b1;

    // normal accesses: the start words, the latency of each channel, and a burst
    case_label = "calibration";
    for (channel = 0; channel < 4; channel = channel + 1) begin
      write_ok(channel_base(channel) + PLAYBACK, pattern(channel, 0, 6));
    end
    if (scenario == SCENARIO_ARM || scenario == SCENARIO_SEQUENCER) begin
      power_on;
    end
    for (channel = 0; channel < 4; channel = channel + 1) begin
      calibrate(channel);
    end
    calibrating = 1'b0;

    check(normal_changes > 0, "normal accesses changed A_MEN or A_WEN");
    // A_CLK rises are counted to the last clk edge at the port, which holds below a period
    check(insertion_low > 0.05 && insertion_high < PERIOD,
          "clk reaches the SRAMs with an annotated insertion delay");
    window_high = normal_latest + MARGIN;
    window_low = normal_earliest - MARGIN;
    if (window_low < 0.0) window_low = 0.0;
    $display("insertion delay from clk to A_CLK %0.3f to %0.3f ns", insertion_low, insertion_high);
    $display("normal accesses: %0d changes of A_MEN/A_WEN, %0.3f to %0.3f ns after an A_CLK rise",
             normal_changes, normal_earliest, normal_latest);
    $display("window: every change from %0.3f to %0.3f ns after an A_CLK rise (normal span and %0.3f ns margin), none within %0.3f ns before one",
             window_low, window_high, MARGIN, setup_window);
    if (normal_earliest < hold_window) begin
      $display("note: normal changes come %0.3f ns after an A_CLK rise, within the Liberty hold time", normal_earliest);
    end
    check(window_high + setup_window < PERIOD, "normal changes leave the setup window free");

    // resets across the issue cycle and the cycle before it
    for (index = 0; index < 2 * OFFSETS; index = index + 1) begin
      channel = index % 4;
      word = 16 + 2 * index;
      cycle_back = index / OFFSETS;
      offset_index = index % OFFSETS;
      one_case;
    end

    case_label = "end";
    $display("%0d A_CLK rises and %0d A_MEN/A_WEN changes checked, %0d A_REN notes", checked_edges, checked_changes,
             ren_notes);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #(PERIOD * 60000);
    $display("FAIL time limit");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
