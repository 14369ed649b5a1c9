// ADC codes of one test case, shared by the testbench and the ADC model
`ifndef ADC_STIMULUS_PKG_SV
`define ADC_STIMULUS_PKG_SV

package adc_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int unsigned DEPTH = 1 << 19;

  // offset-binary codes, one pair per ADC clock
  logic [9:0] codes_a [DEPTH];
  logic [9:0] codes_b [DEPTH];
  int unsigned length = 0;

  // the testbench clears this while a reset may cut a clock pulse short
  bit check_clock = 0;
  int unsigned errors = 0;

  // Written by the model on every ADC clock edge, per channel, so that the
  // testbench can start one channel's record again on its own.
  int unsigned next_code [2] = '{0, 0};
  int unsigned wraps [2] = '{0, 0};
  int unsigned clock_edges = 0;
  realtime last_edge = 0.0;
  bit clock_high = 0;

  // read one hex file of codes, returns the number read
  function automatic int unsigned read_codes(string path, ref logic [9:0] codes [DEPTH]);
    int file;
    int unsigned count;
    string line;
    logic [31:0] value;
    file = $fopen(path, "r");
    if (file == 0) begin
      errors++;
      $error("cannot open ADC codes %s", path);
      return 0;
    end
    count = 0;
    while (count < DEPTH && $fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//")
        continue;
      if ($sscanf(line, "%h", value) != 1 || value > 32'h3ff) begin
        errors++;
        $error("bad ADC code '%s' in %s", line, path);
      end
      codes[count] = value[9:0];
      count++;
    end
    $fclose(file);
    return count;
  endfunction

  // load both channels of a case directory and restart the stream
  function automatic int unsigned load(string directory);
    int unsigned count_a;
    int unsigned count_b;
    int unsigned start;
    count_a = read_codes({directory, "/adc_a.hex"}, codes_a);
    count_b = read_codes({directory, "/adc_b.hex"}, codes_b);
    if (count_a != count_b) begin
      errors++;
      $error("ADC code files of %s differ in length (%0d, %0d)", directory, count_a, count_b);
    end
    length = (count_a < count_b) ? count_a : count_b;
    next_code = '{0, 0};
    wraps = '{0, 0};

    // +adc_start=N plays the record from code N, which moves the signal
    // against the chip's start by N sample periods
    if ($value$plusargs("adc_start=%d", start) && start < length)
      next_code = '{start, start};
    return length;
  endfunction

  // Play one channel's codes again from the given one.
  function automatic void restart(int channel, int unsigned code);
    next_code[channel] = code;
    wraps[channel] = 0;
  endfunction

endpackage

`endif
