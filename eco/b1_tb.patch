diff --git a/tb/rxe_bubble_log.sv b/tb/rxe_bubble_log.sv
new file mode 100644
index 0000000..66ae6a1
--- /dev/null
+++ b/tb/rxe_bubble_log.sv
@@ -0,0 +1,36 @@
+// ------------------------------------------------------------------
+// rxe_bubble_log.sv    bubble requests during a testbench burst
+// ------------------------------------------------------------------
+
+// Bound into the testbench by the B1 runs for diagnosis only. It reads
+// the requests of table select, commit and refill by hierarchical name,
+// which the sign-off testbench itself never does.
+module rxe_bubble_log;
+
+  int cycles;
+  int asked[3];
+
+  initial begin
+    cycles = 0;
+    asked  = '{0, 0, 0};
+  end
+
+  always @(negedge rxe_tb.clk) begin
+    if (rxe_tb.burst_active) begin
+      cycles++;
+      for (int unit = 0; unit < 3; unit++) begin
+        if (rxe_tb.dut.bubble_req[unit] === 1'b1)
+          asked[unit]++;
+      end
+    end
+  end
+
+  final begin
+    if (cycles > 0)
+      $display("bubble log: in %0d burst cycles table select asked for %0d bubbles, commit %0d, refill %0d",
+               cycles, asked[0], asked[1], asked[2]);
+  end
+
+endmodule
+
+bind rxe_tb rxe_bubble_log u_bubble_log ();
diff --git a/tb/rxe_ref_pkg.sv b/tb/rxe_ref_pkg.sv
index 201a5ae..5a78659 100644
--- a/tb/rxe_ref_pkg.sv
+++ b/tb/rxe_ref_pkg.sv
@@ -1449,7 +1449,10 @@ package rxe_ref_pkg;
           if (matched == null)
             matched = list[i];
         end
-        if (matched != null) begin
+        // A packet that may have missed its refill and been dropped
+        // leaves the completion to the next packet of the queue, whose
+        // word can be the same. The bytes decide.
+        if (matched != null && drop == null) begin
           rxe_log::fail($sformatf("packet %0d (device %0d, length %0d, %s): %s",
                                   packet.seq, packet.device, packet.length, matched.describe(), why));
           resolve(packet, matched);
diff --git a/tb/rxe_tb.sv b/tb/rxe_tb.sv
index f9ec34d..e7077f4 100644
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -158,6 +158,7 @@ module rxe_tb;
   int        ctl_reset_ticks;
   bit        ctl_judge;
   bit        ctl_abort;
+  bit        burst_active;
 
   // ================================================================
   // Clocks
@@ -1606,11 +1607,14 @@ module rxe_tb;
         sent[round][k].group = 7;
       end
     end
-    src_gap_pct = 0;
+    src_gap_pct  = 0;
+    burst_active = 1'b1;
     for (int round = 0; round < 2; round++) begin
       foreach (queues[k])
         send(sent[round][k]);
     end
+    wait_source_empty();
+    burst_active = 1'b0;
     settle();
 
     // Round r of every queue placed in the buffers of slot r
@@ -1633,10 +1637,103 @@ module rxe_tb;
     rxe_log::note($sformatf("capacity: %0d of %0d first frames at slot 0, %0d of %0d next frames at slot 1, %0d starts in %0d cycles, %0.1f%% of %0d/4 a cycle",
                             good[0], CAPACITY_QUEUES, good[1], CAPACITY_QUEUES, 2 * CAPACITY_QUEUES - 1, last - first,
                             rate, lanes));
+    $display("FIGURE bank_start_rate_pct %0.1f", rate);
+    if (rate < 100.0)
+      rxe_log::fail($sformatf("start rate: the capacity burst starts at %0.1f%% of %0d/4 a cycle", rate, lanes));
     foreach (queues[k])
       traffic.queue_paused[queues[k]] = 1'b0;
   endtask
 
+  // ---------------------------------------------------------------
+  // bank_one, bank_forty: one-bank bursts with refills running
+  // ---------------------------------------------------------------
+
+  // The engine keeps every queue at four data and two header buffers
+  // and posts again at each completion, so the burst runs on refills
+  // written while it lasts. One queue cannot be refilled at the start
+  // rate, and a share of its frames is dropped for want of a buffer.
+  // A dropped frame still takes its dispatch slot, so the rate counts
+  // every frame of the window, placed or not.
+  localparam int BURST_FRAMES = 400;
+  localparam int BURST_GROUP  = 8;
+
+  task automatic test_bank_one();
+    int queues[$];
+    queues = '{0};
+    bank_burst(queues, 1'b0);
+  endtask
+
+  task automatic test_bank_forty();
+    int queues[$];
+    range_queues(queues, 0, 40, 4);
+    bank_burst(queues, 1'b1);
+  endtask
+
+  task automatic bank_burst(int queues[$], bit all_placed);
+    int  devices[$];
+    int  placed;
+    int  dropped;
+    real rate;
+    engine_data_min = 1;
+    engine_data_max = 4;
+    setup_device(2, queues, 1'b1);
+    open_queues(queues);
+    used_devices = '{2};
+    traffic.targeted = 1'b1;
+    src_gap_pct      = 0;
+    devices          = '{2};
+    wait_refills_settled();
+
+    burst_active = 1'b1;
+    stream(BURST_FRAMES, devices, min_kinds, 0, 0, 1'b1, BURST_GROUP);
+    wait_source_empty();
+    burst_active = 1'b0;
+    settle();
+
+    placed  = model.group_placed.exists(BURST_GROUP) ? model.group_placed[BURST_GROUP] : 0;
+    dropped = model.group_dropped.exists(BURST_GROUP) ? model.group_dropped[BURST_GROUP] : 0;
+    rate    = burst_rate(BURST_GROUP, min_kinds.size());
+    rxe_log::note($sformatf("burst: %0d frames into %0d %s of bank %0d, %0d placed, %0d dropped, %0.1f%% of %0d/4 a cycle",
+                            BURST_FRAMES, queues.size(), (queues.size() == 1) ? "queue" : "queues", queues[0] % 4,
+                            placed, dropped, rate, lanes));
+    $display("FIGURE bank_start_rate_pct %0.1f", rate);
+    if (placed == 0)
+      rxe_log::fail("burst: no frame of the burst was placed");
+    if (all_placed && dropped != 0)
+      rxe_log::fail($sformatf("burst: %0d frames dropped with every queue refilled", dropped));
+    if (rate < 100.0)
+      rxe_log::fail($sformatf("start rate: the one-bank burst starts at %0.1f%% of %0d/4 a cycle", rate, lanes));
+  endtask
+
+  // The window of the start-rate figures, from the window beat of frame
+  // WARM_STARTS to that of a later frame of the same kind, over every
+  // frame that started. W counts the write beats of the placed ones.
+  function automatic real burst_rate(int group, int period);
+    real       by_lanes;
+    real       by_ports;
+    int        beats;
+    int        count;
+    int        last_index;
+    rxe_packet first;
+    rxe_packet last;
+    if (!group_packets.exists(group) || group_packets[group].size() <= WARM_STARTS + period)
+      return 0.0;
+    count      = group_packets[group].size();
+    last_index = WARM_STARTS + period * ((count - 1 - WARM_STARTS) / period);
+    first      = group_packets[group][WARM_STARTS];
+    last       = group_packets[group][last_index];
+    beats      = 0;
+    for (int i = WARM_STARTS; i < last_index; i++) begin
+      if (group_packets[group][i].outcome != null && group_packets[group][i].outcome.fate == FATE_PLACED)
+        beats += model.write_beats(group_packets[group][i].outcome);
+    end
+    if (last.t_window <= first.t_window)
+      return 0.0;
+    by_lanes = (last_index - WARM_STARTS) * 4.0 / lanes;
+    by_ports = beats / 2.0;
+    return 100.0 * ((by_lanes > by_ports) ? by_lanes : by_ports) / (last.t_window - first.t_window);
+  endfunction
+
   // ---------------------------------------------------------------
   // refill: transfer forms and refills racing a packet's commit
   // ---------------------------------------------------------------
@@ -2789,6 +2886,7 @@ module rxe_tb;
     ctl_reset_ticks    = 0;
     ctl_judge          = 1'b0;
     ctl_abort          = 1'b0;
+    burst_active       = 1'b0;
     src_gap_pct        = 0;
     src_held           = 1'b0;
     src_packet         = null;
@@ -2852,6 +2950,8 @@ module rxe_tb;
       "workload":     test_workload();
       "burst":        test_burst();
       "bank":         test_bank();
+      "bank_one":     test_bank_one();
+      "bank_forty":   test_bank_forty();
       "refill":       test_refill();
       "overrun":      test_overrun();
       "rewrite":      test_rewrite();
