module regs
  import wapiti_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // register bus from spi_target
  input  logic                       bus_write,
  input  logic                       bus_read,
  input  logic [11:0]                bus_addr,
  input  logic [31:0]                bus_wdata,
  output logic [31:0]                bus_rdata,
  input  logic                       snapshot,

  // cfg host port
  output logic                       cfg_req,
  output logic                       cfg_we,
  output logic [7:0]                 cfg_addr,
  output logic [31:0]                cfg_wdata,
  input  logic                       cfg_gnt,
  input  logic [31:0]                cfg_rdata,

  // settings, limited where the map says so
  output logic                       frame_en,
  output logic                       vsync_en,
  output logic [1:0]                 srst_request,
  output logic                       swap_request,
  output logic                       bist_request,
  output logic [3:0]                 sync_lat,
  output logic [5:0]                 settle,
  output logic [1:0]                 gain,
  output logic [9:0]                 dwell,
  output logic [15:0]                frame_period,
  output logic [15:0]                timeout,
  output logic [3:0]                 corr_shift,
  output logic [15:0]                thresh,
  output logic [15:0]                gate,
  output logic [3:0]                 miss_limit,

  // frame status and events
  input  logic                       acquiring,
  input  logic                       active_page,
  input  logic                       swap_pending,
  input  logic                       bist_active,
  input  logic [1:0]                 rx_in_reset,
  input  logic                       vsync_missing,
  input  logic [5:0]                 frame_err,
  input  logic [15:0]                frame_count,
  input  logic                       frame_start,
  input  logic                       acquisition_end,
  input  logic                       frame_error_event,
  input  logic                       start_ignored_event,
  input  logic                       timeout_event,
  input  logic [1:0]                 overflow,

  // bist
  input  logic                       bist_end,
  input  logic                       bist_done,
  input  logic                       bist_fail,
  input  logic [10:0]                bist_result,

  // performance
  input  logic                       c0_sample_valid,
  input  logic                       line_strobe,
  input  logic [7:0]                 line_cycles,

  // publication
  input  logic                       publish,
  input  logic [15:0]                publish_frame,
  input  logic [PEN_SLOTS-1:0][15:0] pos_x,
  input  logic [PEN_SLOTS-1:0][15:0] pos_y,
  input  logic [PEN_SLOTS-1:0][15:0] amp_x,
  input  logic [PEN_SLOTS-1:0][15:0] amp_y,
  input  logic [PEN_SLOTS-1:0]       present,
  input  logic [PEN_SLOTS-1:0]       accepted,
  input  logic [PEN_SLOTS-1:0]       restarted,
  input  logic [PEN_SLOTS-1:0][3:0]  misses,

  output logic                       irq
);

  localparam logic [11:0] ADDR_ID = 12'h100;
  localparam logic [11:0] ADDR_CTRL = 12'h101;
  localparam logic [11:0] ADDR_COMMAND = 12'h102;
  localparam logic [11:0] ADDR_STATUS = 12'h103;
  localparam logic [11:0] ADDR_IRQ_STATUS = 12'h104;
  localparam logic [11:0] ADDR_IRQ_MASK = 12'h105;
  localparam logic [11:0] ADDR_RX_CFG = 12'h106;
  localparam logic [11:0] ADDR_FRAME_PERIOD = 12'h107;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h108;
  localparam logic [11:0] ADDR_UNMIX_CFG = 12'h109;
  localparam logic [11:0] ADDR_THRESH = 12'h10A;
  localparam logic [11:0] ADDR_GATE = 12'h10B;
  localparam logic [11:0] ADDR_FRAME_ERR = 12'h10C;
  localparam logic [11:0] ADDR_COUNTERS = 12'h10D;
  localparam logic [11:0] ADDR_BIST_RESULT = 12'h10E;
  localparam logic [11:0] ADDR_FRAME_COUNT = 12'h10F;
  localparam logic [11:0] ADDR_REPORT_FRAME = 12'h120;
  localparam logic [11:0] ADDR_PERF_LINE = 12'h121;
  localparam logic [11:0] ADDR_PERF_BUSY = 12'h122;
  localparam logic [11:0] ADDR_PERF_SPAN = 12'h123;

  localparam logic [31:0] CHIP_ID = 32'h5750_4443;
  localparam int PERF_BITS = 24;

  logic        write_cfg;
  logic        read_cfg;
  logic        cfg_pending;
  logic        cfg_read_1;
  logic        cfg_read_2;
  logic        cfg_clk;

  logic        read_1;
  logic        read_2;
  logic        read_zero;
  logic        rdata_load;
  logic        rdata_clk;
  logic [31:0] read_value;
  logic [31:0] report_value;

  logic [3:0]  ctrl_q;
  logic [21:0] rx_cfg_q;
  logic [15:0] frame_period_q;
  logic [15:0] timeout_q;
  logic [3:0]  corr_shift_q;
  logic [15:0] thresh_q;
  logic [19:0] gate_q;
  logic [3:0]  irq_mask_q;
  logic [3:0]  irq_status_q;
  logic [3:0]  irq_set;
  logic [3:0]  sync_lat_raw;
  logic [9:0]  dwell_raw;

  logic        rx_cfg_clk;
  logic        frame_period_clk;
  logic        timeout_clk;
  logic        thresh_clk;
  logic        gate_clk;

  logic [3:0][7:0] counter;
  logic [3:0]      counter_event;
  logic            counter_clear;

  logic        report_clk;
  logic        snap_clk;
  logic        snapshot_1;
  logic [PEN_SLOTS-1:0][31:0] live_pos;
  logic [PEN_SLOTS-1:0][31:0] live_amp;
  logic [PEN_SLOTS-1:0][7:0]  live_track;
  logic [15:0] live_frame;
  logic        live_valid;
  logic [PEN_SLOTS-1:0][31:0] snap_pos;
  logic [PEN_SLOTS-1:0][31:0] snap_amp;
  logic [PEN_SLOTS-1:0][7:0]  snap_track;
  logic [15:0] snap_frame;
  logic        snap_valid;

  logic                 perf_open;
  logic                 perf_seen;
  logic [PERF_BITS-1:0] busy_count;
  logic [PERF_BITS-1:0] elapsed;
  logic [PERF_BITS-1:0] span_last;
  logic [7:0]           line_max;
  logic                 line_clk;
  logic                 perf_clk;
  logic [PERF_BITS-1:0] perf_busy;
  logic [PERF_BITS-1:0] perf_span;
  logic [7:0]           perf_line;
  logic                 perf_sample;

  // register writes
  assign write_cfg = bus_write & (bus_addr[11:8] == 4'h0);
  assign read_cfg = bus_read & (bus_addr[11:8] == 4'h0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_q <= '0;
      corr_shift_q <= 4'd8;
      irq_mask_q <= '0;
    end else if (bus_write) begin
      if (bus_addr == ADDR_CTRL) begin
        ctrl_q <= bus_wdata[3:0];
      end
      if (bus_addr == ADDR_UNMIX_CFG) begin
        corr_shift_q <= bus_wdata[3:0];
      end
      if (bus_addr == ADDR_IRQ_MASK) begin
        irq_mask_q <= bus_wdata[3:0];
      end
    end
  end

  clock_gate u_rx_cfg_gate (
    .clk       (clk),
    .enable    (bus_write && bus_addr == ADDR_RX_CFG),
    .scan_en   (scan_en),
    .gated_clk (rx_cfg_clk)
  );

  always_ff @(posedge rx_cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_cfg_q <= {10'd32, 2'd0, 6'd8, 4'd4};
    end else begin
      rx_cfg_q <= bus_wdata[21:0];
    end
  end

  clock_gate u_frame_period_gate (
    .clk       (clk),
    .enable    (bus_write && bus_addr == ADDR_FRAME_PERIOD),
    .scan_en   (scan_en),
    .gated_clk (frame_period_clk)
  );

  always_ff @(posedge frame_period_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_period_q <= 16'd17715;
    end else begin
      frame_period_q <= bus_wdata[15:0];
    end
  end

  clock_gate u_timeout_gate (
    .clk       (clk),
    .enable    (bus_write && bus_addr == ADDR_TIMEOUT),
    .scan_en   (scan_en),
    .gated_clk (timeout_clk)
  );

  always_ff @(posedge timeout_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeout_q <= 16'd2126;
    end else begin
      timeout_q <= bus_wdata[15:0];
    end
  end

  clock_gate u_thresh_gate (
    .clk       (clk),
    .enable    (bus_write && bus_addr == ADDR_THRESH),
    .scan_en   (scan_en),
    .gated_clk (thresh_clk)
  );

  always_ff @(posedge thresh_clk or negedge rst_n) begin
    if (!rst_n) begin
      thresh_q <= 16'd256;
    end else begin
      thresh_q <= bus_wdata[15:0];
    end
  end

  clock_gate u_gate_gate (
    .clk       (clk),
    .enable    (bus_write && bus_addr == ADDR_GATE),
    .scan_en   (scan_en),
    .gated_clk (gate_clk)
  );

  always_ff @(posedge gate_clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_q <= {4'd3, 16'd1024};
    end else begin
      gate_q <= bus_wdata[19:0];
    end
  end

  // commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_request <= 1'b0;
      bist_request <= 1'b0;
    end else begin
      swap_request <= bus_write & (bus_addr == ADDR_COMMAND) & bus_wdata[0];
      bist_request <= bus_write & (bus_addr == ADDR_COMMAND) & bus_wdata[1];
    end
  end

  // settings as used
  assign frame_en = ctrl_q[0];
  assign vsync_en = ctrl_q[1];
  assign srst_request = ctrl_q[3:2];
  assign sync_lat_raw = rx_cfg_q[3:0];
  assign dwell_raw = rx_cfg_q[21:12];
  assign sync_lat = (sync_lat_raw < 4'd2) ? 4'd2 : sync_lat_raw;
  assign settle = rx_cfg_q[9:4];
  assign gain = rx_cfg_q[11:10];
  assign dwell = (dwell_raw < 10'd32) ? 10'd32 : (dwell_raw > 10'd512) ? 10'd512 : dwell_raw;
  assign frame_period = (frame_period_q == 16'd0) ? 16'd1 : frame_period_q;
  assign timeout = (timeout_q == 16'd0) ? 16'd1 : timeout_q;
  assign corr_shift = corr_shift_q;
  assign thresh = thresh_q;
  assign gate = gate_q[15:0];
  assign miss_limit = (gate_q[19:16] == 4'd0) ? 4'd1 : gate_q[19:16];

  // interrupt
  assign irq_set = {start_ignored_event, bist_end, frame_error_event, publish};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= '0;
      irq <= 1'b0;
    end else begin
      if (bus_write && bus_addr == ADDR_IRQ_STATUS) begin
        irq_status_q <= (irq_status_q & ~bus_wdata[3:0]) | irq_set;
      end else begin
        irq_status_q <= irq_status_q | irq_set;
      end
      irq <= |(irq_status_q & irq_mask_q);
    end
  end

  // event counters
  assign counter_event = {overflow[1], overflow[0], timeout_event, start_ignored_event};
  assign counter_clear = bus_write & (bus_addr == ADDR_COUNTERS);

  for (genvar index = 0; index < 4; index++) begin : g_counter
    logic count_clk;
    logic [7:0] count;

    clock_gate u_count_gate (
      .clk       (clk),
      .enable    (counter_clear | counter_event[index]),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
      if (!rst_n) begin
        count <= '0;
      end else if (counter_clear) begin
        count <= '0;
      end else if (count != 8'hFF) begin
        count <= count + 1'b1;
      end
    end

    assign counter[index] = count;
  end

  // report registers
  clock_gate u_report_gate (
    .clk       (clk),
    .enable    (publish),
    .scan_en   (scan_en),
    .gated_clk (report_clk)
  );

  always_ff @(posedge report_clk or negedge rst_n) begin
    if (!rst_n) begin
      live_pos <= '0;
      live_amp <= '0;
      live_track <= '0;
      live_frame <= '0;
      live_valid <= 1'b0;
    end else begin
      for (int slot = 0; slot < PEN_SLOTS; slot++) begin
        live_pos[slot] <= {pos_y[slot], pos_x[slot]};
        live_amp[slot] <= {amp_y[slot], amp_x[slot]};
        live_track[slot] <= {misses[slot], 1'b0, restarted[slot], accepted[slot], present[slot]};
      end
      live_frame <= publish_frame;
      live_valid <= 1'b1;
    end
  end

  // read snapshot, one cycle after the request so that a publication in the
  // request cycle is already in the live copy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snapshot_1 <= 1'b0;
    end else begin
      snapshot_1 <= snapshot;
    end
  end

  clock_gate u_snap_gate (
    .clk       (clk),
    .enable    (snapshot_1),
    .scan_en   (scan_en),
    .gated_clk (snap_clk)
  );

  always_ff @(posedge snap_clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_pos <= '0;
      snap_amp <= '0;
      snap_track <= '0;
      snap_frame <= '0;
      snap_valid <= 1'b0;
    end else begin
      snap_pos <= live_pos;
      snap_amp <= live_amp;
      snap_track <= live_track;
      snap_frame <= live_frame;
      snap_valid <= live_valid;
    end
  end

  // performance
  assign perf_sample = perf_open & c0_sample_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_open <= 1'b0;
      perf_seen <= 1'b0;
      busy_count <= '0;
      elapsed <= '0;
      span_last <= '0;
    end else if (frame_start) begin
      perf_open <= 1'b1;
      perf_seen <= 1'b0;
      busy_count <= '0;
      elapsed <= '0;
      span_last <= '0;
    end else begin
      if (acquisition_end) begin
        perf_open <= 1'b0;
      end
      if (perf_sample) begin
        perf_seen <= 1'b1;
        busy_count <= busy_count + 1'b1;
        span_last <= elapsed + 1'b1;
      end
      if (perf_open && (perf_seen || c0_sample_valid)) begin
        elapsed <= elapsed + 1'b1;
      end
    end
  end

  clock_gate u_line_gate (
    .clk       (clk),
    .enable    (frame_start | (perf_open & line_strobe)),
    .scan_en   (scan_en),
    .gated_clk (line_clk)
  );

  always_ff @(posedge line_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_max <= '0;
    end else if (frame_start) begin
      line_max <= '0;
    end else if (line_cycles > line_max) begin
      line_max <= line_cycles;
    end
  end

  clock_gate u_perf_gate (
    .clk       (clk),
    .enable    (acquisition_end),
    .scan_en   (scan_en),
    .gated_clk (perf_clk)
  );

  always_ff @(posedge perf_clk or negedge rst_n) begin
    if (!rst_n) begin
      perf_busy <= '0;
      perf_span <= '0;
      perf_line <= '0;
    end else begin
      perf_busy <= busy_count;
      perf_span <= span_last;
      perf_line <= line_max;
    end
  end

  // cfg host port
  // bist owns the macro while pending or running, so reads give 0 and
  // writes are dropped
  clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (write_cfg | read_cfg),
    .scan_en   (scan_en),
    .gated_clk (cfg_clk)
  );

  always_ff @(posedge cfg_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_addr <= '0;
      cfg_wdata <= '0;
      cfg_we <= 1'b0;
    end else begin
      cfg_addr <= bus_addr[7:0];
      cfg_wdata <= bus_wdata;
      cfg_we <= bus_write;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_read_1 <= 1'b0;
      cfg_read_2 <= 1'b0;
    end else begin
      if ((write_cfg || read_cfg) && !bist_active) begin
        cfg_pending <= 1'b1;
      end else if (cfg_gnt || bist_active) begin
        cfg_pending <= 1'b0;
      end
      cfg_read_1 <= cfg_req & cfg_gnt & ~cfg_we;
      cfg_read_2 <= cfg_read_1;
    end
  end

  assign cfg_req = cfg_pending & ~bist_active;

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      read_zero <= 1'b0;
    end else begin
      read_1 <= bus_read & ~read_cfg;
      read_2 <= read_1;
      read_zero <= (read_cfg & bist_active) | (cfg_pending & bist_active & ~cfg_we);
    end
  end

  assign rdata_load = read_2 | cfg_read_2 | read_zero;

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_rdata <= '0;
    end else if (read_2) begin
      bus_rdata <= read_value;
    end else if (cfg_read_2) begin
      bus_rdata <= cfg_rdata;
    end else begin
      bus_rdata <= '0;
    end
  end

  // report words come from the snapshot
  always_comb begin
    report_value = '0;
    if (bus_addr == ADDR_REPORT_FRAME) begin
      report_value = {15'd0, snap_valid, snap_frame};
    end
    for (int slot = 0; slot < PEN_SLOTS; slot++) begin
      if (bus_addr == 12'h110 + 12'(4 * slot)) begin
        report_value = snap_pos[slot];
      end
      if (bus_addr == 12'h111 + 12'(4 * slot)) begin
        report_value = snap_amp[slot];
      end
      if (bus_addr == 12'h112 + 12'(4 * slot)) begin
        report_value = {24'd0, snap_track[slot]};
      end
    end
  end

  always_comb begin
    case (bus_addr)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CTRL: read_value = {28'd0, ctrl_q};
      ADDR_COMMAND: read_value = {30'd0, bist_active, swap_pending};
      ADDR_STATUS: read_value = {25'd0, vsync_missing, rx_in_reset, bist_active, swap_pending, active_page, acquiring};
      ADDR_IRQ_STATUS: read_value = {28'd0, irq_status_q};
      ADDR_IRQ_MASK: read_value = {28'd0, irq_mask_q};
      ADDR_RX_CFG: read_value = {10'd0, rx_cfg_q};
      ADDR_FRAME_PERIOD: read_value = {16'd0, frame_period_q};
      ADDR_TIMEOUT: read_value = {16'd0, timeout_q};
      ADDR_UNMIX_CFG: read_value = {28'd0, corr_shift_q};
      ADDR_THRESH: read_value = {16'd0, thresh_q};
      ADDR_GATE: read_value = {12'd0, gate_q};
      ADDR_FRAME_ERR: read_value = {26'd0, frame_err};
      ADDR_COUNTERS: read_value = counter;
      ADDR_BIST_RESULT: read_value = {14'd0, bist_fail, bist_done, 5'd0, bist_result};
      ADDR_FRAME_COUNT: read_value = {16'd0, frame_count};
      ADDR_PERF_LINE: read_value = {24'd0, perf_line};
      ADDR_PERF_BUSY: read_value = {{(32 - PERF_BITS){1'b0}}, perf_busy};
      ADDR_PERF_SPAN: read_value = {{(32 - PERF_BITS){1'b0}}, perf_span};
      default: read_value = report_value;
    endcase
  end

endmodule
