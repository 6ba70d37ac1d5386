module wapiti_chip (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        vsync,
  output logic        irq,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        bist_done,
  output logic        bist_fail,
  input  logic        afex_clk,
  input  logic [11:0] afex_data,
  output logic [6:0]  afex_ctrl,
  input  logic        afey_clk,
  input  logic [11:0] afey_data,
  output logic [6:0]  afey_ctrl
);

  logic        core_clk;
  logic        core_rst_n;
  logic        core_spi_sclk;
  logic        core_spi_cs_n;
  logic        core_spi_mosi;
  logic        core_spi_miso;
  logic        core_vsync;
  logic        core_irq;
  logic        core_test_mode;
  logic        core_scan_en;
  logic        core_bist_done;
  logic        core_bist_fail;
  logic        core_afex_clk;
  logic [11:0] core_afex_data;
  logic [6:0]  core_afex_ctrl;
  logic        core_afey_clk;
  logic [11:0] core_afey_data;
  logic [6:0]  core_afey_ctrl;

  // north signal pads
  sg13g2_IOPadIn u_pad_clk (
    .pad (clk),
    .p2c (core_clk)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad (rst_n),
    .p2c (core_rst_n)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (core_spi_sclk)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (core_spi_cs_n)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (core_spi_mosi)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .c2p (core_spi_miso),
    .pad (spi_miso)
  );

  sg13g2_IOPadIn u_pad_vsync (
    .pad (vsync),
    .p2c (core_vsync)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .c2p (core_irq),
    .pad (irq)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (core_test_mode)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad (scan_en),
    .p2c (core_scan_en)
  );

  sg13g2_IOPadOut16mA u_pad_bist_done (
    .c2p (core_bist_done),
    .pad (bist_done)
  );

  sg13g2_IOPadOut16mA u_pad_bist_fail (
    .c2p (core_bist_fail),
    .pad (bist_fail)
  );

  // west signal pads
  sg13g2_IOPadIn u_pad_afex_clk (
    .pad (afex_clk),
    .p2c (core_afex_clk)
  );

  for (genvar i = 0; i < 12; i++) begin : g_afex_data
    sg13g2_IOPadIn u_pad (
      .pad (afex_data[i]),
      .p2c (core_afex_data[i])
    );
  end

  // south signal pads
  sg13g2_IOPadIn u_pad_afey_clk (
    .pad (afey_clk),
    .p2c (core_afey_clk)
  );

  for (genvar i = 0; i < 12; i++) begin : g_afey_data
    sg13g2_IOPadIn u_pad (
      .pad (afey_data[i]),
      .p2c (core_afey_data[i])
    );
  end

  // east signal pads
  for (genvar i = 0; i < 7; i++) begin : g_afex_ctrl
    sg13g2_IOPadOut16mA u_pad (
      .c2p (core_afex_ctrl[i]),
      .pad (afex_ctrl[i])
    );
  end

  for (genvar i = 0; i < 7; i++) begin : g_afey_ctrl
    sg13g2_IOPadOut16mA u_pad (
      .c2p (core_afey_ctrl[i]),
      .pad (afey_ctrl[i])
    );
  end

  // core supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_north_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_north_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_north_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
  (* keep *) sg13g2_IOPadVss u_pad_vss_west ();

  // i/o supply pads
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_0 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east_1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_west ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east_1 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south ();
  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_west ();

  wapiti_core u_core (
    .clk        (core_clk),
    .rst_n      (core_rst_n),
    .spi_sclk   (core_spi_sclk),
    .spi_cs_n   (core_spi_cs_n),
    .spi_mosi   (core_spi_mosi),
    .spi_miso   (core_spi_miso),
    .vsync      (core_vsync),
    .irq        (core_irq),
    .test_mode  (core_test_mode),
    .scan_en    (core_scan_en),
    .bist_done  (core_bist_done),
    .bist_fail  (core_bist_fail),
    .afex_clk   (core_afex_clk),
    .afex_data  (core_afex_data),
    .afex_ctrl  (core_afex_ctrl),
    .afey_clk   (core_afey_clk),
    .afey_data  (core_afey_data),
    .afey_ctrl  (core_afey_ctrl)
  );

endmodule
