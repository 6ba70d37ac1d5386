module spi_host (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  timeunit 1ns;
  timeprecision 1ps;

  import wapiti_tb_pkg::*;

  // 12 MHz, 45/55 duty
  real high_ns = 37.5;
  real low_ns = 45.833;
  real sample_before_ns = 5.0;
  real gap_ns = 120.0;
  real miso_valid_ns = 37.0;

  // leading bytes on which miso must stay low
  int low_bytes = 0;
  bit checks_on = 1;

  logic [7:0] tx [0:1023];
  logic [7:0] rx [0:1023];
  bit active = 0;
  realtime last_rise = 0;
  realtime cs_rise_time = -1000.0;
  realtime cs_fall_time = 0;
  int transactions = 0;

  initial begin
    sclk = 0;
    cs_n = 1;
    mosi = 0;
  end

  // miso moves only in the window after a rising edge
  always @(miso) begin
    if (active && checks_on && $realtime - last_rise > miso_valid_ns) begin
      report_error($sformatf("spi: miso changed %0.2f ns after the rising edge of sclk",
                             $realtime - last_rise));
    end
  end

  function automatic realtime last_rise_offset(input int bytes);
    return low_ns + (8 * bytes - 1) * (high_ns + low_ns);
  endfunction

  function automatic realtime address_done_offset();
    return low_ns + 15 * (high_ns + low_ns);
  endfunction

  task automatic transfer(input int bytes);
    realtime idle;

    idle = $realtime - cs_rise_time;
    if (idle < gap_ns) #(gap_ns - idle);
    if (checks_on && miso !== 1'b0) report_error("spi: miso not low before chip select");

    cs_n = 0;
    cs_fall_time = $realtime;
    active = 1;
    transactions++;
    for (int i = 0; i < 8 * bytes; i++) begin
      logic sampled;

      mosi = tx[i / 8][7 - i % 8];
      #(low_ns - sample_before_ns);
      sampled = miso;
      rx[i / 8][7 - i % 8] = sampled;
      if (checks_on && i < 8 * low_bytes && sampled !== 1'b0) begin
        report_error($sformatf("spi: miso high in byte %0d, where it must be low", i / 8));
      end
      #(sample_before_ns);
      sclk = 1;
      last_rise = $realtime;
      #(high_ns);
      sclk = 0;
    end
    #(low_ns);
    cs_n = 1;
    active = 0;
    mosi = 0;
    cs_rise_time = $realtime;
  endtask

endmodule
