module amp_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // write port
  input  logic        wr_en,
  input  logic [7:0]  wr_addr,
  input  logic [63:0] wr_data,

  // read port, data two cycles after rd_en
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [63:0] rd_data,

  // bist broadcast
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bit,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        m_bist_en;
  logic        m_bist_men;
  logic        m_bist_we;
  logic [7:0]  m_bist_addr;
  logic [63:0] m_bist_din;

  logic        macro_men;
  logic        macro_bist_men;
  logic        macro_bist_en;
  logic [7:0]  macro_addr;
  logic [63:0] macro_dout;

  logic        read_issue;
  logic        read_q;
  logic        dout_clk;

  bist_collar #(
    .WIDTH (64)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit),
    .bist_clear  (bist_clear),
    .m_bist_en   (m_bist_en),
    .m_bist_men  (m_bist_men),
    .m_bist_we   (m_bist_we),
    .m_bist_addr (m_bist_addr),
    .m_bist_din  (m_bist_din),
    .dout        (rd_data),
    .fail        (bist_fail)
  );

  // macro pins, all access off in test mode
  assign macro_men = (wr_en || rd_en) && !test_mode;
  assign macro_bist_men = m_bist_men && !test_mode;
  assign macro_bist_en = m_bist_en && !test_mode;
  assign macro_addr = wr_en ? wr_addr : rd_addr;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (wr_en),
    .A_REN       (!wr_en),
    .A_ADDR      (macro_addr),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (macro_bist_men),
    .A_BIST_WEN  (m_bist_we),
    .A_BIST_REN  (!m_bist_we),
    .A_BIST_ADDR (m_bist_addr),
    .A_BIST_DIN  (m_bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // dout flop, loaded in the cycle after a read
  assign read_issue = macro_bist_en ? (macro_bist_men && !m_bist_we) : (macro_men && !wr_en);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q <= 1'b0;
    end else begin
      read_q <= read_issue;
    end
  end

  clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= macro_dout;
    end
  end

endmodule
