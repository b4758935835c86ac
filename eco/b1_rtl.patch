diff -ruN pa/rtl/rxe.sv pb/rtl/rxe.sv
--- a/rtl/rxe.sv
+++ b/rtl/rxe.sv
@@ -328,7 +328,12 @@
     .init_done          (commit_init_done)
   );
 
-  rxe_refill u_refill (
+  // At two lanes a bank is busy for at most two select cycles in a row,
+  // and a queue command may take a third, so a refill waits three before
+  // it asks for a bubble (Zavijava-RXE Specification, section 6.4)
+  rxe_refill #(
+    .WAIT (LANES == 2 ? 3 : 2)
+  ) u_refill (
     .clk           (clk),
     .rst           (rst),
     .core_ready    (core_ready),
diff -ruN pa/rtl/rxe_commit.sv pb/rtl/rxe_commit.sv
--- a/rtl/rxe_commit.sv
+++ b/rtl/rxe_commit.sv
@@ -6,7 +6,7 @@
   import rxe_pkg::*;
 #(
   parameter int WB_ENTRIES = 18,    // queue-state write buffer
-  parameter int WB_FREE    = 2      // entries a bank holds before it asks for bubbles
+  parameter int WB_FREE    = 3      // entries and commits on their way a bank holds before it asks for bubbles
 ) (
   input  logic                   clk,
   input  logic                   rst,
@@ -890,7 +890,9 @@
   // ==================================================================
 
   // The need of a bank includes the last commit and the commit in
-  // progress, whether or not they coalesce, so it never runs low.
+  // progress, whether or not they coalesce, so it never runs low. Its
+  // entries are counted exactly: the late count, the entry added last
+  // cycle and the entry drained last cycle.
   // Bubbles on the way are counted down by every free state-read slot.
   logic [5:0] in_flight;
   logic [5:0] flight_after;
@@ -904,6 +906,7 @@
 
       need = 6'(wb_count[bank])
            + 6'(wb_added[bank])
+           - 6'(wb_removed[bank])
            + 6'(cq_valid && cq_changed && cq_queue[1:0] == 2'(bank))
            + 6'((s11_valid || s11_command) && s11_queue[1:0] == 2'(bank));
       if (need > 6'(WB_FREE) + flight_after) begin
diff -ruN pa/rtl/rxe_refill.sv pb/rtl/rxe_refill.sv
--- a/rtl/rxe_refill.sv
+++ b/rtl/rxe_refill.sv
@@ -221,6 +221,9 @@
   // Bubbles
   // ==================================================================
 
+  // A bank's wait counts the cycles in which its head transfer is held
+  // back, from the cycle after it is pushed into an empty queue or after
+  // the transfer ahead of it is written.
   // Bubbles on the way are counted down by every free state-read slot,
   // which may come early or be taken by a queue command. Both only make
   // the count low, so the queue asks again rather than waits.
@@ -236,7 +239,7 @@
     flight_after = in_flight - 5'(slot_free && in_flight != '0);
     want         = 1'b0;
     for (int bank = 0; bank < 4; bank++) begin
-      if (fill_done[bank] || count_next[bank] == '0) begin
+      if (fill_done[bank] || count[bank] == '0) begin
         wait_next[bank] = '0;
       end
       else if (wait_cycles[bank] == WAIT_BITS'(WAIT)) begin
