module corr_lane
  import wapiti_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  // channel copy of the sample register
  input  logic                       c1_valid,
  input  logic                       c1_token,
  input  logic                       c1_first,
  input  logic [SAMPLE_BITS-1:0]     c1_sample,
  input  logic [LINE_BITS-1:0]       c1_line,

  // reference at c2
  input  logic signed [REF_BITS-1:0] ref_value,

  // accumulator port a, read
  output logic                       rd_en,
  output logic [LINE_BITS-1:0]       rd_addr,
  input  logic [ACC_BITS-1:0]        rd_data,

  // accumulator port b, write
  output logic                       wr_en,
  output logic [LINE_BITS-1:0]       wr_addr,
  output logic [ACC_BITS-1:0]        wr_data,

  // token read data for the unmixer
  output logic [ACC_BITS-1:0]        hold_data
);

  localparam int LOW_BITS = REF_BITS / 2;
  localparam int PARTIAL_BITS = SAMPLE_BITS + LOW_BITS;
  localparam int PRODUCT_BITS = SAMPLE_BITS + REF_BITS;

  logic                                c2_valid;
  logic                                c2_first;
  logic signed [SAMPLE_BITS-1:0]       c2_sample;

  logic signed [LOW_BITS:0]            ref_low;
  logic signed [REF_BITS-LOW_BITS-1:0] ref_high;
  logic signed [PARTIAL_BITS-1:0]      partial_low;
  logic signed [PARTIAL_BITS-1:0]      partial_high;

  logic                                c3_valid;
  logic                                c3_token;
  logic                                c3_first;
  logic [LINE_BITS-1:0]                c3_line;
  logic signed [PARTIAL_BITS-1:0]      c3_low;
  logic signed [PARTIAL_BITS-1:0]      c3_high;

  logic                                c4_valid;
  logic                                c4_token;
  logic                                c4_first;
  logic [LINE_BITS-1:0]                c4_line;
  logic signed [PRODUCT_BITS-1:0]      c4_product;

  logic [ACC_BITS-1:0]                 product_extended;
  logic [ACC_BITS-1:0]                 sum;
  logic                                line_pending;
  logic                                hold_clk;

  // the line and control pipeline is equal in every lane, and each copy is kept
  // so that synthesis does not merge them away from their macros

  // c2: lane copy, port a address
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c2_valid <= 1'b0;
      rd_en <= 1'b0;
      c2_first <= 1'b0;
      c2_sample <= '0;
      rd_addr <= '0;
    end else begin
      c2_valid <= c1_valid;
      rd_en <= c1_valid || c1_token;
      c2_first <= c1_first;
      c2_sample <= c1_sample;
      rd_addr <= c1_line;
    end
  end

  // c3: multiplier stage 1, two 12 x 6 partial products
  assign ref_low = {1'b0, ref_value[LOW_BITS-1:0]};
  assign ref_high = ref_value[REF_BITS-1:LOW_BITS];
  assign partial_low = c2_sample * ref_low;
  assign partial_high = c2_sample * ref_high;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c3_valid <= 1'b0;
      c3_token <= 1'b0;
      c3_first <= 1'b0;
      c3_line <= '0;
      c3_low <= '0;
      c3_high <= '0;
    end else begin
      c3_valid <= c2_valid;
      c3_token <= rd_en && !c2_valid;
      c3_first <= c2_first;
      c3_line <= rd_addr;
      c3_low <= partial_low;
      c3_high <= partial_high;
    end
  end

  // c4: multiplier stage 2, read data enters the dout flop
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c4_valid <= 1'b0;
      c4_token <= 1'b0;
      c4_first <= 1'b0;
      c4_line <= '0;
      c4_product <= '0;
    end else begin
      c4_valid <= c3_valid;
      c4_token <= c3_token;
      c4_first <= c3_first;
      c4_line <= c3_line;
      c4_product <= (PRODUCT_BITS'(c3_high) <<< LOW_BITS) + PRODUCT_BITS'(c3_low);
    end
  end

  // c5: accumulate, the first instant of a dwell takes the product alone
  assign product_extended = ACC_BITS'(c4_product);
  assign sum = c4_first ? product_extended : rd_data + product_extended;

  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_en <= c4_valid;
      wr_addr <= c4_line;
      wr_data <= sum;
    end
  end

  // token read data
  clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (c4_token),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_data <= '0;
    end else begin
      hold_data <= rd_data;
    end
  end

  // a read never meets a pending write of its own line
  assign line_pending = (c3_valid && c3_line == rd_addr) || (c4_valid && c4_line == rd_addr) || (wr_en && wr_addr == rd_addr);

  assert property (@(posedge clk) disable iff (!rst_n) !(rd_en && line_pending));

endmodule
