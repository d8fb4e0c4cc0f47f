Release 3.3: a command inserts into the lowest free way of its R_Key map set
that no waiting or arriving free names, and into the lowest free way only where
every free way is named, so that the inserts and frees of a mostly empty map no
longer meet on way 0. The release queue holds eleven frees and the merge pauses
from six, so that inserts and frees that still meet on one way wait in the
queue while the merge goes on (interface specification, Merge). make applies it
with patch -p1 to the copy of rtl/ under build/3v3/rtl, after ager_quiet.patch,
release_pause_three.patch and ager_slot_time.patch.

--- a/rtl/xcor_rkey.v
+++ b/rtl/xcor_rkey.v
@@ -242,20 +242,23 @@
     // the clock the request arrives until two clocks after its write, when
     // the macro read data shows it. The shadow holds the last write, and the
     // S3 precompute carries it one clock further.
-    reg  [8:0]  queue_location [0:7];
-    reg  [7:0]  queue_used;
-    reg  [7:0]  queue_live;
+    localparam QUEUE_SIZE = 11;
+    localparam PAUSE_FREES = 6;
+
+    reg  [8:0]  queue_location [0:QUEUE_SIZE-1];
+    reg  [QUEUE_SIZE-1:0] queue_used;
+    reg  [QUEUE_SIZE-1:0] queue_live;
     reg         shadow_valid;
     reg  [8:0]  shadow_location;
 
     // An insert into a way that waits to be freed cancels the free. Otherwise
     // the queue would later write zero over the new entry.
-    reg  [7:0]  queue_cancel;
+    reg  [QUEUE_SIZE-1:0] queue_cancel;
     wire        shadow_cancel = insert_write && shadow_location == s5_map_location;
     wire        arrival_cancel = insert_write && free_location == s5_map_location;
 
     always @* begin
-        for (k = 0; k < 8; k = k + 1)
+        for (k = 0; k < QUEUE_SIZE; k = k + 1)
             queue_cancel[k] = insert_write && queue_location[k] == s5_map_location;
     end
 
@@ -265,12 +268,12 @@
     wire queue_pop = queue_used[0] && !(queue_live[0] && head_blocked);
 
     // shift on a pop and append the arriving free
-    wire [7:0] queue_kept = queue_pop ? {1'b0, queue_used[7:1]} : queue_used;
-    wire [7:0] queue_next_used = free_valid ? {queue_kept[6:0], 1'b1} : queue_kept;
+    wire [QUEUE_SIZE-1:0] queue_kept = queue_pop ? {1'b0, queue_used[QUEUE_SIZE-1:1]} : queue_used;
+    wire [QUEUE_SIZE-1:0] queue_next_used = free_valid ? {queue_kept[QUEUE_SIZE-2:0], 1'b1} : queue_kept;
 
     always @(posedge clk) begin
         if (reset) begin
-            queue_used <= 8'd0;
+            queue_used <= {QUEUE_SIZE{1'b0}};
             shadow_valid <= 1'b0;
         end else begin
             queue_used <= queue_next_used;
@@ -280,9 +283,9 @@
 
     // move each entry up on a pop
     generate
-        for (j = 0; j < 8; j = j + 1) begin : entry
-            wire [8:0] behind_location = j < 7 ? queue_location[(j + 1) % 8] : 9'd0;
-            wire       behind_live = j < 7 && queue_live[(j + 1) % 8] && !queue_cancel[(j + 1) % 8];
+        for (j = 0; j < QUEUE_SIZE; j = j + 1) begin : entry
+            wire [8:0] behind_location = j < QUEUE_SIZE - 1 ? queue_location[(j + 1) % QUEUE_SIZE] : 9'd0;
+            wire       behind_live = j < QUEUE_SIZE - 1 && queue_live[(j + 1) % QUEUE_SIZE] && !queue_cancel[(j + 1) % QUEUE_SIZE];
 
             always @(posedge clk) begin
                 if (free_valid && queue_next_used[j] && !queue_kept[j]) begin
@@ -301,11 +304,12 @@
     always @(posedge clk)
         shadow_location <= queue_location[0];
 
-    // Pause the merge from three queued frees, so that an ager free and a
-    // descriptor free behind one held head never stop it. The five slots
-    // between the merge and the insert can add at most five more, which
-    // fills the eighth entry and no more.
-    assign release_hold = queue_used[2];
+    // Pause the merge from six queued frees. Inserts avoid the ways of
+    // waiting frees where their set has another free way, so the queue
+    // rarely holds more than three. The five slots between the merge and the
+    // insert can add at most five more, which fills the last entry and no
+    // more.
+    assign release_hold = queue_used[PAUSE_FREES-1];
     assign release_empty = !queue_used[0];
 
     // list the ways of this set that will read as free at S4
@@ -313,7 +317,7 @@
 
     always @* begin
         s3_queued_free = 4'd0;
-        for (k = 0; k < 8; k = k + 1)
+        for (k = 0; k < QUEUE_SIZE; k = k + 1)
             if (queue_used[k] && queue_live[k] && !queue_cancel[k] && queue_location[k][6:0] == s3_set)
                 s3_queued_free[queue_location[k][8:7]] = 1'b1;
         if (shadow_valid && !shadow_cancel && shadow_location[6:0] == s3_set)
@@ -401,19 +405,55 @@
 
     // pick the matching way and the lowest free way
     reg  [1:0]  s4_hit_way;
-    reg  [1:0]  s4_free_way;
+    reg  [1:0]  s4_lowest_way;
 
     always @* begin
         s4_hit_way = 2'd0;
-        s4_free_way = 2'd0;
+        s4_lowest_way = 2'd0;
         for (w = 3; w >= 0; w = w - 1) begin
             if (s4_way_match[w])
                 s4_hit_way = w[1:0];
             if (!s4_way_valid[w])
-                s4_free_way = w[1:0];
+                s4_lowest_way = w[1:0];
         end
     end
 
+    // list the ways that queued and arriving frees will write
+    reg  [3:0]  release_ways;
+
+    always @* begin
+        release_ways = 4'd0;
+        for (k = 0; k < QUEUE_SIZE; k = k + 1)
+            if (queue_used[k] && queue_live[k])
+                release_ways[queue_location[k][8:7]] = 1'b1;
+        if (free_valid)
+            release_ways[free_location[8:7]] = 1'b1;
+    end
+
+    // Prefer a free way that no queued or arriving free names, which leaves
+    // the queue the write port of its way. Each choice comes from registers,
+    // one for every way the S5 insert may take and one for none, and the
+    // insert selects late to keep this off the S4 resolve.
+    wire [3:0]  s4_spare = (s4_queued_free | ~(s4_history_hit | s4_read_valid)) & ~release_ways;
+    reg  [3:0]  s4_spare_case;
+    reg  [4:0]  s4_spare_found;
+    reg  [9:0]  s4_spare_way;
+    integer     c;
+
+    always @* begin
+        for (c = 0; c < 5; c = c + 1) begin
+            s4_spare_case = s4_spare & ~(4'd1 << c);
+            s4_spare_found[c] = |s4_spare_case;
+            s4_spare_way[2 * c +: 2] = 2'd0;
+            for (w = 3; w >= 0; w = w - 1)
+                if (s4_spare_case[w])
+                    s4_spare_way[2 * c +: 2] = w[1:0];
+        end
+    end
+
+    wire [2:0]  s4_spare_select = insert_write && s4_next_same_set ? {1'b0, insert_way} : 3'd4;
+    wire [1:0]  s4_free_way = s4_spare_found[s4_spare_select] ? s4_spare_way[2 * s4_spare_select +: 2] : s4_lowest_way;
+
     wire        s4_hit = |s4_way_match;
     wire        s4_full = &s4_way_valid;
     wire        s4_data_hit = s4_data && s4_hit;
