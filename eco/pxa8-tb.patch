diff -ruN a/tb/pxa_tb.sv b/tb/pxa_tb.sv
--- a/tb/pxa_tb.sv	2026-12-27 05:54:25.907925337 +0000
+++ b/tb/pxa_tb.sv	2026-12-27 05:54:30.562547766 +0000
@@ -54,8 +54,8 @@
   localparam int MAX_READY = 16;
   localparam int MAX_TIMED = 64;
   localparam int BEATS = 65;
-  localparam int PUSH_PERIOD = 1690;
-  localparam int LANES = 16;
+  localparam int PUSH_PERIOD = 2080;
+  localparam int LANES = 8;
   localparam int REVISION = 2;
   localparam real PCLK_PERIOD = 20.0;
   localparam real RESET_LENGTH = 8 * PCLK_PERIOD;
@@ -847,12 +847,12 @@
   endtask
 
   // REVISION
-  // The eco1 revision's cases run with slow set, where it acts as the final
-  // revision, so every run first holds CONFIG to revision 2.
+  // The 8-lane derivative's cases hold its timing, so every run first holds
+  // CONFIG to revision 2 and 8 lanes, 0x0208 with the unused bits zero.
   task automatic check_revision();
     logic [31:0] data;
     apb_read(CONFIG, data);
-    if (data[15:8] != 8'(REVISION) || data[7:0] != 8'(LANES)) begin
+    if (data !== {16'd0, 8'(REVISION), 8'(LANES)}) begin
       fail($sformatf("CONFIG reads %h: revision %0d and %0d lanes, not revision %0d and %0d lanes",
                      data, data[15:8], data[7:0], REVISION, LANES));
       finish_bench();
@@ -1150,9 +1150,9 @@
       random_state = 1;
     for (int n = 0; n < PEAKSETS; n++)
       peak_count[n] = 0;
-    // the eco1 revision's cases, unless +cases= names another folder
+    // the 8-lane derivative's cases, unless +cases= names another folder
     if (!$value$plusargs("cases=%s", case_folder))
-      case_folder = "tests/cases_eco1";
+      case_folder = "tests/cases_pxa8";
     if (test_name == "random")
       path = $sformatf("%s/random_%0d.hex", case_folder, seed);
     else
