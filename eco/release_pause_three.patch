Release 3.1: the merge pauses while the map's release queue holds three or
more frees, not two (interface specification, Merge). make applies it after
ager_quiet.patch to the copy of rtl/ under build/3v1/rtl with patch -p1.

--- a/rtl/xcor_rkey.v
+++ b/rtl/xcor_rkey.v
@@ -301,7 +301,11 @@
     always @(posedge clk)
         shadow_location <= queue_location[0];
 
-    assign release_hold = queue_used[1];
+    // Pause the merge from three queued frees, so that an ager free and a
+    // descriptor free behind one held head never stop it. The five slots
+    // between the merge and the insert can add at most five more, which
+    // fills the eighth entry and no more.
+    assign release_hold = queue_used[2];
     assign release_empty = !queue_used[0];
 
     // list the ways of this set that will read as free at S4
