// Shift-mode flush of the chip's four scan chains on its routed netlist; the
// two-lane derivative with DEMOD_CHIP_2L defined
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 4;
`ifdef DEMOD_CHIP_2L
  localparam int LANES = 2;
  localparam string LANE_NAMES [LANES] = '{"u_core.u_ffe0", "u_core.g_lane1.u_ffe1"};
`else
  localparam int LANES = 1;
  localparam string LANE_NAMES [LANES] = '{"u_core.u_ffe0"};
`endif
  localparam realtime PERIOD = 40.0;

  logic       clk = 1'b0;
  logic [3:0] scan_in = '0;
  logic       spi_sclk = 1'b0;
  logic       spi_mosi = 1'b0;
  logic [15:0] spi_lfsr = 16'hBEEF;
  wire  [3:0] scan_out;

  wire        spi_miso;
  wire        irq;
  wire        fwd_clk;
  wire  [6:0] sym_a_data;
  wire        sym_a_valid;
  wire        sym_a_lock;
  wire  [6:0] sym_b_data;
  wire        sym_b_valid;
  wire        sym_b_lock;
  wire        agc_a;
  wire        agc_b;
  wire        if_a_p;
  wire        if_a_n;
  wire        if_b_p;
  wire        if_b_n;
  wire        adc_vrefp;
  wire        adc_vrefn;
  wire  [1:0] avdd;
  wire  [1:0] avss;

`ifdef DEMOD_CHIP_2L
  demod_chip_2l u_chip (
`else
  demod_chip u_chip (
`endif
    .clk         (clk),
    .rst_n       (1'b1),
    .spi_sclk    (spi_sclk),
    .spi_csn     (1'b1),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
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

  // Expected lengths and run length
  int expected [CHAINS];
  int pattern_bits = 512;
  int slack_cycles = 64;
  int cycles;

  // Stimulus and response, one bit a cycle and chain, and each hardened
  // lane's own segment at its pins
  logic stimulus [CHAINS][$];
  logic response [CHAINS][$];
  logic lane_in [LANES][$];
  logic lane_out [LANES][$];
  int lane_expected;
  int lane_measured [LANES];

  function automatic logic next_bit(ref logic [15:0] lfsr);
    logic feedback;
    feedback = lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10];
    lfsr = {lfsr[14:0], feedback};
    return feedback;
  endfunction

  int failures = 0;
  int measured [CHAINS];

  initial begin
    logic [15:0] lfsr [CHAINS];
    int longest;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), expected[chain])) begin
        $display("FAIL scan shift: no expected length for chain %0d (+length%0d=N)", chain, chain);
        $finish;
      end
      if (expected[chain] > longest)
        longest = expected[chain];
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
    end
    if (!$value$plusargs("lane_length=%d", lane_expected)) begin
      $display("FAIL scan shift: no expected length for the lane's segment (+lane_length=N)");
      $finish;
    end
    void'($value$plusargs("pattern=%d", pattern_bits));
    cycles = longest + slack_cycles + pattern_bits;

    // The clock starts low and rises only after the first bit is applied,
    // so that the bit read in cycle N + length is the one applied in cycle N
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);
      lane_in[0].push_back(u_chip.\u_core.u_ffe0 .scan_in);
      lane_out[0].push_back(u_chip.\u_core.u_ffe0 .scan_out);
`ifdef DEMOD_CHIP_2L
      lane_in[1].push_back(u_chip.\u_core.g_lane1.u_ffe1 .scan_in);
      lane_out[1].push_back(u_chip.\u_core.g_lane1.u_ffe1 .scan_out);
`endif
      for (int chain = 0; chain < CHAINS; chain++) begin
        response[chain].push_back(scan_out[chain]);
        stimulus[chain].push_back(next_bit(lfsr[chain]));
        scan_in[chain] = stimulus[chain][cycle];
      end

      // The tester may switch the SPI pins with the scan inputs. In test
      // mode they reach only data pins that scan enable leaves unused, so a
      // chain that took them would not come out intact.
      spi_sclk = next_bit(spi_lfsr);
      spi_mosi = next_bit(spi_lfsr);
      #(PERIOD / 4);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++)
      judge(chain);
    for (int lane = 0; lane < LANES; lane++)
      judge_lane(lane);

    if (failures == 0)
      $display("PASS scan shift: chains %0d/%0d/%0d/%0d flops long (%s), %0d bits each out intact and in order",
               measured[0], measured[1], measured[2], measured[3], lane_segments(), pattern_bits);
    else
      $display("FAIL scan shift: %0d segment(s) failed, measured %s/%s/%s/%s flops, expected %0d/%0d/%0d/%0d",
               failures, shown(measured[0]), shown(measured[1]), shown(measured[2]), shown(measured[3]),
               expected[0], expected[1], expected[2], expected[3]);
    $finish;
  end

  function automatic string lane_segments();
    string text;
    if (LANES == 1)
      return $sformatf("lane segment %0d", lane_measured[0]);
    text = "lane segments";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, lane == 0 ? " " : " and ", $sformatf("%0d", lane_measured[lane])};
    return text;
  endfunction

  function automatic string shown(int length);
    return length < 0 ? "none" : $sformatf("%0d", length);
  endfunction

  // Every flop starts unknown with the reset held off, so the first known
  // bit at the output marks the chain's length: from there on the output
  // must repeat the input that many cycles later, with no unknown bit.
  function automatic void judge(int chain);
    int length;
    int wrong;
    int unknown;
    int first_wrong;

    length = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!$isunknown(response[chain][cycle])) begin
        length = cycle;
        break;
      end
    end
    measured[chain] = length;
    if (length < 0 || length > expected[chain] + slack_cycles) begin
      $display("chain %0d: no known bit at scan_out[%0d] within %0d cycles", chain, chain, cycles);
      failures++;
      return;
    end

    wrong = 0;
    unknown = 0;
    first_wrong = -1;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if ($isunknown(response[chain][cycle]))
        unknown++;
      else if (response[chain][cycle] !== stimulus[chain][cycle - length]) begin
        wrong++;
        if (first_wrong < 0)
          first_wrong = cycle - length;
      end
    end
    $display("chain %0d: %0d flops (expected %0d), %0d bits checked, %0d wrong%s, %0d unknown",
             chain, length, expected[chain], cycles - length, wrong,
             wrong != 0 ? $sformatf(" (first at bit %0d)", first_wrong) : "", unknown);
    if (length != expected[chain] || wrong != 0 || unknown != 0)
      failures++;
  endfunction

  // A lane's segment: the same measure between its scan pins
  function automatic void judge_lane(int lane);
    int start;
    int wrong;

    start = -1;
    lane_measured[lane] = -1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (start < 0 && !$isunknown(lane_in[lane][cycle]))
        start = cycle;
      if (start >= 0 && !$isunknown(lane_out[lane][cycle])) begin
        lane_measured[lane] = cycle - start;
        break;
      end
    end
    if (start < 0 || lane_measured[lane] < 0) begin
      $display("lane %s: no known bit through its segment within %0d cycles", LANE_NAMES[lane], cycles);
      failures++;
      return;
    end

    wrong = 0;
    for (int cycle = start + lane_measured[lane]; cycle < cycles; cycle++)
      if (lane_out[lane][cycle] !== lane_in[lane][cycle - lane_measured[lane]])
        wrong++;
    $display("lane %s: segment of %0d flops (expected %0d), %0d bits checked, %0d wrong",
             LANE_NAMES[lane], lane_measured[lane], lane_expected, cycles - start - lane_measured[lane], wrong);
    if (lane_measured[lane] != lane_expected || wrong != 0)
      failures++;
  endfunction

endmodule
