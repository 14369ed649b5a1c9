// Top-level testbench of the chip, driven through its pins and SPI alone
module demod_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import demod_regs_pkg::*;

  localparam int RESET_CYCLES = 16;

  // decoding checked after lock, and the words it gives at the least
  localparam int DECODE_CYCLES = 5000;
  localparam int DECODE_WORDS = 100;

  // AGC: windows of 512 ADC samples, and enough of them for the control
  // word to cross its whole range at the largest step (1023 a window)
  localparam int SYNTHETIC_CODES = 4096;
  localparam int AGC_WINDOW_CYCLES = 1024;
  localparam int AGC_SETTLE_WINDOWS = 38;
  localparam int AGC_SLACK = 8;
  localparam logic [15:0] AGC_ENABLE = 16'h8000;
  localparam logic [15:0] AGC_TARGET_MAX = 16'h03ff;

  // adaptation from taps at full scale
  localparam int SATURATION_CYCLES = 10000;

  // pins
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       scan_en = 1'b0;
  logic       test_mode = 1'b0;
  logic [3:0] scan_in = 4'b0;
  wire  [3:0] scan_out;
  wire        spi_sclk;
  wire        spi_csn;
  wire        spi_mosi;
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

  // The two-lane derivative's design file defines DEMOD_CHIP_2L
`ifdef DEMOD_CHIP_2L
  demod_chip_2l dut (
`else
  demod_chip dut (
`endif
    .clk         (clk),
    .rst_n       (rst_n),
    .spi_sclk    (spi_sclk),
    .spi_csn     (spi_csn),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .irq         (irq),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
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

  spi_host u_spi (
    .spi_sclk (spi_sclk),
    .spi_csn  (spi_csn),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  sym_monitor #(.NAME("a")) u_mon_a (
    .fwd_clk (fwd_clk),
    .data    (sym_a_data),
    .valid   (sym_a_valid),
    .lock    (sym_a_lock)
  );

  sym_monitor #(.NAME("b")) u_mon_b (
    .fwd_clk (fwd_clk),
    .data    (sym_b_data),
    .valid   (sym_b_valid),
    .lock    (sym_b_lock)
  );

  fwd_clock_monitor u_fwd (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .fwd_clk   (fwd_clk),
    .words     ({sym_b_lock, sym_b_valid, sym_b_data, sym_a_lock, sym_a_valid, sym_a_data})
  );

  // core clock
  real period_ns = 7.30;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.30;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // watchdog
  string test_name = "workload";
  realtime watchdog_ns = 1.0e6;

  initial begin
    forever begin
      #(10000.0);
      if ($realtime > watchdog_ns) begin
        $error("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns);
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

  // general helpers
  int unsigned checks = 0;
  int unsigned failures = 0;

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void fail(string message);
    failures++;
    $error("%s", message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition)
      fail(message);
  endfunction

  // registers
  task automatic write_reg(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  // one-word write frame with its own end
  task automatic write_frame(input logic [6:0] address, input logic [15:0] data, input int cut_edge,
                             input realtime lag_ns);
    logic [15:0] words[$];
    words.push_back(data);
    u_spi.frame(1'b0, address, 1, words, cut_edge, lag_ns);
  endtask

  task automatic write_pair(input logic [6:0] address, input logic [15:0] first, input logic [15:0] second);
    logic [15:0] words[$];
    words.push_back(first);
    words.push_back(second);
    u_spi.write_words(address, words);
  endtask

  task automatic read_reg(input logic [6:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic expect_reg(input logic [6:0] address, input logic [15:0] expected,
                            input logic [15:0] mask, input string what);
    logic [15:0] value;
    u_spi.read(address, value);
    check((value & mask) === (expected & mask),
          $sformatf("%s: register 0x%02h reads 0x%04h, expected 0x%04h under mask 0x%04h",
                    what, address, value, expected, mask));
  endtask

  task automatic channel_state(input int channel, output int state);
    logic [15:0] value;
    u_spi.read(channel_reg(channel, CH_STATUS), value);
    state = int'(value[2:0]);
  endtask

  // Poll a channel until its sequencer reaches at least the given state.
  task automatic wait_state(input int channel, input int state, input int limit_cycles);
    int now_state;
    realtime deadline;
    deadline = $realtime + limit_cycles * period_ns;
    channel_state(channel, now_state);
    while (now_state < state && $realtime < deadline) begin
      cycles(200);
      channel_state(channel, now_state);
    end
    check(now_state >= state, $sformatf("channel %s stays in state %0d, waited for %0d within %0d cycles",
                                        (channel != 0) ? "b" : "a", now_state, state, limit_cycles));
  endtask

  // taps
  task automatic write_lane(input int channel, input int lane, input logic [31:0] taps [TAPS]);
    logic [15:0] words[$];
    write_reg(REG_TAP_SEL, tap_sel(lane, channel, 0));
    for (int k = 0; k < TAPS; k++) begin
      words.push_back(taps[k][31:16]);
      words.push_back(taps[k][15:0]);
    end
    u_spi.write_words(REG_TAP_WDATA_I, words);
  endtask

  task automatic read_tap(input int channel, input int lane, input int index, output logic [31:0] tap);
    logic [15:0] words[$];
    words.push_back(tap_sel(lane, channel, index));
    words.push_back(16'h0001);
    u_spi.write_words(REG_TAP_SEL, words);
    u_spi.read_words(REG_TAP_RDATA_I, 2, words);
    tap = {words[0], words[1]};
  endtask

  // Reads the rest of a lane after read_tap has selected it: INDEX has
  // advanced, so one TAP_CMD write starts the next read.
  task automatic read_next_tap(output logic [31:0] tap);
    logic [15:0] words[$];
    write_reg(REG_TAP_CMD, 16'h0001);
    u_spi.read_words(REG_TAP_RDATA_I, 2, words);
    tap = {words[0], words[1]};
  endtask

  task automatic read_lane(input int channel, input int lane, output logic [31:0] taps [TAPS]);
    read_tap(channel, lane, 0, taps[0]);
    for (int k = 1; k < TAPS; k++)
      read_next_tap(taps[k]);
  endtask

  // case data
  string case_name = "";
  string case_dir = "";
  string cases_root = (FFE_LANES == 1) ? "tests/cases" : $sformatf("tests/cases_%0dl", FFE_LANES);
  string params [string];

  // The reference words stand in a folder of their own, which also holds the
  // longer records of the cases whose first record ends too soon after lock.
  string revision_root = (FFE_LANES == 1) ? "tests/cases_revb" : $sformatf("tests/cases_revb_%0dl", FFE_LANES);
  string decoded_root = {revision_root, "/decoded"};
  logic [31:0] case_taps [2][LANES][TAPS];
  int case_words [2];

  function automatic void read_params(string path);
    int file;
    string line;
    string key;
    string value;
    params.delete();
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(line, file) > 0) begin
      if (line.len() == 0 || line[0] == "#")
        continue;
      if ($sscanf(line, "%s %s", key, value) == 2)
        params[key] = value;
    end
    $fclose(file);
  endfunction

  function automatic bit has_param(string key);
    return params.exists(key);
  endfunction

  function automatic longint param(string key);
    longint value;
    string text;
    if (!params.exists(key)) begin
      fail($sformatf("case %s has no parameter %s", case_name, key));
      return 0;
    end
    text = params[key];
    if (text.len() > 2 && text.substr(0, 1) == "0x")
      void'($sscanf(text.substr(2, text.len() - 1), "%h", value));
    else
      void'($sscanf(text, "%d", value));
    return value;
  endfunction

  function automatic real param_real(string key);
    real value;
    if (!params.exists(key)) begin
      fail($sformatf("case %s has no parameter %s", case_name, key));
      return 0.0;
    end
    void'($sscanf(params[key], "%f", value));
    return value;
  endfunction

  function automatic int param_or(string key, int default_value);
    return has_param(key) ? int'(param(key)) : default_value;
  endfunction

  // taps.hex runs by lane, then channel, then index
  function automatic void read_taps(string path);
    int file;
    string line;
    logic [31:0] value;
    int count;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    count = 0;
    while (count < 2 * LANES * TAPS && $fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1)
        fail($sformatf("bad tap '%s' in %s", line, path));
      case_taps[(count / TAPS) % 2][count / (2 * TAPS)][count % TAPS] = value;
      count++;
    end
    $fclose(file);
    check(count == 2 * LANES * TAPS, $sformatf("%s holds %0d taps, expected %0d", path, count, 2 * LANES * TAPS));
  endfunction

  function automatic void load_case(string name, bit with_taps = 1);
    int unsigned codes;
    int file;
    case_name = name;
    case_dir = {cases_root, "/", name};
    // a folder given with +cases is read as it stands
    file = 0;
    if (!$test$plusargs("cases="))
      file = $fopen({revision_root, "/", name, "/params.txt"}, "r");
    if (file != 0) begin
      $fclose(file);
      case_dir = {revision_root, "/", name};
    end
    codes = adc_stimulus_pkg::load(case_dir);
    check(codes > 0, $sformatf("case %s has no ADC codes", name));
    read_params({case_dir, "/params.txt"});
    if (with_taps)
      read_taps({case_dir, "/taps.hex"});
    case_words[0] = u_mon_a.load({case_dir, "/words_a.hex"});
    case_words[1] = u_mon_b.load({case_dir, "/words_b.hex"});
    $display("case %s: %0d ADC codes, %0d and %0d words", name, codes, case_words[0], case_words[1]);
  endfunction

  function automatic bit case_qam256(int channel);
    return param({"qam_", (channel != 0) ? "b" : "a"}) == 256;
  endfunction

  function automatic logic [15:0] channel_mode(int channel, logic [15:0] bits);
    return bits | (case_qam256(channel) ? CH_QAM256 : 16'h0);
  endfunction

  // reset and start-up

  task automatic start_checks();
    u_fwd.start();
    adc_stimulus_pkg::check_clock = 1;
    u_mon_a.check_timing = 1;
    u_mon_b.check_timing = 1;
  endtask

  task automatic stop_checks();
    u_fwd.stop();
    adc_stimulus_pkg::check_clock = 0;
    u_mon_a.check_timing = 0;
    u_mon_b.check_timing = 0;
    unwatch_channel(0);
    unwatch_channel(1);
  endtask

  // no word or lock checks on a channel that is about to be reset
  task automatic unwatch_channel(input int channel);
    if (channel == 0) begin
      u_mon_a.check_words = 0;
      u_mon_a.hold_lock = 0;
      u_mon_a.from_lock = 0;
    end
    else begin
      u_mon_b.check_words = 0;
      u_mon_b.hold_lock = 0;
      u_mon_b.from_lock = 0;
    end
  endtask

  // rst_n for exactly count core cycles, asserted between clock edges
  task automatic pulse_rst_n(input int count);
    stop_checks();
    u_spi.quiet = 1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(count);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Start from whatever state the chip holds: rst_n falls at once and the
  // SPI pins toggle at random while it is low. Nothing is judged until the
  // release.
  task automatic reset_from_unknown(input int steps);
    stop_checks();
    u_spi.quiet = 1;
    rst_n = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    u_spi.scramble(steps);
    cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
  endtask

  // Release after the reset has acted: checks begin once the divided clocks
  // have had one core cycle to start.
  task automatic after_release();
    cycles(2);
    u_mon_a.reference_armed = 1;
    u_mon_b.reference_armed = 1;
    start_checks();
    u_spi.quiet = 0;
  endtask

  // rst_n falls after time 0, so that the chip sees its edge from any start
  // state
  task automatic power_on();
    rst_n = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(RESET_CYCLES + 4);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    after_release();
    cycles(10);
  endtask

  // Settings of the case: registers that it names, the steps and gains
  // that the model ran with, and the channels' frequencies and rates.
  int lock_window = 6;

  // Lock follows a trellis sync by at most one long window of tcm_sync and
  // one lock window (LOCK_WINDOW under 4 counts as 4). The first word of a
  // sync reaches the pins 72 core cycles or more after the sync rises (the
  // trace of its group, the packer and the port; 75 or 76 in the RTL).
  localparam int LONG_WINDOW_SYMBOLS = 321;
  localparam int SYNC_LEAD_CYCLES = 72;

  function automatic void set_lock_bound(int window);
    int bound;
    bound = LONG_WINDOW_SYMBOLS + (1 << ((window < 4) ? 4 : window));
    u_mon_a.symbol_ns = 1.0e9 / param_real("symbol_rate_a");
    u_mon_b.symbol_ns = 1.0e9 / param_real("symbol_rate_b");
    u_mon_a.lock_bound_symbols = bound;
    u_mon_b.lock_bound_symbols = bound;
    u_mon_a.sync_lead_cycles = SYNC_LEAD_CYCLES;
    u_mon_b.sync_lead_cycles = SYNC_LEAD_CYCLES;
  endfunction

  task automatic write_settings();
    logic [15:0] words[$];
    string names [$];
    logic [6:0] addresses [$];
    names = '{"agc_ctrl", "timing_gain", "eq_step", "carrier_gain", "lock_level", "unlock_level", "dd_level",
              "timeout_timing", "timeout_blind", "timeout_dd", "lock_window"};
    addresses = '{REG_AGC_CTRL, REG_TIMING_GAIN, REG_EQ_STEP, REG_CARRIER_GAIN, REG_LOCK_LEVEL, REG_UNLOCK_LEVEL,
                  REG_DD_LEVEL, REG_TIMEOUT_TIMING, REG_TIMEOUT_BLIND, REG_TIMEOUT_DD, REG_LOCK_WINDOW};
    if (!has_param("timing_gain") && has_param("timing_kp"))
      params["timing_gain"] = $sformatf("%0d", param("timing_ki") * 256 + param("timing_kp"));
    if (!has_param("eq_step") && has_param("mu_ffe"))
      params["eq_step"] = $sformatf("%0d", param("mu_dfe") * 256 + param("mu_ffe"));
    if (!has_param("carrier_gain") && has_param("carrier_kp"))
      params["carrier_gain"] = $sformatf("%0d", param("carrier_ki") * 256 + param("carrier_kp"));
    if (!has_param("lock_window"))
      params["lock_window"] = $sformatf("%0d", lock_window);
    foreach (names[n])
      if (has_param(names[n]))
        write_reg(addresses[n], 16'(param(names[n])));
    set_lock_bound(int'(param("lock_window")));
    for (int channel = 0; channel < 2; channel++) begin
      logic [31:0] nco;
      logic [31:0] rate;
      nco = 32'(param({"nco_freq_", (channel != 0) ? "b" : "a"}));
      rate = 32'(param({"timing_rate_", (channel != 0) ? "b" : "a"}));
      words.delete();
      words.push_back(nco[15:0]);
      words.push_back(nco[31:16]);
      words.push_back(rate[15:0]);
      words.push_back(rate[31:16]);
      u_spi.write_words(channel_reg(channel, CH_NCO_FREQ_LO), words);
    end
    u_mon_a.skip_words = case_qam256(0) ? 6 : 4;
    u_mon_b.skip_words = case_qam256(1) ? 6 : 4;
  endtask

  task automatic load_channel_taps(input int channel);
    for (int lane = 0; lane < LANES; lane++)
      write_lane(channel, lane, case_taps[channel][lane]);
  endtask

  // Words are checked from the first one that leaves with the channel's
  // lock flag high, and from then on without a gap.
  task automatic watch_channel(input int channel);
    if (stream_wrapped[channel])
      return;
    if (channel == 0) begin
      u_mon_a.realign();
      u_mon_a.from_lock = 1;
      u_mon_a.check_words = 1;
    end
    else begin
      u_mon_b.realign();
      u_mon_b.from_lock = 1;
      u_mon_b.check_words = 1;
    end
  endtask

  // Bring the channels in mask up from converged taps as the host's
  // start-up sequence has it: frozen until timing, taps loaded, then
  // decision-directed from timing lock.
  task automatic start_converged(input bit [1:0] mask);
    logic [15:0] control;
    if (start_code < 0)
      note_start();
    else
      for (int channel = 0; channel < 2; channel++)
        if (mask[channel])
          restart_stream(channel);
    write_settings();
    for (int channel = 0; channel < 2; channel++)
      if (mask[channel])
        write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_FREEZE | CH_DD_START));
    control = (mask[0] ? CTRL_ENABLE_A : 16'h0) | (mask[1] ? CTRL_ENABLE_B : 16'h0);
    write_reg(REG_CTRL, control);
    for (int channel = 0; channel < 2; channel++)
      if (mask[channel]) begin
        wait_state(channel, STATE_TIMING, 20000);
        load_channel_taps(channel);
      end
    for (int channel = 0; channel < 2; channel++)
      if (mask[channel])
        release_channel(channel);
    wait_dd(mask);
  endtask

  task automatic release_channel(input int channel);
    watch_channel(channel);
    write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_DD_START));
  endtask

  task automatic wait_carrier(input int channel, input int limit_cycles);
    logic [15:0] value;
    realtime deadline;
    deadline = $realtime + limit_cycles * period_ns;
    read_reg(channel_reg(channel, CH_STATUS), value);
    while ((value & CH_CARRIER_LOCK) == 0 && $realtime < deadline) begin
      cycles(200);
      read_reg(channel_reg(channel, CH_STATUS), value);
      if (verbose)
        $display("%0.0f ns: channel %s status 0x%02h", $realtime, (channel != 0) ? "b" : "a", value);
    end
    if ((value & CH_CARRIER_LOCK) == 0)
      $display("note: channel %s shows no carrier lock after %0d cycles in decision-directed mode",
               (channel != 0) ? "b" : "a", limit_cycles);
  endtask

  // core cycles until the ADC codes of the case start over
  function automatic int stream_cycles_left(bit [1:0] mask);
    int unsigned left;
    left = adc_stimulus_pkg::length;
    for (int channel = 0; channel < 2; channel++)
      if (mask[channel] && adc_stimulus_pkg::length - adc_stimulus_pkg::next_code[channel] < left)
        left = adc_stimulus_pkg::length - adc_stimulus_pkg::next_code[channel];
    return 2 * int'(left);
  endfunction

  // Wait until the channels in mask show lock at the pins. The sequencer
  // allows far longer than a case lasts, so the wait ends where the case's
  // codes leave only the given margin for decoding.
  task automatic wait_lock(input bit [1:0] mask, input int margin_cycles);
    realtime deadline;
    int limit_cycles;
    limit_cycles = stream_cycles_left(mask) - margin_cycles;
    deadline = $realtime + limit_cycles * period_ns;
    while ($realtime < deadline && !((!mask[0] || sym_a_lock === 1'b1) && (!mask[1] || sym_b_lock === 1'b1))) begin
      cycles(verbose ? 4000 : 64);
      report_status();
    end
    check((!mask[0] || sym_a_lock === 1'b1) && (!mask[1] || sym_b_lock === 1'b1),
          $sformatf("no lock within %0d cycles, before the case's codes run out (sym_a_lock %b, sym_b_lock %b)",
                    limit_cycles, sym_a_lock, sym_b_lock));
  endtask

  function automatic void expect_decoding(int channel, int unsigned minimum_words);
    int unsigned matched;
    int unsigned wrong;
    bit aligned;
    matched = (channel != 0) ? u_mon_b.matched_words : u_mon_a.matched_words;
    wrong = (channel != 0) ? u_mon_b.mismatches : u_mon_a.mismatches;
    aligned = (channel != 0) ? u_mon_b.aligned : u_mon_a.aligned;
    check(aligned && wrong == 0 && matched >= minimum_words,
          $sformatf("channel %s decoded %0d matching words (aligned %0d, %0d wrong), expected at least %0d",
                    (channel != 0) ? "b" : "a", matched, aligned, wrong, minimum_words));
  endfunction

  // decoded rate in Msym/s over whole trellis groups of the window
  function automatic real decoded_rate(int channel);
    int unsigned words;
    realtime span;
    int group_bits;
    int groups;
    words = (channel != 0) ? u_mon_b.window_words : u_mon_a.window_words;
    span = (channel != 0) ? u_mon_b.last_word_time - u_mon_b.first_word_time
                   : u_mon_a.last_word_time - u_mon_a.first_word_time;
    group_bits = case_qam256(channel) ? 38 : 28;
    groups = (7 * words) / group_bits;
    if (span <= 0.0)
      return 0.0;
    return 5.0 * groups / span * 1.0e3;
  endfunction

  // The words of every run must be the trellis reference's, but for channel a
  // of taps: it decodes after its loops ran on the bench's random taps, so its
  // words move with the seed. The reference's words hold only from a start of
  // all zeros or all ones, as recorded: from random flop values (Verilator's
  // +verilator+rand+reset+2) the first FFE sums after reset differ, and the
  // words with them, so such a run keeps only the check against the sent words.
  function automatic void load_references();
    if ($test$plusargs("verilator+rand+reset+2")) begin
      $display("note: random start, so the words are not held to the trellis reference");
      return;
    end
    // a case written outside the committed folders has no trellis reference
    if ($test$plusargs("sent_words_only")) begin
      $display("note: the words are held to the sent words alone");
      return;
    end
    if (test_name != "taps")
      u_mon_a.load_reference({decoded_root, "/", test_name, "_a.hex"});
    u_mon_b.load_reference({decoded_root, "/", test_name, "_b.hex"});
  endfunction

  // The simulator may go on after an error, so every count is summed here.
  task automatic finish_pass();
    int unsigned total;
    u_mon_a.finish_reference();
    u_mon_b.finish_reference();
    u_mon_a.finish_lock_waits();
    u_mon_b.finish_lock_waits();
    total = failures + u_fwd.errors + u_spi.miso_errors + adc_stimulus_pkg::errors
          + u_mon_a.mismatches + u_mon_a.timing_errors + u_mon_a.other_errors + u_mon_a.reference_errors
          + u_mon_a.lock_wait_errors
          + u_mon_b.mismatches + u_mon_b.timing_errors + u_mon_b.other_errors + u_mon_b.reference_errors
          + u_mon_b.lock_wait_errors;
    $display("FIGURE cycles %0d", longint'($realtime / period_ns));
    $display("test %s: %0d checks, %0d frames, %0d errors", test_name, checks, u_spi.frames, total);
    if (total != 0) begin
      $display("BENCH FAIL");
      $error("test %s: %0d errors", test_name, total);
    end
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // Word checks on a channel end where its ADC codes start over, because
  // the jump in the signal is no part of any transmitted stream.
  bit stream_wrapped [2] = '{0, 0};

  always @(posedge clk)
    for (int channel = 0; channel < 2; channel++)
      if (adc_stimulus_pkg::wraps[channel] != 0 && !stream_wrapped[channel]) begin
        stream_wrapped[channel] = 1;
        $display("note: the ADC codes of case %s, channel %s, started over at %0.0f ns; its checks end there",
                 case_name, (channel != 0) ? "b" : "a", $realtime);
        unwatch_channel(channel);
      end

  // A channel that acquires again is given its codes from the point at which
  // the first start-up found them, so that it meets the same signal.
  int start_code = -1;

  function automatic void note_start();
    if (start_code < 0)
      start_code = int'(adc_stimulus_pkg::next_code[0]);
  endfunction

  function automatic void restart_stream(int channel);
    if (start_code < 0)
      return;
    adc_stimulus_pkg::restart(channel, start_code);
    stream_wrapped[channel] = 0;
  endfunction

  function automatic logic [31:0] random_tap();
    return $urandom;
  endfunction

  // Write a lane with random taps and read every one back.
  task automatic check_lane_access(input int channel, input int lane);
    logic [31:0] written [TAPS];
    logic [31:0] read_back [TAPS];
    foreach (written[k])
      written[k] = random_tap();
    write_lane(channel, lane, written);
    read_lane(channel, lane, read_back);
    foreach (written[k])
      check(read_back[k] === written[k],
            $sformatf("tap (%s, lane %0d, %0d) reads 0x%08h after writing 0x%08h",
                      (channel != 0) ? "b" : "a", lane, k, read_back[k], written[k]));
  endtask

  // taps at full scale: I at +1 and Q at -1 for k = 0, 4, 8, the other
  // way round for k = 2, 6, 10
  function automatic logic [31:0] full_scale_tap(int k);
    return (k % 4 == 0) ? 32'h7fff_8000 : 32'h8000_7fff;
  endfunction

  // Updates saturate at 16 bits: a tap that started at full scale may only
  // have moved inwards, by at most one step per symbol of its channel (one
  // slot in 24 cycles). A step is at most |x_I| + |x_Q| = 4095 for an FFE
  // tap and 64 (15 + 15) for a DFE tap, rounded after the shift.
  task automatic expect_saturated_tap(input int channel, input int lane, input int k);
    logic [31:0] tap;
    logic [31:0] start;
    int shift;
    int term;
    int drift;
    int part [2];
    int limit [2];
    read_tap(channel, lane, k, tap);
    start = full_scale_tap(k);
    shift = (lane < FFE_LANES) ? int'(param("mu_ffe")) : int'(param("mu_dfe"));
    term = (lane < FFE_LANES) ? 4095 : 64 * 30;
    drift = (SATURATION_CYCLES / 24 + 2) * ((term + (1 << shift) / 2) >> shift);
    part = '{int'($signed(tap[31:16])), int'($signed(tap[15:0]))};
    limit = '{int'($signed(start[31:16])), int'($signed(start[15:0]))};
    for (int n = 0; n < 2; n++)
      check((limit[n] > 0) ? (part[n] >= limit[n] - drift) : (part[n] <= limit[n] + drift),
            $sformatf("tap (%s, lane %0d, %0d) reads 0x%08h after adapting from 0x%08h, more than %0d from it",
                      (channel != 0) ? "b" : "a", lane, k, tap, start, drift));
  endtask

  task automatic expect_initial_taps(input int channel, input int lane);
    logic [31:0] taps [TAPS];
    read_lane(channel, lane, taps);
    foreach (taps[k])
      check(taps[k] === ((lane == CENTRE_LANE && k == CENTRE_INDEX) ? TAP_ONE : 32'h0),
            $sformatf("initial tap (%s, lane %0d, %0d) reads 0x%08h", (channel != 0) ? "b" : "a", lane, k, taps[k]));
  endtask

  // A refused read returns zero and sets both refusal bits.
  task automatic expect_refused_read(input int channel, input int lane, input int index, input string why);
    logic [31:0] tap;
    read_tap(channel, lane, index, tap);
    check(tap === 32'h0, $sformatf("refused read (%s) returns 0x%08h", why, tap));
    expect_reg(REG_STICKY, STICKY_TAP_REFUSED, STICKY_TAP_REFUSED, {"sticky bit after a refused read, ", why});
    expect_reg(REG_IRQ_STATUS, IRQ_TAP_REFUSED, IRQ_TAP_REFUSED, {"interrupt cause after a refused read, ", why});
    expect_reg(REG_TAP_SEL, tap_sel(lane, channel, (index + 1) % TAPS), 16'hffff, {"INDEX after a refused read, ", why});
    write_reg(REG_STICKY, STICKY_TAP_REFUSED);
    write_reg(REG_IRQ_STATUS, IRQ_TAP_REFUSED);
    expect_reg(REG_STICKY, 16'h0, STICKY_TAP_REFUSED, "sticky bit cleared by writing 1");
  endtask

  task automatic expect_refused_write(input int channel, input int lane, input int index, input string why);
    logic [15:0] words[$];
    write_reg(REG_TAP_SEL, tap_sel(lane, channel, index));
    words.push_back(16'h7fff);
    words.push_back(16'h7fff);
    u_spi.write_words(REG_TAP_WDATA_I, words);
    expect_reg(REG_STICKY, STICKY_TAP_REFUSED, STICKY_TAP_REFUSED, {"sticky bit after a refused write, ", why});
    expect_reg(REG_TAP_SEL, tap_sel(lane, channel, (index + 1) % TAPS), 16'hffff, {"INDEX after a refused write, ", why});
    write_reg(REG_STICKY, STICKY_TAP_REFUSED);
    write_reg(REG_IRQ_STATUS, IRQ_TAP_REFUSED);
  endtask

  task automatic wait_irq(input int limit_cycles);
    realtime deadline;
    deadline = $realtime + limit_cycles * period_ns;
    while (irq !== 1'b1 && $realtime < deadline)
      cycles(16);
  endtask

  // reset values of the whole map with the datapath in reset
  function automatic logic [15:0] reset_value(logic [6:0] address);
    case (address)
      REG_ID: return ID_VALUE;
      REG_CTRL: return CTRL_DP_RESET;
      REG_STATUS: return STATUS_DP_IN_RESET;
      REG_LOCK_WINDOW: return 16'h000a;
      REG_LOCK_LEVEL: return 16'h0a00;
      REG_UNLOCK_LEVEL: return 16'h0d00;
      REG_DD_LEVEL: return 16'h0c00;
      REG_TIMEOUT_TIMING: return 16'h0100;
      REG_TIMEOUT_BLIND: return 16'h1000;
      REG_TIMEOUT_DD: return 16'h0400;
      REG_AGC_CTRL: return 16'h80d2;
      REG_TIMING_GAIN: return 16'h0a04;
      REG_EQ_STEP: return 16'h0a0a;
      REG_CARRIER_GAIN: return 16'h0c06;
      7'h24, 7'h34: return 16'hadc8;
      7'h25, 7'h35: return 16'h3bcb;
      7'h26, 7'h36: return 16'h3a83;
      7'h27, 7'h37: return 16'h0066;
      default: return 16'h0;
    endcase
  endfunction

  // bits that a write sets, for every register that keeps what is written
  function automatic logic [15:0] write_mask(logic [6:0] address);
    case (address)
      REG_CTRL: return 16'h0031;
      REG_IRQ_MASK: return IRQ_ALL;
      REG_TAP_SEL: return 16'h0f17;
      REG_TAP_WDATA_I, REG_TAP_WDATA_Q: return 16'hffff;
      REG_LOCK_WINDOW: return 16'h000f;
      REG_LOCK_LEVEL, REG_UNLOCK_LEVEL, REG_DD_LEVEL: return 16'hffff;
      REG_TIMEOUT_TIMING, REG_TIMEOUT_BLIND, REG_TIMEOUT_DD: return 16'hffff;
      REG_AGC_CTRL: return 16'h83ff;
      REG_TIMING_GAIN, REG_EQ_STEP, REG_CARRIER_GAIN: return 16'h0f0f;
      7'h20, 7'h30: return 16'h0007;
      7'h24, 7'h25, 7'h26, 7'h34, 7'h35, 7'h36: return 16'hffff;
      7'h27, 7'h37: return 16'h00ff;
      default: return 16'h0;
    endcase
  endfunction

  task automatic expect_reset_map(input logic [6:0] first, input int count, input string what);
    logic [15:0] words[$];
    u_spi.read_words(first, count, words);
    check(words.size() == count, $sformatf("%s: read frame returned %0d words", what, words.size()));
    foreach (words[n])
      check(words[n] === reset_value(7'(first + n)),
            $sformatf("%s: register 0x%02h reads 0x%04h, reset value 0x%04h",
                      what, 7'(first + n), words[n], reset_value(7'(first + n))));
  endtask

  // Outputs while rst_n or the datapath reset holds the chip.
  function automatic void expect_outputs_idle(string what);
    check(sym_a_valid === 1'b0 && sym_b_valid === 1'b0 && sym_a_lock === 1'b0 && sym_b_lock === 1'b0,
          $sformatf("%s: valid %b %b, lock %b %b", what, sym_a_valid, sym_b_valid, sym_a_lock, sym_b_lock));
  endfunction

  // The first frame after rst_n may start 10 core cycles after its release.
  task automatic first_access_after_rst_n(input string what);
    #(10.0 * period_ns - period_ns * 0.3);
    expect_reset_map(REG_ID, 4, what);
  endtask

  // +verbose: status of both channels, read over SPI
  bit verbose = 0;

  task automatic report_status();
    logic [15:0] words[$];
    logic [15:0] global[$];
    if (!verbose)
      return;
    $display("%0.0f ns: %0d ADC clock edges, ADC codes %0d %0d", $realtime, adc_stimulus_pkg::clock_edges,
             adc_stimulus_pkg::next_code[0], adc_stimulus_pkg::next_code[1]);
    u_spi.read_words(REG_STATUS, 3, global);
    for (int channel = 0; channel < 2; channel++) begin
      u_spi.read_words(channel_reg(channel, CH_STATUS), 3, words);
      $display("%0.0f ns: channel %s state %0d status 0x%02h err_mean %0d agc %0d, words %0d matched %0d; STATUS 0x%02h STICKY 0x%02h IRQ 0x%03h",
               $realtime, (channel != 0) ? "b" : "a", words[0][2:0], words[0][7:4], words[1], words[2],
               (channel != 0) ? u_mon_b.words : u_mon_a.words, (channel != 0) ? u_mon_b.matched_words : u_mon_a.matched_words,
               global[0], global[1], global[2]);
    end
  endtask

  task automatic run_cycles(input int count);
    int step;
    step = verbose ? 4000 : count;
    while (count > 0) begin
      cycles((count < step) ? count : step);
      count -= step;
      report_status();
    end
  endtask

  // sustained workload from converged taps, 50,000 cycles from both locks
  task automatic test_workload();
    real rate_a;
    real rate_b;
    real rate;
    int window;
    int unsigned adc_edges;
    realtime window_start;
    int elapsed;
    window = 50000;
    watchdog_ns = 1.5e6;
    load_case("workload");
    power_on();
    start_converged(2'b11);
    // The window starts once both channels hold lock: each leaves TIMING only
    // when its timing loop has handed the rate offset to the integrator.
    wait_lock(2'b11, window);
    u_mon_a.start_window();
    u_mon_b.start_window();
    adc_edges = adc_stimulus_pkg::clock_edges;
    window_start = $realtime;
    run_cycles(window);
    adc_edges = adc_stimulus_pkg::clock_edges - adc_edges;
    elapsed = int'(($realtime - window_start) / period_ns);
    check(adc_edges >= elapsed / 2 - 1 && adc_edges <= elapsed / 2 + 1,
          $sformatf("%0d ADC clock edges in %0d core cycles", adc_edges, elapsed));
    rate_a = decoded_rate(0);
    rate_b = decoded_rate(1);
    rate = (rate_a < rate_b) ? rate_a : rate_b;
    $display("decoded words: channel a %0d, channel b %0d", u_mon_a.window_words, u_mon_b.window_words);
    $display("decoded rates: channel a %0.4f, channel b %0.4f Msym/s", rate_a, rate_b);
    $display("FIGURE sustained_msym_s %0.4f", rate);
    expect_decoding(0, 1000);
    expect_decoding(1, 1000);
    check(sym_a_lock === 1'b1 && sym_b_lock === 1'b1, "both channels locked at the end of the window");
    expect_reg(REG_STICKY, 16'h0, 16'hffff, "no tap refusal or output overflow");
    check(rate >= 5.36, $sformatf("sustained rate %0.4f Msym/s is below 5.36", rate));
  endtask

  // decoding from converged taps, both channels, words checked throughout
  task automatic test_decode(input string name, input int window, input int minimum_words, input bit signal_loss = 0,
                             input bit hysteresis = 0);
    watchdog_ns = 2.5e6;
    load_case(name);
    power_on();
    start_converged(2'b11);
    wait_lock(2'b11, window);
    run_cycles(window);
    expect_decoding(0, minimum_words);
    expect_decoding(1, minimum_words);
    expect_reg(REG_STICKY, 16'h0, 16'hffff, "no tap refusal or output overflow");
    expect_reg(REG_STATUS, STATUS_LOCK_A | STATUS_LOCK_B, 16'hffff, "both channels locked");
    for (int channel = 0; channel < 2; channel++)
      if (has_param({"pre_echo_symbols_", (channel != 0) ? "b" : "a"}))
        expect_pre_echo_equalized(channel);
    if (signal_loss)
      lose_signal(minimum_words);
    if (hysteresis)
      expect_lock_hysteresis();
  endtask

  // A channel with a pre-echo beyond one lane's precursor span must be
  // equalized as well as the lock asks: ERR_MEAN under LOCK_LEVEL. For a
  // Gaussian error the mean of |e_I| + |e_Q| is sqrt(8 / pi) sigma, which
  // gives the MER printed beside it.
  task automatic expect_pre_echo_equalized(input int channel);
    logic [15:0] mean;
    logic [15:0] level;
    real symbol_power;
    real mer_db;
    string name;
    name = (channel != 0) ? "b" : "a";
    read_reg(channel_reg(channel, CH_ERR_MEAN), mean);
    read_reg(REG_LOCK_LEVEL, level);
    symbol_power = case_qam256(channel) ? 170.0 : 168.0;
    mer_db = 10.0 * $log10(symbol_power * 4096.0 * 4096.0 / (3.14159265 / 4.0 * real'(mean) * real'(mean) + 1.0));
    $display("channel %s: pre-echo of %0d symbols at %0d dB, ERR_MEAN %0d (MER about %0.1f dB), LOCK_LEVEL %0d",
             name, param({"pre_echo_symbols_", name}), param({"pre_echo_db_", name}), mean, mer_db, level);
    $display("FIGURE pre_echo_mer_db %0.1f", mer_db);
    check(mean < level, $sformatf("channel %s with its pre-echo: ERR_MEAN %0d is not under LOCK_LEVEL %0d",
                                  name, mean, level));
  endtask

  // With UNLOCK_LEVEL at 0 every window after the lock is bad, so each
  // channel holds its lock for exactly four windows and then starts over.
  // The level is a setting, so both channels restart after it is written.
  task automatic expect_lock_hysteresis();
    realtime rise [2];
    realtime fall [2];
    realtime deadline;
    bit [1:0] entered;
    write_reg(REG_UNLOCK_LEVEL, 16'h0);
    for (int channel = 0; channel < 2; channel++) begin
      unwatch_channel(channel);
      write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_FREEZE | CH_DD_START));
      restart_stream(channel);
    end
    write_reg(REG_CTRL, CTRL_RESTART_A | CTRL_RESTART_B | CTRL_ENABLE_A | CTRL_ENABLE_B);
    for (int channel = 0; channel < 2; channel++) begin
      wait_state(channel, STATE_TIMING, 20000);
      load_channel_taps(channel);
    end
    for (int channel = 0; channel < 2; channel++)
      write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_DD_START));

    // the lock waits count from DD, so the channels' states are read until
    // both are there, one read between pin samples
    rise = '{0.0, 0.0};
    fall = '{0.0, 0.0};
    entered = 2'b00;
    dd_seen = '{0, 0};
    deadline = $realtime + stream_cycles_left(2'b11) * period_ns;
    while ((fall[0] == 0.0 || fall[1] == 0.0) && $realtime < deadline) begin
      if (entered != 2'b11)
        read_dd_once(entered);
      else
        @(negedge fwd_clk);
      if (rise[0] == 0.0 && sym_a_lock === 1'b1)
        rise[0] = $realtime;
      if (rise[0] != 0.0 && fall[0] == 0.0 && sym_a_lock !== 1'b1)
        fall[0] = $realtime;
      if (rise[1] == 0.0 && sym_b_lock === 1'b1)
        rise[1] = $realtime;
      if (rise[1] != 0.0 && fall[1] == 0.0 && sym_b_lock !== 1'b1)
        fall[1] = $realtime;
    end
    for (int channel = 0; channel < 2; channel++) begin
      real window_ns;
      real windows;
      string name;
      name = (channel != 0) ? "b" : "a";
      window_ns = (1 << lock_window) * 1.0e9 / real'(param({"symbol_rate_", name}));
      windows = (fall[channel] - rise[channel]) / window_ns;
      $display("channel %s locked at %0.0f ns and held the lock for %0.2f windows", name, rise[channel], windows);
      check(fall[channel] != 0.0 && windows > 3.5 && windows < 4.5,
            $sformatf("channel %s held its lock for %0.2f windows with UNLOCK_LEVEL at 0, expected 4", name,
                      (fall[channel] != 0.0) ? windows : 0.0));
    end
  endtask

  // Channel a's input falls silent. Its lock survives the first bad lock
  // windows and is lost within four, with its interrupt, while channel b
  // decodes on.
  task automatic lose_signal(input int minimum_words);
    int window_cycles;
    int state;
    logic [15:0] value;
    window_cycles = (1 << lock_window) * int'(1.0e9 / (period_ns * real'(param("symbol_rate_a"))) + 1);
    write_reg(REG_IRQ_MASK, IRQ_LOCK_LOST_A);
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
    unwatch_channel(0);
    for (int n = 0; n < adc_stimulus_pkg::length; n++)
      adc_stimulus_pkg::codes_a[n] = 10'h200;
    cycles(2 * window_cycles);
    check(sym_a_lock === 1'b1, "sym_a_lock fell within two lock windows of a lost signal");
    check(irq === 1'b0, "interrupt within two lock windows of a lost signal");
    cycles(5 * window_cycles);
    check(sym_a_lock === 1'b0, "sym_a_lock still high seven lock windows after the signal was lost");
    check(irq === 1'b1, "no lock-lost interrupt after the signal was lost");
    read_reg(REG_IRQ_STATUS, value);
    check((value & (IRQ_LOCK_LOST_A | IRQ_LOCK_LOST_B)) == IRQ_LOCK_LOST_A,
          $sformatf("interrupt causes 0x%04h after channel a lost its signal", value));
    channel_state(0, state);
    check(state != STATE_LOCKED, "channel a still LOCKED after it lost its signal");
    check(sym_b_lock === 1'b1, "sym_b_lock fell while channel a lost its signal");
    expect_decoding(1, 2 * minimum_words);
  endtask

  // Lock is granted in DD alone, and a channel can gain trellis sync before
  // it gets there, so its lock wait counts from the end of the first status
  // read that finds it in DD or later, the latest time at which it can have
  // entered DD, and until then from the start of the last read before DD.
  bit dd_seen [2] = '{0, 0};

  function automatic void note_state(int channel, int state, realtime asked);
    realtime mark;
    if (state < STATE_DD)
      mark = asked;
    else if (!dd_seen[channel]) begin
      dd_seen[channel] = 1;
      mark = $realtime;
    end
    else
      return;
    if (channel != 0)
      u_mon_b.enabled_from = mark;
    else
      u_mon_a.enabled_from = mark;
  endfunction

  // After FREEZE is cleared: poll the channels in mask until they reach DD,
  // which they do once their timing loops are ready, so that their lock
  // waits count from there.
  task automatic read_dd_once(inout bit [1:0] entered);
    int state;
    for (int channel = 0; channel < 2; channel++)
      if (!entered[channel]) begin
        realtime asked;
        asked = $realtime;
        channel_state(channel, state);
        note_state(channel, state, asked);
        entered[channel] = (state >= STATE_DD);
      end
  endtask

  task automatic wait_dd(input bit [1:0] mask, input int limit_cycles = 150000);
    bit [1:0] entered;
    realtime deadline;
    entered = ~mask;
    dd_seen = '{!mask[0] && dd_seen[0], !mask[1] && dd_seen[1]};
    deadline = $realtime + limit_cycles * period_ns;
    while (entered != 2'b11 && $realtime < deadline) begin
      read_dd_once(entered);
      if (entered != 2'b11)
        cycles(200);
    end
    check(entered == 2'b11, $sformatf("channels %b not in DD within %0d cycles of the release", ~entered & mask,
                                      limit_cycles));
  endtask

  // blind acquisition from the initial taps to lock
  task automatic test_blind();
    bit [1:0] locked;
    bit [1:0] seen_blind;
    realtime enabled;
    int poll;
    int timing_seen [2] = '{-1, -1};
    realtime deadline;
    logic [15:0] value;
    int state;
    load_case("blind", 0);
    watchdog_ns = has_param("blind_cycles") ? (param("blind_cycles") + 30000) * period_ns : 1.0e6;
    power_on();
    lock_window = 8;
    write_reg(REG_IRQ_MASK, IRQ_LOCK_GAINED_A | IRQ_LOCK_GAINED_B);
    write_settings();
    write_reg(channel_reg(0, CH_CTRL), channel_mode(0, 16'h0));
    write_reg(channel_reg(1, CH_CTRL), channel_mode(1, 16'h0));
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    locked = 2'b00;
    seen_blind = 2'b00;
    enabled = $realtime;
    poll = has_param("poll_cycles") ? int'(param("poll_cycles")) : 200;
    deadline = $realtime + (has_param("blind_cycles") ? param("blind_cycles") : 110000) * period_ns;
    // status reads every 200 cycles unless the case gives its own interval
    dd_seen = '{0, 0};
    while (locked != 2'b11 && $realtime < deadline) begin
      cycles(poll);
      report_status();
      for (int channel = 0; channel < 2; channel++)
        if (!locked[channel]) begin
          realtime asked;
          asked = $realtime;
          read_reg(channel_reg(channel, CH_STATUS), value);
          state = int'(value[2:0]);
          if ((value & CH_TIMING_LOCK) != 0 && timing_seen[channel] < 0)
            timing_seen[channel] = int'(($realtime - enabled) / period_ns);
          if (state == STATE_BLIND)
            seen_blind[channel] = 1;
          note_state(channel, state, asked);
        end
      if (irq === 1'b1) begin
        read_reg(REG_IRQ_STATUS, value);
        for (int channel = 0; channel < 2; channel++)
          if ((value & ((channel != 0) ? IRQ_LOCK_GAINED_B : IRQ_LOCK_GAINED_A)) != 0) begin
            check(!locked[channel], $sformatf("channel %s gained lock twice", (channel != 0) ? "b" : "a"));
            locked[channel] = 1;
            $display("channel %s locked at %0.0f ns", (channel != 0) ? "b" : "a", $realtime);
            channel_state(channel, state);
            check(state == STATE_LOCKED, $sformatf("channel %s in state %0d at its lock interrupt", (channel != 0) ? "b" : "a", state));
            // A clean channel can leave BLIND at the first window end after
            // it entered, between two reads, so such a case waives the check
            if (!has_param("quick_blind"))
              check(seen_blind[channel], $sformatf("channel %s locked without being seen in BLIND",
                                                   (channel != 0) ? "b" : "a"));
            watch_channel(channel);
            write_reg(REG_IRQ_STATUS, (channel != 0) ? IRQ_LOCK_GAINED_B : IRQ_LOCK_GAINED_A);
          end
        check((value & ~(IRQ_LOCK_GAINED_A | IRQ_LOCK_GAINED_B | IRQ_TIMEOUT_A | IRQ_TIMEOUT_B)) == 0,
              $sformatf("unexpected interrupt causes 0x%04h", value));
      end
    end
    $display("timing lock first seen %0d and %0d cycles after the enable", timing_seen[0], timing_seen[1]);
    check(locked == 2'b11, $sformatf("blind acquisition: channels locked %b within the case", locked));
    if (has_param("timing_lock_cycles"))
      for (int channel = 0; channel < 2; channel++)
        check(timing_seen[channel] >= 0 && timing_seen[channel] <= param("timing_lock_cycles") + poll,
              $sformatf("channel %s: timing lock first seen %0d cycles after the enable, allowed %0d and one read interval",
                        (channel != 0) ? "b" : "a", timing_seen[channel], param("timing_lock_cycles")));
    cycles(4);
    check(irq === 1'b0, "irq still high after clearing every cause");
    if (has_param("hold_cycles")) begin
      lock_seen = '{1, 1};
      watch_locks(int'(param("hold_cycles")));
      for (int channel = 0; channel < 2; channel++)
        check(lock_falls[channel] == 0, $sformatf("channel %s lost its lock %0d times after it locked",
                                                  (channel != 0) ? "b" : "a", lock_falls[channel]));
    end
    else
      cycles(6000);
    expect_decoding(0, 100);
    expect_decoding(1, 100);
  endtask

  // Sample both lock flags every 50 cycles for count cycles. A flag that
  // falls after it rose is counted.
  int lock_falls [2] = '{0, 0};
  bit lock_seen [2] = '{0, 0};

  task automatic watch_locks(input int count);
    logic [1:0] flags;
    for (int n = 0; n < count; n += 50) begin
      cycles(50);
      flags = {sym_b_lock === 1'b1, sym_a_lock === 1'b1};
      for (int channel = 0; channel < 2; channel++) begin
        if (flags[channel])
          lock_seen[channel] = 1;
        else if (lock_seen[channel]) begin
          lock_falls[channel]++;
          lock_seen[channel] = 0;
          $display("channel %s: lock fell at %0.0f ns", (channel != 0) ? "b" : "a", $realtime);
        end
      end
    end
  endtask

  // Bring-up from taps that the chip itself converged: both channels blind to
  // LOCKED, the case's settle_cycles more, frozen, every tap read back; then
  // rst_n, the settings again, the
  // taps written back while the channels wait in TIMING, FREEZE cleared, 5,000
  // cycles, both locks, and the 50,000-cycle workload. Every word with lock
  // high from the enable on must be a sent one, no lock may fall once risen,
  // and both channels must decode at the symbol rate over the workload.
  task automatic test_readback();
    logic [31:0] kept [2][LANES][TAPS];
    realtime released;
    realtime deadline;
    real rate;
    bit [1:0] locked;
    int state;
    bit reading;
    int settle;
    load_case("readback", 0);
    settle = param_or("settle_cycles", 0);
    watchdog_ns = (param_or("blind_cycles", 300000) + settle + 400000) * period_ns;
    power_on();
    write_settings();
    for (int channel = 0; channel < 2; channel++)
      write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, 16'h0));
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    deadline = $realtime + param_or("blind_cycles", 300000) * period_ns;
    while (locked != 2'b11 && $realtime < deadline) begin
      cycles(200);
      for (int channel = 0; channel < 2; channel++)
        if (!locked[channel]) begin
          realtime asked;
          asked = $realtime;
          channel_state(channel, state);
          note_state(channel, state, asked);
          locked[channel] = (state == STATE_LOCKED);
        end
    end
    check(locked == 2'b11, $sformatf("blind acquisition: channels locked %b within the case", locked));
    // With the host's wait (settle_cycles), both locks must also hold from
    // here through the tap reads, frozen on a steady signal, since a lost
    // lock restarts the channel and its taps would be read back from INIT's
    // values. Without it the taps are read at once, as the host of the
    // readback and nearby sets does.
    if (settle > 0) begin
      lock_seen = '{1, 1};
      watch_locks(settle);
    end
    for (int channel = 0; channel < 2; channel++)
      write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_FREEZE));
    reading = 1;
    if (settle > 0)
      fork
        while (reading)
          watch_locks(50);
      join_none
    for (int channel = 0; channel < 2; channel++)
      for (int lane = 0; lane < LANES; lane++)
        read_lane(channel, lane, kept[channel][lane]);
    reading = 0;
    $display("taps read back at %0.0f ns", $realtime);
    if (settle > 0) begin
      for (int channel = 0; channel < 2; channel++) begin
        channel_state(channel, state);
        check(lock_falls[channel] == 0 && state == STATE_LOCKED,
              $sformatf("channel %s: lock fell %0d times between the blind lock and the end of the tap reads, state %0d",
                        (channel != 0) ? "b" : "a", lock_falls[channel], state));
      end
      lock_seen = '{0, 0};
      lock_falls = '{0, 0};
    end

    pulse_rst_n(20);
    after_release();
    cycles(10);
    write_settings();
    for (int channel = 0; channel < 2; channel++)
      write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_FREEZE | CH_DD_START));
    // a channel may lock while frozen, as soon as the taps in place give
    // lock, so words are held to the sent ones from the enable on
    for (int channel = 0; channel < 2; channel++)
      watch_channel(channel);
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    for (int channel = 0; channel < 2; channel++) begin
      wait_state(channel, STATE_TIMING, 20000);
      for (int lane = 0; lane < LANES; lane++)
        write_lane(channel, lane, kept[channel][lane]);
    end
    for (int channel = 0; channel < 2; channel++)
      write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_DD_START));
    released = $realtime;
    $display("FREEZE cleared at %0.0f ns", released);

    wait_dd(2'b11);
    $display("both channels in DD %0.0f cycles after FREEZE was cleared", ($realtime - released) / period_ns);

    watch_locks(5000);
    wait_lock(2'b11, 60000);
    $display("both channels locked %0.0f cycles after FREEZE was cleared", ($realtime - released) / period_ns);
    lock_seen = '{1, 1};
    u_mon_a.start_window();
    u_mon_b.start_window();
    watch_locks(50000);
    for (int channel = 0; channel < 2; channel++) begin
      rate = decoded_rate(channel);
      $display("channel %s: %0d words in the workload, %0.4f Msym/s", (channel != 0) ? "b" : "a",
               (channel != 0) ? u_mon_b.window_words : u_mon_a.window_words, rate);
      check(lock_falls[channel] == 0, $sformatf("channel %s lost its lock %0d times", (channel != 0) ? "b" : "a",
                                                lock_falls[channel]));
      check(rate >= 0.99 * param_real({"symbol_rate_", (channel != 0) ? "b" : "a"}) / 1.0e6,
            $sformatf("channel %s decoded at %0.4f Msym/s over the workload", (channel != 0) ? "b" : "a", rate));
      expect_decoding(channel, 1000);
    end
    check(sym_a_lock === 1'b1 && sym_b_lock === 1'b1, "both channels locked at the end of the workload");
  endtask

  // every tap written and read back while the other channel decodes, and
  // refusals while a channel adapts
  task automatic test_taps();
    logic [31:0] tap;
    logic [31:0] expected;
    watchdog_ns = 2.5e6;
    load_case("workload");
    power_on();
    note_start();
    write_settings();
    write_reg(channel_reg(0, CH_CTRL), channel_mode(0, CH_FREEZE | CH_DD_START));
    write_reg(channel_reg(1, CH_CTRL), channel_mode(1, CH_FREEZE | CH_DD_START));
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    wait_state(0, STATE_TIMING, 20000);
    wait_state(1, STATE_TIMING, 20000);

    // Channel b adapts and decodes while every tap of frozen channel a is
    // written and read back. Channel b refuses its own taps, and a write of
    // full scale that got through would stop it decoding.
    load_channel_taps(1);
    release_channel(1);
    wait_dd(2'b10);
    for (int lane = 0; lane < LANES; lane++)
      check_lane_access(0, lane);
    expect_refused_read(1, FFE_LANES + 1, 5, "channel adapting");
    expect_refused_write(1, CENTRE_LANE, CENTRE_INDEX, "channel adapting");
    expect_refused_write(1, FFE_LANES, 0, "channel adapting");
    wait_lock(2'b10, DECODE_CYCLES);
    cycles(2000);

    // Channel a decodes, channel b frozen. Channel a first goes off and on
    // again, since its loops ran on random taps meanwhile.
    restart_stream(0);
    write_reg(REG_CTRL, CTRL_ENABLE_B);
    cycles(100);
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    wait_state(0, STATE_TIMING, 20000);
    load_channel_taps(0);
    release_channel(0);
    wait_dd(2'b01);
    wait_lock(2'b01, DECODE_CYCLES);
    write_reg(channel_reg(1, CH_CTRL), channel_mode(1, CH_FREEZE | CH_DD_START));
    read_tap(1, CENTRE_LANE, CENTRE_INDEX, tap);
    expected = case_taps[1][CENTRE_LANE][CENTRE_INDEX];
    check(tap[31:16] - expected[31:16] + 16'h0400 < 16'h0800 && tap[15:0] - expected[15:0] + 16'h0400 < 16'h0800,
          $sformatf("centre tap of b reads 0x%08h after adaptation from 0x%08h", tap, expected));
    // Channel b goes off before its taps are overwritten, since random taps
    // would cost it the lock and its initial taps would follow.
    unwatch_channel(1);
    write_reg(REG_CTRL, CTRL_ENABLE_A);
    for (int lane = 0; lane < LANES; lane++) begin
      if (verbose)
        $display("%0.0f ns: lane %0d of channel b", $realtime, lane);
      check_lane_access(1, lane);
    end
    cycles(500);
    expect_decoding(0, 300);
    expect_decoding(1, 300);
    expect_reg(REG_STICKY, 16'h0, STICKY_OVERFLOW_A | STICKY_OVERFLOW_B, "no output overflow");
  endtask

  // A random register value, except that TIMING_RATE_HI keeps the step
  // within 1.5 to 3.99, since the datapath later runs on what is written.
  function automatic logic [15:0] random_setting(logic [6:0] address);
    logic [15:0] value;
    value = 16'($urandom);
    if (address == channel_reg(0, CH_TIMING_RATE_HI) || address == channel_reg(1, CH_TIMING_RATE_HI))
      value[7:0] = 8'(8'h60 + $urandom_range(8'h9f));
    return value;
  endfunction

  // frames cut short, and spi_csn at the earliest time after each write
  task automatic test_spi_cut();
    logic [15:0] words[$];
    logic [15:0] value;
    logic [6:0] targets [14];
    logic [15:0] written [14];
    logic [31:0] lane_taps [TAPS];
    logic [31:0] read_back [TAPS];
    watchdog_ns = 6.0e5;
    power_on();

    // one-word frames cut at every edge before the last
    write_reg(REG_LOCK_LEVEL, 16'h1357);
    for (int cut = 1; cut < 24; cut++) begin
      words.delete();
      words.push_back(16'(16'h8000 + cut * 16'h0111));
      u_spi.frame(1'b0, REG_LOCK_LEVEL, 1, words, cut, 0.0);
      if (cut % 4 == 3 || cut > 20)
        expect_reg(REG_LOCK_LEVEL, 16'h1357, 16'hffff, $sformatf("write frame cut after edge %0d", cut));
    end
    expect_reg(REG_LOCK_LEVEL, 16'h1357, 16'hffff, "write frames cut short");

    // two-word frames: the first word lands, the second does not
    foreach (targets[n])
      targets[n] = 7'h0;
    for (int cut = 24; cut < 40; cut += 3) begin
      words.delete();
      words.push_back(16'(16'h2000 + cut));
      words.push_back(16'(16'h4000 + cut));
      write_reg(REG_DD_LEVEL, 16'h0bad);
      u_spi.frame(1'b0, REG_UNLOCK_LEVEL, 2, words, cut, 0.0);
      words.delete();
      u_spi.read_words(REG_UNLOCK_LEVEL, 2, words);
      check(words[0] === 16'(16'h2000 + cut) && words[1] === 16'h0bad,
            $sformatf("two-word frame cut after edge %0d: registers read 0x%04h 0x%04h", cut, words[0], words[1]));
    end

    // read frames cut anywhere change nothing
    for (int cut = 3; cut < 48; cut += 7) begin
      u_spi.frame(1'b1, REG_STICKY, 2, words, cut, 0.0);
      expect_reg(REG_LOCK_LEVEL, 16'h1357, 16'hffff, $sformatf("read frame cut after edge %0d", cut));
    end
    expect_reg(REG_STICKY, 16'h0, 16'hffff, "no side effect of cut reads");

    // earliest spi_csn over four core cycles in steps of a tenth
    targets = '{REG_LOCK_LEVEL, REG_UNLOCK_LEVEL, REG_DD_LEVEL, REG_TIMEOUT_TIMING, REG_TIMEOUT_BLIND,
                REG_TIMEOUT_DD, 7'h24, 7'h25, 7'h26, 7'h27, 7'h34, 7'h35, 7'h36, 7'h37};
    for (int step = 0; step < 40; step++) begin
      int slot;
      slot = step % 14;
      @(posedge clk);
      #(period_ns * (step % 10) / 10.0 + period_ns * (step / 10));
      written[slot] = random_setting(targets[slot]);
      words.delete();
      words.push_back(written[slot]);
      u_spi.frame(1'b0, targets[slot], 1, words, 0, 0.0);
      if (slot == 13 || step == 39)
        for (int n = 0; n <= slot; n++)
          expect_reg(targets[n], written[n], write_mask(targets[n]), $sformatf("write %0d with spi_csn at the earliest time", n));
    end

    // tap streams with the earliest spi_csn, channels off
    write_reg(REG_CTRL, 16'h0);
    for (int lane = 0; lane < LANES; lane += 2) begin
      foreach (lane_taps[k])
        lane_taps[k] = random_tap();
      write_frame(REG_TAP_SEL, tap_sel(lane, lane % 2, 0), 0, 0.0);
      words.delete();
      foreach (lane_taps[k]) begin
        words.push_back(lane_taps[k][31:16]);
        words.push_back(lane_taps[k][15:0]);
      end
      u_spi.frame(1'b0, REG_TAP_WDATA_I, 24, words, 0, 0.0);
      read_lane(lane % 2, lane, read_back);
      foreach (lane_taps[k])
        check(read_back[k] === lane_taps[k],
              $sformatf("streamed tap (lane %0d, %0d) reads 0x%08h, written 0x%08h", lane, k, read_back[k], lane_taps[k]));
    end

    // one tap per frame, the next frame right after, then a stream cut in its third word
    write_reg(REG_TAP_SEL, tap_sel(1, 1, 0));
    for (int k = 0; k < TAPS; k++) begin
      lane_taps[k] = random_tap();
      #(period_ns * k / 12.0);
      words.delete();
      words.push_back(lane_taps[k][31:16]);
      words.push_back(lane_taps[k][15:0]);
      u_spi.frame(1'b0, REG_TAP_WDATA_I, 2, words, 0, 0.0);
    end
    write_reg(REG_TAP_SEL, tap_sel(1, 1, 3));
    words.delete();
    words.push_back(16'h1111);
    words.push_back(16'h2222);
    words.push_back(16'h3333);
    words.push_back(16'h4444);
    u_spi.frame(1'b0, REG_TAP_WDATA_I, 4, words, 8 + 16 * 3 + 10, 0.0);
    lane_taps[3] = 32'h1111_2222;
    read_lane(1, 1, read_back);
    foreach (lane_taps[k])
      check(read_back[k] === lane_taps[k],
            $sformatf("tap (b, lane 1, %0d) reads 0x%08h, written 0x%08h", k, read_back[k], lane_taps[k]));
    expect_reg(REG_TAP_WDATA_I, 16'h3333, 16'hffff, "TAP_WDATA_I of a stream cut in its Q word");
    expect_reg(REG_STICKY, 16'h0, 16'hffff, "no refusal with the channels off");
    read_reg(REG_ID, value);
    check(value === ID_VALUE, $sformatf("ID reads 0x%04h at the end", value));
  endtask

  // rst_n: from a random start, at its minimum length, in mid-traffic, and
  // together with the other resets
  task automatic test_resets();
    watchdog_ns = 2.5e6;
    load_case("plain");

    // unknown start, then rst_n
    reset_from_unknown(12);
    cycles(1);
    expect_outputs_idle("after rst_n from an unknown state");
    check(irq === 1'b0, "irq high after rst_n");
    after_release();
    first_access_after_rst_n("first access after rst_n from an unknown state");

    // Every reset at once, each at its shortest: a CTRL write of the
    // datapath reset and both restarts, spi_csn high at its earliest, and
    // rst_n right after.
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    cycles(200);
    fork
      write_frame(REG_CTRL, CTRL_DP_RESET | CTRL_RESTART_A | CTRL_RESTART_B | CTRL_ENABLE_A | CTRL_ENABLE_B, 0, 0.0);
      begin
        @(u_spi.rising iff u_spi.edge_count == 24);
        cycles(2);
        pulse_rst_n(RESET_CYCLES);
      end
    join
    expect_outputs_idle("after every reset together");
    after_release();
    first_access_after_rst_n("after every reset together");
    expect_reset_map(7'h04, 6, "after every reset together");
    expect_reset_map(7'h20, 8, "after every reset together");

    // traffic, then rst_n of minimum length in the middle of it
    start_converged(2'b11);
    wait_lock(2'b11, DECODE_CYCLES);
    cycles(5000);
    expect_decoding(0, 100);
    expect_decoding(1, 100);
    #(period_ns * 0.37);
    pulse_rst_n(RESET_CYCLES);
    expect_outputs_idle("at the end of rst_n in mid-traffic");
    check(fwd_clk === 1'b0, "fwd_clk not low at the end of rst_n");
    after_release();
    first_access_after_rst_n("first access after rst_n in mid-traffic");
    expect_reset_map(REG_LOCK_WINDOW, 7, "after rst_n in mid-traffic");
    expect_reset_map(7'h18, 24, "after rst_n in mid-traffic");
    expect_reset_map(7'h30, 8, "after rst_n in mid-traffic");

    // traffic again after rst_n
    start_converged(2'b11);
    wait_lock(2'b11, DECODE_CYCLES);
    cycles(5000);
    expect_decoding(0, 200);
    expect_decoding(1, 200);
  endtask

  // datapath reset over the divider phases with the channels running,
  // refusals in it, and in mid-traffic
  task automatic test_dp_reset();
    logic [15:0] value;
    logic [31:0] tap;
    logic [31:0] kept;
    watchdog_ns = 4.0e6;
    load_case("plain");
    power_on();
    note_start();
    write_settings();
    write_reg(channel_reg(0, CH_CTRL), channel_mode(0, CH_FREEZE | CH_DD_START));
    write_reg(channel_reg(1, CH_CTRL), channel_mode(1, CH_FREEZE | CH_DD_START));
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    wait_state(0, STATE_TIMING, 20000);

    // Pulses that start at every half core cycle over four cycles, with the
    // word ports and fwd_clk checked throughout
    for (int step = 0; step < 8; step++) begin
      @(posedge clk);
      #(period_ns * step / 2.0);
      write_frame(REG_CTRL, CTRL_DP_RESET | CTRL_ENABLE_A | CTRL_ENABLE_B, 0, 0.0);
      cycles(8);
      expect_outputs_idle($sformatf("datapath reset %0d", step));
      read_reg(REG_STATUS, value);
      check(value === STATUS_DP_IN_RESET, $sformatf("STATUS reads 0x%04h in datapath reset", value));
      if (step == 0) begin
        expect_refused_read(0, CENTRE_LANE, CENTRE_INDEX, "datapath reset");
        expect_refused_read(1, FFE_LANES + 2, 11, "datapath reset");
        expect_reg(channel_reg(0, CH_STATUS), 16'h0, 16'hffff, "channel a status in datapath reset");
      end
      expect_outputs_idle($sformatf("datapath reset %0d, later", step));
      write_frame(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B, 0, 0.0);
      expect_reg(REG_STATUS, 16'h0, STATUS_DP_IN_RESET, "first access after the datapath reset");
      cycles(100);
    end
    fwd_check_running("datapath resets");

    // a refused write changes nothing: the channels stay off here, so no
    // initial taps cover the tap
    write_reg(REG_CTRL, 16'h0);
    write_reg(REG_TAP_SEL, tap_sel(FFE_LANES, 0, 7));
    kept = random_tap();
    write_pair(REG_TAP_WDATA_I, kept[31:16], kept[15:0]);
    write_reg(REG_CTRL, CTRL_DP_RESET);
    expect_refused_write(0, FFE_LANES, 7, "datapath reset");
    write_reg(REG_CTRL, 16'h0);
    read_tap(0, FFE_LANES, 7, tap);
    check(tap === kept, $sformatf("tap written 0x%08h reads 0x%08h after a refused write in datapath reset", kept, tap));

    // Traffic on the echo case, a datapath reset in the middle of it, and a
    // warm start. Channel b of that case has a strong DFE tap at entry 29.
    write_reg(REG_CTRL, CTRL_DP_RESET);
    load_case("carrier_echo");
    start_code = -1;
    start_converged(2'b11);
    wait_lock(2'b11, DECODE_CYCLES);
    cycles(5000);
    expect_decoding(0, 100);
    expect_decoding(1, 100);
    unwatch_channel(0);
    unwatch_channel(1);
    write_frame(REG_CTRL, CTRL_DP_RESET | CTRL_ENABLE_A | CTRL_ENABLE_B, 0, 0.0);
    cycles(8);
    expect_outputs_idle("datapath reset in mid-traffic");
    cycles(40);
    expect_outputs_idle("datapath reset in mid-traffic, later");
    warm_start();
    wait_lock(2'b11, DECODE_CYCLES);
    cycles(5000);
    expect_decoding(0, 200);
    expect_decoding(1, 200);
    fwd_check_running("the datapath reset in mid-traffic");
    expect_recorded_err_mean();

    // CTRL 0x0031 inside a burst of channel a, taking hold on each core edge
    // of a fwd_clk period in turn, with a warm start before each burst
    for (int edge_index = 0; edge_index < 4; edge_index++) begin
      if (edge_index > 0)
        warm_start();
      dp_reset_in_burst(edge_index);
    end
  endtask

  // The write's last spi_sclk edge is held until 3 ns after a core edge, and
  // the datapath reset takes hold on the fifth core edge after it. A burst
  // sends a word in about every second fwd_clk period for ten periods, so a
  // reset that takes hold at most two periods after its first word falls
  // inside it, with sym_a_valid high or low.
  localparam int DP_RESET_EDGES = 5;
  localparam int BURST_WAIT_PERIODS = 8000;

  task automatic dp_reset_in_burst(input int edge_index);
    int lead;
    int periods;
    bit was_valid;
    string what;
    what = $sformatf("datapath reset on edge %0d of a fwd_clk period", edge_index);
    lead = ((edge_index - DP_RESET_EDGES) % 4 + 4) % 4;
    u_spi.hold_edge = 24;
    u_spi.hold = 1;
    fork
      write_frame(REG_CTRL, CTRL_DP_RESET | CTRL_ENABLE_A | CTRL_ENABLE_B, 0, 0.0);
      begin
        wait (u_spi.holding);

        // first word of a burst on channel a, just after its launch
        was_valid = 1'b1;
        periods = 0;
        forever begin
          @(posedge fwd_clk);
          #(2.5);
          periods++;
          if ((sym_a_valid === 1'b1 && !was_valid) || periods > BURST_WAIT_PERIODS)
            break;
          was_valid = (sym_a_valid === 1'b1);
        end
        check(periods <= BURST_WAIT_PERIODS, $sformatf("%s: no burst of channel a", what));
        unwatch_channel(0);
        unwatch_channel(1);
        #(period_ns * lead + 0.5);
        u_spi.hold = 0;
      end
    join
    u_spi.hold_edge = 0;
    cycles(DP_RESET_EDGES + 8);
    expect_outputs_idle(what);
    check(sym_a_data === u_mon_a.last_word && sym_b_data === u_mon_b.last_word,
          $sformatf("%s: words %02h %02h on the pins, last taken %02h %02h", what, sym_a_data, sym_b_data,
                    u_mon_a.last_word, u_mon_b.last_word));
  endtask

  // ERR_MEAN of both channels after the warm start, against the values that
  // scripts/decoder_check.py recorded from this run of the RTL. The mean
  // error follows every equalizer sum, and a DFE decision that the decoder
  // keeps over the datapath reset changes the sums long after the warm start
  // but no decoded word. Like the words, it holds only from a start of all
  // zeros or all ones.
  task automatic expect_recorded_err_mean();
    logic [15:0] words[$];
    int file;
    string line;
    string name;
    int value;
    int recorded [string];
    file = $fopen({decoded_root, "/", test_name, "_err_mean.txt"}, "r");
    while (file != 0 && $fgets(line, file) > 0)
      if (line.substr(0, 1) != "//" && $sscanf(line, "%s %d", name, value) == 2)
        recorded[name] = value;
    if (file != 0)
      $fclose(file);
    for (int channel = 0; channel < 2; channel++) begin
      name = (channel != 0) ? "b" : "a";
      u_spi.read_words(channel_reg(channel, CH_STATUS), 2, words);
      $display("channel %s: ERR_MEAN %0d after the warm start", name, words[1]);
      if ($test$plusargs("verilator+rand+reset+2"))
        continue;
      checks++;
      if (!recorded.exists(name) || recorded[name] != int'(words[1])) begin
        failures++;
        $display("FAIL: channel %s: ERR_MEAN after the warm start is %0d, the reference's %0d", name,
                 words[1], recorded.exists(name) ? recorded[name] : -1);
      end
    end

    // the early windows of channel b, named b/1 on
    foreach (early_err_mean[n]) begin
      name = $sformatf("b/%0d", n + 1);
      $display("channel %s: ERR_MEAN %0d after the warm start began", name, early_err_mean[n]);
      if ($test$plusargs("verilator+rand+reset+2"))
        continue;
      checks++;
      if (!recorded.exists(name) || recorded[name] != int'(early_err_mean[n])) begin
        failures++;
        $display("FAIL: channel %s: ERR_MEAN after the warm start began is %0d, the reference's %0d", name,
                 early_err_mean[n], recorded.exists(name) ? recorded[name] : -1);
      end
    end
    if (!$test$plusargs("verilator+rand+reset+2") && recorded.exists($sformatf("b/%0d", early_err_mean.size() + 1))) begin
      failures++;
      $display("FAIL: channel b: %0d early ERR_MEAN values after the warm start began, the reference has more",
               early_err_mean.size());
    end
  endtask

  function automatic int strongest_tap(logic [31:0] taps [TAPS]);
    int best;
    int best_size;
    best = 0;
    best_size = -1;
    foreach (taps[k]) begin
      int size;
      size = abs16(taps[k][31:16]) + abs16(taps[k][15:0]);
      if (size > best_size) begin
        best = k;
        best_size = size;
      end
    end
    return best;
  endfunction

  function automatic int abs16(logic [15:0] value);
    return ($signed(value) < 0) ? -int'($signed(value)) : int'($signed(value));
  endfunction

  // With two lanes, channel b of the warm start below is still frozen while
  // its first decisions after the reset pass the saved echo tap, so nothing
  // but its mean error over the first lock window shows them. The host breaks
  // off b's first lane after EARLY_TAPS taps and reads b's ERR_MEAN over the
  // next windows. Each new value is held to the record with the others.
  localparam int EARLY_TAPS = 8;
  localparam int EARLY_READS = 8;
  logic [15:0] early_err_mean [$];

  task automatic read_early_err_mean();
    logic [15:0] mean;
    early_err_mean.delete();
    repeat (EARLY_READS) begin
      read_reg(channel_reg(1, CH_ERR_MEAN), mean);
      if (early_err_mean.size() == 0 || early_err_mean[$] != mean)
        early_err_mean.push_back(mean);
    end
  endtask

  // Warm start from a datapath reset: the host loads the taps that it kept
  // from the last session as soon as each channel reaches TIMING. It writes
  // channel b first, the last DFE lane first, and every lane from its
  // strongest tap on, as INDEX wraps from 11 to 0. The saved echo taps then
  // meet the tentative decisions that entered the DFE line in the first
  // symbols after the reset, which a start with zero DFE taps never shows.
  task automatic warm_start();
    for (int channel = 0; channel < 2; channel++) begin
      restart_stream(channel);
      write_reg(channel_reg(channel, CH_CTRL), channel_mode(channel, CH_FREEZE | CH_DD_START));
    end
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    for (int channel = 1; channel >= 0; channel--)
      for (int lane = LANES - 1; lane >= 0; lane--) begin
        logic [15:0] words[$];
        int first;
        first = strongest_tap(case_taps[channel][lane]);
        write_reg(REG_TAP_SEL, tap_sel(lane, channel, first));
        if (lane == LANES - 1)
          wait_state(channel, STATE_TIMING, 20000);
        for (int n = 0; n < TAPS; n++) begin
          words.push_back(case_taps[channel][lane][(first + n) % TAPS][31:16]);
          words.push_back(case_taps[channel][lane][(first + n) % TAPS][15:0]);
          if (FFE_LANES > 1 && channel == 1 && lane == LANES - 1 && n == EARLY_TAPS - 1) begin
            u_spi.write_words(REG_TAP_WDATA_I, words);
            words.delete();
            read_early_err_mean();
          end
        end
        u_spi.write_words(REG_TAP_WDATA_I, words);
      end
    for (int channel = 0; channel < 2; channel++)
      release_channel(channel);
    wait_dd(2'b11);
  endtask

  function automatic void fwd_check_running(string what);
    check(u_fwd.check && u_fwd.errors == 0, $sformatf("fwd_clk checks after %s", what));
  endfunction

  // channel restart in mid-traffic: the other channel goes on untouched
  task automatic test_restart();
    logic [15:0] value;
    watchdog_ns = 3.5e6;
    load_case("workload");
    power_on();

    // a restart writes the initial taps again and leaves the other channel
    note_start();
    write_settings();
    write_reg(channel_reg(0, CH_CTRL), channel_mode(0, CH_FREEZE | CH_DD_START));
    write_reg(REG_CTRL, CTRL_ENABLE_A);
    wait_state(0, STATE_TIMING, 20000);
    for (int lane = 0; lane < FFE_LANES; lane++)
      write_lane(0, lane, case_taps[0][lane]);
    write_lane(0, FFE_LANES + 1, case_taps[0][FFE_LANES + 1]);
    write_frame(REG_CTRL, CTRL_RESTART_A | CTRL_ENABLE_A, 0, 0.0);
    expect_reg(REG_CTRL, CTRL_ENABLE_A, 16'hffff, "first access after a restart");
    wait_state(0, STATE_TIMING, 20000);
    for (int lane = 0; lane < FFE_LANES; lane++)
      expect_initial_taps(0, lane);
    expect_initial_taps(0, FFE_LANES + 1);
    expect_reg(channel_reg(1, CH_STATUS), 16'h0, CH_STATE_MASK, "channel b stays off through a's restart");

    // restarts in mid-traffic, from a clean datapath
    write_reg(REG_CTRL, CTRL_DP_RESET);
    start_converged(2'b11);
    wait_lock(2'b11, DECODE_CYCLES);
    cycles(1000);
    write_reg(REG_IRQ_MASK, IRQ_LOCK_LOST_A);
    write_reg(channel_reg(0, CH_CTRL), channel_mode(0, CH_FREEZE | CH_DD_START));
    unwatch_channel(0);
    write_frame(REG_CTRL, CTRL_RESTART_A | CTRL_ENABLE_A | CTRL_ENABLE_B, 0, 0.0);
    expect_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B, 16'hffff, "first access after a restart");
    cycles(20);
    check(sym_a_lock === 1'b0, "sym_a_lock still high after the restart of channel a");
    check(irq === 1'b1, "no lock-lost interrupt after the restart of channel a");
    expect_reg(REG_IRQ_STATUS, IRQ_LOCK_LOST_A, IRQ_LOCK_LOST_A | IRQ_LOCK_LOST_B,
               "interrupt causes after the restart of channel a");
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
    wait_state(0, STATE_TIMING, 20000);
    for (int lane = 0; lane < FFE_LANES; lane++)
      expect_initial_taps(0, lane);
    expect_initial_taps(0, FFE_LANES + 1);

    // A channel that waited frozen on its initial taps starts again before
    // the host loads its taps, as at start-up.
    restart_stream(0);
    write_reg(REG_CTRL, CTRL_RESTART_A | CTRL_ENABLE_A | CTRL_ENABLE_B);
    wait_state(0, STATE_TIMING, 20000);
    load_channel_taps(0);
    release_channel(0);
    wait_dd(2'b01);
    wait_lock(2'b01, DECODE_CYCLES);
    cycles(5000);
    expect_decoding(0, 100);
    expect_decoding(1, 300);

    // channel b restarted, channel a goes on
    unwatch_channel(1);
    write_reg(REG_CTRL, CTRL_RESTART_B | CTRL_ENABLE_A | CTRL_ENABLE_B);
    cycles(20);
    check(sym_b_lock === 1'b0, "sym_b_lock still high after the restart of channel b");
    read_reg(channel_reg(1, CH_STATUS), value);
    check(int'(value[2:0]) <= STATE_TIMING, $sformatf("channel b in state %0d after its restart", value[2:0]));
    cycles(5000);
    expect_decoding(0, 200);

    // A restart brings a channel back from any state: channel b runs frozen
    // on random taps for a while, then adapts from them, then restarts and
    // takes its converged taps again, while channel a goes on. Every even
    // tap starts at full scale, so the updates meet both limits.
    write_reg(channel_reg(1, CH_CTRL), channel_mode(1, CH_FREEZE | CH_DD_START));
    wait_state(1, STATE_TIMING, 20000);
    for (int lane = 0; lane < LANES; lane++) begin
      logic [31:0] taps [TAPS];
      foreach (taps[k])
        taps[k] = (k % 2 != 0) ? random_tap() : full_scale_tap(k);
      write_lane(1, lane, taps);
    end
    cycles(5000);
    write_reg(channel_reg(1, CH_CTRL), channel_mode(1, CH_DD_START));
    cycles(SATURATION_CYCLES);
    write_reg(channel_reg(1, CH_CTRL), channel_mode(1, CH_FREEZE | CH_DD_START));
    for (int lane = 0; lane < LANES; lane++)
      for (int k = 0; k < TAPS; k += 2)
        expect_saturated_tap(1, lane, k);
    restart_stream(1);
    write_reg(REG_CTRL, CTRL_RESTART_B | CTRL_ENABLE_A | CTRL_ENABLE_B);
    wait_state(1, STATE_TIMING, 20000);
    load_channel_taps(1);
    release_channel(1);
    wait_dd(2'b10);
    wait_lock(2'b10, DECODE_CYCLES);
    cycles(5000);
    expect_decoding(1, 400);
    expect_decoding(0, 300);
  endtask

  localparam realtime RST_N_AFTER_RISE [3] = '{0.5, 2.2, 4.0};

  // rst_n in every cycle of the crossings: a completed write on its way to
  // the core, a read on its way back, and frames running through it
  task automatic test_reset_transfer();
    logic [15:0] words[$];
    bit bits[$];
    bit miso_bits[$];
    watchdog_ns = 6.0e5;
    power_on();

    // write to core: rst_n from the last edge on, one core cycle apart
    for (int delay = 0; delay < 12; delay++) begin
      fork
        write_frame(REG_LOCK_LEVEL, 16'h1234, 0, 0.0);
        begin
          @(u_spi.rising iff u_spi.edge_count == 24);
          #(period_ns * delay * 0.5);
          pulse_rst_n(RESET_CYCLES);
        end
      join
      after_release();
      first_access_after_rst_n($sformatf("rst_n %0.1f cycles after a write", delay * 0.5));
      expect_reg(REG_LOCK_LEVEL, reset_value(REG_LOCK_LEVEL), 16'hffff, $sformatf("rst_n %0.1f cycles after a write", delay * 0.5));
    end

    // core to SPI: rst_n during the dummy clocks of a read
    for (int edge_number = 8; edge_number <= 16; edge_number += 2) begin
      fork
        u_spi.frame(1'b1, REG_ID, 2, words, 0, 0.0);
        begin
          @(u_spi.rising iff u_spi.edge_count == edge_number);
          pulse_rst_n(RESET_CYCLES);
        end
      join
      check(words.size() == 2 && words[0] === 16'h0 && words[1] === 16'h0,
            $sformatf("read frame through rst_n at edge %0d returned data", edge_number));
      after_release();
      first_access_after_rst_n($sformatf("read through rst_n at edge %0d", edge_number));
    end

    // The rest of a frame that rst_n cut must never be decoded. Its bits are
    // zeros, so a frame taken up at any edge after the release would be a
    // write to 0x00 and then CTRL, which would clear DP_RESET.
    for (int edge_number = 2; edge_number <= 26; edge_number += 3) begin
      bits.delete();
      for (int k = 7; k >= 0; k--)
        bits.push_back(k == 7 ? 1'b1 : REG_LOCK_WINDOW[k]);
      while (bits.size() < edge_number + 56)
        bits.push_back(1'b0);
      fork
        u_spi.raw_frame(bits, miso_bits, 0, 0.0);
        begin
          @(u_spi.rising iff u_spi.edge_count == edge_number);
          #(3.0);
          pulse_rst_n(RESET_CYCLES);
        end
      join
      after_release();
      expect_reg(REG_CTRL, reset_value(REG_CTRL), 16'hffff, $sformatf("frame cut by rst_n at edge %0d", edge_number));
      expect_reg(REG_LOCK_LEVEL, reset_value(REG_LOCK_LEVEL), 16'hffff, $sformatf("frame cut by rst_n at edge %0d", edge_number));
    end

    // rst_n in each phase of the divided clocks
    for (int phase = 0; phase < 8; phase++) begin
      @(posedge fwd_clk);
      #(period_ns * phase * 0.5);
      pulse_rst_n(RESET_CYCLES);
      after_release();
      cycles(12);
      fwd_check_running($sformatf("rst_n in phase %0d", phase));
    end

    // rst_n shortly after the core edge that raises both divided clocks:
    // each ends that phase on the next core edge and then stays low
    foreach (RST_N_AFTER_RISE[k]) begin
      int unsigned adc_edges;
      @(posedge fwd_clk);
      #(RST_N_AFTER_RISE[k]);
      stop_checks();
      u_spi.quiet = 1;
      rst_n = 1'b0;
      #(period_ns + 0.1);
      adc_edges = adc_stimulus_pkg::clock_edges;
      check(fwd_clk === 1'b0 && !adc_stimulus_pkg::clock_high,
            $sformatf("rst_n %0.1f ns after the rising edge: fwd_clk %b, ADC clock %b a core cycle later",
                      RST_N_AFTER_RISE[k], fwd_clk, adc_stimulus_pkg::clock_high));
      cycles(RESET_CYCLES);
      check(adc_stimulus_pkg::clock_edges == adc_edges,
            $sformatf("rst_n %0.1f ns after the rising edge: %0d ADC clock edges while it was low",
                      RST_N_AFTER_RISE[k], adc_stimulus_pkg::clock_edges - adc_edges));
      #(period_ns * 0.3);
      rst_n = 1'b1;
      after_release();
      cycles(12);
      fwd_check_running($sformatf("rst_n %0.1f ns after the rising edge", RST_N_AFTER_RISE[k]));
    end
    first_access_after_rst_n("after the divider phases");
    u_spi.write(REG_LOCK_LEVEL, 16'h2468);
    expect_reg(REG_LOCK_LEVEL, 16'h2468, 16'hffff, "write after the resets");

    // Test mode, entered and left a core cycle into rst_n, once the divided
    // clocks have stopped: they stay low throughout, and the chip comes back
    // in its reset state.
    stop_checks();
    u_spi.quiet = 1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(1);
    test_mode = 1'b1;
    cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    begin
      int unsigned adc_edges;
      int fwd_high;
      adc_edges = adc_stimulus_pkg::clock_edges;
      fwd_high = 0;
      repeat (200) begin
        @(negedge clk);
        fwd_high += int'(fwd_clk !== 1'b0);
      end
      check(fwd_high == 0, $sformatf("fwd_clk not low in %0d of 200 cycles in test mode", fwd_high));
      check(adc_stimulus_pkg::clock_edges == adc_edges,
            $sformatf("%0d ADC clock edges in 200 cycles of test mode", adc_stimulus_pkg::clock_edges - adc_edges));
    end
    #(period_ns * 0.3);
    rst_n = 1'b0;
    cycles(1);
    test_mode = 1'b0;
    cycles(RESET_CYCLES);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    after_release();
    first_access_after_rst_n("first access after test mode");
    expect_reset_map(REG_LOCK_WINDOW, 7, "after test mode");
    fwd_check_running("test mode");
  endtask

  // Synthetic ADC codes: a channel repeats its high code for half_period
  // samples and then its low code for as many.
  function automatic void fill_codes(int channel, logic [9:0] high, logic [9:0] low, int half_period);
    for (int n = 0; n < SYNTHETIC_CODES; n++)
      if (channel != 0)
        adc_stimulus_pkg::codes_b[n] = ((n / half_period) % 2 == 0) ? high : low;
      else
        adc_stimulus_pkg::codes_a[n] = ((n / half_period) % 2 == 0) ? high : low;
    adc_stimulus_pkg::length = SYNTHETIC_CODES;
    adc_stimulus_pkg::restart(channel, 0);
  endfunction

  // core cycles with the pin high, sampled between clock edges
  task automatic count_high(input int count, output int high_a, output int high_b);
    high_a = 0;
    high_b = 0;
    repeat (count) begin
      @(negedge clk);
      high_a += int'(agc_a === 1'b1);
      high_b += int'(agc_b === 1'b1);
    end
  endtask

  // The density of ones on an AGC pin is its control word over 2^16, one bit
  // per ADC sample. Full scale leaves at most one sample in 65,536 low.
  task automatic expect_agc_density(input int count, input real density_a, input real density_b, input string what);
    int high [2];
    real expected [2];
    count_high(count, high[0], high[1]);
    expected = '{density_a, density_b};
    for (int channel = 0; channel < 2; channel++)
      check(high[channel] >= $rtoi(expected[channel] * count) - AGC_SLACK
            && high[channel] <= $rtoi(expected[channel] * count) + AGC_SLACK,
            $sformatf("%s: agc_%s high in %0d of %0d cycles, expected a density of %0.4f",
                      what, (channel != 0) ? "b" : "a", high[channel], count, expected[channel]));
  endtask

  // the AGC's power of each channel, twice the mean code magnitude
  task automatic expect_agc_power(input logic [15:0] power_a, input logic [15:0] power_b, input string what);
    expect_reg(channel_reg(0, CH_AGC_POWER), power_a, 16'hffff, {what, ", channel a"});
    expect_reg(channel_reg(1, CH_AGC_POWER), power_b, 16'hffff, {what, ", channel b"});
  endtask

  // AGC from synthetic codes: power readings, the control word held at its
  // reset value, and its limits at both ends. Channel a is silent while
  // channel b swings over the full scale (a negative code counts one step
  // low, so 0x000 weighs as much as 0x3ff); then channel b holds the most
  // negative code at half the ADC rate, where the mixer's cosine is -1.
  task automatic test_agc();
    write_reg(REG_CTRL, CTRL_DP_RESET);
    fill_codes(0, 10'h200, 10'h200, 1);
    fill_codes(1, 10'h3ff, 10'h000, 32);
    write_reg(REG_AGC_CTRL, AGC_TARGET_MAX);
    write_pair(channel_reg(1, CH_NCO_FREQ_LO), 16'h0000, 16'h0000);
    write_reg(REG_CTRL, 16'h0);
    cycles(3 * AGC_WINDOW_CYCLES);
    expect_agc_power(0, 1022, "AGC power of a silent and a full-scale channel");
    expect_agc_density(4096, 0.5, 0.5, "AGC disabled");

    write_reg(REG_CTRL, CTRL_DP_RESET);
    write_reg(REG_AGC_CTRL, AGC_ENABLE | AGC_TARGET_MAX);
    write_reg(REG_CTRL, 16'h0);
    cycles(AGC_SETTLE_WINDOWS * AGC_WINDOW_CYCLES);
    expect_agc_power(0, 1022, "AGC power at the highest target");
    expect_agc_density(4096, 1.0, 0.5, "AGC at the highest target");

    write_reg(REG_CTRL, CTRL_DP_RESET);
    fill_codes(1, 10'h000, 10'h000, 1);
    write_pair(channel_reg(1, CH_NCO_FREQ_LO), 16'h0000, 16'h8000);
    write_reg(REG_AGC_CTRL, AGC_ENABLE);
    write_reg(REG_CTRL, 16'h0);
    cycles(AGC_SETTLE_WINDOWS * AGC_WINDOW_CYCLES);
    expect_agc_power(0, 1022, "AGC power at target 0");
    expect_agc_density(4096, 0.5, 0.0, "AGC at target 0");
    write_reg(REG_CTRL, CTRL_DP_RESET);
  endtask

  // Silence at both inputs makes every sample zero, so the equalizer sum is
  // zero whatever the FFE taps hold, and with the DFE taps at zero each
  // symbol's error is the half level spacing in both dimensions: ERR_MEAN
  // reads exactly 16384 for 64-QAM (channel a) and 8192 for 256-QAM
  // (channel b). A constant input gives no timing lock either, so the
  // channels then wait in TIMING, where the timeouts act.
  localparam logic [31:0] SILENCE_TAP = 32'h1000_1000;
  localparam int SILENCE_TIMEOUT = 2;

  task automatic test_silence();
    logic [31:0] taps [TAPS];
    write_reg(REG_CTRL, CTRL_DP_RESET);
    fill_codes(0, 10'h200, 10'h200, 1);
    fill_codes(1, 10'h200, 10'h200, 1);
    write_reg(REG_LOCK_WINDOW, 16'd4);
    write_reg(REG_TIMEOUT_TIMING, 16'(SILENCE_TIMEOUT));

    // The zeros of the map test left a step of 0, which the front end allows
    // but no host would run, so both channels get the 5.36 Msym/s step.
    for (int channel = 0; channel < 2; channel++)
      write_pair(channel_reg(channel, CH_TIMING_RATE_LO), 16'h3a83, 16'h0066);
    write_reg(channel_reg(0, CH_CTRL), CH_FREEZE);
    write_reg(channel_reg(1, CH_CTRL), CH_FREEZE | CH_QAM256);
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);

    // every FFE tap of both channels non-zero
    foreach (taps[k])
      taps[k] = SILENCE_TAP;
    load_both_channels(taps, 1);
    expect_err_mean('{16'd16384, 16'd8192}, "silence");

    // Full scale at both inputs with the mixers at 0 Hz: the matched filter
    // clamps I at 2047, and Q carries the table's first sine step (6 of
    // 2047), a few LSB. One FFE tap of j LSB makes the FFE sum (-1, 7), the
    // derotator at phase 0 (cosine 2047, sine 6) gives z = (-1, 6), and the
    // errors are 8191 and 8186 for 64-QAM, 4095 and 4090 for 256-QAM. The
    // input turns to full scale only once that tap is in, because the
    // initial centre tap would give a large z that moves the carrier phase.
    // With z within a few LSB from the loop clear on, neither phase
    // detector moves it from 0.
    write_reg(REG_CTRL, CTRL_DP_RESET);
    write_pair(channel_reg(0, CH_NCO_FREQ_LO), 16'h0000, 16'h0000);
    write_pair(channel_reg(1, CH_NCO_FREQ_LO), 16'h0000, 16'h0000);
    write_reg(REG_CTRL, CTRL_ENABLE_A | CTRL_ENABLE_B);
    foreach (taps[k])
      taps[k] = 32'h0;
    taps[0] = 32'h0000_0001;
    load_both_channels(taps, 0);
    fill_codes(0, 10'h3ff, 10'h3ff, 1);
    fill_codes(1, 10'h3ff, 10'h3ff, 1);
    expect_err_mean('{16'd16377, 16'd8185}, "full scale at 0 Hz");

    // frozen in TIMING for longer than its timeout
    for (int channel = 0; channel < 2; channel++)
      expect_reg(channel_reg(channel, CH_STATUS), 16'(STATE_TIMING), CH_STATE_MASK | CH_TIMING_LOCK,
                 $sformatf("channel %s frozen in TIMING on a constant input", (channel != 0) ? "b" : "a"));
    expect_reg(REG_IRQ_STATUS, 16'h0, IRQ_TIMEOUT_A | IRQ_TIMEOUT_B, "timeout while frozen");
    expect_timeouts(0, 16'h0);
    expect_timeouts(1, CH_QAM256);
    write_reg(REG_CTRL, CTRL_DP_RESET);
    write_reg(REG_IRQ_MASK, 16'h0);
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
  endtask

  // The centre lane alone, or every FFE lane. The other lanes keep their
  // initial taps of zero.
  task automatic load_both_channels(input logic [31:0] taps [TAPS], input bit every_lane);
    for (int channel = 0; channel < 2; channel++) begin
      wait_state(channel, STATE_TIMING, 20000);
      for (int lane = every_lane ? 0 : CENTRE_LANE; lane < FFE_LANES; lane++)
        write_lane(channel, lane, taps);
    end
  endtask

  // ERR_MEAN of both channels over three windows, once the filters have
  // settled
  task automatic expect_err_mean(input logic [15:0] expected [2], input string what);
    cycles(2000);
    repeat (3) begin
      for (int channel = 0; channel < 2; channel++)
        expect_reg(channel_reg(channel, CH_ERR_MEAN), expected[channel], 16'hffff,
                   $sformatf("ERR_MEAN of channel %s from %s", (channel != 0) ? "b" : "a", what));
      cycles(500);
    end
  endtask

  // core cycles until irq is high, at most limit_cycles + 1
  task automatic cycles_to_irq(input int limit_cycles, output int count);
    count = 0;
    while (irq !== 1'b1 && count <= limit_cycles) begin
      @(posedge clk);
      count++;
    end
  endtask

  // A channel released from FREEZE in TIMING times out SILENCE_TIMEOUT units
  // of 1024 cycles later, and again as long after the INIT that follows.
  task automatic expect_timeouts(input int channel, input logic [15:0] mode);
    logic [15:0] cause;
    int limit;
    int first;
    int second;
    int interval;
    realtime first_time;
    string name;
    name = (channel != 0) ? "b" : "a";
    cause = (channel != 0) ? IRQ_TIMEOUT_B : IRQ_TIMEOUT_A;
    limit = SILENCE_TIMEOUT * 1024;
    write_reg(REG_IRQ_MASK, cause);
    write_reg(channel_reg(channel, CH_CTRL), mode);
    cycles_to_irq(limit + 200, first);
    first_time = $realtime;
    check(first >= limit - 24 && first <= limit + 40,
          $sformatf("channel %s timed out %0d cycles after FREEZE fell, limit %0d", name, first, limit));
    expect_reg(REG_IRQ_STATUS, cause, IRQ_ALL, $sformatf("interrupt causes after a timeout of channel %s", name));
    write_reg(REG_IRQ_STATUS, cause);
    check(irq === 1'b0, $sformatf("irq high after clearing the timeout of channel %s", name));
    cycles_to_irq(limit + 200, second);
    interval = int'(($realtime - first_time) / period_ns + 0.5);
    check(interval >= limit && interval <= limit + 64,
          $sformatf("channel %s timed out again %0d cycles after its first timeout, limit %0d", name, interval, limit));
    write_reg(channel_reg(channel, CH_CTRL), mode | CH_FREEZE);
    write_reg(REG_IRQ_STATUS, cause);
  endtask

  // register map, access types, interrupt, tap port with the channels off,
  // and the sequencer's initial taps
  task automatic test_registers();
    logic [15:0] words[$];
    logic [15:0] value;
    logic [31:0] lane_b [TAPS];
    logic [31:0] read_back [TAPS];
    watchdog_ns = 2.0e6;
    load_case("plain");

    reset_from_unknown(8);
    after_release();
    first_access_after_rst_n("first access after rst_n");
    expect_reset_map(7'h04, 6, "reset values");
    expect_reset_map(7'h0a, 120, "reset values, wrapping to 0x00");

    // every register written with ones, then zeros
    words.delete();
    for (int address = 'h0a; address <= 'h7f; address++)
      words.push_back(16'hffff);
    u_spi.write_words(7'h0a, words);
    u_spi.read_words(7'h0a, 118, words);
    foreach (words[n]) begin
      logic [6:0] address;
      address = 7'('h0a + n);
      check(words[n] === (write_mask(address) | reset_value(address) & ~write_mask(address)),
            $sformatf("register 0x%02h reads 0x%04h after writing ones", address, words[n]));
    end
    words.delete();
    for (int address = 'h0a; address <= 'h37; address++)
      words.push_back(16'h0000);
    u_spi.write_words(7'h0a, words);
    u_spi.read_words(7'h0a, 46, words);
    foreach (words[n]) begin
      logic [6:0] address;
      address = 7'('h0a + n);
      check(words[n] === (reset_value(address) & ~write_mask(address)),
            $sformatf("register 0x%02h reads 0x%04h after writing zeros", address, words[n]));
    end
    write_reg(REG_ID, 16'h0000);
    write_reg(REG_STATUS, 16'hffff);
    expect_reg(REG_ID, ID_VALUE, 16'hffff, "ID after a write");
    expect_reg(REG_STATUS, STATUS_DP_IN_RESET, 16'hffff, "STATUS after a write");
    write_reg(REG_CTRL, 16'hffff);
    expect_reg(REG_CTRL, 16'h0031, 16'hffff, "CTRL after writing ones");
    write_reg(REG_CTRL, CTRL_DP_RESET);
    write_reg(REG_IRQ_MASK, 16'hffff);
    expect_reg(REG_IRQ_MASK, IRQ_ALL, 16'hffff, "IRQ_MASK after writing ones");
    write_reg(REG_IRQ_MASK, 16'h0);
    write_reg(REG_TAP_SEL, 16'hfbfc);
    expect_reg(REG_TAP_SEL, 16'h0b14, 16'hffff, "TAP_SEL after a write");
    cycles(4);
    check(irq === 1'b0, "irq high with nothing pending");

    // refusals in datapath reset: INDEX wraps, causes and masks
    write_reg(REG_TAP_CMD, 16'hffff);
    expect_reg(REG_TAP_CMD, 16'h0, 16'hffff, "TAP_CMD reads 0");
    expect_reg(REG_TAP_SEL, 16'h0014, 16'hffff, "INDEX wraps from 11 to 0 after a refused read");
    expect_reg(REG_TAP_RDATA_I, 16'h0, 16'hffff, "refused read data");
    expect_reg(REG_STICKY, STICKY_TAP_REFUSED, 16'hffff, "sticky bit of a refused read");
    expect_reg(REG_IRQ_STATUS, IRQ_TAP_REFUSED, 16'hffff, "cause of a refused read");
    cycles(4);
    check(irq === 1'b0, "irq high with the cause masked");
    write_reg(REG_IRQ_MASK, IRQ_TAP_REFUSED);
    cycles(4);
    check(irq === 1'b1, "irq low with the cause unmasked");
    write_reg(REG_IRQ_STATUS, 16'hfeff);
    cycles(4);
    check(irq === 1'b1, "irq cleared by writing other bits");
    write_reg(REG_IRQ_STATUS, IRQ_TAP_REFUSED);
    cycles(4);
    check(irq === 1'b0, "irq still high after clearing its cause");
    expect_reg(REG_STICKY, STICKY_TAP_REFUSED, 16'hffff, "sticky bit kept after clearing the cause");
    write_reg(REG_STICKY, 16'hfffe);
    expect_reg(REG_STICKY, STICKY_TAP_REFUSED, 16'hffff, "sticky bit cleared by writing other bits");
    write_reg(REG_STICKY, STICKY_TAP_REFUSED);
    expect_reg(REG_STICKY, 16'h0, 16'hffff, "sticky bit after writing 1");
    write_pair(REG_TAP_WDATA_I, 16'hffff, 16'hffff);
    expect_reg(REG_TAP_SEL, 16'h0114, 16'hffff, "INDEX after a refused write");
    expect_reg(REG_STICKY, STICKY_TAP_REFUSED, 16'hffff, "sticky bit of a refused write");
    cycles(4);
    check(irq === 1'b1, "irq after a refused write");
    write_reg(REG_IRQ_STATUS, IRQ_ALL);
    write_reg(REG_STICKY, 16'hffff);
    write_reg(REG_IRQ_MASK, 16'h0);

    // datapath running, channels off: taps served, the sequencers stay off
    write_reg(REG_CTRL, 16'h0);
    expect_reg(REG_STATUS, 16'h0, 16'hffff, "STATUS with the datapath running");
    expect_reg(channel_reg(0, CH_STATUS), 16'h0, 16'hffff, "channel a off");
    check_lane_access(0, FFE_LANES + 2);
    check_lane_access(0, CENTRE_LANE);
    foreach (lane_b[k])
      lane_b[k] = random_tap();
    write_lane(1, 1, lane_b);
    expect_reg(REG_TAP_SEL, tap_sel(1, 1, 0), 16'hffff, "INDEX after a lane stream");
    expect_reg(REG_STICKY, 16'h0, 16'hffff, "no refusal with the channels off");

    // a lane or index that does not exist is refused
    begin
      logic [31:0] tap;
      read_tap(0, LANES, 0, tap);
      check(tap === 32'h0, $sformatf("read of lane %0d returns 0x%08h", LANES, tap));
      expect_reg(REG_STICKY, STICKY_TAP_REFUSED, 16'hffff, "sticky bit after a read of a lane that does not exist");
      write_reg(REG_STICKY, STICKY_TAP_REFUSED);
      read_tap(1, 0, 12, tap);
      check(tap === 32'h0, $sformatf("read of index 12 returns 0x%08h", tap));
      expect_reg(REG_STICKY, STICKY_TAP_REFUSED, 16'hffff, "sticky bit after a read of index 12");
      write_reg(REG_STICKY, STICKY_TAP_REFUSED);
      write_reg(REG_IRQ_STATUS, IRQ_TAP_REFUSED);
    end

    // channel a enabled: initial taps in INIT, channel b's kept
    write_reg(channel_reg(0, CH_CTRL), CH_FREEZE);
    write_reg(REG_CTRL, CTRL_ENABLE_A);
    wait_state(0, STATE_TIMING, 20000);
    expect_initial_taps(0, FFE_LANES + 2);
    expect_initial_taps(0, CENTRE_LANE);
    read_lane(1, 1, read_back);
    foreach (lane_b[k])
      check(read_back[k] === lane_b[k],
            $sformatf("tap (b, lane 1, %0d) reads 0x%08h after channel a's initial taps, written 0x%08h",
                      k, read_back[k], lane_b[k]));
    expect_reg(channel_reg(1, CH_STATUS), 16'h0, CH_STATE_MASK, "channel b stays off");
    write_reg(REG_CTRL, 16'h0);
    cycles(4);
    expect_reg(channel_reg(0, CH_STATUS), 16'h0, CH_STATE_MASK, "channel a off after ENABLE_A falls");

    test_agc();
    test_silence();
    read_reg(REG_ID, value);
    check(value === ID_VALUE, "ID at the end");
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_root));
    verbose = $test$plusargs("verbose");
    $display("test %s, clk period %0.3f ns", test_name, period_ns);
    load_references();
    case (test_name)
      "workload": test_workload();
      "qam64": test_decode("qam64", 10000, 200, 1);
      "carrier_echo": test_decode("carrier_echo", 10000, 200, 0, 1);
      "adjacent": test_decode("adjacent", 10000, 200);
      "kept": test_decode("kept", 50000, 1000);
      "blind": test_blind();
      "readback": test_readback();
      "taps": test_taps();
      "spi_cut": test_spi_cut();
      "resets": test_resets();
      "dp_reset": test_dp_reset();
      "restart": test_restart();
      "reset_transfer": test_reset_transfer();
      "registers": test_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_pass();
  end

endmodule
