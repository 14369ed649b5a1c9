// Carrier loop of both channels: decision-directed phase detector, PI filter and phase accumulator.
// The detector is Im(e * conj(v)) from the slicer's error e and decision v, without normalization,
// formed on one multiplier over two cycles. While a channel is frozen or blind and its carrier
// unlocked, the eye may be closed, so the same PI filter takes the fourth-power detector
// -Im(z^4) / 4 of the sums cut to whole levels instead, with fixed gains. In blind mode with the
// carrier locked only corner decisions steer the loop, and the phase keeps turning at the held
// frequency between them. The same error, turned back by the
// channel's phase in nine CORDIC steps over three cycles, gives the FFE lanes their signs, and the
// fraction of symbols whose error stays inside a quarter of a level spacing gives lock.

module carrier_loop (
  input  logic               clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic               rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [1:0]         loop_clear,
  input  logic [1:0]         seq_adapt_a,
  input  logic [1:0]         seq_adapt_b,
  input  logic [3:0]         cfg_carrier_kp,
  input  logic [3:0]         cfg_carrier_ki,

  input  logic               slc_valid,
  input  logic               slc_chan,
  input  logic               slc_qam256,
  input  logic signed [4:0]  slc_value_i,
  input  logic signed [4:0]  slc_value_q,
  input  logic signed [15:0] slc_err_i,
  input  logic signed [15:0] slc_err_q,
  input  logic               slc_corner,

  output logic [15:0]        phase_a,
  output logic [15:0]        phase_b,

  output logic               err_valid,
  output logic               err_chan,
  output logic               err_sign_i,
  output logic               err_sign_q,
  output logic               err_ffe_sign_i,
  output logic               err_ffe_sign_q,
  output logic               err_corner,

  output logic               sts_carrier_lock_a,
  output logic               sts_carrier_lock_b
);

  localparam logic [1:0] FROZEN   = 2'b00;
  localparam logic [1:0] BLIND    = 2'b01;
  localparam logic [8:0] LOCK_ON  = 9'd104;
  localparam logic [8:0] LOCK_OFF = 9'd84;

  // Gains of the fourth-power loop as right shifts of its detector. While frozen, the frequency
  // gain narrows three lock windows (384 symbols) after the loop clear, so that a long frozen
  // stretch on a closed eye walks the frequency less. In blind mode the wide frequency gain steers
  // until the carrier locks, because the frozen stretch can end before a 10 kHz offset is pulled
  // in, and the phase gain is a quarter, because the corners that adapt the taps need a steadier
  // phase than the detector's self-noise leaves at full gain (256-QAM did not lock).
  localparam logic [3:0] ACQUIRE_KP = 4'd0;
  localparam logic [3:0] BLIND_KP = 4'd2;
  localparam logic [3:0] ACQUIRE_KI = 4'd8;
  localparam logic [3:0] SETTLED_KI = 4'd10;
  localparam logic [1:0] SETTLE_WINDOWS = 2'd3;

  // Saturation by the bits above the kept ones
  function automatic logic signed [13:0] saturate14(input logic signed [15:0] value);
    if (value[15:13] == 3'b000 || value[15:13] == 3'b111) begin
      saturate14 = value[13:0];
    end else begin
      saturate14 = value[15] ? -14'sd8191 : 14'sd8191;
    end
  endfunction

  function automatic logic signed [9:0] saturate10(input logic signed [15:0] value);
    if (value[15:9] == 7'b0000000 || value[15:9] == 7'b1111111) begin
      saturate10 = value[9:0];
    end else begin
      saturate10 = value[15] ? -10'sd511 : 10'sd511;
    end
  endfunction

  // The symbol's cycles after the slicer output. The slicer's outputs hold until the next
  // symbol, at least 12 cycles on, so every stage reads them directly.
  logic second;
  logic third;
  logic fourth;
  logic fifth;
  logic sixth;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second <= 1'b0;
      third  <= 1'b0;
      fourth <= 1'b0;
      fifth  <= 1'b0;
      sixth  <= 1'b0;
    end else begin
      second <= slc_valid;
      third  <= second;
      fourth <= third;
      fifth  <= fourth;
      sixth  <= fifth;
    end
  end

  // Detector: e_q * v_i in the first cycle, less e_i * v_q in the second
  logic signed [13:0] factor_err;
  logic signed [4:0]  factor_value;
  logic signed [18:0] product;
  logic signed [18:0] first_product;
  logic signed [19:0] detector;
  logic               steer;
  logic               acquire;
  logic               acquire_blind;
  logic               narrow;
  logic [1:0][1:0]    windows;
  logic [1:0]         mode;
  logic [1:0]         unlocked;

  assign factor_err   = saturate14(second ? slc_err_i : slc_err_q);
  assign factor_value = second ? slc_value_q : slc_value_i;
  assign product      = factor_err * factor_value;
  assign mode         = slc_chan ? seq_adapt_b : seq_adapt_a;

  // Fourth-power detector on the sums cut to whole levels, a = v + (e >>> 12): the levels with
  // their sum and difference in the first cycle, a_i a_q and a_q^2 - a_i^2 without their low
  // four bits in the second, and the product of the two in the third
  logic signed [5:0]  level_i;
  logic signed [5:0]  level_q;
  logic signed [6:0]  level_sum;
  logic signed [6:0]  level_difference;
  // The four bits below the kept factors are dropped
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [10:0] cross_term;
  logic signed [10:0] square_term;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [6:0]  cross_kept;
  logic signed [6:0]  square_kept;
  logic signed [11:0] power_product;

  assign cross_term    = level_i * level_q;
  assign square_term   = level_sum * level_difference;
  assign power_product = cross_kept * square_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_product    <= 19'sd0;
      detector         <= 20'sd0;
      steer            <= 1'b0;
      acquire          <= 1'b0;
      acquire_blind    <= 1'b0;
      narrow           <= 1'b0;
      level_i          <= 6'sd0;
      level_q          <= 6'sd0;
      level_sum        <= 7'sd0;
      level_difference <= 7'sd0;
      cross_kept       <= 7'sd0;
      square_kept      <= 7'sd0;
    end else begin
      first_product <= product;
      if (slc_valid) begin
        steer            <= (mode != BLIND) || slc_corner || unlocked[slc_chan];
        acquire          <= ((mode == FROZEN) || (mode == BLIND)) && unlocked[slc_chan];
        acquire_blind    <= mode == BLIND;
        narrow           <= (mode == FROZEN) && (windows[slc_chan] == SETTLE_WINDOWS);
        level_i          <= 6'(slc_value_i) + 6'(slc_err_i >>> 12);
        level_q          <= 6'(slc_value_q) + 6'(slc_err_q >>> 12);
        level_sum        <= 7'(slc_value_q) + 7'(slc_err_q >>> 12) + 7'(slc_value_i) + 7'(slc_err_i >>> 12);
        level_difference <= 7'(slc_value_q) + 7'(slc_err_q >>> 12) - 7'(slc_value_i) - 7'(slc_err_i >>> 12);
      end
      if (second) begin
        cross_kept  <= cross_term[10:4];
        square_kept <= square_term[10:4];
      end
      if (second && !acquire) begin
        detector <= 20'(first_product) - 20'(product);
      end
      if (third && acquire) begin
        detector <= {power_product, 8'h00};
      end
    end
  end

  // PI filter on one adder: the frequency takes the integral term in the fourth cycle, the
  // phase the new frequency in the fifth and the proportional term in the sixth
  logic [1:0][19:0] phase_acc;
  logic [1:0][19:0] frequency;
  logic [3:0]       gain;
  logic [19:0]      term;
  logic [19:0]      augend;
  logic [19:0]      addend;
  logic [19:0]      total;

  assign phase_a = phase_acc[0][19:4];
  assign phase_b = phase_acc[1][19:4];

  // A loop clear writes zero through the same adder, so it waits while an update runs
  logic       updating;
  logic [1:0] clear_pending;
  logic [1:0] apply;

  assign updating = fourth || fifth || sixth;
  assign apply    = updating ? 2'b00 : (loop_clear | clear_pending);

  // Both terms are rounded to nearest through the adder's carry. A plain shift rounds down, and
  // its half LSB a symbol walks the frequency negative while the loop has not caught the carrier.
  logic round_up;

  always_comb begin
    if (acquire) begin
      gain = fourth ? (narrow ? SETTLED_KI : ACQUIRE_KI) : (acquire_blind ? BLIND_KP : ACQUIRE_KP);
    end else begin
      gain = fourth ? cfg_carrier_ki : cfg_carrier_kp;
    end
  end
  assign term     = steer ? 20'(detector >>> gain) : 20'd0;
  assign round_up = steer && (fourth || sixth) && (gain != 4'd0) && detector[5'(gain) - 5'd1];
  assign augend   = fourth ? frequency[slc_chan] : (updating ? phase_acc[slc_chan] : 20'd0);
  assign addend   = fifth ? frequency[slc_chan] : (updating ? term : 20'd0);
  assign total    = augend + addend + 20'(round_up);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_pending <= 2'b00;
      phase_acc     <= '0;
      frequency     <= '0;
    end else begin
      clear_pending <= (loop_clear | clear_pending) & ~apply;
      for (int chan = 0; chan < 2; chan++) begin
        if (apply[chan] || (fourth && slc_chan == chan[0])) begin
          frequency[chan] <= total;
        end
        if (apply[chan] || ((fifth || sixth) && slc_chan == chan[0])) begin
          phase_acc[chan] <= total;
        end
      end
    end
  end

  // Error turned back by +phi: quarter turns first, then CORDIC steps k = 0 to 8, three a
  // cycle. The quarter turns negate by inversion, one LSB of the reduced error off, which the
  // signs do not notice. x and y carry the CORDIC gain of 1.65.
  localparam int STEPS = 3;

  function automatic logic [14:0] arc(input int step);
    case (step)
      0:       arc = 15'd8192;
      1:       arc = 15'd4836;
      2:       arc = 15'd2555;
      3:       arc = 15'd1297;
      4:       arc = 15'd651;
      5:       arc = 15'd326;
      6:       arc = 15'd163;
      7:       arc = 15'd81;
      default: arc = 15'd41;
    endcase
  endfunction

  logic [15:0]        turn;
  logic signed [9:0]  reduced_i;
  logic signed [9:0]  reduced_q;
  logic signed [11:0] start_x;
  logic signed [11:0] start_y;
  logic signed [11:0] rotor_x;
  logic signed [11:0] rotor_y;
  logic signed [14:0] rotor_z;
  logic signed [11:0] next_x;
  logic signed [11:0] next_y;
  logic signed [14:0] next_z;

  assign turn      = slc_chan ? phase_b : phase_a;
  assign reduced_i = saturate10(slc_qam256 ? slc_err_i >>> 4 : slc_err_i >>> 5);
  assign reduced_q = saturate10(slc_qam256 ? slc_err_q >>> 4 : slc_err_q >>> 5);

  always_comb begin
    logic signed [11:0] wide_i;
    logic signed [11:0] wide_q;
    wide_i = {{2{reduced_i[9]}}, reduced_i};
    wide_q = {{2{reduced_q[9]}}, reduced_q};
    case (turn[15:14])
      2'd0: begin
        start_x = wide_i;
        start_y = wide_q;
      end
      2'd1: begin
        start_x = ~wide_q;
        start_y = wide_i;
      end
      2'd2: begin
        start_x = ~wide_i;
        start_y = ~wide_q;
      end
      default: begin
        start_x = wide_q;
        start_y = ~wide_i;
      end
    endcase
  end

  always_comb begin
    logic signed [11:0] x;
    logic signed [11:0] y;
    logic signed [14:0] z;
    if (slc_valid) begin
      x = start_x;
      y = start_y;
      z = 15'({1'b0, turn[13:0]});
    end else begin
      x = rotor_x;
      y = rotor_y;
      z = rotor_z;
    end
    for (int slot = 0; slot < STEPS; slot++) begin
      logic signed [11:0] shifted_x;
      logic signed [11:0] shifted_y;
      logic [14:0]        angle;
      logic               down;
      if (slc_valid) begin
        shifted_x = x >>> slot;
        shifted_y = y >>> slot;
        angle     = arc(slot);
      end else if (second) begin
        shifted_x = x >>> (STEPS + slot);
        shifted_y = y >>> (STEPS + slot);
        angle     = arc(STEPS + slot);
      end else begin
        shifted_x = x >>> (2 * STEPS + slot);
        shifted_y = y >>> (2 * STEPS + slot);
        angle     = arc(2 * STEPS + slot);
      end
      // One adder each: a subtraction adds the inverse and a carry
      down = !z[14];
      x = x + (down ? ~shifted_y : shifted_y) + 12'(down);
      y = y + (down ? shifted_x : ~shifted_x) + 12'(!down);
      z = z + (down ? ~angle : angle) + 15'(down);
    end
    next_x = x;
    next_y = y;
    next_z = z;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotor_x <= 12'sd0;
      rotor_y <= 12'sd0;
      rotor_z <= 15'sd0;
    end else if (slc_valid || second) begin
      rotor_x <= next_x;
      rotor_y <= next_y;
      rotor_z <= next_z;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      err_valid      <= 1'b0;
      err_chan       <= 1'b0;
      err_sign_i     <= 1'b0;
      err_sign_q     <= 1'b0;
      err_ffe_sign_i <= 1'b0;
      err_ffe_sign_q <= 1'b0;
      err_corner     <= 1'b0;
    end else begin
      err_valid <= third;
      if (third) begin
        err_chan       <= slc_chan;
        err_sign_i     <= slc_err_i[15];
        err_sign_q     <= slc_err_q[15];
        err_ffe_sign_i <= next_x[11];
        err_ffe_sign_q <= next_y[11];
        err_corner     <= slc_corner;
      end
    end
  end

  // Lock over windows of 128 symbols (256 dimensions) per channel. A dimension is clean when
  // its error lies in [-U/4, U/4) for 256-QAM or [-U/2, U/2) for 64-QAM.
  logic [1:0]      clean;
  logic [1:0][6:0] symbols;
  logic [1:0][8:0] clean_count;
  logic [1:0]      locked;
  logic [8:0]      clean_next;

  assign clean[0] = slc_qam256 ? (slc_err_i[15:10] == 6'b000000 || slc_err_i[15:10] == 6'b111111)
                               : (slc_err_i[15:11] == 5'b00000 || slc_err_i[15:11] == 5'b11111);
  assign clean[1] = slc_qam256 ? (slc_err_q[15:10] == 6'b000000 || slc_err_q[15:10] == 6'b111111)
                               : (slc_err_q[15:11] == 5'b00000 || slc_err_q[15:11] == 5'b11111);
  assign clean_next  = clean_count[slc_chan] + 9'(clean[0]) + 9'(clean[1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbols     <= '0;
      clean_count <= '0;
      locked      <= 2'b00;
      windows     <= '0;
    end else begin
      for (int chan = 0; chan < 2; chan++) begin
        if (loop_clear[chan]) begin
          symbols[chan]     <= 7'd0;
          clean_count[chan] <= 9'd0;
          locked[chan]      <= 1'b0;
          windows[chan]     <= 2'd0;
        end else if (slc_valid && slc_chan == chan[0]) begin
          symbols[chan] <= symbols[chan] + 7'd1;
          if (symbols[chan] == 7'd127) begin
            clean_count[chan] <= 9'd0;
            if (windows[chan] != SETTLE_WINDOWS) begin
              windows[chan] <= windows[chan] + 2'd1;
            end
            if (clean_next >= LOCK_ON) begin
              locked[chan] <= 1'b1;
            end else if (clean_next < LOCK_OFF) begin
              locked[chan] <= 1'b0;
            end
          end else begin
            clean_count[chan] <= clean_next;
          end
        end
      end
    end
  end

  assign unlocked           = ~locked;
  assign sts_carrier_lock_a = locked[0];
  assign sts_carrier_lock_b = locked[1];

  // The stages read the slicer's outputs, so symbols must be six cycles apart
  symbol_spacing : assert property (@(posedge clk) disable iff (!rst_n)
    !(slc_valid && (second || third || fourth || fifth || sixth)))
    else $error("carrier_loop: symbols closer than six cycles");

endmodule
