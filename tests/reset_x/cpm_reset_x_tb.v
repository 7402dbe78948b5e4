`timescale 1ns/1ps

module cpm_reset_x_tb;

  localparam LANES = 4;
  localparam SAMPLE_BITS = 4 * LANES * 14;

  localparam HALF_PERIOD = 3.571;
  localparam IDLE_CYCLES = 3;
  localparam RESET_CYCLES = 4;
  localparam RUN_CYCLES = 400;
  localparam HANDSHAKE_LIMIT = 64;

  localparam [15:0] PWR_TIMEOUT = 16'h000C;
  localparam [31:0] TIMEOUT_VALUE = 32'h0000_1234;
  localparam [1:0] OKAY = 2'b00;

  localparam OUTPUTS = 15;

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

  cpm_top #(
    .LANES (LANES)
  ) dut (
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

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_PERIOD clk = ~clk;
    end
  end

  // cycle count, and clk_cfg_phase in the cycle that ends at the next clk edge
  integer cycle;
  reg     phase_before_edge;

  initial begin
    cycle = 0;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    phase_before_edge = clk_cfg_phase;
  end

  // output checks
  reg     checking;
  integer checks;
  integer first_bad [0:OUTPUTS-1];
  integer bad_count [0:OUTPUTS-1];
  integer index;
  reg [8*16-1:0] output_name [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] violation;

  initial begin
    checking = 1'b0;
    checks = 0;
    output_name[0]  = "cfg_awready";
    output_name[1]  = "cfg_wready";
    output_name[2]  = "cfg_bvalid";
    output_name[3]  = "cfg_bresp";
    output_name[4]  = "cfg_arready";
    output_name[5]  = "cfg_rvalid";
    output_name[6]  = "cfg_rresp";
    output_name[7]  = "cfg_irq";
    output_name[8]  = "clk_cfg_phase";
    output_name[9]  = "rail_mod_en";
    output_name[10] = "dac_valid";
    output_name[11] = "scan_out";
    output_name[12] = "dac_marker";
    output_name[13] = "dac_i";
    output_name[14] = "dac_q";
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      first_bad[index] = -1;
      bad_count[index] = 0;
    end
  end

  // dac_marker, dac_i and dac_q must also be zero while their channel is not valid
  function lane_fields_bad;
    input [3:0]             valid;
    input [SAMPLE_BITS-1:0] field;
    input integer           lane_bits;
    integer channel;
    reg     bad;
    reg [SAMPLE_BITS-1:0] mask;
    begin
      bad = ^field === 1'bx;
      mask = {SAMPLE_BITS{1'b1}} >> (SAMPLE_BITS - lane_bits);
      for (channel = 0; channel < 4; channel = channel + 1) begin
        if (valid[channel] !== 1'b1 && |(field & (mask << (channel * lane_bits))) !== 1'b0) begin
          bad = 1'b1;
        end
      end
      lane_fields_bad = bad;
    end
  endfunction

  always @(clk) begin
    if (checking) begin
      violation[0]  = ^cfg_awready === 1'bx;
      violation[1]  = ^cfg_wready === 1'bx;
      violation[2]  = ^cfg_bvalid === 1'bx;
      violation[3]  = ^cfg_bresp === 1'bx;
      violation[4]  = ^cfg_arready === 1'bx;
      violation[5]  = ^cfg_rvalid === 1'bx;
      violation[6]  = ^cfg_rresp === 1'bx;
      violation[7]  = ^cfg_irq === 1'bx;
      violation[8]  = ^clk_cfg_phase === 1'bx;
      violation[9]  = ^rail_mod_en === 1'bx;
      violation[10] = ^dac_valid === 1'bx;
      violation[11] = ^scan_out === 1'bx;
      violation[12] = lane_fields_bad(dac_valid, {{(SAMPLE_BITS-4*LANES){1'b0}}, dac_marker}, LANES);
      violation[13] = lane_fields_bad(dac_valid, dac_i, LANES * 14);
      violation[14] = lane_fields_bad(dac_valid, dac_q, LANES * 14);
      checks = checks + 1;
      for (index = 0; index < OUTPUTS; index = index + 1) begin
        if (violation[index]) begin
          if (bad_count[index] == 0) begin
            first_bad[index] = cycle;
          end
          bad_count[index] = bad_count[index] + 1;
        end
      end
    end
  end

  // control port host, on clk_cfg edges
  task cfg_wait;
    begin
      @(posedge clk);
      while (phase_before_edge !== 1'b1) begin
        @(posedge clk);
      end
    end
  endtask

  reg [1:0]  write_resp;
  reg [1:0]  read_resp;
  reg [31:0] read_data;
  reg        write_done;
  reg        read_done;
  integer    wait_count;

  // inputs change 1 ns after a clk_cfg edge, outputs are sampled at the edge
  task cfg_write;
    input [15:0] address;
    input [31:0] data;
    begin
      cfg_wait;
      #1;
      cfg_awvalid = 1'b1;
      cfg_awaddr = address;
      cfg_wvalid = 1'b1;
      cfg_wdata = data;
      cfg_wstrb = 4'b1111;
      wait_count = 0;
      cfg_wait;
      while (!(cfg_awready === 1'b1 && cfg_wready === 1'b1) && wait_count < HANDSHAKE_LIMIT) begin
        wait_count = wait_count + 1;
        cfg_wait;
      end

      #1;
      cfg_awvalid = 1'b0;
      cfg_wvalid = 1'b0;
      cfg_bready = 1'b1;
      cfg_wait;
      while (cfg_bvalid !== 1'b1 && wait_count < HANDSHAKE_LIMIT) begin
        wait_count = wait_count + 1;
        cfg_wait;
      end
      write_resp = cfg_bresp;
      write_done = wait_count < HANDSHAKE_LIMIT;
      $display("write to 0x%h answered %b in cycle %0d", address, write_resp, cycle);

      #1;
      cfg_bready = 1'b0;
    end
  endtask

  task cfg_read;
    input [15:0] address;
    begin
      cfg_wait;
      #1;
      cfg_arvalid = 1'b1;
      cfg_araddr = address;
      wait_count = 0;
      cfg_wait;
      while (cfg_arready !== 1'b1 && wait_count < HANDSHAKE_LIMIT) begin
        wait_count = wait_count + 1;
        cfg_wait;
      end

      #1;
      cfg_arvalid = 1'b0;
      cfg_rready = 1'b1;
      cfg_wait;
      while (cfg_rvalid !== 1'b1 && wait_count < HANDSHAKE_LIMIT) begin
        wait_count = wait_count + 1;
        cfg_wait;
      end
      read_resp = cfg_rresp;
      read_data = cfg_rdata;
      read_done = wait_count < HANDSHAKE_LIMIT;
      $display("read of 0x%h answered %b with 0x%h in cycle %0d", address, read_resp, read_data, cycle);

      #1;
      cfg_rready = 1'b0;
    end
  endtask

  // stimulus
  integer passed;
  integer failed;
  integer check_start;
  integer release_cycle;
  reg     start_unknown;

  task result;
    input         ok;
    input [8*64-1:0] name;
    input [8*64-1:0] detail;
    begin
      if (ok) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s: %0s", name, detail);
      end
    end
  endtask

  initial begin
    passed = 0;
    failed = 0;
    rst_n = 1'b1;
    cfg_awvalid = 1'b0;
    cfg_awaddr = 16'd0;
    cfg_wvalid = 1'b0;
    cfg_wdata = 32'd0;
    cfg_wstrb = 4'd0;
    cfg_bready = 1'b0;
    cfg_arvalid = 1'b0;
    cfg_araddr = 16'd0;
    cfg_rready = 1'b0;
    trig_in = 1'b0;
    rail_mod_pgood = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;

    write_done = 1'b0;
    read_done = 1'b0;

    // every flop is unknown until rst_n is asserted, and the checks start at
    // the first clk edge after that
    repeat (IDLE_CYCLES) @(posedge clk);
    start_unknown = ^{cfg_awready, cfg_bvalid, cfg_rvalid, dac_valid, rail_mod_en} === 1'bx;
    #1;
    rst_n = 1'b0;
    checking = 1'b1;
    check_start = cycle;
    repeat (RESET_CYCLES) @(posedge clk);
    #1;
    rst_n = 1'b1;
    release_cycle = cycle;

    repeat (20) @(posedge clk);
    cfg_write(PWR_TIMEOUT, TIMEOUT_VALUE);
    cfg_read(PWR_TIMEOUT);

    while (cycle < release_cycle + RUN_CYCLES) begin
      @(posedge clk);
    end
    @(negedge clk);
    checking = 1'b0;

    $display("rst_n asserted in cycle %0d and released in cycle %0d, outputs checked at %0d clk edges up to cycle %0d",
             check_start, release_cycle, checks, cycle);
    for (index = 0; index < OUTPUTS; index = index + 1) begin
      if (bad_count[index] == 0) begin
        passed = passed + 1;
        $display("PASS %0s known%0s", output_name[index], index >= 12 ? " and zero while not valid" : "");
      end else begin
        failed = failed + 1;
        $display("FAIL %0s unknown%0s at %0d clk edges, first in cycle %0d", output_name[index],
                 index >= 12 ? " or nonzero while not valid" : "", bad_count[index], first_bad[index]);
      end
    end
    result(start_unknown, "registers unknown before reset", "outputs known before rst_n was asserted");
    result(write_done && write_resp === OKAY, "write of PWR_TIMEOUT answered OKAY", "no OKAY response");
    result(read_done && read_resp === OKAY, "read of PWR_TIMEOUT answered OKAY", "no OKAY response");
    result(read_done && read_data === TIMEOUT_VALUE, "read of PWR_TIMEOUT returns the written value", "wrong or unknown data");
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
