module sample_fifo #(
  parameter int WIDTH = 33,
  parameter int DEPTH = 8
) (
  // write side
  input  logic             wr_clk,
  input  logic             wr_rst_n,
  input  logic             scan_en,
  input  logic             wr_en,
  input  logic [WIDTH-1:0] wr_data,
  output logic             full,

  // read side, show-ahead
  input  logic             rd_clk,
  input  logic             rd_rst_n,
  input  logic             rd_clear,
  input  logic             rd_en,
  output logic [WIDTH-1:0] rd_data,
  output logic             empty
);

  function automatic int address_bits(int depth);
    int bits;
    bits = 1;
    while ((1 << bits) < depth) begin
      bits = bits + 1;
    end
    return bits;
  endfunction

  localparam int ABITS = address_bits(DEPTH);

  logic [DEPTH-1:0][WIDTH-1:0] memory;

  logic [ABITS:0] wr_bin;
  logic [ABITS:0] wr_gray;
  logic [ABITS:0] wr_bin_next;
  logic [ABITS:0] rd_gray_seen;
  logic           wr_take;

  logic [ABITS:0] rd_bin;
  logic [ABITS:0] rd_gray;
  logic [ABITS:0] rd_bin_next;
  logic [ABITS:0] wr_gray_seen;
  logic           rd_take;

  // write pointer
  assign wr_take = wr_en & ~full;
  assign wr_bin_next = wr_bin + 1'b1;

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
    end else if (wr_take) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end
  end

  assign full = (wr_gray == {~rd_gray_seen[ABITS:ABITS-1], rd_gray_seen[ABITS-2:0]});

  // storage, one gated word per position
  for (genvar position = 0; position < DEPTH; position++) begin : g_word
    logic word_load;
    logic word_clk;
    logic [WIDTH-1:0] word;

    assign word_load = wr_take && (wr_bin[ABITS-1:0] == position);

    clock_gate u_gate (
      .clk       (wr_clk),
      .enable    (word_load),
      .scan_en   (scan_en),
      .gated_clk (word_clk)
    );

    always_ff @(posedge word_clk or negedge wr_rst_n) begin
      if (!wr_rst_n) begin
        word <= '0;
      end else begin
        word <= wr_data;
      end
    end

    assign memory[position] = word;
  end

  // pointer crossings
  for (genvar bit_index = 0; bit_index <= ABITS; bit_index++) begin : g_cross
    sync_bit u_wr_to_rd (
      .clk   (rd_clk),
      .rst_n (rd_rst_n),
      .d     (wr_gray[bit_index]),
      .q     (wr_gray_seen[bit_index])
    );

    sync_bit u_rd_to_wr (
      .clk   (wr_clk),
      .rst_n (wr_rst_n),
      .d     (rd_gray[bit_index]),
      .q     (rd_gray_seen[bit_index])
    );
  end

  // read pointer
  assign empty = rd_clear | (rd_gray == wr_gray_seen);
  assign rd_take = rd_en & ~empty;
  assign rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_clear) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (rd_take) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  assign rd_data = memory[rd_bin[ABITS-1:0]];

endmodule
