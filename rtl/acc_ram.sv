module acc_ram
  import wapiti_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // port a, read
  input  logic                 rd_en,
  input  logic [LINE_BITS-1:0] rd_addr,
  output logic [ACC_BITS-1:0]  rd_data,

  // port b, write
  input  logic                 wr_en,
  input  logic [LINE_BITS-1:0] wr_addr,
  input  logic [ACC_BITS-1:0]  wr_data,

  // bist broadcast
  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_bit,
  input  logic                 bist_clear,
  output logic                 bist_fail
);

  logic                collar_en;
  logic                collar_men;
  logic                collar_we;
  logic [7:0]          collar_addr;
  logic [ACC_BITS-1:0] collar_din;

  logic                access;
  logic                a_men;
  logic                b_men;
  logic                a_bist_men;
  logic                b_bist_men;
  logic                macro_bist_en;
  logic [ACC_BITS-1:0] a_dout;

  bist_collar #(
    .WIDTH (ACC_BITS)
  ) u_collar (
    .clk         (clk),
    .rst_n       (rst_n),
    .bist_en     (bist_en),
    .bist_men    (bist_men),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_bit    (bist_bit),
    .bist_clear  (bist_clear),
    .m_bist_en   (collar_en),
    .m_bist_men  (collar_men),
    .m_bist_we   (collar_we),
    .m_bist_addr (collar_addr),
    .m_bist_din  (collar_din),
    .dout        (rd_data),
    .fail        (bist_fail)
  );

  // no access at all in test mode, whatever the scan flops hold
  assign access = !test_mode;
  assign a_men = rd_en && access;
  assign b_men = wr_en && access;
  assign macro_bist_en = collar_en && access;
  assign a_bist_men = collar_men && !collar_we && access;
  assign b_bist_men = collar_men && collar_we && access;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (rd_addr),
    .A_DIN       ('0),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ('0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (macro_bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b1),
    .A_BIST_ADDR (collar_addr),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (wr_addr),
    .B_DIN       (wr_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ('1),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (macro_bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (1'b1),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (collar_addr),
    .B_BIST_DIN  (collar_din),
    .B_BIST_BM   ('1)
  );

  // dout flop beside the pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_data <= '0;
    end else begin
      rd_data <= a_dout;
    end
  end

endmodule
