--- a/tb/cpm_tb.sv
+++ b/tb/cpm_tb.sv
@@ -2168,6 +2168,500 @@
     write_reg(IRQ_ENABLE, 32'h0);
   endtask
 
+  // a supervisor slow to drop power-good after rail_mod_en falls: the next On must wait in
+  // WAIT_LOW for the fall, whether the rail went down by rst_n or by an Off write
+  task automatic stale_pgood_case(string label, bit by_reset, bit high_phase, int hold_cycles, int fall_delay,
+                                  int write_after);
+    logic [31:0] status;
+    int state;
+    int early_state;
+    longint answered;
+    longint rose;
+    longint limit;
+    real asserted;
+    string outcome;
+
+    rail_fall_delay = fall_delay;
+    if (by_reset) begin
+      if (high_phase)
+        @(posedge clk);
+      else
+        @(negedge clk);
+      #(period_ns * 0.3);
+      phase_check_from = -1;
+      rail_expect = RAIL_ANY;
+      asserted = $realtime;
+      rst_n = 0;
+      irq_enable_shadow = 0;
+      wait_cycles(hold_cycles);
+      rst_n = 1;
+      phase_check_from = cycle + 8;
+      wait_cycles(write_after);
+    end else begin
+      power_off();
+      wait_cycles(write_after);
+      asserted = 0;
+    end
+    if (rail_mod_pgood !== 1'b1 || rail_en_fall_cycle < 0) begin
+      fail($sformatf("%s: power-good not high before the On write", label));
+      return;
+    end
+
+    // On with the power-good of the earlier On still high
+    rail_expect = RAIL_ANY;
+    write_reg(PWR_CTRL, 32'h1);
+    answered = cycle;
+    read_power(state, status);
+    early_state = (rail_mod_pgood === 1'b1) ? state : ST_WAIT_LOW;
+    rose = -1;
+    limit = rail_en_fall_cycle + fall_delay + 40;
+    while (rail_mod_pgood === 1'b1 && cycle < limit) begin
+      if (rail_mod_en === 1'b1 && rose < 0)
+        rose = cycle;
+      @(tick);
+    end
+    if (rose >= 0)
+      fail($sformatf("%s: rail_mod_en rose %0d cycles after the On write was answered, with the power-good of the earlier On still high (state %0d after the answer)",
+                     label, rose - answered, early_state));
+    else if (early_state != ST_WAIT_LOW)
+      fail($sformatf("%s: state %0d after the On write with the earlier power-good still high, expected WAIT_LOW (1)",
+                     label, early_state));
+
+    // the On ends in ON, or in OFF with PGOOD_TIMEOUT
+    for (int polls = 0; polls < 400; polls++) begin
+      read_power(state, status);
+      if (state == ST_ON || state == ST_OFF)
+        break;
+    end
+    if (state == ST_OFF) begin
+      read_reg(IRQ_STATUS, status);
+      if (status[0] !== 1'b1)
+        fail($sformatf("%s: the On ended in OFF without PGOOD_TIMEOUT (IRQ_STATUS %h)", label, status));
+      write_reg(IRQ_STATUS, 32'h1);
+      power_on();
+    end else if (state != ST_ON) begin
+      fail($sformatf("%s: the On sequence ended in state %0d", label, state));
+      power_off();
+      power_on();
+    end
+    rail_expect = RAIL_HIGH;
+    if (by_reset)
+      outcome = $sformatf("rst_n low at %0.3f ns for %0d cycles, On written %0d cycles after the release", asserted,
+                          hold_cycles, write_after);
+    else
+      outcome = $sformatf("On written %0d cycles after the Off", write_after);
+    if (rose >= 0)
+      outcome = {outcome, $sformatf(", rail_mod_en rose %0d cycles after the answer with power-good still high",
+                                    rose - answered)};
+    else
+      outcome = {outcome, $sformatf(", rail_mod_en rose %0d cycles after power-good fell",
+                                    rail_en_rise_cycle - pgood_fall_cycle)};
+    $display("reset_pgood %s: %s", label, outcome);
+    wait_cycles(20);
+  endtask
+
+  task automatic test_reset_pgood();
+    int fall_delays[2] = '{300, 1000};
+    int waits[2][12] = '{'{6, 7, 8, 10, 14, 20, 33, 50, 80, 130, 190, 250},
+                         '{6, 9, 13, 20, 35, 60, 100, 160, 250, 380, 500, 600}};
+    int count[2] = '{0, 0};
+
+    rail_rise_delay = 60;
+    power_on();
+    wait_cycles(20);
+
+    // control: the same supervisor after an Off write
+    stale_pgood_case("Off write, fall 300, On after 6", 0, 0, 0, 300, 6);
+    stale_pgood_case("Off write, fall 300, On after 250", 0, 0, 0, 300, 250);
+    stale_pgood_case("Off write, fall 1000, On after 600", 0, 0, 0, 1000, 600);
+
+    // rst_n in either phase of clk for 1 to 6 cycles. The order spreads the first cases over both
+    // phases and both fall delays, so that they run before the bench stops at 20 failed checks.
+    for (int k = 0; k < 24; k++) begin
+      int d;
+      bit high;
+      string phase;
+
+      d = ((k + 1) / 2) % 2;
+      high = (k % 4) < 2;
+      if (high)
+        phase = "high";
+      else
+        phase = "low";
+      stale_pgood_case($sformatf("rst_n in the %s phase, fall %0d, case %0d", phase, fall_delays[d], k), 1, high,
+                       1 + k % 6, fall_delays[d], waits[d][count[d]]);
+      count[d]++;
+    end
+    rail_fall_delay = 20;
+  endtask
+
+  // CHAN_RESET written together with ON as power-good falls: the outcome of one order, and
+  // no new On sequence in either
+  int chan_reset_latency;
+
+  task automatic chan_reset_write(longint present, output longint accepted, output logic [1:0] response);
+    while (cycle < present)
+      @(tick);
+    if (!drive_point)
+      fail("the CHAN_RESET write is not presented at a drive point");
+    cfg_awaddr = PWR_CTRL;
+    cfg_wdata = 32'h3;
+    cfg_wstrb = 4'hF;
+    cfg_awvalid = 1;
+    cfg_wvalid = 1;
+    accepted = -1;
+    for (int waited = 0; waited < 200; waited++) begin
+      wait_sample();
+      if (cfg_awready === 1'b1 && cfg_wready === 1'b1) begin
+        accepted = cycle;
+        break;
+      end
+    end
+    if (accepted < 0)
+      fail("the CHAN_RESET write was not accepted");
+    write_pending = 1;
+    wait_drive();
+    cfg_awvalid = 0;
+    cfg_wvalid = 0;
+    await_write_response(response);
+  endtask
+
+  task automatic chan_reset_loss_case(int planned, ref bit covered[int]);
+    logic [31:0] status;
+    logic [1:0] response;
+    longint present;
+    longint accepted;
+    longint fall;
+    longint rose;
+    int state;
+    int offset;
+    string label;
+
+    rail_dropped = 0;
+    power_on();
+    write_reg(IRQ_STATUS, 32'h3);
+    wait_cycles(10);
+    wait_drive();
+    present = cycle + 8;
+    fall = present + chan_reset_latency + planned;
+    rail_expect = RAIL_ANY;
+    fork
+      chan_reset_write(present, accepted, response);
+      begin
+        while (cycle < fall)
+          @(tick);
+        rail_dropped = 1;
+        rail_mod_pgood = 0;
+        pgood_fall_cycle = cycle;
+      end
+    join
+    offset = int'(pgood_fall_cycle - accepted);
+    covered[offset] = 1;
+    if (offset < 0)
+      label = $sformatf("power-good fell %0d cycles before the write's handshake", -offset);
+    else
+      label = $sformatf("power-good fell %0d cycles after the write's handshake", offset);
+
+    // the rail goes down and stays down
+    while (cycle < pgood_fall_cycle + 12)
+      @(tick);
+    if (rail_mod_en !== 1'b0)
+      fail($sformatf("%s: rail_mod_en still high 12 cycles after power-good fell", label));
+    rose = -1;
+    repeat (600) begin
+      @(tick);
+      if (rail_mod_en === 1'b1 && rose < 0)
+        rose = cycle;
+    end
+    if (rose >= 0)
+      fail($sformatf("%s: rail_mod_en rose again %0d cycles after power-good fell, an On sequence that no write asked for (response %s)",
+                     label, rose - pgood_fall_cycle, response_name(response)));
+
+    // one order: the channel reset first (OKAY) or the loss first (SLVERR), OFF in both
+    if (response !== OKAY && response !== SLVERR)
+      fail($sformatf("%s: response %s", label, response_name(response)));
+    if (response === SLVERR && pgood_fall_cycle > accepted)
+      fail($sformatf("%s: SLVERR for a CHAN_RESET taken in ON before power-good fell", label));
+    if (response === OKAY && rail_en_fall_cycle >= pgood_fall_cycle && rail_en_fall_cycle <= accepted)
+      fail($sformatf("%s: OKAY for a CHAN_RESET taken after the loss had switched the rail off", label));
+    read_power(state, status);
+    if (state != ST_OFF)
+      fail($sformatf("%s: state %0d 600 cycles after the loss, expected OFF (response %s)", label, state,
+                     response_name(response)));
+    read_reg(IRQ_STATUS, status);
+    if (status[1:0] !== 2'b10)
+      fail($sformatf("%s: IRQ_STATUS %h, expected PGOOD_LOST alone", label, status));
+    check_reg(PWR_CTRL, 32'h1);
+    if (rose >= 0)
+      $display("chan_reset_loss %s: %s, state %0d, rail_mod_en rose again", label, response_name(response), state);
+    else
+      $display("chan_reset_loss %s: %s, state %0d, rail_mod_en stayed low", label, response_name(response), state);
+
+    // back to OFF with power-good low
+    if (state != ST_OFF) begin
+      write_reg(PWR_CTRL, 32'h0);
+      wait_power_state(ST_OFF);
+    end
+    write_reg(IRQ_STATUS, 32'h3);
+    rail_expect = RAIL_LOW;
+  endtask
+
+  task automatic test_chan_reset_loss();
+    logic [1:0] response;
+    longint present;
+    longint accepted;
+    bit covered[int];
+
+    rail_rise_delay = 30;
+    power_on();
+
+    // handshake latency of the write, from a CHAN_RESET in ON with power-good steady
+    wait_cycles(10);
+    wait_drive();
+    present = cycle + 8;
+    chan_reset_write(present, accepted, response);
+    if (response !== OKAY)
+      fail($sformatf("CHAN_RESET in ON: %s", response_name(response)));
+    chan_reset_latency = int'(accepted - present);
+    $display("chan_reset_loss: handshake %0d cycles after the write is presented", chan_reset_latency);
+    wait_power_state(ST_ON);
+    rail_expect = RAIL_HIGH;
+    check_reg(PWR_CTRL, 32'h1);
+
+    for (int planned = -6; planned <= 10; planned++)
+      chan_reset_loss_case(planned, covered);
+    for (int offset = -4; offset <= 8; offset++)
+      if (!covered.exists(offset))
+        fail($sformatf("no case with power-good falling %0d cycles from the handshake", offset));
+    rail_dropped = 0;
+  endtask
+
+  // playback writes cut by rst_n
+  int cut_handshake_latency;
+  int cut_response_latency;
+
+  // a write presented at this drive point with cfg_bready already high. It gives the edges of
+  // its handshake and of the cfg_bvalid rise, -1 where none came, and gives up as rst_n falls.
+  task automatic timed_write(input logic [15:0] address, input logic [31:0] data, input int max_cycles,
+                             output longint handshake, output longint answered, output logic [1:0] response);
+    longint limit;
+
+    limit = cycle + max_cycles;
+    handshake = -1;
+    answered = -1;
+    response = 2'bxx;
+    cfg_awaddr = address;
+    cfg_wdata = data;
+    cfg_wstrb = 4'hF;
+    cfg_awvalid = 1;
+    cfg_wvalid = 1;
+    cfg_bready = 1;
+    while (cycle < limit) begin
+      @(tick);
+      if (rst_n !== 1'b1)
+        break;
+      if (answered < 0 && cfg_bvalid === 1'b1) begin
+        if (handshake < 0)
+          fail($sformatf("cfg_bvalid before the handshake of the write to %h", address));
+        answered = cycle;
+        response = cfg_bresp;
+      end
+      if (sample_point && handshake < 0 && cfg_awvalid && cfg_awready === 1'b1 && cfg_wready === 1'b1) begin
+        handshake = cycle + 1;
+        write_pending = 1;
+      end
+      if (drive_point && handshake >= 0) begin
+        cfg_awvalid = 0;
+        cfg_wvalid = 0;
+      end
+      if (sample_point && answered >= 0) begin
+        wait_drive();
+        break;
+      end
+    end
+    cfg_awvalid = 0;
+    cfg_wvalid = 0;
+    cfg_bready = 0;
+    write_pending = 0;
+  endtask
+
+  // reset-free writes of another word of the channel: the edges from presentation to the
+  // handshake and from the handshake to the cfg_bvalid rise must not vary
+  task automatic measure_playback_write(int c, int word, output bit measured);
+    logic [15:0] address;
+    logic [31:0] data;
+    logic [1:0] response;
+    longint presented;
+    longint handshake;
+    longint answered;
+
+    address = channel_base(c) + PLAYBACK + 16'(4 * word);
+    measured = 0;
+    for (int n = 0; n < 3; n++) begin
+      data = random_word();
+      wait_drive();
+      presented = cycle;
+      timed_write(address, data, 400, handshake, answered, response);
+      if (handshake < 0 || answered < 0) begin
+        fail($sformatf("channel %0d: reference write to %h not completed", c, address));
+        return;
+      end
+      if (response !== OKAY)
+        fail($sformatf("channel %0d: reference write to %h answered %s", c, address, response_name(response)));
+      if (n == 0) begin
+        cut_handshake_latency = int'(handshake - presented);
+        cut_response_latency = int'(answered - handshake);
+      end else if (handshake - presented != cut_handshake_latency || answered - handshake != cut_response_latency) begin
+        fail($sformatf("channel %0d: reference write %0d took %0d and %0d edges to handshake and response, the first %0d and %0d",
+                       c, n, handshake - presented, answered - handshake, cut_handshake_latency,
+                       cut_response_latency));
+      end
+      check_reg(address, data);
+    end
+    measured = 1;
+    $display("reset_playback_write channel %0d: handshake %0d clk edges after presentation, cfg_bvalid rises %0d clk edges after the handshake",
+             c, cut_handshake_latency, cut_response_latency);
+  endtask
+
+  // rst_n falls half_periods / 2 clk periods and an eighth of a period before the edge at
+  // which cfg_bvalid would rise. The eighth keeps the fall off the clock edges.
+  task automatic playback_cut_case(int c, int word, int half_periods, bit powered);
+    logic [15:0] address;
+    logic [15:0] neighbour;
+    logic [31:0] old_word;
+    logic [31:0] new_word;
+    logic [31:0] kept;
+    logic [31:0] data;
+    logic [1:0] response;
+    longint presented;
+    longint handshake;
+    longint answered;
+    longint expected_handshake;
+    longint response_edge;
+    real edge_time;
+    real fall_time;
+    real handshake_time;
+    int hold;
+    int responses;
+    bit accepted;
+    bit in_window;
+    string label;
+    string outcome;
+
+    address = channel_base(c) + PLAYBACK + 16'(4 * word);
+    neighbour = channel_base(c) + PLAYBACK + 16'(4 * (word + 1));
+    hold = 2 + half_periods % 3;
+    label = $sformatf("channel %0d word %0d offset %s%0d.%0d (rst_n %0.2f ns before the response edge)", c, word,
+                      (half_periods > 0) ? "-" : "", half_periods / 2, 5 * (half_periods % 2),
+                      (half_periods / 2.0 + 0.125) * period_ns);
+
+    if (powered)
+      power_on_after_reset();
+    read_reg(neighbour, kept);
+    old_word = random_word();
+    new_word = ~old_word;
+    write_reg(address, old_word);
+    check_reg(address, old_word);
+
+    // write and rst_n together
+    wait_drive();
+    presented = cycle;
+    expected_handshake = presented + cut_handshake_latency;
+    response_edge = expected_handshake + cut_response_latency;
+    edge_time = $realtime + (response_edge - presented) * period_ns - period_ns / 2.0;
+    handshake_time = edge_time - cut_response_latency * period_ns;
+    fall_time = edge_time - half_periods * period_ns / 2.0 - period_ns / 8.0;
+    accepted = fall_time > handshake_time;
+    in_window = accepted && half_periods <= 11;
+    if (fall_time <= $realtime) begin
+      fail($sformatf("%s: rst_n would fall before the write is presented", label));
+      return;
+    end
+    responses = 0;
+    fork
+      timed_write(address, new_word, 400, handshake, answered, response);
+      begin
+        #(fall_time - $realtime);
+        if (powered)
+          rail_expect = RAIL_ANY;
+        phase_check_from = -1;
+        rst_n = 0;
+        write_pending = 0;
+        repeat (hold) begin
+          @(tick);
+          responses += (cfg_bvalid === 1'b1);
+        end
+        rst_n = 1;
+        phase_check_from = cycle + 8;
+        repeat (12) begin
+          @(tick);
+          responses += (cfg_bvalid === 1'b1);
+        end
+        rail_expect = RAIL_LOW;
+      end
+    join
+
+    // outcome
+    read_reg(address, data);
+    if (data === new_word)
+      outcome = "new";
+    else if (data === old_word)
+      outcome = "old";
+    else
+      outcome = $sformatf("a mix, %h", data);
+    if (!accepted)
+      outcome = {outcome, ", old required, write not accepted"};
+    else if (in_window)
+      outcome = {outcome, ", new required, write accepted"};
+    else
+      outcome = {outcome, ", either allowed, write accepted"};
+    outcome = {outcome, (answered >= 0 || responses > 0) ? ", answered" : ", no response"};
+    $display("reset_playback_write %s: %s", label, outcome);
+
+    if (accepted && handshake != expected_handshake)
+      fail($sformatf("%s: handshake at edge %0d, expected %0d", label, handshake, expected_handshake));
+    if (answered >= 0)
+      fail($sformatf("%s: response %s at edge %0d, before rst_n fell", label, response_name(response), answered));
+    if (responses > 0)
+      fail($sformatf("%s: cfg_bvalid high in %0d cycles after rst_n fell, for a write whose response is lost", label,
+                     responses));
+    if (data !== new_word && data !== old_word)
+      fail($sformatf("%s: word %h, neither the old %h nor the new %h", label, data, old_word, new_word));
+    else if (in_window && data !== new_word)
+      fail($sformatf("%s: the old word %h is left, expected the new %h written", label, data, new_word));
+    else if (!accepted && data !== old_word)
+      fail($sformatf("%s: the new word %h is written, although rst_n fell before the handshake", label, data));
+    check_reg(neighbour, kept);
+  endtask
+
+  // wait for the last On's power-good to fall, so that the On does not start in WAIT_LOW
+  task automatic power_on_after_reset();
+    if (rail_mod_en === 1'b1)
+      return;
+    while (rail_mod_pgood !== 1'b0)
+      @(tick);
+    power_on();
+  endtask
+
+  task automatic test_reset_playback_write();
+    int words[CHANNELS] = '{17, 130, 254, 64};
+
+    for (int c = 0; c < CHANNELS; c++) begin
+      bit powered;
+      bit measured;
+
+      // channels 1 and 3 are cut in ON, which rst_n leaves for OFF, and the others in standby
+      powered = c % 2;
+      if (powered)
+        power_on_after_reset();
+      measure_playback_write(c, words[c] + 1, measured);
+      if (!measured)
+        continue;
+      for (int k = 20; k >= 0; k--)
+        playback_cut_case(c, words[c], k, powered);
+    end
+  endtask
+
   initial begin
     failures = 0;
     bench_random = 32'h2545_F491;
@@ -2199,6 +2693,9 @@
       "power": test_power();
       "resets": test_resets();
       "bist": test_bist();
+      "reset_pgood": test_reset_pgood();
+      "chan_reset_loss": test_chan_reset_loss();
+      "reset_playback_write": test_reset_playback_write();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     wait_cycles(40);
