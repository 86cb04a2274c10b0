diff -ruN final/rtl/pxa.sv eco1/rtl/pxa.sv
--- final/rtl/pxa.sv
+++ eco1/rtl/pxa.sv
@@ -94,6 +94,7 @@
   // REGISTERS
 
   logic        run;
+  logic        slow_enable;
   logic [7:0]  baseline;
   logic [7:0]  peak_threshold;
   logic        engine_idle;
@@ -142,6 +143,7 @@
     .response_rdata    (response_rdata),
     .response_error    (response_error),
     .run               (run),
+    .slow              (slow_enable),
     .baseline          (baseline),
     .peak_threshold    (peak_threshold),
     .engine_idle       (engine_idle),
@@ -372,6 +374,7 @@
     .clk                (core_clk),
     .rst_n              (core_reset_n),
     .scan_en            (scan_en),
+    .slow_enable        (slow_enable),
     .event_valid        (event_valid),
     .event_close        (event_close),
     .event_member       (event_member),
diff -ruN final/rtl/pxa_regs.sv eco1/rtl/pxa_regs.sv
--- final/rtl/pxa_regs.sv
+++ eco1/rtl/pxa_regs.sv
@@ -1,7 +1,7 @@
 // Register file, counters and memory windows, core side of the APB crossing.
 module pxa_regs #(
   parameter int LANES    = 16,
-  parameter int REVISION = 1
+  parameter int REVISION = 2
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -15,6 +15,7 @@
   output logic        response_error,
 
   output logic        run,
+  output logic        slow,
   output logic [7:0]  baseline,
   output logic [7:0]  peak_threshold,
   input  logic        engine_idle,
@@ -199,6 +200,16 @@
   assign run_set        = register_write && select_index == REG_CTRL && wdata[0] && !run;
 
   // CONTROL REGISTERS
+  // slow takes a write of CTRL only while the engine is idle; a write at
+  // any other time leaves it as it is and has its other bits' effect.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      slow <= 1'b0;
+    end else if (register_write && select_index == REG_CTRL && idle) begin
+      slow <= wdata[2];
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       run            <= 1'b0;
@@ -288,7 +299,7 @@
   always_comb begin
     register_rdata = 32'd0;
     case (select_index)
-      REG_CTRL:             register_rdata = {30'd0, clearing, run};
+      REG_CTRL:             register_rdata = {29'd0, slow, clearing, run};
       REG_STATUS:           register_rdata = {30'd0, clearing, idle};
       REG_BASELINE:         register_rdata = {24'd0, baseline};
       REG_PEAK_THRESHOLD:   register_rdata = {24'd0, peak_threshold};
diff -ruN final/rtl/pxa_tail.sv eco1/rtl/pxa_tail.sv
--- final/rtl/pxa_tail.sv
+++ eco1/rtl/pxa_tail.sv
@@ -3,6 +3,7 @@
   input  logic        clk,
   input  logic        rst_n,
   input  logic        scan_en,
+  input  logic        slow_enable,
 
   input  logic        event_valid,
   input  logic        event_close,
@@ -564,6 +565,10 @@
       end else begin
         slow_state_recharged <= slow_charge_sum[31:0];
       end
+      // With the slow component off, the amount that it subtracts is zero
+      if (!slow_enable) begin
+        slow_state_recharged[31:8] <= 24'd0;
+      end
     end
   end
 
@@ -671,7 +676,8 @@
       slow_decay_low   <= 16'd0;
       slow_decay_high  <= 32'd0;
     end else begin
-      slow_decay_valid <= decay_valid;
+      // With the slow component off, no slow word is written back
+      slow_decay_valid <= decay_valid && slow_enable;
       slow_decay_index <= decay_index;
       slow_decay_push  <= decay_push;
       slow_decay_state <= slow_state_recharged;
