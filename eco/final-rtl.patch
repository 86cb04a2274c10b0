diff -ruN base/rtl/pxa_mac_array.sv final/rtl/pxa_mac_array.sv
--- base/rtl/pxa_mac_array.sv
+++ final/rtl/pxa_mac_array.sv
@@ -159,12 +159,14 @@
   // RESULT CHAIN CONTROL
   // A row reaches the hold registers five cycles after its last element
   // leaves the sequencer, through two tree stages and three lane stages. The
-  // chain then moves one lane every other cycle, which leaves the tail memory
-  // a free cycle for each write-back. The last chain position leaves first,
-  // so each result's lane is looked up from the positions still to come.
+  // chain then moves one lane every fourth cycle, the rate of the tail's
+  // isotope passes, which read and write two tail words each. The last chain
+  // position leaves first, so each result's lane is looked up from the
+  // positions still to come.
   logic [3:0] last_delay;
   logic [2:0] pending_group;
   logic       chain_shift;
+  logic [1:0] chain_wait;
   logic       draining;
   logic [3:0] remaining;
   logic [23:0] chain [LANES+1];
@@ -186,12 +188,14 @@
       result_valid <= 1'b0;
       result_index <= 7'd0;
       chain_shift  <= 1'b0;
+      chain_wait   <= 2'b00;
       draining     <= 1'b0;
       remaining    <= 4'd0;
     end else if (last_delay[3]) begin
       result_valid <= 1'b1;
       result_index <= {pending_group, 4'(CHAIN_LANE[LANES-1])};
       chain_shift  <= 1'b0;
+      chain_wait   <= 2'b00;
       draining     <= 1'b1;
       remaining    <= 4'd15;
     end else if (result_valid) begin
@@ -199,9 +203,14 @@
       chain_shift  <= remaining != 4'd0;
       draining     <= remaining != 4'd0;
     end else if (chain_shift) begin
+      chain_shift  <= 1'b0;
+      chain_wait   <= 2'b01;
+    end else if (chain_wait[0]) begin
+      chain_wait   <= 2'b10;
+    end else if (chain_wait[1]) begin
       result_valid <= 1'b1;
       result_index <= {result_index[6:4], 4'(CHAIN_LANE[remaining - 4'd1])};
-      chain_shift  <= 1'b0;
+      chain_wait   <= 2'b00;
       remaining    <= remaining - 4'd1;
     end
   end
diff -ruN base/rtl/pxa_regs.sv final/rtl/pxa_regs.sv
--- base/rtl/pxa_regs.sv
+++ final/rtl/pxa_regs.sv
@@ -1,7 +1,7 @@
 // Register file, counters and memory windows, core side of the APB crossing.
 module pxa_regs #(
   parameter int LANES    = 16,
-  parameter int REVISION = 0
+  parameter int REVISION = 1
 ) (
   input  logic        clk,
   input  logic        rst_n,
diff -ruN base/rtl/pxa_tail.sv final/rtl/pxa_tail.sv
--- base/rtl/pxa_tail.sv
+++ final/rtl/pxa_tail.sv
@@ -1,4 +1,4 @@
-// Tail unit: task order, close passes, and recharge, subtract and decay of each isotope.
+// Tail unit: task order, close passes, and recharge, subtract and decay of each isotope's two components.
 module pxa_tail (
   input  logic        clk,
   input  logic        rst_n,
@@ -195,7 +195,7 @@
   logic       fold_half;
   logic [7:0] result_count;
   logic       push_done;
-  logic [7:0] alone_index;
+  logic [8:0] alone_index;
   logic       alone_issue;
 
   assign head_close  = task_count != 4'd0 && task_close[task_read];
@@ -233,21 +233,21 @@
     end
   end
 
-  // The pass of its own issues one isotope every other cycle, as the chain does
+  // The pass of its own issues one isotope every fourth cycle, as the chain does
   always_ff @(posedge tail_clk) begin
     if (!rst_n) begin
       alone_active <= 1'b0;
-      alone_index  <= 8'd0;
+      alone_index  <= 9'd0;
     end else if (alone_start) begin
       alone_active <= 1'b1;
-      alone_index  <= 8'd0;
+      alone_index  <= 9'd0;
     end else if (alone_active) begin
-      alone_active <= alone_index != 8'd255;
-      alone_index  <= alone_index + 8'd1;
+      alone_active <= alone_index != 9'd511;
+      alone_index  <= alone_index + 9'd1;
     end
   end
 
-  assign alone_issue = alone_active && !alone_index[0];
+  assign alone_issue = alone_active && alone_index[1:0] == 2'd0;
   assign seq_hold    = alone_active;
 
   always_ff @(posedge tail_clk) begin
@@ -297,24 +297,25 @@
       total_read_index <= 7'd0;
     end else begin
       in_valid         <= result_valid || alone_issue;
-      in_index         <= alone_active ? alone_index[7:1] : result_index;
+      in_index         <= alone_active ? alone_index[8:2] : result_index;
       in_value         <= alone_active ? 24'd0 : result_value;
       in_recharge      <= alone_active || fold_active;
       in_push          <= !alone_active;
       in_member        <= task_member[task_read];
       in_first         <= task_first[task_read];
       in_half          <= task_half[task_read];
-      in_close_last    <= alone_active ? alone_index == 8'd254 : (fold_active && push_done);
+      in_close_last    <= alone_active ? alone_index == 9'd508 : (fold_active && push_done);
       in_zero          <= fold_zero;
       total_read       <= (result_valid && fold_active && !fold_zero) || (alone_issue && !fold_zero);
       total_read_half  <= fold_half;
-      total_read_index <= alone_active ? alone_index[7:1] : result_index;
+      total_read_index <= alone_active ? alone_index[8:2] : result_index;
     end
   end
 
   // MEMORY PORT
-  // Reads and write-backs fall on alternate edges because the elements come
-  // every other cycle and a write-back trails its read by seven cycles.
+  // A pass reads word k and word 128 + k on consecutive edges and writes both
+  // back on consecutive edges six cycles later. Passes start every fourth
+  // cycle, so reads and write-backs never meet on the port.
   logic        memory_enable;
   logic        memory_write;
   logic [7:0]  memory_address;
@@ -325,6 +326,11 @@
   logic        back_valid;
   logic [6:0]  back_index;
   logic [31:0] back_state;
+  logic        slow_back_valid;
+  logic [6:0]  slow_back_index;
+  logic [31:0] slow_back_state;
+  logic        slow_read;
+  logic [6:0]  slow_read_index;
   logic [7:0]  clear_word;
 
   always_ff @(posedge tail_clk) begin
@@ -332,8 +338,8 @@
       memory_enable <= 1'b0;
       memory_write  <= 1'b0;
     end else begin
-      memory_enable <= back_valid || in_valid || clear_active || cfg_access;
-      memory_write  <= back_valid || (!in_valid && (clear_active || cfg_write));
+      memory_enable <= back_valid || slow_back_valid || in_valid || slow_read || clear_active || cfg_access;
+      memory_write  <= back_valid || slow_back_valid || (!in_valid && !slow_read && (clear_active || cfg_write));
     end
   end
 
@@ -342,10 +348,18 @@
       memory_address   <= {1'b0, back_index};
       memory_data      <= back_state;
       memory_half_mask <= 2'b01;
+    end else if (slow_back_valid) begin
+      memory_address   <= {1'b1, slow_back_index};
+      memory_data      <= slow_back_state;
+      memory_half_mask <= 2'b01;
     end else if (in_valid) begin
       memory_address   <= {1'b0, in_index};
       memory_data      <= back_state;
       memory_half_mask <= 2'b01;
+    end else if (slow_read) begin
+      memory_address   <= {1'b1, slow_read_index};
+      memory_data      <= back_state;
+      memory_half_mask <= 2'b01;
     end else if (clear_active) begin
       memory_address   <= clear_word;
       memory_data      <= 32'd0;
@@ -378,7 +392,8 @@
 
   // READ ALIGNMENT
   // The tail word and the closed pixel's total are both captured three
-  // cycles after the pipeline input.
+  // cycles after the pipeline input. Word 128 + k is read and captured one
+  // cycle after word k.
   logic        read1_valid;
   logic [6:0]  read1_index;
   logic [23:0] read1_value;
@@ -422,6 +437,9 @@
     end
   end
 
+  assign slow_read       = read1_valid;
+  assign slow_read_index = read1_index;
+
   // RECHARGE
   // (P x b) >> 8 equals (P_high x b) << 8 plus (P_low x b) >> 8 exactly, so
   // the two 16x16 products and the state go through one three-input add.
@@ -494,6 +512,61 @@
     end
   end
 
+  // SLOW RECHARGE
+  // Word 128 + k arrives one cycle after word k, so the slow component runs
+  // one stage behind and keeps the closed pixel's total for that cycle.
+  logic [31:0] slow_total;
+  logic        slow_charge_enable;
+  logic [31:0] slow_charge_state;
+  logic [15:0] slow_charge_decay;
+  logic [23:0] slow_charge_low;
+  logic [31:0] slow_charge_high;
+  logic [40:0] slow_charge_sum;
+  logic [31:0] slow_state_recharged;
+  logic [15:0] slow_state_decay;
+
+  always_ff @(posedge tail_clk) begin
+    if (!rst_n) begin
+      slow_total <= 32'd0;
+    end else begin
+      slow_total <= closed_total;
+    end
+  end
+
+  always_ff @(posedge tail_clk) begin
+    if (!rst_n) begin
+      slow_charge_enable <= 1'b0;
+      slow_charge_state  <= 32'd0;
+      slow_charge_decay  <= 16'd0;
+      slow_charge_low    <= 24'd0;
+      slow_charge_high   <= 32'd0;
+    end else begin
+      slow_charge_enable <= charge_flags[0];
+      slow_charge_state  <= tail_word[31:0];
+      slow_charge_decay  <= tail_word[47:32];
+      slow_charge_low    <= 24'(({16'd0, slow_total[15:0]} * {16'd0, tail_word[63:48]}) >> 8);
+      slow_charge_high   <= slow_total[31:16] * tail_word[63:48];
+    end
+  end
+
+  assign slow_charge_sum = {9'd0, slow_charge_state} + {1'b0, slow_charge_high, 8'd0} + {17'd0, slow_charge_low};
+
+  always_ff @(posedge tail_clk) begin
+    if (!rst_n) begin
+      slow_state_recharged <= 32'd0;
+      slow_state_decay     <= 16'd0;
+    end else begin
+      slow_state_decay <= slow_charge_decay;
+      if (!slow_charge_enable) begin
+        slow_state_recharged <= slow_charge_state;
+      end else if (slow_charge_sum[40:32] != 9'd0) begin
+        slow_state_recharged <= 32'hFFFF_FFFF;
+      end else begin
+        slow_state_recharged <= slow_charge_sum[31:0];
+      end
+    end
+  end
+
   // QUEUE COPY
   logic queue_last_total;
 
@@ -514,15 +587,46 @@
   end
 
   // SUBTRACT AND DECAY
+  // Clamping after each subtraction equals clamping once after both, because
+  // both states take away unsigned amounts.
   logic [24:0] difference;
+  logic [24:0] slow_difference;
+  logic        partial_valid;
+  logic        partial_first;
+  logic        partial_half;
+  logic [6:0]  partial_index;
+  logic [23:0] partial_value;
   logic        decay_valid;
   logic [6:0]  decay_index;
   logic        decay_push;
   logic [31:0] decay_state;
   logic [15:0] decay_low;
   logic [31:0] decay_high;
+  logic        slow_decay_valid;
+  logic [6:0]  slow_decay_index;
+  logic        slow_decay_push;
+  logic [31:0] slow_decay_state;
+  logic [15:0] slow_decay_low;
+  logic [31:0] slow_decay_high;
+
+  assign difference      = {1'b0, state_value} - {1'b0, state_recharged[31:8]};
+  assign slow_difference = {1'b0, partial_value} - {1'b0, slow_state_recharged[31:8]};
 
-  assign difference        = {1'b0, state_value} - {1'b0, state_recharged[31:8]};
+  always_ff @(posedge tail_clk) begin
+    if (!rst_n) begin
+      partial_valid <= 1'b0;
+      partial_first <= 1'b0;
+      partial_half  <= 1'b0;
+      partial_index <= 7'd0;
+      partial_value <= 24'd0;
+    end else begin
+      partial_valid <= state_valid && state_flags[0] && state_flags[1];
+      partial_first <= state_flags[2];
+      partial_half  <= state_flags[3];
+      partial_index <= state_index;
+      partial_value <= difference[24] ? 24'd0 : difference[23:0];
+    end
+  end
 
   always_ff @(posedge tail_clk) begin
     if (!rst_n) begin
@@ -532,11 +636,11 @@
       add_index <= 7'd0;
       add_value <= 24'd0;
     end else begin
-      add_valid <= state_valid && state_flags[0] && state_flags[1];
-      add_first <= state_flags[2];
-      add_half  <= state_flags[3];
-      add_index <= state_index;
-      add_value <= difference[24] ? 24'd0 : difference[23:0];
+      add_valid <= partial_valid;
+      add_first <= partial_first;
+      add_half  <= partial_half;
+      add_index <= partial_index;
+      add_value <= slow_difference[24] ? 24'd0 : slow_difference[23:0];
     end
   end
 
@@ -558,21 +662,37 @@
     end
   end
 
-  // (T x a) >> 16 equals T_high x a plus (T_low x a) >> 16 exactly
   always_ff @(posedge tail_clk) begin
     if (!rst_n) begin
-      back_valid <= 1'b0;
-      back_index <= 7'd0;
-      back_state <= 32'd0;
-    end else begin
-      back_valid <= decay_valid;
-      back_index <= decay_index;
-      back_state <= decay_push ? decay_high + {16'd0, decay_low} : decay_state;
+      slow_decay_valid <= 1'b0;
+      slow_decay_index <= 7'd0;
+      slow_decay_push  <= 1'b0;
+      slow_decay_state <= 32'd0;
+      slow_decay_low   <= 16'd0;
+      slow_decay_high  <= 32'd0;
+    end else begin
+      slow_decay_valid <= decay_valid;
+      slow_decay_index <= decay_index;
+      slow_decay_push  <= decay_push;
+      slow_decay_state <= slow_state_recharged;
+      slow_decay_low   <= 16'(({16'd0, slow_state_recharged[15:0]} * {16'd0, slow_state_decay}) >> 16);
+      slow_decay_high  <= slow_state_recharged[31:16] * slow_state_decay;
     end
   end
 
+  // WRITE-BACK
+  // (T x a) >> 16 equals T_high x a plus (T_low x a) >> 16 exactly. The sums
+  // go straight into the memory's data register, so that the two writes fall
+  // in the two cycles of every four that have no read.
+  assign back_valid      = decay_valid;
+  assign back_index      = decay_index;
+  assign back_state      = decay_push ? decay_high + {16'd0, decay_low} : decay_state;
+  assign slow_back_valid = slow_decay_valid;
+  assign slow_back_index = slow_decay_index;
+  assign slow_back_state = slow_decay_push ? slow_decay_high + {16'd0, slow_decay_low} : slow_decay_state;
+
   assign pipeline_busy = in_valid || read1_valid || read2_valid || read3_valid || charge_valid
-                      || state_valid || decay_valid || back_valid || memory_enable
+                      || state_valid || decay_valid || partial_valid || slow_decay_valid || memory_enable
                       || queue_total_valid || queue_last_total || add_valid;
 
   // CLEAR
@@ -603,7 +723,7 @@
       cfg_stage      <= 3'd0;
       cfg_high_stage <= 3'd0;
     end else begin
-      cfg_stage      <= {cfg_stage[1:0], cfg_access && !in_valid && !back_valid && !clear_active};
+      cfg_stage      <= {cfg_stage[1:0], cfg_access && !in_valid && !slow_read && !back_valid && !slow_back_valid && !clear_active};
       cfg_high_stage <= {cfg_high_stage[1:0], cfg_high};
     end
   end
@@ -616,12 +736,12 @@
   assign busy = (task_count != 4'd0) || fold_active || alone_active || pipeline_busy || tail_clear_busy;
 
   // ASSERTIONS
-  assert property (@(posedge tail_clk) disable iff (!rst_n) !(back_valid && in_valid));
+  assert property (@(posedge tail_clk) disable iff (!rst_n) $onehot0({back_valid, slow_back_valid, in_valid, slow_read}));
   assert property (@(posedge tail_clk) disable iff (!rst_n) result_valid |-> head_push && !alone_active);
-  assert property (@(posedge tail_clk) disable iff (!rst_n) result_valid |=> !result_valid);
+  assert property (@(posedge tail_clk) disable iff (!rst_n) result_valid |-> !$past(result_valid) && !$past(result_valid, 2) && !$past(result_valid, 3));
   assert property (@(posedge tail_clk) disable iff (!rst_n) task_push && !task_pop |-> task_count != 4'(TASKS));
   assert property (@(posedge tail_clk) disable iff (!rst_n) close_push && !close_pop |-> close_count != 2'(CLOSES));
   assert property (@(posedge tail_clk) disable iff (!rst_n) fold_start |-> task_first[task_next] || !task_member[task_next]);
-  assert property (@(posedge tail_clk) disable iff (!rst_n) cfg_access |-> !in_valid && !back_valid && !clear_active);
+  assert property (@(posedge tail_clk) disable iff (!rst_n) cfg_access |-> !in_valid && !slow_read && !back_valid && !slow_back_valid && !clear_active);
 
 endmodule
