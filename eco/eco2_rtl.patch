diff -ru a/rtl/tfb_core.v b/rtl/tfb_core.v
--- a/rtl/tfb_core.v
+++ b/rtl/tfb_core.v
@@ -427,7 +427,10 @@
     // Turn starts are counted from the tracker's t0+2 pulse, so the blank of
     // sample m is settled at t0+4 and then delayed to the tag check at t0+7
     // and to the output slot at t0+11.
-    localparam TURNS_NEEDED = FIR_TAPS + 1;
+    // ECO 2: the blank lifts at turn start FIR_TAPS + 3 (section Blanking): a kick that leaves in turn L was filtered
+    // in turn L - 2 or later, and turn FIR_TAPS + 1 is the first whose oldest tap is a full turn. In metal the
+    // five-bit counter's compare and its enable move from 13 to 15.
+    localparam TURNS_NEEDED = FIR_TAPS + 3;
 
     reg [4:0] turns_since_alignment;
     reg       blank_level;
diff -ru a/rtl/tfb_regs.v b/rtl/tfb_regs.v
--- a/rtl/tfb_regs.v
+++ b/rtl/tfb_regs.v
@@ -76,7 +76,7 @@
     localparam [6:0] ADDRESS_INC_HI = 7'h2C;
     localparam [6:0] ADDRESS_INC_LO = 7'h2D;
 
-    localparam [15:0] CHIP_ID = 16'h7FB1;
+    localparam [15:0] CHIP_ID = 16'h7FB3;            // ECO 2 (interface, section Registers by level)
 
     function [6:0] coef_address;
         input integer tap;
