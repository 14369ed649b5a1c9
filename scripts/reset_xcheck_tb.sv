// Four-state reset of the chip from an all-unknown start; the two-lane
// derivative with DEMOD_CHIP_2L defined
module reset_xcheck_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam realtime PERIOD = 7.30;
  localparam int RESET_CYCLES = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  wire [3:0] scan_out;
  wire       spi_miso;
  wire       irq;
  wire       fwd_clk;
  wire [6:0] sym_a_data;
  wire       sym_a_valid;
  wire       sym_a_lock;
  wire [6:0] sym_b_data;
  wire       sym_b_valid;
  wire       sym_b_lock;
  wire       agc_a;
  wire       agc_b;
  wire       if_a_p;
  wire       if_a_n;
  wire       if_b_p;
  wire       if_b_n;
  wire       adc_vrefp;
  wire       adc_vrefn;
  wire [1:0] avdd;
  wire [1:0] avss;

`ifdef DEMOD_CHIP_2L
  demod_chip_2l u_chip (
`else
  demod_chip u_chip (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (1'b0),
    .spi_csn     (1'b1),
    .spi_mosi    (1'b0),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (4'b0000),
    .scan_out    (scan_out),
    .fwd_clk     (fwd_clk),
    .sym_a_data  (sym_a_data),
    .sym_a_valid (sym_a_valid),
    .sym_a_lock  (sym_a_lock),
    .sym_b_data  (sym_b_data),
    .sym_b_valid (sym_b_valid),
    .sym_b_lock  (sym_b_lock),
    .agc_a       (agc_a),
    .agc_b       (agc_b),
    .if_a_p      (if_a_p),
    .if_a_n      (if_a_n),
    .if_b_p      (if_b_p),
    .if_b_n      (if_b_n),
    .adc_vrefp   (adc_vrefp),
    .adc_vrefn   (adc_vrefn),
    .avdd        (avdd),
    .avss        (avss)
  );

  // Control outputs, and the ADC's sample clock at the macro
  localparam int CONTROLS = 10;
  localparam string CONTROL_NAMES [CONTROLS] = '{
    "fwd_clk", "sym_a_valid", "sym_a_lock", "sym_b_valid", "sym_b_lock",
    "irq", "agc_a", "agc_b", "spi_miso", "adc clk"
  };
  wire [CONTROLS-1:0] controls = {
    u_chip.u_adc.clk, spi_miso, agc_b, agc_a, irq,
    sym_b_lock, sym_b_valid, sym_a_lock, sym_a_valid, fwd_clk
  };

  // Data outputs, reported apart
  localparam int DATA = 18;
  wire [DATA-1:0] data = {scan_out, sym_b_data, sym_a_data};

  int cycles = 400;
  int unknown_controls [CONTROLS];
  int first_unknown [CONTROLS];
  int unknown_data = 0;
  int known_in_reset = -1;
  int samples = 0;
  int fwd_clk_edges = 0;
  int adc_clk_edges = 0;
  bit released = 1'b0;

  // Both divided clocks must run from the release on
  always @(posedge fwd_clk)
    if (released)
      fwd_clk_edges++;

  always @(posedge u_chip.u_adc.clk)
    if (released)
      adc_clk_edges++;

  // Every output is read a quarter period before and after each rising edge
  task automatic sample(int cycle);
    if (cycle < RESET_CYCLES) begin
      if (known_in_reset < 0 && !$isunknown(controls))
        known_in_reset = cycle;
      return;
    end
    samples++;
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(controls[index])) begin
        if (unknown_controls[index] == 0)
          first_unknown[index] = cycle - RESET_CYCLES;
        unknown_controls[index]++;
      end
    end
    if ($isunknown(data))
      unknown_data++;
  endtask

  initial begin
    int failing;

    void'($value$plusargs("cycles=%d", cycles));
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_controls[index] = 0;
      first_unknown[index] = -1;
    end

    // rst_n is low from the start for its minimum length with the clock
    // running, and rises half a period from a clock edge
    for (int cycle = 0; cycle < RESET_CYCLES + cycles; cycle++) begin
      if (cycle == RESET_CYCLES) begin
        rst_n = 1'b1;
        released = 1'b1;
      end
      #(PERIOD / 4);
      sample(cycle);
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 4);
      sample(cycle);
      #(PERIOD / 4);
      clk = 1'b0;
    end

    failing = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_controls[index] != 0) begin
        failing++;
        $display("%s: unknown in %0d of %0d samples after reset, first in cycle %0d",
                 CONTROL_NAMES[index], unknown_controls[index], samples, first_unknown[index]);
      end
    end
    if (known_in_reset >= 0)
      $display("control outputs known from reset cycle %0d of %0d", known_in_reset, RESET_CYCLES);
    else
      $display("control outputs not all known while rst_n was low");
    $display("after release: %0d rising edges of fwd_clk and %0d of the ADC clock in %0d cycles",
             fwd_clk_edges, adc_clk_edges, cycles);
    if (fwd_clk_edges < cycles / 4 - 2 || adc_clk_edges < cycles / 2 - 2) begin
      failing++;
      $display("the divided clocks do not run after reset");
    end
    $display("data outputs (sym_a_data, sym_b_data, scan_out): unknown in %0d of %0d samples after reset",
             unknown_data, samples);

    if (failing == 0)
      $display("PASS reset X check: %0d control outputs known in all %0d samples of %0d cycles after a %0d-cycle reset, fwd_clk %0d edges",
               CONTROLS, samples, cycles, RESET_CYCLES, fwd_clk_edges);
    else
      $display("FAIL reset X check: %0d failure(s) among %0d control outputs after a %0d-cycle reset (%0d cycles run)",
               failing, CONTROLS, RESET_CYCLES, cycles);
    $finish;
  end

endmodule
