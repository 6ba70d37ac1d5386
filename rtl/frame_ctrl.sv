module frame_ctrl
  import wapiti_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       vsync,

  // settings from regs, already limited
  input  logic                       frame_en,
  input  logic                       vsync_en,
  input  logic [1:0]                 srst_request,
  input  logic [15:0]                frame_period,
  input  logic [15:0]                timeout,
  input  logic [3:0]                 sync_lat,
  input  logic [5:0]                 settle,
  input  logic [1:0]                 gain,
  input  logic [9:0]                 dwell,
  input  logic                       swap_request,
  input  logic                       bist_request,

  // receivers, index 0 is x and 1 is y
  input  logic [1:0]                 rx_in_reset,
  input  logic [1:0]                 ack_toggle,
  output logic [1:0]                 start_toggle,
  output logic [1:0]                 srst,
  output logic [3:0]                 hold_sync_lat,
  output logic [5:0]                 hold_settle,
  output logic [1:0]                 hold_gain,
  output logic [9:0]                 hold_dwell,
  output logic [7:0]                 hold_code_period_m1,

  // pipeline status
  input  logic [1:0]                 overflow,
  input  logic                       unmix_done,
  input  logic [1:0]                 unmix_axis_done,
  input  logic                       post_done,
  input  logic                       pipeline_empty,
  input  logic                       bist_end,

  // cfg loader port
  output logic                       cfg_req,
  output logic [7:0]                 cfg_addr,
  input  logic                       cfg_gnt,
  input  logic [31:0]                cfg_rdata,

  // slot parameters
  output logic [PEN_SLOTS-1:0][23:0] slot_fw,
  output logic [PEN_SLOTS-1:0][15:0] slot_code,
  output logic [PEN_SLOTS-1:0][3:0]  slot_code_len_m1,
  output logic [PEN_SLOTS-1:0][7:0]  slot_chip_len_m1,
  output logic [PEN_SLOTS-1:0]       slot_enable,

  // frame
  output logic                       frame_start,
  output logic                       acquiring,
  output logic                       abort,
  output logic                       acquisition_end,
  output logic                       peak_start,
  output logic                       peak_page,
  output logic [15:0]                peak_frame,
  output logic                       active_page,
  output logic [15:0]                frame_count,
  output logic                       swap_pending,
  output logic                       vsync_missing,
  output logic                       bist_active,
  output logic                       bist_go,

  // errors and events
  output logic [5:0]                 frame_err,
  output logic                       frame_error_event,
  output logic                       start_ignored_event,
  output logic                       timeout_event
);

  localparam int LOAD_WORDS = 2 * PEN_SLOTS + 1;
  localparam logic [3:0] LOAD_LAST = 4'(LOAD_WORDS - 1);

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    ARM,
    ACQUIRE,
    FINISH
  } state_t;

  state_t state;

  logic        vsync_seen;
  logic        vsync_last;
  logic        vsync_rise;
  logic [1:0]  ack_seen;

  logic [6:0]  timer_prescale;
  logic [15:0] timer_count;
  logic        timer_count_clk;
  logic        timer_reload;
  logic        timer_expire;
  logic        trigger;
  logic        start_taken;

  logic [6:0]  limit_prescale;
  logic [15:0] limit_count;
  logic        limit_count_clk;
  logic        limit_reload;
  logic        limit_expire;
  logic        timed_out;

  logic [3:0]  issue_index;
  logic        read_1;
  logic        read_2;
  logic [3:0]  index_1;
  logic [3:0]  index_2;
  logic        load_last;

  logic        hold_clk;
  logic        count_clk;
  logic        peak_clk;

  logic [5:0]  flags;
  logic [1:0]  eligible;
  logic [1:0]  unfinished;
  logic [1:0]  pulse_axes;
  logic [2:0]  pulse_count;
  logic        post_busy;
  logic        bist_pending;
  logic        bist_running;

  // vsync edge
  sync_bit u_vsync_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (vsync),
    .q     (vsync_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_last <= 1'b0;
    end else begin
      vsync_last <= vsync_seen;
    end
  end

  assign vsync_rise = vsync_en & vsync_seen & ~vsync_last;

  // frame timer
  assign timer_reload = ~frame_en | vsync_rise | timer_expire;
  assign timer_expire = frame_en & (timer_prescale == 7'd0) & (timer_count == 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_prescale <= 7'd127;
    end else if (timer_reload || timer_prescale == 7'd0) begin
      timer_prescale <= 7'd127;
    end else begin
      timer_prescale <= timer_prescale - 1'b1;
    end
  end

  clock_gate u_timer_gate (
    .clk       (clk),
    .enable    (timer_reload || timer_prescale == 7'd0),
    .scan_en   (scan_en),
    .gated_clk (timer_count_clk)
  );

  always_ff @(posedge timer_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      timer_count <= '0;
    end else if (timer_reload) begin
      timer_count <= frame_period;
    end else begin
      timer_count <= timer_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vsync_missing <= 1'b0;
    end else if (vsync_rise) begin
      vsync_missing <= 1'b0;
    end else if (timer_expire && vsync_en) begin
      vsync_missing <= 1'b1;
    end
  end

  // start decision
  assign trigger = frame_en & (vsync_rise | timer_expire);
  assign start_taken = trigger & (state == IDLE) & ~bist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_ignored_event <= 1'b0;
      frame_start <= 1'b0;
    end else begin
      start_ignored_event <= trigger & ~start_taken;
      frame_start <= start_taken;
    end
  end

  // frame count and page
  clock_gate u_count_gate (
    .clk       (clk),
    .enable    (start_taken),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else begin
      frame_count <= frame_count + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_page <= 1'b0;
      swap_pending <= 1'b0;
    end else begin
      if (start_taken && swap_pending) begin
        active_page <= ~active_page;
      end
      swap_pending <= (swap_pending & ~start_taken) | swap_request;
    end
  end

  // time limit
  assign limit_reload = (state == IDLE);
  assign timed_out = (limit_prescale == 7'd0) & (limit_count == 16'd1);
  // a frame whose acquisition ends in the cycle of its limit has ended its
  // acquisition: it is neither flagged, counted nor aborted
  assign limit_expire = timed_out & (state == LOAD || state == ARM || (state == ACQUIRE && !unmix_done));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_prescale <= 7'd127;
    end else if (limit_reload || limit_prescale == 7'd0) begin
      limit_prescale <= 7'd127;
    end else begin
      limit_prescale <= limit_prescale - 1'b1;
    end
  end

  clock_gate u_limit_gate (
    .clk       (clk),
    .enable    (limit_reload || limit_prescale == 7'd0),
    .scan_en   (scan_en),
    .gated_clk (limit_count_clk)
  );

  always_ff @(posedge limit_count_clk or negedge rst_n) begin
    if (!rst_n) begin
      limit_count <= '0;
    end else if (limit_reload) begin
      limit_count <= timeout;
    end else begin
      limit_count <= limit_count - 1'b1;
    end
  end

  // frame sequence
  assign load_last = read_2 && (index_2 == LOAD_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start_taken) begin
            state <= LOAD;
          end
        end

        LOAD: begin
          if (limit_expire) begin
            state <= FINISH;
          end else if (load_last) begin
            state <= ARM;
          end
        end

        ARM: begin
          if (limit_expire) begin
            state <= FINISH;
          end else begin
            state <= ACQUIRE;
          end
        end

        ACQUIRE: begin
          if (unmix_done || limit_expire) begin
            state <= FINISH;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign acquiring = (state != IDLE);

  // loader
  assign cfg_req = (state == LOAD) && (issue_index <= LOAD_LAST);
  assign cfg_addr = {2'b00, active_page, 1'b0, issue_index};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_index <= '0;
      read_1 <= 1'b0;
      read_2 <= 1'b0;
      index_1 <= '0;
      index_2 <= '0;
    end else begin
      if (state == IDLE) begin
        issue_index <= '0;
      end else if (cfg_req && cfg_gnt) begin
        issue_index <= issue_index + 1'b1;
      end
      read_1 <= cfg_req & cfg_gnt;
      read_2 <= read_1;
      index_1 <= issue_index;
      index_2 <= index_1;
    end
  end

  // slot registers
  for (genvar slot = 0; slot < PEN_SLOTS; slot++) begin : g_slot
    logic fw_clk;
    logic code_clk;
    logic [23:0] fw;
    logic [28:0] code_word;

    clock_gate u_fw_gate (
      .clk       (clk),
      .enable    (read_2 && index_2 == 4'(2 * slot)),
      .scan_en   (scan_en),
      .gated_clk (fw_clk)
    );

    always_ff @(posedge fw_clk or negedge rst_n) begin
      if (!rst_n) begin
        fw <= '0;
      end else begin
        fw <= cfg_rdata[23:0];
      end
    end

    clock_gate u_code_gate (
      .clk       (clk),
      .enable    (read_2 && index_2 == 4'(2 * slot + 1)),
      .scan_en   (scan_en),
      .gated_clk (code_clk)
    );

    always_ff @(posedge code_clk or negedge rst_n) begin
      if (!rst_n) begin
        code_word <= '0;
      end else begin
        code_word <= {cfg_rdata[31], cfg_rdata[27:0]};
      end
    end

    assign slot_fw[slot] = fw;
    assign slot_code[slot] = code_word[15:0];
    assign slot_code_len_m1[slot] = code_word[19:16];
    assign slot_chip_len_m1[slot] = code_word[27:20];
    assign slot_enable[slot] = code_word[28];
  end

  // hold register, loaded with the code period word
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (load_last && state == LOAD),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_sync_lat <= '0;
      hold_settle <= '0;
      hold_gain <= '0;
      hold_dwell <= '0;
      hold_code_period_m1 <= '0;
    end else begin
      hold_sync_lat <= sync_lat;
      hold_settle <= settle;
      hold_gain <= gain;
      hold_dwell <= dwell;
      hold_code_period_m1 <= cfg_rdata[7:0];
    end
  end

  // receiver starts
  for (genvar axis = 0; axis < 2; axis++) begin : g_axis
    sync_bit u_ack_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (ack_toggle[axis]),
      .q     (ack_seen[axis])
    );

    assign eligible[axis] = ~rx_in_reset[axis] & ~srst[axis] & (ack_seen[axis] == start_toggle[axis]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_toggle[axis] <= 1'b0;
      end else if (srst[axis]) begin
        start_toggle[axis] <= 1'b0;
      end else if (state == ARM && !limit_expire && eligible[axis]) begin
        start_toggle[axis] <= ~start_toggle[axis];
      end
    end
  end

  // frame flags
  assign unfinished = ~unmix_axis_done;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flags <= '0;
    end else if (start_taken) begin
      flags <= '0;
    end else if (state != IDLE) begin
      if (limit_expire) begin
        flags[1:0] <= flags[1:0] | unfinished;
      end
      flags[3:2] <= flags[3:2] | overflow;
      if (state == ARM && !limit_expire) begin
        flags[5:4] <= ~eligible;
      end
    end
  end

  // end of frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort <= 1'b0;
      acquisition_end <= 1'b0;
      timeout_event <= 1'b0;
      frame_error_event <= 1'b0;
      peak_start <= 1'b0;
    end else begin
      abort <= limit_expire;
      acquisition_end <= limit_expire | (state == ACQUIRE && unmix_done);
      timeout_event <= limit_expire;
      frame_error_event <= (state == FINISH) && (flags != 6'd0);
      peak_start <= (state == FINISH) && (flags == 6'd0);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_err <= '0;
    end else if (state == FINISH && flags != 6'd0) begin
      frame_err <= flags;
    end
  end

  // report page and number
  clock_gate u_peak_gate (
    .clk       (clk),
    .enable    (state == FINISH && flags == 6'd0),
    .scan_en   (scan_en),
    .gated_clk (peak_clk)
  );

  always_ff @(posedge peak_clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_page <= 1'b0;
      peak_frame <= '0;
    end else begin
      peak_page <= frame_count[0];
      peak_frame <= frame_count;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      post_busy <= 1'b0;
    end else if (peak_start) begin
      post_busy <= 1'b1;
    end else if (post_done) begin
      post_busy <= 1'b0;
    end
  end

  // soft reset pulses after a timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pulse_axes <= '0;
      pulse_count <= '0;
    end else if (limit_expire) begin
      pulse_axes <= unfinished;
      pulse_count <= 3'd7;
    end else if (pulse_count != 3'd0) begin
      pulse_count <= pulse_count - 1'b1;
    end else begin
      pulse_axes <= '0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      srst <= '0;
    end else begin
      srst <= srst_request | pulse_axes;
    end
  end

  // bist interlock
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_pending <= 1'b0;
      bist_running <= 1'b0;
      bist_go <= 1'b0;
    end else begin
      bist_go <= bist_pending & ~bist_go & (state == IDLE) & ~peak_start & ~post_busy & pipeline_empty;
      if (bist_go) begin
        bist_pending <= 1'b0;
        bist_running <= 1'b1;
      end else if (bist_request && !bist_active) begin
        bist_pending <= 1'b1;
      end
      if (bist_end) begin
        bist_running <= 1'b0;
      end
    end
  end

  assign bist_active = bist_pending | bist_running;

endmodule
