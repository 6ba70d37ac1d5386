module bist_collar #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // broadcast from mbist
  input  logic             bist_en,
  input  logic             bist_men,
  input  logic             bist_we,
  input  logic [7:0]       bist_addr,
  input  logic             bist_bit,
  input  logic             bist_clear,

  // macro bist pins
  output logic             m_bist_en,
  output logic             m_bist_men,
  output logic             m_bist_we,
  output logic [7:0]       m_bist_addr,
  output logic [WIDTH-1:0] m_bist_din,

  // wrapper dout flop
  input  logic [WIDTH-1:0] dout,

  output logic             fail
);

  logic bit_q;
  logic clear_q;
  logic check_1;
  logic check_2;
  logic expect_1;
  logic expect_2;
  logic mismatch;

  // local copy of the broadcast
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_bist_en <= 1'b0;
      m_bist_men <= 1'b0;
      m_bist_we <= 1'b0;
      m_bist_addr <= '0;
      bit_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      m_bist_en <= bist_en;
      m_bist_men <= bist_men;
      m_bist_we <= bist_we;
      m_bist_addr <= bist_addr;
      bit_q <= bist_bit;
      clear_q <= bist_clear;
    end
  end

  assign m_bist_din = {WIDTH{bit_q}};

  // expectation follows the read to the dout flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_1 <= 1'b0;
      check_2 <= 1'b0;
      expect_1 <= 1'b0;
      expect_2 <= 1'b0;
    end else begin
      check_1 <= m_bist_en & m_bist_men & ~m_bist_we;
      check_2 <= check_1;
      expect_1 <= bit_q;
      expect_2 <= expect_1;
    end
  end

  // solid patterns, so one wide and/or is enough
  assign mismatch = expect_2 ? ~(&dout) : (|dout);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear_q) begin
      fail <= 1'b0;
    end else if (check_2 && mismatch) begin
      fail <= 1'b1;
    end
  end

endmodule
