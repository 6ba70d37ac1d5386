module track (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // settings
  input  logic [15:0]      thresh,
  input  logic [15:0]      gate,
  input  logic [3:0]       miss_limit,

  // peak results
  input  logic             peak_done,
  input  logic [3:0][15:0] pos_x,
  input  logic [3:0][15:0] pos_y,
  input  logic [3:0][15:0] amp_x,
  input  logic [3:0][15:0] amp_y,
  input  logic [15:0]      frame_number,

  // report, valid with the publish pulse
  output logic             publish,
  output logic [15:0]      report_frame,
  output logic [3:0][15:0] report_pos_x,
  output logic [3:0][15:0] report_pos_y,
  output logic [3:0][15:0] report_amp_x,
  output logic [3:0][15:0] report_amp_y,
  output logic [3:0]       report_present,
  output logic [3:0]       report_accepted,
  output logic [3:0]       report_restarted,
  output logic [3:0][3:0]  report_misses,
  output logic             busy
);

  function automatic logic [15:0] sat16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7fff;
    end
    return value[15:0];
  endfunction

  logic        active;
  logic [1:0]  slot;
  logic [2:0]  step;
  logic [3:0]  update_clk;
  logic [3:0]  step_clk;
  logic [15:0] gate_copy;

  // track state per slot
  logic [1:0]  history [4];
  logic [15:0] state_x [4];
  logic [15:0] state_y [4];
  logic [15:0] vel_x [4];
  logic [15:0] vel_y [4];
  logic [3:0]  misses [4];

  // selected slot, step 0
  logic signed [15:0] meas_x;
  logic signed [15:0] meas_y;
  logic signed [15:0] old_x;
  logic signed [15:0] old_y;
  logic signed [15:0] old_vel_x;
  logic signed [15:0] old_vel_y;
  logic [3:0]  old_misses;
  logic [1:0]  old_history;
  logic        present;

  // step 1, prediction and new velocity
  logic signed [16:0] pred_sum_x;
  logic signed [16:0] pred_sum_y;
  logic signed [16:0] motion_x;
  logic signed [16:0] motion_y;
  logic signed [15:0] pred_x;
  logic signed [15:0] pred_y;
  logic signed [15:0] new_vel_x;
  logic signed [15:0] new_vel_y;

  // step 2, distance to the prediction
  logic signed [16:0] error_x;
  logic signed [16:0] error_y;

  // step 3, decision
  logic        within_gate;
  logic [3:0]  limit;
  logic [4:0]  misses_next;
  logic        case_none;
  logic        case_start;
  logic        case_follow;
  logic        case_coast;
  logic        case_restart;

  // step 4, update from the registered decision
  logic        take_none;
  logic        take_start;
  logic        take_follow;
  logic        take_coast;
  logic        take_restart;
  logic [3:0]  coast_misses;

  // sequence, five steps per slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      slot <= 2'd0;
      step <= 3'd0;
      publish <= 1'b0;
    end else begin
      publish <= 1'b0;
      if (peak_done && !active) begin
        active <= 1'b1;
        slot <= 2'd0;
        step <= 3'd0;
      end else if (active) begin
        if (step == 3'd4) begin
          step <= 3'd0;
          slot <= slot + 2'd1;
          if (slot == 2'd3) begin
            active <= 1'b0;
            publish <= 1'b1;
          end
        end else begin
          step <= step + 3'd1;
        end
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_step
    clock_gate u_step_gate (
      .clk       (clk),
      .enable    (active && step == 3'(k)),
      .scan_en   (scan_en),
      .gated_clk (step_clk[k])
    );
  end

  always_ff @(posedge step_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      meas_x <= '0;
      meas_y <= '0;
      old_x <= '0;
      old_y <= '0;
      old_vel_x <= '0;
      old_vel_y <= '0;
      old_misses <= '0;
      old_history <= '0;
      present <= 1'b0;
    end else begin
      meas_x <= pos_x[slot];
      meas_y <= pos_y[slot];
      old_x <= state_x[slot];
      old_y <= state_y[slot];
      old_vel_x <= vel_x[slot];
      old_vel_y <= vel_y[slot];
      old_misses <= misses[slot];
      old_history <= history[slot];
      present <= (amp_x[slot] >= thresh) && (amp_y[slot] >= thresh);
    end
  end

  // step 1
  assign pred_sum_x = 17'(old_x) + 17'(old_vel_x);
  assign pred_sum_y = 17'(old_y) + 17'(old_vel_y);
  assign motion_x = 17'(meas_x) - 17'(old_x);
  assign motion_y = 17'(meas_y) - 17'(old_y);

  always_ff @(posedge step_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      pred_x <= '0;
      pred_y <= '0;
      new_vel_x <= '0;
      new_vel_y <= '0;
    end else begin
      pred_x <= sat16(pred_sum_x);
      pred_y <= sat16(pred_sum_y);
      new_vel_x <= sat16(motion_x);
      new_vel_y <= sat16(motion_y);
    end
  end

  // step 2
  always_ff @(posedge step_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      error_x <= '0;
      error_y <= '0;
    end else begin
      error_x <= 17'(meas_x) - 17'(pred_x);
      error_y <= 17'(meas_y) - 17'(pred_y);
    end
  end

  // gate copy beside the comparators
  // the host writes GATE at any time, so taking it one cycle later is not seen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_copy <= '0;
    end else begin
      gate_copy <= gate;
    end
  end

  // step 3, the cases of the track table
  assign within_gate = (error_x <= $signed({1'b0, gate_copy})) && (error_x >= -$signed({1'b0, gate_copy}))
                       && (error_y <= $signed({1'b0, gate_copy})) && (error_y >= -$signed({1'b0, gate_copy}));
  assign limit = (miss_limit == 4'd0) ? 4'd1 : miss_limit;
  assign misses_next = {1'b0, old_misses} + 5'd1;
  assign case_none = !present;
  assign case_start = present && (old_history == 2'd0);
  assign case_follow = present && (old_history != 2'd0) && within_gate;
  assign case_coast = present && (old_history != 2'd0) && !within_gate && (misses_next < {1'b0, limit});
  assign case_restart = present && (old_history != 2'd0) && !within_gate && (misses_next >= {1'b0, limit});

  always_ff @(posedge step_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      take_none <= 1'b0;
      take_start <= 1'b0;
      take_follow <= 1'b0;
      take_coast <= 1'b0;
      take_restart <= 1'b0;
      coast_misses <= 4'd0;
    end else begin
      take_none <= case_none;
      take_start <= case_start;
      take_follow <= case_follow;
      take_coast <= case_coast;
      take_restart <= case_restart;
      coast_misses <= misses_next[3:0];
    end
  end

  // step 4, state and report of the slot
  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic [1:0]  history_q;
    logic [15:0] state_x_q;
    logic [15:0] state_y_q;
    logic [15:0] vel_x_q;
    logic [15:0] vel_y_q;
    logic [3:0]  misses_q;
    logic [15:0] report_pos_x_q;
    logic [15:0] report_pos_y_q;
    logic        report_present_q;
    logic        report_accepted_q;
    logic        report_restarted_q;
    logic [3:0]  report_misses_q;

    clock_gate u_update_gate (
      .clk       (clk),
      .enable    (active && step == 3'd4 && slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (update_clk[s])
    );

    always_ff @(posedge update_clk[s] or negedge rst_n) begin
      if (!rst_n) begin
        history_q <= 2'd0;
        state_x_q <= '0;
        state_y_q <= '0;
        vel_x_q <= '0;
        vel_y_q <= '0;
        misses_q <= 4'd0;
        report_pos_x_q <= '0;
        report_pos_y_q <= '0;
        report_present_q <= 1'b0;
        report_accepted_q <= 1'b0;
        report_restarted_q <= 1'b0;
        report_misses_q <= 4'd0;
      end else begin
        if (take_none) begin
          history_q <= 2'd0;
          misses_q <= 4'd0;
        end else if (take_start || take_restart) begin
          history_q <= 2'd1;
          state_x_q <= meas_x;
          state_y_q <= meas_y;
          vel_x_q <= '0;
          vel_y_q <= '0;
          misses_q <= 4'd0;
        end else if (take_follow) begin
          history_q <= 2'd2;
          state_x_q <= meas_x;
          state_y_q <= meas_y;
          vel_x_q <= new_vel_x;
          vel_y_q <= new_vel_y;
          misses_q <= 4'd0;
        end else begin
          state_x_q <= pred_x;
          state_y_q <= pred_y;
          misses_q <= coast_misses;
        end

        report_pos_x_q <= take_coast ? pred_x : meas_x;
        report_pos_y_q <= take_coast ? pred_y : meas_y;
        report_present_q <= !take_none;
        report_accepted_q <= take_start || take_follow || take_restart;
        report_restarted_q <= take_restart;
        report_misses_q <= take_coast ? coast_misses : 4'd0;
      end
    end

    assign history[s] = history_q;
    assign state_x[s] = state_x_q;
    assign state_y[s] = state_y_q;
    assign vel_x[s] = vel_x_q;
    assign vel_y[s] = vel_y_q;
    assign misses[s] = misses_q;
    assign report_pos_x[s] = report_pos_x_q;
    assign report_pos_y[s] = report_pos_y_q;
    assign report_present[s] = report_present_q;
    assign report_accepted[s] = report_accepted_q;
    assign report_restarted[s] = report_restarted_q;
    assign report_misses[s] = report_misses_q;
  end

  // amplitudes and frame number hold still until the next frame's peak search
  assign report_amp_x = amp_x;
  assign report_amp_y = amp_y;
  assign report_frame = frame_number;
  assign busy = active || publish;

endmodule
