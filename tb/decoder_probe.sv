// Records what enters and leaves the trellis decoder in a chip bench run, for model/trellis_decoder.py
//
// Bound into demod_core by scripts/decoder_check.py alone. The sign-off bench reaches no
// signal inside the chip, so it never compiles this file.

module decoder_probe (
  input logic               clk,
  input logic               dp_rst_n,
  input logic               cfg_qam256_a,
  input logic               cfg_qam256_b,
  input logic               eq_valid,
  input logic               eq_chan,
  input logic signed [17:0] eq_i,
  input logic signed [17:0] eq_q,
  input logic [1:0]         loop_clear,
  input logic               word_a_valid,
  input logic [6:0]         word_a,
  input logic               word_b_valid,
  input logic [6:0]         word_b
);

  timeunit 1ns;
  timeprecision 1ps;

  int          file = 0;
  longint      cycle = 0;
  logic        in_reset = 1'b1;
  string       path;

  initial begin
    if ($value$plusargs("decoder_record=%s", path)) begin
      file = $fopen(path, "w");
      if (file == 0)
        $error("cannot write the decoder record %s", path);
      else
        $fdisplay(file, "# cycle: R reset, S chan qam256 i q, C clear mask, W chan word, E end");
    end
  end

  // From random values the RTL's assertions judge nothing before the first reset acts, since
  // the time-zero edge of a build with --x-initial-edge clocks them on random state
  initial
    if ($test$plusargs("asserts_after_reset")) begin
      $assertoff;
      #1;
      wait (dp_rst_n === 1'b0);
      $asserton;
    end

  // One line per event, in the cycle in which the decoder takes it
  always @(posedge clk) begin
    cycle++;
    if (file != 0) begin
      if (!dp_rst_n && !in_reset)
        $fdisplay(file, "%0d R", cycle);
      if (dp_rst_n && eq_valid)
        $fdisplay(file, "%0d S %0d %0d %0d %0d", cycle, eq_chan, eq_chan ? cfg_qam256_b : cfg_qam256_a,
                  eq_i, eq_q);
      if (dp_rst_n && loop_clear != 2'b00)
        $fdisplay(file, "%0d C %0d", cycle, loop_clear);
      if (dp_rst_n && word_a_valid)
        $fdisplay(file, "%0d W 0 %0d", cycle, word_a);
      if (dp_rst_n && word_b_valid)
        $fdisplay(file, "%0d W 1 %0d", cycle, word_b);
    end
    in_reset = !dp_rst_n;
  end

  final
    if (file != 0) begin
      $fdisplay(file, "%0d E", cycle);
      $fclose(file);
    end

endmodule

bind demod_core decoder_probe u_decoder_probe (.*);
