--- a/rtl/rdc_nco.sv
+++ b/rtl/rdc_nco.sv
@@ -95,7 +95,7 @@
     // Take the half step back where forward reaches 2
     // Both candidates are summed and compared side by side, because this
     // update is a one-cycle recurrence with no room for a second adder.
-    assign backward  = half_kick & over_forward;
+    assign backward  = half_kick & ~over_forward;
     assign kicked    = backward ? kicked_backward : kicked_forward;
     assign after_one = backward ? after_one_backward : after_one_forward;
     assign after_two = backward ? after_two_backward : after_two_forward;
