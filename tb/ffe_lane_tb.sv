// Testbench of one FFE lane with its tap SRAM, against a cycle model of the slot schedule
module ffe_lane_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int TAPS = 12;
  localparam int RING = 14;
  localparam int REPORT_LIMIT = 10;

  // pins
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        smp_in_valid = 1'b0;
  logic        smp_in_chan = 1'b0;
  logic [11:0] smp_in_i = '0;
  logic [11:0] smp_in_q = '0;
  logic        smp_out_valid;
  logic        smp_out_chan;
  logic [11:0] smp_out_i;
  logic [11:0] smp_out_q;
  logic        slot_start = 1'b0;
  logic        slot_chan = 1'b0;
  logic        slot_active = 1'b0;
  logic        err_valid = 1'b0;
  logic        err_chan = 1'b0;
  logic        err_sign_i = 1'b0;
  logic        err_sign_q = 1'b0;
  logic [3:0]  cfg_mu = 4'd10;
  logic [1:0]  adapt_mode = 2'b00;
  logic        psum_valid;
  logic [27:0] psum_i;
  logic [27:0] psum_q;
  logic        tap_req = 1'b0;
  logic        tap_we = 1'b0;
  logic        tap_chan = 1'b0;
  logic [3:0]  tap_index = '0;
  logic [31:0] tap_wdata = '0;
  logic        tap_done;
  logic [31:0] tap_rdata;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_in = 1'b0;
  logic        scan_out;

  ffe_lane dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .smp_in_valid  (smp_in_valid),
    .smp_in_chan   (smp_in_chan),
    .smp_in_i      (smp_in_i),
    .smp_in_q      (smp_in_q),
    .smp_out_valid (smp_out_valid),
    .smp_out_chan  (smp_out_chan),
    .smp_out_i     (smp_out_i),
    .smp_out_q     (smp_out_q),
    .slot_start    (slot_start),
    .slot_chan     (slot_chan),
    .slot_active   (slot_active),
    .err_valid     (err_valid),
    .err_chan      (err_chan),
    .err_sign_i    (err_sign_i),
    .err_sign_q    (err_sign_q),
    .cfg_mu        (cfg_mu),
    .adapt_mode    (adapt_mode),
    .psum_valid    (psum_valid),
    .psum_i        (psum_i),
    .psum_q        (psum_q),
    .tap_req       (tap_req),
    .tap_we        (tap_we),
    .tap_chan      (tap_chan),
    .tap_index     (tap_index),
    .tap_wdata     (tap_wdata),
    .tap_done      (tap_done),
    .tap_rdata     (tap_rdata),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  real period_ns = 7.30;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.30;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // run settings
  int unsigned seed = 1;
  int run_cycles = 20000;
  int mu_list [$];
  bit with_reset = 0;
  int active_percent = 80;
  int error_percent = 70;

  // checking
  int unsigned errors = 0;
  int unsigned psums_checked = 0;
  int unsigned samples_checked = 0;
  int unsigned reads_checked = 0;
  int unsigned writes_done = 0;
  int unsigned updates = 0;
  int unsigned holds_checked = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= REPORT_LIMIT)
      $error("%s", message);
  endfunction

  // arithmetic of the lane
  function automatic int sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // halves away from zero
  function automatic int round_shift(int term, int mu);
    if (mu == 0)
      return term;
    if (term >= 0)
      return (term + (1 << (mu - 1))) >>> mu;
    return -((-term + (1 << (mu - 1))) >>> mu);
  endfunction

  function automatic int tap_i(logic [31:0] word);
    return int'($signed(word[31:16]));
  endfunction

  function automatic int tap_q(logic [31:0] word);
    return int'($signed(word[15:0]));
  endfunction

  // c <- sat16(c - round(sgn(e) conj(x) / 2^mu)), per part
  function automatic logic [31:0] updated_tap(logic [31:0] word, int x_i, int x_q, bit sign_i, bit sign_q, int mu);
    int s_i;
    int s_q;
    int real_part;
    int imag_part;
    int new_i;
    int new_q;
    s_i = sign_i ? -1 : 1;
    s_q = sign_q ? -1 : 1;
    real_part = s_i * x_i + s_q * x_q;
    imag_part = s_q * x_i - s_i * x_q;
    new_i = sat16(longint'(tap_i(word)) - round_shift(real_part, mu));
    new_q = sat16(longint'(tap_q(word)) - round_shift(imag_part, mu));
    return {16'(new_i), 16'(new_q)};
  endfunction

  // model state
  longint cycle = 0;
  int frame_origin = 0;
  int ring_i [2][RING];
  int ring_q [2][RING];
  bit ring_known [2][RING];
  logic [31:0] memory [2][TAPS];
  bit memory_known [2][TAPS];
  bit error_pending [2];
  bit error_sign_i [2];
  bit error_sign_q [2];
  int mu_now = 10;

  // the slot of each channel in progress: start (slot cycle 0), taps before
  // its update, activity and mode
  longint slot_begin [2] = '{-1000, -1000};
  logic [31:0] slot_taps [2][TAPS];
  bit slot_taps_known [2][TAPS];
  bit slot_is_active [2];
  logic [1:0] slot_mode [2];
  bit slot_done [2];

  // plans for the next slot of each channel
  bit next_active [2];
  logic [1:0] next_mode [2];
  bit next_early [2];

  // expected outputs by cycle
  bit psum_due [longint];
  bit psum_known [longint];
  longint psum_expect_i [longint];
  longint psum_expect_q [longint];
  bit sample_due [longint];
  bit sample_known [longint];
  bit sample_chan [longint];
  int sample_i [longint];
  int sample_q [longint];

  // tap access in flight
  bit access_busy = 0;
  bit answer_cycle = 0;
  longint access_start = 0;
  bit access_we;
  bit access_chan;
  int access_index;
  logic [31:0] access_data;
  int access_gap = 0;

  // last read answer, which tap_rdata holds until the next one
  bit read_seen = 0;
  logic [31:0] last_read;

  // taps still to be written, as 12 * channel + index
  int load_queue [$];

  function automatic void push_sample(int channel, int value_i, int value_q);
    for (int k = RING - 1; k > 0; k--) begin
      ring_i[channel][k] = ring_i[channel][k - 1];
      ring_q[channel][k] = ring_q[channel][k - 1];
      ring_known[channel][k] = ring_known[channel][k - 1];
    end
    ring_i[channel][0] = value_i;
    ring_q[channel][0] = value_q;
    ring_known[channel][0] = 1;
  endfunction

  // slot cycle of a channel in the current frame, 0 at its first tap read
  function automatic int slot_cycle(int channel, longint at);
    return int'((at - frame_origin - 12 * channel) % 24 + 24) % 24;
  endfunction

  function automatic int random_sample();
    case ($urandom_range(9))
      0: return -2048;
      1: return 2047;
      default: return $signed(12'($urandom));
    endcase
  endfunction

  function automatic logic [31:0] random_tap();
    case ($urandom_range(9))
      0: return {16'h7ff0 + 16'($urandom_range(15)), 16'($urandom)};
      1: return {16'($urandom), 16'h8000 + 16'($urandom_range(15))};
      2: return {16'h4000, 16'h0000};
      default: return {16'($signed(14'($urandom))), 16'($signed(14'($urandom)))};
    endcase
  endfunction

  // Update and sum of an active slot, taken at its slot cycle 1 so that an
  // error in that cycle still counts.
  function automatic void run_slot(int channel);
    logic [31:0] used [TAPS];
    bit used_known [TAPS];
    bit with_error;
    bit known;
    longint sum_i;
    longint sum_q;
    longint start;
    start = slot_begin[channel];
    with_error = error_pending[channel];
    error_pending[channel] = 0;
    for (int k = 0; k < TAPS; k++) begin
      used[k] = slot_taps[channel][k];
      used_known[k] = slot_taps_known[channel][k];
      if (with_error) begin
        used[k] = updated_tap(slot_taps[channel][k], ring_i[channel][k + 2], ring_q[channel][k + 2],
                              error_sign_i[channel], error_sign_q[channel], mu_now);
        used_known[k] = used_known[k] && ring_known[channel][k + 2];
        updates++;
      end
      if (slot_mode[channel] != 2'b00) begin
        memory[channel][k] = used[k];
        memory_known[channel][k] = used_known[k];
      end
    end

    // a frozen slot takes the error but multiplies the stored taps
    if (slot_mode[channel] == 2'b00) begin
      used = slot_taps[channel];
      used_known = slot_taps_known[channel];
    end
    known = 1;
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < TAPS; k++) begin
      known = known && used_known[k] && ring_known[channel][k];
      sum_i += longint'(tap_i(used[k])) * ring_i[channel][k] - longint'(tap_q(used[k])) * ring_q[channel][k];
      sum_q += longint'(tap_i(used[k])) * ring_q[channel][k] + longint'(tap_q(used[k])) * ring_i[channel][k];
    end
    psum_due[start + 17] = 1;
    psum_known[start + 17] = known;
    psum_expect_i[start + 17] = sum_i;
    psum_expect_q[start + 17] = sum_q;

    // the 12th and 11th samples go on to the next lane
    sample_due[start + 13] = 1;
    sample_known[start + 13] = ring_known[channel][11];
    sample_chan[start + 13] = 1'(channel);
    sample_i[start + 13] = ring_i[channel][11];
    sample_q[start + 13] = ring_q[channel][11];
    sample_due[start + 14] = 1;
    sample_known[start + 14] = ring_known[channel][10];
    sample_chan[start + 14] = 1'(channel);
    sample_i[start + 14] = ring_i[channel][10];
    sample_q[start + 14] = ring_q[channel][10];
  endfunction

  // outputs of this cycle against the model
  function automatic void check_outputs();
    bit want_psum;
    bit want_sample;
    longint got_i;
    longint got_q;
    want_psum = psum_due.exists(cycle);
    want_sample = sample_due.exists(cycle);

    if (psum_valid !== want_psum)
      fail($sformatf("cycle %0d: psum_valid %b, expected %b", cycle, psum_valid, want_psum));
    else if (want_psum && psum_known[cycle]) begin
      got_i = longint'($signed(psum_i));
      got_q = longint'($signed(psum_q));
      if (28'(got_i) == 28'(psum_expect_i[cycle]) && 28'(got_q) == 28'(psum_expect_q[cycle]))
        psums_checked++;
      else
        fail($sformatf("cycle %0d: partial sum %0d %0d, expected %0d %0d (mod 2^28)", cycle,
                       $signed(psum_i), $signed(psum_q), $signed(28'(psum_expect_i[cycle])), $signed(28'(psum_expect_q[cycle]))));
    end
    if (want_psum) begin
      psum_due.delete(cycle);
      psum_known.delete(cycle);
      psum_expect_i.delete(cycle);
      psum_expect_q.delete(cycle);
    end

    if (smp_out_valid !== want_sample)
      fail($sformatf("cycle %0d: smp_out_valid %b, expected %b", cycle, smp_out_valid, want_sample));
    else if (want_sample) begin
      if (smp_out_chan !== sample_chan[cycle])
        fail($sformatf("cycle %0d: smp_out_chan %b, expected %b", cycle, smp_out_chan, sample_chan[cycle]));
      else if (sample_known[cycle]) begin
        if ($signed(smp_out_i) != sample_i[cycle] || $signed(smp_out_q) != sample_q[cycle])
          fail($sformatf("cycle %0d: sample out %0d %0d, expected %0d %0d", cycle,
                         $signed(smp_out_i), $signed(smp_out_q), sample_i[cycle], sample_q[cycle]));
        else
          samples_checked++;
      end
      sample_due.delete(cycle);
      sample_known.delete(cycle);
      sample_chan.delete(cycle);
      sample_i.delete(cycle);
      sample_q.delete(cycle);
    end

    if (read_seen && !(tap_done === 1'b1 && access_busy && !access_we)) begin
      if (tap_rdata !== last_read)
        fail($sformatf("cycle %0d: tap_rdata 0x%08h between read answers, last answer 0x%08h", cycle, tap_rdata, last_read));
      else
        holds_checked++;
    end

    if (tap_done === 1'b1 && !access_busy)
      fail($sformatf("cycle %0d: tap_done with no access", cycle));
    else if (tap_done !== 1'b0 && tap_done !== 1'b1)
      fail($sformatf("cycle %0d: tap_done is %b", cycle, tap_done));
    else if (tap_done === 1'b1)
      finish_access();
    else if (access_busy && cycle - access_start > 30)
      fail($sformatf("cycle %0d: tap access of (%0d, %0d) unanswered after 30 cycles", cycle, access_chan, access_index));
  endfunction

  // The access is served in the port-B cycle of its word, slot cycle
  // index + 3: a read answers two cycles after it, a write within three.
  function automatic void finish_access();
    longint served;
    int offset;
    longint begin_of_slot;
    offset = slot_cycle(access_chan, cycle) - (access_index + 3);
    offset = (offset % 24 + 24) % 24;
    served = cycle - offset;
    if (access_we ? offset > 3 : offset != 2)
      fail($sformatf("cycle %0d: tap %s of (%0d, %0d) answered %0d cycles after its port-B cycle",
                     cycle, access_we ? "write" : "read", access_chan, access_index, offset));
    if (served < access_start)
      fail($sformatf("cycle %0d: tap access of (%0d, %0d) served before it was asked for", cycle, access_chan, access_index));
    begin_of_slot = served - access_index - 3;
    if (begin_of_slot != slot_begin[access_chan])
      fail($sformatf("cycle %0d: tap access served outside the channel's current slot time", cycle));
    if (access_we) begin
      memory[access_chan][access_index] = access_data;
      memory_known[access_chan][access_index] = 1;
      writes_done++;
    end
    else begin
      if (slot_taps_known[access_chan][access_index]) begin
        if (tap_rdata !== slot_taps[access_chan][access_index])
          fail($sformatf("cycle %0d: tap read of (%0d, %0d) gives 0x%08h, expected 0x%08h", cycle,
                         access_chan, access_index, tap_rdata, slot_taps[access_chan][access_index]));
        else
          reads_checked++;
      end
      read_seen = 1;
      last_read = tap_rdata;
      // the access took the write-back cycle, so this symbol's update is lost
      memory[access_chan][access_index] = slot_taps[access_chan][access_index];
      memory_known[access_chan][access_index] = slot_taps_known[access_chan][access_index];
    end
    // the request stays up in the answer's cycle, as from a registered source
    access_busy = 0;
    answer_cycle = 1;
    access_gap = $urandom_range(4) == 0 ? 0 : $urandom_range(1, 6);
  endfunction

  // stimulus and model for this cycle
  bit quiet_slots = 0;
  bit allow_access = 1;
  bit errors_on = 1;

  function automatic void plan_next_slot(int channel);
    next_active[channel] = !quiet_slots && $urandom_range(99) < active_percent;
    case ($urandom_range(7))
      0: next_mode[channel] = 2'b00;
      1: next_mode[channel] = 2'b11;
      2, 3, 4: next_mode[channel] = 2'b01;
      default: next_mode[channel] = 2'b10;
    endcase
    next_early[channel] = $urandom_range(1);
  endfunction

  function automatic void drive_inputs();
    int channel;
    int position;
    slot_start = 1'b0;
    slot_active = 1'b0;
    smp_in_valid = 1'b0;
    err_valid = 1'b0;

    // slot cycle -1 of either channel: slot control
    for (channel = 0; channel < 2; channel++)
      if (slot_cycle(channel, cycle) == 23) begin
        slot_start = 1'b1;
        slot_chan = 1'(channel);
        slot_active = next_active[channel];
        adapt_mode = next_mode[channel];
      end

    // slot cycle 0: the slot begins, taps as they stand
    for (channel = 0; channel < 2; channel++)
      if (slot_cycle(channel, cycle) == 0) begin
        slot_begin[channel] = cycle;
        slot_is_active[channel] = next_active[channel];
        slot_mode[channel] = next_mode[channel];
        slot_done[channel] = 0;
        slot_taps[channel] = memory[channel];
        slot_taps_known[channel] = memory_known[channel];
      end

    // samples: in slot cycles -1 and 0, or in 13 and 14 of the slot before,
    // as the next lane gets them
    for (channel = 0; channel < 2; channel++) begin
      position = slot_cycle(channel, cycle);
      if (next_active[channel] && ((next_early[channel] && (position == 13 || position == 14))
                                   || (!next_early[channel] && (position == 23 || position == 0)))) begin
        int value_i;
        int value_q;
        value_i = random_sample();
        value_q = random_sample();
        smp_in_valid = 1'b1;
        smp_in_chan = 1'(channel);
        smp_in_i = 12'(value_i);
        smp_in_q = 12'(value_q);
        push_sample(channel, value_i, value_q);
      end
    end

    // errors, never in a channel's update stages (slot cycles 2 to 13)
    if (errors_on && $urandom_range(99) < error_percent / 6) begin
      channel = $urandom_range(1);
      position = slot_cycle(channel, cycle);
      if (position < 2 || position > 13) begin
        err_valid = 1'b1;
        err_chan = 1'(channel);
        err_sign_i = 1'($urandom);
        err_sign_q = 1'($urandom);
        error_pending[channel] = 1;
        error_sign_i[channel] = err_sign_i;
        error_sign_q[channel] = err_sign_q;
      end
    end

    // slot cycle 1: update and sum of an active slot
    for (channel = 0; channel < 2; channel++)
      if (slot_cycle(channel, cycle) == 1 && slot_is_active[channel] && !slot_done[channel]) begin
        slot_done[channel] = 1;
        run_slot(channel);
      end

    // plan each channel's next slot once the samples of this one are in
    for (channel = 0; channel < 2; channel++)
      if (slot_cycle(channel, cycle) == 1)
        plan_next_slot(channel);

    // tap access: the loading queue first, then random accesses
    if (answer_cycle)
      answer_cycle = 0;
    else if (!access_busy && load_queue.size() > 0) begin
      access_busy = 1;
      access_start = cycle;
      access_we = 1;
      access_chan = 1'(load_queue[0] / TAPS);
      access_index = load_queue[0] % TAPS;
      access_data = random_tap();
      void'(load_queue.pop_front());
      tap_req = 1'b1;
      tap_we = 1'b1;
      tap_chan = access_chan;
      tap_index = 4'(access_index);
      tap_wdata = access_data;
    end
    else if (!access_busy) begin
      if (allow_access && access_gap == 0 && $urandom_range(3) == 0) begin
        access_busy = 1;
        access_start = cycle;
        access_we = $urandom_range(1);
        access_chan = $urandom_range(1);
        access_index = $urandom_range(TAPS - 1);
        access_data = random_tap();
        tap_req = 1'b1;
        tap_we = access_we;
        tap_chan = access_chan;
        tap_index = 4'(access_index);
        tap_wdata = access_data;
      end
      else begin
        if (access_gap > 0)
          access_gap--;
        tap_req = 1'b0;
        tap_we = 1'($urandom);
        tap_chan = 1'($urandom);
        tap_index = 4'($urandom);
        tap_wdata = $urandom;
      end
    end
  endfunction

  // Every output is read in the middle of its cycle, and the inputs of the
  // next cycle are set there too.
  bit running = 0;

  always @(negedge clk) begin
    if (running) begin
      cycle++;
      check_outputs();
      drive_inputs();
    end
  end

  // outputs while rst_n is low
  always @(negedge clk) begin
    if (!rst_n && (psum_valid !== 1'b0 || smp_out_valid !== 1'b0 || tap_done !== 1'b0))
      fail($sformatf("outputs in reset: psum_valid %b smp_out_valid %b tap_done %b", psum_valid, smp_out_valid, tap_done));
  end

  // What rst_n clears. The sample rings are registers and start from zero;
  // the tap SRAM keeps its words.
  function automatic void forget_state();
    slot_start = 1'b0;
    slot_active = 1'b0;
    smp_in_valid = 1'b0;
    err_valid = 1'b0;
    load_queue.delete();
    for (int channel = 0; channel < 2; channel++) begin
      for (int k = 0; k < RING; k++) begin
        ring_i[channel][k] = 0;
        ring_q[channel][k] = 0;
        ring_known[channel][k] = 1;
      end
      error_pending[channel] = 0;
      slot_is_active[channel] = 0;
      next_active[channel] = 0;
      slot_begin[channel] = -1000;
    end
    psum_due.delete();
    sample_due.delete();
    access_busy = 0;
    tap_req = 1'b0;
    read_seen = 0;
  endfunction

  // Start the frame anew: the next slot_start comes in the following cycle.
  task automatic start_frame();
    @(negedge clk);
    frame_origin = int'((cycle + 2) % 24);
    running = 1;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Quiet frames, both channels idle, to change the step between phases.
  task automatic change_step(input int mu);
    // a slot already planned still runs, since its samples may be in
    quiet_slots = 1;
    wait_cycles(72);
    cfg_mu = 4'(mu);
    mu_now = mu;
    wait_cycles(4);
    quiet_slots = 0;
  endtask

  // Write every tap of both channels through the access port.
  task automatic load_taps();
    for (int n = 0; n < 2 * TAPS; n++)
      load_queue.push_back(n);
    while (load_queue.size() > 0 || access_busy)
      @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("active=%d", active_percent));
    void'($value$plusargs("errors=%d", error_percent));
    with_reset = $test$plusargs("reset");
    begin
      string text;
      int mu;
      if ($value$plusargs("mu=%s", text)) begin
        while (text.len() > 0) begin
          int comma;
          comma = -1;
          for (int n = 0; n < text.len(); n++)
            if (text[n] == ",") begin
              comma = n;
              break;
            end
          if (comma < 0) begin
            mu = text.atoi();
            text = "";
          end
          else begin
            mu = text.substr(0, comma - 1).atoi();
            text = text.substr(comma + 1, text.len() - 1);
          end
          mu_list.push_back(mu);
        end
      end
      else
        mu_list.push_back(10);
    end
    void'($urandom(seed));
    $display("ffe_lane_tb: seed %0d, %0d cycles, steps %p", seed, run_cycles, mu_list);

    for (int channel = 0; channel < 2; channel++)
      for (int k = 0; k < TAPS; k++)
        memory_known[channel][k] = 0;
    forget_state();
    cfg_mu = 4'(mu_list[0]);
    mu_now = mu_list[0];

    // rst_n falls after time 0, so that the lane sees its edge from any
    // start state
    #(period_ns * 0.3);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // taps first, with the slots idle
    allow_access = 0;
    quiet_slots = 1;
    start_frame();
    load_taps();
    quiet_slots = 0;
    allow_access = 1;

    foreach (mu_list[n]) begin
      if (n > 0)
        change_step(mu_list[n]);
      wait_cycles(run_cycles / mu_list.size());
      if (with_reset && n == 0) begin
        // datapath reset in the middle of traffic, then a new frame phase
        #(period_ns * 0.2);
        rst_n = 1'b0;
        running = 0;
        forget_state();
        repeat (3) @(negedge clk);
        #(period_ns * 0.3);
        rst_n = 1'b1;
        repeat ($urandom_range(2, 30)) @(negedge clk);
        allow_access = 0;
        quiet_slots = 1;
        start_frame();
        load_taps();
        quiet_slots = 0;
        allow_access = 1;
        wait_cycles(run_cycles / mu_list.size());
      end
    end
    running = 0;
    wait_cycles(2);

    $display("ffe_lane_tb: %0d partial sums, %0d samples out, %0d updates, %0d reads, %0d writes, %0d cycles of held read data",
             psums_checked, samples_checked, updates, reads_checked, writes_done, holds_checked);
    if (psums_checked < 100 || samples_checked < 100 || reads_checked < 20 || writes_done < 20 || holds_checked < 100)
      fail("too little was checked");
    if (errors != 0) begin
      $display("ffe_lane_tb: %0d errors", errors);
      $display("BENCH FAIL");
    end
    else
      $display("BENCH PASS");
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * (2 * run_cycles + 20000));
    $error("watchdog: ffe_lane_tb still running");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
