diff -ruN a/constraints/demod_chip/func.sdc b/constraints/demod_chip/func.sdc
--- a/constraints/demod_chip/func.sdc
+++ b/constraints/demod_chip/func.sdc
@@ -139,6 +139,10 @@
 
 # Scan inputs
 # In functional operation the scan inputs reach only the scan data pins of
-# the first flops, which scan enable leaves unused.
+# the first flops, which scan enable leaves unused. Sign-off's functional
+# equivalence, with scan_en held at 0, shows that they change no functional
+# register or output, so they are left out of functional setup timing. The
+# shift mode times them.
 set_input_delay {*}$core_outside -max 3.65 [get_ports {scan_in[*]}]
 set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[*]}]
+set_false_path -setup -from [get_ports {scan_in[*]}]
