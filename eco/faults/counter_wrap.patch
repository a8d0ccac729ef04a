counter_wrap.patch : deliberate test bug, release 1.0's counter in the 1.1 configuration

It restores the release 1.0 counter, which wraps to 0 after 0xFFFF: the ECO's
design.json lists rtl/bwa_core_regs.sv in place of the patched copy.

--- a/eco/design.json
+++ b/eco/design.json
@@ -15,7 +15,7 @@
     "build/eco1/src/rtl/bwa_sweep.sv",
     "build/eco1/src/rtl/bwa_count_loop.sv",
     "build/eco1/src/rtl/bwa_adjust.sv",
-    "build/eco1/src/rtl/bwa_core_regs.sv",
+    "rtl/bwa_core_regs.sv",
     "build/eco1/src/rtl/bwa_cdc_bridge.sv",
     "build/eco1/src/rtl/bwa_ring_node.sv",
     "build/eco1/src/rtl/cashmere_bwa.sv"
