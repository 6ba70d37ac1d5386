module spi_target (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // pins
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // register bus, addr held from a pulse until the next one
  output logic        bus_write,
  output logic        bus_read,
  output logic [11:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic [31:0] bus_rdata,
  output logic        snapshot
);

  typedef enum logic [2:0] {
    COMMAND,
    ADDRESS,
    DUMMY,
    DATA,
    IGNORE
  } phase_t;

  phase_t phase;

  logic        sclk_seen;
  logic        cs_n_seen;
  logic        mosi_seen;
  logic        sclk_last;
  logic        cs_n_last;
  logic        armed;
  logic        active;
  logic        rise;
  logic        step;
  logic        cs_end;
  logic        byte_end;
  logic        word_end;
  logic [7:0]  byte_in;

  logic [2:0]  bit_index;
  logic [1:0]  word_byte;
  logic        read;
  logic [11:0] addr;
  logic [31:0] shift_in;
  logic [30:0] shift_out;
  logic        shift_load;
  logic        miso_out;

  logic        in_clk;
  logic        out_clk;
  logic        addr_clk;

  // synchronizers
  // chip select keeps its own polarity, so the reset value reads as selected
  // and a transfer already running at reset release stays ignored
  sync_bit u_sclk_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sclk),
    .q     (sclk_seen)
  );

  sync_bit u_cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_cs_n),
    .q     (cs_n_seen)
  );

  sync_bit u_mosi_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sclk_last <= 1'b0;
      cs_n_last <= 1'b0;
      armed <= 1'b0;
    end else begin
      sclk_last <= sclk_seen;
      cs_n_last <= cs_n_seen;
      if (cs_n_seen) begin
        armed <= 1'b1;
      end
    end
  end

  assign active = armed & ~cs_n_seen;
  assign rise = sclk_seen & ~sclk_last;
  assign step = active & rise;
  assign cs_end = cs_n_seen & ~cs_n_last;
  assign byte_end = step & (bit_index == 3'd7);
  assign word_end = byte_end & (phase == DATA) & (word_byte == 2'd3);
  assign byte_in = {shift_in[6:0], mosi_seen};

  // framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= COMMAND;
      bit_index <= '0;
      word_byte <= '0;
      read <= 1'b0;
    end else if (!active) begin
      phase <= COMMAND;
      bit_index <= '0;
      word_byte <= '0;
      read <= 1'b0;
    end else if (step) begin
      bit_index <= bit_index + 1'b1;
      if (byte_end) begin
        case (phase)
          COMMAND: begin
            read <= byte_in[7];
            if (byte_in[6:4] != 3'd0) begin
              phase <= IGNORE;
            end else begin
              phase <= ADDRESS;
            end
          end

          ADDRESS: begin
            if (read) begin
              phase <= DUMMY;
            end else begin
              phase <= DATA;
            end
          end

          DUMMY: begin
            phase <= DATA;
          end

          DATA: begin
            word_byte <= word_byte + 1'b1;
          end

          default: begin
          end
        endcase
      end
    end
  end

  // receive shifter
  clock_gate u_in_gate (
    .clk       (clk),
    .enable    (step),
    .scan_en   (scan_en),
    .gated_clk (in_clk)
  );

  always_ff @(posedge in_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_in <= '0;
    end else begin
      shift_in <= {shift_in[30:0], mosi_seen};
    end
  end

  assign bus_wdata = shift_in;

  // word address
  clock_gate u_addr_gate (
    .clk       (clk),
    .enable    (byte_end | bus_write),
    .scan_en   (scan_en),
    .gated_clk (addr_clk)
  );

  always_ff @(posedge addr_clk or negedge rst_n) begin
    if (!rst_n) begin
      addr <= '0;
    end else if (bus_write) begin
      addr <= addr + 1'b1;
    end else if (phase == COMMAND) begin
      addr[11:8] <= byte_in[3:0];
    end else if (phase == ADDRESS) begin
      addr[7:0] <= byte_in;
    end else if ((phase == DUMMY) || (word_end && read)) begin
      addr <= addr + 1'b1;
    end
  end

  assign bus_addr = addr;

  // bus requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bus_write <= 1'b0;
      bus_read <= 1'b0;
      snapshot <= 1'b0;
    end else begin
      bus_write <= word_end & ~read;
      bus_read <= byte_end & read & ((phase == ADDRESS) | (phase == DUMMY) | (phase == DATA && word_byte == 2'd3));
      snapshot <= byte_end & read & (phase == ADDRESS);
    end
  end

  // transmit shifter, loaded at the rising edge before the host samples bit 31
  assign shift_load = read && byte_end && (phase == DUMMY || word_end);

  clock_gate u_out_gate (
    .clk       (clk),
    .enable    (step | cs_end),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_out <= '0;
    end else if (!active) begin
      shift_out <= '0;
    end else if (shift_load) begin
      shift_out <= bus_rdata[30:0];
    end else begin
      shift_out <= {shift_out[29:0], 1'b0};
    end
  end

  // the pad's own register, on the ungated clock so that it can sit at the pad
  // with nothing else on its output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miso_out <= 1'b0;
    end else if (step || cs_end) begin
      if (!active) begin
        miso_out <= 1'b0;
      end else if (shift_load) begin
        miso_out <= bus_rdata[31];
      end else begin
        miso_out <= shift_out[30];
      end
    end
  end

  assign spi_miso = miso_out;

endmodule
