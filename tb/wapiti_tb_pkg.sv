package wapiti_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // pen stimulus, shared by both AFE models
  int unsigned pen_amp [0:3][0:255];
  int unsigned pen_fw [0:3];
  int unsigned pen_phase [0:3];
  int unsigned pen_code [0:3];
  int unsigned pen_code_len [0:3];
  int unsigned pen_chip_len [0:3];
  longint unsigned noise_seed;

  int error_count;
  int sine_table [0:255];
  bit table_ready;

  typedef struct {
    int sync_lat;
    int settle;
    int gain;
    int dwell;
    int period;
  } rx_settings_t;

  typedef struct {
    logic [31:0] pos [0:3];
    logic [31:0] amp [0:3];
    logic [31:0] track [0:3];
  } report_t;

  // track state of the reference model
  int track_history [0:3];
  int track_pos [0:3][0:1];
  int track_vel [0:3][0:1];
  int track_misses [0:3];

  function automatic void report_error(input string message);
    error_count++;
    $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic void build_table();
    for (int i = 0; i < 256; i++) begin
      sine_table[i] = $rtoi(2047.0 * $sin(3.14159265358979323846 / 2.0 * (i + 0.5) / 256.0) + 0.5);
    end
    table_ready = 1;
  endfunction

  function automatic void sine_cosine(input logic [23:0] phase, output int sine, output int cosine);
    logic [9:0] p;
    logic [1:0] q;
    logic [7:0] i;

    if (!table_ready) build_table();
    p = phase[23:14];
    q = p[9:8];
    i = p[7:0];
    case (q)
      2'd0: begin sine = sine_table[i];        cosine = sine_table[255-i]; end
      2'd1: begin sine = sine_table[255-i];    cosine = -sine_table[i]; end
      2'd2: begin sine = -sine_table[i];       cosine = -sine_table[255-i]; end
      default: begin sine = -sine_table[255-i]; cosine = sine_table[i]; end
    endcase
  endfunction

  function automatic int code_chip(input int unsigned code, input int unsigned code_len,
                                   input int unsigned chip_len, input longint n);
    longint index;

    if (code_len == 0) code_len = 1;
    if (chip_len == 0) chip_len = 1;
    index = (n / chip_len) % code_len;
    return code[index] ? 1 : -1;
  endfunction

  function automatic void clear_pens();
    for (int p = 0; p < 4; p++) begin
      for (int l = 0; l < 256; l++) pen_amp[p][l] = 0;
      pen_fw[p] = 0;
      pen_phase[p] = 0;
      pen_code[p] = 1;
      pen_code_len[p] = 1;
      pen_chip_len[p] = 1;
    end
    noise_seed = 0;
  endfunction

  // one AFE word, as the pens and the noise make it
  function automatic int stimulus(input int axis, input int bank, input int channel, input longint n);
    int line;
    longint sum;
    longint noise;
    longint value;
    int sine;
    int cosine;
    logic [23:0] phase;

    line = 128 * axis + 8 * bank + channel;
    sum = 0;
    for (int p = 0; p < 4; p++) begin
      if (pen_amp[p][line] != 0) begin
        phase = 24'(longint'(pen_phase[p]) + n * longint'(pen_fw[p]));
        sine_cosine(phase, sine, cosine);
        sum += longint'(pen_amp[p][line]) * code_chip(pen_code[p], pen_code_len[p], pen_chip_len[p], n) * sine;
      end
    end
    noise = ((longint'(line) * 73 + n * 151 + longint'(noise_seed) * 199) % 17) - 8;
    value = (sum >>> 11) + noise;
    if (value > 2047) value = 2047;
    if (value < -2048) value = -2048;
    return int'(value);
  endfunction

  // first instant of each bank's dwell
  function automatic void dwell_starts(input rx_settings_t rx, output longint start [0:15]);
    longint n;

    n = rx.settle;
    for (int b = 0; b < 16; b++) begin
      if (n % rx.period != 0) n = n + rx.period - (n % rx.period);
      start[b] = n;
      n = n + rx.dwell + rx.settle;
    end
  endfunction

  function automatic rx_settings_t decode_rx(input logic [31:0] rx_cfg, input logic [31:0] period_word);
    rx_settings_t rx;

    rx.sync_lat = int'(rx_cfg[3:0]) < 2 ? 2 : int'(rx_cfg[3:0]);
    rx.settle = int'(rx_cfg[9:4]);
    rx.gain = int'(rx_cfg[11:10]);
    rx.dwell = int'(rx_cfg[21:12]);
    if (rx.dwell < 32) rx.dwell = 32;
    if (rx.dwell > 512) rx.dwell = 512;
    rx.period = int'(period_word[7:0]) + 1;
    return rx;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;

    high = (longint'(1) <<< (bits - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  function automatic longint magnitude(input longint value);
    return value < 0 ? -value : value;
  endfunction

  // expected reports of one published frame
  function automatic void model_frame(input logic [31:0] page [0:31], input rx_settings_t rx,
                                      input int corr_shift, input int thresh, input int gate,
                                      input int miss_limit, output report_t report);
    longint start [0:15];
    int amp [0:3][0:255];
    int correlation [0:7];
    longint zr [0:3];
    longint zi [0:3];
    int peak_pos [0:3][0:1];
    int peak_amp [0:3][0:1];

    dwell_starts(rx, start);

    // correlation and unmixing per line
    for (int line = 0; line < 256; line++) begin
      int axis;
      int bank;
      int channel;

      axis = line / 128;
      bank = (line / 8) % 16;
      channel = line % 8;
      for (int s = 0; s < 8; s++) correlation[s] = 0;
      for (int k = 0; k < rx.dwell; k++) begin
        int x;

        x = stimulus(axis, bank, channel, start[bank] + k);
        for (int s = 0; s < 4; s++) begin
          logic [31:0] slot;
          int sine;
          int cosine;
          int chip;

          slot = page[2 * s + 1];
          if (slot[31]) begin
            sine_cosine(24'(longint'(k) * longint'(page[2 * s][23:0])), sine, cosine);
            chip = code_chip(int'(slot[15:0]), int'(slot[19:16]) + 1, int'(slot[27:20]) + 1, k);
            correlation[2 * s] += x * chip * cosine;
            correlation[2 * s + 1] += x * chip * sine;
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        zr[s] = sat(longint'(correlation[2 * s]) >>> corr_shift, 18);
        zi[s] = sat(longint'(correlation[2 * s + 1]) >>> corr_shift, 18);
      end
      for (int p = 0; p < 4; p++) begin
        longint re;
        longint im;
        longint ar;
        longint ai;
        longint u;
        longint v;
        longint a;

        re = 0;
        im = 0;
        for (int s = 0; s < 4; s++) begin
          longint mr;
          longint mi;

          mr = longint'($signed(page[16 + 4 * p + s][31:16]));
          mi = longint'($signed(page[16 + 4 * p + s][15:0]));
          re += mr * zr[s] - mi * zi[s];
          im += mr * zi[s] + mi * zr[s];
        end
        ar = magnitude(sat(re >>> 14, 18));
        ai = magnitude(sat(im >>> 14, 18));
        u = ar > ai ? ar : ai;
        v = ar > ai ? ai : ar;
        a = u + ((3 * v) >> 3);
        amp[p][line] = a > 65535 ? 65535 : int'(a);
      end
    end

    // peak per pen and axis
    for (int p = 0; p < 4; p++) begin
      for (int axis = 0; axis < 2; axis++) begin
        int m;
        int y0;
        int ya;
        int yb;
        int den;
        int num;
        int frac;

        m = 0;
        for (int j = 1; j < 128; j++) begin
          if (amp[p][128 * axis + j] > amp[p][128 * axis + m]) m = j;
        end
        y0 = amp[p][128 * axis + m];
        ya = m == 0 ? 0 : amp[p][128 * axis + m - 1];
        yb = m == 127 ? 0 : amp[p][128 * axis + m + 1];
        den = 2 * y0 - ya - yb;
        num = 128 * (yb - ya);
        frac = den == 0 ? 0 : num / den;
        if (frac > 127) frac = 127;
        if (frac < -128) frac = -128;
        peak_pos[p][axis] = int'($signed(16'(256 * m + frac)));
        peak_amp[p][axis] = y0;
      end
    end

    // track per slot
    if (miss_limit == 0) miss_limit = 1;
    for (int s = 0; s < 4; s++) begin
      int shown [0:1];
      int flags;
      bit present;

      present = peak_amp[s][0] >= thresh && peak_amp[s][1] >= thresh;
      shown = peak_pos[s];
      flags = 0;
      if (!present) begin
        track_history[s] = 0;
        track_misses[s] = 0;
      end else if (track_history[s] == 0) begin
        track_pos[s] = peak_pos[s];
        track_vel[s] = '{0, 0};
        track_history[s] = 1;
        track_misses[s] = 0;
        flags = 3;
      end else begin
        int predicted [0:1];
        bit in_gate;

        in_gate = 1;
        for (int axis = 0; axis < 2; axis++) begin
          predicted[axis] = int'(sat(longint'(track_pos[s][axis]) + track_vel[s][axis], 16));
          if (magnitude(longint'(peak_pos[s][axis]) - predicted[axis]) > gate) in_gate = 0;
        end
        if (in_gate) begin
          for (int axis = 0; axis < 2; axis++) begin
            track_vel[s][axis] = int'(sat(longint'(peak_pos[s][axis]) - track_pos[s][axis], 16));
          end
          track_pos[s] = peak_pos[s];
          track_history[s] = 2;
          track_misses[s] = 0;
          flags = 3;
        end else if (track_misses[s] + 1 < miss_limit) begin
          track_pos[s] = predicted;
          track_misses[s] = track_misses[s] + 1;
          shown = predicted;
          flags = 1;
        end else begin
          track_pos[s] = peak_pos[s];
          track_vel[s] = '{0, 0};
          track_history[s] = 1;
          track_misses[s] = 0;
          flags = 7;
        end
      end
      report.pos[s] = {16'(shown[1]), 16'(shown[0])};
      report.amp[s] = {16'(peak_amp[s][1]), 16'(peak_amp[s][0])};
      report.track[s] = {24'd0, 4'(track_misses[s]), 1'b0, 3'(flags)};
    end
  endfunction

  function automatic void clear_tracks();
    for (int s = 0; s < 4; s++) begin
      track_history[s] = 0;
      track_pos[s] = '{0, 0};
      track_vel[s] = '{0, 0};
      track_misses[s] = 0;
    end
  endfunction

endpackage
