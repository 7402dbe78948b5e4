module cpm_top_sequencer (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        cfg_phase,
  input  wire        mode_trigger,
  input  wire [11:0] seq_start,
  input  wire [11:0] seq_length,
  input  wire [15:0] seq_loops,
  input  wire [12:0] marker0,
  input  wire [12:0] marker1,
  input  wire        arm_command,
  input  wire        stop_command,
  input  wire        host_command,
  input  wire        host_write,
  input  wire [7:0]  host_word,
  input  wire [31:0] host_wdata,
  input  wire        stop_channels,
  input  wire        trigger,
  input  wire [1:0]  sym_req,
  output reg         sym_run,
  output reg  [7:0]  sym_data,
  output reg         armed,
  output reg         busy,
  output reg         done,
  output reg         arm_done,
  output wire        host_done,
  output reg         done_event,
  input  wire        bist_en,
  input  wire        bist_enable,
  input  wire        bist_write,
  input  wire        bist_read,
  input  wire [7:0]  bist_addr,
  input  wire [31:0] bist_wdata,
  input  wire [31:0] bist_wmask,
  output reg  [31:0] read_data
);

  localparam [1:0] FROM_CURRENT = 2'd0;
  localparam [1:0] FROM_START   = 2'd1;
  localparam [1:0] FROM_READ    = 2'd2;

  localparam [4:0] DRAIN_CYCLES = 5'd19;

  // commands from clk_cfg act once, in the cycle that ends with a clk_cfg edge
  wire arm_go = arm_command & cfg_phase;
  wire stop_go = (stop_command & cfg_phase) | stop_channels;
  wire host_go = host_command & cfg_phase;

  reg [1:0]  request;

  reg [11:0] end_minus1;
  reg [11:0] end_minus2;
  reg [11:0] start_next;
  reg        length_zero;
  reg        length_short;

  reg [11:0] position;
  reg [11:0] next_position;
  reg [11:0] after_position;
  reg        position_end;
  reg        next_end;
  reg        after_end;

  reg [15:0] passes;
  reg        finite;
  reg        finished;
  reg [1:0]  idle_count;
  reg        natural_end;
  reg        draining;
  reg [4:0]  drain_count;

  reg [31:0] start_word;
  reg [31:0] current_word;
  reg [7:0]  current_tag;
  reg        current_valid;
  reg        host_pending;
  reg [1:0]  start_read_delay;
  reg [1:0]  sequencer_read_delay;
  reg [1:0]  host_access_delay;

  reg [1:0]  stage1_valid;
  reg [1:0]  stage1_marker;
  reg [3:0]  stage1_index_a;
  reg [3:0]  stage1_index_b;
  reg [1:0]  stage1_source_a;
  reg [1:0]  stage1_source_b;
  reg [1:0]  stage2_valid;
  reg [1:0]  stage2_marker;
  reg [3:0]  stage2_index_a;
  reg [3:0]  stage2_index_b;
  reg [1:0]  stage2_source_a;
  reg [1:0]  stage2_source_b;

  wire [31:0] memory_rdata;

  // symbols of this request
  wire take_one = |request;
  wire take_two = request[1];
  wire active = sym_run & ~finished;
  wire final_pass = finite & (passes == 16'd1);
  wire second_last_pass = finite & (passes == 16'd2);

  wire valid_a = take_one & active;
  wire last_a = position_end & final_pass;
  wire valid_b = take_two & active & ~last_a;
  wire last_b = next_end & (position_end ? second_last_pass : final_pass);

  wire       idle_a = take_one & sym_run & ~valid_a;
  wire       idle_b = take_two & sym_run & ~valid_b;
  wire [2:0] idle_total = {1'b0, idle_count} + {2'b00, idle_a} + {2'b00, idle_b};
  wire       tail_done = idle_total[2];

  wire [1:0] wraps = {1'b0, valid_a & position_end} + {1'b0, valid_b & next_end};

  // playback addresses two and three symbols ahead
  wire        after_at_end_minus1 = after_position == end_minus1;
  wire [11:0] after_next = after_end ? seq_start : after_position + 12'd1;
  wire        after_next_end = after_end ? length_zero : after_at_end_minus1;
  wire [11:0] after_next2 = after_end ? start_next : (after_at_end_minus1 ? seq_start : after_position + 12'd2);
  wire        after_next2_end = after_end ? length_short : (after_at_end_minus1 ? length_zero : (after_position == end_minus2));

  // start values at ARM
  wire        arm_length_zero = seq_length == 12'd0;
  wire        arm_length_short = seq_length[11:1] == 11'd0;
  wire [11:0] arm_start_next = arm_length_zero ? seq_start : seq_start + 12'd1;
  wire [11:0] arm_after = arm_length_short ? seq_start : seq_start + 12'd2;
  wire        arm_after_end = arm_length_zero | (seq_length == 12'd2);

  // word of each symbol
  wire [7:0] start_tag = seq_start[11:4];
  wire [7:0] word_a = position[11:4];
  wire [7:0] word_b = next_position[11:4];
  wire       a_in_start = word_a == start_tag;
  wire       b_in_start = word_b == start_tag;
  wire       a_in_current = current_valid & (word_a == current_tag);
  wire       b_in_current = current_valid & (word_b == current_tag);

  // a new word is always entered at its symbol 0, so when symbol A needs a
  // read, symbol B lies in the same word or in the start word
  wire       read_a = valid_a & ~a_in_start & ~a_in_current;
  wire       read_b = valid_b & ~b_in_start & ~b_in_current & ~read_a;
  wire       sequencer_read = read_a | read_b;
  wire [7:0] read_word = read_a ? word_a : word_b;

  wire [1:0] source_a = a_in_start ? FROM_START : (read_a ? FROM_READ : FROM_CURRENT);
  wire [1:0] source_b = b_in_start ? FROM_START : (sequencer_read ? FROM_READ : FROM_CURRENT);

  wire marker_a = (marker0[12] & (position == marker0[11:0])) | (marker1[12] & (position == marker1[11:0]));
  wire marker_b = (marker0[12] & (next_position == marker0[11:0])) | (marker1[12] & (next_position == marker1[11:0]));

  // playback memory port
  // a host access is issued only in a cycle that ends with a clk_cfg edge, so
  // that its read data sits in read_data just before the next clk_cfg edge,
  // where the bank samples it, and needs no holding register
  wire       host_issue = host_pending & cfg_phase & ~sequencer_read & ~arm_go & ~bist_en;
  wire       memory_enable = sequencer_read | arm_go | host_issue;
  wire       memory_write = host_issue & host_write;
  wire       memory_read = sequencer_read | arm_go | (host_issue & ~host_write);
  wire [7:0] memory_address = arm_go ? start_tag : (sequencer_read ? read_word : host_word);

  cpm_sram_256x32 u_sram (
    .clk         (clk),
    .enable      (memory_enable),
    .write       (memory_write),
    .read        (memory_read),
    .addr        (memory_address),
    .wdata       (host_wdata),
    .wmask       (32'hFFFF_FFFF),
    .rdata       (memory_rdata),
    .bist_en     (bist_en),
    .bist_enable (bist_enable),
    .bist_write  (bist_write),
    .bist_read   (bist_read),
    .bist_addr   (bist_addr),
    .bist_wdata  (bist_wdata),
    .bist_wmask  (bist_wmask)
  );

  // burst control
  wire start_read_done = start_read_delay[1];
  wire start_now = start_read_done & ~stop_go & ~mode_trigger;
  wire arm_now = start_read_done & ~stop_go & mode_trigger;
  wire cancel_now = start_read_done & stop_go;
  wire trigger_now = armed & trigger & ~stop_go;
  wire disarm = armed & stop_go;
  wire run_end = sym_run & (stop_go | tail_done);
  wire drain_end = draining & (drain_count == 5'd0);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 2'b00;
      sym_run <= 1'b0;
      armed <= 1'b0;
      busy <= 1'b0;
      done <= 1'b0;
      natural_end <= 1'b0;
      draining <= 1'b0;
      drain_count <= 5'd0;
      arm_done <= 1'b0;
      done_event <= 1'b0;
    end else begin
      request <= sym_req;
      arm_done <= start_read_done | (arm_done & ~cfg_phase);
      done_event <= (drain_end & natural_end) | (done_event & ~cfg_phase);

      if (arm_go) begin
        busy <= 1'b1;
      end else if (cancel_now || disarm || drain_end) begin
        busy <= 1'b0;
      end

      if (arm_now) begin
        armed <= 1'b1;
      end else if (trigger_now || disarm) begin
        armed <= 1'b0;
      end

      if (start_now || trigger_now) begin
        sym_run <= 1'b1;
      end else if (run_end) begin
        sym_run <= 1'b0;
      end

      if (run_end) begin
        draining <= 1'b1;
        drain_count <= DRAIN_CYCLES;
      end else if (drain_end) begin
        draining <= 1'b0;
      end else if (draining) begin
        drain_count <= drain_count - 5'd1;
      end

      if (arm_go) begin
        natural_end <= 1'b0;
      end else if (run_end && !stop_go) begin
        natural_end <= 1'b1;
      end

      if (arm_go) begin
        done <= 1'b0;
      end else if (drain_end && natural_end) begin
        done <= 1'b1;
      end
    end
  end

  // playback position
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_minus1 <= 12'd0;
      end_minus2 <= 12'd0;
      start_next <= 12'd0;
      length_zero <= 1'b0;
      length_short <= 1'b0;
      position <= 12'd0;
      next_position <= 12'd0;
      after_position <= 12'd0;
      position_end <= 1'b0;
      next_end <= 1'b0;
      after_end <= 1'b0;
      passes <= 16'd0;
      finite <= 1'b0;
      finished <= 1'b0;
      idle_count <= 2'd0;
    end else if (arm_go) begin
      end_minus1 <= seq_start + seq_length - 12'd1;
      end_minus2 <= seq_start + seq_length - 12'd2;
      start_next <= arm_start_next;
      length_zero <= arm_length_zero;
      length_short <= arm_length_short;
      position <= seq_start;
      next_position <= arm_start_next;
      after_position <= arm_after;
      position_end <= arm_length_zero;
      next_end <= arm_length_short;
      after_end <= arm_after_end;
      passes <= seq_loops;
      finite <= seq_loops != 16'd0;
      finished <= 1'b0;
      idle_count <= 2'd0;
    end else begin
      if (valid_b) begin
        position <= after_position;
        position_end <= after_end;
        next_position <= after_next;
        next_end <= after_next_end;
        after_position <= after_next2;
        after_end <= after_next2_end;
      end else if (valid_a) begin
        position <= next_position;
        position_end <= next_end;
        next_position <= after_position;
        next_end <= after_end;
        after_position <= after_next;
        after_end <= after_next_end;
      end

      passes <= passes - {14'd0, wraps};

      if ((valid_a && last_a) || (valid_b && last_b)) begin
        finished <= 1'b1;
      end

      if (sym_run) begin
        idle_count <= idle_total[1:0];
      end
    end
  end

  // held words
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= 32'd0;
      start_word <= 32'd0;
      current_word <= 32'd0;
      current_tag <= 8'd0;
      current_valid <= 1'b0;
      host_pending <= 1'b0;
      start_read_delay <= 2'b00;
      sequencer_read_delay <= 2'b00;
      host_access_delay <= 2'b00;
    end else begin
      read_data <= memory_rdata;
      start_read_delay <= {start_read_delay[0], arm_go};
      sequencer_read_delay <= {sequencer_read_delay[0], sequencer_read};
      host_access_delay <= {host_access_delay[0], host_issue};

      if (start_read_delay[1]) begin
        start_word <= read_data;
      end
      if (sequencer_read_delay[1]) begin
        current_word <= read_data;
      end

      if (arm_go) begin
        current_valid <= 1'b0;
      end else if (sequencer_read) begin
        current_tag <= read_word;
        current_valid <= 1'b1;
      end

      if (host_go) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
    end
  end

  assign host_done = host_access_delay[1];

  // symbol select, two cycles after the request
  wire [31:0] word_a_data = (stage2_source_a == FROM_START) ? start_word :
                            (stage2_source_a == FROM_READ) ? read_data : current_word;
  wire [31:0] word_b_data = (stage2_source_b == FROM_START) ? start_word :
                            (stage2_source_b == FROM_READ) ? read_data : current_word;
  wire [1:0]  code_a = word_a_data[{stage2_index_a, 1'b0} +: 2];
  wire [1:0]  code_b = word_b_data[{stage2_index_b, 1'b0} +: 2];
  wire [3:0]  symbol_a = {stage2_marker[0], 1'b1, code_a} & {4{stage2_valid[0]}};
  wire [3:0]  symbol_b = {stage2_marker[1], 1'b1, code_b} & {4{stage2_valid[1]}};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 2'b00;
      stage1_marker <= 2'b00;
      stage1_index_a <= 4'd0;
      stage1_index_b <= 4'd0;
      stage1_source_a <= FROM_CURRENT;
      stage1_source_b <= FROM_CURRENT;
      stage2_valid <= 2'b00;
      stage2_marker <= 2'b00;
      stage2_index_a <= 4'd0;
      stage2_index_b <= 4'd0;
      stage2_source_a <= FROM_CURRENT;
      stage2_source_b <= FROM_CURRENT;
      sym_data <= 8'd0;
    end else begin
      stage1_valid <= {valid_b, valid_a};
      stage1_marker <= {marker_b, marker_a};
      stage1_index_a <= position[3:0];
      stage1_index_b <= next_position[3:0];
      stage1_source_a <= source_a;
      stage1_source_b <= source_b;
      stage2_valid <= stage1_valid;
      stage2_marker <= stage1_marker;
      stage2_index_a <= stage1_index_a;
      stage2_index_b <= stage1_index_b;
      stage2_source_a <= stage1_source_a;
      stage2_source_b <= stage1_source_b;
      sym_data <= {symbol_b, symbol_a};
    end
  end

endmodule
