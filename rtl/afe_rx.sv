module afe_rx (
  input  logic        afe_clk,
  input  logic        afe_rst_n,
  input  logic        scan_en,

  // pads
  input  logic [11:0] afe_data,
  output logic [6:0]  afe_ctrl,

  // hold register, stable from start_toggle until ack_toggle follows it
  input  logic [3:0]  sync_lat,
  input  logic [5:0]  settle,
  input  logic [1:0]  gain,
  input  logic [9:0]  dwell,
  input  logic [7:0]  code_period_m1,
  input  logic        start_toggle,
  output logic        ack_toggle,

  // fifo write side
  output logic        fifo_wr_en,
  output logic [32:0] fifo_wr_data,
  input  logic        fifo_full
);

  typedef enum logic [1:0] {
    IDLE,
    LATENCY,
    SETTLING,
    DWELLING
  } state_t;

  state_t state;

  logic        start_seen;
  logic        capture;
  logic        settings_clk;
  logic [5:0]  settle_q;
  logic [9:0]  dwell_q;
  logic [7:0]  period_q;

  logic [11:0] data_fall;
  logic [11:0] data_rise;
  logic [11:0] data_even;

  logic [3:0]  latency_count;
  logic [1:0]  pair;
  logic [7:0]  code_phase;
  logic [5:0]  settle_left;
  logic [9:0]  dwell_left;
  logic [3:0]  bank;
  logic        first_instant;
  logic        dropped;

  logic [3:0]  ctrl_bank;
  logic        ctrl_sync;
  logic [1:0]  ctrl_gain;

  logic        instant_end;
  logic        period_wrap;
  logic        settle_done;
  logic        dwell_end;
  logic        last_bank;
  logic        dwelling;

  // ddr capture at the pads
  always_ff @(negedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      data_fall <= '0;
    end else begin
      data_fall <= afe_data;
    end
  end

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      data_rise <= '0;
      data_even <= '0;
    end else begin
      data_rise <= afe_data;
      data_even <= data_fall;
    end
  end

  // start handshake
  sync_bit u_start_sync (
    .clk   (afe_clk),
    .rst_n (afe_rst_n),
    .d     (start_toggle),
    .q     (start_seen)
  );

  assign capture = start_seen ^ ack_toggle;

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      ack_toggle <= 1'b0;
    end else begin
      ack_toggle <= start_seen;
    end
  end

  // settings copy
  clock_gate u_settings_gate (
    .clk       (afe_clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (settings_clk)
  );

  always_ff @(posedge settings_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      settle_q <= '0;
      dwell_q <= '0;
      period_q <= '0;
    end else begin
      settle_q <= settle;
      dwell_q <= dwell;
      period_q <= code_period_m1;
    end
  end

  // bank sequence
  assign instant_end = (pair == 2'd3);
  assign period_wrap = (code_phase == period_q);
  assign settle_done = (settle_left <= 6'd1);
  assign dwell_end = (dwell_left == 10'd1);
  assign last_bank = (bank == 4'd15);
  assign dwelling = (state == DWELLING);

  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      state <= IDLE;
      latency_count <= '0;
      pair <= '0;
      code_phase <= '0;
      settle_left <= '0;
      dwell_left <= '0;
      bank <= '0;
      first_instant <= 1'b0;
    end else if (capture) begin
      state <= LATENCY;
      latency_count <= sync_lat;
    end else begin
      case (state)
        LATENCY: begin
          latency_count <= latency_count - 1'b1;
          if (latency_count == 4'd0) begin
            pair <= '0;
            code_phase <= '0;
            bank <= '0;
            settle_left <= settle_q;
            dwell_left <= dwell_q;
            first_instant <= 1'b1;
            if (settle_q == 6'd0) begin
              state <= DWELLING;
            end else begin
              state <= SETTLING;
            end
          end
        end

        SETTLING: begin
          pair <= pair + 1'b1;
          if (instant_end) begin
            code_phase <= period_wrap ? 8'd0 : code_phase + 1'b1;
            if (settle_left != 6'd0) begin
              settle_left <= settle_left - 1'b1;
            end
            if (settle_done && period_wrap) begin
              state <= DWELLING;
              dwell_left <= dwell_q;
              first_instant <= 1'b1;
            end
          end
        end

        DWELLING: begin
          pair <= pair + 1'b1;
          if (instant_end) begin
            code_phase <= period_wrap ? 8'd0 : code_phase + 1'b1;
            first_instant <= 1'b0;
            dwell_left <= dwell_left - 1'b1;
            if (dwell_end) begin
              settle_left <= settle_q;
              if (last_bank) begin
                state <= IDLE;
              end else begin
                bank <= bank + 1'b1;
                if (settle_q == 6'd0 && period_wrap) begin
                  dwell_left <= dwell_q;
                  first_instant <= 1'b1;
                end else begin
                  state <= SETTLING;
                end
              end
            end
          end
        end

        default: begin
        end
      endcase
    end
  end

  // afe controls
  // the next bank goes out while pair 2 of the last dwell instant is
  // launched, one period ahead of the next bank's first word
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      ctrl_bank <= '0;
      ctrl_sync <= 1'b0;
      ctrl_gain <= '0;
    end else if (capture) begin
      ctrl_bank <= '0;
      ctrl_sync <= 1'b1;
      ctrl_gain <= gain;
    end else begin
      ctrl_sync <= 1'b0;
      if (dwelling && dwell_end && !last_bank && pair == 2'd1) begin
        ctrl_bank <= bank + 1'b1;
      end
    end
  end

  assign afe_ctrl = {ctrl_gain, ctrl_sync, ctrl_bank};

  // fifo write
  always_ff @(posedge afe_clk or negedge afe_rst_n) begin
    if (!afe_rst_n) begin
      dropped <= 1'b0;
    end else if (capture) begin
      dropped <= 1'b0;
    end else if (dwelling) begin
      dropped <= fifo_full;
    end
  end

  assign fifo_wr_en = dwelling;
  assign fifo_wr_data = {dropped, dwell_end, first_instant, bank, pair, data_rise, data_even};

endmodule
