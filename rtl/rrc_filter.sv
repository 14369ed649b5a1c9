// Matched filter from four to two samples per symbol, built as two stages
// per channel. A fixed half-band, [-7 0 39 64 39 0 -7] / 128, keeps every
// second sample and removes what would fold into the band. A 12-tap
// symmetric filter at two samples per symbol then shapes the root-raised
// cosine; its six coefficient pairs are taken one per cycle by the channel's
// own multiply-add, I first and Q second, so a result takes 12 cycles.
// Outputs are labelled mid and on-time in turn, starting with mid. A
// label_flip pulse swaps the labels from the next output on, which moves the
// timing loop's sampling phase by half a symbol.

module rrc_filter (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               fa_valid,
  input  logic               fa_chan,
  input  logic signed [11:0] fa_i,
  input  logic signed [11:0] fa_q,
  input  logic               cfg_qam256_a,
  input  logic               cfg_qam256_b,
  input  logic         [1:0] loop_clear,
  input  logic         [1:0] label_flip,
  input  logic               scan_en,
  output logic               tr_valid,
  output logic               tr_chan,
  output logic               tr_ontime,
  output logic signed [11:0] tr_i,
  output logic signed [11:0] tr_q
);

  // half-band lines, entry 0 the newest; the Q line is one entry longer
  logic signed [11:0] decim_i [2][6];
  logic signed [11:0] decim_q [2][7];
  logic               decim_keep [2];

  // half-band stages, I in one cycle and Q in the next
  logic               pending_q;
  logic               pending_chan;
  logic               pair_valid;
  logic               pair_q;
  logic               pair_chan;
  logic signed [12:0] inner;
  logic signed [12:0] outer;
  logic signed [11:0] centre;

  logic               part_valid;
  logic               part_q;
  logic               part_chan;
  logic signed [13:0] diff;
  logic signed [13:0] base;
  logic signed [11:0] half_result;
  logic signed [11:0] half_held;

  // matched filter lines and per-channel sequencers
  logic signed [11:0] shape_i [2][12];
  logic signed [11:0] shape_q [2][12];
  logic signed [11:0] half_i;
  logic signed [11:0] half_q;
  logic               half_valid;
  logic               half_chan;

  // per-channel sequencer and results, driven from g_channel
  logic         [3:0] chan_step [2];
  logic               chan_busy [2];
  logic signed [11:0] chan_result_i [2];
  logic signed [11:0] chan_result_q [2];
  logic               chan_ready [2];
  logic               chan_label [2];

  // Half-band input. The lines sit on clocks gated by their own channel's
  // input. I pairs are taken as the sample arrives, from the line before the
  // shift (delays 1 to 6); Q pairs follow in the next cycle, from the line
  // after it (delays 0 to 6). Inputs are at least two cycles apart.
  for (genvar c = 0; c < 2; c++) begin : g_decim_line
    logic clk_line;
    logic keep;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        keep <= 1'b0;
      end else if (fa_valid && (fa_chan == 1'(c))) begin
        keep <= ~keep;
      end
    end

    assign decim_keep[c] = keep;

    clock_gate u_gate (
      .clk(clk),
      .enable(fa_valid && (fa_chan == 1'(c))),
      .scan_en(scan_en),
      .gated_clk(clk_line)
    );

    logic signed [11:0] store_i [6];
    logic signed [11:0] store_q [7];

    always_ff @(posedge clk_line or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 6; k++) begin
          store_i[k] <= '0;
        end
        for (int k = 0; k < 7; k++) begin
          store_q[k] <= '0;
        end
      end else begin
        store_i[0] <= fa_i;
        store_q[0] <= fa_q;
        for (int k = 1; k < 6; k++) begin
          store_i[k] <= store_i[k-1];
        end
        for (int k = 1; k < 7; k++) begin
          store_q[k] <= store_q[k-1];
        end
      end
    end

    for (genvar k = 0; k < 6; k++) begin : g_tap
      assign decim_i[c][k] = store_i[k];
    end
    for (genvar k = 0; k < 7; k++) begin : g_tap_q
      assign decim_q[c][k] = store_q[k];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_chan <= 1'b0;
    end else begin
      pending_q <= fa_valid && decim_keep[fa_chan];
      pending_chan <= fa_chan;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_q <= 1'b0;
      pair_chan <= 1'b0;
      inner <= '0;
      outer <= '0;
      centre <= '0;
    end else begin
      pair_valid <= pending_q || (fa_valid && decim_keep[fa_chan]);
      pair_q <= pending_q;
      if (pending_q) begin
        pair_chan <= pending_chan;
        inner <= decim_q[pending_chan][2] + decim_q[pending_chan][4];
        outer <= decim_q[pending_chan][0] + decim_q[pending_chan][6];
        centre <= decim_q[pending_chan][3];
      end else begin
        pair_chan <= fa_chan;
        inner <= decim_i[fa_chan][1] + decim_i[fa_chan][3];
        outer <= fa_i + decim_i[fa_chan][5];
        centre <= decim_i[fa_chan][2];
      end
    end
  end

  // 39 x inner - 7 x outer + 64 x centre = 32 x base + 7 x diff
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
      part_q <= 1'b0;
      part_chan <= 1'b0;
      diff <= '0;
      base <= '0;
    end else begin
      part_valid <= pair_valid;
      part_q <= pair_q;
      part_chan <= pair_chan;
      diff <= inner - outer;
      base <= 14'(2 * centre) + inner + 14'sd2;
    end
  end

  assign half_result = decimate(base, diff);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_held <= '0;
      half_valid <= 1'b0;
      half_chan <= 1'b0;
      half_i <= '0;
      half_q <= '0;
    end else begin
      if (part_valid && !part_q) begin
        half_held <= half_result;
      end
      half_valid <= part_valid && part_q;
      half_chan <= part_chan;
      half_i <= half_held;
      half_q <= half_result;
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  pairs_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(pending_q && fa_valid && decim_keep[fa_chan]))
    else $error("rrc_filter: half-band input arrived while its Q pairs were due");
  /* verilator lint_on SYNCASYNCNET */

  // matched filter lines, on gated clocks as well
  for (genvar c = 0; c < 2; c++) begin : g_shape_line
    logic clk_line;

    clock_gate u_gate (
      .clk(clk),
      .enable(half_valid && (half_chan == 1'(c))),
      .scan_en(scan_en),
      .gated_clk(clk_line)
    );

    logic signed [11:0] store_i [12];
    logic signed [11:0] store_q [12];

    always_ff @(posedge clk_line or negedge rst_n) begin
      if (!rst_n) begin
        for (int k = 0; k < 12; k++) begin
          store_i[k] <= '0;
          store_q[k] <= '0;
        end
      end else begin
        store_i[0] <= half_i;
        store_q[0] <= half_q;
        for (int k = 1; k < 12; k++) begin
          store_i[k] <= store_i[k-1];
          store_q[k] <= store_q[k-1];
        end
      end
    end

    for (genvar k = 0; k < 12; k++) begin : g_tap
      assign shape_i[c][k] = store_i[k];
      assign shape_q[c][k] = store_q[k];
    end
  end

  // Steps 0 to 5 fold I pairs and 6 to 11 fold Q pairs. Inputs of one
  // channel are at least 12 cycles apart, so the line holds still for a run.
  // The registers are declared per block, not as arrays indexed by channel,
  // because the RTL reader of the sign-off check flattens such an array into
  // one vector with channel 0 in its top bits, whose bits then pair with no
  // register of the netlist, or with the other channel's.
  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic         [3:0] step;
    logic               busy;
    logic signed [12:0] folded;
    logic         [2:0] folded_tap;
    logic               folded_q;
    logic               folded_valid;
    logic signed [21:0] accumulator;
    logic               accumulate_q;
    logic               accumulate_done;
    logic signed [11:0] result_i;
    logic signed [11:0] result_q;
    logic               ready;
    logic               label;
    logic         [2:0] tap;
    logic               use_q;
    logic signed [11:0] near;
    logic signed [11:0] far;
    logic signed  [9:0] coefficient;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [22:0] product_sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [13:0] scaled;

    assign use_q = (step >= 4'd6);
    assign tap = use_q ? 3'(step - 4'd6) : step[2:0];
    assign near = use_q ? shape_q[c][4'(tap)] : shape_i[c][4'(tap)];
    assign far = use_q ? shape_q[c][4'd11 - 4'(tap)] : shape_i[c][4'd11 - 4'(tap)];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        step <= '0;
        busy <= 1'b0;
      end else if (half_valid && (half_chan == 1'(c))) begin
        step <= '0;
        busy <= 1'b1;
      end else if (busy) begin
        step <= step + 4'd1;
        busy <= (step != 4'd11);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        folded <= '0;
        folded_tap <= '0;
        folded_q <= 1'b0;
        folded_valid <= 1'b0;
      end else begin
        folded <= near + far;
        folded_tap <= tap;
        folded_q <= use_q;
        folded_valid <= busy;
      end
    end

    assign coefficient = matched_tap((c == 0) ? cfg_qam256_a : cfg_qam256_b, folded_tap);
    assign product_sum = folded * coefficient + ((folded_tap == 3'd0) ? 23'sd128 : 23'(accumulator));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        accumulator <= '0;
        accumulate_q <= 1'b0;
        accumulate_done <= 1'b0;
      end else begin
        if (folded_valid) begin
          accumulator <= product_sum[21:0];
        end
        accumulate_q <= folded_q;
        accumulate_done <= folded_valid && (folded_tap == 3'd5);
      end
    end

    assign scaled = accumulator[21:8];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        result_i <= '0;
        result_q <= '0;
      end else if (accumulate_done) begin
        if (accumulate_q) begin
          result_q <= clamp(scaled);
        end else begin
          result_i <= clamp(scaled);
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ready <= 1'b0;
      end else if (accumulate_done && accumulate_q) begin
        ready <= 1'b1;
      end else if (ready && (c == 0 || !chan_ready[0])) begin
        ready <= 1'b0;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        label <= 1'b0;
      end else if (loop_clear[c]) begin
        label <= 1'b0;
      end else begin
        label <= label ^ (ready && (c == 0 || !chan_ready[0])) ^ label_flip[c];
      end
    end

    assign chan_step[c] = step;
    assign chan_busy[c] = busy;
    assign chan_result_i[c] = result_i;
    assign chan_result_q[c] = result_q;
    assign chan_ready[c] = ready;
    assign chan_label[c] = label;
  end

  // output, channel A first when both are ready
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tr_valid <= 1'b0;
      tr_chan <= 1'b0;
      tr_ontime <= 1'b0;
      tr_i <= '0;
      tr_q <= '0;
    end else begin
      tr_valid <= chan_ready[0] || chan_ready[1];
      tr_chan <= !chan_ready[0];
      tr_ontime <= chan_ready[0] ? chan_label[0] : chan_label[1];
      tr_i <= chan_ready[0] ? chan_result_i[0] : chan_result_i[1];
      tr_q <= chan_ready[0] ? chan_result_q[0] : chan_result_q[1];
    end
  end

  /* verilator lint_off SYNCASYNCNET */
  line_still: assert property (@(posedge clk) disable iff (!rst_n)
    !half_valid || !chan_busy[half_chan] || chan_step[half_chan] == 4'd11)
    else $error("rrc_filter: matched filter input arrived during a run");
  /* verilator lint_on SYNCASYNCNET */

  // 32 x base + 7 x diff, over 128, clamped to 12 bits
  function automatic logic signed [11:0] decimate(input logic signed [13:0] base_sum, input logic signed [13:0] difference);
    logic signed [19:0] total;
    logic signed [12:0] shifted;
    total = (20'(base_sum) <<< 5) + (20'(difference) <<< 3) - 20'(difference);
    shifted = 13'(total >>> 7);
    if (shifted > 13'sd2047) begin
      decimate = 12'sd2047;
    end else if (shifted < -13'sd2048) begin
      decimate = -12'sd2048;
    end else begin
      decimate = shifted[11:0];
    end
  endfunction

  function automatic logic signed [11:0] clamp(input logic signed [13:0] value);
    if (value > 14'sd2047) begin
      clamp = 12'sd2047;
    end else if (value < -14'sd2048) begin
      clamp = -12'sd2048;
    end else begin
      clamp = value[11:0];
    end
  endfunction

  // Matched filter pairs, outermost first, in units of 2^-8
  // (model/frontend_coeffs.py rrc).
  function automatic logic signed [9:0] matched_tap(input logic qam256, input logic [2:0] tap);
    case ({qam256, tap})
      {1'b0, 3'd0}: matched_tap = -10'sd2;
      {1'b0, 3'd1}: matched_tap = 10'sd22;
      {1'b0, 3'd2}: matched_tap = -10'sd6;
      {1'b0, 3'd3}: matched_tap = -10'sd55;
      {1'b0, 3'd4}: matched_tap = 10'sd61;
      {1'b0, 3'd5}: matched_tap = 10'sd280;
      {1'b1, 3'd0}: matched_tap = -10'sd1;
      {1'b1, 3'd1}: matched_tap = 10'sd26;
      {1'b1, 3'd2}: matched_tap = -10'sd9;
      {1'b1, 3'd3}: matched_tap = -10'sd58;
      {1'b1, 3'd4}: matched_tap = 10'sd64;
      {1'b1, 3'd5}: matched_tap = 10'sd280;
      default: matched_tap = 10'sd0;
    endcase
  endfunction

endmodule
