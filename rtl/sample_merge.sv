module sample_merge
  import wapiti_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // x fifo read side, show-ahead
  input  logic                   x_empty,
  input  logic [FIFO_BITS-1:0]   x_data,
  input  logic                   x_ignore,
  output logic                   x_read,

  // y fifo read side, show-ahead
  input  logic                   y_empty,
  input  logic [FIFO_BITS-1:0]   y_data,
  input  logic                   y_ignore,
  output logic                   y_read,

  // unmixer read slots
  input  logic                   tok_req,
  input  logic [LINE_BITS-1:0]   tok_line,
  output logic                   tok_ack,

  // sample register
  output logic                   c0_valid,
  output logic                   c0_token,
  output logic [SAMPLE_BITS-1:0] c0_sample,
  output logic [LINE_BITS-1:0]   c0_line,
  output logic                   c0_first,
  output logic                   c0_last,
  output logic                   c0_new_instant,

  output logic                   x_overflow,
  output logic                   y_overflow,
  output logic                   pipeline_empty
);

  // stages after the sample register up to the write
  localparam int TAIL_STAGES = 5;

  logic                   x_ready;
  logic                   y_ready;
  logic                   take_token;
  logic                   pop_x;
  logic                   pop_y;
  logic                   pop;
  logic [FIFO_BITS-1:0]   word;
  logic                   prefer_y;

  logic                   odd_valid;
  logic [SAMPLE_BITS-1:0] odd_sample;
  logic [LINE_BITS-1:0]   odd_line;
  logic                   odd_first;
  logic                   odd_last;

  logic [TAIL_STAGES-1:0] tail_busy;

  // arbitration
  assign x_ready = !x_empty && !x_ignore;
  assign y_ready = !y_empty && !y_ignore;

  // a token is not taken in its own acknowledge cycle, so a held request gets one slot
  assign take_token = tok_req && !tok_ack && !odd_valid;
  assign pop_y = !odd_valid && !take_token && y_ready && (prefer_y || !x_ready);
  assign pop_x = !odd_valid && !take_token && x_ready && !pop_y;
  assign pop = pop_x || pop_y;

  assign x_read = pop_x;
  assign y_read = pop_y;
  assign word = pop_y ? y_data : x_data;

  // sample register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c0_valid <= 1'b0;
      c0_token <= 1'b0;
      c0_sample <= '0;
      c0_line <= '0;
      c0_first <= 1'b0;
      c0_last <= 1'b0;
      c0_new_instant <= 1'b0;
    end else begin
      c0_valid <= odd_valid || pop;
      c0_token <= take_token;
      if (odd_valid) begin
        c0_sample <= odd_sample;
        c0_line <= odd_line;
        c0_first <= odd_first;
        c0_last <= odd_last;
        c0_new_instant <= 1'b0;
      end else if (take_token) begin
        c0_line <= tok_line;
        c0_first <= 1'b0;
        c0_last <= 1'b0;
        c0_new_instant <= 1'b0;
      end else if (pop) begin
        c0_sample <= word[11:0];
        c0_line <= {pop_y, word[29:26], word[25:24], 1'b0};
        c0_first <= word[30];
        c0_last <= word[31];
        c0_new_instant <= (word[25:24] == 2'd0);
      end
    end
  end

  // odd sample of the pair, issued next cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_valid <= 1'b0;
      odd_sample <= '0;
      odd_line <= '0;
      odd_first <= 1'b0;
      odd_last <= 1'b0;
    end else begin
      odd_valid <= pop;
      if (pop) begin
        odd_sample <= word[23:12];
        odd_line <= {pop_y, word[29:26], word[25:24], 1'b1};
        odd_first <= word[30];
        odd_last <= word[31];
      end
    end
  end

  // round robin
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefer_y <= 1'b0;
    end else if (pop) begin
      prefer_y <= pop_x;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tok_ack <= 1'b0;
      x_overflow <= 1'b0;
      y_overflow <= 1'b0;
    end else begin
      tok_ack <= take_token;
      x_overflow <= pop_x && word[32];
      y_overflow <= pop_y && word[32];
    end
  end

  // pipeline occupancy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tail_busy <= '0;
      pipeline_empty <= 1'b0;
    end else begin
      tail_busy <= {tail_busy[TAIL_STAGES-2:0], c0_valid || c0_token};
      pipeline_empty <= !odd_valid && !c0_valid && !c0_token && (tail_busy == '0) && !x_ready && !y_ready;
    end
  end

endmodule
