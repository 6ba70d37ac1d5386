module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        bist_go,

  // broadcast to the collars
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_bit,
  output logic        bist_clear,

  // collar flags: acc 0 to 7, amp 0 and 1, cfg
  input  logic [10:0] fail,

  output logic        busy,
  output logic        done,
  output logic        bist_done,
  output logic        bist_fail,
  output logic [10:0] result
);

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ENTER,
    RUN,
    LEAVE,
    EXIT,
    DRAIN
  } state_t;

  // a read in RUN reaches its collar flag five cycles later
  localparam logic [2:0] DRAIN_LAST = 3'd2;

  state_t state;
  logic [2:0] element;
  logic phase;
  logic [7:0] addr;
  logic [2:0] drain_count;

  logic two_op;
  logic down;
  logic op_last;
  logic element_last;
  logic op_we;
  logic op_bit;
  logic read_bit;
  logic finish;
  logic result_load;
  logic result_clk;

  // march c- elements
  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  assign two_op = (element != 3'd0) && (element != 3'd5);
  assign down = (element == 3'd3) || (element == 3'd4);
  assign read_bit = (element == 3'd2) || (element == 3'd4);
  assign op_we = (element == 3'd0) || (two_op && phase);
  assign op_bit = op_we ? element[0] : read_bit;
  assign op_last = !two_op || phase;
  assign element_last = op_last && (down ? (addr == 8'd0) : (addr == 8'd255));

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      element <= 3'd0;
      phase <= 1'b0;
      addr <= 8'd0;
      drain_count <= 3'd0;
    end else begin
      case (state)
        IDLE: begin
          if (bist_go) begin
            state <= CLEAR;
          end
        end
        CLEAR: begin
          state <= ENTER;
          element <= 3'd0;
          phase <= 1'b0;
          addr <= 8'd0;
        end
        ENTER: begin
          state <= RUN;
        end
        RUN: begin
          phase <= two_op && !phase;
          if (element_last) begin
            if (element == 3'd5) begin
              state <= LEAVE;
            end
            element <= element + 3'd1;
            addr <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
          end else if (op_last) begin
            addr <= down ? addr - 8'd1 : addr + 8'd1;
          end
        end
        LEAVE: begin
          state <= EXIT;
        end
        EXIT: begin
          state <= DRAIN;
          drain_count <= 3'd0;
        end
        DRAIN: begin
          drain_count <= drain_count + 3'd1;
          if (drain_count == DRAIN_LAST) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign finish = (state == DRAIN) && (drain_count == DRAIN_LAST);

  // broadcast register
  // bist_men is low in ENTER and LEAVE, the cycles next to each bist_en change
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en <= 1'b0;
      bist_men <= 1'b0;
      bist_we <= 1'b0;
      bist_addr <= 8'd0;
      bist_bit <= 1'b0;
      bist_clear <= 1'b0;
    end else begin
      bist_en <= (state == ENTER) || (state == RUN) || (state == LEAVE);
      bist_men <= (state == RUN);
      bist_we <= (state == RUN) && op_we;
      bist_addr <= addr;
      bist_bit <= (state == RUN) && op_bit;
      bist_clear <= (state == CLEAR);
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      done <= finish;
      if (bist_go && (state == IDLE)) begin
        busy <= 1'b1;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
        bist_done <= 1'b1;
        bist_fail <= |fail;
      end
    end
  end

  // per-macro flags
  assign result_load = (bist_go && (state == IDLE)) || finish;

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      result <= '0;
    end else begin
      result <= finish ? fail : 11'd0;
    end
  end

endmodule
