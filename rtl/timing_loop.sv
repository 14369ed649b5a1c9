// Gardner timing loop per channel on the two samples per symbol from
// rrc_filter. At each on-time sample the detector forms
// e = mid_i (prev_i - on_i) + mid_q (prev_q - on_q), with the mid sample
// cut to its top eight bits. A proportional-integral filter turns e into a
// correction of the interpolator step, limited so that the step never falls
// under 1.5. Until lock the loop is of first order, and the integrator's
// register sums the correction over each lock window instead. The mean of a
// window is the rate offset less the phase's change, so at the sixth window
// under lock the integrator is loaded with the mean of the third to the
// sixth and released. It then holds for two windows, while the proportional
// path moves the phase from the offset it held to the balance of the loaded
// integrator; an integrator that ran during that move would take it for a
// rate offset and overshoot. Then the channel may leave TIMING
// (timing_ready_x), the integrator runs, and the proportional gain halves:
// at the acquisition gain the detector's self-noise moves the phase by about
// a hundredth of a symbol from window to window, more than decision-directed
// taps follow.
// Lock is judged per window of 256
// symbols from the mean magnitude of the on-time samples against that of the
// mid samples, with max + 3/8 min standing in for the magnitude, because the
// carrier phase is still unknown here and |I| + |Q| of a square constellation
// loses most of its contrast at 45 degrees. Two windows in a row whose mid
// samples are the larger mean the phase sits near the detector's unstable
// point, half a symbol off, where it gives no pull; until the first lock
// rrc_filter then swaps its labels (label_flip). The detector's gain goes
// with the square of the level, so the same window sum doubles the error of
// a channel below 0.7 of the nominal level and quadruples it below 0.5. One
// datapath serves both channels; only the state is per channel.

module timing_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               tr_valid,
  input  logic               tr_chan,
  input  logic               tr_ontime,
  input  logic signed [11:0] tr_i,
  input  logic signed [11:0] tr_q,
  input  logic        [23:0] cfg_timing_rate_a,
  input  logic        [23:0] cfg_timing_rate_b,
  input  logic         [3:0] cfg_timing_kp,
  input  logic         [3:0] cfg_timing_ki,
  input  logic         [1:0] loop_clear,
  output logic signed [18:0] timing_correction_a,
  output logic signed [18:0] timing_correction_b,
  output logic               sts_timing_lock_a,
  output logic               sts_timing_lock_b,
  output logic               timing_ready_a,
  output logic               timing_ready_b,
  output logic         [1:0] label_flip
);

  localparam logic signed [17:0] LIMIT = 18'sd131071;
  // Error scale of each path, and the integrator's fraction bits, which
  // keep its slow increments from rounding away
  localparam int PROPORTIONAL_SHIFT = 4;
  localparam int INTEGRAL_SHIFT = 3;
  localparam int FRACTION = 5;
  localparam logic signed [17+FRACTION:0] INTEGRAL_LIMIT = (18+FRACTION)'(LIMIT) <<< FRACTION;
  // on-time window sums at 0.7 and 0.5 of the nominal level (about 6,400)
  localparam logic [14:0] BOOST_ONE = 15'd4608;
  localparam logic [14:0] BOOST_TWO = 15'd3200;
  // smallest interpolator step that keeps the matched filter's runs apart
  localparam logic signed [25:0] STEP_MIN = 26'sd3 <<< 21;
  localparam logic signed [25:0] REACH_MAX = 26'sd262143;
  // Lock windows, counted from 0, whose means load the integrator: the first
  // two carry the end of the pull-in. The last one releases it, and the
  // channel is ready at the second window after the release, when the
  // integrator starts to run.
  localparam logic [2:0] SPAN_FIRST = 3'd2;
  localparam int SPAN_SHIFT = 2;
  localparam logic [2:0] SPAN_LAST = SPAN_FIRST + 3'((1 << SPAN_SHIFT) - 1);
  localparam logic [2:0] READY_AFTER = 3'd2;
  // A window's sum starts at half a unit of the mean, which rounds the mean
  // and makes up for the floor of each term.
  localparam logic signed [17+FRACTION:0] WINDOW_START = (18+FRACTION)'(256);

  // detector memory per channel
  logic signed  [7:0] mid_i [2];
  logic signed  [7:0] mid_q [2];
  logic signed [11:0] prev_i [2];
  logic signed [11:0] prev_q [2];

  // detector stages
  logic               diff_valid;
  logic               diff_chan;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic signed  [7:0] weight_i;
  logic signed  [7:0] weight_q;
  logic signed [21:0] detector_sum;
  logic               error_valid;
  logic               error_chan;
  logic signed [21:0] error;

  // loop filter
  logic         [1:0] boost [2];
  logic signed [31:0] proportional_scaled;
  logic signed [31:0] integral_scaled;
  logic signed [31:0] proportional_shifted;
  logic signed [31:0] integral_step;
  logic signed [31:0] integral_sum;
  logic signed [17:0] proportional [2];
  logic signed [17+FRACTION:0] integral [2];
  logic               filter_valid;
  logic               filter_chan;
  logic signed [18:0] correction [2];
  logic signed [18:0] reach [2];
  logic signed [18:0] correction_sum;
  logic signed [18:0] correction_reach;
  logic signed [18:0] correction_limited;

  // lock detector, magnitudes in units of 32 LSB
  logic        [10:0] magnitude_i;
  logic        [10:0] magnitude_q;
  logic        [10:0] larger;
  /* verilator lint_off UNUSEDSIGNAL */
  logic        [10:0] smaller;
  logic        [11:0] magnitude_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         [6:0] magnitude;
  logic        [14:0] sum_on [2];
  logic        [14:0] sum_mid [2];
  logic         [7:0] count [2];
  logic        [14:0] sum_selected;
  logic        [14:0] sum_next;
  logic               window_end;
  logic               judge_valid;
  logic               judge_chan;
  logic        [14:0] judge_on;
  logic        [14:0] judge_mid;
  logic signed [21:0] judge_margin;
  logic signed [21:0] judge_total;
  logic               pass;
  logic               last_pass [2];
  logic               lock [2];
  logic               lock_next;

  // integrator release: the mean of the correction over a window, in units
  // of 64, from the sum that the integrator's register holds until the
  // release
  logic signed [13:0] judge_mean;
  logic signed [15:0] span_sum [2];
  logic signed [17+FRACTION:0] window_next;
  logic               release_now;
  logic signed [15:0] preload_sum;
  logic signed [17+FRACTION:0] preload;
  logic               released [2];
  logic         [2:0] windows [2];
  logic               ready [2];

  // escape from the detector's unstable point
  logic               reverse;
  logic               last_reverse [2];
  logic               acquired [2];

  // detector: differences, then products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        mid_i[c] <= '0;
        mid_q[c] <= '0;
        prev_i[c] <= '0;
        prev_q[c] <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (loop_clear[c]) begin
          mid_i[c] <= '0;
          mid_q[c] <= '0;
          prev_i[c] <= '0;
          prev_q[c] <= '0;
        end else if (tr_valid && (tr_chan == 1'(c))) begin
          if (tr_ontime) begin
            prev_i[c] <= tr_i;
            prev_q[c] <= tr_q;
          end else begin
            mid_i[c] <= tr_i[11:4];
            mid_q[c] <= tr_q[11:4];
          end
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      diff_valid <= 1'b0;
      diff_chan <= 1'b0;
      diff_i <= '0;
      diff_q <= '0;
      weight_i <= '0;
      weight_q <= '0;
    end else begin
      diff_valid <= tr_valid && tr_ontime && !loop_clear[tr_chan];
      diff_chan <= tr_chan;
      diff_i <= prev_i[tr_chan] - tr_i;
      diff_q <= prev_q[tr_chan] - tr_q;
      weight_i <= mid_i[tr_chan];
      weight_q <= mid_q[tr_chan];
    end
  end

  assign detector_sum = weight_i * diff_i + weight_q * diff_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_chan <= 1'b0;
      error <= '0;
    end else begin
      error_valid <= diff_valid && !loop_clear[diff_chan];
      error_chan <= diff_chan;
      error <= detector_sum;
    end
  end

  // proportional and integral paths, shifts set by cfg_timing_kp and _ki
  assign proportional_scaled = 32'(error) <<< (PROPORTIONAL_SHIFT + 32'(boost[error_chan]));
  assign integral_scaled = 32'(error) <<< (INTEGRAL_SHIFT + 32'(boost[error_chan]));
  assign proportional_shifted = proportional_scaled >>> (32'(cfg_timing_kp) + 32'(ready[error_chan]));
  assign integral_step = integral_scaled >>> cfg_timing_ki;
  assign integral_sum = 32'(integral[error_chan]) + integral_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        proportional[c] <= '0;
        integral[c] <= '0;
      end
      filter_valid <= 1'b0;
      filter_chan <= 1'b0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (loop_clear[c]) begin
          proportional[c] <= '0;
          integral[c] <= '0;
        end else begin
          if (error_valid && (error_chan == 1'(c))) begin
            proportional[c] <= limit(proportional_shifted);
          end
          if (!released[c] && judge_valid && (judge_chan == 1'(c))) begin
            integral[c] <= release_now ? preload : WINDOW_START;
          end else if (ready[c] && lock[c] && error_valid && (error_chan == 1'(c))) begin
            integral[c] <= integral_limit(integral_sum);
          end else if (!released[c] && filter_valid && (filter_chan == 1'(c))) begin
            integral[c] <= window_next;
          end
        end
      end
      filter_valid <= error_valid && !loop_clear[error_chan];
      filter_chan <= error_chan;
    end
  end

  // The correction is limited to the step's headroom above STEP_MIN, and
  // equally on both sides, because a one-sided limit turns the detector's
  // self-noise into a bias of the step that pulls the loop off lock. The
  // limit is registered from the rate setting to keep it off the loop's path.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach[0] <= '0;
      reach[1] <= '0;
    end else begin
      reach[0] <= headroom(cfg_timing_rate_a);
      reach[1] <= headroom(cfg_timing_rate_b);
    end
  end

  assign correction_sum = 19'(proportional[filter_chan])
                          + (released[filter_chan] ? 19'(integral[filter_chan] >>> FRACTION) : 19'sd0);
  assign correction_reach = reach[filter_chan];
  assign correction_limited = (correction_sum > correction_reach) ? correction_reach
                              : (correction_sum < -correction_reach) ? -correction_reach : correction_sum;
  // the window sums the correction as the interpolator took it, one symbol
  // behind, which keeps the limit's compare off the integrator's path
  assign window_next = integral[filter_chan] + (18+FRACTION)'(correction[filter_chan] >>> 6);

  // correction = proportional + integral, added to the step by the interpolator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      correction[0] <= '0;
      correction[1] <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (loop_clear[c]) begin
          correction[c] <= '0;
        end else if (filter_valid && (filter_chan == 1'(c))) begin
          correction[c] <= correction_limited;
        end
      end
    end
  end

  assign timing_correction_a = correction[0];
  assign timing_correction_b = correction[1];

  // lock detector: mean |on| must beat mean |mid| by 1/64 of their sum
  assign magnitude_i = tr_i[11] ? ~tr_i[10:0] : tr_i[10:0];
  assign magnitude_q = tr_q[11] ? ~tr_q[10:0] : tr_q[10:0];
  assign larger = (magnitude_i > magnitude_q) ? magnitude_i : magnitude_q;
  assign smaller = (magnitude_i > magnitude_q) ? magnitude_q : magnitude_i;
  assign magnitude_sum = 12'(larger) + 12'(smaller[10:2]) + 12'(smaller[10:3]);
  assign magnitude = magnitude_sum[11:5];
  assign window_end = tr_ontime && (count[tr_chan] == 8'd255);
  assign sum_selected = tr_ontime ? sum_on[tr_chan] : sum_mid[tr_chan];
  assign sum_next = sum_selected + 15'(magnitude);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        sum_on[c] <= '0;
        sum_mid[c] <= '0;
        count[c] <= '0;
      end
      judge_valid <= 1'b0;
      judge_chan <= 1'b0;
      judge_on <= '0;
      judge_mid <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (loop_clear[c]) begin
          sum_on[c] <= '0;
          sum_mid[c] <= '0;
          count[c] <= '0;
        end else if (tr_valid && (tr_chan == 1'(c))) begin
          if (window_end) begin
            sum_on[c] <= '0;
            sum_mid[c] <= '0;
          end else if (tr_ontime) begin
            sum_on[c] <= sum_next;
          end else begin
            sum_mid[c] <= sum_next;
          end
          if (tr_ontime) begin
            count[c] <= count[c] + 8'd1;
          end
        end
      end
      judge_valid <= tr_valid && window_end && !loop_clear[tr_chan];
      judge_chan <= tr_chan;
      judge_on <= sum_next;
      judge_mid <= sum_mid[tr_chan];
    end
  end

  assign judge_margin = (22'(judge_on) - 22'(judge_mid)) <<< 6;
  assign judge_total = 22'(judge_on) + 22'(judge_mid);
  assign pass = (judge_margin > judge_total);

  assign judge_mean = integral[judge_chan][21:8];
  assign lock_next = (pass && last_pass[judge_chan]) || (lock[judge_chan] && (pass || last_pass[judge_chan]));
  assign release_now = !released[judge_chan] && lock_next && (windows[judge_chan] == SPAN_LAST);
  assign preload_sum = span_sum[judge_chan] + 16'(judge_mean);
  assign preload = integral_limit(32'(preload_sum) <<< (6 - SPAN_SHIFT + FRACTION));
  assign reverse = (judge_margin < -judge_total);
  // a channel has had its first lock once it counts windows under lock
  for (genvar c = 0; c < 2; c++) begin : g_acquired
    assign acquired[c] = released[c] || (windows[c] != 3'd0);
  end

  // two windows in a row to lock, two in a row to unlock; the level of each
  // window sets the error's boost for the next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 2; c++) begin
        last_pass[c] <= 1'b0;
        lock[c] <= 1'b0;
        boost[c] <= 2'd0;
        span_sum[c] <= '0;
        released[c] <= 1'b0;
        windows[c] <= '0;
        ready[c] <= 1'b0;
        last_reverse[c] <= 1'b0;
        label_flip[c] <= 1'b0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (loop_clear[c]) begin
          last_pass[c] <= 1'b0;
          lock[c] <= 1'b0;
          boost[c] <= 2'd0;
          span_sum[c] <= '0;
          released[c] <= 1'b0;
          windows[c] <= '0;
          ready[c] <= 1'b0;
          last_reverse[c] <= 1'b0;
          label_flip[c] <= 1'b0;
        end else if (judge_valid && (judge_chan == 1'(c))) begin
          last_pass[c] <= pass;
          if (judge_on < BOOST_TWO) begin
            boost[c] <= 2'd2;
          end else if (judge_on < BOOST_ONE) begin
            boost[c] <= 2'd1;
          end else begin
            boost[c] <= 2'd0;
          end
          lock[c] <= lock_next;
          if (!released[c] && lock_next && (windows[c] >= SPAN_FIRST)) begin
            span_sum[c] <= preload_sum;
          end
          released[c] <= released[c] || release_now;
          // windows under lock, first up to the release and then from it
          if (release_now) begin
            windows[c] <= '0;
          end else if (lock_next && !ready[c]) begin
            windows[c] <= windows[c] + 3'd1;
          end
          ready[c] <= ready[c] || (released[c] && lock_next && (windows[c] == READY_AFTER - 3'd1));
          label_flip[c] <= !acquired[c] && !lock_next && reverse && last_reverse[c];
          last_reverse[c] <= reverse && !(last_reverse[c] && !acquired[c]);
        end else begin
          label_flip[c] <= 1'b0;
        end
      end
    end
  end

  assign timing_ready_a = ready[0];
  assign timing_ready_b = ready[1];
  assign sts_timing_lock_a = lock[0];
  assign sts_timing_lock_b = lock[1];

  function automatic logic signed [17:0] limit(input logic signed [31:0] value);
    if (value > 32'(LIMIT)) begin
      limit = LIMIT;
    end else if (value < -32'(LIMIT)) begin
      limit = -LIMIT;
    end else begin
      limit = value[17:0];
    end
  endfunction

  function automatic logic signed [18:0] headroom(input logic [23:0] rate);
    logic signed [25:0] above;
    above = $signed({2'b0, rate}) - STEP_MIN;
    if (above < 0) begin
      headroom = '0;
    end else if (above > REACH_MAX) begin
      headroom = 19'(REACH_MAX);
    end else begin
      headroom = above[18:0];
    end
  endfunction

  function automatic logic signed [17+FRACTION:0] integral_limit(input logic signed [31:0] value);
    if (value > 32'(INTEGRAL_LIMIT)) begin
      integral_limit = INTEGRAL_LIMIT;
    end else if (value < -32'(INTEGRAL_LIMIT)) begin
      integral_limit = -INTEGRAL_LIMIT;
    end else begin
      integral_limit = value[17+FRACTION:0];
    end
  endfunction

endmodule
