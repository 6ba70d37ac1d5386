module cfg_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        test_mode,

  // unmixer, first priority
  input  logic        unmix_req,
  input  logic [7:0]  unmix_addr,
  output logic        unmix_gnt,

  // loader, second priority
  input  logic        loader_req,
  input  logic [7:0]  loader_addr,
  output logic        loader_gnt,

  // host, last priority
  input  logic        host_req,
  input  logic        host_we,
  input  logic [7:0]  host_addr,
  input  logic [31:0] host_wdata,
  output logic        host_gnt,

  // read data, two cycles after the grant
  output logic [31:0] rdata,

  // bist broadcast
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_bit,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        men;
  logic        write;
  logic [7:0]  addr;
  logic [31:0] macro_dout;
  logic        read_issued;
  logic        dout_clk;

  logic        collar_en;
  logic        collar_men;
  logic        collar_we;
  logic [7:0]  collar_addr;
  logic [31:0] collar_din;

  // arbiter
  assign unmix_gnt = unmix_req;
  assign loader_gnt = loader_req & ~unmix_req;
  assign host_gnt = host_req & ~unmix_req & ~loader_req;

  assign men = unmix_req | loader_req | host_req;
  assign write = host_gnt & host_we;

  always_comb begin
    if (unmix_req) begin
      addr = unmix_addr;
    end else if (loader_req) begin
      addr = loader_addr;
    end else begin
      addr = host_addr;
    end
  end

  // dout flop beside the macro pins
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= (men & ~write) | (collar_en & collar_men & ~collar_we);
    end
  end

  clock_gate u_dout_gate (
    .clk       (clk),
    .enable    (read_issued),
    .scan_en   (scan_en),
    .gated_clk (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      rdata <= '0;
    end else begin
      rdata <= macro_dout;
    end
  end

  bist_collar #(
    .WIDTH (32)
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
    .dout        (rdata),
    .fail        (bist_fail)
  );

  // the macro switches its clock and controls on bist_en, so all three
  // enables are forced low in test mode to keep scan data off the array
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men & ~test_mode),
    .A_WEN       (write),
    .A_REN       (~write),
    .A_ADDR      (addr),
    .A_DIN       (host_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (collar_en & ~test_mode),
    .A_BIST_MEN  (collar_men & ~test_mode),
    .A_BIST_WEN  (collar_we),
    .A_BIST_REN  (~collar_we),
    .A_BIST_ADDR (collar_addr),
    .A_BIST_DIN  (collar_din),
    .A_BIST_BM   ({32{1'b1}})
  );

endmodule
