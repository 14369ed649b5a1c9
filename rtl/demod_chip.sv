// Chip top: pad ring, ADC macro and core
//
// The two-lane derivative is this chip with DEMOD_CHIP_2L defined, as its
// design file does: two feed-forward lanes, under its own top name.

`ifdef DEMOD_CHIP_2L
module demod_chip_2l (
`else
module demod_chip (
`endif
  input  wire       clk,
  input  wire       rst_n,
  input  wire       spi_sclk,
  input  wire       spi_csn,
  input  wire       spi_mosi,
  output wire       spi_miso,
  output wire       irq,
  input  wire       scan_en,
  input  wire       test_mode,
  input  wire [3:0] scan_in,
  output wire [3:0] scan_out,
  output wire       fwd_clk,
  output wire [6:0] sym_a_data,
  output wire       sym_a_valid,
  output wire       sym_a_lock,
  output wire [6:0] sym_b_data,
  output wire       sym_b_valid,
  output wire       sym_b_lock,
  output wire       agc_a,
  output wire       agc_b,
  inout  wire       if_a_p,
  inout  wire       if_a_n,
  inout  wire       if_b_p,
  inout  wire       if_b_n,
  inout  wire       adc_vrefp,
  inout  wire       adc_vrefn,
  inout  wire [1:0] avdd,
  inout  wire [1:0] avss
);

  wire       clk_core;
  wire       rst_pad_n;
  wire       spi_sclk_core;
  wire       spi_csn_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire       irq_core;
  wire       scan_en_core;
  wire       test_mode_core;
  wire [3:0] scan_in_core;
  wire [3:0] scan_out_core;
  wire       fwd_clk_core;
  wire [6:0] sym_a_data_core;
  wire       sym_a_valid_core;
  wire       sym_a_lock_core;
  wire [6:0] sym_b_data_core;
  wire       sym_b_valid_core;
  wire       sym_b_lock_core;
  wire       agc_a_core;
  wire       agc_b_core;

  wire       clk_adc;
  wire [9:0] adc_data_a;
  wire [9:0] adc_data_b;

  // Pad supply pins join the ring's buses by abutment and are not listed.
  // The ADC's analog pins join the analog pads' pad pin, ahead of the
  // pad's series resistor, so padres stays open.
  /* verilator lint_off PINCONNECTEMPTY */

  // North: clock, reset, SPI, interrupt, test control
  sg13g2_IOPadIn u_pad_clk (
    .pad   (clk),
    .p2c   (clk_core)
  );

  sg13g2_IOPadIn u_pad_rst_n (
    .pad   (rst_n),
    .p2c   (rst_pad_n)
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad   (spi_sclk),
    .p2c   (spi_sclk_core)
  );

  sg13g2_IOPadIn u_pad_spi_csn (
    .pad   (spi_csn),
    .p2c   (spi_csn_core)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad   (spi_mosi),
    .p2c   (spi_mosi_core)
  );

  sg13g2_IOPadIn u_pad_scan_en (
    .pad   (scan_en),
    .p2c   (scan_en_core)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad   (test_mode),
    .p2c   (test_mode_core)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad   (spi_miso),
    .c2p   (spi_miso_core)
  );

  sg13g2_IOPadOut16mA u_pad_irq (
    .pad   (irq),
    .c2p   (irq_core)
  );

  // West: scan chains
  (* keep *) sg13g2_IOPadIn u_pad_scan_in_0 (
    .pad   (scan_in[0]),
    .p2c   (scan_in_core[0])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_0 (
    .pad   (scan_out[0]),
    .c2p   (scan_out_core[0])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_1 (
    .pad   (scan_in[1]),
    .p2c   (scan_in_core[1])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_1 (
    .pad   (scan_out[1]),
    .c2p   (scan_out_core[1])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_2 (
    .pad   (scan_in[2]),
    .p2c   (scan_in_core[2])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_2 (
    .pad   (scan_out[2]),
    .c2p   (scan_out_core[2])
  );

  (* keep *) sg13g2_IOPadIn u_pad_scan_in_3 (
    .pad   (scan_in[3]),
    .p2c   (scan_in_core[3])
  );

  sg13g2_IOPadOut16mA u_pad_scan_out_3 (
    .pad   (scan_out[3]),
    .c2p   (scan_out_core[3])
  );

  // East and south: decoded words, forwarded clock, AGC
  sg13g2_IOPadOut30mA u_pad_fwd_clk (
    .pad   (fwd_clk),
    .c2p   (fwd_clk_core)
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_data_0 (
    .pad   (sym_a_data[0]),
    .c2p   (sym_a_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_data_1 (
    .pad   (sym_a_data[1]),
    .c2p   (sym_a_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_data_2 (
    .pad   (sym_a_data[2]),
    .c2p   (sym_a_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_data_3 (
    .pad   (sym_a_data[3]),
    .c2p   (sym_a_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_data_4 (
    .pad   (sym_a_data[4]),
    .c2p   (sym_a_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_data_5 (
    .pad   (sym_a_data[5]),
    .c2p   (sym_a_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_data_6 (
    .pad   (sym_a_data[6]),
    .c2p   (sym_a_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_valid (
    .pad   (sym_a_valid),
    .c2p   (sym_a_valid_core)
  );

  sg13g2_IOPadOut30mA u_pad_sym_a_lock (
    .pad   (sym_a_lock),
    .c2p   (sym_a_lock_core)
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_data_0 (
    .pad   (sym_b_data[0]),
    .c2p   (sym_b_data_core[0])
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_data_1 (
    .pad   (sym_b_data[1]),
    .c2p   (sym_b_data_core[1])
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_data_2 (
    .pad   (sym_b_data[2]),
    .c2p   (sym_b_data_core[2])
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_data_3 (
    .pad   (sym_b_data[3]),
    .c2p   (sym_b_data_core[3])
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_data_4 (
    .pad   (sym_b_data[4]),
    .c2p   (sym_b_data_core[4])
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_data_5 (
    .pad   (sym_b_data[5]),
    .c2p   (sym_b_data_core[5])
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_data_6 (
    .pad   (sym_b_data[6]),
    .c2p   (sym_b_data_core[6])
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_valid (
    .pad   (sym_b_valid),
    .c2p   (sym_b_valid_core)
  );

  sg13g2_IOPadOut30mA u_pad_sym_b_lock (
    .pad   (sym_b_lock),
    .c2p   (sym_b_lock_core)
  );

  sg13g2_IOPadOut30mA u_pad_agc_a (
    .pad   (agc_a),
    .c2p   (agc_a_core)
  );

  sg13g2_IOPadOut30mA u_pad_agc_b (
    .pad   (agc_b),
    .c2p   (agc_b_core)
  );

  // West and south: ADC inputs, reference and supply
  sg13g2_IOPadAnalog u_pad_if_a_p (
    .pad   (if_a_p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_if_a_n (
    .pad   (if_a_n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_avdd_0 (
    .pad   (avdd[0]),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_avss_0 (
    .pad   (avss[0]),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_if_b_p (
    .pad   (if_b_p),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_if_b_n (
    .pad   (if_b_n),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_adc_vrefp (
    .pad   (adc_vrefp),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_adc_vrefn (
    .pad   (adc_vrefn),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_avdd_1 (
    .pad   (avdd[1]),
    .padres ()
  );

  sg13g2_IOPadAnalog u_pad_avss_1 (
    .pad   (avss[1]),
    .padres ()
  );

  // Supplies, six on every side
  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_n1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_n0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_n1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_n ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_n ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_e1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_e0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_e1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_e ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_e ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_s1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_s0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_s1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_s ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_s ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_vdd_w1 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_w0 ();

  (* keep *) sg13g2_IOPadVss u_pad_vss_w1 ();

  (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_w ();

  (* keep *) sg13g2_IOPadIOVss u_pad_iovss_w ();

  /* verilator lint_on PINCONNECTEMPTY */

  demod_adc u_adc (
    .clk    (clk_adc),
    .data_a (adc_data_a),
    .data_b (adc_data_b),
    .in_a_p (if_a_p),
    .in_a_n (if_a_n),
    .in_b_p (if_b_p),
    .in_b_n (if_b_n),
    .vrefp  (adc_vrefp),
    .vrefn  (adc_vrefn),
    .avdd   (avdd),
    .avss   (avss)
  );

`ifdef DEMOD_CHIP_2L
  demod_core #(.FFE_LANES(2)) u_core (
`else
  demod_core u_core (
`endif
    .clk         (clk_core),
    .rst_n       (rst_pad_n),
    .test_mode   (test_mode_core),
    .scan_en     (scan_en_core),
    .scan_in     (scan_in_core),
    .scan_out    (scan_out_core),
    .spi_sclk    (spi_sclk_core),
    .spi_csn     (spi_csn_core),
    .spi_mosi    (spi_mosi_core),
    .spi_miso    (spi_miso_core),
    .irq         (irq_core),
    .clk_adc     (clk_adc),
    .adc_data_a  (adc_data_a),
    .adc_data_b  (adc_data_b),
    .fwd_clk     (fwd_clk_core),
    .sym_a_data  (sym_a_data_core),
    .sym_a_valid (sym_a_valid_core),
    .sym_a_lock  (sym_a_lock_core),
    .sym_b_data  (sym_b_data_core),
    .sym_b_valid (sym_b_valid_core),
    .sym_b_lock  (sym_b_lock_core),
    .agc_a       (agc_a_core),
    .agc_b       (agc_b_core)
  );

endmodule
