// Carrier loop bench: closed loop through a model of the derotation, both channels, blind, decision-directed and frozen

`timescale 1ns/1ps

module dec_carrier_tb;

  localparam real PI          = 3.14159265358979;
  localparam int  SYMBOLS     = 4000;
  localparam int  BLIND_UNTIL = 1500;
  localparam int  DRIFT_SYMBOLS = 4000;
  // Frequency units (2^-20 turn a symbol) that a random walk at ki = 15 stays within
  localparam int  DRIFT_LIMIT = 400;
  // Frozen channels at +-10 kHz with noise of 0.5 level units, which keeps the carrier
  // unlocked, so that the fourth-power detector steers throughout
  localparam int  ACQUIRE_SYMBOLS = 1500;
  localparam real ACQUIRE_HZ = 10000.0;
  localparam real ACQUIRE_SIGMA = 0.5;
  // Frequency units of 2 kHz, which the narrow gain's jitter stays within
  localparam int  ACQUIRE_LIMIT = 392;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.65 clk = !clk;

  logic               cfg_qam256_a = 1'b1;
  logic               cfg_qam256_b = 1'b0;
  logic [1:0]         loop_clear = 2'b00;
  logic [1:0]         seq_adapt_a = 2'b10;
  logic [1:0]         seq_adapt_b = 2'b01;
  logic [3:0]         cfg_carrier_kp = 4'd6;
  logic [3:0]         cfg_carrier_ki = 4'd12;
  logic               eq_valid = 1'b0;
  logic               eq_chan = 1'b0;
  logic signed [17:0] eq_i = '0;
  logic signed [17:0] eq_q = '0;

  logic               slc_valid;
  logic               slc_chan;
  logic               slc_qam256;
  logic [3:0]         slc_index_i;
  logic [3:0]         slc_index_q;
  logic               slc_up_i;
  logic               slc_up_q;
  logic [4:0]         slc_metric_i;
  logic [4:0]         slc_metric_q;
  logic signed [4:0]  slc_value_i;
  logic signed [4:0]  slc_value_q;
  logic signed [15:0] slc_err_i;
  logic signed [15:0] slc_err_q;
  logic               slc_corner;
  logic               sts_err_valid;
  logic               sts_err_chan;
  logic [15:0]        sts_err_mag;
  logic [15:0]        phase_a;
  logic [15:0]        phase_b;
  logic               err_valid;
  logic               err_chan;
  logic               err_sign_i;
  logic               err_sign_q;
  logic               err_ffe_sign_i;
  logic               err_ffe_sign_q;
  logic               err_corner;
  logic               sts_carrier_lock_a;
  logic               sts_carrier_lock_b;

  slicer u_slicer (.*);
  carrier_loop u_carrier_loop (.*);

  // Gaussian noise from a sum of uniforms
  function automatic real noise(real sigma);
    real sum;
    sum = 0.0;
    for (int k = 0; k < 12; k++) begin
      sum += real'($urandom_range(0, 65535)) / 65536.0;
    end
    return (sum - 6.0) * sigma;
  endfunction

  function automatic real wrap_quarter(real angle);
    real value;
    value = angle;
    while (value > PI / 4) value -= PI / 2;
    while (value < -PI / 4) value += PI / 2;
    return value;
  endfunction

  // Symbols of channel c: carrier phase theta turns by step per symbol
  real    theta [2];
  real    step [2];
  real    residual_sum [2];
  int     residual_count [2];
  int     sent [2];
  int     errors;
  int     ffe_checked;
  int     ffe_wrong;
  real    expect_turned_i [2];
  real    expect_turned_q [2];

  // A carrier that the loop has not caught: every symbol at a random phase
  logic scramble = 1'b0;
  int   part_symbols = SYMBOLS;
  logic frozen = 1'b0;
  logic blind = 1'b0;
  real  sigma = 0.15;

  task automatic send(input int chan);
    int     top;
    int     scale;
    real    level_i;
    real    level_q;
    real    rx_i;
    real    rx_q;
    real    phi;
    real    z_i;
    real    z_q;
    if (scramble) begin
      theta[chan] = 2.0 * PI * real'($urandom_range(0, 65535)) / 65536.0;
    end
    top   = chan ? 7 : 15;
    scale = chan ? 2 : 1;
    level_i = real'(2 * int'($urandom_range(0, top)) - top) * scale;
    level_q = real'(2 * int'($urandom_range(0, top)) - top) * scale;
    rx_i = 4096.0 * (level_i * $cos(theta[chan]) - level_q * $sin(theta[chan])) + noise(4096.0 * sigma * scale);
    rx_q = 4096.0 * (level_i * $sin(theta[chan]) + level_q * $cos(theta[chan])) + noise(4096.0 * sigma * scale);
    phi  = 2.0 * PI * real'(chan ? phase_b : phase_a) / 65536.0;
    z_i  = rx_i * $cos(phi) + rx_q * $sin(phi);
    z_q  = -rx_i * $sin(phi) + rx_q * $cos(phi);
    if (!scramble && sent[chan] >= part_symbols - 500) begin
      residual_sum[chan] += (wrap_quarter(theta[chan] - phi) >= 0.0) ? wrap_quarter(theta[chan] - phi)
                                                                    : -wrap_quarter(theta[chan] - phi);
      residual_count[chan]++;
    end
    eq_valid <= 1'b1;
    eq_chan  <= chan[0];
    eq_i     <= 18'($rtoi(z_i));
    eq_q     <= 18'($rtoi(z_q));
    theta[chan] += step[chan];
    sent[chan]++;
  endtask

  // The FFE sign reference: the slicer's error turned by the phase that derotated the symbol
  logic [15:0] slot_phase [2];
  logic        check_ffe = 1'b0;

  always @(posedge clk) begin
    if (rst_n && slc_valid) begin
      real turn;
      turn = 2.0 * PI * real'(slot_phase[slc_chan]) / 65536.0;
      expect_turned_i[slc_chan] <= real'(slc_err_i) * $cos(turn) - real'(slc_err_q) * $sin(turn);
      expect_turned_q[slc_chan] <= real'(slc_err_i) * $sin(turn) + real'(slc_err_q) * $cos(turn);
    end
    if (rst_n && err_valid && check_ffe) begin
      real limit;
      limit = 100.0;
      if (expect_turned_i[err_chan] > limit || expect_turned_i[err_chan] < -limit) begin
        ffe_checked++;
        if (err_ffe_sign_i != (expect_turned_i[err_chan] < 0.0)) ffe_wrong++;
      end
      if (expect_turned_q[err_chan] > limit || expect_turned_q[err_chan] < -limit) begin
        ffe_checked++;
        if (err_ffe_sign_q != (expect_turned_q[err_chan] < 0.0)) ffe_wrong++;
      end
    end
  end

  // Errors four cycles after the equalizer sum
  logic [3:0] sum_valid_line = '0;
  logic [3:0] sum_chan_line = '0;

  always @(posedge clk) begin
    sum_valid_line <= {sum_valid_line[2:0], eq_valid};
    sum_chan_line  <= {sum_chan_line[2:0], eq_chan};
    if (rst_n && (err_valid != sum_valid_line[3] || (err_valid && err_chan != sum_chan_line[3]))) begin
      $error("error signs not four cycles after the equalizer sum");
    end
  end

  // Both channels' symbols in their slots until each has sent count, B blind before blind_until
  int frame = 0;

  task automatic run(input int count, input int blind_until);
    part_symbols = count;
    for (int chan = 0; chan < 2; chan++) begin
      sent[chan] = 0;
      residual_sum[chan] = 0.0;
      residual_count[chan] = 0;
    end
    seq_adapt_a <= frozen ? 2'b00 : (blind ? 2'b01 : 2'b10);
    seq_adapt_b <= frozen ? 2'b00 : ((blind || blind_until > 0) ? 2'b01 : 2'b10);
    while (sent[0] < count || sent[1] < count) begin
      @(posedge clk);
      eq_valid <= 1'b0;
      frame = (frame == 23) ? 0 : frame + 1;
      if (frame == 17 && sent[0] < count) begin
        slot_phase[0] = phase_a;
        send(0);
      end
      if (frame == 5 && sent[1] < count) begin
        slot_phase[1] = phase_b;
        send(1);
        if (sent[1] == blind_until) begin
          seq_adapt_b <= 2'b10;
        end
      end
    end
    @(posedge clk);
    eq_valid <= 1'b0;
    repeat (8) @(posedge clk);
  endtask

  task automatic clear_both();
    @(posedge clk);
    loop_clear <= 2'b11;
    @(posedge clk);
    loop_clear <= 2'b00;
    repeat (4) @(posedge clk);
  endtask

  function automatic real residual(input int chan);
    return residual_sum[chan] / residual_count[chan] * 180.0 / PI;
  endfunction

  initial begin
    errors = 0;
    ffe_checked = 0;
    ffe_wrong = 0;
    theta[0] = 0.1;
    theta[1] = -0.2;
    step[0] = 2.0 * PI * 300.0 / 5.36e6;
    step[1] = -2.0 * PI * 150.0 / 5.36e6;

    repeat (16) @(posedge clk);
    rst_n <= 1'b1;

    // Tracking, with every FFE sign checked
    check_ffe = 1'b1;
    run(SYMBOLS, BLIND_UNTIL);
    check_ffe = 1'b0;
    $display("residual phase error %0.2f and %0.2f degrees, lock %b%b, FFE signs %0d of %0d wrong",
             residual(0), residual(1), sts_carrier_lock_b, sts_carrier_lock_a, ffe_wrong, ffe_checked);
    if (!sts_carrier_lock_a || !sts_carrier_lock_b) errors++;
    if (residual(0) > 3.0 || residual(1) > 3.0) errors++;
    if (ffe_checked < 1000 || ffe_wrong > ffe_checked / 1000) errors++;

    // A loop clear returns one channel to phase zero and unlocked
    @(posedge clk);
    loop_clear <= 2'b01;
    @(posedge clk);
    loop_clear <= 2'b00;
    @(posedge clk);
    if (phase_a != 16'd0 || sts_carrier_lock_a || !sts_carrier_lock_b) begin
      $display("loop clear of channel A failed");
      errors++;
    end

    // With no carrier to catch the detector averages zero, so the frequency must only wander.
    // The integral gain is the smallest, so that a bias shows above the wander.
    clear_both();
    cfg_carrier_ki <= 4'd15;
    scramble = 1'b1;
    run(DRIFT_SYMBOLS, 0);
    scramble = 1'b0;
    $display("frequency after %0d symbols at random phases: %0d and %0d (limit %0d)", DRIFT_SYMBOLS,
             $signed(u_carrier_loop.frequency[0]), $signed(u_carrier_loop.frequency[1]), DRIFT_LIMIT);
    for (int chan = 0; chan < 2; chan++) begin
      if ($signed(u_carrier_loop.frequency[chan]) > DRIFT_LIMIT || $signed(u_carrier_loop.frequency[chan]) < -DRIFT_LIMIT) begin
        errors++;
      end
    end

    // Frozen and unlocked: the fourth-power detector pulls both channels in from zero
    clear_both();
    cfg_carrier_ki <= 4'd12;
    theta[0] = 0.3;
    theta[1] = -0.6;
    step[0] = 2.0 * PI * ACQUIRE_HZ / 5.36e6;
    step[1] = -2.0 * PI * ACQUIRE_HZ / 5.36e6;
    sigma = ACQUIRE_SIGMA;
    frozen = 1'b1;
    run(ACQUIRE_SYMBOLS, 0);
    frozen = 1'b0;
    $display("frozen at +-%0.0f Hz: frequency %0d and %0d (expected %0d and %0d), residual phase error %0.2f and %0.2f degrees, lock %b%b",
             ACQUIRE_HZ, $signed(u_carrier_loop.frequency[0]), $signed(u_carrier_loop.frequency[1]),
             $rtoi(step[0] / (2.0 * PI) * 1048576.0), $rtoi(step[1] / (2.0 * PI) * 1048576.0),
             residual(0), residual(1), sts_carrier_lock_b, sts_carrier_lock_a);
    for (int chan = 0; chan < 2; chan++) begin
      int expected;
      expected = $rtoi(step[chan] / (2.0 * PI) * 1048576.0);
      if ($signed(u_carrier_loop.frequency[chan]) > expected + ACQUIRE_LIMIT
          || $signed(u_carrier_loop.frequency[chan]) < expected - ACQUIRE_LIMIT) begin
        errors++;
      end
      if (residual(chan) > 10.0) errors++;
    end
    if (sts_carrier_lock_a || sts_carrier_lock_b) errors++;

    // Blind and unlocked: the fourth-power detector steers on every symbol, as when frozen
    clear_both();
    theta[0] = -0.4;
    theta[1] = 0.5;
    step[0] = -2.0 * PI * ACQUIRE_HZ / 5.36e6;
    step[1] = 2.0 * PI * ACQUIRE_HZ / 5.36e6;
    sigma = ACQUIRE_SIGMA;
    blind = 1'b1;
    run(ACQUIRE_SYMBOLS, 0);
    blind = 1'b0;
    $display("blind at -+%0.0f Hz: frequency %0d and %0d (expected %0d and %0d), residual phase error %0.2f and %0.2f degrees, lock %b%b",
             ACQUIRE_HZ, $signed(u_carrier_loop.frequency[0]), $signed(u_carrier_loop.frequency[1]),
             $rtoi(step[0] / (2.0 * PI) * 1048576.0), $rtoi(step[1] / (2.0 * PI) * 1048576.0),
             residual(0), residual(1), sts_carrier_lock_b, sts_carrier_lock_a);
    for (int chan = 0; chan < 2; chan++) begin
      int expected;
      expected = $rtoi(step[chan] / (2.0 * PI) * 1048576.0);
      if ($signed(u_carrier_loop.frequency[chan]) > expected + ACQUIRE_LIMIT
          || $signed(u_carrier_loop.frequency[chan]) < expected - ACQUIRE_LIMIT) begin
        errors++;
      end
      if (residual(chan) > 10.0) errors++;
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
