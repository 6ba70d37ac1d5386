module wapiti_core
  import wapiti_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        vsync,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  output logic        bist_done,
  output logic        bist_fail,

  input  logic        afex_clk,
  input  logic [11:0] afex_data,
  output logic [6:0]  afex_ctrl,
  input  logic        afey_clk,
  input  logic [11:0] afey_data,
  output logic [6:0]  afey_ctrl
);

  localparam int CHANNELS = (PEN_SLOTS + 1) / 2;
  localparam int MACROS = LANES + 3;
  localparam int FIFO_DEPTH = 8;
  localparam int TAG_STAGES = 5;

  // scan group of each unit
  localparam int GROUP_RESET = 0;
  localparam int GROUP_MERGE = 0;
  localparam int GROUP_RX_X = 0;
  localparam int GROUP_TRACK = 0;
  localparam int GROUP_RX_Y = 1;
  localparam int GROUP_FRAME = 1;
  localparam int GROUP_PEAK = 1;
  localparam int GROUP_UNMIX = 2;
  localparam int GROUP_AMP = 2;
  localparam int GROUP_HOST = 3;
  localparam int GROUP_CFG = 3;
  localparam int GROUP_MBIST = 3;

  // a slot's reference and lanes share its group
  function automatic int slot_group(input int slot);
    return slot * SCAN_GROUPS / PEN_SLOTS;
  endfunction

  // clocks and resets
  logic [SCAN_GROUPS-1:0] group_clk;
  logic                   afex_domain_clk;
  logic                   afey_domain_clk;
  logic                   core_rst_n;
  logic                   afex_reset_request;
  logic                   afey_reset_request;
  logic                   afex_rst_n;
  logic                   afey_rst_n;
  logic                   afex_running;
  logic                   afey_running;
  logic [1:0]             rx_in_reset;
  logic [1:0]             soft_reset;

  // receivers and fifos
  logic [6:0]             ctrl_x;
  logic [6:0]             ctrl_y;
  logic [1:0]             start_toggle;
  logic [1:0]             ack_toggle;
  logic [3:0]             hold_sync_lat;
  logic [5:0]             hold_settle;
  logic [1:0]             hold_gain;
  logic [9:0]             hold_dwell;
  logic [7:0]             hold_code_period_m1;
  logic                   x_wr_en;
  logic [FIFO_BITS-1:0]   x_wr_data;
  logic                   x_full;
  logic                   x_empty;
  logic [FIFO_BITS-1:0]   x_data;
  logic                   x_read;
  logic                   y_wr_en;
  logic [FIFO_BITS-1:0]   y_wr_data;
  logic                   y_full;
  logic                   y_empty;
  logic [FIFO_BITS-1:0]   y_data;
  logic                   y_read;

  // sample register
  logic                   c0_valid;
  logic                   c0_token;
  logic [SAMPLE_BITS-1:0] c0_sample;
  logic [LINE_BITS-1:0]   c0_line;
  logic                   c0_first;
  logic                   c0_last;
  logic                   c0_new_instant;
  logic [1:0]             overflow;
  logic                   pipeline_empty;

  // channel copies
  logic [CHANNELS-1:0]                  c1_valid;
  logic [CHANNELS-1:0]                  c1_token;
  logic [CHANNELS-1:0]                  c1_first;
  logic [CHANNELS-1:0][SAMPLE_BITS-1:0] c1_sample;
  logic [CHANNELS-1:0][LINE_BITS-1:0]   c1_line;

  // references and lanes
  wire  [LANES-1:0][REF_BITS-1:0]       lane_ref;
  wire  [LANES-1:0][ACC_BITS-1:0]       hold_data;

  // pipeline tags
  logic [TAG_STAGES-1:0]                tag_done;
  logic [TAG_STAGES-1:0]                tag_token;
  logic [TAG_STAGES-1:0]                tag_axis;
  logic [TAG_STAGES-1:0][3:0]           tag_bank;
  logic                                 bank_done;
  logic                                 bank_done_axis;
  logic [3:0]                           bank_done_bank;
  logic                                 tok_data_valid;

  // unmixer
  logic                   tok_req;
  logic [LINE_BITS-1:0]   tok_line;
  logic                   tok_ack;
  logic [2:0]             lane_rd_sel;
  logic [CHANNELS-1:0][ACC_BITS-1:0] channel_word;
  logic                   bus_channel_1;
  logic                   bus_channel_2;
  logic [ACC_BITS-1:0]    lane_rd_bus;
  logic                   unmix_cfg_req;
  logic [7:0]             unmix_cfg_addr;
  logic                   unmix_cfg_gnt;
  logic                   amp_we;
  logic                   amp_page;
  logic [7:0]             amp_addr;
  logic [63:0]            amp_wdata;
  logic                   unmix_done;
  logic [1:0]             unmix_axis_done;
  logic                   line_strobe;
  logic [7:0]             line_cycles;

  // cfg
  logic                   loader_req;
  logic [7:0]             loader_addr;
  logic                   loader_gnt;
  logic                   host_req;
  logic                   host_we;
  logic [7:0]             host_addr;
  logic [31:0]            host_wdata;
  logic                   host_gnt;
  logic [31:0]            cfg_rdata;

  // frame
  logic [PEN_SLOTS-1:0][23:0] slot_fw;
  logic [PEN_SLOTS-1:0][15:0] slot_code;
  logic [PEN_SLOTS-1:0][3:0]  slot_code_len_m1;
  logic [PEN_SLOTS-1:0][7:0]  slot_chip_len_m1;
  logic [PEN_SLOTS-1:0]       slot_enable;
  logic                   frame_start;
  logic                   acquiring;
  logic                   abort;
  logic                   acquisition_end;
  logic                   peak_start;
  logic                   peak_page;
  logic [15:0]            peak_frame;
  logic                   active_page;
  logic [15:0]            frame_count;
  logic                   swap_pending;
  logic                   vsync_missing;
  logic                   bist_active;
  logic                   bist_go;
  logic [5:0]             frame_err;
  logic                   frame_error_event;
  logic                   start_ignored_event;
  logic                   timeout_event;

  // host registers
  logic                   bus_write;
  logic                   bus_read;
  logic [11:0]            bus_addr;
  logic [31:0]            bus_wdata;
  logic [31:0]            bus_rdata;
  logic                   snapshot;
  logic                   frame_en;
  logic                   vsync_en;
  logic [1:0]             srst_request;
  logic                   swap_request;
  logic                   bist_request;
  logic [3:0]             sync_lat;
  logic [5:0]             settle;
  logic [1:0]             gain;
  logic [9:0]             dwell;
  logic [15:0]            frame_period;
  logic [15:0]            timeout;
  logic [3:0]             corr_shift;
  logic [15:0]            thresh;
  logic [15:0]            gate;
  logic [3:0]             miss_limit;

  // amp, peak and track
  wire  [1:0]             amp_wr_en;
  wire  [1:0]             amp_rd_en;
  wire  [1:0][63:0]       amp_rd_data;
  logic                   peak_rd_en;
  logic [7:0]             peak_rd_addr;
  logic                   peak_rd_page;
  logic                   peak_done;
  logic [PEN_SLOTS-1:0][15:0] peak_pos_x;
  logic [PEN_SLOTS-1:0][15:0] peak_pos_y;
  logic [PEN_SLOTS-1:0][15:0] peak_amp_x;
  logic [PEN_SLOTS-1:0][15:0] peak_amp_y;
  logic                   publish;
  logic [15:0]            publish_frame;
  logic [PEN_SLOTS-1:0][15:0] pos_x;
  logic [PEN_SLOTS-1:0][15:0] pos_y;
  logic [PEN_SLOTS-1:0][15:0] amp_x;
  logic [PEN_SLOTS-1:0][15:0] amp_y;
  logic [PEN_SLOTS-1:0]       present;
  logic [PEN_SLOTS-1:0]       accepted;
  logic [PEN_SLOTS-1:0]       restarted;
  logic [PEN_SLOTS-1:0][3:0]  misses;
  logic                   post_done;

  // bist
  logic                   bist_en;
  logic                   bist_men;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic                   bist_bit;
  logic                   bist_clear;
  wire  [MACROS-1:0]      macro_fail;
  logic                   bist_end;
  logic [MACROS-1:0]      bist_result;

  // scan ports
  logic [7:0]             scan_in;
  logic [7:0]             scan_out;

  // core and group clocks
  scan_stagger #(
    .GROUPS (SCAN_GROUPS)
  ) u_stagger (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .group_clk (group_clk)
  );

  clock_mux u_afex_clock (
    .clk0    (afex_clk),
    .clk1    (group_clk[GROUP_RX_X]),
    .select  (test_mode),
    .clk_out (afex_domain_clk)
  );

  clock_mux u_afey_clock (
    .clk0    (afey_clk),
    .clk1    (group_clk[GROUP_RX_Y]),
    .select  (test_mode),
    .clk_out (afey_domain_clk)
  );

  // resets
  reset_sync u_core_reset (
    .clk       (group_clk[GROUP_RESET]),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // in test mode scan flops drive the soft resets, so they are kept off the afe domains
  assign afex_reset_request = rst_n && !(soft_reset[0] && !test_mode);
  assign afey_reset_request = rst_n && !(soft_reset[1] && !test_mode);

  reset_sync u_afex_reset (
    .clk       (afex_domain_clk),
    .rst_n     (afex_reset_request),
    .test_mode (test_mode),
    .rst_n_out (afex_rst_n)
  );

  reset_sync u_afey_reset (
    .clk       (afey_domain_clk),
    .rst_n     (afey_reset_request),
    .test_mode (test_mode),
    .rst_n_out (afey_rst_n)
  );

  // receiver reset status
  sync_bit u_afex_running (
    .clk   (group_clk[GROUP_RX_X]),
    .rst_n (core_rst_n),
    .d     (afex_rst_n),
    .q     (afex_running)
  );

  sync_bit u_afey_running (
    .clk   (group_clk[GROUP_RX_Y]),
    .rst_n (core_rst_n),
    .d     (afey_rst_n),
    .q     (afey_running)
  );

  assign rx_in_reset = {!afey_running, !afex_running};

  // x receiver
  afe_rx u_rx_x (
    .afe_clk        (afex_domain_clk),
    .afe_rst_n      (afex_rst_n),
    .scan_en        (scan_en),
    .afe_data       (afex_data),
    .afe_ctrl       (ctrl_x),
    .sync_lat       (hold_sync_lat),
    .settle         (hold_settle),
    .gain           (hold_gain),
    .dwell          (hold_dwell),
    .code_period_m1 (hold_code_period_m1),
    .start_toggle   (start_toggle[0]),
    .ack_toggle     (ack_toggle[0]),
    .fifo_wr_en     (x_wr_en),
    .fifo_wr_data   (x_wr_data),
    .fifo_full      (x_full)
  );

  sample_fifo #(
    .WIDTH (FIFO_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo_x (
    .wr_clk   (afex_domain_clk),
    .wr_rst_n (afex_rst_n),
    .scan_en  (scan_en),
    .wr_en    (x_wr_en),
    .wr_data  (x_wr_data),
    .full     (x_full),
    .rd_clk   (group_clk[GROUP_RX_X]),
    .rd_rst_n (core_rst_n),
    .rd_clear (soft_reset[0]),
    .rd_en    (x_read),
    .rd_data  (x_data),
    .empty    (x_empty)
  );

  // y receiver
  afe_rx u_rx_y (
    .afe_clk        (afey_domain_clk),
    .afe_rst_n      (afey_rst_n),
    .scan_en        (scan_en),
    .afe_data       (afey_data),
    .afe_ctrl       (ctrl_y),
    .sync_lat       (hold_sync_lat),
    .settle         (hold_settle),
    .gain           (hold_gain),
    .dwell          (hold_dwell),
    .code_period_m1 (hold_code_period_m1),
    .start_toggle   (start_toggle[1]),
    .ack_toggle     (ack_toggle[1]),
    .fifo_wr_en     (y_wr_en),
    .fifo_wr_data   (y_wr_data),
    .fifo_full      (y_full)
  );

  sample_fifo #(
    .WIDTH (FIFO_BITS),
    .DEPTH (FIFO_DEPTH)
  ) u_fifo_y (
    .wr_clk   (afey_domain_clk),
    .wr_rst_n (afey_rst_n),
    .scan_en  (scan_en),
    .wr_en    (y_wr_en),
    .wr_data  (y_wr_data),
    .full     (y_full),
    .rd_clk   (group_clk[GROUP_RX_Y]),
    .rd_rst_n (core_rst_n),
    .rd_clear (soft_reset[1]),
    .rd_en    (y_read),
    .rd_data  (y_data),
    .empty    (y_empty)
  );

  // merge, c0
  sample_merge u_merge (
    .clk            (group_clk[GROUP_MERGE]),
    .rst_n          (core_rst_n),
    .x_empty        (x_empty),
    .x_data         (x_data),
    .x_ignore       (rx_in_reset[0] || soft_reset[0]),
    .x_read         (x_read),
    .y_empty        (y_empty),
    .y_data         (y_data),
    .y_ignore       (rx_in_reset[1] || soft_reset[1]),
    .y_read         (y_read),
    .tok_req        (tok_req),
    .tok_line       (tok_line),
    .tok_ack        (tok_ack),
    .c0_valid       (c0_valid),
    .c0_token       (c0_token),
    .c0_sample      (c0_sample),
    .c0_line        (c0_line),
    .c0_first       (c0_first),
    .c0_last        (c0_last),
    .c0_new_instant (c0_new_instant),
    .x_overflow     (overflow[0]),
    .y_overflow     (overflow[1]),
    .pipeline_empty (pipeline_empty)
  );

  // c1: one copy of the sample register per lane channel, kept apart in synthesis
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    localparam int GROUP = slot_group(2 * channel);

    (* keep *)
    always_ff @(posedge group_clk[GROUP] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        c1_valid[channel] <= 1'b0;
        c1_token[channel] <= 1'b0;
        c1_first[channel] <= 1'b0;
        c1_sample[channel] <= '0;
        c1_line[channel] <= '0;
      end else begin
        c1_valid[channel] <= c0_valid;
        c1_token[channel] <= c0_token;
        c1_first[channel] <= c0_first;
        c1_sample[channel] <= c0_sample;
        c1_line[channel] <= c0_line;
      end
    end
  end

  // references, c1 and c2
  for (genvar slot = 0; slot < PEN_SLOTS; slot++) begin : g_slot
    ref_gen u_ref (
      .clk            (group_clk[slot_group(slot)]),
      .rst_n          (core_rst_n),
      .scan_en        (scan_en),
      .freq_word      (slot_fw[slot]),
      .code           (slot_code[slot]),
      .code_len_m1    (slot_code_len_m1[slot]),
      .chip_len_m1    (slot_chip_len_m1[slot]),
      .enable         (slot_enable[slot]),
      .c0_valid       (c0_valid),
      .c0_axis        (c0_line[LINE_BITS-1]),
      .c0_new_instant (c0_new_instant),
      .c0_first       (c0_first),
      .ref_i          (lane_ref[2 * slot]),
      .ref_q          (lane_ref[2 * slot + 1])
    );
  end

  // lanes and accumulators, c2 to c6 (lane 2s holds I and lane 2s+1 holds Q of slot s)
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic                 rd_en;
    logic [LINE_BITS-1:0] rd_addr;
    logic [ACC_BITS-1:0]  rd_data;
    logic                 wr_en;
    logic [LINE_BITS-1:0] wr_addr;
    logic [ACC_BITS-1:0]  wr_data;

    corr_lane u_lane (
      .clk       (group_clk[slot_group(lane / 2)]),
      .rst_n     (core_rst_n),
      .scan_en   (scan_en),
      .c1_valid  (c1_valid[lane / 4]),
      .c1_token  (c1_token[lane / 4]),
      .c1_first  (c1_first[lane / 4]),
      .c1_sample (c1_sample[lane / 4]),
      .c1_line   (c1_line[lane / 4]),
      .ref_value (lane_ref[lane]),
      .rd_en     (rd_en),
      .rd_addr   (rd_addr),
      .rd_data   (rd_data),
      .wr_en     (wr_en),
      .wr_addr   (wr_addr),
      .wr_data   (wr_data),
      .hold_data (hold_data[lane])
    );

    acc_ram u_acc (
      .clk        (group_clk[slot_group(lane / 2)]),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .rd_en      (rd_en),
      .rd_addr    (rd_addr),
      .rd_data    (rd_data),
      .wr_en      (wr_en),
      .wr_addr    (wr_addr),
      .wr_data    (wr_data),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_bit   (bist_bit),
      .bist_clear (bist_clear),
      .bist_fail  (macro_fail[lane])
    );
  end

  // tags follow the sample register to the write
  // a bank is done in the cycle after its last sample (last instant, channel 7) is
  // written, and token data is valid in the cycle after the hold registers load
  (* keep *)
  always_ff @(posedge group_clk[GROUP_MERGE] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tag_done <= '0;
      tag_token <= '0;
      tag_axis <= '0;
      tag_bank <= '0;
      bank_done <= 1'b0;
      bank_done_axis <= 1'b0;
      bank_done_bank <= '0;
      tok_data_valid <= 1'b0;
    end else begin
      tag_done <= {tag_done[TAG_STAGES-2:0], c0_valid && c0_last && (c0_line[2:0] == 3'd7)};
      tag_token <= {tag_token[TAG_STAGES-2:0], c0_token};
      tag_axis <= {tag_axis[TAG_STAGES-2:0], c0_line[LINE_BITS-1]};
      tag_bank <= {tag_bank[TAG_STAGES-2:0], c0_line[6:3]};
      bank_done <= tag_done[TAG_STAGES-1];
      bank_done_axis <= tag_axis[TAG_STAGES-1];
      bank_done_bank <= tag_bank[TAG_STAGES-1];
      tok_data_valid <= tag_token[TAG_STAGES-2];
    end
  end

  // lane read bus, three cycles after the select
  // each lane channel takes its own copy of the select and picks one of its hold
  // registers, so only registers drive the long wires to and from the channels
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_read
    localparam int GROUP = slot_group(2 * channel);

    logic [1:0]          sel_copy;
    logic [ACC_BITS-1:0] word_q;

    (* keep *)
    always_ff @(posedge group_clk[GROUP] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        sel_copy <= '0;
        word_q <= '0;
      end else begin
        sel_copy <= lane_rd_sel[1:0];
        word_q <= hold_data[4 * channel + 32'(sel_copy)];
      end
    end

    assign channel_word[channel] = word_q;
  end

  always_ff @(posedge group_clk[GROUP_UNMIX] or negedge core_rst_n) begin
    if (!core_rst_n) begin
      bus_channel_1 <= 1'b0;
      bus_channel_2 <= 1'b0;
      lane_rd_bus <= '0;
    end else begin
      bus_channel_1 <= lane_rd_sel[2];
      bus_channel_2 <= bus_channel_1;
      lane_rd_bus <= channel_word[bus_channel_2];
    end
  end

  // unmixer
  unmix #(
    .BUS_DELAY    (3),
    .SELECT_DELAY (1)
  ) u_unmix (
    .clk            (group_clk[GROUP_UNMIX]),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (frame_start),
    .abort          (abort),
    .bank_done      (bank_done),
    .bank_done_axis (bank_done_axis),
    .bank_done_bank (bank_done_bank),
    .active_page    (active_page),
    .frame_page     (frame_count[0]),
    .corr_shift     (corr_shift),
    .tok_req        (tok_req),
    .tok_line       (tok_line),
    .tok_ack        (tok_ack),
    .tok_data_valid (tok_data_valid),
    .lane_rd_sel    (lane_rd_sel),
    .lane_rd_bus    (lane_rd_bus),
    .cfg_req        (unmix_cfg_req),
    .cfg_addr       (unmix_cfg_addr),
    .cfg_gnt        (unmix_cfg_gnt),
    .cfg_rdata      (cfg_rdata),
    .amp_we         (amp_we),
    .amp_page       (amp_page),
    .amp_addr       (amp_addr),
    .amp_wdata      (amp_wdata),
    .busy           (),
    .unmix_done     (unmix_done),
    .axis_done      (unmix_axis_done),
    .line_strobe    (line_strobe),
    .line_cycles    (line_cycles)
  );

  // amp pages
  for (genvar page = 0; page < 2; page++) begin : g_amp
    assign amp_wr_en[page] = amp_we && (amp_page == page);
    assign amp_rd_en[page] = peak_rd_en && (peak_rd_page == page);

    amp_ram u_amp (
      .clk        (group_clk[GROUP_AMP]),
      .rst_n      (core_rst_n),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .wr_en      (amp_wr_en[page]),
      .wr_addr    (amp_addr),
      .wr_data    (amp_wdata),
      .rd_en      (amp_rd_en[page]),
      .rd_addr    (peak_rd_addr),
      .rd_data    (amp_rd_data[page]),
      .bist_en    (bist_en),
      .bist_men   (bist_men),
      .bist_we    (bist_we),
      .bist_addr  (bist_addr),
      .bist_bit   (bist_bit),
      .bist_clear (bist_clear),
      .bist_fail  (macro_fail[LANES + page])
    );
  end

  // peak and track
  peak_find u_peak (
    .clk         (group_clk[GROUP_PEAK]),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .peak_start  (peak_start),
    .peak_page   (peak_page),
    .amp_rd_en   (peak_rd_en),
    .amp_rd_page (peak_rd_page),
    .amp_rd_addr (peak_rd_addr),
    .amp_rdata0  (amp_rd_data[0]),
    .amp_rdata1  (amp_rd_data[1]),
    .peak_done   (peak_done),
    .pos_x       (peak_pos_x),
    .pos_y       (peak_pos_y),
    .amp_x       (peak_amp_x),
    .amp_y       (peak_amp_y),
    .busy        ()
  );

  track u_track (
    .clk               (group_clk[GROUP_TRACK]),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .thresh            (thresh),
    .gate              (gate),
    .miss_limit        (miss_limit),
    .peak_done         (peak_done),
    .pos_x             (peak_pos_x),
    .pos_y             (peak_pos_y),
    .amp_x             (peak_amp_x),
    .amp_y             (peak_amp_y),
    .frame_number      (peak_frame),
    .publish           (publish),
    .report_frame      (publish_frame),
    .report_pos_x      (pos_x),
    .report_pos_y      (pos_y),
    .report_amp_x      (amp_x),
    .report_amp_y      (amp_y),
    .report_present    (present),
    .report_accepted   (accepted),
    .report_restarted  (restarted),
    .report_misses     (misses),
    .busy              ()
  );

  // publication ends the post-processing of a frame
  assign post_done = publish;

  // configuration memory
  cfg_ram u_cfg (
    .clk         (group_clk[GROUP_CFG]),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .unmix_req   (unmix_cfg_req),
    .unmix_addr  (unmix_cfg_addr),
    .unmix_gnt   (unmix_cfg_gnt),
    .loader_req  (loader_req),
    .loader_addr (loader_addr),
    .loader_gnt  (loader_gnt),
    .host_req    (host_req),
    .host_we     (host_we),
    .host_addr   (host_addr),
    .host_wdata  (host_wdata),
    .host_gnt    (host_gnt),
    .rdata       (cfg_rdata),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit),
    .bist_clear  (bist_clear),
    .bist_fail   (macro_fail[LANES + 2])
  );

  // frame control
  frame_ctrl u_frame (
    .clk                 (group_clk[GROUP_FRAME]),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .vsync               (vsync),
    .frame_en            (frame_en),
    .vsync_en            (vsync_en),
    .srst_request        (srst_request),
    .frame_period        (frame_period),
    .timeout             (timeout),
    .sync_lat            (sync_lat),
    .settle              (settle),
    .gain                (gain),
    .dwell               (dwell),
    .swap_request        (swap_request),
    .bist_request        (bist_request),
    .rx_in_reset         (rx_in_reset),
    .ack_toggle          (ack_toggle),
    .start_toggle        (start_toggle),
    .srst                (soft_reset),
    .hold_sync_lat       (hold_sync_lat),
    .hold_settle         (hold_settle),
    .hold_gain           (hold_gain),
    .hold_dwell          (hold_dwell),
    .hold_code_period_m1 (hold_code_period_m1),
    .overflow            (overflow),
    .unmix_done          (unmix_done),
    .unmix_axis_done     (unmix_axis_done),
    .post_done           (post_done),
    .pipeline_empty      (pipeline_empty),
    .bist_end            (bist_end),
    .cfg_req             (loader_req),
    .cfg_addr            (loader_addr),
    .cfg_gnt             (loader_gnt),
    .cfg_rdata           (cfg_rdata),
    .slot_fw             (slot_fw),
    .slot_code           (slot_code),
    .slot_code_len_m1    (slot_code_len_m1),
    .slot_chip_len_m1    (slot_chip_len_m1),
    .slot_enable         (slot_enable),
    .frame_start         (frame_start),
    .acquiring           (acquiring),
    .abort               (abort),
    .acquisition_end     (acquisition_end),
    .peak_start          (peak_start),
    .peak_page           (peak_page),
    .peak_frame          (peak_frame),
    .active_page         (active_page),
    .frame_count         (frame_count),
    .swap_pending        (swap_pending),
    .vsync_missing       (vsync_missing),
    .bist_active         (bist_active),
    .bist_go             (bist_go),
    .frame_err           (frame_err),
    .frame_error_event   (frame_error_event),
    .start_ignored_event (start_ignored_event),
    .timeout_event       (timeout_event)
  );

  // host interface
  spi_target u_spi (
    .clk       (group_clk[GROUP_HOST]),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .spi_sclk  (spi_sclk),
    .spi_cs_n  (spi_cs_n),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .bus_write (bus_write),
    .bus_read  (bus_read),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_rdata (bus_rdata),
    .snapshot  (snapshot)
  );

  regs u_regs (
    .clk                 (group_clk[GROUP_HOST]),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .bus_write           (bus_write),
    .bus_read            (bus_read),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_rdata           (bus_rdata),
    .snapshot            (snapshot),
    .cfg_req             (host_req),
    .cfg_we              (host_we),
    .cfg_addr            (host_addr),
    .cfg_wdata           (host_wdata),
    .cfg_gnt             (host_gnt),
    .cfg_rdata           (cfg_rdata),
    .frame_en            (frame_en),
    .vsync_en            (vsync_en),
    .srst_request        (srst_request),
    .swap_request        (swap_request),
    .bist_request        (bist_request),
    .sync_lat            (sync_lat),
    .settle              (settle),
    .gain                (gain),
    .dwell               (dwell),
    .frame_period        (frame_period),
    .timeout             (timeout),
    .corr_shift          (corr_shift),
    .thresh              (thresh),
    .gate                (gate),
    .miss_limit          (miss_limit),
    .acquiring           (acquiring),
    .active_page         (active_page),
    .swap_pending        (swap_pending),
    .bist_active         (bist_active),
    .rx_in_reset         (rx_in_reset),
    .vsync_missing       (vsync_missing),
    .frame_err           (frame_err),
    .frame_count         (frame_count),
    .frame_start         (frame_start),
    .acquisition_end     (acquisition_end),
    .frame_error_event   (frame_error_event),
    .start_ignored_event (start_ignored_event),
    .timeout_event       (timeout_event),
    .overflow            (overflow),
    .bist_end            (bist_end),
    .bist_done           (bist_done),
    .bist_fail           (bist_fail),
    .bist_result         (bist_result),
    .c0_sample_valid     (c0_valid),
    .line_strobe         (line_strobe),
    .line_cycles         (line_cycles),
    .publish             (publish),
    .publish_frame       (publish_frame),
    .pos_x               (pos_x),
    .pos_y               (pos_y),
    .amp_x               (amp_x),
    .amp_y               (amp_y),
    .present             (present),
    .accepted            (accepted),
    .restarted           (restarted),
    .misses              (misses),
    .irq                 (irq)
  );

  // memory bist
  mbist u_mbist (
    .clk        (group_clk[GROUP_MBIST]),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .bist_go    (bist_go),
    .bist_en    (bist_en),
    .bist_men   (bist_men),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_bit   (bist_bit),
    .bist_clear (bist_clear),
    .fail       (macro_fail),
    .busy       (),
    .done       (bist_end),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .result     (bist_result)
  );

  // scan inputs, held low in functional mode so the AFE data pins reach no
  // chain there
  sg13g2_and2_1 u_scan_in_0 (
    .A (afex_data[0]),
    .B (test_mode),
    .X (scan_in[0])
  );

  sg13g2_and2_1 u_scan_in_1 (
    .A (afex_data[1]),
    .B (test_mode),
    .X (scan_in[1])
  );

  sg13g2_and2_1 u_scan_in_2 (
    .A (afex_data[2]),
    .B (test_mode),
    .X (scan_in[2])
  );

  sg13g2_and2_1 u_scan_in_3 (
    .A (afex_data[3]),
    .B (test_mode),
    .X (scan_in[3])
  );

  sg13g2_and2_1 u_scan_in_4 (
    .A (afey_data[0]),
    .B (test_mode),
    .X (scan_in[4])
  );

  sg13g2_and2_1 u_scan_in_5 (
    .A (afey_data[1]),
    .B (test_mode),
    .X (scan_in[5])
  );

  sg13g2_and2_1 u_scan_in_6 (
    .A (afey_data[2]),
    .B (test_mode),
    .X (scan_in[6])
  );

  sg13g2_and2_1 u_scan_in_7 (
    .A (afey_data[3]),
    .B (test_mode),
    .X (scan_in[7])
  );

  // scan chain ports, rewired to the chain ends when the chains are stitched
  sg13g2_buf_1 u_scan_out_0 (
    .A (scan_in[0]),
    .X (scan_out[0])
  );

  sg13g2_buf_1 u_scan_out_1 (
    .A (scan_in[1]),
    .X (scan_out[1])
  );

  sg13g2_buf_1 u_scan_out_2 (
    .A (scan_in[2]),
    .X (scan_out[2])
  );

  sg13g2_buf_1 u_scan_out_3 (
    .A (scan_in[3]),
    .X (scan_out[3])
  );

  sg13g2_buf_1 u_scan_out_4 (
    .A (scan_in[4]),
    .X (scan_out[4])
  );

  sg13g2_buf_1 u_scan_out_5 (
    .A (scan_in[5]),
    .X (scan_out[5])
  );

  sg13g2_buf_1 u_scan_out_6 (
    .A (scan_in[6]),
    .X (scan_out[6])
  );

  sg13g2_buf_1 u_scan_out_7 (
    .A (scan_in[7]),
    .X (scan_out[7])
  );

  assign afex_ctrl[3:0] = test_mode ? scan_out[3:0] : ctrl_x[3:0];
  assign afex_ctrl[6:4] = ctrl_x[6:4];
  assign afey_ctrl[3:0] = test_mode ? scan_out[7:4] : ctrl_y[3:0];
  assign afey_ctrl[6:4] = ctrl_y[6:4];

endmodule
