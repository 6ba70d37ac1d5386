module peak_find (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             peak_start,
  input  logic             peak_page,

  // amp read port, data two cycles after the read
  output logic             amp_rd_en,
  output logic             amp_rd_page,
  output logic [7:0]       amp_rd_addr,
  input  logic [63:0]      amp_rdata0,
  input  logic [63:0]      amp_rdata1,

  // results per pen
  output logic             peak_done,
  output logic [3:0][15:0] pos_x,
  output logic [3:0][15:0] pos_y,
  output logic [3:0][15:0] amp_x,
  output logic [3:0][15:0] amp_y,
  output logic             busy
);

  typedef enum logic [2:0] {
    IDLE,
    SCAN,
    NEIGHBOR,
    SETUP,
    DIVIDE,
    RESULT
  } state_t;

  state_t      state;
  logic        axis;
  logic [7:0]  count;
  logic [1:0]  pen;
  logic [63:0] rdata;
  logic        rdata_load;
  logic        rdata_clk;

  // scan
  logic        scan_valid_1;
  logic        scan_valid_2;
  logic        scan_valid_3;
  logic [6:0]  scan_line_1;
  logic [6:0]  scan_line_2;
  logic [6:0]  scan_line_3;
  logic [15:0] best [4];
  logic [6:0]  best_line [4];

  // neighbours and division
  logic [15:0] field;
  logic [15:0] left;
  logic [15:0] right;
  logic [16:0] side_sum;
  logic [16:0] side_diff;
  logic [17:0] denominator;
  logic [17:0] remainder;
  logic [17:0] remainder_doubled;
  logic [6:0]  quotient;
  logic        negative;
  logic        saturated;
  logic [2:0]  step;
  logic [7:0]  frac;
  logic [7:0]  whole;
  logic [15:0] position;
  logic [7:0]  result_clk;

  // read data is registered here, one cycle after the wrapper's own flop, so the
  // comparators start from a local register
  assign rdata_load = scan_valid_2 || (state == NEIGHBOR && (count == 8'd2 || count == 8'd3));

  clock_gate u_rdata_gate (
    .clk       (clk),
    .enable    (rdata_load),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= amp_rd_page ? amp_rdata1 : amp_rdata0;
    end
  end

  assign field = rdata[16*pen +: 16];

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      axis <= 1'b0;
      count <= 8'd0;
      pen <= 2'd0;
      step <= 3'd0;
      amp_rd_page <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (peak_start) begin
            state <= SCAN;
            axis <= 1'b0;
            count <= 8'd0;
            amp_rd_page <= peak_page;
          end
        end
        SCAN: begin
          // 128 reads, then three cycles for the last data
          count <= count + 8'd1;
          if (count == 8'd130) begin
            state <= NEIGHBOR;
            pen <= 2'd0;
            count <= 8'd0;
          end
        end
        NEIGHBOR: begin
          count <= count + 8'd1;
          if (count == 8'd5) begin
            state <= SETUP;
            count <= 8'd0;
          end
        end
        SETUP: begin
          state <= DIVIDE;
          step <= 3'd0;
        end
        DIVIDE: begin
          step <= step + 3'd1;
          if (step == 3'd6 || denominator == 18'd0 || saturated) begin
            state <= RESULT;
          end
        end
        RESULT: begin
          pen <= pen + 2'd1;
          if (pen != 2'd3) begin
            state <= NEIGHBOR;
          end else if (!axis) begin
            state <= SCAN;
            axis <= 1'b1;
            count <= 8'd0;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // read port
  always_comb begin
    amp_rd_en = 1'b0;
    amp_rd_addr = {axis, count[6:0]};
    if (state == SCAN) begin
      amp_rd_en = !count[7];
    end else if (state == NEIGHBOR && count == 8'd0) begin
      amp_rd_en = 1'b1;
      amp_rd_addr = {axis, best_line[pen] - 7'd1};
    end else if (state == NEIGHBOR && count == 8'd1) begin
      amp_rd_en = 1'b1;
      amp_rd_addr = {axis, best_line[pen] + 7'd1};
    end
  end

  // strongest line per pen, lowest line on ties
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_valid_1 <= 1'b0;
      scan_valid_2 <= 1'b0;
      scan_valid_3 <= 1'b0;
      scan_line_1 <= 7'd0;
      scan_line_2 <= 7'd0;
      scan_line_3 <= 7'd0;
    end else begin
      scan_valid_1 <= (state == SCAN) && !count[7];
      scan_valid_2 <= scan_valid_1;
      scan_valid_3 <= scan_valid_2;
      scan_line_1 <= count[6:0];
      scan_line_2 <= scan_line_1;
      scan_line_3 <= scan_line_2;
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_scan
    logic [15:0] value;
    assign value = rdata[16*p +: 16];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        best[p] <= '0;
        best_line[p] <= '0;
      end else if (scan_valid_3 && (scan_line_3 == 7'd0 || value > best[p])) begin
        best[p] <= value;
        best_line[p] <= scan_line_3;
      end
    end
  end

  // neighbours, a missing one counts as zero
  // the reads wrap around inside the axis and their data is then masked
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      left <= '0;
      right <= '0;
      side_sum <= '0;
      side_diff <= '0;
    end else if (state == NEIGHBOR && count == 8'd3) begin
      left <= (best_line[pen] == 7'd0) ? 16'd0 : field;
    end else if (state == NEIGHBOR && count == 8'd4) begin
      right <= (best_line[pen] == 7'd127) ? 16'd0 : field;
    end else if (state == NEIGHBOR && count == 8'd5) begin
      side_sum <= 17'(left) + 17'(right);
      side_diff <= 17'(right) - 17'(left);
    end
  end

  // den = 2 y0 - ya - yb, num = 128 (yb - ya), quotient of the magnitudes
  assign remainder_doubled = {remainder[16:0], 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      denominator <= '0;
      remainder <= '0;
      negative <= 1'b0;
      quotient <= '0;
      saturated <= 1'b0;
    end else if (state == SETUP) begin
      denominator <= {1'b0, best[pen], 1'b0} - 18'(side_sum);
      remainder <= side_diff[16] ? 18'(-side_diff) : 18'(side_diff);
      negative <= side_diff[16];
      quotient <= '0;
      saturated <= 1'b0;
    end else if (state == DIVIDE && step == 3'd0 && remainder == denominator) begin
      saturated <= 1'b1;
    end else if (state == DIVIDE) begin
      if (remainder_doubled >= denominator) begin
        remainder <= remainder_doubled - denominator;
        quotient <= {quotient[5:0], 1'b1};
      end else begin
        remainder <= remainder_doubled;
        quotient <= {quotient[5:0], 1'b0};
      end
    end
  end

  // frac limited to -128..127, position = 256 m + frac
  always_comb begin
    if (denominator == 18'd0) begin
      frac = 8'd0;
    end else if (saturated) begin
      frac = negative ? 8'h80 : 8'h7f;
    end else begin
      frac = negative ? 8'(-{1'b0, quotient}) : {1'b0, quotient};
    end
  end

  assign whole = {1'b0, best_line[pen]} - {7'd0, frac[7]};
  assign position = {whole, frac};

  for (genvar k = 0; k < 8; k++) begin : g_result
    clock_gate u_result_gate (
      .clk       (clk),
      .enable    (state == RESULT && {axis, pen} == 3'(k)),
      .scan_en   (scan_en),
      .gated_clk (result_clk[k])
    );

    logic [15:0] position_q;
    logic [15:0] amplitude_q;

    always_ff @(posedge result_clk[k] or negedge rst_n) begin
      if (!rst_n) begin
        position_q <= '0;
        amplitude_q <= '0;
      end else begin
        position_q <= position;
        amplitude_q <= best[k % 4];
      end
    end

    if (k < 4) begin : g_x
      assign pos_x[k] = position_q;
      assign amp_x[k] = amplitude_q;
    end else begin : g_y
      assign pos_y[k-4] = position_q;
      assign amp_y[k-4] = amplitude_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_done <= 1'b0;
    end else begin
      peak_done <= (state == RESULT) && axis && (pen == 2'd3);
    end
  end

  assign busy = (state != IDLE);

endmodule
