module unmix #(
  // cycles from lane_rd_sel to lane_rd_bus, 0 to 3
  parameter int BUS_DELAY = 1,
  // cycles from lane_rd_sel to the register that reads the lane hold registers
  parameter int SELECT_DELAY = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // frame
  input  logic        frame_start,
  input  logic        abort,
  input  logic        bank_done,
  input  logic        bank_done_axis,
  input  logic [3:0]  bank_done_bank,
  input  logic        active_page,
  input  logic        frame_page,
  input  logic [3:0]  corr_shift,

  // read token
  output logic        tok_req,
  output logic [7:0]  tok_line,
  input  logic        tok_ack,
  input  logic        tok_data_valid,
  output logic [2:0]  lane_rd_sel,
  input  logic [31:0] lane_rd_bus,

  // cfg port, read data two cycles after the request
  output logic        cfg_req,
  output logic [7:0]  cfg_addr,
  input  logic        cfg_gnt,
  input  logic [31:0] cfg_rdata,

  // amp write
  output logic        amp_we,
  output logic        amp_page,
  output logic [7:0]  amp_addr,
  output logic [63:0] amp_wdata,

  // status
  output logic        busy,
  output logic        unmix_done,
  output logic [1:0]  axis_done,
  output logic        line_strobe,
  output logic [7:0]  line_cycles
);

  localparam int Z_BITS = 18;
  localparam int ACC_WIDTH = 37;
  localparam int LOW_BITS = 18;
  localparam int HIGH_BITS = ACC_WIDTH - LOW_BITS;
  localparam int STREAM_LAST = 28 + BUS_DELAY;
  localparam int READY_PHASE = 25 + BUS_DELAY;
  localparam logic [5:0] REQUEST_SUM = 6'(27 + SELECT_DELAY);
  localparam logic signed [Z_BITS-1:0] Z_MAX = {1'b0, {(Z_BITS-1){1'b1}}};
  localparam logic signed [Z_BITS-1:0] Z_MIN = {1'b1, {(Z_BITS-1){1'b0}}};
  localparam logic [ACC_WIDTH-1:0] BOOTH_OFFSET = 37'h1d55580000;

  // bank bookkeeping
  logic [15:0] ready_x;
  logic [15:0] ready_y;
  logic        ready_x_load;
  logic        ready_y_load;
  logic        ready_x_clk;
  logic        ready_y_clk;
  logic [4:0]  next_bank_x;
  logic [4:0]  next_bank_y;
  logic        avail_x;
  logic        avail_y;
  logic        pick_y;
  logic        aborted;
  logic        last_axis;

  // line sequencer
  logic        seq_valid;
  logic        seq_axis;
  logic [3:0]  seq_bank;
  logic [2:0]  seq_chan;
  logic        seq_load;

  // token
  logic        in_flight;
  logic        stale;
  logic        slot_open;
  logic        issue;
  logic        wait_flag;
  logic        tok_waited;
  logic [4:0]  latency_count;
  logic [5:0]  request_phase;
  logic        measuring;
  logic        arrival;

  // word stream
  logic        hold_pending;
  logic        stream_active;
  logic [5:0]  stream_phase;
  logic [7:0]  stream_line;
  logic        stream_waited;
  logic        stream_start;
  logic        sample;
  logic [2:0]  sample_index;
  logic signed [31:0] word_shifted;
  logic        word_above;
  logic        word_below;
  logic signed [Z_BITS-1:0] word_sat;
  logic        next_free;
  logic        next_full;
  logic signed [Z_BITS-1:0] next_word [8];

  // line computation
  logic        compute_active;
  logic [4:0]  compute_phase;
  logic [7:0]  cur_line;
  logic [7:0]  tail_line;
  logic        start;
  logic        copy;
  logic        cur_clk;
  logic signed [Z_BITS-1:0] cur_zr [4];
  logic signed [Z_BITS-1:0] cur_zi [4];
  logic [3:0]  cfg_index;
  logic [7:0]  line_timer;

  // coefficient fetch
  logic        fetch_1;
  logic        fetch_2;
  logic [3:0]  fetch_1_index;
  logic [3:0]  fetch_2_index;
  logic [31:0] coef_q;
  logic        op_first;
  logic        op_second;
  logic [3:0]  op_index;

  // multipliers, radix-4 booth on the coefficient
  logic [15:0] op_coef;
  logic signed [Z_BITS-1:0] op_z [2];
  logic [7:0]  booth_one;
  logic [7:0]  booth_two;
  logic [7:0]  booth_neg;
  logic [7:0]  booth_flip [2];

  // registered operands and booth digits
  logic        mult_valid;
  logic        mult_first;
  logic        mult_last;
  logic [1:0]  mult_pen;
  logic signed [Z_BITS-1:0] mult_z [2];
  logic [7:0]  mult_one;
  logic [7:0]  mult_two;
  logic [7:0]  mult_flip [2];
  logic [ACC_WIDTH-1:0] row [2][9];
  logic [ACC_WIDTH-1:0] tree_sum [2];
  logic [ACC_WIDTH-1:0] tree_carry [2];

  // carry-save products
  logic        p1_valid;
  logic        p1_first;
  logic        p1_last;
  logic [1:0]  p1_pen;
  logic [ACC_WIDTH-1:0] p1_sum [2];
  logic [ACC_WIDTH-1:0] p1_carry [2];

  // accumulators, low half one cycle ahead of the high half
  logic [LOW_BITS-1:0] acc_low [2];
  logic [HIGH_BITS-1:0] acc_high [2];
  logic [HIGH_BITS-1:0] high_sum_q [2];
  logic [HIGH_BITS-1:0] high_carry_q [2];
  logic [1:0]  low_carry_csa;
  logic [1:0]  low_carry_add;
  logic        high_valid;
  logic        high_first;
  logic        high_last;
  logic [1:0]  high_pen;
  logic [3:0]  low_hold [2];
  logic        hold_clk;
  logic        acc_done;
  logic [1:0]  acc_pen;

  // magnitude
  logic [22:0] acc_shifted [2];
  logic signed [Z_BITS-1:0] acc_sat [2];
  logic [17:0] mag_abs [2];
  logic        mag1_valid;
  logic [1:0]  mag1_pen;
  logic        mag1_clk;
  logic        mag2_valid;
  logic [1:0]  mag2_pen;
  logic [17:0] mag_u;
  logic [17:0] mag_v;
  logic        mag2_clk;
  logic [20:0] amp_csa_sum;
  logic [20:0] amp_csa_carry;
  logic [20:0] amp_total;
  logic [15:0] amp_value;
  logic [3:0]  field_clk;
  logic [7:0]  written_x;
  logic [7:0]  written_y;

  // ready banks, one bit per bank and axis
  assign ready_x_load = frame_start || abort || (bank_done && !aborted && !bank_done_axis);
  assign ready_y_load = frame_start || abort || (bank_done && !aborted && bank_done_axis);

  clock_gate u_ready_x_gate (
    .clk       (clk),
    .enable    (ready_x_load),
    .scan_en   (scan_en),
    .gated_clk (ready_x_clk)
  );

  clock_gate u_ready_y_gate (
    .clk       (clk),
    .enable    (ready_y_load),
    .scan_en   (scan_en),
    .gated_clk (ready_y_clk)
  );

  always_ff @(posedge ready_x_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_x <= '0;
    end else if (frame_start || abort) begin
      ready_x <= '0;
    end else begin
      ready_x[bank_done_bank] <= 1'b1;
    end
  end

  always_ff @(posedge ready_y_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_y <= '0;
    end else if (frame_start || abort) begin
      ready_y <= '0;
    end else begin
      ready_y[bank_done_bank] <= 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aborted <= 1'b0;
    end else if (frame_start) begin
      aborted <= 1'b0;
    end else if (abort) begin
      aborted <= 1'b1;
    end
  end

  // bank choice, alternating when both axes wait
  assign avail_x = !next_bank_x[4] && ready_x[next_bank_x[3:0]];
  assign avail_y = !next_bank_y[4] && ready_y[next_bank_y[3:0]];
  assign pick_y = avail_y && (!avail_x || !last_axis);
  assign seq_load = !seq_valid && (avail_x || avail_y) && !aborted && !abort;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      seq_axis <= 1'b0;
      seq_bank <= 4'd0;
      seq_chan <= 3'd0;
      next_bank_x <= 5'd0;
      next_bank_y <= 5'd0;
      last_axis <= 1'b1;
    end else if (frame_start) begin
      seq_valid <= 1'b0;
      next_bank_x <= 5'd0;
      next_bank_y <= 5'd0;
      last_axis <= 1'b1;
    end else if (abort) begin
      seq_valid <= 1'b0;
    end else if (seq_load) begin
      seq_valid <= 1'b1;
      seq_axis <= pick_y;
      seq_bank <= pick_y ? next_bank_y[3:0] : next_bank_x[3:0];
      seq_chan <= 3'd0;
      last_axis <= pick_y;
      if (pick_y) begin
        next_bank_y <= next_bank_y + 5'd1;
      end else begin
        next_bank_x <= next_bank_x + 5'd1;
      end
    end else if (issue) begin
      seq_chan <= seq_chan + 3'd1;
      if (seq_chan == 3'd7) begin
        seq_valid <= 1'b0;
      end
    end
  end

  // token request
  // the next token may only land in the lane hold registers after the last word of
  // the current stream has left them, so it is sent the token latency ahead
  assign slot_open = !aborted && !tok_req && !in_flight && !stale && !hold_pending
                     && (!stream_active || (stream_phase >= request_phase));
  assign issue = slot_open && seq_valid && !abort;
  assign arrival = tok_data_valid && !stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_req <= 1'b0;
      tok_line <= 8'd0;
      tok_waited <= 1'b0;
      wait_flag <= 1'b1;
      in_flight <= 1'b0;
      stale <= 1'b0;
    end else begin
      if (issue) begin
        tok_req <= 1'b1;
        tok_line <= {seq_axis, seq_bank, seq_chan};
        tok_waited <= wait_flag;
      end else if (tok_ack) begin
        tok_req <= 1'b0;
      end

      if (abort || frame_start) begin
        wait_flag <= 1'b1;
      end else if (issue) begin
        wait_flag <= 1'b0;
      end else if (slot_open) begin
        wait_flag <= 1'b1;
      end

      if (tok_ack) begin
        in_flight <= 1'b1;
      end else if (tok_data_valid) begin
        in_flight <= 1'b0;
      end

      if (abort) begin
        stale <= tok_req || (in_flight && !tok_data_valid);
      end else if (tok_data_valid) begin
        stale <= 1'b0;
      end
    end
  end

  // token latency, acknowledge to read data, kept as the stream phase at which to ask
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      measuring <= 1'b0;
      latency_count <= 5'd0;
      request_phase <= REQUEST_SUM;
    end else begin
      if (tok_ack) begin
        measuring <= 1'b1;
        latency_count <= 5'd1;
      end else if (tok_data_valid) begin
        measuring <= 1'b0;
      end else if (measuring && latency_count != 5'd31) begin
        latency_count <= latency_count + 5'd1;
      end
      if (measuring && tok_data_valid) begin
        request_phase <= (6'(latency_count) >= REQUEST_SUM) ? 6'd0 : REQUEST_SUM - 6'(latency_count);
      end
    end
  end

  // word stream from the lane hold registers
  assign stream_start = (hold_pending || arrival) && next_free && (!stream_active || stream_phase == 6'(STREAM_LAST)) && !abort;
  assign sample = stream_active && ((stream_phase[1:0] - 2'(BUS_DELAY)) == 2'd0);
  assign sample_index = 3'((stream_phase - 6'(BUS_DELAY)) >> 2);
  assign lane_rd_sel = stream_phase[4:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_pending <= 1'b0;
      stream_active <= 1'b0;
      stream_phase <= 6'd0;
      stream_line <= 8'd0;
      stream_waited <= 1'b0;
      next_free <= 1'b1;
      next_full <= 1'b0;
    end else if (abort) begin
      hold_pending <= 1'b0;
      stream_active <= 1'b0;
      stream_phase <= 6'd0;
      next_free <= 1'b1;
      next_full <= 1'b0;
    end else begin
      if (stream_start) begin
        hold_pending <= 1'b0;
      end else if (arrival) begin
        hold_pending <= 1'b1;
      end

      if (stream_start) begin
        stream_active <= 1'b1;
        stream_phase <= 6'd0;
        stream_line <= tok_line;
        stream_waited <= tok_waited;
      end else if (stream_active) begin
        if (stream_phase == 6'(STREAM_LAST)) begin
          stream_active <= 1'b0;
          stream_phase <= 6'd0;
        end else begin
          stream_phase <= stream_phase + 6'd1;
        end
      end

      // the first next word lands at least three cycles after this, after the copy
      if (compute_active && compute_phase == 5'd0) begin
        next_free <= 1'b1;
      end else if (stream_start) begin
        next_free <= 1'b0;
      end

      // the line may start before word 7 lands, since the copy comes later
      if (start) begin
        next_full <= 1'b0;
      end else if (stream_active && stream_phase == 6'(READY_PHASE)) begin
        next_full <= 1'b1;
      end
    end
  end

  // shift and saturate
  assign word_shifted = $signed(lane_rd_bus) >>> corr_shift;
  assign word_above = !word_shifted[31] && (word_shifted[30:17] != '0);
  assign word_below = word_shifted[31] && (word_shifted[30:17] != '1);
  assign word_sat = word_above ? Z_MAX : word_below ? Z_MIN : word_shifted[Z_BITS-1:0];

  for (genvar k = 0; k < 8; k++) begin : g_next
    logic                     next_clk;
    logic signed [Z_BITS-1:0] word_q;

    clock_gate u_next_gate (
      .clk       (clk),
      .enable    (sample && sample_index == 3'(k)),
      .scan_en   (scan_en),
      .gated_clk (next_clk)
    );

    always_ff @(posedge next_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
      end else begin
        word_q <= word_sat;
      end
    end

    assign next_word[k] = word_q;
  end

  // line start and copy
  assign start = next_full && (!compute_active || compute_phase == 5'd31) && !abort;
  assign copy = compute_active && compute_phase == 5'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compute_active <= 1'b0;
      compute_phase <= 5'd0;
      cur_line <= 8'd0;
      tail_line <= 8'd0;
      cfg_req <= 1'b0;
      cfg_index <= 4'd0;
    end else if (abort) begin
      compute_active <= 1'b0;
      compute_phase <= 5'd0;
      cfg_req <= 1'b0;
    end else begin
      if (start) begin
        compute_active <= 1'b1;
        compute_phase <= 5'd0;
        cur_line <= stream_line;
      end else if (compute_active) begin
        compute_phase <= compute_phase + 5'd1;
        if (compute_phase == 5'd31) begin
          compute_active <= 1'b0;
        end
      end

      if (compute_active && compute_phase == 5'd31) begin
        tail_line <= cur_line;
      end

      // one coefficient request every other cycle
      cfg_req <= start || (compute_active && compute_phase[0] && compute_phase != 5'd31);
      cfg_index <= start ? 4'd0 : compute_phase[4:1] + 4'd1;
    end
  end

  assign cfg_addr = {2'b00, active_page, 1'b1, cfg_index};

  clock_gate u_cur_gate (
    .clk       (clk),
    .enable    (copy),
    .scan_en   (scan_en),
    .gated_clk (cur_clk)
  );

  always_ff @(posedge cur_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 4; s++) begin
        cur_zr[s] <= '0;
        cur_zi[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 4; s++) begin
        cur_zr[s] <= next_word[2*s];
        cur_zi[s] <= next_word[2*s+1];
      end
    end
  end

  // line time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_timer <= 8'd0;
      line_strobe <= 1'b0;
      line_cycles <= 8'd0;
    end else begin
      line_strobe <= start && !stream_waited;
      if (start) begin
        line_cycles <= line_timer;
        line_timer <= 8'd1;
      end else if (line_timer != 8'd255) begin
        line_timer <= line_timer + 8'd1;
      end
    end
  end

  // coefficient fetch, data in cfg_rdata two cycles after the request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      fetch_1_index <= 4'd0;
      fetch_2_index <= 4'd0;
      op_first <= 1'b0;
      op_second <= 1'b0;
      op_index <= 4'd0;
      coef_q <= '0;
    end else if (abort) begin
      fetch_1 <= 1'b0;
      fetch_2 <= 1'b0;
      op_first <= 1'b0;
      op_second <= 1'b0;
    end else begin
      fetch_1 <= cfg_req;
      fetch_1_index <= cfg_index;
      fetch_2 <= fetch_1;
      fetch_2_index <= fetch_1_index;
      op_first <= fetch_2;
      op_second <= op_first;
      if (fetch_2) begin
        coef_q <= cfg_rdata;
        op_index <= fetch_2_index;
      end
    end
  end

  // operands: mr with zr and zi, then mi with zi and zr
  assign op_coef = op_second ? coef_q[15:0] : coef_q[31:16];
  assign op_z[0] = op_second ? cur_zi[op_index[1:0]] : cur_zr[op_index[1:0]];
  assign op_z[1] = op_second ? cur_zr[op_index[1:0]] : cur_zi[op_index[1:0]];

  // booth digits, shared by both multipliers
  for (genvar i = 0; i < 8; i++) begin : g_booth
    logic low;
    if (i == 0) begin : g_first
      assign low = 1'b0;
    end else begin : g_next
      assign low = op_coef[2*i-1];
    end
    assign booth_one[i] = op_coef[2*i] ^ low;
    assign booth_two[i] = (op_coef[2*i+1] && !op_coef[2*i] && !low) || (!op_coef[2*i+1] && op_coef[2*i] && low);
    assign booth_neg[i] = op_coef[2*i+1];
  end

  // re subtracts mi zi, done by negating the digits of multiplier 0
  assign booth_flip[0] = booth_neg ^ {8{op_second}};
  assign booth_flip[1] = booth_neg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
      mult_first <= 1'b0;
      mult_last <= 1'b0;
      mult_pen <= 2'd0;
      mult_one <= '0;
      mult_two <= '0;
      for (int m = 0; m < 2; m++) begin
        mult_z[m] <= '0;
        mult_flip[m] <= '0;
      end
    end else begin
      mult_valid <= (op_first || op_second) && !abort;
      mult_first <= op_first && (op_index[1:0] == 2'd0);
      mult_last <= op_second && (op_index[1:0] == 2'd3);
      mult_pen <= op_index[3:2];
      mult_one <= booth_one;
      mult_two <= booth_two;
      for (int m = 0; m < 2; m++) begin
        mult_z[m] <= op_z[m];
        mult_flip[m] <= booth_flip[m];
      end
    end
  end

  // partial products with folded sign extension, then a 9 to 2 carry-save tree
  // the last row holds the booth increments and minus the sum of the 2^19 row offsets
  for (genvar m = 0; m < 2; m++) begin : g_mult
    logic [ACC_WIDTH-1:0] level1 [6];
    logic [ACC_WIDTH-1:0] level2 [4];
    logic [ACC_WIDTH-1:0] level3 [2];
    logic [ACC_WIDTH-1:0] increments;

    for (genvar i = 0; i < 8; i++) begin : g_row
      logic [18:0] magnitude;
      logic [18:0] partial;
      assign magnitude = mult_one[i] ? {mult_z[m][Z_BITS-1], mult_z[m]} : mult_two[i] ? {mult_z[m], 1'b0} : 19'd0;
      assign partial = magnitude ^ {19{mult_flip[m][i]}};
      assign row[m][i] = ACC_WIDTH'({!partial[18], partial}) << (2 * i);
      assign increments[2*i] = mult_flip[m][i];
      assign increments[2*i+1] = 1'b0;
    end

    assign increments[ACC_WIDTH-1:16] = '0;
    assign row[m][8] = increments | BOOTH_OFFSET;

    assign level1[0] = row[m][0] ^ row[m][1] ^ row[m][2];
    assign level1[1] = ((row[m][0] & row[m][1]) | (row[m][0] & row[m][2]) | (row[m][1] & row[m][2])) << 1;
    assign level1[2] = row[m][3] ^ row[m][4] ^ row[m][5];
    assign level1[3] = ((row[m][3] & row[m][4]) | (row[m][3] & row[m][5]) | (row[m][4] & row[m][5])) << 1;
    assign level1[4] = row[m][6] ^ row[m][7] ^ row[m][8];
    assign level1[5] = ((row[m][6] & row[m][7]) | (row[m][6] & row[m][8]) | (row[m][7] & row[m][8])) << 1;

    assign level2[0] = level1[0] ^ level1[1] ^ level1[2];
    assign level2[1] = ((level1[0] & level1[1]) | (level1[0] & level1[2]) | (level1[1] & level1[2])) << 1;
    assign level2[2] = level1[3] ^ level1[4] ^ level1[5];
    assign level2[3] = ((level1[3] & level1[4]) | (level1[3] & level1[5]) | (level1[4] & level1[5])) << 1;

    assign level3[0] = level2[0] ^ level2[1] ^ level2[2];
    assign level3[1] = ((level2[0] & level2[1]) | (level2[0] & level2[2]) | (level2[1] & level2[2])) << 1;

    assign tree_sum[m] = level3[0] ^ level3[1] ^ level2[3];
    assign tree_carry[m] = ((level3[0] & level3[1]) | (level3[0] & level2[3]) | (level3[1] & level2[3])) << 1;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_valid <= 1'b0;
      p1_first <= 1'b0;
      p1_last <= 1'b0;
      p1_pen <= 2'd0;
      for (int m = 0; m < 2; m++) begin
        p1_sum[m] <= '0;
        p1_carry[m] <= '0;
      end
    end else begin
      p1_valid <= mult_valid && !abort;
      p1_first <= mult_first;
      p1_last <= mult_last;
      p1_pen <= mult_pen;
      for (int m = 0; m < 2; m++) begin
        p1_sum[m] <= tree_sum[m];
        p1_carry[m] <= tree_carry[m];
      end
    end
  end

  // accumulate, acc 0 is re and acc 1 is im
  // re takes mr zr then minus mi zi, im takes mr zi then mi zr
  // the carry chain is split in two halves, the high half one cycle later
  for (genvar m = 0; m < 2; m++) begin : g_acc
    logic [LOW_BITS-1:0]  low_base;
    logic [LOW_BITS-1:0]  low_sum;
    logic [LOW_BITS-1:0]  low_majority;
    logic [LOW_BITS:0]    low_total;
    logic [HIGH_BITS-1:0] high_base;
    logic [HIGH_BITS-1:0] high_sum;
    logic [HIGH_BITS-2:0] high_majority;
    logic [HIGH_BITS-1:0] high_total;

    assign low_base = p1_first ? '0 : acc_low[m];
    assign low_sum = low_base ^ p1_sum[m][LOW_BITS-1:0] ^ p1_carry[m][LOW_BITS-1:0];
    assign low_majority = (low_base & p1_sum[m][LOW_BITS-1:0]) | (low_base & p1_carry[m][LOW_BITS-1:0])
                          | (p1_sum[m][LOW_BITS-1:0] & p1_carry[m][LOW_BITS-1:0]);
    assign low_total = (LOW_BITS+1)'(low_sum) + (LOW_BITS+1)'({low_majority[LOW_BITS-2:0], 1'b0});

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_low[m] <= '0;
        low_carry_csa[m] <= 1'b0;
        low_carry_add[m] <= 1'b0;
        high_sum_q[m] <= '0;
        high_carry_q[m] <= '0;
      end else begin
        if (p1_valid) begin
          acc_low[m] <= low_total[LOW_BITS-1:0];
        end
        low_carry_csa[m] <= low_majority[LOW_BITS-1];
        low_carry_add[m] <= low_total[LOW_BITS];
        high_sum_q[m] <= p1_sum[m][ACC_WIDTH-1:LOW_BITS];
        high_carry_q[m] <= p1_carry[m][ACC_WIDTH-1:LOW_BITS];
      end
    end

    assign high_base = high_first ? '0 : acc_high[m];
    assign high_sum = high_base ^ high_sum_q[m] ^ high_carry_q[m];
    assign high_majority = (high_base[HIGH_BITS-2:0] & high_sum_q[m][HIGH_BITS-2:0]) | (high_base[HIGH_BITS-2:0] & high_carry_q[m][HIGH_BITS-2:0])
                           | (high_sum_q[m][HIGH_BITS-2:0] & high_carry_q[m][HIGH_BITS-2:0]);
    assign high_total = high_sum + {high_majority, low_carry_csa[m]} + HIGH_BITS'(low_carry_add[m]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_high[m] <= '0;
      end else if (high_valid) begin
        acc_high[m] <= high_total;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
      high_first <= 1'b0;
      high_last <= 1'b0;
      high_pen <= 2'd0;
      acc_done <= 1'b0;
      acc_pen <= 2'd0;
    end else begin
      high_valid <= p1_valid && !abort;
      high_first <= p1_first;
      high_last <= p1_valid && p1_last && !abort;
      high_pen <= p1_pen;
      acc_done <= high_valid && high_last && !abort;
      acc_pen <= high_pen;
    end
  end

  // low result bits that survive the shift, kept while the next pen starts
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (high_last),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_hold[0] <= '0;
      low_hold[1] <= '0;
    end else begin
      low_hold[0] <= acc_low[0][LOW_BITS-1:14];
      low_hold[1] <= acc_low[1][LOW_BITS-1:14];
    end
  end

  // magnitude stage 1, shift, saturate, absolute value
  for (genvar m = 0; m < 2; m++) begin : g_sat
    logic above;
    logic below;
    assign acc_shifted[m] = {acc_high[m], low_hold[m]};
    assign above = !acc_shifted[m][22] && (acc_shifted[m][21:17] != 5'b00000);
    assign below = acc_shifted[m][22] && (acc_shifted[m][21:17] != 5'b11111);
    assign acc_sat[m] = above ? Z_MAX : below ? Z_MIN : acc_shifted[m][Z_BITS-1:0];
  end

  clock_gate u_mag1_gate (
    .clk       (clk),
    .enable    (acc_done),
    .scan_en   (scan_en),
    .gated_clk (mag1_clk)
  );

  always_ff @(posedge mag1_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_abs[0] <= '0;
      mag_abs[1] <= '0;
      mag1_pen <= 2'd0;
    end else begin
      mag_abs[0] <= acc_sat[0][Z_BITS-1] ? 18'(-acc_sat[0]) : 18'(acc_sat[0]);
      mag_abs[1] <= acc_sat[1][Z_BITS-1] ? 18'(-acc_sat[1]) : 18'(acc_sat[1]);
      mag1_pen <= acc_pen;
    end
  end

  // magnitude stage 2, larger and smaller part
  clock_gate u_mag2_gate (
    .clk       (clk),
    .enable    (mag1_valid),
    .scan_en   (scan_en),
    .gated_clk (mag2_clk)
  );

  always_ff @(posedge mag2_clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_u <= '0;
      mag_v <= '0;
      mag2_pen <= 2'd0;
    end else begin
      if (mag_abs[0] > mag_abs[1]) begin
        mag_u <= mag_abs[0];
        mag_v <= mag_abs[1];
      end else begin
        mag_u <= mag_abs[1];
        mag_v <= mag_abs[0];
      end
      mag2_pen <= mag1_pen;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag1_valid <= 1'b0;
      mag2_valid <= 1'b0;
    end else if (abort) begin
      mag1_valid <= 1'b0;
      mag2_valid <= 1'b0;
    end else begin
      mag1_valid <= acc_done;
      mag2_valid <= mag1_valid;
    end
  end

  // magnitude stage 3, u + 3v/8 as (8u + 2v + v) / 8, limited to 16 bits
  assign amp_csa_sum = {mag_u, 3'b000} ^ {2'b00, mag_v, 1'b0} ^ {3'b000, mag_v};
  assign amp_csa_carry = {(({mag_u[16:0], 3'b000} & {1'b0, mag_v, 1'b0}) | ({mag_u[16:0], 3'b000} & {2'b00, mag_v}) | ({1'b0, mag_v, 1'b0} & {2'b00, mag_v})), 1'b0};
  assign amp_total = amp_csa_sum + amp_csa_carry;
  assign amp_value = (amp_total[20:19] != 2'b00) ? 16'hffff : amp_total[18:3];

  for (genvar p = 0; p < 4; p++) begin : g_field
    logic [15:0] field_q;

    clock_gate u_field_gate (
      .clk       (clk),
      .enable    (mag2_valid && mag2_pen == 2'(p)),
      .scan_en   (scan_en),
      .gated_clk (field_clk[p])
    );

    always_ff @(posedge field_clk[p] or negedge rst_n) begin
      if (!rst_n) begin
        field_q <= '0;
      end else begin
        field_q <= amp_value;
      end
    end

    assign amp_wdata[16*p +: 16] = field_q;
  end

  // amp write after the last pen
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      amp_we <= 1'b0;
      amp_page <= 1'b0;
      amp_addr <= 8'd0;
    end else begin
      amp_we <= mag2_valid && mag2_pen == 2'd3 && !abort;
      if (mag2_valid && mag2_pen == 2'd3) begin
        amp_page <= frame_page;
        amp_addr <= tail_line;
      end
    end
  end

  // completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written_x <= 8'd0;
      written_y <= 8'd0;
      unmix_done <= 1'b0;
    end else if (frame_start) begin
      written_x <= 8'd0;
      written_y <= 8'd0;
      unmix_done <= 1'b0;
    end else begin
      unmix_done <= 1'b0;
      if (amp_we && !amp_addr[7]) begin
        written_x <= written_x + 8'd1;
        unmix_done <= (written_x == 8'd127) && written_y[7];
      end
      if (amp_we && amp_addr[7]) begin
        written_y <= written_y + 8'd1;
        unmix_done <= (written_y == 8'd127) && written_x[7];
      end
    end
  end

  assign axis_done = {written_y[7], written_x[7]};

  assign busy = seq_valid || tok_req || in_flight || stale || hold_pending || stream_active || next_full
                || compute_active || fetch_1 || fetch_2 || op_first || op_second || mult_valid || p1_valid || acc_done
                || mag1_valid || mag2_valid || amp_we;

  // the unmixer is the first cfg requester
  assert property (@(posedge clk) disable iff (!rst_n) cfg_req |-> cfg_gnt);

endmodule
