diff -ruN a/tb/pxa_tb.sv b/tb/pxa_tb.sv
--- a/tb/pxa_tb.sv	2026-12-26 04:54:36.108020795 +0000
+++ b/tb/pxa_tb.sv	2026-12-26 04:54:38.576894630 +0000
@@ -20,6 +20,8 @@
   localparam logic [7:0] CMD_WAIT = 8'h0F;
   localparam logic [7:0] CMD_PIXEL_CHECK = 8'h10;
   localparam logic [7:0] CMD_QUIET = 8'h11;
+  localparam logic [7:0] CMD_SERVICE_CHECK = 8'h12;
+  localparam logic [7:0] CMD_PUSH_CYCLES_CHECK = 8'h13;
   localparam logic [7:0] CMD_PEAKSET = 8'h20;
   localparam logic [7:0] CMD_END = 8'hFF;
 
@@ -41,6 +43,7 @@
   localparam logic [15:0] PEAK_THRESHOLD = 16'h000C;
   localparam logic [15:0] PUSHES = 16'h0014;
   localparam logic [15:0] PUSH_CYCLES = 16'h0028;
+  localparam logic [15:0] CONFIG = 16'h002C;
   localparam logic [15:0] PIXEL_BASE = 16'h4000;
 
   localparam int PROGRAM_WORDS = 65536;
@@ -52,6 +55,8 @@
   localparam int MAX_TIMED = 64;
   localparam int BEATS = 65;
   localparam int PUSH_PERIOD = 1690;
+  localparam int LANES = 16;
+  localparam int REVISION = 1;
   localparam real PCLK_PERIOD = 20.0;
   localparam real RESET_LENGTH = 8 * PCLK_PERIOD;
   localparam int APB_TIMEOUT = 200;
@@ -115,6 +120,7 @@
 
   // BENCH STATE
   string test_name;
+  string case_folder;
   int seed;
   real core_period;
   int errors = 0;
@@ -345,6 +351,8 @@
   int expect_queue [$];
   int beat = 0;
   logic [63:0] record [BEATS];
+  longint header_cycle = 0;
+  longint header_at [int];  // header cycle by pixel number, this session
   bit monitor_on = 1'b0;
   bit either_choice = 1'b0;
   int reset_edges = 0;
@@ -384,6 +392,8 @@
     end
     entry = expect_queue.pop_front();
     index = entry & 32'h3FFF_FFFF;
+    $display("pixel %0d: header at cycle %0d of its session", record[0][31:0], header_cycle);
+    header_at[int'(record[0][31:0])] = header_cycle;
     case (entry >> 30)
       0: if (!same_record(index)) report_record(index);
       1: begin
@@ -424,6 +434,8 @@
           if (pix_last !== (beat == BEATS - 1))
             fail($sformatf("pix_last is %b on beat %0d", pix_last, beat));
           record[beat] = pix_data;
+          if (beat == 0)
+            header_cycle = cycle - origin;
           if (pix_last || beat == BEATS - 1) begin
             check_record();
             beat = 0;
@@ -832,6 +844,19 @@
       fail($sformatf("the first read after presetn gave %h, PSLVERR %b", rdata, error));
   endtask
 
+  // REVISION
+  // The final revision's cases also pass on a base build wherever the slow
+  // words stay zero, so every run first holds CONFIG to the final revision.
+  task automatic check_revision();
+    logic [31:0] data;
+    apb_read(CONFIG, data);
+    if (data[15:8] != 8'(REVISION) || data[7:0] != 8'(LANES)) begin
+      fail($sformatf("CONFIG reads %h: revision %0d and %0d lanes, not revision %0d and %0d lanes",
+                     data, data[15:8], data[7:0], REVISION, LANES));
+      finish_bench();
+    end
+  endtask
+
   // PROGRAM
   int pc = 0;
 
@@ -922,6 +947,7 @@
 
     @(negedge core_clk);
     origin = cycle + 64;
+    header_at.delete();
     next_push = 0;
     current_push = -1;
     next_trigger = 0;
@@ -981,6 +1007,51 @@
       fail("neither half of the pixel memory holds the last pixel's totals");
   endtask
 
+  // A listed pixel was copied by a pass of its own if its header came before
+  // the boundary, and by the next push otherwise. Closes that the note lets
+  // go either way must show both, so that the sweep is seen to straddle the
+  // start of the pass.
+  task automatic service_check(input int count);
+    string service_name [3] = '{"either way", "a pass of its own", "the next push"};
+    int either [3];
+    either[1] = 0;
+    either[2] = 0;
+    for (int n = 0; n < count; n++) begin
+      logic [63:0] word;
+      int number;
+      int expected;
+      int way;
+      longint boundary;
+      word = next_word();
+      expected = int'(word[63:56]);
+      number = int'(word[55:32]);
+      boundary = longint'(word[31:0]);
+      if (!header_at.exists(number)) begin
+        fail($sformatf("pixel %0d of the close-service check never arrived", number));
+        continue;
+      end
+      way = header_at[number] < boundary ? 1 : 2;
+      $display("pixel %0d: copied by %s, header at cycle %0d against %0d", number, service_name[way],
+               header_at[number], boundary);
+      if (expected == 0)
+        either[way]++;
+      else if (way != expected)
+        fail($sformatf("pixel %0d was copied by %s, not by %s", number, service_name[way],
+                       service_name[expected]));
+    end
+    if (either[1] + either[2] > 0 && (either[1] == 0 || either[2] == 0))
+      fail($sformatf("all %0d swept closes were copied by %s", either[1] + either[2],
+                     service_name[either[1] == 0 ? 2 : 1]));
+  endtask
+
+  task automatic push_cycles_check(input int low, input int high);
+    logic [31:0] data;
+    apb_read(PUSH_CYCLES, data);
+    $display("push_cycles of the run %0d, expected %0d to %0d", data, low, high);
+    if (data < low || data > high)
+      fail($sformatf("PUSH_CYCLES is %0d, outside %0d to %0d", data, low, high));
+  endtask
+
   task automatic run_program();
     logic [63:0] word;
     forever begin
@@ -1029,6 +1100,8 @@
         CMD_NOTE: $display("case %0d", word[31:0]);
         CMD_WAIT: repeat (int'(word[31:0])) @(posedge core_clk);
         CMD_PIXEL_CHECK: pixel_check(int'(word[31:0]));
+        CMD_SERVICE_CHECK: service_check(int'(word[31:0]));
+        CMD_PUSH_CYCLES_CHECK: push_cycles_check(int'(word[47:32]), int'(word[15:0]));
         CMD_QUIET: begin
           quiet = 1'b1;
           repeat (int'(word[31:0])) @(posedge core_clk);
@@ -1075,10 +1148,13 @@
       random_state = 1;
     for (int n = 0; n < PEAKSETS; n++)
       peak_count[n] = 0;
+    // the final revision's cases, unless +cases= names another folder
+    if (!$value$plusargs("cases=%s", case_folder))
+      case_folder = "tests/cases_final";
     if (test_name == "random")
-      path = $sformatf("tests/cases/random_%0d.hex", seed);
+      path = $sformatf("%s/random_%0d.hex", case_folder, seed);
     else
-      path = $sformatf("tests/cases/%s.hex", test_name);
+      path = $sformatf("%s/%s.hex", case_folder, test_name);
     file = $fopen(path, "r");
     if (file == 0) begin
       fail($sformatf("no case file %s", path));
@@ -1100,6 +1176,7 @@
     repeat (4) @(posedge core_clk);
     monitor_on = 1'b1;
     repeat (6) @(posedge pclk);
+    check_revision();
 
     run_program();
     finish_bench();
