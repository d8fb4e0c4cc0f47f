Functional ECO of release 1.1: the ager visits only while the map's release
queue is empty and none of its earlier visits is between the exchange table
read and the queue (interface specification, Ager). make applies it to a copy
of rtl/ under build/eco1/rtl with patch -p1.

--- a/rtl/xcor.v
+++ b/rtl/xcor.v
@@ -347,6 +347,7 @@
     .ager_enable                (ager_enable),
     .ager_set                   (ager_set),
     .credit_free                (credit_free),
+    .release_empty              (release_empty),
     .ager_take                  (ager_take),
     .age_limit                  (age_limit),
     .newest_ts                  (newest_ts),
--- a/rtl/xcor_exch.v
+++ b/rtl/xcor_exch.v
@@ -34,6 +34,7 @@
   input  wire         ager_enable,
   input  wire [6:0]   ager_set,
   input  wire         credit_free,
+  input  wire         release_empty,
   output wire         ager_take,
   input  wire [31:0]  age_limit,
   input  wire [47:0]  newest_ts,
@@ -105,7 +106,12 @@
   // give a free slot to the ager
   // A duplicate completion is left alone because it already carries a
   // record credit, and its return must not meet the ager's in one clock.
-  assign ager_take = ager_enable & credit_free & ~s5_use & ~(s5_valid & s5_completion) & ager_clear;
+  // The ager visits only while the map's release queue is empty and none of
+  // its earlier visits is between the table read and the queue, so that its
+  // frees never raise the queue to the pause threshold.
+  wire ager_quiet;
+
+  assign ager_take = ager_enable & credit_free & ~s5_use & ~(s5_valid & s5_completion) & ager_clear & ager_quiet;
   assign s5_read = s5_use | ager_take;
 
   // read all four ways of the set
@@ -312,6 +318,9 @@
 
   assign s6_read = s6_command | s6_completion | s6_data | s6_ager;
 
+  // an ager visit is in flight from S6 until its free reaches the queue
+  assign ager_quiet = release_empty & ~s6_ager & ~s7_ager & ~s8_aged;
+
   // register the slot
   always @(posedge clk) begin
     if (reset) begin
