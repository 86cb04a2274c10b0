diff -ruN final/tb/pxa_tb.sv eco1/tb/pxa_tb.sv
--- final/tb/pxa_tb.sv	2026-12-26 16:33:39.191706910 +0000
+++ eco1/tb/pxa_tb.sv	2026-12-26 16:33:42.704066663 +0000
@@ -56,7 +56,7 @@
   localparam int BEATS = 65;
   localparam int PUSH_PERIOD = 1690;
   localparam int LANES = 16;
-  localparam int REVISION = 1;
+  localparam int REVISION = 2;
   localparam real PCLK_PERIOD = 20.0;
   localparam real RESET_LENGTH = 8 * PCLK_PERIOD;
   localparam int APB_TIMEOUT = 200;
@@ -728,6 +728,8 @@
     phase = real'(offset * 7300 % 19000) / 1000.0 + 0.5;
     saved_baseline = baseline_shadow;
     wait_idle();
+    // slow is set before each reset, which clears it only with the core
+    apb_write(CTRL, 32'h4, 1'b0);
     apb_write(addr, old_value, 1'b0);
     apb_write(partner, partner_value, 1'b0);
     apb_write(neighbour, neighbour_value, 1'b0);
@@ -772,7 +774,7 @@
     apb_check(partner, partner_value, 32'hFFFF_FFFF, 1'b0);
     apb_check(neighbour, neighbour_value, 32'hFFFF_FFFF, 1'b0);
     apb_check(BASELINE, (kind & RESET_CORE) ? 32'h0 : 32'h55, 32'hFF, 1'b0);
-    apb_check(CTRL, 32'h0, 32'h3, 1'b0);
+    apb_check(CTRL, (kind & RESET_CORE) ? 32'h0 : 32'h4, 32'hFFFF_FFFF, 1'b0);
     apb_write(BASELINE, (kind & RESET_CORE) ? 32'h0 : {24'd0, saved_baseline}, 1'b0);
   endtask
 
@@ -845,8 +847,8 @@
   endtask
 
   // REVISION
-  // The final revision's cases also pass on a base build wherever the slow
-  // words stay zero, so every run first holds CONFIG to the final revision.
+  // The eco1 revision's cases run with slow set, where it acts as the final
+  // revision, so every run first holds CONFIG to revision 2.
   task automatic check_revision();
     logic [31:0] data;
     apb_read(CONFIG, data);
@@ -1058,7 +1060,7 @@
       word = next_word();
       case (word[63:56])
         CMD_CLEAR: begin
-          apb_write(CTRL, 32'h2, 1'b0);
+          apb_write(CTRL, {29'd0, word[2], 2'b10}, 1'b0);
           if (!word[0])
             wait_clear();
         end
@@ -1148,9 +1150,9 @@
       random_state = 1;
     for (int n = 0; n < PEAKSETS; n++)
       peak_count[n] = 0;
-    // the final revision's cases, unless +cases= names another folder
+    // the eco1 revision's cases, unless +cases= names another folder
     if (!$value$plusargs("cases=%s", case_folder))
-      case_folder = "tests/cases_final";
+      case_folder = "tests/cases_eco1";
     if (test_name == "random")
       path = $sformatf("%s/random_%0d.hex", case_folder, seed);
     else
