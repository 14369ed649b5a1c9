// Unit bench of the whole equalizer (control, FIFO, FFE and DFE lanes, sum) against a reference computation

// Bench integers are often used in part (a channel bit, a 4-bit setting)
/* verilator lint_off UNUSEDSIGNAL */
// The reference state is updated at once inside clocked processes, and the
// stimulus drives the inputs with nonblocking assignments from initial blocks
/* verilator lint_off BLKSEQ */
/* verilator lint_off INITIALDLY */
/* verilator lint_off PROCASSINIT */

// The chip has one FFE lane; -GFFE_LANES=2 or 3 runs the chained lanes
module eq_top_tb #(
  parameter int FFE_LANES = 1
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int FFE_TAPS = 12 * FFE_LANES;
  localparam int DFE_TAPS = 36;
  localparam int LEVEL = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic dp_rst_n = 1'b1;

  always #3.65 clk = ~clk;

  // Bench-driven inputs
  logic [1:0]  seq_init_req = 2'b00;
  logic [1:0]  seq_run = 2'b00;
  logic [1:0]  run_request = 2'b00;
  logic [1:0]  seq_adapt_a = 2'b00;
  logic [1:0]  seq_adapt_b = 2'b00;
  logic [1:0]  loop_clear = 2'b00;
  logic        tr_valid = 1'b0;
  logic        tr_chan = 1'b0;
  logic        tr_ontime = 1'b0;
  logic [11:0] tr_i = 12'h0;
  logic [11:0] tr_q = 12'h0;
  logic [3:0]  cfg_mu_ffe;
  logic [3:0]  cfg_mu_dfe;
  logic [15:0] phase_a = 16'h0;
  logic [15:0] phase_b = 16'h0;
  logic        err_valid = 1'b0;
  logic        err_chan = 1'b0;
  logic        err_corner = 1'b0;
  logic        err_sign_i = 1'b0;
  logic        err_sign_q = 1'b0;
  logic        err_ffe_sign_i = 1'b0;
  logic        err_ffe_sign_q = 1'b0;
  logic        dec_valid = 1'b0;
  logic        dec_chan = 1'b0;
  logic signed [4:0] dec_new_i = 5'sd0;
  logic signed [4:0] dec_new_q = 5'sd0;
  logic [14:0][4:0]  dec_fix_i = '0;
  logic [14:0][4:0]  dec_fix_q = '0;
  logic        tap_req = 1'b0;
  logic        tap_we = 1'b0;
  logic [2:0]  tap_lane = 3'd0;
  logic        tap_chan = 1'b0;
  logic [3:0]  tap_index = 4'd0;
  logic [31:0] tap_wdata = 32'h0;

  // Equalizer outputs and internal links
  logic [1:0]  seq_init_done;
  logic        tap_done;
  logic        tap_refused;
  logic [31:0] tap_rdata;
  logic        eq_valid;
  logic        eq_chan;
  logic signed [17:0] eq_i;
  logic signed [17:0] eq_q;
  logic        sts_fifo_overflow;
  logic [1:0]  fifo_flush;
  logic        fifo_pop;
  logic        fifo_pop_chan;
  logic        fifo_pop_send;
  logic [1:0]  fifo_pair_ready;
  logic [1:0]  fifo_head_bad;
  logic        slot_start;
  logic        slot_chan;
  logic        slot_active;
  logic [1:0]  adapt_mode;
  logic        sum_chan;
  logic        dfe_slot_start;
  logic        dfe_slot_chan;
  logic        dfe_slot_active;
  logic [1:0]  dfe_adapt_mode;
  logic        err_use;
  logic [FFE_LANES-1:0]       ffe_tap_req;
  logic [3:0]                 ffe_tap_index;
  logic [FFE_LANES-1:0][31:0] ffe_tap_wdata;
  logic [FFE_LANES-1:0]       ffe_tap_done;
  logic [FFE_LANES-1:0][31:0] ffe_tap_rdata;
  logic [2:0]       dfe_tap_req;
  logic [3:0]       dfe_tap_index;
  logic [31:0]      dfe_tap_wdata;
  logic [2:0]       dfe_tap_done;
  logic [2:0][31:0] dfe_tap_rdata;
  logic             lane_tap_we;
  logic             lane_tap_chan;
  logic        smp_valid [FFE_LANES+1];
  logic        smp_chan [FFE_LANES+1];
  logic [11:0] smp_i [FFE_LANES+1];
  logic [11:0] smp_q [FFE_LANES+1];
  logic [FFE_LANES-1:0]       ffe_valid;
  logic [FFE_LANES-1:0][27:0] ffe_psum_i;
  logic [FFE_LANES-1:0][27:0] ffe_psum_q;
  logic [2:0]       dfe_valid;
  logic [2:0][25:0] dfe_psum_i;
  logic [2:0][25:0] dfe_psum_q;
  // lanes 1 and 2 have no tap-1 product, the outer line links end open, and
  // scan is not exercised here
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]       t1_valid;
  logic [2:0]       t1_chan;
  logic [3:0][1:0][9:0] line_link_last;
  logic [3:0][1:0][9:0] line_link_first;
  logic             scan_out [FFE_LANES];

  eq_ctrl #(.FFE_LANES(FFE_LANES)) u_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .dp_rst_n        (dp_rst_n),
    .seq_init_req    (seq_init_req),
    .seq_init_done   (seq_init_done),
    .seq_run         (seq_run),
    .seq_adapt_a     (seq_adapt_a),
    .seq_adapt_b     (seq_adapt_b),
    .loop_clear      (loop_clear),
    .fifo_flush      (fifo_flush),
    .fifo_pop        (fifo_pop),
    .fifo_pop_chan   (fifo_pop_chan),
    .fifo_pop_send   (fifo_pop_send),
    .fifo_pair_ready (fifo_pair_ready),
    .fifo_head_bad   (fifo_head_bad),
    .slot_start      (slot_start),
    .slot_chan       (slot_chan),
    .slot_active     (slot_active),
    .adapt_mode      (adapt_mode),
    .sum_chan        (sum_chan),
    .dfe_slot_start  (dfe_slot_start),
    .dfe_slot_chan   (dfe_slot_chan),
    .dfe_slot_active (dfe_slot_active),
    .dfe_adapt_mode  (dfe_adapt_mode),
    .err_valid       (err_valid),
    .err_chan        (err_chan),
    .err_corner      (err_corner),
    .err_use         (err_use),
    .tap_req         (tap_req),
    .tap_we          (tap_we),
    .tap_lane        (tap_lane),
    .tap_chan        (tap_chan),
    .tap_index       (tap_index),
    .tap_wdata       (tap_wdata),
    .tap_done        (tap_done),
    .tap_refused     (tap_refused),
    .tap_rdata       (tap_rdata),
    .ffe_tap_req     (ffe_tap_req),
    .ffe_tap_index   (ffe_tap_index),
    .ffe_tap_wdata   (ffe_tap_wdata),
    .ffe_tap_done    (ffe_tap_done),
    .ffe_tap_rdata   (ffe_tap_rdata),
    .dfe_tap_req     (dfe_tap_req),
    .dfe_tap_index   (dfe_tap_index),
    .dfe_tap_wdata   (dfe_tap_wdata),
    .dfe_tap_done    (dfe_tap_done),
    .dfe_tap_rdata   (dfe_tap_rdata),
    .lane_tap_we     (lane_tap_we),
    .lane_tap_chan   (lane_tap_chan)
  );

  sample_fifo u_fifo (
    .clk               (clk),
    .rst_n             (dp_rst_n),
    .scan_en           (1'b0),
    .tr_valid          (tr_valid),
    .tr_chan           (tr_chan),
    .tr_ontime         (tr_ontime),
    .tr_i              (tr_i),
    .tr_q              (tr_q),
    .flush             (fifo_flush),
    .pop               (fifo_pop),
    .pop_chan          (fifo_pop_chan),
    .pop_send          (fifo_pop_send),
    .pair_ready        (fifo_pair_ready),
    .head_bad          (fifo_head_bad),
    .smp_valid         (smp_valid[0]),
    .smp_chan          (smp_chan[0]),
    .smp_i             (smp_i[0]),
    .smp_q             (smp_q[0]),
    .sts_fifo_overflow (sts_fifo_overflow)
  );

  for (genvar l = 0; l < FFE_LANES; l++) begin : g_ffe
    ffe_lane u_lane (
      .clk           (clk),
      .rst_n         (dp_rst_n),
      .smp_in_valid  (smp_valid[l]),
      .smp_in_chan   (smp_chan[l]),
      .smp_in_i      (smp_i[l]),
      .smp_in_q      (smp_q[l]),
      .smp_out_valid (smp_valid[l+1]),
      .smp_out_chan  (smp_chan[l+1]),
      .smp_out_i     (smp_i[l+1]),
      .smp_out_q     (smp_q[l+1]),
      .slot_start    (slot_start),
      .slot_chan     (slot_chan),
      .slot_active   (slot_active),
      .err_valid     (err_use),
      .err_chan      (err_chan),
      .err_sign_i    (err_ffe_sign_i),
      .err_sign_q    (err_ffe_sign_q),
      .cfg_mu        (cfg_mu_ffe),
      .adapt_mode    (adapt_mode),
      .psum_valid    (ffe_valid[l]),
      .psum_i        (ffe_psum_i[l]),
      .psum_q        (ffe_psum_q[l]),
      .tap_req       (ffe_tap_req[l]),
      .tap_we        (lane_tap_we),
      .tap_chan      (lane_tap_chan),
      .tap_index     (ffe_tap_index),
      .tap_wdata     (ffe_tap_wdata[l]),
      .tap_done      (ffe_tap_done[l]),
      .tap_rdata     (ffe_tap_rdata[l]),
      .scan_en       (1'b0),
      .test_mode     (1'b0),
      .scan_in       (1'b0),
      .scan_out      (scan_out[l])
    );
  end

  assign line_link_last[0]  = '0;
  assign line_link_first[3] = '0;

  for (genvar l = 0; l < 3; l++) begin : g_dfe
    dfe_lane #(.LANE(l)) u_lane (
      .clk         (clk),
      .rst_n       (dp_rst_n),
      .scan_en     (1'b0),
      .slot_start  (dfe_slot_start),
      .slot_chan   (dfe_slot_chan),
      .slot_active (dfe_slot_active),
      .adapt_mode  (dfe_adapt_mode),
      .dec_valid   (dec_valid),
      .dec_chan    (dec_chan),
      .dec_new_i   (dec_new_i),
      .dec_new_q   (dec_new_q),
      .dec_fix_i   (dec_fix_i),
      .dec_fix_q   (dec_fix_q),
      .line_prev   (line_link_last[l]),
      .line_next   (line_link_first[l+1]),
      .line_last   (line_link_last[l+1]),
      .line_first  (line_link_first[l]),
      .err_valid   (err_use),
      .err_chan    (err_chan),
      .err_sign_i  (err_sign_i),
      .err_sign_q  (err_sign_q),
      .cfg_mu_dfe  (cfg_mu_dfe),
      .psum_valid  (dfe_valid[l]),
      .psum_i      (dfe_psum_i[l]),
      .psum_q      (dfe_psum_q[l]),
      .t1_valid    (t1_valid[l]),
      .t1_chan     (t1_chan[l]),
      .tap_req     (dfe_tap_req[l]),
      .tap_we      (lane_tap_we),
      .tap_chan    (lane_tap_chan),
      .tap_index   (dfe_tap_index),
      .tap_wdata   (dfe_tap_wdata),
      .tap_done    (dfe_tap_done[l]),
      .tap_rdata   (dfe_tap_rdata[l])
    );
  end

  // The loop-delay check can be shown to fail by holding the tap-1 strobe
  // back in the bench (+t1_delay=N).
  int         t1_delay = 0;
  logic [15:0] t1_valid_line = '0;
  logic [15:0] t1_chan_line = '0;
  logic        t1_valid_seen;
  logic        t1_chan_seen;

  always @(posedge clk) begin
    t1_valid_line <= {t1_valid_line[14:0], t1_valid[0]};
    t1_chan_line  <= {t1_chan_line[14:0], t1_chan[0]};
  end

  assign t1_valid_seen = t1_delay == 0 ? t1_valid[0] : t1_valid_line[t1_delay - 1];
  assign t1_chan_seen  = t1_delay == 0 ? t1_chan[0] : t1_chan_line[t1_delay - 1];

  eq_sum #(.FFE_LANES(FFE_LANES)) u_sum (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .ffe_valid  (ffe_valid),
    .sum_chan   (sum_chan),
    .ffe_psum_i (ffe_psum_i),
    .ffe_psum_q (ffe_psum_q),
    .dfe_valid  (dfe_valid),
    .dfe_psum_i (dfe_psum_i),
    .dfe_psum_q (dfe_psum_q),
    .phase_a    (phase_a),
    .phase_b    (phase_b),
    .t1_valid   (t1_valid_seen),
    .t1_chan    (t1_chan_seen),
    .eq_valid   (eq_valid),
    .eq_chan    (eq_chan),
    .eq_i       (eq_i),
    .eq_q       (eq_q)
  );

  // Sine and cosine of each channel's phase, for the reference
  logic signed [11:0] cos_ref [2];
  logic signed [11:0] sin_ref [2];

  sincos_table u_table_a (.clk(clk), .rst_n(rst_n), .phase(phase_a), .cos_out(cos_ref[0]), .sin_out(sin_ref[0]));
  sincos_table u_table_b (.clk(clk), .rst_n(rst_n), .phase(phase_b), .cos_out(cos_ref[1]), .sin_out(sin_ref[1]));

  // ------------------------------------------------------------------
  // Reference state per channel
  int  ffe_re [2][FFE_TAPS];
  int  ffe_im [2][FFE_TAPS];
  int  dfe_re [2][DFE_TAPS];
  int  dfe_im [2][DFE_TAPS];
  int  win_re [2][FFE_TAPS+2];
  int  win_im [2][FFE_TAPS+2];
  int  line_re [2][DFE_TAPS+1];
  int  line_im [2][DFE_TAPS+1];
  bit  fresh [2];
  bit  es_i [2];
  bit  es_q [2];
  bit  fs_i [2];
  bit  fs_q [2];
  int  expect_chan [$];
  int  expect_re [$];
  int  expect_im [$];
  int  errors = 0;
  int  checked = 0;
  int  updates = 0;
  int  cycle = 0;

  function automatic int sat(int value, int bits);
    int limit;
    limit = 1 << (bits - 1);
    if (value > limit - 1) return limit - 1;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic longint floor_div(longint value, int shift);
    return value >>> shift;
  endfunction

  function automatic longint wrap28(longint value);
    longint wrapped;
    wrapped = value & 64'hFFF_FFFF;
    if (wrapped >= 64'h800_0000) wrapped = wrapped - 64'h1000_0000;
    return wrapped;
  endfunction

  // The update steps: shifted right and rounded half away from zero
  function automatic int round_shift(int value, int shift);
    int half;
    half = (1 << shift) >> 1;
    if (value < 0) return -((-value + half) >>> shift);
    return (value + half) >>> shift;
  endfunction

  function automatic int level_of(int z);
    int v;
    v = 2 * int'(floor_div(longint'(z), 13)) + 1;
    if (v > 15) v = 15;
    if (v < -15) v = -15;
    return v;
  endfunction

  task automatic reset_reference(int c);
    for (int j = 0; j < FFE_TAPS; j++) begin
      ffe_re[c][j] = j == 12 * (FFE_LANES - 1) + 8 ? 16384 : 0;
      ffe_im[c][j] = 0;
    end
    for (int j = 0; j < DFE_TAPS; j++) begin
      dfe_re[c][j] = 0;
      dfe_im[c][j] = 0;
    end
  endtask

  // One active slot of channel c
  task automatic reference_slot(int c, int mid_re, int mid_im, int on_re, int on_im,
                                logic [1:0] ffe_mode, logic [1:0] dfe_mode, int cosine, int sine);
    int s_i;
    int s_q;
    int b1_re;
    int b1_im;
    longint f_re;
    longint f_im;
    longint r_re;
    longint r_im;
    longint d_re;
    longint d_im;
    b1_re = dfe_re[c][0];
    b1_im = dfe_im[c][0];
    if (fresh[c]) begin
      if (ffe_mode != 2'b00) begin
        updates++;
        s_i = fs_i[c] ? -1 : 1;
        s_q = fs_q[c] ? -1 : 1;
        for (int j = 0; j < FFE_TAPS; j++) begin
          ffe_re[c][j] = sat(ffe_re[c][j] - round_shift(s_i * win_re[c][j] + s_q * win_im[c][j], int'(cfg_mu_ffe)), 16);
          ffe_im[c][j] = sat(ffe_im[c][j] - round_shift(s_q * win_re[c][j] - s_i * win_im[c][j], int'(cfg_mu_ffe)), 16);
        end
      end
      if (dfe_mode != 2'b00) begin
        s_i = es_i[c] ? -1 : 1;
        s_q = es_q[c] ? -1 : 1;
        for (int j = 1; j <= DFE_TAPS; j++) begin
          dfe_re[c][j-1] = sat(dfe_re[c][j-1] - round_shift(64 * (s_i * line_re[c][j] + s_q * line_im[c][j]), int'(cfg_mu_dfe)), 16);
          dfe_im[c][j-1] = sat(dfe_im[c][j-1] - round_shift(64 * (s_q * line_re[c][j] - s_i * line_im[c][j]), int'(cfg_mu_dfe)), 16);
        end
      end
    end
    fresh[c] = 1'b0;

    for (int j = FFE_TAPS + 1; j >= 2; j--) begin
      win_re[c][j] = win_re[c][j-2];
      win_im[c][j] = win_im[c][j-2];
    end
    win_re[c][1] = mid_re;
    win_im[c][1] = mid_im;
    win_re[c][0] = on_re;
    win_im[c][0] = on_im;

    f_re = 0;
    f_im = 0;
    for (int j = 0; j < FFE_TAPS; j++) begin
      f_re += longint'(ffe_re[c][j]) * win_re[c][j] - longint'(ffe_im[c][j]) * win_im[c][j];
      f_im += longint'(ffe_re[c][j]) * win_im[c][j] + longint'(ffe_im[c][j]) * win_re[c][j];
    end
    // the lanes' sums wrap modulo 2^28, so F wraps beyond 2^19
    f_re = floor_div(wrap28(f_re), 8);
    f_im = floor_div(wrap28(f_im), 8);
    r_re = floor_div(f_re * cosine + f_im * sine, 11);
    r_im = floor_div(f_im * cosine - f_re * sine, 11);

    d_re = longint'(b1_re) * line_re[c][0] - longint'(b1_im) * line_im[c][0];
    d_im = longint'(b1_re) * line_im[c][0] + longint'(b1_im) * line_re[c][0];
    for (int j = 2; j <= DFE_TAPS; j++) begin
      d_re += longint'(dfe_re[c][j-1]) * line_re[c][j-1] - longint'(dfe_im[c][j-1]) * line_im[c][j-1];
      d_im += longint'(dfe_re[c][j-1]) * line_im[c][j-1] + longint'(dfe_im[c][j-1]) * line_re[c][j-1];
    end
    d_re = floor_div(d_re, 2);
    d_im = floor_div(d_im, 2);

    expect_chan.push_back(c);
    expect_re.push_back(sat(int'(r_re + d_re), 18));
    expect_im.push_back(sat(int'(r_im + d_im), 18));
  endtask

  // ------------------------------------------------------------------
  // Observation of the control's schedule
  int          slot_mid_re [2];
  int          slot_mid_im [2];
  int          slot_on_re [2];
  int          slot_on_im [2];
  bit          slot_half [2];
  logic [1:0]  slot_ffe_mode [2];
  logic [1:0]  slot_dfe_mode [2];
  int          slot_ref_at [2] = '{-1, -1};

  // Decoder model: decisions and errors a fixed time after each sum
  int          dec_delay = 5;
  int          fix_pct = 10;
  int          pending_at [$];
  int          pending_kind [$];
  int          pending_chan [$];
  int          pending_a [$];
  int          pending_b [$];
  int          pending_c [$];
  int          pending_d [$];
  int          pending_e [$];
  int          phase_at [2] = '{-1, -1};

  // Settled values: the line as it stands, sometimes with an entry rewritten
  task automatic drive_decision(int c, int v_i, int v_q);
    dec_valid <= 1'b1;
    dec_chan  <= c[0];
    dec_new_i <= 5'(v_i);
    dec_new_q <= 5'(v_q);
    for (int j = 0; j < 15; j++) begin
      int v;
      v = line_re[c][j];
      if ($urandom_range(999) < fix_pct) v = 2 * $urandom_range(15) - 15;
      dec_fix_i[j] <= 5'(v);
      v = line_im[c][j];
      if ($urandom_range(999) < fix_pct) v = 2 * $urandom_range(15) - 15;
      dec_fix_q[j] <= 5'(v);
    end
  endtask

  task automatic forget_in_flight();
    expect_chan.delete();
    expect_re.delete();
    expect_im.delete();
    pending_at.delete();
    pending_kind.delete();
    pending_chan.delete();
    pending_a.delete();
    pending_b.delete();
    pending_c.delete();
    pending_d.delete();
    pending_e.delete();
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < FFE_TAPS + 2; j++) begin
        win_re[c][j] = 0;
        win_im[c][j] = 0;
      end
      for (int j = 0; j <= DFE_TAPS; j++) begin
        line_re[c][j] = 0;
        line_im[c][j] = 0;
      end
      fresh[c] = 1'b0;
      slot_half[c] = 1'b0;
      slot_ref_at[c] = -1;
    end
  endtask

  always @(posedge clk) begin
    cycle++;
    err_valid <= 1'b0;
    dec_valid <= 1'b0;

    if (!dp_rst_n) begin
      forget_in_flight();
    end

    // the reference takes errors and decisions as the lanes should: in blind
    // mode only outer-corner decisions adapt
    if (err_use != (err_valid && (err_corner || (err_chan ? seq_adapt_b[1] : seq_adapt_a[1])))) begin
      $display("error strobe wrong at cycle %0d", cycle);
      errors++;
    end
    if (err_valid && (err_corner || (err_chan ? seq_adapt_b[1] : seq_adapt_a[1]))) begin
      fresh[err_chan] = 1'b1;
      es_i[err_chan]  = err_sign_i;
      es_q[err_chan]  = err_sign_q;
      fs_i[err_chan]  = err_ffe_sign_i;
      fs_q[err_chan]  = err_ffe_sign_q;
    end
    if (dec_valid) begin
      for (int j = DFE_TAPS; j >= 1; j--) begin
        line_re[dec_chan][j] = line_re[dec_chan][j-1];
        line_im[dec_chan][j] = line_im[dec_chan][j-1];
      end
      line_re[dec_chan][0] = int'(dec_new_i);
      line_im[dec_chan][0] = int'(dec_new_q);
      for (int j = 1; j <= 15; j++) begin
        line_re[dec_chan][j] = int'(signed'(dec_fix_i[j-1]));
        line_im[dec_chan][j] = int'(signed'(dec_fix_q[j-1]));
      end
    end

    // slot samples, modes and the reference four cycles into the slot; each
    // sample leaves the FIFO in push order, mid first, on-time second
    if (smp_valid[0]) begin
      check_fifo_order(int'(smp_chan[0]), {smp_i[0], smp_q[0]}, slot_half[smp_chan[0]]);
      if (!slot_half[smp_chan[0]]) begin
        slot_mid_re[smp_chan[0]] = int'(signed'(smp_i[0]));
        slot_mid_im[smp_chan[0]] = int'(signed'(smp_q[0]));
      end else begin
        slot_on_re[smp_chan[0]] = int'(signed'(smp_i[0]));
        slot_on_im[smp_chan[0]] = int'(signed'(smp_q[0]));
      end
      slot_half[smp_chan[0]] = !slot_half[smp_chan[0]];
    end
    if (slot_start && slot_active) begin
      slot_ffe_mode[slot_chan] = adapt_mode;
      slot_ref_at[slot_chan]   = cycle + 4;
    end
    if (dfe_slot_start && dfe_slot_active) begin
      slot_dfe_mode[dfe_slot_chan] = dfe_adapt_mode;
    end
    for (int c = 0; c < 2; c++) begin
      if (cycle == slot_ref_at[c]) begin
        reference_slot(c, slot_mid_re[c], slot_mid_im[c], slot_on_re[c], slot_on_im[c],
                       slot_ffe_mode[c], slot_dfe_mode[c], int'(cos_ref[c]), int'(sin_ref[c]));
      end
    end

    // decoder model: decisions and errors due now
    while (pending_at.size() != 0 && pending_at[0] == cycle) begin
      int kind;
      int c;
      int a;
      int b;
      void'(pending_at.pop_front());
      kind = pending_kind.pop_front();
      c = pending_chan.pop_front();
      a = pending_a.pop_front();
      b = pending_b.pop_front();
      if (kind == 0) begin
        drive_decision(c, a, b);
        void'(pending_c.pop_front());
        void'(pending_d.pop_front());
        void'(pending_e.pop_front());
      end else begin
        err_valid      <= 1'b1;
        err_chan       <= c[0];
        err_sign_i     <= a != 0;
        err_sign_q     <= b != 0;
        err_ffe_sign_i <= pending_c.pop_front() != 0;
        err_ffe_sign_q <= pending_d.pop_front() != 0;
        err_corner     <= pending_e.pop_front() != 0;
      end
    end

    // the carrier phase moves after each sum
    for (int c = 0; c < 2; c++) begin
      if (cycle == phase_at[c]) begin
        if (c == 0) phase_a <= phase_a + 16'($urandom_range(600) - 300);
        else phase_b <= phase_b + 16'($urandom_range(600) - 300);
      end
    end

    if (eq_valid) begin
      check_sum();
    end
  end

  task automatic check_sum();
    int want_c;
    int want_re;
    int want_im;
    int v_i;
    int v_q;
    int e_i;
    int e_q;
    int c;
    longint t_i;
    longint t_q;
    c = int'(eq_chan);
    if (expect_re.size() == 0) begin
      $error("sum with none expected");
      errors++;
    end else begin
      want_c  = expect_chan.pop_front();
      want_re = expect_re.pop_front();
      want_im = expect_im.pop_front();
      checked++;
      if (want_c != c || want_re != int'(eq_i) || want_im != int'(eq_q)) begin
        errors++;
        if (errors < 10) begin
          $display("MISMATCH at cycle %0d: chan %0d got %0d %0d, want chan %0d %0d %0d", cycle,
                   c, eq_i, eq_q, want_c, want_re, want_im);
        end
      end
    end

    // decision, error and the error rotated back by the same phase
    v_i = level_of(int'(eq_i));
    v_q = level_of(int'(eq_q));
    e_i = int'(eq_i) - LEVEL * v_i;
    e_q = int'(eq_q) - LEVEL * v_q;
    t_i = longint'(e_i) * cos_ref[c] - longint'(e_q) * sin_ref[c];
    t_q = longint'(e_i) * sin_ref[c] + longint'(e_q) * cos_ref[c];
    // cycle already counts the next cycle, one after the sum
    pending_at.push_back(cycle + dec_delay - 1);
    pending_kind.push_back(0);
    pending_chan.push_back(c);
    pending_a.push_back(v_i);
    pending_b.push_back(v_q);
    pending_c.push_back(0);
    pending_d.push_back(0);
    pending_e.push_back(0);
    pending_at.push_back(cycle + 4);
    pending_kind.push_back(1);
    pending_chan.push_back(c);
    pending_a.push_back(int'(e_i < 0));
    pending_b.push_back(int'(e_q < 0));
    pending_c.push_back(int'(t_i < 0));
    pending_d.push_back(int'(t_q < 0));
    pending_e.push_back(int'((v_i == 15 || v_i == -15) && (v_q == 15 || v_q == -15)));
    sort_pending();
    sort_pending();
    phase_at[c] = cycle + 2;
  endtask

  // Queues stay in time order
  task automatic sort_pending();
    int n;
    n = pending_at.size();
    for (int a = n - 1; a > 0; a--) begin
      if (pending_at[a] < pending_at[a-1]) begin
        int t;
        t = pending_at[a]; pending_at[a] = pending_at[a-1]; pending_at[a-1] = t;
        t = pending_kind[a]; pending_kind[a] = pending_kind[a-1]; pending_kind[a-1] = t;
        t = pending_chan[a]; pending_chan[a] = pending_chan[a-1]; pending_chan[a-1] = t;
        t = pending_a[a]; pending_a[a] = pending_a[a-1]; pending_a[a-1] = t;
        t = pending_b[a]; pending_b[a] = pending_b[a-1]; pending_b[a-1] = t;
        t = pending_c[a]; pending_c[a] = pending_c[a-1]; pending_c[a-1] = t;
        t = pending_d[a]; pending_d[a] = pending_d[a-1]; pending_d[a-1] = t;
        t = pending_e[a]; pending_e[a] = pending_e[a-1]; pending_e[a-1] = t;
      end
    end
  endtask

  // seq_run leaves a clocked process, as from the sequencer's flop. Written
  // from the initial block, it reached the FIFO's pointers in Verilator at the
  // edge where it changed but not the latches of the entries' clock gates, so
  // a write went missing there.
  always @(posedge clk) begin
    seq_run <= run_request;
  end

  // ------------------------------------------------------------------
  // Samples from timing recovery: mid and on-time in turn, sometimes one lost
  logic [24:0] pushed_queue [2][$];
  int          discarded = 0;

  task automatic check_fifo_order(int c, logic [23:0] value, bit ontime);
    bit found;
    found = 1'b0;
    while (pushed_queue[c].size() != 0 && !found) begin
      logic [24:0] entry;
      entry = pushed_queue[c].pop_front();
      if (entry[23:0] == value) begin
        found = 1'b1;
        if (entry[24] != ontime) begin
          $display("FIFO gave chan %0d a sample out of step at cycle %0d", c, cycle);
          errors++;
        end
      end else begin
        discarded++;
      end
    end
    if (!found) begin
      $display("FIFO gave chan %0d a sample never pushed at cycle %0d", c, cycle);
      errors++;
    end
  endtask

  int  sample_pct = 15;
  int  skip_pct = 1;
  bit  next_ontime [2];
  int  pushed = 0;

  // Paced samples: each channel one sample every 11 to 14 cycles (12.5 on
  // the mean), as timing recovery delivers them at 5.45 Msym/s, where the
  // random draws above can bunch up beyond the FIFO's depth.
  bit  paced = 1'b0;
  int  pace_wait [2] = '{0, 6};

  logic [24:0] sample_value;

  function automatic bit sample_due(output int c);
    c = $urandom_range(1);
    if (!paced) begin
      return $urandom_range(99) < sample_pct;
    end
    for (int k = 0; k < 2; k++) begin
      if (pace_wait[k] > 0) pace_wait[k]--;
    end
    c = pace_wait[0] == 0 ? 0 : 1;
    if (pace_wait[c] != 0) begin
      return 1'b0;
    end
    pace_wait[c] = 10 + $urandom_range(3);
    return 1'b1;
  endfunction

  always @(posedge clk) begin
    int c;
    // the FIFO takes a sample when its channel is not flushed
    if (tr_valid && !fifo_flush[tr_chan]) begin
      pushed_queue[tr_chan].push_back({tr_ontime, tr_i, tr_q});
    end
    tr_valid <= 1'b0;
    if (dp_rst_n && sample_due(c)) begin
      if (!paced && $urandom_range(999) < skip_pct * 10) begin
        next_ontime[c] = !next_ontime[c];
      end
      tr_valid  <= 1'b1;
      tr_chan   <= c[0];
      tr_ontime <= next_ontime[c];
      sample_value = {next_ontime[c], 12'($urandom_range(3000) - 1500), 12'($urandom_range(3000) - 1500)};
      tr_i      <= sample_value[23:12];
      tr_q      <= sample_value[11:0];
      next_ontime[c] = !next_ontime[c];
      pushed++;
    end
  end

  // ------------------------------------------------------------------
  // Tap access through the control
  int refused = 0;
  int accesses = 0;

  task automatic tap_access(int lane, bit write, int c, int index, int value, output int rdata, output bit was_refused);
    int waited;
    @(posedge clk);
    tap_req   <= 1'b1;
    tap_we    <= write;
    tap_lane  <= 3'(lane);
    tap_chan  <= c[0];
    tap_index <= 4'(index);
    tap_wdata <= value;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!tap_done && waited < 60);
    if (!tap_done) begin
      $error("tap access lane %0d chan %0d index %0d not answered within 60 cycles", lane, c, index);
      errors++;
    end
    rdata = int'(tap_rdata);
    was_refused = tap_refused;
    accesses++;
    if (was_refused) refused++;
    tap_req <= 1'b0;
  endtask

  task automatic write_tap(int lane, int c, int k, int re, int im);
    int unused;
    bit no;
    tap_access(lane, 1'b1, c, k, {re[15:0], im[15:0]}, unused, no);
    if (no) begin
      $display("write refused: lane %0d chan %0d tap %0d", lane, c, k);
      errors++;
    end else if (lane < FFE_LANES) begin
      ffe_re[c][12 * lane + k] = re;
      ffe_im[c][12 * lane + k] = im;
    end else begin
      dfe_re[c][12 * (lane - FFE_LANES) + k] = re;
      dfe_im[c][12 * (lane - FFE_LANES) + k] = im;
    end
  endtask

  task automatic check_taps(int c);
    int word;
    bit no;
    int want_re;
    int want_im;
    for (int l = 0; l < FFE_LANES + 3; l++) begin
      for (int k = 0; k < 12; k++) begin
        tap_access(l, 1'b0, c, k, 0, word, no);
        if (l < FFE_LANES) begin
          want_re = ffe_re[c][12 * l + k];
          want_im = ffe_im[c][12 * l + k];
        end else begin
          want_re = dfe_re[c][12 * (l - FFE_LANES) + k];
          want_im = dfe_im[c][12 * (l - FFE_LANES) + k];
        end
        if (no || int'(signed'(word[31:16])) != want_re || int'(signed'(word[15:0])) != want_im) begin
          errors++;
          if (errors < 10) begin
            $display("TAP MISMATCH chan %0d lane %0d tap %0d: got %0d %0d (refused %0d), want %0d %0d",
                     c, l, k, int'(signed'(word[31:16])), int'(signed'(word[15:0])), no, want_re, want_im);
          end
        end
      end
    end
  endtask

  task automatic expect_refusal(int lane, bit write, int c, int k);
    int word;
    bit no;
    tap_access(lane, write, c, k, 32'h1234_5678, word, no);
    if (!no || word != 0) begin
      $display("access lane %0d chan %0d tap %0d not refused (refused %0d, data %h)", lane, c, k, no, word);
      errors++;
    end
  endtask

  task automatic init_channel(int c);
    int waited;
    @(posedge clk);
    seq_init_req[c] <= 1'b1;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!seq_init_done[c] && waited < 80);
    if (!seq_init_done[c]) begin
      $display("initial taps of channel %0d not done", c);
      errors++;
    end
    seq_init_req[c] <= 1'b0;
    reset_reference(c);
  endtask

  // ------------------------------------------------------------------
  int seed = 1;
  int symbols = 300;

  initial begin
    int mu;
    int mu_dfe;
    int word;
    bit no;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mu=%d", mu)) mu = 3;
    if (!$value$plusargs("mu_dfe=%d", mu_dfe)) mu_dfe = 7;
    if (!$value$plusargs("t1_delay=%d", t1_delay)) t1_delay = 0;
    if (!$value$plusargs("dec_delay=%d", dec_delay)) dec_delay = 5;
    void'($urandom(seed));
    cfg_mu_ffe = 4'(mu);
    cfg_mu_dfe = 4'(mu_dfe);
    for (int c = 0; c < 2; c++) begin
      for (int j = 0; j < FFE_TAPS + 2; j++) begin
        win_re[c][j] = 0;
        win_im[c][j] = 0;
      end
      for (int j = 0; j <= DFE_TAPS; j++) begin
        line_re[c][j] = 0;
        line_im[c][j] = 0;
      end
      fresh[c] = 1'b0;
    end
    #1ns;
    rst_n = 1'b0;
    dp_rst_n = 1'b0;
    repeat (20) @(posedge clk);
    rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // an access while the datapath is in reset is refused
    expect_refusal(0, 1'b0, 0, 3);
    dp_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // initial taps, then random ones over the access port
    init_channel(0);
    init_channel(1);
    check_taps(0);
    for (int c = 0; c < 2; c++) begin
      for (int n = 0; n < 20; n++) begin
        int l;
        l = $urandom_range(FFE_LANES + 2);
        if (l < FFE_LANES) begin
          write_tap(l, c, $urandom_range(11), $urandom_range(3000) - 1500, $urandom_range(3000) - 1500);
        end else begin
          write_tap(l, c, $urandom_range(11), $urandom_range(800) - 400, $urandom_range(800) - 400);
        end
      end
    end
    check_taps(1);

    // channel A adapts while channel B runs frozen and takes tap accesses
    seq_adapt_a <= 2'b10;
    run_request = 2'b11;
    repeat (400) @(posedge clk);
    for (int n = 0; n < 40; n++) begin
      int l;
      l = $urandom_range(FFE_LANES + 2);
      write_tap(l, 1, $urandom_range(11), $urandom_range(1000) - 500, $urandom_range(1000) - 500);
    end
    check_taps(1);
    expect_refusal(0, 1'b1, 0, 5);
    expect_refusal(FFE_LANES + 1, 1'b0, 0, 2);
    expect_refusal(FFE_LANES + 3, 1'b0, 1, 2);
    expect_refusal(0, 1'b0, 1, 12);

    // both adapt, channel B blind
    seq_adapt_b <= 2'b01;
    repeat (symbols * 24) @(posedge clk);

    // frozen, and every tap read back
    seq_adapt_a <= 2'b00;
    seq_adapt_b <= 2'b00;
    repeat (60) @(posedge clk);
    check_taps(0);
    check_taps(1);

    // a request pending when the datapath reset comes is refused
    run_request = 2'b00;
    repeat (60) @(posedge clk);
    wait (u_ctrl.frame == 5'd17);
    fork
      begin
        tap_access(FFE_LANES, 1'b0, 0, 11, 0, word, no);
        if (!no || word != 0) begin
          $display("pending access survived the datapath reset");
          errors++;
        end
      end
      begin
        repeat (3) @(posedge clk);
        dp_rst_n <= 1'b0;
      end
    join
    repeat (20) @(posedge clk);
    dp_rst_n <= 1'b1;
    repeat (4) @(posedge clk);

    // after a reset the sequencer writes the initial taps before the slots run
    init_channel(0);
    init_channel(1);

    // overflow: samples come faster than the slots take them
    // the bench's own settings change between edges, away from the processes
    // that read them
    repeat (200) @(posedge clk);
    @(negedge clk);
    paced = 1'b1;
    run_request = 2'b11;
    repeat (400) @(posedge clk);
    @(negedge clk);
    paced = 1'b0;
    if (sts_fifo_overflow) begin
      $display("FIFO overflow flagged at the normal sample rate");
      errors++;
    end
    sample_pct = 60;
    repeat (200) @(posedge clk);
    @(negedge clk);
    sample_pct = 15;
    if (!sts_fifo_overflow) begin
      $display("FIFO never overflowed with the slots stopped");
      errors++;
    end

    repeat (40) @(posedge clk);
    $display("FIGURE eq_top_sums %0d", checked);
    $display("FIGURE eq_top_ffe_updates %0d", updates);
    $display("FIGURE eq_top_tap_accesses %0d", accesses);
    $display("FIGURE eq_top_refused %0d", refused);
    $display("FIGURE eq_top_fifo_dropped %0d", discarded);
    if (errors == 0 && checked > 400) begin
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL (%0d errors, %0d sums checked)", errors, checked);
    end
    $finish;
  end

  initial begin
    #4ms;
    $error("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
