module wapiti_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import wapiti_tb_pkg::*;

  // register map
  localparam int ID = 'h100;
  localparam int CTRL = 'h101;
  localparam int COMMAND = 'h102;
  localparam int STATUS = 'h103;
  localparam int IRQ_STATUS = 'h104;
  localparam int IRQ_MASK = 'h105;
  localparam int RX_CFG = 'h106;
  localparam int FRAME_PERIOD = 'h107;
  localparam int TIMEOUT = 'h108;
  localparam int UNMIX_CFG = 'h109;
  localparam int THRESH = 'h10A;
  localparam int GATE = 'h10B;
  localparam int FRAME_ERR = 'h10C;
  localparam int COUNTERS = 'h10D;
  localparam int BIST_RESULT = 'h10E;
  localparam int FRAME_COUNT = 'h10F;
  localparam int REPORTS = 'h110;
  localparam int REPORT_FRAME = 'h120;
  localparam int PERF_LINE = 'h121;
  localparam int PERF_BUSY = 'h122;
  localparam int PERF_SPAN = 'h123;
  localparam logic [31:0] CHIP_ID = 32'h5750_4443;

  localparam logic [2:0] FRAME_EN = 3'b001;
  localparam logic [2:0] VSYNC_EN = 3'b010;
  localparam logic [31:0] RUN = 32'h3;
  localparam logic [31:0] SRST_X = 32'h4;
  localparam logic [31:0] SRST_Y = 32'h8;

  // directed configuration: SYNC_LAT 5, SETTLE 0, GAIN 1, DWELL 32
  localparam logic [31:0] RX_DIRECTED = 32'h0002_0405;
  localparam int TIMEOUT_DIRECTED = 100;
  localparam int SHIFT_DIRECTED = 10;

  // limit bisection bracket in clk cycles
  localparam int LIMIT_LOW = 88 * 128;
  localparam int LIMIT_HIGH = 96 * 128;

  localparam int VECTOR_WORDS = 1 << 18;
  localparam logic [31:0] NO_FILE = 32'hDEAD_F11E;

  // pins
  logic clk = 0;
  logic rst_n = 1;
  bit powered_up = 0;
  logic vsync = 0;
  logic test_mode = 0;
  logic scan_en = 0;
  logic afex_clk = 0;
  logic afey_clk = 0;
  logic [11:0] afex_data;
  logic [11:0] afey_data;
  logic [6:0] afex_ctrl;
  logic [6:0] afey_ctrl;
  logic spi_sclk;
  logic spi_cs_n;
  logic spi_mosi;
  logic spi_miso;
  logic irq;
  logic bist_done;
  logic bist_fail;

  wapiti_chip dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .vsync     (vsync),
    .irq       (irq),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .bist_done (bist_done),
    .bist_fail (bist_fail),
    .afex_clk  (afex_clk),
    .afex_data (afex_data),
    .afex_ctrl (afex_ctrl),
    .afey_clk  (afey_clk),
    .afey_data (afey_data),
    .afey_ctrl (afey_ctrl)
  );

  afe_model #(.AXIS(0)) u_afe_x (
    .afe_clk (afex_clk),
    .ctrl    (afex_ctrl),
    .data    (afex_data)
  );

  afe_model #(.AXIS(1)) u_afe_y (
    .afe_clk (afey_clk),
    .ctrl    (afey_ctrl),
    .data    (afey_data)
  );

  spi_host u_spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // run settings
  string test_name = "workload";
  int seed = 1;
  real period_ns = 7.35;
  real slow_clk_ns = 16.0;
  real clk_half = 3.675;
  real afex_half = 20.0;
  real afey_half = 19.996;
  bit clocks_go = 0;
  bit clk_run = 1;
  bit reset_runs = 0;
  bit afex_run = 1;
  bit afey_run = 1;
  longint cycles = 0;

  // what the bench has written
  logic [31:0] cfg_shadow [0:255];
  logic [31:0] ctrl_reg = 0;
  logic [31:0] rx_cfg = 32'h0002_0084;
  logic [31:0] frame_period = 17715;
  logic [31:0] timeout_reg = 2126;
  logic [31:0] unmix_cfg = 8;
  logic [31:0] thresh = 256;
  logic [31:0] gate_reg = 32'h0003_0400;
  logic [31:0] irq_mask = 0;
  int active_page = 0;
  bit swap_pending = 0;
  bit bist_busy = 0;
  int frame_count = 0;
  int published_frame = 0;

  // the frame in flight
  logic [31:0] frame_page [0:31];
  rx_settings_t frame_rx;
  realtime frame_start_time = 0;
  report_t last_report;

  logic [31:0] write_words [0:255];
  logic [31:0] page_words [0:31];

  // values shared with forked processes, which must not use a task's locals
  realtime fork_delay;
  int fork_address;
  logic [31:0] fork_data;
  logic [31:0] read_words [0:255];
  logic [31:0] vec [0:VECTOR_WORDS-1];
  logic [31:0] stim [0:3071];

  realtime clk_rise_time = 0;

  always @(posedge clk) begin
    cycles++;
    clk_rise_time = $realtime;
  end

  // BIST completions
  int bist_done_rises = 0;
  realtime bist_done_time = 0;

  always @(posedge bist_done) begin
    bist_done_rises++;
    bist_done_time = $realtime;
  end

  // clocks, clk stopped only after a whole low phase and restarted with one
  initial begin
    wait (clocks_go);
    forever begin
      #(clk_half);
      if (!clk && !clk_run) begin
        wait (clk_run);
        #(clk_half);
      end
      clk = ~clk;
    end
  end

  initial begin
    wait (clocks_go);
    #(1.0 + $urandom_range(0, 19000) / 1000.0);
    forever begin
      if (!afex_run) wait (afex_run);
      afex_clk = 1;
      #(afex_half);
      afex_clk = 0;
      #(afex_half);
    end
  end

  initial begin
    wait (clocks_go);
    #(1.0 + $urandom_range(0, 19000) / 1000.0);
    forever begin
      if (!afey_run) wait (afey_run);
      afey_clk = 1;
      #(afey_half);
      afey_clk = 0;
      #(afey_half);
    end
  end

  // basic helpers
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_value(input string what, input logic [31:0] got, input logic [31:0] expected,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    if ((got & mask) !== (expected & mask)) begin
      report_error($sformatf("%s: read %h, expected %h (mask %h)", what, got, expected, mask));
    end
  endtask

  task automatic note_write(input int address, input logic [31:0] data);
    case (address)
      CTRL: ctrl_reg = data & 32'hF;
      COMMAND: begin
        if (data[0]) swap_pending = 1;
        if (data[1]) bist_busy = 1;
      end
      IRQ_MASK: irq_mask = data & 32'hF;
      RX_CFG: begin
        rx_cfg = data & 32'h3F_FFFF;
        u_afe_x.sync_latency = int'(data[3:0]) < 2 ? 2 : int'(data[3:0]);
        u_afe_y.sync_latency = u_afe_x.sync_latency;
      end
      FRAME_PERIOD: frame_period = data & 32'hFFFF;
      TIMEOUT: timeout_reg = data & 32'hFFFF;
      UNMIX_CFG: unmix_cfg = data & 32'hF;
      THRESH: thresh = data & 32'hFFFF;
      GATE: gate_reg = data & 32'hF_FFFF;
      default: begin
        if (address < 'h100 && !bist_busy) cfg_shadow[address] = data;
      end
    endcase
  endtask

  // SPI transactions
  task automatic host_write_burst(input int address, input int count, input int cut_bytes = 0);
    u_spi.tx[0] = {4'h0, 4'(address >> 8)};
    u_spi.tx[1] = 8'(address);
    for (int i = 0; i < count; i++) begin
      for (int b = 0; b < 4; b++) u_spi.tx[2 + 4 * i + b] = write_words[i][31 - 8 * b -: 8];
    end
    u_spi.low_bytes = 2 + 4 * count;
    u_spi.transfer(2 + 4 * count - cut_bytes);
    for (int i = 0; i < count; i++) begin
      if (4 * (i + 1) <= 4 * count - cut_bytes) note_write(address + i, write_words[i]);
    end
  endtask

  task automatic host_write(input int address, input logic [31:0] data);
    write_words[0] = data;
    host_write_burst(address, 1);
  endtask

  task automatic host_read_burst(input int address, input int count);
    u_spi.tx[0] = {4'h8, 4'(address >> 8)};
    u_spi.tx[1] = 8'(address);
    for (int i = 2; i < 3 + 4 * count; i++) u_spi.tx[i] = 0;
    u_spi.low_bytes = 3;
    u_spi.transfer(3 + 4 * count);
    for (int i = 0; i < count; i++) begin
      read_words[i] = {u_spi.rx[3 + 4 * i], u_spi.rx[4 + 4 * i], u_spi.rx[5 + 4 * i], u_spi.rx[6 + 4 * i]};
    end
  endtask

  task automatic host_read(input int address, output logic [31:0] data);
    host_read_burst(address, 1);
    data = read_words[0];
  endtask

  task automatic check_register(input int address, input logic [31:0] expected,
                                input logic [31:0] mask = 32'hFFFF_FFFF, input string what = "");
    logic [31:0] data;

    host_read(address, data);
    check_value($sformatf("%s register %03h", what, address), data, expected, mask);
  endtask

  task automatic poll_status(input int bit_index, input logic value, input int tries, input string what);
    logic [31:0] data;

    for (int i = 0; i < tries; i++) begin
      host_read(STATUS, data);
      if (data[bit_index] === value) return;
    end
    report_error($sformatf("%s: STATUS[%0d] did not become %b", what, bit_index, value));
  endtask

  // reset and first access
  task automatic chip_reset(input bit first_access = 1);
    logic [31:0] data;

    u_afe_x.forget_frame();
    u_afe_y.forget_frame();

    // at power-up the synchronizers must first leave their zero state, or reset makes no edge
    if ($realtime < 1.0) #(100.0);

    // keep the release clear of a clk edge, so that the edges after it are counted as the flops see them
    begin
      realtime phase;

      phase = $realtime + 200.0 - clk_rise_time;
      while (phase >= 2.0 * clk_half) phase -= 2.0 * clk_half;
      if (phase < 0.1 || phase > 2.0 * clk_half - 0.1) #(0.2);
    end
    rst_n = 0;
    #(10.0);
    if (afex_ctrl !== 7'd0 || afey_ctrl !== 7'd0) begin
      report_error($sformatf("AFE controls %h %h not low in reset", afex_ctrl, afey_ctrl));
    end
    if (!powered_up) begin
      powered_up = 1;
      u_afe_x.power_up();
      u_afe_y.power_up();
    end
    #(190.0);
    rst_n = 1;
    forget_settings();

    // the core leaves reset at the second clk edge after rst_n rises, and the
    // SPI target takes chip select from the third
    if (first_access) begin
      repeat (reset_runs ? 3 : 5) @(posedge clk);
      #(0.5);
      host_read(ID, data);
      check_value(reset_runs ? "ID in the first cycle that takes a transaction after reset" : "ID after reset",
                  data, CHIP_ID);
    end
  endtask

  // register values that the bench expects after rst_n
  task automatic forget_settings();
    ctrl_reg = 0;
    rx_cfg = 32'h0002_0084;
    frame_period = 17715;
    timeout_reg = 2126;
    unmix_cfg = 8;
    thresh = 256;
    gate_reg = 32'h0003_0400;
    irq_mask = 0;
    active_page = 0;
    swap_pending = 0;
    bist_busy = 0;
    frame_count = 0;
    published_frame = 0;
    u_afe_x.sync_latency = 4;
    u_afe_y.sync_latency = 4;
    clear_tracks();
  endtask

  // pens and pages of the directed runs
  task automatic set_pens(input int placement);
    clear_pens();
    noise_seed = 5;
    pen_fw[0] = 32'h18_0000;
    pen_phase[0] = 32'h2A_5F31;
    pen_fw[1] = 32'h28_0000;
    pen_phase[1] = 32'h7B_0C44;
    pen_code[1] = 32'hB;
    pen_code_len[1] = 4;
    pen_chip_len[1] = 2;
    if (placement == 0) begin
      pen_amp[0][36] = 150;
      pen_amp[0][37] = 400;
      pen_amp[0][38] = 260;
    end else begin
      pen_amp[0][60] = 220;
      pen_amp[0][61] = 410;
      pen_amp[0][62] = 130;
    end
    pen_amp[0][128 + 89] = 120;
    pen_amp[0][128 + 90] = 380;
    pen_amp[0][128 + 91] = 330;
    pen_amp[1][99] = 300;
    pen_amp[1][100] = 420;
    pen_amp[1][101] = 100;
    pen_amp[1][128 + 19] = 90;
    pen_amp[1][128 + 20] = 300;
    pen_amp[1][128 + 21] = 280;
  endtask

  function automatic logic [31:0] slot_word(input int pen);
    return {1'b1, 3'b000, 8'(pen_chip_len[pen] - 1), 4'(pen_code_len[pen] - 1), 16'(pen_code[pen])};
  endfunction

  // variant 1 swaps the slots and turns the matrix by 90 degrees for slot 0
  task automatic write_page(input int page, input int variant, input bit period_one = 0, input bit send = 1);
    for (int i = 0; i < 32; i++) write_words[i] = 0;
    if (variant == 0) begin
      write_words[0] = pen_fw[0];
      write_words[1] = slot_word(0);
      write_words[2] = pen_fw[1];
      write_words[3] = slot_word(1);
      write_words['h10] = 32'h4000_0000;
      write_words['h15] = 32'h4000_0000;
    end else begin
      write_words[0] = pen_fw[1];
      write_words[1] = slot_word(1);
      write_words[2] = pen_fw[0];
      write_words[3] = slot_word(0);
      write_words['h10] = 32'h0000_4000;
      write_words['h15] = 32'h4000_0000;
    end
    write_words[8] = period_one ? 0 : 7;
    if (send) host_write_burst(32 * page, 32);
  endtask

  task automatic write_settings(input logic [31:0] rx, input int timeout_units);
    write_words[0] = 32'h3;
    write_words[1] = rx;
    write_words[2] = frame_period;
    write_words[3] = timeout_units;
    write_words[4] = SHIFT_DIRECTED;
    write_words[5] = 256;
    write_words[6] = 32'h0003_0400;
    host_write_burst(IRQ_MASK, 7);
  endtask

  task automatic directed_setup(input int timeout_units = TIMEOUT_DIRECTED);
    set_pens(0);
    write_page(0, 0);
    write_settings(RX_DIRECTED, timeout_units);
    host_write(CTRL, RUN);
  endtask

  // frames
  task automatic arm_monitors(input bit both_pages = 0);
    int page;
    rx_settings_t rx;

    page = swap_pending ? 1 - active_page : active_page;
    rx = decode_rx(rx_cfg, cfg_shadow[32 * page + 8]);
    u_afe_x.candidate[0] = rx;
    u_afe_y.candidate[0] = rx;
    u_afe_x.candidate[1] = decode_rx(rx_cfg, cfg_shadow[32 * (1 - page) + 8]);
    u_afe_y.candidate[1] = u_afe_x.candidate[1];
    u_afe_x.candidate_valid = both_pages ? 4'b0011 : 4'b0001;
    u_afe_y.candidate_valid = u_afe_x.candidate_valid;
    u_afe_x.sync_allowed = 1;
    u_afe_y.sync_allowed = 1;
  endtask

  task automatic disarm_monitors();
    u_afe_x.sync_allowed = 0;
    u_afe_y.sync_allowed = 0;
  endtask

  task automatic pulse_vsync();
    vsync = 1;
    #(100.0);
    vsync = 0;
    #(30.0);
  endtask

  // a start that the chip takes
  task automatic note_start();
    int page;

    page = swap_pending ? 1 - active_page : active_page;
    for (int i = 0; i < 32; i++) frame_page[i] = cfg_shadow[32 * page + i];
    frame_rx = decode_rx(rx_cfg, cfg_shadow[32 * page + 8]);
    active_page = page;
    swap_pending = 0;
    frame_count++;
    frame_start_time = $realtime;
  endtask

  task automatic start_frame();
    arm_monitors();
    note_start();
    pulse_vsync();
  endtask

  task automatic wait_irq(input longint limit, input string what, output bit seen);
    longint waited;

    waited = 0;
    while (irq !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    seen = irq === 1'b1;
    if (!seen) report_error($sformatf("%s: no interrupt within %0d cycles", what, limit));
  endtask

  task automatic wait_frame_end(input string what, output logic [31:0] status);
    bit seen;

    wait_irq(longint'(timeout_reg) * 128 + 30000, what, seen);
    host_read(IRQ_STATUS, status);
    host_write(IRQ_STATUS, status & 32'h3);
  endtask

  task automatic check_published(input string what);
    report_t expected;

    model_frame(frame_page, frame_rx, int'(unmix_cfg[3:0]), int'(thresh[15:0]), int'(gate_reg[15:0]),
                int'(gate_reg[19:16]), expected);
    host_read_burst(REPORTS, 20);
    for (int s = 0; s < 4; s++) begin
      check_value($sformatf("%s POS_%0d", what, s), read_words[4 * s], expected.pos[s]);
      check_value($sformatf("%s AMP_%0d", what, s), read_words[4 * s + 1], expected.amp[s]);
      check_value($sformatf("%s TRACK_%0d", what, s), read_words[4 * s + 2], expected.track[s], 32'hFF);
      check_value($sformatf("%s unlisted %03h", what, REPORTS + 4 * s + 3), read_words[4 * s + 3], 0);
    end
    check_value($sformatf("%s REPORT_FRAME", what), read_words[16], {15'd0, 1'b1, 16'(frame_count)});
    if (read_words[17][7:0] == 0 || read_words[19] == 0 || read_words[18] > read_words[19]) begin
      report_error($sformatf("%s: PERF_LINE %0d, PERF_BUSY %0d, PERF_SPAN %0d out of order",
                             what, read_words[17], read_words[18], read_words[19]));
    end
    $display("%0.1f ns: %s published, slot 0 at %h amplitude %h, line time %0d cycles",
             $realtime, what, read_words[0], read_words[1], read_words[17]);
    last_report = expected;
    published_frame = frame_count;
  endtask

  task automatic run_frame(input string what);
    logic [31:0] status;

    start_frame();
    wait_frame_end(what, status);
    check_value({what, " IRQ_STATUS"}, status, 32'h1, 32'h3);
    check_published(what);
  endtask

  // a frame that ends with errors and publishes nothing
  task automatic check_error_frame(input string what, input logic [31:0] status, input logic [5:0] required,
                                   input logic [5:0] allowed, output logic [31:0] flags);
    check_value({what, " IRQ_STATUS"}, status, 32'h2, 32'h3);
    host_read(FRAME_ERR, flags);
    if ((flags[5:0] & required) != required || (flags[5:0] & ~(required | allowed)) != 0 || flags[31:6] != 0) begin
      report_error($sformatf("%s: FRAME_ERR %h, expected %h with %h allowed", what, flags, required, allowed));
    end
    check_register(REPORT_FRAME, published_frame == 0 ? 0 : {15'd0, 1'b1, 16'(published_frame)},
                   32'hFFFF_FFFF, {what, " unpublished"});
  endtask

  task automatic expect_error_frame(input string what, input logic [5:0] required, input logic [5:0] allowed);
    logic [31:0] status;
    logic [31:0] flags;

    wait_frame_end(what, status);
    check_error_frame(what, status, required, allowed, flags);
  endtask

  // vector command streams of the reference model
  string vector_label = "";

  task automatic check_stimulus(input string name);
    int mismatches;
    int count;

    for (int i = 0; i < 3072; i++) stim[i] = NO_FILE;
    $readmemh({"tests/cases/vectors/", name, ".stim"}, stim);
    if (stim[0] === NO_FILE) return;
    mismatches = 0;
    count = 0;
    for (int i = 0; i + 2 < 3072 && stim[i + 2] !== NO_FILE; i += 3) begin
      int expected;
      int got;

      expected = int'($signed(stim[i + 2][11:0]));
      got = stimulus(0, 0, int'(stim[i]), longint'(stim[i + 1]));
      count++;
      if (got != expected && mismatches < 4) begin
        report_error($sformatf("%s stimulus: channel %0d instant %0d gives %0d, the model %0d",
                               name, stim[i], stim[i + 1], got, expected));
        mismatches++;
      end
    end
    $display("%s: %0d stimulus words compared with the model", name, count);
  endtask

  task automatic vector_frames(input int count);
    bit seen;

    for (int f = 0; f < count; f++) begin
      if ((irq_mask & 32'h3) == 0) host_write(IRQ_MASK, irq_mask | 32'h3);
      host_write(IRQ_STATUS, 32'h3);
      arm_monitors(1);
      note_start();
      pulse_vsync();
      wait_irq(longint'(timeout_reg) * 128 + 60000, {vector_label, " frame"}, seen);
    end
  endtask

  task automatic run_vector_file(input string name);
    string path;
    int pc;
    bit stimulus_checked;

    path = {"tests/cases/vectors/", name, ".mem"};
    vec[0] = NO_FILE;
    $readmemh(path, vec);
    if (vec[0] === NO_FILE) begin
      report_error({"vector file ", path, " is missing"});
      return;
    end
    $display("%0.1f ns: running %s", $realtime, path);

    pc = 0;
    stimulus_checked = 0;
    forever begin
      logic [31:0] data;

      case (vec[pc])
        1: begin
          host_write(int'(vec[pc + 1][11:0]), vec[pc + 2]);
          pc += 3;
        end
        2: begin
          host_read(int'(vec[pc + 1][11:0]), data);
          check_value($sformatf("%s (%s) read", name, vector_label), data, vec[pc + 2], vec[pc + 3]);
          pc += 4;
        end
        3: begin
          int pen;

          pen = int'(vec[pc + 1][1:0]);
          pen_fw[pen] = vec[pc + 3];
          pen_phase[pen] = vec[pc + 4];
          pen_code[pen] = vec[pc + 5];
          pen_code_len[pen] = vec[pc + 6];
          pen_chip_len[pen] = vec[pc + 7];
          pc += 8;
        end
        4: begin
          noise_seed = vec[pc + 1];
          pc += 2;
        end
        5: begin
          for (int p = 0; p < 4; p++) pen_amp[p][vec[pc + 1][7:0]] = vec[pc + 2 + p];
          pc += 6;
        end
        6: begin
          for (int p = 0; p < 4; p++) begin
            for (int l = 0; l < 256; l++) pen_amp[p][l] = 0;
          end
          pc += 1;
        end
        7: begin
          if (!stimulus_checked) check_stimulus(name);
          stimulus_checked = 1;
          vector_frames(int'(vec[pc + 1]));
          pc += 2;
        end
        8: begin
          u_afe_x.switch_latency = int'(vec[pc + 1][3:0]);
          u_afe_y.switch_latency = int'(vec[pc + 2][3:0]);
          afex_run = vec[pc + 1][8];
          afey_run = vec[pc + 2][8];
          pc += 3;
        end
        9: begin
          wait_cycles(int'(vec[pc + 1]));
          pc += 2;
        end
        'hA: begin
          int words;

          words = int'(vec[pc + 1]);
          vector_label = "";
          for (int i = 0; i < words; i++) begin
            for (int b = 3; b >= 0; b--) vector_label = {vector_label, string'(vec[pc + 2 + i][8 * b +: 8])};
          end
          $display("%0.1f ns: %s", $realtime, vector_label);
          pc += 2 + words;
        end
        'hFF: return;
        default: begin
          report_error($sformatf("%s: unknown command %h at word %0d", name, vec[pc], pc));
          return;
        end
      endcase
      if (pc >= VECTOR_WORDS) begin
        report_error($sformatf("%s: no end command", name));
        return;
      end
    end
  endtask

  task automatic test_vectors(input string name);
    chip_reset();
    run_vector_file(name);
  endtask

  task automatic test_cases();
    test_vectors("basic");
    test_vectors("bist_then_frame");
  endtask

  task automatic test_workload();
    logic [31:0] counters;
    logic [31:0] line_cycles;
    logic [31:0] perf [0:2];
    real busy;

    chip_reset();
    run_vector_file("workload");
    host_read_burst(REPORTS, 20);
    line_cycles = read_words[17];
    host_read_burst(PERF_LINE, 3);
    for (int i = 0; i < 3; i++) perf[i] = read_words[i];
    host_read(COUNTERS, counters);
    if (perf[0] !== line_cycles || line_cycles[7:0] == 0) begin
      report_error($sformatf("workload: PERF_LINE reads %h at the start of a transaction and %h in a burst from 0x110",
                             perf[0], line_cycles));
    end
    if (perf[2] == 0) begin
      report_error("workload: PERF_SPAN is 0");
      return;
    end
    busy = 100.0 * perf[1] / perf[2];
    $display("PERF_LINE %0d PERF_BUSY %0d PERF_SPAN %0d COUNTERS %h", perf[0], perf[1], perf[2], counters);
    $display("FIGURE busy_pct %0.2f", busy);
    $display("FIGURE dropped_samples %0d", int'(counters[23:16]) + int'(counters[31:24]));
    $display("FIGURE unmix_line_cycles %0d", line_cycles[7:0]);
  endtask

  // resets alone, in traffic
  task automatic test_resets();
    logic [31:0] data;
    logic [31:0] expected [0:35];

    chip_reset();

    // reset values
    for (int i = 0; i < 36; i++) expected[i] = 0;
    expected[ID - ID] = CHIP_ID;
    expected[RX_CFG - ID] = 32'h0002_0084;
    expected[FRAME_PERIOD - ID] = 17715;
    expected[TIMEOUT - ID] = 2126;
    expected[UNMIX_CFG - ID] = 8;
    expected[THRESH - ID] = 256;
    expected[GATE - ID] = 32'h0003_0400;
    host_read_burst(ID, 36);
    for (int i = 0; i < 36; i++) check_value("reset value", read_words[i], expected[i]);
    check_register('h124, 0, 32'hFFFF_FFFF, "unlisted");
    check_register('h1FF, 0, 32'hFFFF_FFFF, "unlisted");
    check_register('hFFF, 0, 32'hFFFF_FFFF, "unlisted");
    if (irq !== 0 || bist_done !== 0 || bist_fail !== 0) report_error("irq or BIST pins not low after reset");

    // chip select falling after each of the first six clk edges after rst_n rises:
    // ignored before the core leaves reset, either way in the cycle after, taken from the third edge
    for (int edges = 1; edges <= 6; edges++) begin
      logic [31:0] data;

      chip_reset(0);
      repeat (edges) @(posedge clk);
      #(0.5);
      host_read(ID, data);
      $display("ID read with chip select falling after clk edge %0d after rst_n: %h", edges, data);
      if (edges == 1) begin
        check_value("ID read starting before the core leaves reset", data, 0);
        check_register(ID, CHIP_ID, 32'hFFFF_FFFF, "after a read ignored at reset release");
      end else if (edges == 2) begin
        if (data !== 0 && data !== CHIP_ID) report_error($sformatf("ID read starting as the core leaves reset: %h", data));
      end else begin
        check_value($sformatf("ID read starting after clk edge %0d", edges), data, CHIP_ID);
      end
    end

    // the same for writes
    chip_reset(0);
    @(posedge clk);
    #(0.5);
    host_write(THRESH, 32'h0555);
    thresh = 256;
    check_register(THRESH, 256, 32'hFFFF_FFFF, "write starting before the core leaves reset");
    chip_reset(0);
    repeat (3) @(posedge clk);
    #(0.5);
    host_write(THRESH, 32'h0666);
    check_register(THRESH, 32'h0666, 32'hFFFF_FFFF, "write starting after clk edge 3");

    // a write whose chip select falls 20 ns before rst_n rises, so that every SCLK edge comes after
    // the release, is ignored to its end, and the next one is taken
    fork
      chip_reset(0);
      begin
        #(180.0);
        write_words[0] = 32'h0999;
        write_words[1] = 32'h5_1234;
        host_write_burst(THRESH, 2);
      end
    join
    thresh = 256;
    gate_reg = 32'h0003_0400;
    check_register(THRESH, 256, 32'hFFFF_FFFF, "write with chip select falling in reset");
    check_register(GATE, 32'h0003_0400, 32'hFFFF_FFFF, "write with chip select falling in reset");
    host_write(THRESH, 32'h0888);
    check_register(THRESH, 32'h0888, 32'hFFFF_FFFF, "write after one ignored at reset release");

    // test mode, capture: the reset synchronizers pass rst_n straight, so a transaction whose chip
    // select falls after clk edge 1 is taken, and the AFE domains run on the core clock
    u_afe_x.checks_on = 0;
    u_afe_y.checks_on = 0;
    fork
      chip_reset(0);
      begin
        #(50.0);
        test_mode = 1;
      end
    join
    @(posedge clk);
    #(0.5);
    host_read(ID, data);
    check_value("ID read in test mode starting after clk edge 1", data, CHIP_ID);
    write_words[0] = 32'h0000_0404;
    host_write_burst(RX_CFG, 1);
    host_write(CTRL, RUN);
    fork
      pulse_vsync();
      begin
        bit sync_x;
        bit sync_y;

        sync_x = 0;
        sync_y = 0;
        repeat (200) begin
          @(negedge clk);
          if (afex_ctrl[4] === 1'b1 && afex_ctrl[6:5] === 2'd1) sync_x = 1;
          if (afey_ctrl[4] === 1'b1 && afey_ctrl[6:5] === 2'd1) sync_y = 1;
        end
        if (!sync_x || !sync_y) report_error($sformatf("test mode: sync with gain 1 at X %b, at Y %b", sync_x, sync_y));
      end
    join
    rst_n = 0;
    #(50.0);
    test_mode = 0;
    #(50.0);
    chip_reset(1);
    u_afe_x.checks_on = 1;
    u_afe_y.checks_on = 1;

    // a write in progress when reset ends is ignored
    host_write(THRESH, 32'h1234);
    write_words[0] = 32'h0777;
    fork
      host_write_burst(THRESH, 1);
      begin
        #(1500.0);
        chip_reset(0);
      end
    join
    thresh = 256;
    check_register(THRESH, 256, 32'hFFFF_FFFF, "write across reset");

    // so is a read
    fork
      host_read_burst(ID, 1);
      begin
        #(2000.0);
        chip_reset(0);
      end
    join
    check_value("read across reset", {u_spi.rx[4], u_spi.rx[5], u_spi.rx[6]}, 0);
    check_register(ID, CHIP_ID, 32'hFFFF_FFFF, "after an ignored read");

    // rst_n in mid-frame, then an access in the first cycle
    directed_setup();
    run_frame("before rst_n");
    start_frame();
    #(40_000.0);
    chip_reset(1);
    #(2000.0);
    if (afex_ctrl !== 0 || afey_ctrl !== 0) report_error("AFE controls not idle after reset");
    if (irq !== 0) report_error("irq set after reset");
    host_read_burst(ID, 36);
    for (int i = 0; i < 36; i++) check_value("reset value in traffic", read_words[i], expected[i]);

    // CFG keeps its contents
    host_read_burst(0, 32);
    for (int i = 0; i < 32; i++) check_value($sformatf("CFG word %0d after reset", i), read_words[i], cfg_shadow[i]);

    // the first transaction after rst_n enables frames, and the first start takes both receivers
    chip_reset(0);
    repeat (3) @(posedge clk);
    #(0.5);
    write_words[0] = RUN;
    for (int i = 1; i < 4; i++) write_words[i] = 0;
    write_words[4] = 32'h3;
    host_write_burst(CTRL, 5);
    run_frame("first frame after rst_n, reset settings");

    write_settings(RX_DIRECTED, TIMEOUT_DIRECTED);
    host_write(CTRL, RUN);
    run_frame("after rst_n");

    // each soft reset alone in mid-frame
    for (int axis = 0; axis < 2; axis++) begin
      logic [31:0] status;
      logic [6:0] own;
      logic [6:0] other;

      start_frame();
      #(30_000.0);
      host_write(CTRL, RUN | (axis == 0 ? SRST_X : SRST_Y));
      #(200.0);
      own = axis == 0 ? afex_ctrl : afey_ctrl;
      other = axis == 0 ? afey_ctrl : afex_ctrl;
      if (own !== 0) report_error($sformatf("axis %0d: controls %h in soft reset", axis, own));
      if (other[6:5] !== 2'd1) report_error($sformatf("axis %0d: the other receiver stopped", axis));
      host_read(STATUS, status);
      check_value("STATUS in soft reset", status, axis == 0 ? 32'h11 : 32'h21, 32'h31);
      host_write(CTRL, RUN);
      expect_error_frame($sformatf("soft reset of axis %0d", axis), axis == 0 ? 6'h01 : 6'h02, 6'h00);
      check_register(COUNTERS, (axis + 1) << 8, 32'hFFFF_FFFF, "timed-out frames");

      // first start as soon as the receiver is out of reset
      poll_status(4 + axis, 0, 20, "receiver leaves soft reset");
      run_frame($sformatf("after soft reset of axis %0d", axis));
    end
  endtask

  // resets together and swept across the start handshake
  task automatic test_reset_sweep();
    logic [31:0] flags;
    int taken;

    chip_reset();
    set_pens(0);
    write_page(0, 0);
    write_settings(RX_DIRECTED, 8);
    host_write(CTRL, RUN);

    // random start state: random register traffic and a frame cut short
    for (int i = 0; i < 1 + $urandom_range(0, 3); i++) begin
      host_write(FRAME_PERIOD, $urandom_range(100, 60000));
    end
    start_frame();
    #(1000.0 * $urandom_range(1, 6));

    // both soft resets, start swept across their release
    taken = 0;
    for (int k = 0; k < 24; k++) begin
      int before_x;
      int before_y;
      bit synced_x;
      bit synced_y;
      realtime offset;

      host_write(CTRL, RUN | SRST_X | SRST_Y);
      u_afe_x.forget_frame();
      u_afe_y.forget_frame();
      while ($realtime < frame_start_time + 8.0 * 128 * period_ns + 1000.0) #(100.0);
      arm_monitors();
      before_x = u_afe_x.sync_count;
      before_y = u_afe_y.sync_count;
      #(u_spi.gap_ns);
      @(posedge clk);
      offset = u_spi.last_rise_offset(6) + (k - 6) * period_ns + $urandom_range(0, 7000) / 1000.0;
      fork_delay = offset;
      fork
        host_write(CTRL, RUN);
        begin
          #(fork_delay);
          note_start();
          pulse_vsync();
        end
      join
      #(8.0 * 128 * period_ns + 1500.0);
      disarm_monitors();
      synced_x = u_afe_x.sync_count != before_x;
      synced_y = u_afe_y.sync_count != before_y;
      host_read(FRAME_ERR, flags);
      if (flags[4] == synced_x || flags[5] == synced_y) begin
        report_error($sformatf("soft reset sweep %0d: syncs %b%b against FRAME_ERR %h", k, synced_y, synced_x, flags));
      end
      taken += synced_x + synced_y;
    end
    $display("soft reset sweep: %0d of 48 receiver starts sent", taken);

    // rst_n swept across the start handshake
    for (int k = 0; k < 48; k++) begin
      host_write(CTRL, RUN);
      arm_monitors();
      fork_delay = k * period_ns + $urandom_range(0, 7000) / 1000.0;
      fork
        pulse_vsync();
        begin
          #(fork_delay);
          chip_reset(0);
        end
      join
      disarm_monitors();
      #(2000.0);
      if (k % 12 == 11) begin
        check_register(FRAME_COUNT, 0, 32'hFFFF_FFFF, "rst_n sweep");
        check_register(STATUS, 0, 32'h7F, "rst_n sweep");
      end
    end

    // rst_n swept across the completion handshake at the end of a frame
    write_settings(RX_DIRECTED, TIMEOUT_DIRECTED);
    host_write(CTRL, RUN);
    for (int k = 0; k < 12; k++) begin
      realtime completion;
      rx_settings_t rx;
      longint start [0:15];

      start_frame();
      rx = frame_rx;
      dwell_starts(rx, start);
      while (u_afe_x.sync_count == 0 || $realtime < frame_start_time + 1000.0) #(100.0);
      completion = u_afe_x.last_sync_time - 2.0 * afex_half + (rx.sync_lat + 4 * (start[15] + rx.dwell)) * 2.0 * afex_half;
      while ($realtime < completion + 2 * k * period_ns) #(1.0);
      #($urandom_range(0, 7000) / 1000.0);
      chip_reset(0);
      #(1000.0);
      if (irq !== 1'b0) report_error("irq after a reset at frame completion");
      write_settings(RX_DIRECTED, TIMEOUT_DIRECTED);
      host_write(CTRL, RUN);
    end
    check_register(FRAME_COUNT, 0, 32'hFFFF_FFFF, "rst_n at completion");

    // soft resets held while rst_n pulses
    host_write(CTRL, RUN | SRST_X | SRST_Y);
    chip_reset(1);
    check_register(CTRL, 0, 32'hFFFF_FFFF, "soft resets cleared by rst_n");
    poll_status(4, 0, 4, "X receiver after rst_n");
    poll_status(5, 0, 4, "Y receiver after rst_n");

    write_settings(RX_DIRECTED, TIMEOUT_DIRECTED);
    host_write(CTRL, RUN);
    run_frame("after the reset sweeps");
  endtask

  // memory BIST
  task automatic wait_bist_done(input string what, output realtime done_time);
    longint waited;

    waited = 0;
    while (bist_done !== 1'b1 && waited < 40000) begin
      @(posedge clk);
      waited++;
    end
    done_time = $realtime;
    if (bist_done !== 1'b1) report_error({what, ": bist_done never rose"});
  endtask

  task automatic bist_finished(input string what);
    check_value({what, " bist_fail"}, 32'(bist_fail), 0);
    check_register(BIST_RESULT, 32'h0001_0000, 32'hFFFF_FFFF, what);
    check_register(STATUS, 0, 32'h8, what);
    bist_busy = 0;
    for (int i = 0; i < 256; i++) cfg_shadow[i] = 0;
  endtask

  task automatic test_bist();
    logic [31:0] data;
    logic [31:0] status;
    realtime request_time;
    realtime publish_time;
    realtime done_time;
    bit seen;
    int rises;

    chip_reset();
    directed_setup();
    run_frame("before BIST");
    host_write(IRQ_MASK, 32'h7);

    // BIST alone
    disarm_monitors();
    host_write(COMMAND, 32'h2);
    request_time = $realtime;
    pulse_vsync();
    host_read(0, data);
    check_value("CFG read during BIST", data, 0);
    host_write('h40, 32'h1234_5678);
    host_read(COMMAND, data);
    check_value("COMMAND during BIST", data, 32'h2, 32'h2);
    wait_bist_done("BIST", done_time);
    $display("BIST took %0d cycles from the request", int'((done_time - request_time) / period_ns));
    wait_cycles(3);
    if (irq !== 1'b1) report_error("irq not set by BIST_DONE");
    bist_finished("BIST alone");
    check_register(IRQ_STATUS, 32'hC, 32'hF, "BIST done and start ignored");
    check_register(COUNTERS, 1, 32'hFF, "start during BIST");
    host_read_burst(0, 32);
    for (int i = 0; i < 32; i++) check_value($sformatf("CFG word %0d after BIST", i), read_words[i], 0);
    check_register('h40, 0, 32'hFFFF_FFFF, "write dropped during BIST");
    host_write(IRQ_STATUS, 32'hF);
    wait_cycles(4);
    if (irq !== 1'b0) report_error("irq still set after clearing IRQ_STATUS");

    // R4: request in mid-frame at full rate
    write_page(0, 0);
    host_write(COUNTERS, 0);
    start_frame();
    #(30_000.0);
    rises = bist_done_rises;
    host_write(COMMAND, 32'h2);
    pulse_vsync();
    check_register(STATUS, 32'h9, 32'h9, "BIST pending in a frame");
    wait_irq(longint'(timeout_reg) * 128 + 30000, "frame with a BIST request", seen);
    publish_time = $realtime;
    host_read(IRQ_STATUS, status);
    check_value("frame with a BIST request IRQ_STATUS", status, 32'h9, 32'hB);
    host_write(IRQ_STATUS, 32'hB);
    check_published("frame with a BIST request");
    while (bist_done_rises == rises && $realtime < publish_time + 40_000.0) @(posedge clk);
    done_time = bist_done_time;
    if (bist_done_rises != rises + 1) begin
      report_error($sformatf("%0d BIST completions after the request", bist_done_rises - rises));
    end else if (done_time - publish_time < 2560 * period_ns) begin
      report_error($sformatf("BIST ended %0.1f ns after publication, so it did not wait for the frame",
                             done_time - publish_time));
    end
    bist_finished("BIST after a frame");
    check_register(COUNTERS, 1, 32'hFF, "start while BIST pending");
    host_write(IRQ_STATUS, 32'hF);

    write_page(0, 0);
    run_frame("after BIST");

    chip_reset(1);
    if (bist_done !== 1'b0) report_error("bist_done not cleared by reset");
    check_register(BIST_RESULT, 0, 32'hFFFF_FFFF, "after reset");

    // BIST in capture mode, where every macro is disabled, so all eleven fail and CFG keeps its words
    u_afe_x.checks_on = 0;
    u_afe_y.checks_on = 0;
    fork
      chip_reset(0);
      begin
        #(50.0);
        test_mode = 1;
      end
    join
    @(posedge clk);
    #(0.5);
    host_write(COMMAND, 32'h2);
    wait_bist_done("BIST in capture mode", done_time);
    wait_cycles(3);
    if (bist_fail !== 1'b1) report_error("bist_fail low after a BIST with every macro disabled");
    check_register(BIST_RESULT, 32'h0003_07FF, 32'hFFFF_FFFF, "BIST in capture mode");
    check_register(IRQ_STATUS, 32'h4, 32'hF, "BIST in capture mode");

    // rst_n with clk stopped in the cycle in which bist_done rises. The reset synchronizers pass
    // rst_n in test mode, so every flop must be cleared without a clock edge.
    rises = bist_done_rises;
    host_write(COMMAND, 32'h2);
    for (int waited = 0; bist_done_rises == rises && waited < 40000; waited++) @(negedge clk);
    clk_run = 0;
    #(clk_half + 1.0);
    if (clk !== 1'b0 || bist_done !== 1'b1) report_error("clk not stopped in the cycle in which bist_done rose");
    rst_n = 0;
    #(200.0);
    rst_n = 1;
    #(20.0);
    clk_run = 1;
    forget_settings();
    wait_cycles(2);
    #(0.5);
    if (bist_done !== 1'b0 || bist_fail !== 1'b0 || irq !== 1'b0) report_error("BIST pins not low after a reset without clk");
    host_read_burst(COMMAND, 3);
    check_value("COMMAND after a reset without clk", read_words[0], 0);
    check_value("STATUS after a reset without clk", read_words[1], 0);
    check_value("IRQ_STATUS after a reset without clk", read_words[2], 0);
    check_register(BIST_RESULT, 0, 32'hFFFF_FFFF, "after a reset without clk");

    rst_n = 0;
    #(50.0);
    test_mode = 0;
    #(50.0);
    chip_reset(1);
    u_afe_x.checks_on = 1;
    u_afe_y.checks_on = 1;
    host_read_burst(0, 32);
    for (int i = 0; i < 32; i++) check_value($sformatf("CFG word %0d after BIST in capture mode", i), read_words[i], cfg_shadow[i]);
  endtask

  // SPI timing and protocol, CFG reads against the frame
  task automatic test_spi();
    logic [31:0] data;
    int last_count;

    chip_reset();

    // R3: both duty cycles, SCLK phase swept against clk
    for (int k = 0; k < 16; k++) begin
      logic [15:0] threshold;
      logic [19:0] gate;

      u_spi.high_ns = k % 2 ? 45.833 : 37.5;
      u_spi.low_ns = k % 2 ? 37.5 : 45.833;
      threshold = 16'(k * 16'h1111) ^ 16'hA5C3;
      gate = 20'(k * 20'h3_1F07) ^ 20'hF_0A5A;
      write_words[0] = threshold;
      write_words[1] = gate;
      #(u_spi.gap_ns);
      @(posedge clk);
      #(k * period_ns / 16.0);
      host_write_burst(THRESH, 2);
      #(u_spi.gap_ns);
      @(posedge clk);
      #((15 - k) * period_ns / 16.0);
      host_read_burst(THRESH, 2);
      check_value("THRESH, SCLK phase sweep", read_words[0], threshold);
      check_value("GATE, SCLK phase sweep", read_words[1], gate);
      if (k % 4 == 3) check_register(ID, CHIP_ID, 32'hFFFF_FFFF, "SCLK phase sweep");
    end
    u_spi.high_ns = 37.5;
    u_spi.low_ns = 45.833;

    // reserved command bits
    u_spi.tx[0] = 8'h10 | 8'(THRESH >> 8);
    u_spi.tx[1] = 8'(THRESH);
    u_spi.tx[2] = 0;
    u_spi.tx[3] = 0;
    u_spi.tx[4] = 8'h0B;
    u_spi.tx[5] = 8'hCD;
    u_spi.low_bytes = 6;
    u_spi.transfer(6);
    check_register(THRESH, thresh, 32'hFFFF_FFFF, "command with bits 6:4 set");
    u_spi.tx[0] = 8'hC1;
    u_spi.tx[1] = 8'h00;
    for (int i = 2; i < 7; i++) u_spi.tx[i] = 0;
    u_spi.low_bytes = 7;
    u_spi.transfer(7);

    // words cut short
    write_words[0] = 32'h4321;
    host_write_burst(THRESH, 1, 1);
    check_register(THRESH, thresh, 32'hFFFF_FFFF, "word cut short");
    write_words[0] = 32'h1111;
    write_words[1] = 32'h2_2222;
    host_write_burst(THRESH, 2, 2);
    host_read_burst(THRESH, 2);
    check_value("burst, first word", read_words[0], 32'h1111);
    check_value("burst, second word cut short", read_words[1], gate_reg);

    // read-only and unlisted addresses
    host_write(ID, 0);
    host_write(FRAME_COUNT, 5);
    host_write(BIST_RESULT, 32'hFFFF_FFFF);
    host_write('h130, 32'hFFFF_FFFF);
    host_write('hFFF, 32'hFFFF_FFFF);
    check_register(ID, CHIP_ID, 32'hFFFF_FFFF, "write to ID");
    check_register(FRAME_COUNT, 0, 32'hFFFF_FFFF, "write to FRAME_COUNT");
    check_register(BIST_RESULT, 0, 32'hFFFF_FFFF, "write to BIST_RESULT");
    check_register('h130, 0, 32'hFFFF_FFFF, "unlisted");
    check_register('hFFF, 0, 32'hFFFF_FFFF, "unlisted");

    // reserved bits read 0
    for (int i = 0; i < 7; i++) write_words[i] = 32'hFFFF_FFFF;
    host_write_burst(IRQ_MASK, 7);
    host_read_burst(IRQ_MASK, 7);
    check_value("IRQ_MASK reserved", read_words[0], 32'hF);
    check_value("RX_CFG reserved", read_words[1], 0, 32'hFFC0_0000);
    check_value("FRAME_PERIOD reserved", read_words[2], 32'hFFFF);
    check_value("TIMEOUT reserved", read_words[3], 32'hFFFF);
    check_value("UNMIX_CFG reserved", read_words[4], 32'hF);
    check_value("THRESH reserved", read_words[5], 32'hFFFF);
    check_value("GATE reserved", read_words[6], 32'hF_FFFF);
    if (irq !== 1'b0) report_error("irq set with IRQ_STATUS clear");

    // R7: CFG reads during unmixing
    directed_setup();
    for (int i = 0; i < 40; i++) write_words[i] = 32'h9E37_79B9 * (i + 3) ^ 32'(i << 24);
    host_write_burst('h20, 40);
    start_frame();
    #(3000.0);
    host_read_burst(0, 72);
    for (int i = 0; i < 72; i++) check_value($sformatf("CFG word %0d during a frame", i), read_words[i], cfg_shadow[i]);
    begin
      logic [31:0] status;

      wait_frame_end("frame under CFG reads", status);
      check_value("frame under CFG reads IRQ_STATUS", status, 32'h1, 32'h3);
      check_published("frame under CFG reads");
    end

    // R7: reads stepped around frame starts, AFE clocks stopped so that each start is taken
    host_write(TIMEOUT, 4);
    afex_run = 0;
    afey_run = 0;
    #(100.0);
    disarm_monitors();
    host_read(COUNTERS, data);
    last_count = int'(data[7:0]);
    for (int k = 0; k < 40; k++) begin
      int address;
      realtime offset;

      address = k % 2 ? 'h20 + k % 32 : k % 9;
      #(u_spi.gap_ns);
      while ($realtime < frame_start_time + 4.0 * 128 * period_ns + 1500.0 - u_spi.address_done_offset()) #(100.0);
      @(posedge clk);
      offset = u_spi.address_done_offset() - (k - 4) * period_ns + $urandom_range(0, 7000) / 1000.0;
      fork_delay = offset;
      fork_address = address;
      fork
        host_read_burst(fork_address, 1);
        begin
          #(fork_delay);
          note_start();
          pulse_vsync();
        end
      join
      check_value($sformatf("CFG word %0d read %0d cycles after a frame start", address, k - 4),
                  read_words[0], cfg_shadow[address]);
    end
    check_register(COUNTERS, last_count, 32'hFF, "starts taken in the CFG sweep");

    // clocks back, receivers out of reset, one clean frame
    afex_run = 1;
    afey_run = 1;
    host_write(TIMEOUT, TIMEOUT_DIRECTED);
    poll_status(4, 0, 10, "X receiver after its clock resumed");
    poll_status(5, 0, 10, "Y receiver after its clock resumed");
    #(2000.0);
    host_write(IRQ_STATUS, 32'hF);
    run_frame("after the CFG sweep");
  endtask

  // R8: RX_CFG written across the start handshake
  task automatic test_rx_cfg();
    localparam logic [31:0] SETTING_A = 32'h0002_0417;
    localparam logic [31:0] SETTING_B = 32'h0002_0838;
    logic [31:0] old_setting;
    int outcome_first;
    int outcome_last;
    int seen_old;
    int seen_new;
    int offsets [0:46];

    chip_reset();
    set_pens(0);
    write_page(0, 0, 1);
    write_settings(SETTING_A, 9);
    host_write(CTRL, RUN);
    old_setting = SETTING_A;

    offsets[0] = -72;
    for (int i = 1; i < 46; i++) offsets[i] = -49 + i;
    offsets[46] = 16;
    seen_old = 0;
    seen_new = 0;
    for (int i = 0; i < 47; i++) begin
      logic [31:0] new_setting;
      realtime offset;
      int outcome;
      int syncs_x;
      int syncs_y;

      new_setting = old_setting == SETTING_A ? SETTING_B : SETTING_A;
      offset = u_spi.last_rise_offset(6) + offsets[i] * period_ns + $urandom_range(0, 7000) / 1000.0;
      while ($realtime < frame_start_time + 9.0 * 128 * period_ns + 1500.0 - offset) #(100.0);
      #(u_spi.gap_ns);
      u_afe_x.candidate[0] = decode_rx(old_setting, 0);
      u_afe_x.candidate[1] = decode_rx(new_setting, 0);
      u_afe_x.candidate_valid = 4'b0011;
      u_afe_y.candidate = u_afe_x.candidate;
      u_afe_y.candidate_valid = 4'b0011;
      u_afe_x.sync_allowed = 1;
      u_afe_y.sync_allowed = 1;
      syncs_x = u_afe_x.sync_count;
      syncs_y = u_afe_y.sync_count;
      @(posedge clk);
      fork_delay = offset;
      fork_data = new_setting;
      fork
        host_write(RX_CFG, fork_data);
        begin
          #(fork_delay);
          note_start();
          pulse_vsync();
        end
      join

      // the frame times out before bank 2, and the abort closes the schedule
      while ((u_afe_x.sync_count == syncs_x || u_afe_y.sync_count == syncs_y) && $realtime < frame_start_time + 3000.0) #(20.0);
      while ((u_afe_x.in_frame || u_afe_y.in_frame) && $realtime < frame_start_time + 12_000.0) #(100.0);
      outcome = 0;
      if (u_afe_x.sync_count == syncs_x || u_afe_y.sync_count == syncs_y || u_afe_x.in_frame || u_afe_y.in_frame) begin
        report_error($sformatf("RX_CFG sweep %0d: frame not seen", offsets[i]));
      end else if (u_afe_x.last_match != u_afe_y.last_match || !(u_afe_x.last_match inside {4'b0001, 4'b0010})) begin
        report_error($sformatf("RX_CFG sweep %0d: AFE X saw %b, AFE Y %b of old and new settings",
                               offsets[i], u_afe_x.last_match, u_afe_y.last_match));
      end else begin
        outcome = u_afe_x.last_match == 4'b0001 ? 1 : 2;
      end
      if (outcome == 1) seen_old++;
      if (outcome == 2) seen_new++;
      $display("RX_CFG sweep: VSYNC %0d cycles from the write's last SCLK edge, %s settings", offsets[i],
               outcome == 1 ? "old" : outcome == 2 ? "new" : "no");
      if (i == 0) outcome_first = outcome;
      if (i == 46) outcome_last = outcome;
      old_setting = new_setting;
    end
    $display("RX_CFG sweep: %0d frames with the old settings, %0d with the new", seen_old, seen_new);
    if (outcome_first != 1) report_error("RX_CFG written long after a frame start changed that frame");
    if (outcome_last != 2) report_error("RX_CFG written long before a frame start was not used");

    write_settings(RX_DIRECTED, TIMEOUT_DIRECTED);
    poll_status(4, 0, 10, "X receiver after the sweep");
    poll_status(5, 0, 10, "Y receiver after the sweep");
    host_write(IRQ_STATUS, 32'hF);
    run_frame("after the RX_CFG sweep");
  endtask

  // R5: AFE clock started late, stopped in a dwell, soft resets after one and two frames
  task automatic start_without_x();
    arm_monitors();
    u_afe_x.sync_allowed = 0;
    note_start();
    pulse_vsync();
  endtask

  task automatic soft_reset(input logic [31:0] bits, input string what);
    host_write(CTRL, RUN | bits);
    u_afe_x.forget_frame();
    u_afe_y.forget_frame();
    host_write(CTRL, RUN);
    #(10_000.0);
    check_register(STATUS, 0, 32'h31, what);
  endtask

  task automatic test_afe_clock();
    logic [31:0] status;
    logic [31:0] flags;

    chip_reset();
    check_register(STATUS, 32'h10, 32'h30, "X clock not started");
    directed_setup();

    // X clock not running yet
    start_without_x();
    expect_error_frame("X clock not started", 6'h10, 6'h01);

    // X clock starts long after rst_n, and the first start after STATUS shows X out of reset includes X
    afex_run = 1;
    poll_status(4, 0, 10, "X receiver once its clock runs");
    run_frame("X clock started late");

    // X clock stopped in a dwell, past TIMEOUT
    start_frame();
    #(40_000.0);
    afex_run = 0;
    expect_error_frame("X clock stopped", 6'h01, 6'h00);
    if (afex_ctrl !== 0) report_error("X controls not low after the timeout with the clock stopped");
    check_register(STATUS, 32'h10, 32'h30, "X clock stopped");

    // still stopped: X flagged
    start_without_x();
    expect_error_frame("X clock still stopped", 6'h10, 6'h01);

    // resume with the pen moved, and start at once
    set_pens(1);
    afex_run = 1;
    arm_monitors();
    note_start();
    pulse_vsync();
    wait_frame_end("start as X resumes", status);
    if (status[0]) begin
      check_published("start as X resumes");
    end else begin
      u_afe_x.sync_allowed = 0;
      host_read(FRAME_ERR, flags);
      check_value("start as X resumes FRAME_ERR", flags, 32'h10, 32'hFFFF_FFFE);
    end
    poll_status(4, 0, 10, "X receiver after its clock resumed");
    run_frame("X resumed with the pen moved");

    // soft reset after one frame and after two, both parities on each axis
    soft_reset(SRST_X | SRST_Y, "X after one frame, Y after six");
    run_frame("first frame after soft reset");
    soft_reset(SRST_Y, "Y after one frame");
    run_frame("second frame after soft reset");
    soft_reset(SRST_X | SRST_Y, "X after two frames, Y after one");
    run_frame("after the last soft reset");
  endtask

  // early, missing and timer-driven VSYNC, and a page swap
  task automatic test_frame_start();
    logic [31:0] status;
    realtime sync_times [0:1];
    int first_sync;
    int sync_x;

    chip_reset();
    directed_setup();

    // FRAME_EN low
    host_write(CTRL, 32'(VSYNC_EN));
    disarm_monitors();
    pulse_vsync();
    #(3000.0);
    check_register(FRAME_COUNT, 0, 32'hFFFF_FFFF, "VSYNC with FRAME_EN low");
    host_write(CTRL, RUN);
    run_frame("first frame");

    // early VSYNC
    start_frame();
    #(30_000.0);
    pulse_vsync();
    wait_frame_end("frame with an early VSYNC", status);
    check_value("frame with an early VSYNC IRQ_STATUS", status, 32'h9, 32'hB);
    check_published("frame with an early VSYNC");
    check_register(COUNTERS, 1, 32'hFFFF_FFFF, "early VSYNC ignored");
    check_register(FRAME_COUNT, frame_count, 32'hFFFF_FFFF, "early VSYNC");
    host_write(IRQ_STATUS, 32'h8);
    host_write(COUNTERS, 0);
    check_register(COUNTERS, 0, 32'hFFFF_FFFF, "COUNTERS cleared");

    // idle page written in two bursts with VSYNC between them, swap requested after
    write_page(1, 1, 0, 0);
    for (int i = 0; i < 32; i++) page_words[i] = write_words[i];
    host_write_burst(32, 16);
    start_frame();
    for (int i = 0; i < 16; i++) write_words[i] = page_words[16 + i];
    host_write_burst(48, 16);
    host_write(COMMAND, 32'h1);
    check_register(STATUS, 32'h4, 32'h6, "swap pending");
    check_register(COMMAND, 32'h1, 32'h3, "swap pending");
    wait_frame_end("frame during the page writes", status);
    check_value("frame during the page writes IRQ_STATUS", status, 32'h1, 32'h3);
    check_published("frame during the page writes");
    run_frame("first frame on the new page");
    check_register(STATUS, 32'h2, 32'h6, "page swapped");
    check_register(COMMAND, 0, 32'h3, "page swapped");

    // VSYNC missing: the timer starts the next frame
    host_write(FRAME_PERIOD, 160);
    first_sync = u_afe_y.sync_count;
    sync_x = u_afe_x.sync_count;
    start_frame();
    while ((u_afe_y.sync_count == first_sync || u_afe_x.sync_count == sync_x) && $realtime < frame_start_time + 3000.0) #(20.0);
    arm_monitors();
    first_sync = u_afe_y.sync_count;
    wait_frame_end("frame that restarts the timer", status);
    check_value("frame that restarts the timer IRQ_STATUS", status, 32'h1, 32'h3);
    check_published("frame that restarts the timer");
    while (u_afe_y.sync_count == first_sync && $realtime < frame_start_time + 200_000.0) #(100.0);
    if (u_afe_y.sync_count == first_sync) report_error("the frame timer started no frame");
    $display("timer start %0.1f ns after the last VSYNC start", u_afe_y.last_sync_time - frame_start_time);
    note_start();
    wait_frame_end("timer start with VSYNC missing", status);
    check_value("timer start IRQ_STATUS", status, 32'h1, 32'h3);
    check_register(STATUS, 32'h40, 32'h40, "VSYNC missing");

    // VSYNC back before the timer expires again, with the long period loaded at its restart
    host_write(FRAME_PERIOD, 17715);
    arm_monitors();
    pulse_vsync();
    check_published("timer start with VSYNC missing");
    note_start();
    wait_frame_end("VSYNC back", status);
    check_value("VSYNC back IRQ_STATUS", status, 32'h1, 32'h3);
    check_register(STATUS, 0, 32'h40, "VSYNC back");
    check_published("VSYNC back");

    // timer-driven frames, measured from a VSYNC start that restarts the timer
    u_afe_x.any_sync = 1;
    u_afe_y.any_sync = 1;
    host_write(FRAME_PERIOD, 120);
    first_sync = u_afe_x.sync_count;
    pulse_vsync();
    host_write(CTRL, 32'(FRAME_EN));
    for (int i = 0; i < 2; i++) begin
      realtime limit;

      limit = $realtime + 300_000.0;
      while (u_afe_x.sync_count == first_sync + i && $realtime < limit) #(50.0);
      sync_times[i] = u_afe_x.last_sync_time;
    end
    host_write(CTRL, 0);
    u_afe_x.any_sync = 0;
    u_afe_y.any_sync = 0;
    begin
      real interval;

      interval = sync_times[1] - sync_times[0];
      $display("timer-driven frame %0.1f ns after the VSYNC start", interval);
      if (interval < 120.0 * 128 * period_ns - 200.0 || interval > 120.0 * 128 * period_ns + 200.0) begin
        report_error($sformatf("timer-driven frame %0.1f ns after the last start, expected %0.1f", interval, 120.0 * 128 * period_ns));
      end
    end
    check_register(FRAME_COUNT, frame_count + u_afe_x.sync_count - first_sync, 32'hFFFF_FFFF, "timer-driven frames");

    // FRAME_PERIOD 0 is taken as 1, so the timer starts a frame 128 cycles after FRAME_EN rises
    poll_status(0, 0, 40, "frames idle before FRAME_PERIOD 0");
    host_write(FRAME_PERIOD, 0);
    arm_monitors();
    u_afe_x.any_sync = 1;
    u_afe_y.any_sync = 1;
    first_sync = u_afe_x.sync_count;
    host_write(CTRL, 32'(FRAME_EN));
    begin
      realtime enabled;

      enabled = $realtime;
      while (u_afe_x.sync_count == first_sync && $realtime < enabled + 5000.0) #(20.0);
      if (u_afe_x.sync_count == first_sync) report_error("FRAME_PERIOD 0: no frame within 5 us of FRAME_EN");
      $display("FRAME_PERIOD 0: sync %0.1f ns after the CTRL write", u_afe_x.last_sync_time - enabled);
    end
    host_write(CTRL, 0);
    u_afe_x.any_sync = 0;
    u_afe_y.any_sync = 0;
  endtask

  // full FIFO, with clk slowed for one frame
  task automatic test_fifo_full();
    logic [31:0] status;
    logic [31:0] data;
    bit seen;

    chip_reset();
    directed_setup();
    run_frame("at full rate");

    arm_monitors();
    note_start();
    pulse_vsync();
    #(2000.0);
    clk_half = slow_clk_ns / 2.0;
    wait_irq(longint'(timeout_reg) * 128 + 30000, "frame on a slow clock", seen);
    clk_half = period_ns / 2.0;
    wait_cycles(20);
    host_read(IRQ_STATUS, status);
    check_value("slow clock IRQ_STATUS", status, 32'h2, 32'h3);
    host_write(IRQ_STATUS, 32'hF);
    host_read(FRAME_ERR, data);
    check_value("slow clock FRAME_ERR", data, 32'h0C, 32'hFFFF_FFFC);
    host_read(COUNTERS, data);
    $display("slow clock: COUNTERS %h", data);
    if (data[23:16] == 0 || data[31:24] == 0) report_error("no overflow counted with clk slower than the samples");
    check_register(REPORT_FRAME, {15'd0, 1'b1, 16'(published_frame)}, 32'hFFFF_FFFF, "slow clock");

    host_write(COUNTERS, 0);
    u_afe_x.forget_frame();
    u_afe_y.forget_frame();
    poll_status(4, 0, 10, "X receiver after the slow frame");
    poll_status(5, 0, 10, "Y receiver after the slow frame");
    run_frame("back at full rate");
    check_register(COUNTERS, 0, 32'hFFFF_FFFF, "no overflow at full rate");

    // clk slowed for 0.4 us in every 5 us, so that samples queue in the FIFOs and drain again;
    // the FIFO depth is not specified, so the frame is either exact or flagged for overflow
    arm_monitors();
    note_start();
    pulse_vsync();
    for (int k = 0; k < 16; k++) begin
      #(4000.0 + $urandom_range(0, 1000));
      clk_half = slow_clk_ns / 2.0;
      #(400.0);
      clk_half = period_ns / 2.0;
    end
    wait_irq(longint'(timeout_reg) * 128 + 30000, "frame with short slow periods", seen);
    wait_cycles(20);
    host_read(IRQ_STATUS, status);
    host_write(IRQ_STATUS, 32'hF);
    if (status[1:0] == 2'b01) begin
      check_published("frame with short slow periods");
    end else begin
      host_read(FRAME_ERR, data);
      check_value("short slow periods IRQ_STATUS", status, 32'h2, 32'h3);
      check_value("short slow periods FRAME_ERR", data, 32'h0, 32'hFFFF_FFF3);
      $display("short slow periods: FIFO overflow, FRAME_ERR %h", data);
    end
  endtask

  // limit in the cycle of the acquisition end
  task automatic set_four_pens();
    set_pens(0);
    pen_code[1] = 1;
    pen_code_len[1] = 1;
    pen_chip_len[1] = 1;
    pen_fw[2] = 32'h38_0000;
    pen_phase[2] = 32'h11_7E05;
    pen_fw[3] = 32'h48_0000;
    pen_phase[3] = 32'h5C_29A0;
    pen_amp[2][70] = 180;
    pen_amp[2][71] = 390;
    pen_amp[2][72] = 240;
    pen_amp[2][128 + 40] = 310;
    pen_amp[2][128 + 41] = 350;
    pen_amp[2][128 + 42] = 110;
    pen_amp[3][12] = 90;
    pen_amp[3][13] = 330;
    pen_amp[3][14] = 290;
    pen_amp[3][128 + 110] = 260;
    pen_amp[3][128 + 111] = 400;
    pen_amp[3][128 + 112] = 200;
  endtask

  task automatic write_four_slot_page(input int page);
    for (int i = 0; i < 32; i++) write_words[i] = 0;
    for (int s = 0; s < 4; s++) begin
      write_words[2 * s] = pen_fw[s];
      write_words[2 * s + 1] = slot_word(s);
      write_words['h10 + 5 * s] = 32'h4000_0000;
    end
    host_write_burst(32 * page, 32);
  endtask

  // the three clocks put in one phase before each start, so that every frame runs the same course
  task automatic align_afe_clocks();
    afex_run = 0;
    afey_run = 0;
    #(100.0);
    @(posedge clk);
    #(1.0);
    afex_run = 1;
    afey_run = 1;
  endtask

  // next rising edges held back, which moves the rest of the frame by the delay
  task automatic slip_afe_clocks(input realtime delay);
    fork_delay = delay;
    fork
      begin
        @(posedge afex_clk);
        afex_run = 0;
        #(2.0 * afex_half + fork_delay);
        afex_run = 1;
      end
      begin
        @(posedge afey_clk);
        afey_run = 0;
        #(2.0 * afey_half + fork_delay);
        afey_run = 1;
      end
    join
  endtask

  // the slip makes up the difference between TIMEOUT x 128 and the limit, so the frame is published exactly
  // when, without the slip, it ends its acquisition no later than limit cycles after its start
  task automatic limit_frame(input int limit, output bit published);
    string what;
    int units;
    int slip;
    int syncs_x;
    int syncs_y;
    logic [31:0] earlier [0:1];
    logic [31:0] status;
    logic [31:0] flags;
    logic [6:0] idle;

    what = $sformatf("limit %0d cycles", limit);
    units = (limit + 128) / 128;
    slip = 128 * units - limit;
    host_write(TIMEOUT, units);
    host_read_burst(FRAME_ERR, 2);
    earlier[0] = read_words[0];
    earlier[1] = read_words[1];

    // start and slip
    align_afe_clocks();
    wait_cycles(8);
    #(2.0);
    syncs_x = u_afe_x.sync_count;
    syncs_y = u_afe_y.sync_count;
    start_frame();
    while ((u_afe_x.sync_count == syncs_x || u_afe_y.sync_count == syncs_y) && $realtime < frame_start_time + 3000.0) #(10.0);
    if (u_afe_x.sync_count == syncs_x || u_afe_y.sync_count == syncs_y) report_error({what, ": no sync"});
    slip_afe_clocks(slip * period_ns);

    wait_frame_end(what, status);
    published = status[0];
    idle = {2'(frame_rx.gain), 5'h0F};
    if (published) begin
      check_value({what, " IRQ_STATUS"}, status, 32'h1, 32'h3);
      check_published(what);
      host_read_burst(FRAME_ERR, 2);
      check_value({what, " published, FRAME_ERR"}, read_words[0], earlier[0]);
      check_value({what, " published, COUNTERS"}, read_words[1], earlier[1]);
      if (afex_ctrl !== idle || afey_ctrl !== idle) begin
        report_error($sformatf("%s published: AFE controls %h %h, expected %h", what, afex_ctrl, afey_ctrl, idle));
      end
    end else begin
      check_error_frame(what, status, 6'h00, 6'h03, flags);
      if (flags[1:0] == 2'b00) report_error($sformatf("%s: FRAME_ERR %h flags no axis as timed out", what, flags));
      check_register(COUNTERS, earlier[1] + 32'h100, 32'hFFFF_FFFF, {what, " timed out,"});
      poll_status(4, 0, 10, {what, ", X receiver"});
      poll_status(5, 0, 10, {what, ", Y receiver"});
    end
    $display("%0.1f ns: %s, TIMEOUT %0d with the AFE clocks slipped %0d cycles: %s", $realtime, what, units, slip,
             published ? "published" : "timed out");
  endtask

  // bisection of the limit down to one cycle, whose published side is the frame that ends in the cycle of
  // its limit as long as both outcomes were seen
  task automatic test_limit_end();
    int timed_out_limit;
    int published_limit;
    bit published;
    bit seen_timed_out;
    bit seen_published;

    chip_reset();
    set_four_pens();
    write_four_slot_page(0);
    write_settings(RX_DIRECTED, TIMEOUT_DIRECTED);
    host_write(CTRL, RUN);

    timed_out_limit = LIMIT_LOW;
    published_limit = LIMIT_HIGH;
    seen_timed_out = 0;
    seen_published = 0;
    while (published_limit - timed_out_limit > 1) begin
      int limit;

      limit = (timed_out_limit + published_limit) / 2;
      limit_frame(limit, published);
      if (published) begin
        published_limit = limit;
        seen_published = 1;
      end else begin
        timed_out_limit = limit;
        seen_timed_out = 1;
      end
    end
    if (!seen_timed_out || !seen_published) begin
      report_error($sformatf("limit sweep from %0d to %0d cycles saw %s, so the limit never met the end",
                             LIMIT_LOW, LIMIT_HIGH, seen_published ? "no timed-out frame" : "no published frame"));
    end
    $display("limit sweep: without a slip the acquisition ends %0d cycles after the start", published_limit);
  endtask

  // run selection
  initial begin
    if ($value$plusargs("test=%s", test_name)) begin
    end
    if ($value$plusargs("seed=%d", seed)) begin
    end
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    if ($value$plusargs("slow_clk_ns=%f", slow_clk_ns)) begin
    end
    void'($urandom(seed));
    clk_half = period_ns / 2.0;
    for (int i = 0; i < 256; i++) cfg_shadow[i] = 0;
    clear_pens();
    clear_tracks();
    build_table();
    $display("run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns);
    clocks_go = 1;

    // comma-separated tests in turn
    begin
      string rest;

      rest = test_name;
      while (rest.len() > 0) begin
        string name;
        int comma;

        comma = rest.len();
        for (int i = rest.len() - 1; i >= 0; i--) begin
          if (rest[i] == ",") comma = i;
        end
        name = rest.substr(0, comma - 1);
        rest = comma < rest.len() ? rest.substr(comma + 1, rest.len() - 1) : "";
        if (name == "afe_clock") afex_run = 0;
        reset_runs = name == "resets" || name == "reset_sweep";

        case (name)
          "workload": test_workload();
          "r1_ghost": test_vectors("r1_ghost");
          "code_align": test_vectors("code_align");
          "cases": test_cases();
          "resets": test_resets();
          "reset_sweep": test_reset_sweep();
          "bist": test_bist();
          "spi": test_spi();
          "rx_cfg": test_rx_cfg();
          "afe_clock": test_afe_clock();
          "frame_start": test_frame_start();
          "fifo_full": test_fifo_full();
          "limit_end": test_limit_end();
          default: report_error($sformatf("unknown test %s", name));
        endcase
      end
    end

    $display("FIGURE cycles %0d", cycles);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(20_000_000.0);
    report_error("watchdog: run longer than 20 ms of simulated time");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
