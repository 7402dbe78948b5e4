`timescale 1ns/1ps

module cpm_clock_reset_tb;

  localparam LANES = 4;
  localparam SAMPLE_BITS = 4 * LANES * 14;

  localparam PERIOD = 7.142;
  localparam HALF_PERIOD = 3.571;
  // A release of rst_n within 0.3 ns either side of a clk edge falls in the recovery window
  // of a synchronizer's first stage, which is then forced to each value it can resolve to.
  localparam WINDOW = 0.3;
  localparam SETTLE = 0.5;
  localparam FORCE_DELAY = 0.005;
  localparam FORCE_HOLD = 1.0;
  localparam DRIVE_DELAY = 1.0;
  localparam ACCEPT_EDGES = 8;
  localparam HOST_LIMIT = 40;
  localparam EDGE_SLOTS = 8192;
  localparam TIME_LIMIT = 60000;
  localparam OFFSETS = 20;
  localparam SHIFT_EDGES = 24;

  localparam [15:0] PWR_TIMEOUT = 16'h000C;
  localparam [1:0] OKAY = 2'b00;
  localparam [5:0] RELEASE_EDGES = 6'b101011;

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

  cpm_top dut (
    .clk            (clk),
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

  // internal nets and first stages, found in the design under test by find_probes.py
  `include "probes.vh"

  wire clk_cfg = `PROBE_CLK_CFG;
  wire rst_clk_n = `PROBE_RST_CLK_N;
  wire rst_cfg_n = `PROBE_RST_CFG_N;
  wire first_stage = `PROBE_FIRST_STAGE;
  wire [4:0] port_handshake = {cfg_awready, cfg_wready, cfg_arready, cfg_bvalid, cfg_rvalid};

  // clock
  initial begin
    clk = 1'b0;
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

  // values just before each clk edge
  event      clk_edge;
  integer    edge_count;
  reg        phase_at [0:EDGE_SLOTS-1];
  reg        rst_n_at [0:EDGE_SLOTS-1];
  reg        rst_clk_at [0:EDGE_SLOTS-1];
  reg        rst_cfg_at [0:EDGE_SLOTS-1];
  reg        stage_at [0:EDGE_SLOTS-1];
  reg        scan_at [0:EDGE_SLOTS-1];
  reg [4:0]  port_at [0:EDGE_SLOTS-1];
  reg        cfg_edge_at [0:EDGE_SLOTS-1];
  reg        sample_phase;
  reg        sample_awready;
  reg        sample_wready;
  reg        sample_bvalid;
  reg [1:0]  sample_bresp;
  reg        sample_arready;
  reg        sample_rvalid;
  reg [1:0]  sample_rresp;
  reg [31:0] sample_rdata;

  initial begin
    edge_count = 0;
  end

  always @(posedge clk) begin
    edge_count = edge_count + 1;
    sample_phase = clk_cfg_phase;
    sample_awready = cfg_awready;
    sample_wready = cfg_wready;
    sample_bvalid = cfg_bvalid;
    sample_bresp = cfg_bresp;
    sample_arready = cfg_arready;
    sample_rvalid = cfg_rvalid;
    sample_rresp = cfg_rresp;
    sample_rdata = cfg_rdata;
    if (edge_count < EDGE_SLOTS) begin
      phase_at[edge_count] = clk_cfg_phase;
      rst_n_at[edge_count] = rst_n;
      rst_clk_at[edge_count] = rst_clk_n;
      rst_cfg_at[edge_count] = rst_cfg_n;
      stage_at[edge_count] = first_stage;
      scan_at[edge_count] = scan_mode;
      port_at[edge_count] = port_handshake;
      cfg_edge_at[edge_count] = 1'b0;
    end
    -> clk_edge;
  end

  // clk_cfg edges and the monitors, evaluated half a period after each clk edge
  reg      checking;
  integer  cfg_rises;
  realtime cfg_rise_time;
  integer  last_cfg_edge;
  integer  split_faults;
  integer  split_edge;
  integer  split_previous;
  integer  phase_faults;
  integer  phase_edge;
  integer  stray_rises;
  integer  port_faults;
  integer  port_edge;
  reg      cfg_edge;
  reg      functional;

  initial begin
    checking = 1'b0;
    cfg_rises = 0;
    cfg_rise_time = 0;
    last_cfg_edge = 0;
  end

  always @(posedge clk_cfg) begin
    cfg_rises = cfg_rises + 1;
    cfg_rise_time = $realtime;
  end

  always @(clk_cfg) begin
    if (checking && clk_cfg !== 1'b0 && clk_cfg !== 1'b1) begin
      stray_rises = stray_rises + 1;
    end
  end

  always @(negedge clk) begin
    if (edge_count > 1 && edge_count < EDGE_SLOTS) begin
      cfg_edge = cfg_rises > 0 && cfg_rise_time > edge_at(edge_count) - 0.0005
                 && cfg_rise_time < edge_at(edge_count) + 0.0005;
      cfg_edge_at[edge_count] = cfg_edge;
      if (checking) begin
        if (cfg_rises > 1 || (cfg_rises == 1 && !cfg_edge)) begin
          stray_rises = stray_rises + 1;
        end
        functional = scan_at[edge_count] === 1'b0 && scan_at[edge_count - 1] === 1'b0;

        if (functional && phase_at[edge_count] !== cfg_edge) begin
          if (phase_faults == 0) begin
            phase_edge = edge_count;
          end
          phase_faults = phase_faults + 1;
        end

        // the split-release fault: a clk_cfg edge one clk period after the previous one
        // with the clk_cfg domain out of reset
        if (functional && cfg_edge && rst_cfg_at[edge_count] === 1'b1 && edge_count - last_cfg_edge < 2) begin
          if (split_faults == 0) begin
            split_edge = edge_count;
            split_previous = last_cfg_edge;
          end
          split_faults = split_faults + 1;
        end

        if ((rst_n_at[edge_count] !== 1'b1 || rst_cfg_at[edge_count] !== 1'b1) && port_at[edge_count] !== 5'd0) begin
          if (port_faults == 0) begin
            port_edge = edge_count;
          end
          port_faults = port_faults + 1;
        end
      end
      cfg_rises = 0;
      if (cfg_edge) begin
        last_cfg_edge = edge_count;
      end
    end
  end

  // results
  integer passed;
  integer failed;
  string  label;

  task check;
    input  ok;
    input string name;
    begin
      if (ok) begin
        passed = passed + 1;
        $display("PASS %0s: %0s", label, name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: %0s", label, name);
      end
    end
  endtask

  // host, driving 1 ns after a clk_cfg edge and sampling at the edge; its clk_cfg edges
  // are the clk edges that end a cycle with clk_cfg_phase high
  integer    waited;
  integer    accept_edge;
  reg        accepted;
  reg        write_done;
  reg [1:0]  write_resp;
  reg        read_done;
  reg [1:0]  read_resp;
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

  task host_edge;
    begin
      @(clk_edge);
      while (sample_phase !== 1'b1) begin
        @(clk_edge);
      end
    end
  endtask

  task host_write;
    input [15:0] address;
    input [31:0] data;
    input        hold_response;
    begin
      #(DRIVE_DELAY);
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
      cfg_wvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = 4'b1111;
      waited = 0;
      accepted = 1'b0;
      while (!accepted && waited < HOST_LIMIT) begin
        host_edge;
        waited = waited + 1;
        accepted = sample_awready === 1'b1 && sample_wready === 1'b1;
      end
      accept_edge = edge_count;

      #(DRIVE_DELAY);
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = !hold_response;
      write_done = 1'b0;
      while (accepted && !write_done && waited < HOST_LIMIT) begin
        host_edge;
        waited = waited + 1;
        write_done = sample_bvalid === 1'b1;
      end
      write_resp = sample_bresp;
      if (!hold_response) begin
        #(DRIVE_DELAY);
        cfg_bready = 1'b0;
      end
    end
  endtask

  task host_read;
    input [15:0] address;
    input        hold_response;
    begin
      #(DRIVE_DELAY);
      cfg_arvalid = 1'b1;
      cfg_araddr = address;
      waited = 0;
      accepted = 1'b0;
      while (!accepted && waited < HOST_LIMIT) begin
        host_edge;
        waited = waited + 1;
        accepted = sample_arready === 1'b1;
      end

      #(DRIVE_DELAY);
      cfg_arvalid = 1'b0;
      cfg_rready = !hold_response;
      read_done = 1'b0;
      while (accepted && !read_done && waited < HOST_LIMIT) begin
        host_edge;
        waited = waited + 1;
        read_done = sample_rvalid === 1'b1;
      end
      read_resp = sample_rresp;
      read_data = sample_rdata;
      if (!hold_response) begin
        #(DRIVE_DELAY);
        cfg_rready = 1'b0;
      end
    end
  endtask

  // one reset: assertion, release with the first stages resolved as given, and an access
  integer  run_count;
  integer  assert_edge;
  integer  release_edge;
  integer  e0;
  integer  index;
  integer  stage;
  reg      ok;
  reg      forcing;
  reg [3:0] resolved;
  realtime to_release;
  realtime to_edge;
  string   row;

  task run_begin;
    begin
      split_faults = 0;
      phase_faults = 0;
      stray_rises = 0;
      port_faults = 0;
    end
  endtask

  task reset_assert;
    input real offset;
    begin
      #(offset);
      rst_n = 1'b0;
      host_idle;
      assert_edge = edge_count;
      #(SETTLE);
      check(rst_clk_n === 1'b0 && rst_cfg_n === 1'b0 && clk_cfg_phase === 1'b1 && port_handshake === 5'd0,
            "rst_clk_n and rst_cfg_n low, clk_cfg_phase high and ready/valid low 0.5 ns after rst_n fell");
      if (!(rst_clk_n === 1'b0 && rst_cfg_n === 1'b0 && clk_cfg_phase === 1'b1 && port_handshake === 5'd0)) begin
        $display("  rst_clk_n %b, rst_cfg_n %b, clk_cfg_phase %b, awready wready arready bvalid rvalid %b",
                 rst_clk_n, rst_cfg_n, clk_cfg_phase, port_handshake);
      end
    end
  endtask

  integer forced_stage;

  task first_stages_resolve;
    begin
      #(to_edge + FORCE_DELAY);
      for (forced_stage = 0; forced_stage < FIRST_STAGES; forced_stage = forced_stage + 1) begin
        first_stage_force(forced_stage, resolved[forced_stage]);
      end
      #(FIRST_STAGE_REGISTER ? FORCE_HOLD : PERIOD + FORCE_HOLD);
      for (forced_stage = 0; forced_stage < FIRST_STAGES; forced_stage = forced_stage + 1) begin
        first_stage_release(forced_stage);
      end
    end
  endtask

  // called just after a clk edge; the release is offset from that edge or, if negative,
  // from the next
  task reset_release;
    input real offset;
    begin
      to_release = offset < 0 ? PERIOD + offset : offset;
      to_edge = offset < 0 ? PERIOD : 0;
      release_edge = offset < 0 ? edge_count + 1 : edge_count;
      if (forcing) begin
        e0 = resolved[0] ? release_edge : release_edge + 1;
      end else begin
        e0 = offset < 0 ? release_edge : release_edge + 1;
      end
      fork
        begin
          #(to_release);
          rst_n = 1'b1;
        end
        if (forcing) begin
          first_stages_resolve;
        end
      join_none
    end
  endtask

  function string edge_name;
    input integer edge_index;
    begin
      if (edge_index - e0 >= -20 && edge_index - e0 <= 40) begin
        edge_name = $sformatf("e%0d (%0.3f ns)", edge_index - e0, edge_at(edge_index));
      end else begin
        edge_name = $sformatf("clk edge at %0.3f ns", edge_at(edge_index));
      end
    end
  endfunction

  task show_edges;
    begin
      $display("  values just before each clk edge, and whether clk_cfg rises at it");
      row = "  clk edge           ";
      for (index = e0 - 2; index <= e0 + 6; index = index + 1) begin
        row = {row, $sformatf(" e%-2d", index - e0)};
      end
      $display("%0s", row);
      row = "  clk_cfg rises      ";
      for (index = e0 - 2; index <= e0 + 6; index = index + 1) row = {row, $sformatf("  %b ", cfg_edge_at[index])};
      $display("%0s", row);
      row = "  clk_cfg_phase      ";
      for (index = e0 - 2; index <= e0 + 6; index = index + 1) row = {row, $sformatf("  %b ", phase_at[index])};
      $display("%0s", row);
      row = "  first stage        ";
      for (index = e0 - 2; index <= e0 + 6; index = index + 1) row = {row, $sformatf("  %b ", stage_at[index])};
      $display("%0s", row);
      row = "  rst_clk_n          ";
      for (index = e0 - 2; index <= e0 + 6; index = index + 1) row = {row, $sformatf("  %b ", rst_clk_at[index])};
      $display("%0s", row);
      row = "  rst_cfg_n          ";
      for (index = e0 - 2; index <= e0 + 6; index = index + 1) row = {row, $sformatf("  %b ", rst_cfg_at[index])};
      $display("%0s", row);
    end
  endtask

  task run_report;
    input [31:0] data;
    reg release_ok;
    reg [5:0] edges_seen;
    reg [5:0] phase_seen;
    begin
      release_ok = 1'b1;

      ok = stage_at[e0] === 1'b0 && stage_at[e0 + 1] === 1'b1;
      check(ok, "first stage of u_clk_reset high after e0");
      release_ok = release_ok & ok;

      ok = rst_clk_at[e0 + 1] === 1'b0 && rst_clk_at[e0 + 2] === 1'b1;
      check(ok, "rst_clk_n high after e1");
      release_ok = release_ok & ok;

      ok = rst_cfg_at[e0 + 2] === 1'b0 && rst_cfg_at[e0 + 3] === 1'b1 && cfg_edge_at[e0 + 2] === 1'b0;
      check(ok, "rst_cfg_n high after e2, which is no clk_cfg edge");
      release_ok = release_ok & ok;

      for (index = 0; index < 6; index = index + 1) begin
        edges_seen[index] = cfg_edge_at[e0 + index];
        phase_seen[index] = phase_at[e0 + index];
      end
      ok = edges_seen === RELEASE_EDGES && phase_seen === RELEASE_EDGES;
      check(ok, "clk_cfg edges at e0, e1, e3 and e5, clk_cfg_phase high before them and low before e2 and e4");
      release_ok = release_ok & ok;

      ok = 1'b1;
      for (index = assert_edge + 1; index <= e0 + 1; index = index + 1) begin
        if (cfg_edge_at[index] !== 1'b1 || phase_at[index] !== 1'b1) begin
          ok = 1'b0;
        end
      end
      check(ok, "clk_cfg edge and clk_cfg_phase high at every clk edge from rst_n falling to e1");
      release_ok = release_ok & ok;
      if (!release_ok) begin
        show_edges;
      end

      check(split_faults == 0, "clk_cfg edges at least two clk periods apart while rst_cfg_n is high");
      if (split_faults != 0) begin
        $display("  %0d clk_cfg edges one clk period after the previous one, first at %0s after %0s",
                 split_faults, edge_name(split_edge), edge_name(split_previous));
      end

      check(phase_faults == 0 && stray_rises == 0,
            "clk_cfg_phase high exactly before the clk edges that are clk_cfg edges");
      if (phase_faults != 0) begin
        $display("  %0d clk edges wrong, first %0s with clk_cfg_phase %b and clk_cfg edge %b", phase_faults,
                 edge_name(phase_edge), phase_at[phase_edge], cfg_edge_at[phase_edge]);
      end
      if (stray_rises != 0) begin
        $display("  %0d rises or unknowns of clk_cfg away from a clk edge", stray_rises);
      end

      check(port_faults == 0, "ready/valid outputs low before every clk edge while rst_n or rst_cfg_n is low");
      if (port_faults != 0) begin
        $display("  %0d clk edges wrong, first %0s with awready wready arready bvalid rvalid %b", port_faults,
                 edge_name(port_edge), port_at[port_edge]);
      end

      check(write_done && accept_edge <= e0 + 3 + ACCEPT_EDGES,
            "write presented from e1 accepted within four clk_cfg cycles of e3");
      if (!(write_done && accept_edge <= e0 + 3 + ACCEPT_EDGES)) begin
        $display("  accepted %b at %0s, answered %b", accepted, edge_name(accept_edge), write_done);
      end
      check(write_done && write_resp === OKAY, "write of PWR_TIMEOUT answered OKAY");
      check(read_done && read_resp === OKAY && read_data === data, "PWR_TIMEOUT read back OKAY with the written value");
      if (!(read_done && read_resp === OKAY && read_data === data)) begin
        $display("  read answered %b with %h, response %b, expected %h", read_done, read_data, read_resp, data);
      end
    end
  endtask

  // the access presented in the first clk_cfg cycle after reset, driven from e1
  task access_after_reset;
    input [31:0] data;
    begin
      while (edge_count < e0 + 1) begin
        @(clk_edge);
      end
      if (edge_count != e0 + 1) begin
        $display("FAIL %0s: the host missed e1", label);
        failed = failed + 1;
      end
      host_write(PWR_TIMEOUT, data, 1'b0);
      host_edge;
      host_read(PWR_TIMEOUT, 1'b0);
    end
  endtask

  task release_run;
    input real release_offset;
    input      window;
    input [3:0] values;
    input real assert_offset;
    reg [31:0] data;
    begin
      label = $sformatf("release %s%0.3f ns", release_offset < 0 ? "-" : "+",
                        release_offset < 0 ? -release_offset : release_offset);
      if (window) begin
        for (stage = 0; stage < FIRST_STAGES; stage = stage + 1) begin
          label = $sformatf("%0s, %0s %b", label, first_stage_name(stage), values[stage]);
        end
      end
      data = 32'h5A00 + run_count;
      run_count = run_count + 1;
      run_begin;

      host_edge;
      repeat (1 + run_count % 2) @(clk_edge);
      reset_assert(assert_offset);
      repeat (3) @(clk_edge);
      forcing = window;
      resolved = values;
      reset_release(release_offset);
      access_after_reset(data);
      run_report(data);
    end
  endtask

  // assertion during an access, then a release outside the recovery window
  task traffic_run;
    input integer which;
    input real    release_offset;
    reg [31:0] data;
    begin
      data = 32'h5A00 + run_count;
      run_count = run_count + 1;
      run_begin;
      host_edge;
      case (which)
        0: begin
          label = "rst_n during a write with bvalid pending";
          host_write(PWR_TIMEOUT, 32'h0000_C3C3, 1'b1);
          #2.0;
          check(cfg_bvalid === 1'b1 && clk_cfg_phase === 1'b0, "bvalid high and clk_cfg_phase low when rst_n fell");
        end
        1: begin
          label = "rst_n during a read with arready high";
          #(DRIVE_DELAY);
          cfg_arvalid = 1'b1;
          cfg_araddr = PWR_TIMEOUT;
          host_edge;
          #2.0;
          check(cfg_arready === 1'b1 && clk_cfg_phase === 1'b0, "arready high and clk_cfg_phase low when rst_n fell");
        end
        default: begin
          label = "rst_n during a read with rvalid pending";
          host_read(PWR_TIMEOUT, 1'b1);
          @(clk_edge);
          #3.0;
          check(cfg_rvalid === 1'b1 && clk_cfg_phase === 1'b1, "rvalid high and clk_cfg_phase high when rst_n fell");
        end
      endcase
      label = $sformatf("%0s, release %s%0.3f ns", label, release_offset < 0 ? "-" : "+",
                        release_offset < 0 ? -release_offset : release_offset);
      reset_assert(0);
      repeat (3) @(clk_edge);
      forcing = 1'b0;
      reset_release(release_offset);
      access_after_reset(data);
      run_report(data);
    end
  endtask

  // scan mode: resets bypassed to rst_n and every clock gate open; then an exit with rst_n
  // asserted and a release
  integer scan_first;
  integer scan_last;
  integer scan_rises;

  task scan_run;
    input real release_offset;
    reg [31:0] data;
    begin
      label = "scan mode";
      data = 32'h5A00 + run_count;
      run_count = run_count + 1;
      run_begin;

      host_edge;
      #2.0;
      scan_mode = 1'b1;
      scan_first = edge_count + 1;

      @(clk_edge);
      #2.0;
      rst_n = 1'b0;
      #(SETTLE);
      ok = rst_clk_n === 1'b0 && rst_cfg_n === 1'b0;
      repeat (2) @(clk_edge);
      #2.0;
      rst_n = 1'b1;
      #(SETTLE);
      ok = ok && rst_clk_n === 1'b1 && rst_cfg_n === 1'b1;
      check(ok, "rst_clk_n and rst_cfg_n follow rst_n both ways within 0.5 ns, without a clk edge");

      @(clk_edge);
      #(DRIVE_DELAY);
      scan_en = 1'b1;
      repeat (SHIFT_EDGES) begin
        @(clk_edge);
        #(DRIVE_DELAY);
        scan_in = $random;
      end
      scan_en = 1'b0;
      scan_in = 20'd0;

      repeat (2) @(clk_edge);
      scan_last = edge_count - 1;
      scan_rises = 0;
      for (index = scan_first; index <= scan_last; index = index + 1) begin
        scan_rises = scan_rises + cfg_edge_at[index];
      end
      check(scan_rises == scan_last - scan_first + 1, "clk_cfg edge at every clk edge");
      if (scan_rises != scan_last - scan_first + 1) begin
        $display("  %0d clk_cfg edges at %0d clk edges", scan_rises, scan_last - scan_first + 1);
      end

      label = $sformatf("scan exit, release %s%0.3f ns", release_offset < 0 ? "-" : "+",
                        release_offset < 0 ? -release_offset : release_offset);
      reset_assert(2.0);
      repeat (2) @(clk_edge);
      #2.0;
      scan_mode = 1'b0;
      repeat (3) @(clk_edge);
      forcing = 1'b0;
      reset_release(release_offset);
      access_after_reset(data);
      run_report(data);
    end
  endtask

  // release offsets from a clk edge across one period, denser in the recovery window
  real offsets [0:OFFSETS-1];
  integer offset;
  integer combination;
  real assert_offsets [0:4];

  initial begin
    offsets[0] = -3.4;   offsets[1] = -3.0;  offsets[2] = -2.5;  offsets[3] = -2.0;
    offsets[4] = -1.5;   offsets[5] = -1.0;  offsets[6] = -0.6;  offsets[7] = -0.3;
    offsets[8] = -0.15;  offsets[9] = 0.0;   offsets[10] = 0.15; offsets[11] = 0.3;
    offsets[12] = 0.6;   offsets[13] = 1.0;  offsets[14] = 1.5;  offsets[15] = 2.0;
    offsets[16] = 2.5;   offsets[17] = 3.0;  offsets[18] = 3.4;  offsets[19] = HALF_PERIOD;
    assert_offsets[0] = 1.2;
    assert_offsets[1] = 2.5;
    assert_offsets[2] = 3.9;
    assert_offsets[3] = 5.3;
    assert_offsets[4] = 6.1;
  end

  initial begin
    #(TIME_LIMIT);
    $display("FAIL simulation stopped at the time limit of %0d ns", TIME_LIMIT);
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

  initial begin
    passed = 0;
    failed = 0;
    run_count = 0;
    rst_n = 1'b0;
    cfg_awaddr = 16'd0;
    cfg_wdata = 32'd0;
    cfg_wstrb = 4'd0;
    cfg_araddr = 16'd0;
    host_idle;
    trig_in = 1'b0;
    rail_mod_pgood = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    label = "start";
    $display("first stages of reset synchronizers: %0d", FIRST_STAGES);

    repeat (4) @(clk_edge);
    #2.0;
    rst_n = 1'b1;
    repeat (8) @(clk_edge);
    checking = 1'b1;

    for (offset = 0; offset < OFFSETS; offset = offset + 1) begin
      if (offsets[offset] >= -WINDOW - 0.0005 && offsets[offset] <= WINDOW + 0.0005) begin
        for (combination = 0; combination < (1 << FIRST_STAGES); combination = combination + 1) begin
          release_run(offsets[offset], 1'b1, combination, assert_offsets[run_count % 5]);
        end
      end else begin
        release_run(offsets[offset], 1'b0, 4'd0, assert_offsets[run_count % 5]);
      end
    end

    traffic_run(0, 1.0);
    traffic_run(1, -2.2);
    traffic_run(2, 2.8);

    scan_run(-1.6);

    label = "end";
    check(edge_count < EDGE_SLOTS, "every clk edge recorded");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
