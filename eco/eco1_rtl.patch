eco1_rtl.patch : event counters hold at 0xFFFF (release 1.1)

Applied with 'patch -p1' to a copy of the release 1.0 sources (eco/eco1.mk).

--- a/rtl/bwa_core_regs.sv
+++ b/rtl/bwa_core_regs.sv
@@ -187,14 +187,15 @@
   assign counter_event = {count_overrun, count_stray_mark, count_urgent, count_framing,
                           count_drop_full, count_drop_off, count_drop_bad, count_frames};
 
-  // An event in the cycle of a clear is kept
+  // An event in the cycle of a clear is kept. A counter holds at 0xFFFF,
+  // so that a count between two reads is never lost by a wrap.
   always_ff @(posedge clk) begin
     for (int i = 0; i < 8; i++) begin
       if (!rst_n) begin
         counter[i] <= '0;
       end else if (counter_clear[i]) begin
         counter[i] <= {15'd0, counter_event[i]};
-      end else begin
+      end else if (counter[i] != 16'hFFFF) begin
         counter[i] <= counter[i] + {15'd0, counter_event[i]};
       end
     end
