// Core of the demodulator: every unit between the pads and the ADC macro.
// The datapath runs on clk_core and is cleared by dp_rst_n, the register
// file, the SPI port, the dividers and the output port registers by
// rst_core_n alone. Scan chains are
// stitched by the layout flow, so scan_out is tied low here and scan_in and
// the lanes' scan ports are left for it.

module demod_core #(
  parameter int FFE_LANES = 1
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic       scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0] scan_out,

  input  logic       spi_sclk,
  input  logic       spi_csn,
  input  logic       spi_mosi,
  output logic       spi_miso,
  output logic       irq,

  output logic       clk_adc,
  input  logic [9:0] adc_data_a,
  input  logic [9:0] adc_data_b,

  output logic       fwd_clk,
  output logic [6:0] sym_a_data,
  output logic       sym_a_valid,
  output logic       sym_a_lock,
  output logic [6:0] sym_b_data,
  output logic       sym_b_valid,
  output logic       sym_b_lock,
  output logic       agc_a,
  output logic       agc_b
);

  assign scan_out = 4'b0000;

  // Resets
  logic rst_core_n;
  logic dp_reset;
  logic dp_hold_n;
  logic dp_rst_n;

  reset_sync u_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      dp_hold_n <= 1'b0;
    end else begin
      dp_hold_n <= !dp_reset;
    end
  end

  // In test mode the register bit must not clear the chains
  assign dp_rst_n = test_mode ? rst_core_n : dp_hold_n;

  // Clocks
  logic [1:0] div_phase;

  clk_div u_clk_div (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .div_phase (div_phase),
    .clk_adc   (clk_adc),
    .fwd_clk   (fwd_clk)
  );

  // SPI and registers
  logic        wr_req;
  logic [6:0]  wr_addr;
  logic [15:0] wr_data;
  logic        wr_take;
  logic        rd_req;
  logic [6:0]  rd_addr;
  logic        rd_take;
  logic [15:0] rd_data;

  spi_slave u_spi (
    .clk       (clk),
    .rst_n     (rst_core_n),
    .test_mode (test_mode),
    .spi_sclk  (spi_sclk),
    .spi_csn   (spi_csn),
    .spi_mosi  (spi_mosi),
    .spi_miso  (spi_miso),
    .wr_req    (wr_req),
    .wr_addr   (wr_addr),
    .wr_data   (wr_data),
    .wr_take   (wr_take),
    .rd_req    (rd_req),
    .rd_addr   (rd_addr),
    .rd_take   (rd_take),
    .rd_data   (rd_data)
  );

  logic        restart_a;
  logic        restart_b;
  logic        enable_a;
  logic        enable_b;
  logic        freeze_a;
  logic        freeze_b;
  logic        dd_start_a;
  logic        dd_start_b;
  logic [3:0]  lock_window;
  logic [15:0] lock_level;
  logic [15:0] unlock_level;
  logic [15:0] dd_level;
  logic [15:0] timeout_timing;
  logic [15:0] timeout_blind;
  logic [15:0] timeout_dd;

  logic [31:0] cfg_nco_freq_a;
  logic [31:0] cfg_nco_freq_b;
  logic [9:0]  cfg_agc_target;
  logic        cfg_agc_enable;
  logic [23:0] cfg_timing_rate_a;
  logic [23:0] cfg_timing_rate_b;
  logic [3:0]  cfg_timing_kp;
  logic [3:0]  cfg_timing_ki;
  logic        cfg_qam256_a;
  logic        cfg_qam256_b;
  logic [3:0]  cfg_mu_ffe;
  logic [3:0]  cfg_mu_dfe;
  logic [3:0]  cfg_carrier_kp;
  logic [3:0]  cfg_carrier_ki;

  logic [9:0]  sts_agc_power_a;
  logic [9:0]  sts_agc_power_b;
  logic        sts_timing_lock_a;
  logic        sts_timing_lock_b;
  logic        timing_ready_a;
  logic        timing_ready_b;
  logic        sts_carrier_lock_a;
  logic        sts_carrier_lock_b;
  logic        sts_tcm_sync_a;
  logic        sts_tcm_sync_b;
  logic        sts_tcm_confirmed_a;
  logic        sts_tcm_confirmed_b;
  logic        sts_fifo_overflow;
  logic        sts_err_valid;
  logic        sts_err_chan;
  logic [15:0] sts_err_mag;

  logic [2:0]  state_a;
  logic [2:0]  state_b;
  logic        lock_a;
  logic        lock_b;
  logic [15:0] err_mean_a;
  logic [15:0] err_mean_b;
  logic        lock_gained_a;
  logic        lock_gained_b;
  logic        lock_lost_a;
  logic        lock_lost_b;
  logic        timed_out_a;
  logic        timed_out_b;
  logic        overflow_a;
  logic        overflow_b;

  logic        tap_req;
  logic        tap_we;
  logic [2:0]  tap_lane;
  logic        tap_chan;
  logic [3:0]  tap_index;
  logic [31:0] tap_wdata;
  logic        tap_done;
  logic        tap_refused;
  logic [31:0] tap_rdata;

  regfile #(
    .FFE_LANES (FFE_LANES)
  ) u_regs (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .wr_req             (wr_req),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .wr_take            (wr_take),
    .rd_req             (rd_req),
    .rd_addr            (rd_addr),
    .rd_take            (rd_take),
    .rd_data            (rd_data),
    .dp_reset           (dp_reset),
    .restart_a          (restart_a),
    .restart_b          (restart_b),
    .enable_a           (enable_a),
    .enable_b           (enable_b),
    .freeze_a           (freeze_a),
    .freeze_b           (freeze_b),
    .dd_start_a         (dd_start_a),
    .dd_start_b         (dd_start_b),
    .lock_window        (lock_window),
    .lock_level         (lock_level),
    .unlock_level       (unlock_level),
    .dd_level           (dd_level),
    .timeout_timing     (timeout_timing),
    .timeout_blind      (timeout_blind),
    .timeout_dd         (timeout_dd),
    .cfg_nco_freq_a     (cfg_nco_freq_a),
    .cfg_nco_freq_b     (cfg_nco_freq_b),
    .cfg_agc_target     (cfg_agc_target),
    .cfg_agc_enable     (cfg_agc_enable),
    .cfg_timing_rate_a  (cfg_timing_rate_a),
    .cfg_timing_rate_b  (cfg_timing_rate_b),
    .cfg_timing_kp      (cfg_timing_kp),
    .cfg_timing_ki      (cfg_timing_ki),
    .cfg_qam256_a       (cfg_qam256_a),
    .cfg_qam256_b       (cfg_qam256_b),
    .cfg_mu_ffe         (cfg_mu_ffe),
    .cfg_mu_dfe         (cfg_mu_dfe),
    .cfg_carrier_kp     (cfg_carrier_kp),
    .cfg_carrier_ki     (cfg_carrier_ki),
    .seq_state_a        (state_a),
    .seq_state_b        (state_b),
    .lock_a             (lock_a),
    .lock_b             (lock_b),
    .err_mean_a         (err_mean_a),
    .err_mean_b         (err_mean_b),
    .sts_agc_power_a    (sts_agc_power_a),
    .sts_agc_power_b    (sts_agc_power_b),
    .sts_timing_lock_a  (sts_timing_lock_a),
    .sts_timing_lock_b  (sts_timing_lock_b),
    .sts_carrier_lock_a (sts_carrier_lock_a),
    .sts_carrier_lock_b (sts_carrier_lock_b),
    .sts_tcm_sync_a     (sts_tcm_sync_a),
    .sts_tcm_sync_b     (sts_tcm_sync_b),
    .sts_fifo_overflow  (sts_fifo_overflow),
    .lock_gained_a      (lock_gained_a),
    .lock_lost_a        (lock_lost_a),
    .timeout_a          (timed_out_a),
    .lock_gained_b      (lock_gained_b),
    .lock_lost_b        (lock_lost_b),
    .timeout_b          (timed_out_b),
    .overflow_a         (overflow_a),
    .overflow_b         (overflow_b),
    .tap_req            (tap_req),
    .tap_we             (tap_we),
    .tap_lane           (tap_lane),
    .tap_chan           (tap_chan),
    .tap_index          (tap_index),
    .tap_wdata          (tap_wdata),
    .tap_done           (tap_done),
    .tap_refused        (tap_refused),
    .tap_rdata          (tap_rdata),
    .irq                (irq)
  );

  // Sequencers and lock detectors
  logic [1:0] seq_init_req;
  logic [1:0] seq_init_done;
  logic [1:0] seq_run;
  logic [1:0] seq_adapt_a;
  logic [1:0] seq_adapt_b;
  logic [1:0] loop_clear;
  logic [1:0] window_done;
  logic [1:0] below_dd;
  logic [1:0] lock_enable;

  acq_seq u_seq_a (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .enable         (enable_a),
    .restart        (restart_a),
    .freeze         (freeze_a),
    .dd_start       (dd_start_a),
    .timeout_timing (timeout_timing),
    .timeout_blind  (timeout_blind),
    .timeout_dd     (timeout_dd),
    .timing_lock    (timing_ready_a),
    .window_done    (window_done[0]),
    .below_dd       (below_dd[0]),
    .lock           (lock_a),
    .seq_init_req   (seq_init_req[0]),
    .seq_init_done  (seq_init_done[0]),
    .seq_run        (seq_run[0]),
    .seq_adapt      (seq_adapt_a),
    .loop_clear     (loop_clear[0]),
    .state          (state_a),
    .lock_enable    (lock_enable[0]),
    .lock_gained    (lock_gained_a),
    .lock_lost      (lock_lost_a),
    .timed_out      (timed_out_a)
  );

  acq_seq u_seq_b (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .enable         (enable_b),
    .restart        (restart_b),
    .freeze         (freeze_b),
    .dd_start       (dd_start_b),
    .timeout_timing (timeout_timing),
    .timeout_blind  (timeout_blind),
    .timeout_dd     (timeout_dd),
    .timing_lock    (timing_ready_b),
    .window_done    (window_done[1]),
    .below_dd       (below_dd[1]),
    .lock           (lock_b),
    .seq_init_req   (seq_init_req[1]),
    .seq_init_done  (seq_init_done[1]),
    .seq_run        (seq_run[1]),
    .seq_adapt      (seq_adapt_b),
    .loop_clear     (loop_clear[1]),
    .state          (state_b),
    .lock_enable    (lock_enable[1]),
    .lock_gained    (lock_gained_b),
    .lock_lost      (lock_lost_b),
    .timed_out      (timed_out_b)
  );

  lock_detect #(
    .CHANNEL (1'b0),
    .ERR_W   (16)
  ) u_lock_a (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .err_valid    (sts_err_valid),
    .err_chan     (sts_err_chan),
    .err_mag      (sts_err_mag),
    .tcm_sync     (sts_tcm_sync_a),
    .tcm_confirmed(sts_tcm_confirmed_a),
    .window       (lock_window),
    .lock_level   (lock_level),
    .unlock_level (unlock_level),
    .dd_level     (dd_level),
    .lock_enable  (lock_enable[0]),
    .clear        (loop_clear[0]),
    .window_done  (window_done[0]),
    .below_dd     (below_dd[0]),
    .lock         (lock_a),
    .err_mean     (err_mean_a)
  );

  lock_detect #(
    .CHANNEL (1'b1),
    .ERR_W   (16)
  ) u_lock_b (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .err_valid    (sts_err_valid),
    .err_chan     (sts_err_chan),
    .err_mag      (sts_err_mag),
    .tcm_sync     (sts_tcm_sync_b),
    .tcm_confirmed(sts_tcm_confirmed_b),
    .window       (lock_window),
    .lock_level   (lock_level),
    .unlock_level (unlock_level),
    .dd_level     (dd_level),
    .lock_enable  (lock_enable[1]),
    .clear        (loop_clear[1]),
    .window_done  (window_done[1]),
    .below_dd     (below_dd[1]),
    .lock         (lock_b),
    .err_mean     (err_mean_b)
  );

  // Front end
  logic              cap_valid;
  logic              cap_chan;
  logic signed [9:0] cap_code;

  adc_capture u_capture (
    .clk        (clk),
    .rst_n      (dp_rst_n),
    .div_phase  (div_phase),
    .adc_data_a (adc_data_a),
    .adc_data_b (adc_data_b),
    .cap_valid  (cap_valid),
    .cap_chan   (cap_chan),
    .cap_code   (cap_code)
  );

  agc u_agc (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .cap_valid       (cap_valid),
    .cap_chan        (cap_chan),
    .cap_code        (cap_code),
    .cfg_agc_target  (cfg_agc_target),
    .cfg_agc_enable  (cfg_agc_enable),
    .sts_agc_power_a (sts_agc_power_a),
    .sts_agc_power_b (sts_agc_power_b),
    .agc_a           (agc_a),
    .agc_b           (agc_b)
  );

  logic               mix_valid;
  logic               mix_chan;
  logic signed [11:0] mix_i;
  logic signed [11:0] mix_q;

  nco_mixer u_mixer (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .cap_valid      (cap_valid),
    .cap_chan       (cap_chan),
    .cap_code       (cap_code),
    .cfg_nco_freq_a (cfg_nco_freq_a),
    .cfg_nco_freq_b (cfg_nco_freq_b),
    .mix_valid      (mix_valid),
    .mix_chan       (mix_chan),
    .mix_i          (mix_i),
    .mix_q          (mix_q)
  );

  logic               hb_valid;
  logic               hb_chan;
  logic signed [11:0] hb_i;
  logic signed [11:0] hb_q;

  halfband u_halfband (
    .clk       (clk),
    .rst_n     (dp_rst_n),
    .mix_valid (mix_valid),
    .mix_chan  (mix_chan),
    .mix_i     (mix_i),
    .mix_q     (mix_q),
    .hb_valid  (hb_valid),
    .hb_chan   (hb_chan),
    .hb_i      (hb_i),
    .hb_q      (hb_q)
  );

  logic signed [18:0] timing_correction_a;
  logic signed [18:0] timing_correction_b;
  logic               fa_valid;
  logic               fa_chan;
  logic signed [11:0] fa_i;
  logic signed [11:0] fa_q;

  farrow_interp u_farrow (
    .clk                 (clk),
    .rst_n               (dp_rst_n),
    .scan_en             (scan_en),
    .hb_valid            (hb_valid),
    .hb_chan             (hb_chan),
    .hb_i                (hb_i),
    .hb_q                (hb_q),
    .cfg_timing_rate_a   (cfg_timing_rate_a),
    .cfg_timing_rate_b   (cfg_timing_rate_b),
    .timing_correction_a (timing_correction_a),
    .timing_correction_b (timing_correction_b),
    .fa_valid            (fa_valid),
    .fa_chan             (fa_chan),
    .fa_i                (fa_i),
    .fa_q                (fa_q)
  );

  logic               tr_valid;
  logic               tr_chan;
  logic               tr_ontime;
  logic signed [11:0] tr_i;
  logic signed [11:0] tr_q;
  logic         [1:0] label_flip;

  rrc_filter u_rrc (
    .clk          (clk),
    .rst_n        (dp_rst_n),
    .scan_en      (scan_en),
    .fa_valid     (fa_valid),
    .fa_chan      (fa_chan),
    .fa_i         (fa_i),
    .fa_q         (fa_q),
    .cfg_qam256_a (cfg_qam256_a),
    .cfg_qam256_b (cfg_qam256_b),
    .loop_clear   (loop_clear),
    .label_flip   (label_flip),
    .tr_valid     (tr_valid),
    .tr_chan      (tr_chan),
    .tr_ontime    (tr_ontime),
    .tr_i         (tr_i),
    .tr_q         (tr_q)
  );

  timing_loop u_timing (
    .clk                 (clk),
    .rst_n               (dp_rst_n),
    .tr_valid            (tr_valid),
    .tr_chan             (tr_chan),
    .tr_ontime           (tr_ontime),
    .tr_i                (tr_i),
    .tr_q                (tr_q),
    .cfg_timing_rate_a   (cfg_timing_rate_a),
    .cfg_timing_rate_b   (cfg_timing_rate_b),
    .cfg_timing_kp       (cfg_timing_kp),
    .cfg_timing_ki       (cfg_timing_ki),
    .loop_clear          (loop_clear),
    .timing_correction_a (timing_correction_a),
    .timing_correction_b (timing_correction_b),
    .sts_timing_lock_a   (sts_timing_lock_a),
    .sts_timing_lock_b   (sts_timing_lock_b),
    .timing_ready_a      (timing_ready_a),
    .timing_ready_b      (timing_ready_b),
    .label_flip          (label_flip)
  );

  // Equalizer
  logic [1:0]  fifo_flush;
  logic        fifo_pop;
  logic        fifo_pop_chan;
  logic        fifo_pop_send;
  logic [1:0]  fifo_pair_ready;
  logic [1:0]  fifo_head_bad;
  logic        smp_valid;
  logic        smp_chan;
  logic [11:0] smp_i;
  logic [11:0] smp_q;

  sample_fifo u_fifo (
    .clk               (clk),
    .rst_n             (dp_rst_n),
    .scan_en           (scan_en),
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
    .smp_valid         (smp_valid),
    .smp_chan          (smp_chan),
    .smp_i             (smp_i),
    .smp_q             (smp_q),
    .sts_fifo_overflow (sts_fifo_overflow)
  );

  logic                       slot_start;
  logic                       slot_chan;
  logic                       slot_active;
  logic [1:0]                 adapt_mode;
  logic                       sum_chan;
  logic                       dfe_slot_start;
  logic                       dfe_slot_chan;
  logic                       dfe_slot_active;
  logic [1:0]                 dfe_adapt_mode;
  logic                       err_valid;
  logic                       err_chan;
  logic                       err_sign_i;
  logic                       err_sign_q;
  logic                       err_ffe_sign_i;
  logic                       err_ffe_sign_q;
  logic                       err_corner;
  logic                       err_use;
  logic [FFE_LANES-1:0]       ffe_tap_req;
  logic [3:0]                 ffe_tap_index;
  logic [FFE_LANES-1:0][31:0] ffe_tap_wdata;
  logic [FFE_LANES-1:0]       ffe_tap_done;
  logic [FFE_LANES-1:0][31:0] ffe_tap_rdata;
  logic [2:0]                 dfe_tap_req;
  logic [3:0]                 dfe_tap_index;
  logic [31:0]                dfe_tap_wdata;
  logic [2:0]                 dfe_tap_done;
  logic [2:0][31:0]           dfe_tap_rdata;
  logic                       lane_tap_we;
  logic                       lane_tap_chan;

  eq_ctrl #(
    .FFE_LANES (FFE_LANES)
  ) u_eq_ctrl (
    .clk             (clk),
    .rst_n           (rst_core_n),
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

  // FFE lanes, chained: lane i passes its 12-sample point on to lane i+1.
  // The floorplan finds the hardened lanes by their master, ffe_lane.
  initial begin
    assert (FFE_LANES >= 1 && FFE_LANES <= 3)
    else $error("demod_core: FFE_LANES is %0d, outside 1 to 3", FFE_LANES);
  end

  // The last lane's outgoing samples have no taker
  /* verilator lint_off UNUSEDSIGNAL */
  logic [FFE_LANES:0]         link_valid;
  logic [FFE_LANES:0]         link_chan;
  logic [FFE_LANES:0][11:0]   link_i;
  logic [FFE_LANES:0][11:0]   link_q;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [FFE_LANES-1:0]       ffe_valid;
  logic [FFE_LANES-1:0][27:0] ffe_psum_i;
  logic [FFE_LANES-1:0][27:0] ffe_psum_q;

  assign link_valid[0] = smp_valid;
  assign link_chan[0]  = smp_chan;
  assign link_i[0]     = smp_i;
  assign link_q[0]     = smp_q;

  // The layout flow stitches the lanes' scan ports into the chains
  /* verilator lint_off PINCONNECTEMPTY */
  ffe_lane u_ffe0 (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .smp_in_valid  (link_valid[0]),
    .smp_in_chan   (link_chan[0]),
    .smp_in_i      (link_i[0]),
    .smp_in_q      (link_q[0]),
    .smp_out_valid (link_valid[1]),
    .smp_out_chan  (link_chan[1]),
    .smp_out_i     (link_i[1]),
    .smp_out_q     (link_q[1]),
    .slot_start    (slot_start),
    .slot_chan     (slot_chan),
    .slot_active   (slot_active),
    .err_valid     (err_use),
    .err_chan      (err_chan),
    .err_sign_i    (err_ffe_sign_i),
    .err_sign_q    (err_ffe_sign_q),
    .cfg_mu        (cfg_mu_ffe),
    .adapt_mode    (adapt_mode),
    .psum_valid    (ffe_valid[0]),
    .psum_i        (ffe_psum_i[0]),
    .psum_q        (ffe_psum_q[0]),
    .tap_req       (ffe_tap_req[0]),
    .tap_we        (lane_tap_we),
    .tap_chan      (lane_tap_chan),
    .tap_index     (ffe_tap_index),
    .tap_wdata     (ffe_tap_wdata[0]),
    .tap_done      (ffe_tap_done[0]),
    .tap_rdata     (ffe_tap_rdata[0]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (1'b0),
    .scan_out      ()
  );


  if (FFE_LANES > 1) begin : g_lane1
    ffe_lane u_ffe1 (
      .clk           (clk),
      .rst_n         (dp_rst_n),
      .smp_in_valid  (link_valid[1]),
      .smp_in_chan   (link_chan[1]),
      .smp_in_i      (link_i[1]),
      .smp_in_q      (link_q[1]),
      .smp_out_valid (link_valid[2]),
      .smp_out_chan  (link_chan[2]),
      .smp_out_i     (link_i[2]),
      .smp_out_q     (link_q[2]),
      .slot_start    (slot_start),
      .slot_chan     (slot_chan),
      .slot_active   (slot_active),
      .err_valid     (err_use),
      .err_chan      (err_chan),
      .err_sign_i    (err_ffe_sign_i),
      .err_sign_q    (err_ffe_sign_q),
      .cfg_mu        (cfg_mu_ffe),
      .adapt_mode    (adapt_mode),
      .psum_valid    (ffe_valid[1]),
      .psum_i        (ffe_psum_i[1]),
      .psum_q        (ffe_psum_q[1]),
      .tap_req       (ffe_tap_req[1]),
      .tap_we        (lane_tap_we),
      .tap_chan      (lane_tap_chan),
      .tap_index     (ffe_tap_index),
      .tap_wdata     (ffe_tap_wdata[1]),
      .tap_done      (ffe_tap_done[1]),
      .tap_rdata     (ffe_tap_rdata[1]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (1'b0),
      .scan_out      ()
    );
  end

  if (FFE_LANES > 2) begin : g_lane2
    ffe_lane u_ffe2 (
      .clk           (clk),
      .rst_n         (dp_rst_n),
      .smp_in_valid  (link_valid[2]),
      .smp_in_chan   (link_chan[2]),
      .smp_in_i      (link_i[2]),
      .smp_in_q      (link_q[2]),
      .smp_out_valid (link_valid[3]),
      .smp_out_chan  (link_chan[3]),
      .smp_out_i     (link_i[3]),
      .smp_out_q     (link_q[3]),
      .slot_start    (slot_start),
      .slot_chan     (slot_chan),
      .slot_active   (slot_active),
      .err_valid     (err_use),
      .err_chan      (err_chan),
      .err_sign_i    (err_ffe_sign_i),
      .err_sign_q    (err_ffe_sign_q),
      .cfg_mu        (cfg_mu_ffe),
      .adapt_mode    (adapt_mode),
      .psum_valid    (ffe_valid[2]),
      .psum_i        (ffe_psum_i[2]),
      .psum_q        (ffe_psum_q[2]),
      .tap_req       (ffe_tap_req[2]),
      .tap_we        (lane_tap_we),
      .tap_chan      (lane_tap_chan),
      .tap_index     (ffe_tap_index),
      .tap_wdata     (ffe_tap_wdata[2]),
      .tap_done      (ffe_tap_done[2]),
      .tap_rdata     (ffe_tap_rdata[2]),
      .scan_en       (scan_en),
      .test_mode     (test_mode),
      .scan_in       (1'b0),
      .scan_out      ()
    );
  end
  /* verilator lint_on PINCONNECTEMPTY */

  // DFE lanes: the decision line runs from lane 0 to lane 2
  logic               dec_valid;
  logic               dec_chan;
  logic signed [4:0]  dec_new_i;
  logic signed [4:0]  dec_new_q;
  logic [14:0][4:0]   dec_fix_i;
  logic [14:0][4:0]   dec_fix_q;
  logic [2:0][1:0][9:0] line_first;
  logic [2:0][1:0][9:0] line_last;
  logic [2:0]         dfe_valid;
  logic [2:0][25:0]   dfe_psum_i;
  logic [2:0][25:0]   dfe_psum_q;
  // Only lane 0 forms the tap-1 product
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0]         t1_valid;
  logic [2:0]         t1_chan;
  /* verilator lint_on UNUSEDSIGNAL */

  /* verilator lint_off UNUSEDSIGNAL */
  for (genvar lane = 0; lane < 3; lane++) begin : u_dfe
    dfe_lane #(
      .LANE (lane)
    ) u_lane (
      .clk         (clk),
      .rst_n       (dp_rst_n),
      .scan_en     (scan_en),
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
      .line_prev   ((lane == 0) ? '0 : line_last[(lane + 2) % 3]),
      .line_next   ((lane == 2) ? '0 : line_first[(lane + 1) % 3]),
      .line_last   (line_last[lane]),
      .line_first  (line_first[lane]),
      .err_valid   (err_use),
      .err_chan    (err_chan),
      .err_sign_i  (err_sign_i),
      .err_sign_q  (err_sign_q),
      .cfg_mu_dfe  (cfg_mu_dfe),
      .psum_valid  (dfe_valid[lane]),
      .psum_i      (dfe_psum_i[lane]),
      .psum_q      (dfe_psum_q[lane]),
      .t1_valid    (t1_valid[lane]),
      .t1_chan     (t1_chan[lane]),
      .tap_req     (dfe_tap_req[lane]),
      .tap_we      (lane_tap_we),
      .tap_chan    (lane_tap_chan),
      .tap_index   (dfe_tap_index),
      .tap_wdata   (dfe_tap_wdata),
      .tap_done    (dfe_tap_done[lane]),
      .tap_rdata   (dfe_tap_rdata[lane])
    );
  end
  /* verilator lint_on UNUSEDSIGNAL */

  // Equalizer sum, slicer and carrier loop
  logic               eq_valid;
  logic               eq_chan;
  logic signed [17:0] eq_i;
  logic signed [17:0] eq_q;
  logic [15:0]        phase_a;
  logic [15:0]        phase_b;

  eq_sum #(
    .FFE_LANES (FFE_LANES)
  ) u_eq_sum (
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
    .t1_valid   (t1_valid[0]),
    .t1_chan    (t1_chan[0]),
    .eq_valid   (eq_valid),
    .eq_chan    (eq_chan),
    .eq_i       (eq_i),
    .eq_q       (eq_q)
  );

  logic                      slc_valid;
  logic                      slc_chan;
  logic                      slc_qam256;
  logic [3:0]                slc_index_i;
  logic [3:0]                slc_index_q;
  logic                      slc_up_i;
  logic                      slc_up_q;
  logic [4:0]                slc_metric_i;
  logic [4:0]                slc_metric_q;
  logic signed [4:0]         slc_value_i;
  logic signed [4:0]         slc_value_q;
  logic signed [15:0]        slc_err_i;
  logic signed [15:0]        slc_err_q;
  logic                      slc_corner;

  slicer u_slicer (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .cfg_qam256_a  (cfg_qam256_a),
    .cfg_qam256_b  (cfg_qam256_b),
    .eq_valid      (eq_valid),
    .eq_chan       (eq_chan),
    .eq_i          (eq_i),
    .eq_q          (eq_q),
    .slc_valid     (slc_valid),
    .slc_chan      (slc_chan),
    .slc_qam256    (slc_qam256),
    .slc_index_i   (slc_index_i),
    .slc_index_q   (slc_index_q),
    .slc_up_i      (slc_up_i),
    .slc_up_q      (slc_up_q),
    .slc_metric_i  (slc_metric_i),
    .slc_metric_q  (slc_metric_q),
    .slc_value_i   (slc_value_i),
    .slc_value_q   (slc_value_q),
    .slc_err_i     (slc_err_i),
    .slc_err_q     (slc_err_q),
    .slc_corner    (slc_corner),
    .sts_err_valid (sts_err_valid),
    .sts_err_chan  (sts_err_chan),
    .sts_err_mag   (sts_err_mag)
  );

  carrier_loop u_carrier (
    .clk                (clk),
    .rst_n              (dp_rst_n),
    .loop_clear         (loop_clear),
    .seq_adapt_a        (seq_adapt_a),
    .seq_adapt_b        (seq_adapt_b),
    .cfg_carrier_kp     (cfg_carrier_kp),
    .cfg_carrier_ki     (cfg_carrier_ki),
    .slc_valid          (slc_valid),
    .slc_chan           (slc_chan),
    .slc_qam256         (slc_qam256),
    .slc_value_i        (slc_value_i),
    .slc_value_q        (slc_value_q),
    .slc_err_i          (slc_err_i),
    .slc_err_q          (slc_err_q),
    .slc_corner         (slc_corner),
    .phase_a            (phase_a),
    .phase_b            (phase_b),
    .err_valid          (err_valid),
    .err_chan           (err_chan),
    .err_sign_i         (err_sign_i),
    .err_sign_q         (err_sign_q),
    .err_ffe_sign_i     (err_ffe_sign_i),
    .err_ffe_sign_q     (err_ffe_sign_q),
    .err_corner         (err_corner),
    .sts_carrier_lock_a (sts_carrier_lock_a),
    .sts_carrier_lock_b (sts_carrier_lock_b)
  );

  // Trellis decoder
  logic [2:0]  sync_pos_a;
  logic [2:0]  sync_pos_b;
  logic        sync_fresh_a;
  logic        sync_fresh_b;
  logic        best_valid;
  logic        best_chan;
  logic        best_step;
  logic        best_group_end;
  logic [7:0]  best_metric_i;
  logic [7:0]  best_metric_q;
  logic        surv_valid;
  logic        surv_chan;
  logic        surv_first;
  logic [31:0] surv_bits;
  logic        trace_start;
  logic        trace_chan;
  logic [3:0]  trace_state_i;
  logic [3:0]  trace_state_q;
  logic        hist_valid;
  logic        hist_chan;
  logic [4:0]  hist_i;
  logic [4:0]  hist_q;

  viterbi u_viterbi (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .scan_en        (scan_en),
    .loop_clear     (loop_clear),
    .slc_valid      (slc_valid),
    .slc_chan       (slc_chan),
    .slc_qam256     (slc_qam256),
    .slc_index_i    (slc_index_i),
    .slc_index_q    (slc_index_q),
    .slc_up_i       (slc_up_i),
    .slc_up_q       (slc_up_q),
    .slc_metric_i   (slc_metric_i),
    .slc_metric_q   (slc_metric_q),
    .sync_pos_a     (sync_pos_a),
    .sync_pos_b     (sync_pos_b),
    .sync_fresh_a   (sync_fresh_a),
    .sync_fresh_b   (sync_fresh_b),
    .tcm_sync_a     (sts_tcm_sync_a),
    .tcm_sync_b     (sts_tcm_sync_b),
    .dec_valid      (dec_valid),
    .dec_chan       (dec_chan),
    .dec_new_i      (dec_new_i),
    .dec_new_q      (dec_new_q),
    .dec_fix_i      (dec_fix_i),
    .dec_fix_q      (dec_fix_q),
    .best_valid     (best_valid),
    .best_chan      (best_chan),
    .best_step      (best_step),
    .best_group_end (best_group_end),
    .best_metric_i  (best_metric_i),
    .best_metric_q  (best_metric_q),
    .surv_valid     (surv_valid),
    .surv_chan      (surv_chan),
    .surv_first     (surv_first),
    .surv_bits      (surv_bits),
    .trace_start    (trace_start),
    .trace_chan     (trace_chan),
    .trace_state_i  (trace_state_i),
    .trace_state_q  (trace_state_q),
    .hist_valid     (hist_valid),
    .hist_chan      (hist_chan),
    .hist_i         (hist_i),
    .hist_q         (hist_q)
  );

  tcm_sync u_tcm_sync (
    .clk            (clk),
    .rst_n          (dp_rst_n),
    .loop_clear     (loop_clear),
    .slc_valid      (slc_valid),
    .slc_chan       (slc_chan),
    .slc_metric_i   (slc_metric_i),
    .slc_metric_q   (slc_metric_q),
    .best_valid     (best_valid),
    .best_chan      (best_chan),
    .best_step      (best_step),
    .best_group_end (best_group_end),
    .best_metric_i  (best_metric_i),
    .best_metric_q  (best_metric_q),
    .sync_pos_a     (sync_pos_a),
    .sync_pos_b     (sync_pos_b),
    .sync_fresh_a   (sync_fresh_a),
    .sync_fresh_b   (sync_fresh_b),
    .sts_tcm_sync_a (sts_tcm_sync_a),
    .sts_tcm_sync_b (sts_tcm_sync_b),
    .sts_tcm_confirmed_a (sts_tcm_confirmed_a),
    .sts_tcm_confirmed_b (sts_tcm_confirmed_b)
  );

  logic [1:0]        grp_valid;
  logic [1:0][3:0]   grp_coded_i;
  logic [1:0][3:0]   grp_coded_q;
  logic [1:0][19:0]  grp_point_i;
  logic [1:0][19:0]  grp_point_q;

  for (genvar chan = 0; chan < 2; chan++) begin : u_trace
    traceback #(
      .CHANNEL (1'(chan))
    ) u_channel (
      .clk           (clk),
      .rst_n         (dp_rst_n),
      .scan_en       (scan_en),
      .surv_valid    (surv_valid),
      .surv_chan     (surv_chan),
      .surv_first    (surv_first),
      .surv_bits     (surv_bits),
      .trace_start   (trace_start),
      .trace_chan    (trace_chan),
      .trace_state_i (trace_state_i),
      .trace_state_q (trace_state_q),
      .hist_valid    (hist_valid),
      .hist_chan     (hist_chan),
      .hist_i        (hist_i),
      .hist_q        (hist_q),
      .grp_valid     (grp_valid[chan]),
      .grp_coded_i   (grp_coded_i[chan]),
      .grp_coded_q   (grp_coded_q[chan]),
      .grp_point_i   (grp_point_i[chan]),
      .grp_point_q   (grp_point_q[chan])
    );
  end

  logic       word_a_valid;
  logic [6:0] word_a;
  logic       word_b_valid;
  logic [6:0] word_b;

  word_packer u_packer (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .cfg_qam256_a    (cfg_qam256_a),
    .cfg_qam256_b    (cfg_qam256_b),
    .sts_tcm_sync_a  (sts_tcm_sync_a),
    .sts_tcm_sync_b  (sts_tcm_sync_b),
    .grp_a_valid     (grp_valid[0]),
    .grp_a_coded_i   (grp_coded_i[0]),
    .grp_a_coded_q   (grp_coded_q[0]),
    .grp_a_point_i   (grp_point_i[0]),
    .grp_a_point_q   (grp_point_q[0]),
    .grp_b_valid     (grp_valid[1]),
    .grp_b_coded_i   (grp_coded_i[1]),
    .grp_b_coded_q   (grp_coded_q[1]),
    .grp_b_point_i   (grp_point_i[1]),
    .grp_b_point_q   (grp_point_q[1]),
    .word_a_valid    (word_a_valid),
    .word_a          (word_a),
    .word_b_valid    (word_b_valid),
    .word_b          (word_b)
  );

  // Output registers beside the east pads
  sym_out u_sym_a (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .dp_rst_n   (dp_rst_n),
    .div_phase  (div_phase),
    .word_valid (word_a_valid),
    .word       (word_a),
    .lock       (lock_a),
    .sym_data   (sym_a_data),
    .sym_valid  (sym_a_valid),
    .sym_lock   (sym_a_lock),
    .overflow   (overflow_a)
  );

  sym_out u_sym_b (
    .clk        (clk),
    .rst_n      (rst_core_n),
    .dp_rst_n   (dp_rst_n),
    .div_phase  (div_phase),
    .word_valid (word_b_valid),
    .word       (word_b),
    .lock       (lock_b),
    .sym_data   (sym_b_data),
    .sym_valid  (sym_b_valid),
    .sym_lock   (sym_b_lock),
    .overflow   (overflow_b)
  );

endmodule
