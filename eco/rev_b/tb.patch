--- a/tb/demod_regs_pkg.sv
+++ b/tb/demod_regs_pkg.sv
@@ -98,7 +98,8 @@
 `else
   localparam int FFE_LANES = 1;
 `endif
-  localparam logic [15:0] ID_VALUE = {8'h4d, 4'(FFE_LANES), 4'h1};
+  // revision B
+  localparam logic [15:0] ID_VALUE = {8'h4d, 4'(FFE_LANES), 4'h2};
   localparam int LANES = FFE_LANES + 3;
   localparam int TAPS = 12;
 
--- a/tb/sym_monitor.sv
+++ b/tb/sym_monitor.sv
@@ -63,6 +63,24 @@
   bit          reference_armed = 0;
   bit          reference_loaded = 0;
 
+  // Lock waits. Words leave only while the channel holds trellis sync, so a word after a gap
+  // of more than GAP_SYMBOLS starts a sync, which rose sync_lead_cycles or more before that
+  // word. Every rise of the lock flag is held to lock_bound_symbols after the sync it follows.
+  // The testbench sets the symbol period and the bound with the case's settings; a lock in a
+  // run that set none fails. Lock is only granted in decision-directed acquisition, so where the
+  // sequencer reaches it later than the sync, the testbench gives the time from which it may
+  // (enabled_from), and the wait counts from there.
+  localparam int GAP_SYMBOLS = 20;
+  real         symbol_ns = 0.0;
+  int          lock_bound_symbols = 0;
+  int          sync_lead_cycles = 0;
+  realtime     stream_start = -1.0;
+  realtime     enabled_from = 0.0;
+  realtime     stream_last = -1.0;
+  int unsigned lock_rises = 0;
+  int unsigned lock_wait_errors = 0;
+  real         longest_wait = 0.0;
+
   initial begin
     if (!$value$plusargs("period_ns=%f", core_period))
       core_period = 7.30;
@@ -231,6 +249,50 @@
     pending.delete();
   endfunction
 
+  function automatic void note_stream();
+    if (stream_last < 0.0 || symbol_ns <= 0.0 || $realtime - stream_last > GAP_SYMBOLS * symbol_ns)
+      stream_start = $realtime;
+    stream_last = $realtime;
+  endfunction
+
+  function automatic void check_lock_wait();
+    real wait_symbols;
+    lock_rises++;
+    if (symbol_ns <= 0.0 || lock_bound_symbols <= 0) begin
+      lock_wait_errors++;
+      $display("FAIL: channel %s: lock rose at %0.0f ns in a run that expects no lock", NAME, $realtime);
+      return;
+    end
+    if (stream_start < 0.0 || $realtime - stream_last > GAP_SYMBOLS * symbol_ns) begin
+      lock_wait_errors++;
+      $display("FAIL: channel %s: lock rose at %0.0f ns with no word stream, so without trellis sync", NAME,
+               $realtime);
+      return;
+    end
+    wait_symbols = ($realtime - stream_start + sync_lead_cycles * core_period) / symbol_ns;
+    if (enabled_from > stream_start - sync_lead_cycles * core_period)
+      wait_symbols = ($realtime - enabled_from) / symbol_ns;
+    if (wait_symbols > longest_wait)
+      longest_wait = wait_symbols;
+    $display("channel %s: lock at %0.0f ns, %0.1f symbols after its trellis sync (words from %0.0f ns%s), bound %0d",
+             NAME, $realtime, wait_symbols, stream_start,
+             (enabled_from > stream_start - sync_lead_cycles * core_period)
+             ? $sformatf(", decision-directed from %0.0f ns", enabled_from) : "", lock_bound_symbols);
+    if (wait_symbols > lock_bound_symbols) begin
+      lock_wait_errors++;
+      $display("FAIL: channel %s: lock came %0.1f symbols after its trellis sync, more than %0d", NAME,
+               wait_symbols, lock_bound_symbols);
+    end
+  endfunction
+
+  function automatic void finish_lock_waits();
+    if (lock_rises == 0)
+      $display("channel %s: no lock in this run", NAME);
+    else
+      $display("channel %s: %0d lock rises, the longest %0.1f symbols after its sync, bound %0d", NAME, lock_rises,
+               longest_wait, lock_bound_symbols);
+  endfunction
+
   function automatic void take_word(logic [6:0] word);
     words++;
     if (reference_armed && reference_loaded)
@@ -289,6 +351,10 @@
     last_rise = $realtime;
     #(2.0 * core_period);
     samples++;
+    if (valid === 1'b1)
+      note_stream();
+    if (lock === 1'b1 && sampled_lock !== 1'b1)
+      check_lock_wait();
     sampled_lock = lock;
     if (lock === 1'b1)
       lock_high_samples++;
--- a/tb/demod_tb.sv
+++ b/tb/demod_tb.sv
@@ -252,6 +252,12 @@
   string case_dir = "";
   string cases_root = (FFE_LANES == 1) ? "tests/cases" : $sformatf("tests/cases_%0dl", FFE_LANES);
   string params [string];
+
+  // Revision B holds the words to references of its own, since its later lock
+  // moves every run's timeline. Its folder also holds a longer record of a
+  // case where the released one ends too soon after the later lock.
+  string revision_root = (FFE_LANES == 1) ? "tests/cases_revb" : $sformatf("tests/cases_revb_%0dl", FFE_LANES);
+  string decoded_root = {revision_root, "/decoded"};
   logic [31:0] case_taps [2][LANES][TAPS];
   int case_words [2];
 
@@ -330,8 +336,14 @@
 
   function automatic void load_case(string name, bit with_taps = 1);
     int unsigned codes;
+    int file;
     case_name = name;
     case_dir = {cases_root, "/", name};
+    file = $fopen({revision_root, "/", name, "/params.txt"}, "r");
+    if (file != 0) begin
+      $fclose(file);
+      case_dir = {revision_root, "/", name};
+    end
     codes = adc_stimulus_pkg::load(case_dir);
     check(codes > 0, $sformatf("case %s has no ADC codes", name));
     read_params({case_dir, "/params.txt"});
@@ -435,6 +447,24 @@
   // that the model ran with, and the channels' frequencies and rates.
   int lock_window = 6;
 
+  // Lock follows a trellis sync by at most one long window of tcm_sync and
+  // one lock window (LOCK_WINDOW under 4 counts as 4). The first word of a
+  // sync reaches the pins 72 core cycles or more after the sync rises (the
+  // trace of its group, the packer and the port; 75 or 76 in the RTL).
+  localparam int LONG_WINDOW_SYMBOLS = 321;
+  localparam int SYNC_LEAD_CYCLES = 72;
+
+  function automatic void set_lock_bound(int window);
+    int bound;
+    bound = LONG_WINDOW_SYMBOLS + (1 << ((window < 4) ? 4 : window));
+    u_mon_a.symbol_ns = 1.0e9 / param_real("symbol_rate_a");
+    u_mon_b.symbol_ns = 1.0e9 / param_real("symbol_rate_b");
+    u_mon_a.lock_bound_symbols = bound;
+    u_mon_b.lock_bound_symbols = bound;
+    u_mon_a.sync_lead_cycles = SYNC_LEAD_CYCLES;
+    u_mon_b.sync_lead_cycles = SYNC_LEAD_CYCLES;
+  endfunction
+
   task automatic write_settings();
     logic [15:0] words[$];
     string names [$];
@@ -454,6 +484,7 @@
     foreach (names[n])
       if (has_param(names[n]))
         write_reg(addresses[n], 16'(param(names[n])));
+    set_lock_bound(int'(param("lock_window")));
     for (int channel = 0; channel < 2; channel++) begin
       logic [31:0] nco;
       logic [31:0] rate;
@@ -607,8 +638,8 @@
       return;
     end
     if (test_name != "taps")
-      u_mon_a.load_reference({cases_root, "/decoded/", test_name, "_a.hex"});
-    u_mon_b.load_reference({cases_root, "/decoded/", test_name, "_b.hex"});
+      u_mon_a.load_reference({decoded_root, "/", test_name, "_a.hex"});
+    u_mon_b.load_reference({decoded_root, "/", test_name, "_b.hex"});
   endfunction
 
   // The simulator may go on after an error, so every count is summed here.
@@ -616,9 +647,13 @@
     int unsigned total;
     u_mon_a.finish_reference();
     u_mon_b.finish_reference();
+    u_mon_a.finish_lock_waits();
+    u_mon_b.finish_lock_waits();
     total = failures + u_fwd.errors + u_spi.miso_errors + adc_stimulus_pkg::errors
           + u_mon_a.mismatches + u_mon_a.timing_errors + u_mon_a.other_errors + u_mon_a.reference_errors
-          + u_mon_b.mismatches + u_mon_b.timing_errors + u_mon_b.other_errors + u_mon_b.reference_errors;
+          + u_mon_a.lock_wait_errors
+          + u_mon_b.mismatches + u_mon_b.timing_errors + u_mon_b.other_errors + u_mon_b.reference_errors
+          + u_mon_b.lock_wait_errors;
     $display("FIGURE cycles %0d", longint'($realtime / period_ns));
     $display("test %s: %0d checks, %0d frames, %0d errors", test_name, checks, u_spi.frames, total);
     if (total != 0) begin
@@ -1025,9 +1060,17 @@
       report_status();
       for (int channel = 0; channel < 2; channel++)
         if (!locked[channel]) begin
+          realtime asked;
+          asked = $realtime;
           channel_state(channel, state);
           if (state == STATE_BLIND)
             seen_blind[channel] = 1;
+          // A lock wait counts from the start of the last read that found
+          // the channel blind, no later than it left BLIND
+          if (state == STATE_BLIND && channel != 0)
+            u_mon_b.enabled_from = asked;
+          else if (state == STATE_BLIND)
+            u_mon_a.enabled_from = asked;
         end
       if (irq === 1'b1) begin
         read_reg(REG_IRQ_STATUS, value);
@@ -1386,7 +1429,7 @@
     string name;
     int value;
     int recorded [string];
-    file = $fopen({cases_root, "/decoded/", test_name, "_err_mean.txt"}, "r");
+    file = $fopen({decoded_root, "/", test_name, "_err_mean.txt"}, "r");
     while (file != 0 && $fgets(line, file) > 0)
       if (line.substr(0, 1) != "//" && $sscanf(line, "%s %d", name, value) == 2)
         recorded[name] = value;
@@ -1405,6 +1448,25 @@
                  words[1], recorded.exists(name) ? recorded[name] : -1);
       end
     end
+
+    // the early windows of channel b, named b/1 on
+    foreach (early_err_mean[n]) begin
+      name = $sformatf("b/%0d", n + 1);
+      $display("channel %s: ERR_MEAN %0d after the warm start began", name, early_err_mean[n]);
+      if ($test$plusargs("verilator+rand+reset+2"))
+        continue;
+      checks++;
+      if (!recorded.exists(name) || recorded[name] != int'(early_err_mean[n])) begin
+        failures++;
+        $display("FAIL: channel %s: ERR_MEAN after the warm start began is %0d, the reference's %0d", name,
+                 early_err_mean[n], recorded.exists(name) ? recorded[name] : -1);
+      end
+    end
+    if (!$test$plusargs("verilator+rand+reset+2") && recorded.exists($sformatf("b/%0d", early_err_mean.size() + 1))) begin
+      failures++;
+      $display("FAIL: channel b: %0d early ERR_MEAN values after the warm start began, the reference has more",
+               early_err_mean.size());
+    end
   endtask
 
   function automatic int strongest_tap(logic [31:0] taps [TAPS]);
@@ -1427,6 +1489,25 @@
     return ($signed(value) < 0) ? -int'($signed(value)) : int'($signed(value));
   endfunction
 
+  // With two lanes, channel b of the warm start below is still frozen while
+  // its first decisions after the reset pass the saved echo tap, so nothing
+  // but its mean error over the first lock window shows them. The host breaks
+  // off b's first lane after EARLY_TAPS taps and reads b's ERR_MEAN over the
+  // next windows. Each new value is held to the record with the others.
+  localparam int EARLY_TAPS = 8;
+  localparam int EARLY_READS = 8;
+  logic [15:0] early_err_mean [$];
+
+  task automatic read_early_err_mean();
+    logic [15:0] mean;
+    early_err_mean.delete();
+    repeat (EARLY_READS) begin
+      read_reg(channel_reg(1, CH_ERR_MEAN), mean);
+      if (early_err_mean.size() == 0 || early_err_mean[$] != mean)
+        early_err_mean.push_back(mean);
+    end
+  endtask
+
   // Warm start from a datapath reset: the host loads the taps that it kept
   // from the last session as soon as each channel reaches TIMING. It writes
   // channel b first, the last DFE lane first, and every lane from its
@@ -1450,6 +1531,11 @@
         for (int n = 0; n < TAPS; n++) begin
           words.push_back(case_taps[channel][lane][(first + n) % TAPS][31:16]);
           words.push_back(case_taps[channel][lane][(first + n) % TAPS][15:0]);
+          if (FFE_LANES > 1 && channel == 1 && lane == LANES - 1 && n == EARLY_TAPS - 1) begin
+            u_spi.write_words(REG_TAP_WDATA_I, words);
+            words.delete();
+            read_early_err_mean();
+          end
         end
         u_spi.write_words(REG_TAP_WDATA_I, words);
       end
