// SPI slave (mode 0) with its clk_core handshakes.
// A frame is a read bit, a 7-bit address and 16-bit words at consecutive
// addresses, with eight dummy clocks before read data. Completed writes and
// read requests cross to clk_core as toggles through sync_2ff, with their
// address and data held in registers that do not change until the next
// toggle. Read data come back in a clk_core register that the SPI side loads
// only once the acknowledge toggle has arrived through its own synchronizer.

module spi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        spi_sclk,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,

  output logic        wr_req,
  output logic [6:0]  wr_addr,
  output logic [15:0] wr_data,
  input  logic        wr_take,

  output logic        rd_req,
  output logic [6:0]  rd_addr,
  input  logic        rd_take,
  input  logic [15:0] rd_data
);

  localparam logic [1:0] HEADER = 2'd0;
  localparam logic [1:0] DUMMY  = 2'd1;
  localparam logic [1:0] DATA   = 2'd2;

  localparam logic [6:0] TAP_WDATA_I = 7'h08;
  localparam logic [6:0] TAP_WDATA_Q = 7'h09;

  logic        clk_spi;
  logic        frame_rst_n;
  logic        csn_fall;
  logic        clk_arm;
  logic        armed;

  logic [1:0]  stage;
  logic [3:0]  bit_count;
  logic        reading;
  logic [14:0] shift_in;
  logic [15:0] shift_out;
  logic [6:0]  frame_addr;
  logic [6:0]  header_addr;
  logic [15:0] word_in;
  logic        word_end;
  logic        load_out;

  logic [6:0]  hold_addr;
  logic [15:0] hold_data;
  logic        wr_toggle;
  logic [6:0]  req_addr;
  logic        rd_toggle;
  logic        rd_ack_sync;

  logic        wr_toggle_sync;
  logic        wr_toggle_seen;
  logic        rd_toggle_sync;
  logic        rd_toggle_seen;
  logic [15:0] rd_hold;
  logic        rd_ack;

  function automatic logic [6:0] next_addr(input logic [6:0] addr);
    if (addr == TAP_WDATA_Q) begin
      next_addr = TAP_WDATA_I;
    end else begin
      next_addr = addr + 7'd1;
    end
  endfunction

  // SPI clock, from clk in test mode
  clock_mux u_clk_mux (
    .clk_func  (spi_sclk),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_spi)
  );

  // Armed by the first fall of spi_csn after reset, so that a frame running
  // at the release of rst_n is ignored to its end. A fall seen with the
  // reset released means that spi_csn was high after the release. The flag
  // is clocked by spi_csn itself because no SPI clock runs while spi_csn is
  // high, and a clk_core synchronizer on the pad would carry the host's
  // 20 ns input delay inside the 7.30 ns bound of a crossing.
  assign csn_fall = ~spi_csn;

  clock_mux u_arm_mux (
    .clk_func  (csn_fall),
    .clk_test  (clk),
    .test_mode (test_mode),
    .clk_out   (clk_arm)
  );

  always_ff @(posedge clk_arm or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
    end else begin
      armed <= 1'b1;
    end
  end

  // Frame state clear: spi_csn high, not yet armed, or reset. Test mode
  // leaves only the reset, which is then the pad itself.
  assign frame_rst_n = test_mode ? rst_n : (rst_n & armed & ~spi_csn);

  // Frame state
  assign header_addr = {shift_in[5:0], spi_mosi};
  assign word_in     = {shift_in, spi_mosi};
  assign word_end    = (stage == DATA) && (bit_count == 4'd15);
  assign load_out    = ((stage == DUMMY) && (bit_count == 4'd7)) || (word_end && reading);

  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      stage      <= HEADER;
      bit_count  <= 4'd0;
      reading    <= 1'b0;
      shift_in   <= 15'd0;
      frame_addr <= 7'd0;
    end else begin
      shift_in  <= {shift_in[13:0], spi_mosi};
      bit_count <= bit_count + 4'd1;

      if ((stage == HEADER) && (bit_count == 4'd7)) begin
        reading    <= shift_in[6];
        frame_addr <= header_addr;
        bit_count  <= 4'd0;
        if (shift_in[6]) begin
          stage <= DUMMY;
        end else begin
          stage <= DATA;
        end
      end

      if ((stage == DUMMY) && (bit_count == 4'd7)) begin
        stage     <= DATA;
        bit_count <= 4'd0;
      end

      if (word_end) begin
        frame_addr <= next_addr(frame_addr);
      end
    end
  end

  // miso shift register, launched on the rising edge
  always_ff @(posedge clk_spi or negedge frame_rst_n) begin
    if (!frame_rst_n) begin
      shift_out <= 16'd0;
    end else if (load_out) begin
      // Loaded only when the core has answered the request; at up to
      // 20 MHz it always has, and a late answer reads as zero.
      if (rd_ack_sync == rd_toggle) begin
        shift_out <= rd_hold;
      end else begin
        shift_out <= 16'd0;
      end
    end else begin
      shift_out <= {shift_out[14:0], 1'b0};
    end
  end

  assign spi_miso = shift_out[15];

  // Write hold register, kept through spi_csn
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      hold_addr <= 7'd0;
      hold_data <= 16'd0;
      wr_toggle <= 1'b0;
    end else if (word_end && !reading) begin
      hold_addr <= frame_addr;
      hold_data <= word_in;
      wr_toggle <= ~wr_toggle;
    end
  end

  // Read requests: the header's address, then one word ahead
  always_ff @(posedge clk_spi or negedge rst_n) begin
    if (!rst_n) begin
      req_addr  <= 7'd0;
      rd_toggle <= 1'b0;
    end else if ((stage == HEADER) && (bit_count == 4'd7) && shift_in[6]) begin
      req_addr  <= header_addr;
      rd_toggle <= ~rd_toggle;
    end else if (load_out) begin
      req_addr  <= next_addr(req_addr);
      rd_toggle <= ~rd_toggle;
    end
  end

  sync_2ff u_sync_ack (
    .clk   (clk_spi),
    .rst_n (rst_n),
    .d     (rd_ack),
    .q     (rd_ack_sync)
  );

  // Core side
  sync_2ff u_sync_wr (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (wr_toggle),
    .q     (wr_toggle_sync)
  );

  sync_2ff u_sync_rd (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rd_toggle),
    .q     (rd_toggle_sync)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_req         <= 1'b0;
      wr_addr        <= 7'd0;
      wr_data        <= 16'd0;
      wr_toggle_seen <= 1'b0;
    end else if (wr_take) begin
      wr_req <= 1'b0;
    end else if (!wr_req && (wr_toggle_sync != wr_toggle_seen)) begin
      wr_req         <= 1'b1;
      wr_addr        <= hold_addr;
      wr_data        <= hold_data;
      wr_toggle_seen <= wr_toggle_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_req         <= 1'b0;
      rd_addr        <= 7'd0;
      rd_toggle_seen <= 1'b0;
    end else if (rd_take) begin
      rd_req <= 1'b0;
    end else if (!rd_req && (rd_toggle_sync != rd_toggle_seen)) begin
      rd_req         <= 1'b1;
      rd_addr        <= req_addr;
      rd_toggle_seen <= rd_toggle_sync;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_hold <= 16'd0;
      rd_ack  <= 1'b0;
    end else if (rd_take) begin
      rd_hold <= rd_data;
      rd_ack  <= rd_toggle_seen;
    end
  end

endmodule
