diff -ru a/rtl/tfb_core.v b/rtl/tfb_core.v
--- a/rtl/tfb_core.v
+++ b/rtl/tfb_core.v
@@ -51,6 +51,7 @@
     wire                   datapath_reset_request;
     wire                   align_edge;
     wire                   arm;
+    wire                   dac_offset_binary;
     wire                   change_apply;
     wire [7:0]             harmonic;
     wire [7:0]             next_harmonic;
@@ -120,6 +121,7 @@
         .datapath_reset_request (datapath_reset_request),
         .align_edge             (align_edge),
         .arm                    (arm),
+        .dac_offset_binary      (dac_offset_binary),
         .change_apply           (change_apply),
         .harmonic               (harmonic),
         .next_harmonic          (next_harmonic),
@@ -499,6 +501,7 @@
         .kick_read_fraction (kick_read_fraction),
         .kick_value         (kick_value),
         .slot_blank         (blank_delay[7]),
+        .offset_binary      (dac_offset_binary),
         .dac_data           (functional_dac_data),
         .kick_blank         (functional_blank),
         .dac_clk            (dac_clk),
diff -ru a/rtl/tfb_out_interp.v b/rtl/tfb_out_interp.v
--- a/rtl/tfb_out_interp.v
+++ b/rtl/tfb_out_interp.v
@@ -10,6 +10,7 @@
     input  wire [5:0]   kick_read_fraction,
     input  wire [15:0]  kick_value,         // t0+8, held for two cycles
     input  wire         slot_blank,         // blanking of the slot at t0+11
+    input  wire         offset_binary,      // CTRL[4]
 
     output reg  [15:0]  dac_data,
     output reg          kick_blank,
@@ -277,8 +278,11 @@
     // DAC REGISTERS AND DIVIDER
     // Every slot is loaded on a falling edge of dac_clk. When an alignment
     // finds dac_clk already low, it is held low for one more cycle instead.
-    // Without slots the falling edges load the blanked zero code.
-    wire slot_load = sample_stage[11];
+    // Without slots the falling edges load the blanked zero code. Bit 15 is
+    // inverted at every load, blank and zero loads included, so that zero is
+    // mid-scale for an offset-binary DAC and nothing follows the register.
+    wire        slot_load = sample_stage[11];
+    wire [15:0] format_mask = {offset_binary, 15'd0};
 
     always @(posedge core_clk or negedge core_rst_n) begin
         if (!core_rst_n) begin
@@ -288,10 +292,10 @@
         end else begin
             dac_clk <= ~dac_clk & ~slot_load;
             if (slot_load) begin
-                dac_data <= slot_blank ? 16'd0 : out_word;
+                dac_data <= (slot_blank ? 16'd0 : out_word) ^ format_mask;
                 kick_blank <= slot_blank;
             end else if (dac_clk) begin
-                dac_data <= 16'd0;
+                dac_data <= format_mask;
                 kick_blank <= 1'b1;
             end
         end
diff -ru a/rtl/tfb_regs.v b/rtl/tfb_regs.v
--- a/rtl/tfb_regs.v
+++ b/rtl/tfb_regs.v
@@ -13,6 +13,7 @@
     output wire                   datapath_reset_request,
     output wire                   align_edge,
     output wire                   arm,
+    output wire                   dac_offset_binary,
     input  wire                   change_apply,
     output wire [7:0]             harmonic,
     output wire [7:0]             next_harmonic,
@@ -121,6 +122,7 @@
     reg ctrl_out_enable;
     reg ctrl_align_edge;
     reg ctrl_arm;
+    reg ctrl_offset_binary;
     reg dp_reset_pulse;
 
     always @(posedge core_clk or negedge core_rst_n) begin
@@ -128,6 +130,7 @@
             ctrl_out_enable <= 1'b0;
             ctrl_align_edge <= 1'b0;
             ctrl_arm <= 1'b0;
+            ctrl_offset_binary <= 1'b0;
             dp_reset_pulse <= 1'b0;
         end else begin
             dp_reset_pulse <= write_ctrl && bus_write_data[1];
@@ -135,6 +138,7 @@
             if (write_ctrl) begin
                 ctrl_out_enable <= bus_write_data[0];
                 ctrl_align_edge <= bus_write_data[2];
+                ctrl_offset_binary <= bus_write_data[4];
             end
 
             // the change that applies consumes an ARM written in the same cycle
@@ -149,6 +153,7 @@
     assign out_enable = ctrl_out_enable;
     assign align_edge = ctrl_align_edge;
     assign arm = ctrl_arm;
+    assign dac_offset_binary = ctrl_offset_binary;
     assign datapath_reset_request = dp_reset_pulse;
 
     // STATUS AND INTERRUPT
@@ -379,7 +384,7 @@
         read_value = 16'd0;
         case (bus_address)
             ADDRESS_ID: read_value = CHIP_ID;
-            ADDRESS_CTRL: read_value = {12'd0, ctrl_arm, ctrl_align_edge, 1'b0, ctrl_out_enable};
+            ADDRESS_CTRL: read_value = {11'd0, ctrl_offset_binary, ctrl_arm, ctrl_align_edge, 1'b0, ctrl_out_enable};
             ADDRESS_STATUS: read_value = {8'd0, sticky, status_blank, status_sweep_done, status_aligned};
             ADDRESS_IRQ_MASK: read_value = {8'd0, irq_mask, 3'd0};
             ADDRESS_HARMONIC: read_value = {8'd0, harmonic_reg};
