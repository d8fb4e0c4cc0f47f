Release 3.3: an ager visit compares ages against, and gives its aged record
the event time of, the newest timestamp among the descriptors that passed the
merge in or ahead of its own slot, where release 3.1 took the newest one at
S5 (interface specification, Ager and Records). make applies it to the copy
of rtl/ under build/3v3/rtl with patch -p1, after ager_quiet.patch and
release_pause_three.patch and before release_any_way.patch.

--- a/rtl/xcor.v
+++ b/rtl/xcor.v
@@ -78,7 +78,7 @@
   wire [15:0]  s1_cid;
   wire [31:0]  s1_rkey;
   wire [23:0]  s1_length;
-  wire [47:0]  newest_ts;
+  wire         s1_newer;
   wire         credit_free;
   wire         ingress_idle;
   wire         accept_i2t;
@@ -234,7 +234,7 @@
     .s1_cid             (s1_cid),
     .s1_rkey            (s1_rkey),
     .s1_length          (s1_length),
-    .newest_ts          (newest_ts),
+    .s1_newer           (s1_newer),
     .credit_free        (credit_free),
     .ingress_idle       (ingress_idle),
     .accept_i2t         (accept_i2t),
@@ -329,6 +329,7 @@
     .s1_class                   (s1_class),
     .s1_qp                      (s1_qp[6:0]),
     .s1_cid                     (s1_cid[6:0]),
+    .s1_newer                   (s1_newer),
     .s3_exch_use                (s3_exch_use),
     .s3_exch_set_known          (s3_exch_set_known),
     .s3_exch_set                (s3_exch_set),
@@ -350,7 +351,6 @@
     .release_empty              (release_empty),
     .ager_take                  (ager_take),
     .age_limit                  (age_limit),
-    .newest_ts                  (newest_ts),
     .mem_read_enable            (exch_read_enable),
     .mem_read_address           (exch_read_address),
     .mem_read_data              (exch_read_data),
--- a/rtl/xcor_exch.v
+++ b/rtl/xcor_exch.v
@@ -12,6 +12,7 @@
   input  wire [6:0]   s1_qp,
   input  wire [6:0]   s1_cid,
   /* verilator lint_on UNUSEDSIGNAL */
+  input  wire         s1_newer,
   output wire         s3_exch_use,
   output wire         s3_exch_set_known,
   output wire [6:0]   s3_exch_set,
@@ -37,7 +38,6 @@
   input  wire         release_empty,
   output wire         ager_take,
   input  wire [31:0]  age_limit,
-  input  wire [47:0]  newest_ts,
 
   // macros, way w in macros 2w (low half) and 2w + 1 (high half)
   output wire [7:0]   mem_read_enable,
@@ -103,6 +103,40 @@
   assign s5_accepted = s5_valid & s5_psn_accept;
   assign s5_use = s5_accepted & (s5_command | s5_completion | (s5_data & s5_map_hit));
 
+  // carry the newest timestamp with the slot
+  // The map moves the slot's timestamp from S1 to S5 in every clock, so the
+  // flag of a slot that raised the newest merged timestamp is enough to
+  // rebuild that timestamp at S5. Descriptors behind the slot never count.
+  reg         s2_newer;
+  reg         s3_newer;
+  reg         s4_newer;
+  reg         s5_newer;
+  reg  [47:0] s6_newest_ts;
+  wire [47:0] s5_newest_ts;
+
+  always @(posedge clk) begin
+    if (reset) begin
+      s2_newer <= 1'b0;
+      s3_newer <= 1'b0;
+      s4_newer <= 1'b0;
+      s5_newer <= 1'b0;
+    end else begin
+      s2_newer <= s1_newer;
+      s3_newer <= s2_newer;
+      s4_newer <= s3_newer;
+      s5_newer <= s4_newer;
+    end
+  end
+
+  assign s5_newest_ts = s5_newer ? s5_ts : s6_newest_ts;
+
+  always @(posedge clk) begin
+    if (reset)
+      s6_newest_ts <= 48'd0;
+    else
+      s6_newest_ts <= s5_newest_ts;
+  end
+
   // give a free slot to the ager
   // A duplicate completion is left alone because it already carries a
   // record credit, and its return must not meet the ager's in one clock.
@@ -157,16 +191,16 @@
     end
   end
 
-  // The ager's slot carries the newest merged timestamp in place of a
-  // descriptor time, for its age compare and its record. The limit is taken
+  // The ager's slot carries the newest timestamp of its own slot in place of
+  // a descriptor time, for its age compare and its record. The limit is taken
   // in the clock of the visit, and a limit that has just become 0 retires
   // nothing.
   always @(posedge clk) begin
     if (s5_read) begin
       s6_set <= mem_read_address;
       s6_key <= s5_exch_key;
-      s6_ts <= s5_use ? s5_ts : newest_ts;
-      s6_age_base <= {1'b0, newest_ts[31:0]} + {1'b0, ~age_limit};
+      s6_ts <= (s5_use | s5_newer) ? s5_ts : s6_newest_ts;
+      s6_age_base <= {1'b0, s5_newest_ts[31:0]} + {1'b0, ~age_limit};
       s6_age_on <= |age_limit;
       s6_length <= s5_length;
       s6_add_length <= (s5_class == CLASS_WRITE) | (s5_class == CLASS_READ_REQUEST);
--- a/rtl/xcor_ingress.v
+++ b/rtl/xcor_ingress.v
@@ -43,7 +43,7 @@
   output reg  [31:0]  s1_rkey,
   output reg  [23:0]  s1_length,
 
-  output reg  [47:0]  newest_ts,
+  output reg          s1_newer,
   output wire         credit_free,
   output wire         ingress_idle,
   output reg          accept_i2t,
@@ -333,6 +333,7 @@
   // keep the newest passed timestamp
   // Both candidates are compared in parallel with the merge to keep the
   // maximum off the merge path.
+  reg  [47:0] newest_ts;
   wire newer_i2t;
   wire newer_t2i;
 
@@ -348,6 +349,14 @@
       newest_ts <= head_ts_t2i;
   end
 
+  // mark the slot that moved the newest timestamp
+  always @(posedge clk) begin
+    if (reset)
+      s1_newer <= 1'b0;
+    else
+      s1_newer <= (pop[0] & newer_i2t) | (pop[1] & newer_t2i);
+  end
+
   // count record credits
   wire take_merge;
   wire [3:0] credits_next;
