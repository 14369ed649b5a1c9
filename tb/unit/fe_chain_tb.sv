// Unit bench: capture to timing loop, fed from files that fe_chain.py writes
`timescale 1ns/1ps

module fe_chain_tb;

  logic               clk;
  logic               rst_n;
  logic         [1:0] div_phase;
  logic         [9:0] adc_a;
  logic         [9:0] adc_b;

  logic        [31:0] nco_freq;
  logic        [23:0] rate_a;
  logic        [23:0] rate_b;
  logic               qam256_a;
  logic               qam256_b;
  logic         [3:0] kp;
  logic         [3:0] ki;
  logic         [9:0] agc_target;
  logic               open_loop;
  logic         [1:0] loop_clear;

  logic               cap_valid;
  logic               cap_chan;
  logic signed  [9:0] cap_code;
  logic               mix_valid;
  logic               mix_chan;
  logic signed [11:0] mix_i;
  logic signed [11:0] mix_q;
  logic               hb_valid;
  logic               hb_chan;
  logic signed [11:0] hb_i;
  logic signed [11:0] hb_q;
  logic               fa_valid;
  logic               fa_chan;
  logic signed [11:0] fa_i;
  logic signed [11:0] fa_q;
  logic               tr_valid;
  logic               tr_chan;
  logic               tr_ontime;
  logic signed [11:0] tr_i;
  logic signed [11:0] tr_q;
  logic signed [18:0] loop_correction_a;
  logic signed [18:0] loop_correction_b;
  logic signed [18:0] correction_a;
  logic signed [18:0] correction_b;
  logic         [9:0] power_a;
  logic         [9:0] power_b;
  logic               agc_a;
  logic               agc_b;
  logic               lock_a;
  logic               lock_b;
  logic         [1:0] label_flip;

  adc_capture u_capture (
    .clk(clk),
    .rst_n(rst_n),
    .div_phase(div_phase),
    .adc_data_a(adc_a),
    .adc_data_b(adc_b),
    .cap_valid(cap_valid),
    .cap_chan(cap_chan),
    .cap_code(cap_code)
  );

  nco_mixer u_mixer (
    .clk(clk),
    .rst_n(rst_n),
    .cap_valid(cap_valid),
    .cap_chan(cap_chan),
    .cap_code(cap_code),
    .cfg_nco_freq_a(nco_freq),
    .cfg_nco_freq_b(nco_freq),
    .mix_valid(mix_valid),
    .mix_chan(mix_chan),
    .mix_i(mix_i),
    .mix_q(mix_q)
  );

  agc u_agc (
    .clk(clk),
    .rst_n(rst_n),
    .cap_valid(cap_valid),
    .cap_chan(cap_chan),
    .cap_code(cap_code),
    .cfg_agc_target(agc_target),
    .cfg_agc_enable(1'b1),
    .sts_agc_power_a(power_a),
    .sts_agc_power_b(power_b),
    .agc_a(agc_a),
    .agc_b(agc_b)
  );

  halfband u_halfband (
    .clk(clk),
    .rst_n(rst_n),
    .mix_valid(mix_valid),
    .mix_chan(mix_chan),
    .mix_i(mix_i),
    .mix_q(mix_q),
    .hb_valid(hb_valid),
    .hb_chan(hb_chan),
    .hb_i(hb_i),
    .hb_q(hb_q)
  );

  assign correction_a = open_loop ? '0 : loop_correction_a;
  assign correction_b = open_loop ? '0 : loop_correction_b;

  farrow_interp u_farrow (
    .clk(clk),
    .rst_n(rst_n),
    .hb_valid(hb_valid),
    .hb_chan(hb_chan),
    .hb_i(hb_i),
    .hb_q(hb_q),
    .cfg_timing_rate_a(rate_a),
    .cfg_timing_rate_b(rate_b),
    .timing_correction_a(correction_a),
    .timing_correction_b(correction_b),
    .scan_en(1'b0),
    .fa_valid(fa_valid),
    .fa_chan(fa_chan),
    .fa_i(fa_i),
    .fa_q(fa_q)
  );

  rrc_filter u_rrc (
    .clk(clk),
    .rst_n(rst_n),
    .fa_valid(fa_valid),
    .fa_chan(fa_chan),
    .fa_i(fa_i),
    .fa_q(fa_q),
    .cfg_qam256_a(qam256_a),
    .cfg_qam256_b(qam256_b),
    .loop_clear(loop_clear),
    .label_flip(open_loop ? 2'b00 : label_flip),
    .scan_en(1'b0),
    .tr_valid(tr_valid),
    .tr_chan(tr_chan),
    .tr_ontime(tr_ontime),
    .tr_i(tr_i),
    .tr_q(tr_q)
  );

  timing_loop u_timing (
    .clk(clk),
    .rst_n(rst_n),
    .tr_valid(tr_valid),
    .tr_chan(tr_chan),
    .tr_ontime(tr_ontime),
    .tr_i(tr_i),
    .tr_q(tr_q),
    .cfg_timing_rate_a(rate_a),
    .cfg_timing_rate_b(rate_b),
    .cfg_timing_kp(kp),
    .cfg_timing_ki(ki),
    .loop_clear(loop_clear),
    .timing_correction_a(loop_correction_a),
    .timing_correction_b(loop_correction_b),
    .sts_timing_lock_a(lock_a),
    .sts_timing_lock_b(lock_b),
    .timing_ready_a(),
    .timing_ready_b(),
    .label_flip(label_flip)
  );

  // core clock and the divider state
  initial begin
    clk = 1'b0;
    forever #3.65 clk = ~clk;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_phase <= '0;
    end else begin
      div_phase <= div_phase + 2'd1;
    end
  end

  string prefix;
  int    codes_file;
  int    out_file;
  int    cycle;
  int    clear_at;
  int    samples;
  bit    done;
  int    tr_count;
  int    ones_a;
  int    ones_b;
  logic  [1:0] lock_seen;
  longint correction_sum [2];
  int    output_count [2];

  // ADC model: the code pair changes 3.4 ns after each ADC clock rise
  initial begin
    logic [9:0] next_a;
    logic [9:0] next_b;
    int cfg_file;
    if (!$value$plusargs("vectors=%s", prefix)) prefix = "build/fe/vectors/open";
    cfg_file = $fopen({prefix, ".cfg"}, "r");
    codes_file = $fopen({prefix, ".codes"}, "r");
    out_file = $fopen({prefix, ".out"}, "w");
    if (cfg_file == 0 || codes_file == 0 || out_file == 0) begin
      $display("UNIT FAIL: cannot open %s files", prefix);
      $finish;
    end
    if ($fscanf(cfg_file, "%d %d %d %d %d %d %d %d %d %d", nco_freq, rate_a, rate_b, qam256_a, qam256_b, kp, ki,
                agc_target, open_loop, clear_at) != 10) begin
      $display("UNIT FAIL: bad settings file %s.cfg", prefix);
      $finish;
    end
    loop_clear = '0;
    adc_a = 10'h200;
    adc_b = 10'h200;
    done = 1'b0;
    samples = 0;
    rst_n = 1'b0;
    repeat (16) @(posedge clk);
    #1 rst_n = 1'b1;
    forever begin
      @(posedge clk);
      if (div_phase[0] == 1'b1) begin
        #3.4;
        if ($fscanf(codes_file, "%h %h", next_a, next_b) == 2) begin
          adc_a = next_a;
          adc_b = next_b;
          samples++;
        end else begin
          done = 1'b1;
        end
      end
    end
  end

  // restart of channel A in mid-traffic
  always @(posedge clk) begin
    loop_clear <= {1'b0, (clear_at != 0) && (cycle == clear_at)};
  end

  // dumps
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      tr_count <= 0;
      ones_a <= 0;
      ones_b <= 0;
      lock_seen <= '0;
      correction_sum <= '{default: 0};
      output_count <= '{default: 0};
    end else begin
      cycle <= cycle + 1;
      ones_a <= ones_a + int'(agc_a);
      ones_b <= ones_b + int'(agc_b);
      if ((open_loop || cycle < 400) && mix_valid) $fwrite(out_file, "M %0d %0d %0d\n", mix_chan, mix_i, mix_q);
      if (open_loop && hb_valid) $fwrite(out_file, "H %0d %0d %0d\n", hb_chan, hb_i, hb_q);
      if (open_loop && fa_valid) $fwrite(out_file, "F %0d %0d %0d\n", fa_chan, fa_i, fa_q);
      if (tr_valid) begin
        $fwrite(out_file, "T %0d %0d %0d %0d\n", tr_chan, tr_ontime, tr_i, tr_q);
        tr_count <= tr_count + 1;
      end
      if (fa_valid) begin
        correction_sum[fa_chan] <= correction_sum[fa_chan] + longint'(fa_chan ? correction_b : correction_a);
        output_count[fa_chan] <= output_count[fa_chan] + 1;
      end
      lock_seen <= {lock_b, lock_a};
      if ({lock_b, lock_a} != lock_seen) $fwrite(out_file, "K %0d %0d %0d\n", cycle, lock_a, lock_b);
      if (cycle % 4096 == 0) begin
        $fwrite(out_file, "L %0d %0d %0d %0d %0d %0d %0d %0d %0d\n", cycle, lock_a, lock_b, loop_correction_a,
                loop_correction_b, correction_sum[0], output_count[0], correction_sum[1], output_count[1]);
      end
      if (done) begin
        $display("fe_chain_tb: %0d ADC samples, %0d outputs, lock %0d %0d, AGC ones %0d %0d", samples, tr_count,
                 lock_a, lock_b, ones_a, ones_b);
        $fwrite(out_file, "D %0d %0d %0d\n", cycle, ones_a, ones_b);
        $fclose(out_file);
        $finish;
      end
    end
  end

  // AGC measurements as they are published
  always @(posedge clk) begin
    if (cap_valid && u_agc.window_end) begin
      automatic logic chan = cap_chan;
      #0.1;
      if (chan) $fwrite(out_file, "P 1 %0d\n", power_b);
      else $fwrite(out_file, "P 0 %0d\n", power_a);
    end
  end

  // watchdog
  initial begin
    #20ms;
    $display("UNIT FAIL: watchdog");
    $finish;
  end

endmodule
