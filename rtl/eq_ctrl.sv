// Equalizer control: slot frame, sample FIFO pops, initial tap writes and tap access
//
// A free-running 24-cycle frame gives channel A the FFE tap reads in cycles
// 0 to 11 and channel B in 12 to 23, and the DFE lanes the same two cycles
// later. Three cycles before a slot the channel's samples are taken from the
// FIFO if the channel runs and its pair is there; otherwise the slot idles.
// Every lane serves a tap access in the write-back cycle of the addressed
// word, so this unit only forwards a request to its lane and waits; for the
// initial taps it steps the index along the write-back cycles, all lanes at
// once. The access handshake lives on rst_n, so that it can refuse requests
// while the datapath reset holds everything else.

module eq_ctrl #(
  parameter int FFE_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          dp_rst_n,

  // Sequencer
  input  logic [1:0]                    seq_init_req,
  output logic [1:0]                    seq_init_done,
  input  logic [1:0]                    seq_run,
  input  logic [1:0]                    seq_adapt_a,
  input  logic [1:0]                    seq_adapt_b,
  input  logic [1:0]                    loop_clear,

  // Sample FIFO
  output logic [1:0]                    fifo_flush,
  output logic                          fifo_pop,
  output logic                          fifo_pop_chan,
  output logic                          fifo_pop_send,
  input  logic [1:0]                    fifo_pair_ready,
  input  logic [1:0]                    fifo_head_bad,

  // FFE slots
  output logic                          slot_start,
  output logic                          slot_chan,
  output logic                          slot_active,
  output logic [1:0]                    adapt_mode,
  output logic                          sum_chan,

  // DFE slots, two cycles later
  output logic                          dfe_slot_start,
  output logic                          dfe_slot_chan,
  output logic                          dfe_slot_active,
  output logic [1:0]                    dfe_adapt_mode,

  // Errors for the lanes: in blind mode only outer-corner decisions adapt
  input  logic                          err_valid,
  input  logic                          err_chan,
  input  logic                          err_corner,
  output logic                          err_use,

  // Tap access from the register file
  input  logic                          tap_req,
  input  logic                          tap_we,
  input  logic [2:0]                    tap_lane,
  input  logic                          tap_chan,
  input  logic [3:0]                    tap_index,
  input  logic [31:0]                   tap_wdata,
  output logic                          tap_done,
  output logic                          tap_refused,
  output logic [31:0]                   tap_rdata,

  // Tap ports of the lanes
  output logic [FFE_LANES-1:0]          ffe_tap_req,
  output logic [3:0]                    ffe_tap_index,
  output logic [FFE_LANES-1:0][31:0]    ffe_tap_wdata,
  input  logic [FFE_LANES-1:0]          ffe_tap_done,
  input  logic [FFE_LANES-1:0][31:0]    ffe_tap_rdata,
  output logic [2:0]                    dfe_tap_req,
  output logic [3:0]                    dfe_tap_index,
  output logic [31:0]                   dfe_tap_wdata,
  input  logic [2:0]                    dfe_tap_done,
  input  logic [2:0][31:0]              dfe_tap_rdata,
  output logic                          lane_tap_we,
  output logic                          lane_tap_chan
);

  localparam int LANES = FFE_LANES + 3;
  localparam logic [4:0] FRAME_LAST = 5'd23;

  // Modes: 00 frozen, 01 blind, 10 (and 11) decision-directed
  logic [1:0] mode_a;
  logic [1:0] mode_b;

  assign mode_a = seq_adapt_a;
  assign mode_b = seq_adapt_b;

  // The error strobe stays combinational: the lanes take it in the cycle
  // after the decoder's register, which their schedule counts on.
  assign err_use = err_valid && (err_corner || (err_chan ? mode_b[1] : mode_a[1]));

  // Frame
  logic [4:0] frame;
  logic [4:0] next_frame;

  assign next_frame = frame == FRAME_LAST ? 5'd0 : frame + 5'd1;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      frame <= 5'd0;
    end else begin
      frame <= next_frame;
    end
  end

  // Slot position of each channel: cycle s of a slot is frame cycle 12c + s
  function automatic logic [4:0] position(input logic [4:0] at, input logic chan);
    logic [5:0] shifted;
    shifted = {1'b0, at} + 6'd24 - (chan ? 6'd12 : 6'd0);
    position = shifted >= 6'd24 ? 5'(shifted - 6'd24) : shifted[4:0];
  endfunction

  // Slot decisions, three cycles before the first tap read
  logic [1:0] active;
  logic       decide_chan;
  logic       deciding;
  logic       popping;
  logic       pop_chan_q;

  assign deciding    = frame == 5'd21 || frame == 5'd9;
  assign decide_chan = frame == 5'd9;
  assign fifo_flush  = ~seq_run | loop_clear;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      active        <= 2'b00;
      popping       <= 1'b0;
      pop_chan_q    <= 1'b0;
      fifo_pop      <= 1'b0;
      fifo_pop_chan <= 1'b0;
      fifo_pop_send <= 1'b0;
    end else begin
      fifo_pop      <= 1'b0;
      fifo_pop_send <= 1'b0;
      popping       <= 1'b0;
      if (deciding) begin
        active[decide_chan] <= seq_run[decide_chan] && fifo_pair_ready[decide_chan];
        fifo_pop_chan       <= decide_chan;
        pop_chan_q          <= decide_chan;
        if (seq_run[decide_chan] && fifo_pair_ready[decide_chan]) begin
          fifo_pop      <= 1'b1;
          fifo_pop_send <= 1'b1;
          popping       <= 1'b1;
        end else if (seq_run[decide_chan] && fifo_head_bad[decide_chan]) begin
          fifo_pop      <= 1'b1;
        end
      end else if (popping) begin
        fifo_pop      <= 1'b1;
        fifo_pop_send <= 1'b1;
        fifo_pop_chan <= pop_chan_q;
      end
    end
  end

  // Slot starts, in the cycle before the first read
  logic ffe_starting;
  logic ffe_start_chan;
  logic dfe_starting;
  logic dfe_start_chan;

  assign ffe_starting   = next_frame == 5'd23 || next_frame == 5'd11;
  assign ffe_start_chan = next_frame == 5'd11;
  assign dfe_starting   = next_frame == 5'd1 || next_frame == 5'd13;
  assign dfe_start_chan = next_frame == 5'd13;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      slot_start      <= 1'b0;
      slot_chan       <= 1'b0;
      slot_active     <= 1'b0;
      adapt_mode      <= 2'b00;
      dfe_slot_start  <= 1'b0;
      dfe_slot_chan   <= 1'b0;
      dfe_slot_active <= 1'b0;
      dfe_adapt_mode  <= 2'b00;
      sum_chan        <= 1'b0;
    end else begin
      slot_start     <= ffe_starting;
      dfe_slot_start <= dfe_starting;
      if (ffe_starting) begin
        slot_chan   <= ffe_start_chan;
        slot_active <= active[ffe_start_chan];
        adapt_mode  <= ffe_start_chan ? mode_b : mode_a;
      end
      if (dfe_starting) begin
        dfe_slot_chan   <= dfe_start_chan;
        dfe_slot_active <= active[dfe_start_chan];
        dfe_adapt_mode  <= dfe_start_chan ? mode_b : mode_a;
      end
      // the FFE sums of a slot leave the lanes in its 18th cycle; eq_sum
      // looks up the phase in the cycle before
      if (next_frame == 5'd16 || next_frame == 5'd4) begin
        sum_chan <= next_frame == 5'd4;
      end
    end
  end

  // Initial taps: all lanes at once, each index in its write-back cycle.
  // FFE lanes decide on (c, k) in frame cycle 12c + k + 2, DFE lanes on their
  // slot position k two cycles later, where they hold tap index 9 - k (mod
  // 12); step t counts from frame cycle 12c.
  logic       init_busy;
  logic       init_chan;
  logic [4:0] init_step;
  logic       init_begin;
  logic       init_pick;
  logic [4:0] init_pos;
  logic       spi_forward;
  logic       spi_busy;

  assign init_pick  = seq_init_req[0] ? 1'b0 : 1'b1;
  assign init_pos   = position(next_frame, init_pick);
  assign init_begin = !init_busy && !spi_busy && seq_init_req != 2'b00 && init_pos == 5'd0;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      init_busy     <= 1'b0;
      init_chan     <= 1'b0;
      init_step     <= 5'd0;
      seq_init_done <= 2'b00;
    end else begin
      seq_init_done <= 2'b00;
      if (init_begin) begin
        init_busy <= 1'b1;
        init_chan <= init_pick;
        init_step <= 5'd0;
      end else if (init_busy) begin
        init_step <= init_step + 5'd1;
        if (init_step == 5'd16) begin
          init_busy                <= 1'b0;
          seq_init_done[init_chan] <= 1'b1;
        end
      end
    end
  end

  // Lane requests
  logic        lane_ok;
  logic        chan_adapting;
  logic [31:0] wdata;
  logic        centre;
  logic [2:0]  lane_q;
  logic [LANES-1:0] lane_req;
  logic        lane_done;
  logic [31:0] lane_rdata;

  assign chan_adapting = (tap_chan ? mode_b : mode_a) != 2'b00;
  assign lane_ok       = 32'(tap_lane) < LANES && tap_index < 4'd12;

  always_ff @(posedge clk or negedge dp_rst_n) begin
    if (!dp_rst_n) begin
      lane_req      <= '0;
      ffe_tap_index <= 4'd0;
      dfe_tap_index <= 4'd0;
      lane_tap_we   <= 1'b0;
      lane_tap_chan <= 1'b0;
      wdata         <= 32'h0;
      centre        <= 1'b0;
      lane_q        <= 3'd0;
    end else if (init_busy) begin
      lane_tap_we   <= 1'b1;
      lane_tap_chan <= init_chan;
      wdata         <= 32'h0;
      for (int l = 0; l < LANES; l++) begin
        if (l < FFE_LANES) begin
          lane_req[l] <= init_step >= 5'd1 && init_step <= 5'd12;
        end else begin
          lane_req[l] <= init_step >= 5'd3 && init_step <= 5'd14;
        end
      end
      ffe_tap_index <= 4'(init_step - 5'd1);
      dfe_tap_index <= init_step <= 5'd12 ? 4'(5'd12 - init_step) : 4'(5'd24 - init_step);
      centre        <= init_step == 5'd10;
    end else if (spi_forward) begin
      for (int l = 0; l < LANES; l++) begin
        lane_req[l] <= 32'(tap_lane) == l;
      end
      ffe_tap_index <= tap_index;
      dfe_tap_index <= tap_index;
      lane_tap_we   <= tap_we;
      lane_tap_chan <= tap_chan;
      wdata         <= tap_wdata;
      centre        <= 1'b0;
      lane_q        <= tap_lane;
    end else if (lane_done) begin
      lane_req <= '0;
    end
  end

  // The last FFE lane takes the centre tap's 1.0 (16384 in I) from its own
  // flop, so that every lane before it adds precursor span. A lane takes the
  // write data in the cycle after it matched the index, so the flag is set
  // one step after index 8.
  for (genvar l = 0; l < FFE_LANES; l++) begin : g_ffe_port
    if (l == FFE_LANES - 1) begin : g_centre
      assign ffe_tap_wdata[l] = {wdata[31], wdata[30] | centre, wdata[29:0]};
    end else begin : g_plain
      assign ffe_tap_wdata[l] = wdata;
    end
    assign ffe_tap_req[l] = lane_req[l];
  end

  assign dfe_tap_req   = lane_req[LANES-1:FFE_LANES];
  assign dfe_tap_wdata = wdata;

  // Answer of the addressed lane
  always_comb begin
    lane_done  = 1'b0;
    lane_rdata = 32'h0;
    for (int l = 0; l < FFE_LANES; l++) begin
      if (32'(lane_q) == l) begin
        lane_done  = ffe_tap_done[l];
        lane_rdata = ffe_tap_rdata[l];
      end
    end
    for (int l = 0; l < 3; l++) begin
      if (32'(lane_q) == FFE_LANES + l) begin
        lane_done  = dfe_tap_done[l];
        lane_rdata = dfe_tap_rdata[l];
      end
    end
    lane_done = lane_done && spi_busy;
  end

  // Access handshake, on rst_n
  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_BUSY,
    ACCESS_RELEASE
  } access_t;

  access_t access;
  logic    refuse;

  assign refuse      = !dp_rst_n || chan_adapting || !lane_ok;
  assign spi_forward = access == ACCESS_IDLE && tap_req && !refuse && !init_busy && !init_begin;
  assign spi_busy    = access == ACCESS_BUSY;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access      <= ACCESS_IDLE;
      tap_done    <= 1'b0;
      tap_refused <= 1'b0;
      tap_rdata   <= 32'h0;
    end else begin
      tap_done    <= 1'b0;
      tap_refused <= 1'b0;
      case (access)
        ACCESS_IDLE: begin
          if (tap_req && refuse) begin
            access      <= ACCESS_RELEASE;
            tap_done    <= 1'b1;
            tap_refused <= 1'b1;
            tap_rdata   <= 32'h0;
          end else if (spi_forward) begin
            access <= ACCESS_BUSY;
          end
        end
        ACCESS_BUSY: begin
          if (!dp_rst_n) begin
            access      <= ACCESS_RELEASE;
            tap_done    <= 1'b1;
            tap_refused <= 1'b1;
            tap_rdata   <= 32'h0;
          end else if (lane_done) begin
            access    <= ACCESS_RELEASE;
            tap_done  <= 1'b1;
            tap_rdata <= lane_tap_we ? 32'h0 : lane_rdata;
          end
        end
        default: begin
          if (!tap_req) begin
            access <= ACCESS_IDLE;
          end
        end
      endcase
    end
  end

endmodule
