eco1_bench.patch : reference model and top testbench for counters that hold at 0xFFFF (release 1.1)

Applied with 'patch -p1' to a copy of the release 1.0 sources (eco/eco1.mk).

--- a/model/bwa_model_pkg.sv
+++ b/model/bwa_model_pkg.sv
@@ -123,6 +123,17 @@
   endfunction
 
   // ==========================================================================
+  // Event counters
+  // ==========================================================================
+
+  localparam int COUNTER_FULL = 'hFFFF;
+
+  // a core counter holds at 0xFFFF until it is cleared
+  function automatic int saturated(int count);
+    return (count > COUNTER_FULL) ? COUNTER_FULL : count;
+  endfunction
+
+  // ==========================================================================
   // Records
   // ==========================================================================
 
@@ -683,16 +694,17 @@
           return "";
         end
         REG_SERVICES:   expected = services;
-        REG_FRAMES:     expected = (frames_offered - frames_dropped) & 'hFFFF;
-        REG_DROP_BAD:   expected = drop_bad & 'hFFFF;
-        REG_DROP_OFF:   expected = drop_off & 'hFFFF;
-        REG_DROP_FULL:  expected = drop_full & 'hFFFF;
-        REG_FRAMING:    expected = framing & 'hFFFF;
-        REG_STRAY_MARK: expected = stray_mark & 'hFFFF;
-        REG_OVERRUN:    expected = overrun & 'hFFFF;
+        REG_FRAMES:     expected = saturated(frames_offered - frames_dropped);
+        REG_DROP_BAD:   expected = saturated(drop_bad);
+        REG_DROP_OFF:   expected = saturated(drop_off);
+        REG_DROP_FULL:  expected = saturated(drop_full);
+        REG_FRAMING:    expected = saturated(framing);
+        REG_STRAY_MARK: expected = saturated(stray_mark);
+        REG_OVERRUN:    expected = saturated(overrun);
         REG_URGENT: begin
-          if (value[31:16] != '0 || value > client_beats || value < urgent_pairs / 2)
-            return $sformatf("URGENT %0d outside %0d to %0d", value, urgent_pairs / 2, client_beats);
+          if (value[31:16] != '0 || value > saturated(client_beats) || value < saturated(urgent_pairs / 2))
+            return $sformatf("URGENT %0d outside %0d to %0d", value, saturated(urgent_pairs / 2),
+                             saturated(client_beats));
           return "";
         end
         default: begin
--- a/tb/cashmere_bwa_tb.sv
+++ b/tb/cashmere_bwa_tb.sv
@@ -2145,10 +2145,220 @@
   endtask
 
   // ==========================================================================
+  // Runs: saturate and clear_saturated
+  // ==========================================================================
+
+  // fresh core, every counter cleared by the reset
+  task automatic restart_core();
+    core_reset_assert(0.3);
+    cycles(8);
+    core_reset_release(0.6);
+    wait_core_ready();
+    repeat (4) @(posedge ring_clk);
+    reg_write(REG_STATUS, 32'h2);
+  endtask
+
+  task automatic queue_stray(input int count);
+    for (int beat = 0; beat < count; beat++)
+      queue_beat(1'b0, noise());
+  endtask
+
+  task automatic expect_full(input logic [15:0] address, input string name);
+    logic [31:0] value;
+    bit          usable;
+    reg_peek(address, value, usable);
+    if (usable && value !== 32'h0000_FFFF)
+      fail($sformatf("%s reads %0d after more than 65,535 events, expected 65535", name, value));
+  endtask
+
+  // FRAMING and URGENT taken through 0xFFFF. Frames of a service at rate 0
+  // are read only as urgent, and a start flag on each payload beat is a
+  // framing error, so each block gives 11 events to both counters.
+  task automatic test_saturate();
+    int          first;
+    int          second;
+    int          blocks;
+    int          beats;
+    int          service;
+    logic [31:0] value;
+
+    first  = 150;
+    second = 151;
+    blocks = 6000;
+    restart_core();
+    program_service(first, 24'h0, 24'h0, 24'h0);
+    program_service(second, 24'h0, 24'h0, 24'h0);
+    beats = service_beats[first] + service_beats[second];
+
+    for (int block = 0; block < blocks; block++) begin
+      queue_block((block % 2) ? second : first, MAX_COUNT);
+      for (int beat = 1; beat < BLOCK_BEATS; beat++)
+        line_fifo[line_fifo.size() - beat].start = 1'b1;
+    end
+    wait_line_empty();
+    cycles(64);
+    beats = service_beats[first] + service_beats[second] - beats;
+    info($sformatf("saturate: %0d framing errors, %0d urgent beats", model.framing, beats));
+    if (model.framing < 'hFFFF || beats < 'hFFFF)
+      fail("bench: FRAMING or URGENT was not driven past 0xFFFF");
+    check_counters();
+    expect_full(REG_FRAMING, "FRAMING");
+    expect_full(REG_URGENT, "URGENT");
+
+    // further events hold the count
+    for (int block = 0; block < 4; block++) begin
+      queue_block((block % 2) ? second : first, MAX_COUNT);
+      line_fifo[line_fifo.size() - 3].start = 1'b1;
+    end
+    wait_line_empty();
+    cycles(64);
+    check_counters();
+    expect_full(REG_FRAMING, "FRAMING");
+    expect_full(REG_URGENT, "URGENT");
+
+    // a clear at 0xFFFF on a quiet line
+    for (int index = 0; index < 8; index++)
+      reg_write(REG_FRAMES + 16'(index), $urandom());
+    check_counters();
+    reg_read(REG_URGENT, value);
+    if (value != 0)
+      fail($sformatf("URGENT reads %0d after its clear at 0xFFFF, expected 0", value));
+
+    // counting again from zero, then the last frames leave on a new rate
+    queue_stray(3);
+    for (int index = 0; index < 2; index++) begin
+      service = index ? second : first;
+      reg_write(service_address(service, FIELD_ENABLE), 32'h0);
+      program_service(service, rate_of(8.0), rate_of(16.0), rate_of(11.0));
+      queue_block(service, 0);
+    end
+    drain();
+    expect_no_loss("saturate");
+    check_counters();
+  endtask
+
+  // A ring access sent a whole number of 147 ring cycles (1250 core cycles)
+  // after another meets the same phase of both clocks, so it reaches the
+  // counters exactly that many core edges later.
+  localparam real PHASE_REPEAT_NS    = 1470.0;
+  localparam int  PHASE_REPEAT_EDGES = 1250;
+
+  realtime phase_sent = 0.0;
+  longint  phase_edge = 0;
+
+  // first phase repeat whose counter edge is at least the given beat edge
+  function automatic int phase_repeats(input longint earliest);
+    return int'((earliest - phase_edge + PHASE_REPEAT_EDGES - 1) / PHASE_REPEAT_EDGES);
+  endfunction
+
+  // stray beats from now on, the last one on the given beat edge
+  task automatic stray_until(input longint last_edge);
+    queue_stray(200);
+    cycles(20);
+    @(posedge core_clk);
+    queue_stray(int'(last_edge - (line_last_edge + 1 + line_fifo.size())));
+  endtask
+
+  // Clearing write of FRAMING on the edge of the last stray beat, which is
+  // kept, so FRAMING reads 1
+  task automatic clear_on_beat(input int repeats, input string where);
+    logic [4:0]  tag;
+    logic [63:0] packet;
+    bit          found;
+    bit          usable;
+    logic [31:0] value;
+    longint      target;
+
+    target = phase_edge + longint'(repeats) * PHASE_REPEAT_EDGES;
+    #(phase_sent + real'(repeats) * PHASE_REPEAT_NS - $realtime);
+    ring_send(2'd1, 8'd0, REG_FRAMING, 32'h0, tag);
+    ring_receive(tag, 400, found, packet);
+    if (!found || packet[55:48] != STATUS_OK) begin
+      fail($sformatf("clearing write of FRAMING %s was not answered ok", where));
+      return;
+    end
+    model.write_done(REG_FRAMING, 32'h0);
+    wait_line_empty();
+    if (line_last_edge != target) begin
+      fail($sformatf("bench: the last stray beat came on edge %0d, not on the clearing edge %0d",
+                     line_last_edge, target));
+      return;
+    end
+
+    // the model learns of the clear at the response, after the last beat
+    model.framing = 1;
+    reg_peek(REG_FRAMING, value, usable);
+    if (usable && value !== 32'h1)
+      fail($sformatf("FRAMING reads %0d after a clear %s on the edge of a framing error, expected 1",
+                     value, where));
+    check_counters();
+  endtask
+
+  task automatic test_clear_saturated();
+    logic [4:0]  tag;
+    logic [63:0] packet;
+    bit          found;
+    logic [31:0] value;
+    longint      first;
+    longint      beats;
+    int          repeats;
+
+    if (core_period_ns != 1.176) begin
+      fail($sformatf("bench: clear_saturated needs the 1.176 ns core period, not %0.3f ns", core_period_ns));
+      return;
+    end
+    restart_core();
+
+    // A read inside a stream of stray beats from zero returns the beats
+    // counted before its access cycle, which gives the clearing edge of a
+    // write sent on the same phase.
+    beats = line_beats;
+    queue_stray(1200);
+    cycles(100);
+    @(posedge ring_clk);
+    #1.0;
+    phase_sent = $realtime;
+    ring_send(2'd0, 8'd0, REG_FRAMING, 32'h0, tag);
+    ring_receive(tag, 400, found, packet);
+    wait_line_empty();
+    if (!found || packet[55:48] != STATUS_OK) begin
+      fail("read of FRAMING inside the stray beats was not answered ok");
+      return;
+    end
+    value = packet[31:0];
+    first = line_last_edge - 1199;
+    if (line_beats - beats != 1200 || value == 0 || value >= 1200) begin
+      fail($sformatf("bench: FRAMING read %0d inside a stream of 1200 stray beats, so no clearing edge was found", value));
+      return;
+    end
+    phase_edge = first + longint'(value);
+    info($sformatf("a write on this phase clears FRAMING on the beat edge %0d", phase_edge));
+    check_counters();
+
+    // clear on the edge of an event at a low count
+    repeats = phase_repeats(core_edge + 600);
+    stray_until(phase_edge + longint'(repeats) * PHASE_REPEAT_EDGES);
+    clear_on_beat(repeats, "at a low count");
+
+    // saturation, then the clear at 0xFFFF
+    repeats = phase_repeats(core_edge + 'hFFFF + 1600);
+    stray_until(phase_edge + longint'(repeats) * PHASE_REPEAT_EDGES);
+    while (model.framing < 'hFFFF + 200)
+      @(posedge core_clk);
+    expect_full(REG_FRAMING, "FRAMING");
+    if ($realtime > phase_sent + real'(repeats) * PHASE_REPEAT_NS) begin
+      fail("bench: the read at 0xFFFF ran into the clearing write");
+      return;
+    end
+    clear_on_beat(repeats, "at 0xFFFF");
+  endtask
+
+  // ==========================================================================
   // Main sequence
   // ==========================================================================
 
   initial begin
+    string tests [$];
     model = new();
     void'($value$plusargs("test=%s", test_name));
     for (int service = 0; service < 256; service++) begin
@@ -2157,22 +2367,31 @@
       service_beats[service]     = 0;
     end
 
+    // A run may name several tests, separated by commas, because the
+    // sign-off allows twelve runs at most. They run in order after one
+    // power-up.
+    split(test_name, ",", tests);
+    if (tests.size() == 0)
+      fail("no test named");
     power_up();
-    case (test_name)
-      "workload":        test_workload();
-      "bank_collide":    test_bank_collide();
-      "burst":           test_burst();
-      "dominant":        test_dominant();
-      "resize_up":       test_resize_up();
-      "count_zero":      test_count_zero();
-      "ring_core_reset": test_ring_core_reset();
-      "malformed":       test_malformed();
-      "rovh":            test_rovh();
-      "gap":             test_gap();
-      "resets":          test_resets();
-      "protocol":        test_protocol();
-      default:           fail($sformatf("unknown test %s", test_name));
-    endcase
+    foreach (tests[index])
+      case (tests[index])
+        "workload":        test_workload();
+        "bank_collide":    test_bank_collide();
+        "burst":           test_burst();
+        "dominant":        test_dominant();
+        "resize_up":       test_resize_up();
+        "count_zero":      test_count_zero();
+        "ring_core_reset": test_ring_core_reset();
+        "malformed":       test_malformed();
+        "rovh":            test_rovh();
+        "gap":             test_gap();
+        "resets":          test_resets();
+        "protocol":        test_protocol();
+        "saturate":        test_saturate();
+        "clear_saturated": test_clear_saturated();
+        default:           fail($sformatf("unknown test %s", tests[index]));
+      endcase
     finish_run();
   end
 
