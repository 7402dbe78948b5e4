`timescale 1ns/1ps

package cpm_model_pkg;

  localparam int LANES = 4;
  localparam int PLAYBACK_SYMBOLS = 4096;
  localparam real PI = 3.14159265358979323846;

  typedef struct packed {
    logic       marker;
    logic       valid;
    logic [1:0] code;
  } symbol_t;

  typedef struct packed {
    logic [LANES-1:0][13:0] i;
    logic [LANES-1:0][13:0] q;
    logic [LANES-1:0]       marker;
  } group_t;

  int sine_table[128];
  int cosine_table[128];
  int sine_slope[128];
  int cosine_slope[128];
  bit tables_built = 0;

  function automatic int round_real(real value);
    return $rtoi($floor(value + 0.5));
  endfunction

  function automatic void build_coarse_tables();
    for (int i = 0; i < 128; i++) begin
      sine_table[i] = round_real(32767.0 * $sin((2 * i + 1) * PI / 512.0));
      cosine_table[i] = round_real(32767.0 * $cos((2 * i + 1) * PI / 512.0));
      sine_slope[i] = round_real(PI * sine_table[i] / 256.0);
      cosine_slope[i] = round_real(PI * cosine_table[i] / 256.0);
    end
    tables_built = 1;
  endfunction

  function automatic int weight(symbol_t symbol);
    if (!symbol.valid)
      return 0;
    return 2 * int'(symbol.code) - 3;
  endfunction

  function automatic logic [13:0] saturate14(longint value);
    if (value > 8191)
      return 14'sd8191;
    if (value < -8192)
      return -14'sd8192;
    return value[13:0];
  endfunction

  // sine and cosine synthesizer: {Q, I}
  function automatic logic [27:0] synthesize(logic [31:0] phase, int gain);
    int quadrant;
    int coarse;
    longint fine;
    longint sa;
    longint ca;
    longint x_i;
    longint x_q;
    longint half;

    if (!tables_built)
      build_coarse_tables();
    quadrant = phase[31:30];
    coarse = phase[29:23];
    fine = 2 * longint'(phase[22:16]) - 127;
    sa = 512 * longint'(sine_table[coarse]) + 2 * fine * cosine_slope[coarse];
    ca = 512 * longint'(cosine_table[coarse]) - 2 * fine * sine_slope[coarse];

    case (quadrant)
      0: begin x_q = sa;  x_i = ca;  end
      1: begin x_q = ca;  x_i = -sa; end
      2: begin x_q = -sa; x_i = -ca; end
      default: begin x_q = -ca; x_i = sa; end
    endcase

    half = longint'(1) << (10 + gain);
    return {saturate14((x_q + half) >>> (11 + gain)), saturate14((x_i + half) >>> (11 + gain))};
  endfunction

  // phase pulse q(t), t in symbols, for a rectangular or raised-cosine frequency pulse
  function automatic real phase_pulse(real t, int length, bit raised_cosine);
    if (t <= 0.0)
      return 0.0;
    if (t >= length)
      return 0.5;
    if (raised_cosine)
      return t / (2.0 * length) - $sin(2.0 * PI * t / length) / (4.0 * PI);
    return t / (2.0 * length);
  endfunction

  class cpm_channel_model;

    // settings
    logic [31:0] step;
    logic [5:0]  index;
    logic [3:0]  inc_shift;
    logic [2:0]  gain;
    logic [1:0]  pulse_len;
    logic [31:0] bound[1:3];
    logic        trigger_mode;

    // sequencer
    logic [11:0] seq_start;
    logic [11:0] seq_length;
    logic [15:0] seq_loops;
    logic [31:0] marker_reg[2];
    logic [1:0]  playback[PLAYBACK_SYMBOLS];

    // pulse table
    logic signed [15:0] pulse_table[256][4];

    // burst state
    longint      sample;
    longint      symbol_index;
    logic [31:0] theta;
    logic [31:0] phase;
    logic [31:0] lane_phase[LANES];

    function new();
      step = 0;
      index = 0;
      inc_shift = 0;
      gain = 0;
      pulse_len = 0;
      for (int j = 1; j <= 3; j++)
        bound[j] = 0;
      trigger_mode = 0;
      seq_start = 0;
      seq_length = 0;
      seq_loops = 0;
      marker_reg[0] = 0;
      marker_reg[1] = 0;
      for (int a = 0; a < PLAYBACK_SYMBOLS; a++)
        playback[a] = 0;
      for (int t = 0; t < 256; t++)
        for (int j = 0; j < 4; j++)
          pulse_table[t][j] = 0;
      start_burst();
    endfunction

    // host side: pulse table and boundary values of a rectangular or raised-cosine pulse
    function automatic void make_pulse(int m, int length, bit raised_cosine, logic [31:0] step_value);
      real h;
      real delta;
      real tau;
      real value;
      real peak;
      int shift;

      h = m / 32.0;
      delta = real'(step_value) / 4294967296.0;
      step = step_value;
      index = m;
      pulse_len = length - 1;

      peak = 0.0;
      for (int t = 0; t < 256; t++) begin
        tau = t / 256.0;
        for (int j = 0; j < length; j++) begin
          value = h * (phase_pulse(j + tau, length, raised_cosine)
                       - phase_pulse(((j + tau - delta) > j) ? (j + tau - delta) : j, length, raised_cosine));
          if (value < 0.0)
            value = -value;
          if (value > peak)
            peak = value;
        end
      end
      shift = 0;
      while (shift < 15 && round_real(peak * (2.0 ** (32 - shift))) > 32767)
        shift++;
      inc_shift = shift;

      for (int t = 0; t < 256; t++) begin
        tau = t / 256.0;
        for (int j = 0; j < 4; j++) begin
          if (j < length) begin
            value = (2.0 ** (32 - shift)) * h
                    * (phase_pulse(j + tau, length, raised_cosine)
                       - phase_pulse(((j + tau - delta) > j) ? (j + tau - delta) : j, length, raised_cosine));
            pulse_table[t][j] = 16'(round_real(value));
          end else begin
            pulse_table[t][j] = 0;
          end
        end
      end

      for (int j = 1; j <= 3; j++) begin
        value = 4294967296.0 * h * phase_pulse(j, length, raised_cosine);
        bound[j] = 32'(longint'($floor(value + 0.5)));
      end
    endfunction

    function automatic int loop_symbols();
      return int'(seq_length) + 1;
    endfunction

    // symbol n of the burst, idle before the first and after the last
    function automatic symbol_t burst_symbol(longint n);
      symbol_t symbol;
      longint total;
      int address;

      symbol = '0;
      total = longint'(loop_symbols()) * longint'(seq_loops);
      if (n < 0 || (seq_loops != 0 && n >= total))
        return symbol;
      address = (int'(seq_start) + int'(n % loop_symbols())) % PLAYBACK_SYMBOLS;
      symbol.valid = 1;
      symbol.code = playback[address];
      for (int k = 0; k < 2; k++)
        if (marker_reg[k][31] && marker_reg[k][11:0] == address)
          symbol.marker = 1;
      return symbol;
    endfunction

    // valid groups of a finite burst, -1 without end
    function automatic longint burst_groups();
      longint unsigned fourth_idle;
      longint unsigned boundary_sample;

      if (seq_loops == 0)
        return -1;
      fourth_idle = longint'(loop_symbols()) * longint'(seq_loops) + 3;
      boundary_sample = ((fourth_idle << 32) + step - 1) / step;
      return longint'(boundary_sample / LANES) + 4;
    endfunction

    function automatic logic [31:0] boundary_phase(longint n);
      logic [31:0] result;
      logic [31:0] substitute;

      substitute = {index, 26'd0};
      result = theta;
      for (int j = 1; j <= 3; j++)
        result = result + 32'(weight(burst_symbol(n - j))) * ((j <= pulse_len) ? bound[j] : substitute);
      return result;
    endfunction

    function automatic logic [31:0] frequency_term(longint n, logic [7:0] address);
      int sum;

      sum = 0;
      for (int j = 0; j < 4; j++)
        if (j <= pulse_len)
          sum += weight(burst_symbol(n - j)) * int'(pulse_table[address][j]);
      return 32'(sum) << inc_shift;
    endfunction

    function automatic void start_burst();
      sample = 0;
      symbol_index = 0;
      theta = 0;
      phase = 0;
    endfunction

    function automatic group_t next_group();
      group_t group;
      longint unsigned position;
      longint n;
      logic [31:0] tau;
      logic boundary;

      for (int lane = 0; lane < LANES; lane++) begin
        position = longint'(sample) * longint'(step);
        n = longint'(position >> 32);
        tau = position[31:0];
        boundary = (sample == 0) || (n > symbol_index);

        while (symbol_index < n) begin
          symbol_index++;
          theta = theta + (32'(int'(index) * weight(burst_symbol(symbol_index - 4))) << 26);
        end

        if (boundary)
          phase = boundary_phase(n);
        phase = phase + frequency_term(n, tau[31:24]);
        lane_phase[lane] = phase;

        {group.q[lane], group.i[lane]} = synthesize(phase, int'(gain));
        group.marker[lane] = boundary && burst_symbol(n).marker;
        sample++;
      end
      return group;
    endfunction

  endclass

  // xorshift32 generator for reproducible test data
  function automatic logic [31:0] next_random(ref logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

endpackage
