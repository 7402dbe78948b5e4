`timescale 1ns/1ps

module cpm_power_cycle_tb;

  localparam LANES = 4;
  localparam CHANNELS = 4;
  localparam CHANNEL_BITS = LANES * 14;
  localparam SAMPLE_BITS = CHANNELS * CHANNEL_BITS;
  localparam GROUP_BITS = 2 * CHANNEL_BITS + LANES;
  localparam GROUP_SLOTS = 1024;
  localparam BURSTS = 2;
  localparam WRITE_SLOTS = 4096;
  localparam INPUT_BITS = 1 + 32 + 6 + 4 + 3 + 2 + 3 * 32 + 1 + 8 + 1 + 8 + 1 + 32 + 1 + 1 + 1 + 4;

  localparam HALF_PERIOD = 3.571;
  localparam CLOCK_SETTLE = 0.001;
  localparam RAIL_RISE = 60;
  localparam RAIL_FALL = 20;
  localparam RESET_EDGES = 32;
  localparam STANDBY_CYCLES = 300;
  localparam HELD_CYCLES = 60;
  localparam ARM_LATENCY = 48;
  localparam HANDSHAKE_LIMIT = 64;
  localparam POLL_LIMIT = 200;
  localparam BURST_LIMIT = 2000;
  localparam CYCLE_LIMIT = 40000;

  localparam [15:0] PWR_CTRL = 16'h0004;
  localparam [15:0] PWR_STATUS = 16'h0008;
  localparam [15:0] CTRL = 16'h000;
  localparam [15:0] STATUS = 16'h004;
  localparam [15:0] STEP = 16'h010;
  localparam [15:0] BOUND3 = 16'h02C;
  localparam [15:0] PLAYBACK = 16'h400;
  localparam [15:0] PULSE = 16'h800;
  localparam [2:0] ST_OFF = 3'd0;
  localparam [2:0] ST_ON = 3'd4;
  localparam [1:0] OKAY = 2'b00;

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
  wire [CHANNELS-1:0]    dac_valid;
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

  // clock
  initial begin
    clk = 1'b0;
    forever begin
      #HALF_PERIOD clk = ~clk;
    end
  end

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

  // results, and checks from the assertion of rst_n
  integer passed;
  integer failed;
  reg     checking;

  initial begin
    checking = 1'b0;
  end

  task result;
    input            ok;
    input [8*72-1:0] name;
    begin
      if (ok) begin
        passed = passed + 1;
        $display("PASS %0s", name);
      end else begin
        failed = failed + 1;
        $display("FAIL %0s", name);
      end
    end
  endtask

  // partition pins
  `define PARTITION_INPUTS(inst) {dut.inst.srst, dut.inst.set_step, dut.inst.set_index, dut.inst.set_inc_shift, \
    dut.inst.set_gain, dut.inst.set_pulse_len, dut.inst.set_bound1, dut.inst.set_bound2, dut.inst.set_bound3, \
    dut.inst.sym_run, dut.inst.sym_data, dut.inst.tbl_we, dut.inst.tbl_addr, dut.inst.tbl_hi, dut.inst.tbl_data, \
    dut.inst.bist_start, dut.inst.scan_en, dut.inst.scan_mode, dut.inst.scan_in}

  wire [INPUT_BITS-1:0] chan_inputs [0:CHANNELS-1];
  wire [CHANNELS-1:0]   chan_clock;
  wire [CHANNELS-1:0]   chan_srst;

  assign chan_inputs[0] = `PARTITION_INPUTS(u_chan0);
  assign chan_inputs[1] = `PARTITION_INPUTS(u_chan1);
  assign chan_inputs[2] = `PARTITION_INPUTS(u_chan2);
  assign chan_inputs[3] = `PARTITION_INPUTS(u_chan3);
  assign chan_clock = {dut.u_chan3.clk, dut.u_chan2.clk, dut.u_chan1.clk, dut.u_chan0.clk};
  assign chan_srst = {dut.u_chan3.srst, dut.u_chan2.srst, dut.u_chan1.srst, dut.u_chan0.srst};

  // With the partitions as RTL, the partition's outputs are forced unknown while VDD_MOD is
  // off, and every flop and SRAM word inside it is made unknown when the rail drops and when
  // it comes back. Output registers keep the forced x after the release, until srst clears
  // them. With the partitions as netlists, see PARTITION_NETLIST below.
  `define PARTITION_OFF(inst) \
    force dut.inst.sym_req = {2{1'bx}}; \
    force dut.inst.bist_done = 1'bx; \
    force dut.inst.bist_fail = 1'bx; \
    force dut.inst.smp_i = {CHANNEL_BITS{1'bx}}; \
    force dut.inst.smp_q = {CHANNEL_BITS{1'bx}}; \
    force dut.inst.smp_valid = 1'bx; \
    force dut.inst.smp_marker = {LANES{1'bx}}; \
    force dut.inst.scan_out = 4'bxxxx; \
    lost_bits = lost_bits + $power_loss(dut.inst);

  `define PARTITION_ON(inst) \
    lost_bits = lost_bits + $power_loss(dut.inst); \
    release dut.inst.sym_req; \
    release dut.inst.bist_done; \
    release dut.inst.bist_fail; \
    release dut.inst.smp_i; \
    release dut.inst.smp_q; \
    release dut.inst.smp_valid; \
    release dut.inst.smp_marker; \
    release dut.inst.scan_out;

  // VDD_MOD is off from the fall of rail_mod_en and on RAIL_RISE cycles after its rise.
  // Power-good follows the rail up, and goes down RAIL_FALL cycles late.
  reg                  powered;
  reg [2*CHANNELS-1:0] reset_state;
  integer              rail_high_cycles;
  integer              rail_low_cycles;
  integer              power_losses;
  integer              power_ups;
  integer              lost_bits;

`ifdef PARTITION_NETLIST
  // The partitions are netlists whose kit cells are run-time variants on VDD_MOD, written by
  // prepare_netlist.py: while vdd_mod_off is x, every cell output is x, every flop and latch
  // state is made x as the rail drops and again as it comes back, and nothing is loaded into
  // it. Nothing is forced: the checks below find every partition output unknown while the
  // rail is off, and every flop and latch state unknown after each power loss. The SRAM
  // models are cleared as with the RTL. +partition_power_kept keeps vdd_mod_off at 0, a power
  // loss that does not reach the cells, which those checks must report.
  reg     partition_power_kept;
  integer states_lost;
  integer states_kept;
  integer state_checks;
  wire    vdd_mod_off = powered || partition_power_kept ? 1'b0 : 1'bx;

  `include "partition.vh"

  initial begin
    partition_power_kept = $test$plusargs("partition_power_kept");
    states_lost = 0;
    states_kept = 0;
    state_checks = 0;
  end

  task state_kept;
    input [8*256-1:0] name;
    begin
      states_kept = states_kept + 1;
      if (states_kept <= 10) begin
        $display("FAIL partition state %0s %0s with the rail off in cycle %0d", name,
                 partition_power_kept ? "kept" : "known", cycle);
      end
    end
  endtask
`endif

  initial begin
    powered = 1'b0;
    rail_mod_pgood = 1'b0;
    rail_high_cycles = 0;
    rail_low_cycles = 0;
    power_losses = 0;
    power_ups = 0;
    lost_bits = 0;
    #0;
    rail_off;
  end

  task rail_off;
    begin
      powered = 1'b0;
`ifdef PARTITION_NETLIST
      partition_srams_lost;
`else
      `PARTITION_OFF(u_chan0)
      `PARTITION_OFF(u_chan1)
      `PARTITION_OFF(u_chan2)
      `PARTITION_OFF(u_chan3)
`endif
    end
  endtask

  task rail_on;
    begin
`ifdef PARTITION_NETLIST
      // the flop and latch states at the end of the time off, after every power loss
      if (power_ups > 0) begin
        check_partition_states;
        state_checks = state_checks + 1;
      end
      partition_srams_lost;
`else
      `PARTITION_ON(u_chan0)
      `PARTITION_ON(u_chan1)
      `PARTITION_ON(u_chan2)
      `PARTITION_ON(u_chan3)
`endif
      powered = 1'b1;
      power_ups = power_ups + 1;
    end
  endtask

  always @(rail_mod_en) begin
    if (rail_mod_en !== 1'b1 && powered) begin
      power_losses = power_losses + 1;
      rail_off;
    end
  end

  always @(negedge clk) begin
    if (rail_mod_en === 1'b1) begin
      rail_high_cycles = rail_high_cycles + 1;
      rail_low_cycles = 0;
    end else begin
      rail_low_cycles = rail_low_cycles + 1;
      rail_high_cycles = 0;
    end
    if (!powered && rail_high_cycles >= RAIL_RISE) begin
      reset_state = 0;
      rail_on;
    end
    if (powered) begin
      rail_mod_pgood = 1'b1;
    end else if (rail_low_cycles >= RAIL_FALL) begin
      rail_mod_pgood = 1'b0;
    end
  end

  // partition inputs held low while the rail is off, and srst high at the first clock
  // edges after it comes back
  integer            input_faults;
  integer            clock_faults;
  integer            reset_faults;
  integer            reset_edges [0:CHANNELS-1];
  integer            fewest_reset_edges;
  reg [CHANNELS-1:0] clock_last;
  integer            edge_channel;
  integer            clock_channel;
  integer            input_channel;

  initial begin
    input_faults = 0;
    clock_faults = 0;
    reset_faults = 0;
    fewest_reset_edges = -1;
    reset_state = 0;
    clock_last = 0;
  end

  // The clock tree reaches the four gates through different numbers of zero-delay
  // buffers, so the partition clocks of one clk edge change in different delta cycles.
  // They are therefore judged 1 ps after a change, once the time step has settled, and
  // also as the rail drops, so that a clock still high then is caught.
  always @(chan_clock or negedge powered) begin
    #CLOCK_SETTLE;
    for (clock_channel = 0; clock_channel < CHANNELS; clock_channel = clock_channel + 1) begin
      if (checking && !powered && chan_clock[clock_channel] !== 1'b0) begin
        clock_faults = clock_faults + 1;
        if (clock_faults <= 4) begin
          $display("FAIL channel %0d clock %b with the rail off in cycle %0d", clock_channel,
                   chan_clock[clock_channel], cycle);
        end
      end
    end
  end

  // The other input pins are judged in the same way, 1 ps after any of them changes and as
  // the rail drops. A setting held high across the Off sequence changes at no other time.
  wire [CHANNELS*INPUT_BITS-1:0] input_pins = {chan_inputs[3], chan_inputs[2], chan_inputs[1], chan_inputs[0]};

  always @(input_pins or negedge powered) begin
    #CLOCK_SETTLE;
    if (checking && !powered) begin
      for (input_channel = 0; input_channel < CHANNELS; input_channel = input_channel + 1) begin
        if (chan_inputs[input_channel] !== {INPUT_BITS{1'b0}}) begin
          input_faults = input_faults + 1;
          if (input_faults <= 8) begin
            report_inputs(input_channel);
          end
        end
      end
    end
  end

`ifdef PARTITION_NETLIST
  // Every partition output pin is unknown while the rail is off, judged as the inputs are (as
  // the rail drops and at any change while it is off), and also when the checks begin, in
  // the first time off.
  localparam OUTPUT_BITS = 2 + 1 + 1 + 2 * CHANNEL_BITS + 1 + LANES + 4;
  localparam OUTPUT_PINS = 8;

  `define PARTITION_OUTPUTS(inst) {dut.inst.sym_req, dut.inst.bist_done, dut.inst.bist_fail, dut.inst.smp_i, \
    dut.inst.smp_q, dut.inst.smp_valid, dut.inst.smp_marker, dut.inst.scan_out}

  wire [OUTPUT_BITS-1:0]          chan_outputs [0:CHANNELS-1];
  wire [CHANNELS*OUTPUT_BITS-1:0] output_pins;
  integer                         output_faults;
  integer                         output_checks;
  integer                         output_channel;
  reg [8*16-1:0]                  output_pin_name [0:OUTPUT_PINS-1];
  integer                         output_pin_width [0:OUTPUT_PINS-1];

  assign chan_outputs[0] = `PARTITION_OUTPUTS(u_chan0);
  assign chan_outputs[1] = `PARTITION_OUTPUTS(u_chan1);
  assign chan_outputs[2] = `PARTITION_OUTPUTS(u_chan2);
  assign chan_outputs[3] = `PARTITION_OUTPUTS(u_chan3);
  assign output_pins = {chan_outputs[3], chan_outputs[2], chan_outputs[1], chan_outputs[0]};

  initial begin
    output_faults = 0;
    output_checks = 0;
    output_pin_name[0] = "sym_req";    output_pin_width[0] = 2;
    output_pin_name[1] = "bist_done";  output_pin_width[1] = 1;
    output_pin_name[2] = "bist_fail";  output_pin_width[2] = 1;
    output_pin_name[3] = "smp_i";      output_pin_width[3] = CHANNEL_BITS;
    output_pin_name[4] = "smp_q";      output_pin_width[4] = CHANNEL_BITS;
    output_pin_name[5] = "smp_valid";  output_pin_width[5] = 1;
    output_pin_name[6] = "smp_marker"; output_pin_width[6] = LANES;
    output_pin_name[7] = "scan_out";   output_pin_width[7] = 4;
  end

  always @(output_pins or negedge powered or posedge checking) begin
    #CLOCK_SETTLE;
    if (checking && !powered) begin
      output_checks = output_checks + 1;
      for (output_channel = 0; output_channel < CHANNELS; output_channel = output_channel + 1) begin
        if ((chan_outputs[output_channel] ^ chan_outputs[output_channel]) !== {OUTPUT_BITS{1'bx}}) begin
          output_faults = output_faults + 1;
          if (output_faults <= CHANNELS) begin
            report_outputs(output_channel);
          end
        end
      end
    end
  end

  // each pin with a known bit, and how many of its bits are known
  task report_outputs;
    input integer channel_index;
    integer               pin;
    integer               low;
    integer               index;
    integer               known;
    reg [OUTPUT_BITS-1:0] value;
    begin
      value = chan_outputs[channel_index];
      low = OUTPUT_BITS;
      for (pin = 0; pin < OUTPUT_PINS; pin = pin + 1) begin
        low = low - output_pin_width[pin];
        known = 0;
        for (index = low; index < low + output_pin_width[pin]; index = index + 1) begin
          if (value[index] === 1'b0 || value[index] === 1'b1) begin
            known = known + 1;
          end
        end
        if (known > 0) begin
          $display("FAIL channel %0d %0s %0d of %0d bits known with the rail off at %.3f ns in cycle %0d",
                   channel_index, output_pin_name[pin], known, output_pin_width[pin], $realtime, cycle);
        end
      end
    end
  endtask
`endif

  always @(chan_clock) begin
    for (edge_channel = 0; edge_channel < CHANNELS; edge_channel = edge_channel + 1) begin
      if (chan_clock[edge_channel] === 1'b1 && clock_last[edge_channel] !== 1'b1) begin
        partition_edge(edge_channel);
      end
    end
    clock_last = chan_clock;
  end

  task partition_edge;
    input integer c;
    begin
      if (powered) begin
        case (reset_state[2*c +: 2])
          2'd0: begin
            reset_edges[c] = 1;
            reset_state[2*c +: 2] = 2'd1;
            if (chan_srst[c] !== 1'b1) begin
              reset_faults = reset_faults + 1;
              $display("FAIL channel %0d first clock edge after power-up with srst %b in cycle %0d",
                       c, chan_srst[c], cycle);
            end
          end
          2'd1: begin
            if (chan_srst[c] === 1'b1) begin
              reset_edges[c] = reset_edges[c] + 1;
            end else begin
              reset_state[2*c +: 2] = 2'd2;
              if (fewest_reset_edges < 0 || reset_edges[c] < fewest_reset_edges) begin
                fewest_reset_edges = reset_edges[c];
              end
              if (reset_edges[c] < RESET_EDGES) begin
                reset_faults = reset_faults + 1;
                $display("FAIL channel %0d srst high for %0d clock edges after power-up", c, reset_edges[c]);
              end
            end
          end
          default: ;
        endcase
      end
    end
  endtask

  // pin names and widths in the order of chan_inputs, from its top bit
  localparam PINS = 19;

  reg [8*16-1:0] pin_name [0:PINS-1];
  integer        pin_width [0:PINS-1];

  initial begin
    pin_name[0]  = "srst";          pin_width[0]  = 1;
    pin_name[1]  = "set_step";      pin_width[1]  = 32;
    pin_name[2]  = "set_index";     pin_width[2]  = 6;
    pin_name[3]  = "set_inc_shift"; pin_width[3]  = 4;
    pin_name[4]  = "set_gain";      pin_width[4]  = 3;
    pin_name[5]  = "set_pulse_len"; pin_width[5]  = 2;
    pin_name[6]  = "set_bound1";    pin_width[6]  = 32;
    pin_name[7]  = "set_bound2";    pin_width[7]  = 32;
    pin_name[8]  = "set_bound3";    pin_width[8]  = 32;
    pin_name[9]  = "sym_run";       pin_width[9]  = 1;
    pin_name[10] = "sym_data";      pin_width[10] = 8;
    pin_name[11] = "tbl_we";        pin_width[11] = 1;
    pin_name[12] = "tbl_addr";      pin_width[12] = 8;
    pin_name[13] = "tbl_hi";        pin_width[13] = 1;
    pin_name[14] = "tbl_data";      pin_width[14] = 32;
    pin_name[15] = "bist_start";    pin_width[15] = 1;
    pin_name[16] = "scan_en";       pin_width[16] = 1;
    pin_name[17] = "scan_mode";     pin_width[17] = 1;
    pin_name[18] = "scan_in";       pin_width[18] = 4;
  end

  task report_inputs;
    input integer channel_index;
    integer              pin;
    integer              low;
    reg [INPUT_BITS-1:0] value;
    reg [31:0]           field;
    reg [31:0]           mask;
    begin
      value = chan_inputs[channel_index];
      low = INPUT_BITS;
      for (pin = 0; pin < PINS; pin = pin + 1) begin
        low = low - pin_width[pin];
        mask = {32{1'b1}} >> (32 - pin_width[pin]);
        field = (value >> low) & mask;
        if (field !== 32'd0) begin
          $display("FAIL channel %0d %0s %0h with the rail off at %.3f ns in cycle %0d", channel_index,
                   pin_name[pin], field, $realtime, cycle);
        end
      end
    end
  endtask

  // unknowns in the top's flops, by checks generated from the netlist, or by a check of
  // every register of the top's RTL
  reg             flop_checking;
  integer         flops_unknown;
  integer         flop_check_cycles;
  integer         flop_total;

  `include "flops.vh"

  reg [FLOPS-1:0] flop_bad;

  initial begin
    flop_checking = 1'b0;
    flop_total = 0;
    flop_bad = {FLOPS{1'b0}};
    flops_unknown = 0;
    flop_check_cycles = 0;
  end

  task flop_unknown;
    input integer       index;
    input [8*256-1:0]   name;
    begin
      if (!flop_bad[index]) begin
        flop_bad[index] = 1'b1;
        flops_unknown = flops_unknown + 1;
        if (flops_unknown <= 10) begin
          $display("FAIL flop %0s unknown in cycle %0d", name, cycle);
        end
      end
    end
  endtask

  always @(negedge clk) begin
    if (flop_checking) begin
      check_flops;
      flop_check_cycles = flop_check_cycles + 1;
    end
  end

  // unknowns at the ports, and dac bits that are not zero while their channel is not valid
  localparam OUTPUTS = 16;

  integer           port_checks;
  integer           port_bad [0:OUTPUTS-1];
  integer           port_first [0:OUTPUTS-1];
  reg [8*16-1:0]    port_name [0:OUTPUTS-1];
  reg [OUTPUTS-1:0] port_violation;
  integer           output_index;

  initial begin
    port_checks = 0;
    port_name[0]  = "cfg_awready";
    port_name[1]  = "cfg_wready";
    port_name[2]  = "cfg_bvalid";
    port_name[3]  = "cfg_bresp";
    port_name[4]  = "cfg_arready";
    port_name[5]  = "cfg_rvalid";
    port_name[6]  = "cfg_rdata";
    port_name[7]  = "cfg_rresp";
    port_name[8]  = "cfg_irq";
    port_name[9]  = "clk_cfg_phase";
    port_name[10] = "rail_mod_en";
    port_name[11] = "dac_valid";
    port_name[12] = "scan_out";
    port_name[13] = "dac_marker";
    port_name[14] = "dac_i";
    port_name[15] = "dac_q";
    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
      port_bad[output_index] = 0;
      port_first[output_index] = -1;
    end
  end

  function lane_fields_bad;
    input [CHANNELS-1:0]    valid;
    input [SAMPLE_BITS-1:0] field;
    input integer           lane_bits;
    integer c;
    reg     bad;
    reg [SAMPLE_BITS-1:0] mask;
    begin
      bad = ^field === 1'bx;
      mask = {SAMPLE_BITS{1'b1}} >> (SAMPLE_BITS - lane_bits);
      for (c = 0; c < CHANNELS; c = c + 1) begin
        if (valid[c] !== 1'b1 && |(field & (mask << (c * lane_bits))) !== 1'b0) begin
          bad = 1'b1;
        end
      end
      lane_fields_bad = bad;
    end
  endfunction

  always @(clk) begin
    if (checking) begin
      port_violation[0]  = ^cfg_awready === 1'bx;
      port_violation[1]  = ^cfg_wready === 1'bx;
      port_violation[2]  = ^cfg_bvalid === 1'bx;
      port_violation[3]  = ^cfg_bresp === 1'bx;
      port_violation[4]  = ^cfg_arready === 1'bx;
      port_violation[5]  = ^cfg_rvalid === 1'bx;
      port_violation[6]  = ^cfg_rdata === 1'bx;
      port_violation[7]  = ^cfg_rresp === 1'bx;
      port_violation[8]  = ^cfg_irq === 1'bx;
      port_violation[9]  = ^clk_cfg_phase === 1'bx;
      port_violation[10] = ^rail_mod_en === 1'bx;
      port_violation[11] = ^dac_valid === 1'bx;
      port_violation[12] = ^scan_out === 1'bx;
      port_violation[13] = lane_fields_bad(dac_valid, {{(SAMPLE_BITS-4*LANES){1'b0}}, dac_marker}, LANES);
      port_violation[14] = lane_fields_bad(dac_valid, dac_i, CHANNEL_BITS);
      port_violation[15] = lane_fields_bad(dac_valid, dac_q, CHANNEL_BITS);
      port_checks = port_checks + 1;
      for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
        if (port_violation[output_index]) begin
          if (port_bad[output_index] == 0) begin
            port_first[output_index] = cycle;
          end
          port_bad[output_index] = port_bad[output_index] + 1;
        end
      end
    end
  end

  // samples against the reference model
  reg [GROUP_BITS-1:0] expected [0:BURSTS*CHANNELS*GROUP_SLOTS-1];
  reg [31:0]           group_count [0:BURSTS*CHANNELS-1];
  integer              burst;
  reg [CHANNELS-1:0]   playing;
  reg [CHANNELS-1:0]   started;
  integer              groups_seen [0:CHANNELS-1];
  integer              arm_cycle [0:CHANNELS-1];
  integer              groups_compared;
  integer              groups_wrong;
  integer              burst_faults;
  integer              channel;
  reg [GROUP_BITS-1:0] wanted;
  reg [GROUP_BITS-1:0] seen;

  initial begin
    burst = 0;
    playing = 0;
    started = 0;
    groups_compared = 0;
    groups_wrong = 0;
    burst_faults = 0;
  end

  always @(negedge clk) begin
    for (channel = 0; channel < CHANNELS; channel = channel + 1) begin
      if (dac_valid[channel] === 1'b1) begin
        if (!playing[channel]) begin
          burst_faults = burst_faults + 1;
          $display("FAIL channel %0d dac_valid high with no burst in cycle %0d", channel, cycle);
        end else if (groups_seen[channel] >= group_count[burst * CHANNELS + channel]) begin
          burst_faults = burst_faults + 1;
          $display("FAIL channel %0d more than %0d groups in burst %0d", channel, groups_seen[channel], burst);
        end else begin
          wanted = expected[(burst * CHANNELS + channel) * GROUP_SLOTS + groups_seen[channel]];
          seen = {dac_i[channel*CHANNEL_BITS +: CHANNEL_BITS], dac_q[channel*CHANNEL_BITS +: CHANNEL_BITS],
                  dac_marker[channel*LANES +: LANES]};
          groups_compared = groups_compared + 1;
          if (seen !== wanted) begin
            groups_wrong = groups_wrong + 1;
            if (groups_wrong <= 8) begin
              $display("FAIL channel %0d burst %0d group %0d in cycle %0d: %h, expected %h",
                       channel, burst, groups_seen[channel], cycle, seen, wanted);
            end
          end
        end
        started[channel] = 1'b1;
        groups_seen[channel] = groups_seen[channel] + 1;
      end else if (playing[channel] && started[channel]) begin
        playing[channel] = 1'b0;
        if (groups_seen[channel] != group_count[burst * CHANNELS + channel]) begin
          burst_faults = burst_faults + 1;
          $display("FAIL channel %0d burst %0d ended after %0d groups, expected %0d", channel, burst,
                   groups_seen[channel], group_count[burst * CHANNELS + channel]);
        end
      end else if (playing[channel] && cycle > arm_cycle[channel] + ARM_LATENCY) begin
        playing[channel] = 1'b0;
        burst_faults = burst_faults + 1;
        $display("FAIL channel %0d burst %0d did not start within %0d cycles of ARM", channel, burst, ARM_LATENCY);
      end
    end
  end

  // control port host, driving 1 ns after a clk_cfg edge and sampling at the edge
  reg [1:0]  write_resp;
  reg [1:0]  read_resp;
  reg [31:0] read_data;
  reg        write_done;
  reg        read_done;
  integer    wait_count;
  integer    writes_okay;
  integer    access_faults;

  initial begin
    writes_okay = 0;
    access_faults = 0;
  end

  task cfg_wait;
    begin
      @(posedge clk);
      while (phase_before_edge !== 1'b1) begin
        @(posedge clk);
      end
    end
  endtask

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

      #1;
      cfg_rready = 1'b0;
    end
  endtask

  task write_reg;
    input [15:0] address;
    input [31:0] data;
    begin
      cfg_write(address, data);
      if (write_done && write_resp === OKAY) begin
        writes_okay = writes_okay + 1;
      end else begin
        access_faults = access_faults + 1;
        $display("FAIL write of %h to %h answered %b in cycle %0d", data, address, write_resp, cycle);
      end
    end
  endtask

  task read_reg;
    input [15:0] address;
    begin
      cfg_read(address);
      if (!read_done || read_resp !== OKAY) begin
        access_faults = access_faults + 1;
        $display("FAIL read of %h answered %b in cycle %0d", address, read_resp, cycle);
      end
    end
  endtask

  function [15:0] channel_base;
    input integer c;
    begin
      channel_base = 16'h1000 * (c + 1);
    end
  endfunction

  // power sequence
  integer polls;

  task wait_power_state;
    input [2:0]      state;
    input [8*72-1:0] name;
    begin
      polls = 0;
      read_reg(PWR_STATUS);
      while (read_data[2:0] !== state && polls < POLL_LIMIT) begin
        polls = polls + 1;
        read_reg(PWR_STATUS);
      end
      result(read_data[2:0] === state, name);
    end
  endtask

  task power_on;
    begin
      write_reg(PWR_CTRL, 32'h1);
      wait_power_state(ST_ON, "power state ON after the On sequence");
    end
  endtask

  task power_off;
    begin
      write_reg(PWR_CTRL, 32'h0);
      wait_power_state(ST_OFF, "power state OFF after the Off sequence");
      result(rail_mod_en === 1'b0 && !powered, "rail_mod_en low in OFF");
    end
  endtask

  // loads and bursts from the reference model
  reg [31:0] load_count [0:1];
  reg [47:0] load_first [0:WRITE_SLOTS-1];
  reg [47:0] load_second [0:WRITE_SLOTS-1];
  reg [47:0] load;
  reg        skip_reload;
  integer    entry;
  integer    pulse_writes;

  task run_load;
    input second;
    input skip_pulse;
    begin
      pulse_writes = 0;
      for (entry = 0; entry < load_count[second]; entry = entry + 1) begin
        load = second ? load_second[entry] : load_first[entry];
        if (load[43:32] >= PULSE) begin
          pulse_writes = pulse_writes + 1;
        end
        if (!(skip_pulse && load[43:32] >= PULSE)) begin
          write_reg(load[47:32], load[31:0]);
        end
      end
      $display("load of %0d register writes, %0d of them to the pulse tables%0s", entry, pulse_writes,
               skip_pulse ? ", which are skipped" : "");
    end
  endtask

  integer burst_start;

  task play;
    input integer which;
    integer c;
    begin
      burst = which;
      for (c = 0; c < CHANNELS; c = c + 1) begin
        groups_seen[c] = 0;
        started[c] = 1'b0;
        arm_cycle[c] = CYCLE_LIMIT;
        playing[c] = 1'b1;
        write_reg(channel_base(c) + CTRL, 32'h1);
        arm_cycle[c] = cycle;
      end
      burst_start = cycle;
      while (playing !== {CHANNELS{1'b0}} && cycle < burst_start + BURST_LIMIT) begin
        @(posedge clk);
      end
      result(playing === {CHANNELS{1'b0}}, "every burst ended");
      for (c = 0; c < CHANNELS; c = c + 1) begin
        polls = 0;
        read_reg(channel_base(c) + STATUS);
        while (read_data[2] === 1'b1 && polls < POLL_LIMIT) begin
          polls = polls + 1;
          read_reg(channel_base(c) + STATUS);
        end
        result(read_data === 32'h8, "STATUS done and not busy after the burst");
      end
    end
  endtask

  // sequence
  integer    c;
  reg [15:0] setting;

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
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 20'd0;
    write_done = 1'b0;
    read_done = 1'b0;
    skip_reload = $test$plusargs("skip_reload");

    $readmemh("expected.hex", expected);
    $readmemh("groups.hex", group_count);
    $readmemh("load_count.hex", load_count);
    $readmemh("load_first.hex", load_first, 0, load_count[0] - 1);
    $readmemh("load_second.hex", load_second, 0, load_count[1] - 1);

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b0;
    checking = 1'b1;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (20) @(posedge clk);

    // A playback SRAM's output is unknown until its first read, and the sequencer
    // registers it in every cycle, so the flop checks start once each has been read.
    for (c = 0; c < CHANNELS; c = c + 1) begin
      write_reg(channel_base(c) + PLAYBACK + 16'h3FC, 32'h5A5A_0000 + c);
      read_reg(channel_base(c) + PLAYBACK + 16'h3FC);
      result(read_data === 32'h5A5A_0000 + c, "playback word read back");
    end
    flop_checking = 1'b1;

    // first power-up, load and burst
    power_on;
    run_load(1'b0, 1'b0);
    play(0);

    // standby, with a trigger that must start nothing
    power_off;
    repeat (STANDBY_CYCLES / 2) @(posedge clk);
    #1;
    trig_in = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    trig_in = 1'b0;
    repeat (STANDBY_CYCLES / 2) @(posedge clk);

    // second power-up: the tables are reloaded, as the rail lost them
    power_on;
    run_load(1'b1, skip_reload);
    play(1);

    // every settings bit, the table write pins and scan_in high into the second Off, so
    // that an input gate bit that passes with the rail off shows at its pin
    for (c = 0; c < CHANNELS; c = c + 1) begin
      for (setting = STEP; setting <= BOUND3; setting = setting + 16'd4) begin
        write_reg(channel_base(c) + setting, 32'hFFFF_FFFF);
      end
      write_reg(channel_base(c) + PULSE + 16'h7FC, 32'hFFFF_FFFF);
    end
    scan_in = {20{1'b1}};
    power_off;
    repeat (HELD_CYCLES) @(posedge clk);
    #1;
    scan_in = 20'd0;

    // rst_n with the rail on and the inputs released. The rail drops with rst_n, so the
    // inputs must be gated at once and not at the next clk edge. rst_n falls in the low
    // phase of clk, because in the high phase the latch clock gates finish the clock pulse
    // that has begun, which the clock check reports.
    power_on;
    repeat (4) @(posedge clk);
    result(powered && rail_mod_en === 1'b1 && chan_srst === {CHANNELS{1'b0}}
           && (dut.u_chan0.set_step & dut.u_chan1.set_step & dut.u_chan2.set_step & dut.u_chan3.set_step)
              === 32'hFFFF_FFFF, "rail on and partition inputs released before rst_n");
    @(negedge clk);
    #1;
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (40) @(posedge clk);
`ifdef PARTITION_NETLIST
    // and after the last power loss, as the rail is still off
    if (!powered) begin
      check_partition_states;
      state_checks = state_checks + 1;
    end
`endif
    flop_checking = 1'b0;
    checking = 1'b0;
    @(negedge clk);

    for (output_index = 0; output_index < OUTPUTS; output_index = output_index + 1) begin
      if (port_bad[output_index] != 0) begin
        $display("FAIL %0s unknown%0s at %0d clk edges, first in cycle %0d", port_name[output_index],
                 output_index >= 13 ? " or nonzero while not valid" : "", port_bad[output_index],
                 port_first[output_index]);
      end
    end
    result(port_bad[0] + port_bad[1] + port_bad[2] + port_bad[3] + port_bad[4] + port_bad[5] + port_bad[6]
           + port_bad[7] + port_bad[8] + port_bad[9] + port_bad[10] + port_bad[11] + port_bad[12]
           + port_bad[13] + port_bad[14] + port_bad[15] == 0, "no unknown at any output port");
    result(flops_unknown == 0, "no unknown in any flop of the top");
    result(power_ups == 3 && power_losses == 3 && lost_bits > 0, "three power cycles of the partitions");
    result(input_faults == 0, "partition inputs low with the rail off");
    result(clock_faults == 0, "partition clocks low with the rail off");
    result(reset_faults == 0 && fewest_reset_edges >= RESET_EDGES, "srst high from the first clock edge after power-up");
    result(access_faults == 0, "every access answered OKAY");
    result(burst_faults == 0, "bursts of the expected length");
    result(groups_wrong == 0 && groups_compared > 0, "samples equal to the reference model");
`ifdef PARTITION_NETLIST
    result(states_kept == 0 && state_checks == power_losses
           && states_lost == state_checks * CHANNELS * PARTITION_STATES,
           "every flop and latch of the partitions unknown after each power loss");
    result(output_faults == 0 && output_checks > 0, "partition outputs unknown with the rail off");

    $display("%0d cycles, %0d %0s checked in %0d cycles (%0d unknown), %0d port checks, %0d SRAM model bits of the partitions made unknown",
             cycle, flop_total, CHECKED, flop_check_cycles, flops_unknown, port_checks, lost_bits);
    $display("%0d of %0d flop and latch states of the partitions unknown in %0d checks after a power loss, partition outputs judged %0d times with the rail off (%0d with a known bit)",
             states_lost, state_checks * CHANNELS * PARTITION_STATES, state_checks, output_checks, output_faults);
`else

    $display("%0d cycles, %0d %0s checked in %0d cycles (%0d unknown), %0d port checks, %0d partition bits made unknown",
             cycle, flop_total, CHECKED, flop_check_cycles, flops_unknown, port_checks, lost_bits);
`endif
    $display("%0d writes answered OKAY, %0d groups compared (%0d wrong), srst high for at least %0d partition clock edges",
             writes_okay, groups_compared, groups_wrong, fewest_reset_edges);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // watchdog
  always @(posedge clk) begin
    if (cycle > CYCLE_LIMIT) begin
      $display("FAIL watchdog: no end after %0d cycles", CYCLE_LIMIT);
      $display("%0d passed, %0d failed", passed, failed + 1);
      $finish;
    end
  end

endmodule
