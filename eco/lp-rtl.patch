diff -ru a/rtl/pxa.sv b/rtl/pxa.sv
--- a/rtl/pxa.sv
+++ b/rtl/pxa.sv
@@ -135,6 +135,7 @@
   pxa_regs u_regs (
     .clk               (core_clk),
     .rst_n             (core_reset_n),
+    .scan_en           (scan_en),
     .request           (request),
     .held_address      (held_address),
     .held_write        (held_write),
@@ -227,6 +228,7 @@
   pxa_vecbuf u_vecbuf (
     .clk              (core_clk),
     .rst_n            (core_reset_n),
+    .scan_en          (scan_en),
     .vec_write        (vec_write),
     .vec_write_half   (vec_write_half),
     .vec_write_index  (vec_write_index),
@@ -260,6 +262,7 @@
   pxa_trigger u_trigger (
     .clk              (core_clk),
     .rst_n            (core_reset_n),
+    .scan_en          (scan_en),
     .laser_trig       (laser_trig),
     .run              (run),
     .push_accept      (push_accept),
@@ -300,6 +303,7 @@
   pxa_seq u_seq (
     .clk               (core_clk),
     .rst_n             (core_reset_n),
+    .scan_en           (scan_en),
     .event_valid       (event_valid),
     .event_close       (event_close),
     .event_half        (event_half),
diff -ru a/rtl/pxa_lane.sv b/rtl/pxa_lane.sv
--- a/rtl/pxa_lane.sv
+++ b/rtl/pxa_lane.sv
@@ -99,6 +99,31 @@
     .gated_clk   (lane_clk)
   );
 
+  // The read-back word and the hold register take clocks of their own from
+  // clk. Their load conditions are terms of the lane's enable, so they load
+  // exactly when they did behind the lane's gate.
+  logic readback_clk;
+  logic readback_load;
+  logic hold_clk;
+  logic hold_load;
+
+  assign readback_load = cfg_stage3 || (readback_valid_in && !answer_held);
+  assign hold_load     = (product_valid && product_last) || chain_shift;
+
+  pxa_clock_gate u_readback_gate (
+    .clk         (clk),
+    .enable      (!rst_n || readback_load),
+    .test_enable (scan_en),
+    .gated_clk   (readback_clk)
+  );
+
+  pxa_clock_gate u_hold_gate (
+    .clk         (clk),
+    .enable      (!rst_n || hold_load),
+    .test_enable (scan_en),
+    .gated_clk   (hold_clk)
+  );
+
   // MEMORY PORT
   always_ff @(posedge lane_clk) begin
     if (!rst_n) begin
@@ -170,10 +195,16 @@
     if (!rst_n) begin
       answer_held        <= 1'b0;
       readback_valid_out <= 1'b0;
-      readback_out       <= 32'd0;
     end else begin
       answer_held        <= (answer_held || cfg_stage3) && !readback_valid_in;
       readback_valid_out <= readback_valid_in;
+    end
+  end
+
+  always_ff @(posedge readback_clk) begin
+    if (!rst_n) begin
+      readback_out <= 32'd0;
+    end else begin
       if (cfg_stage3) begin
         readback_out <= cfg_high3 ? coefficient_word[63:32] : coefficient_word[31:0];
       end else if (readback_valid_in && !answer_held) begin
@@ -238,7 +269,7 @@
                  : sum[38] ? 24'hFFFFFF
                  :           sum[37:14];
 
-  always_ff @(posedge lane_clk) begin
+  always_ff @(posedge hold_clk) begin
     if (!rst_n) begin
       hold <= 24'd0;
     end else if (product_valid && product_last) begin
diff -ru a/rtl/pxa_mac_array.sv b/rtl/pxa_mac_array.sv
--- a/rtl/pxa_mac_array.sv
+++ b/rtl/pxa_mac_array.sv
@@ -29,6 +29,20 @@
   output logic        busy
 );
 
+  // Clock gates of the distribution tree. The valid, last and write bits of
+  // each stage hold the same value as an ungated stage at every cycle. The
+  // data registers below load only while their stage moves a valid word, and
+  // hold their last word while the stage is idle, where an ungated stage
+  // would load every cycle. No output sees the difference:
+  //   g_branch[*].operand, g_lane[*].operand: read only when the matching
+  //     operand_valid is set, by the next stage's gated load and in the lane
+  //     by the multiplier's partial products, which load only on
+  //     operand_valid.
+  //   g_branch[*].command_word, g_lane[*].command_word: read only when the
+  //     matching command_valid is set, by the next stage's gated load and in
+  //     the lane by the memory address register, which takes the register
+  //     port's word instead while command_valid is clear.
+
   localparam int LANES    = 16;
   localparam int BRANCHES = 4;
   localparam logic [1:0] TARGET_MATRIX = 2'd3;
@@ -55,11 +69,19 @@
   logic [7:0] clear_word;
   logic [2:0] clear_tail;
 
-  always_ff @(posedge clk) begin
+  logic clear_clk;
+
+  pxa_clock_gate u_clear_gate (
+    .clk         (clk),
+    .enable      (!rst_n || clear_start || clear_active),
+    .test_enable (scan_en),
+    .gated_clk   (clear_clk)
+  );
+
+  always_ff @(posedge clear_clk) begin
     if (!rst_n) begin
       clear_active <= 1'b0;
       clear_word   <= 8'd0;
-      clear_tail   <= 3'd0;
     end else begin
       if (clear_start) begin
         clear_active <= 1'b1;
@@ -68,6 +90,13 @@
         clear_active <= clear_word != 8'd255;
         clear_word   <= clear_word + 8'd1;
       end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      clear_tail <= 3'd0;
+    end else begin
       clear_tail <= {clear_tail[1:0], clear_active};
     end
   end
@@ -91,19 +120,41 @@
     logic        command_valid;
     logic        command_write;
     logic [7:0]  command_word;
+    logic        operand_clk;
+    logic        command_clk;
+
+    pxa_clock_gate u_operand_gate (
+      .clk         (clk),
+      .enable      (!rst_n || element_valid || operand_valid),
+      .test_enable (scan_en),
+      .gated_clk   (operand_clk)
+    );
+
+    pxa_clock_gate u_command_gate (
+      .clk         (clk),
+      .enable      (!rst_n || command_valid_in || command_valid),
+      .test_enable (scan_en),
+      .gated_clk   (command_clk)
+    );
 
-    always_ff @(posedge clk) begin
+    always_ff @(posedge operand_clk) begin
       if (!rst_n) begin
         operand_valid  <= 1'b0;
         operand        <= 24'd0;
         operand_last   <= 1'b0;
-        command_valid  <= 1'b0;
-        command_write  <= 1'b0;
-        command_word   <= 8'd0;
       end else begin
         operand_valid  <= element_valid;
         operand        <= element_value;
         operand_last   <= element_last;
+      end
+    end
+
+    always_ff @(posedge command_clk) begin
+      if (!rst_n) begin
+        command_valid  <= 1'b0;
+        command_write  <= 1'b0;
+        command_word   <= 8'd0;
+      end else begin
         command_valid  <= command_valid_in;
         command_write  <= command_write_in;
         command_word   <= command_word_in;
@@ -126,13 +177,35 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_cfg_valid <= 1'b0;
+    end else begin
+      lane_cfg_valid <= cfg_valid && cfg_target == TARGET_MATRIX;
+    end
+  end
+
+  // The access word follows the register block's access registers one cycle
+  // later. They change only between accesses, so its clock runs only in a
+  // cycle in which they differ from it.
+  logic lane_cfg_clk;
+  logic lane_cfg_change;
+
+  assign lane_cfg_change = {lane_cfg_lane, lane_cfg_write, lane_cfg_word, lane_cfg_high, lane_cfg_wdata}
+                        != {cfg_word[8:5], cfg_write, cfg_word[11:9], cfg_word[4:0], cfg_high, cfg_wdata};
+
+  pxa_clock_gate u_lane_cfg_gate (
+    .clk         (clk),
+    .enable      (!rst_n || lane_cfg_change),
+    .test_enable (scan_en),
+    .gated_clk   (lane_cfg_clk)
+  );
+
+  always_ff @(posedge lane_cfg_clk) begin
+    if (!rst_n) begin
       lane_cfg_lane  <= 4'd0;
       lane_cfg_write <= 1'b0;
       lane_cfg_word  <= 8'd0;
       lane_cfg_high  <= 1'b0;
       lane_cfg_wdata <= 32'd0;
     end else begin
-      lane_cfg_valid <= cfg_valid && cfg_target == TARGET_MATRIX;
       lane_cfg_lane  <= cfg_word[8:5];
       lane_cfg_write <= cfg_write;
       lane_cfg_word  <= {cfg_word[11:9], cfg_word[4:0]};
@@ -228,19 +301,41 @@
     logic        command_valid;
     logic        command_write;
     logic [7:0]  command_word;
+    logic        operand_clk;
+    logic        command_clk;
 
-    always_ff @(posedge clk) begin
+    pxa_clock_gate u_operand_gate (
+      .clk         (clk),
+      .enable      (!rst_n || g_branch[BRANCH[l]].operand_valid || operand_valid),
+      .test_enable (scan_en),
+      .gated_clk   (operand_clk)
+    );
+
+    pxa_clock_gate u_command_gate (
+      .clk         (clk),
+      .enable      (!rst_n || g_branch[BRANCH[l]].command_valid || command_valid),
+      .test_enable (scan_en),
+      .gated_clk   (command_clk)
+    );
+
+    always_ff @(posedge operand_clk) begin
       if (!rst_n) begin
         operand_valid  <= 1'b0;
         operand        <= 24'd0;
         operand_last   <= 1'b0;
-        command_valid  <= 1'b0;
-        command_write  <= 1'b0;
-        command_word   <= 8'd0;
       end else begin
         operand_valid  <= g_branch[BRANCH[l]].operand_valid;
         operand        <= g_branch[BRANCH[l]].operand;
         operand_last   <= g_branch[BRANCH[l]].operand_last;
+      end
+    end
+
+    always_ff @(posedge command_clk) begin
+      if (!rst_n) begin
+        command_valid  <= 1'b0;
+        command_write  <= 1'b0;
+        command_word   <= 8'd0;
+      end else begin
         command_valid  <= g_branch[BRANCH[l]].command_valid;
         command_write  <= g_branch[BRANCH[l]].command_write;
         command_word   <= g_branch[BRANCH[l]].command_word;
diff -ru a/rtl/pxa_regs.sv b/rtl/pxa_regs.sv
--- a/rtl/pxa_regs.sv
+++ b/rtl/pxa_regs.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        request,
   input  logic [15:2] held_address,
@@ -97,8 +98,16 @@
   logic [15:2] address;
   logic        write;
   logic [31:0] wdata;
+  logic        capture_clk;
 
-  always_ff @(posedge clk) begin
+  pxa_clock_gate u_capture_gate (
+    .clk         (clk),
+    .enable      (!rst_n || (state == IDLE && request_seen)),
+    .test_enable (scan_en),
+    .gated_clk   (capture_clk)
+  );
+
+  always_ff @(posedge capture_clk) begin
     if (!rst_n) begin
       address <= '0;
       write   <= 1'b0;
@@ -129,8 +138,16 @@
   logic       select_memory;
   logic       read_only;
   logic [3:0] select_index;
+  logic       decode_clk;
 
-  always_ff @(posedge clk) begin
+  pxa_clock_gate u_decode_gate (
+    .clk         (clk),
+    .enable      (!rst_n || state == DECODE),
+    .test_enable (scan_en),
+    .gated_clk   (decode_clk)
+  );
+
+  always_ff @(posedge decode_clk) begin
     if (!rst_n) begin
       select_register <= 1'b0;
       select_memory   <= 1'b0;
@@ -212,15 +229,34 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      run            <= 1'b0;
-      baseline       <= 8'd0;
-      peak_threshold <= 8'd0;
-      clear_start    <= 1'b0;
+      run         <= 1'b0;
+      clear_start <= 1'b0;
     end else begin
       clear_start <= register_write && select_index == REG_CTRL && wdata[1];
       if (register_write && select_index == REG_CTRL) begin
         run <= wdata[0];
       end
+    end
+  end
+
+  logic level_write;
+  logic level_clk;
+
+  assign level_write = register_write
+                    && (select_index == REG_BASELINE || select_index == REG_PEAK_THRESHOLD);
+
+  pxa_clock_gate u_level_gate (
+    .clk         (clk),
+    .enable      (!rst_n || level_write),
+    .test_enable (scan_en),
+    .gated_clk   (level_clk)
+  );
+
+  always_ff @(posedge level_clk) begin
+    if (!rst_n) begin
+      baseline       <= 8'd0;
+      peak_threshold <= 8'd0;
+    end else begin
       if (register_write && select_index == REG_BASELINE) begin
         baseline <= wdata[7:0];
       end
@@ -261,7 +297,29 @@
 
   assign saturating_pulse = {overrun, push_cut, pixel_dropped, trigger_ignored};
 
-  always_ff @(posedge clk) begin
+  // The counters share one clock, open in a cycle in which any of them loads
+  logic [3:0] saturating_load;
+  logic       count_load;
+  logic       count_clk;
+
+  for (genvar i = 0; i < 4; i++) begin : g_saturating_load
+    assign saturating_load[i] = saturating_pulse[i] && saturating_count[i] != 16'hFFFF;
+  end
+
+  assign count_load = run_set
+                   || pixel_closed
+                   || push_accept
+                   || saturating_load != 4'd0
+                   || (push_cycles_valid && push_cycles > push_cycles_max);
+
+  pxa_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (!rst_n || count_load),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  always_ff @(posedge count_clk) begin
     if (!rst_n || run_set) begin
       pixels_closed_count <= 32'd0;
       pushes_count        <= 32'd0;
@@ -276,7 +334,7 @@
   end
 
   for (genvar i = 0; i < 4; i++) begin : g_saturating
-    always_ff @(posedge clk) begin
+    always_ff @(posedge count_clk) begin
       if (!rst_n || run_set) begin
         saturating_count[i] <= 16'd0;
       end else if (saturating_pulse[i] && saturating_count[i] != 16'hFFFF) begin
@@ -285,7 +343,7 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  always_ff @(posedge count_clk) begin
     if (!rst_n || run_set) begin
       push_cycles_max <= 16'd0;
     end else if (push_cycles_valid && push_cycles > push_cycles_max) begin
@@ -397,7 +455,20 @@
   // RESPONSE
   // No reset: these are read from the APB side while the acknowledge is high,
   // and they change only between accesses.
-  always_ff @(posedge clk) begin
+  logic response_load;
+  logic response_clk;
+
+  assign response_load = (state == EXECUTE && !(select_memory && !refused))
+                      || (state == MEMORY && memory_done);
+
+  pxa_clock_gate u_response_gate (
+    .clk         (clk),
+    .enable      (!rst_n || response_load),
+    .test_enable (scan_en),
+    .gated_clk   (response_clk)
+  );
+
+  always_ff @(posedge response_clk) begin
     if (state == EXECUTE && !(select_memory && !refused)) begin
       response_rdata <= (refused || write) ? 32'd0 : register_rdata;
       response_error <= refused;
diff -ru a/rtl/pxa_seq.sv b/rtl/pxa_seq.sv
--- a/rtl/pxa_seq.sv
+++ b/rtl/pxa_seq.sv
@@ -2,6 +2,7 @@
 module pxa_seq (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        event_valid,
   input  logic        event_close,
@@ -27,6 +28,17 @@
   output logic        busy
 );
 
+  // The element stage is clocked only while it moves a valid element.
+  // element_valid and element_last keep the values of an ungated stage at
+  // every cycle. element_value and element_group hold their last values
+  // while the stage is idle, where an ungated stage would load every cycle.
+  // No output sees the difference:
+  //   element_value: read by the MAC array's first tree stage, whose operand
+  //     loads only while element_valid is set or its own operand_valid is,
+  //     and whose readers qualify it with that operand_valid.
+  //   element_group: read by the MAC array only when element_valid and
+  //     element_last are both set.
+
   // PUSH QUEUE
   // Entry 0 is the push being streamed or the next to start. Each entry counts
   // the cycles since its push event.
@@ -52,7 +64,17 @@
     return (cycles == 16'hFFFF) ? cycles : cycles + 16'd1;
   endfunction
 
-  always_ff @(posedge clk) begin
+  // With no push, no pop and both entries empty the queue holds still
+  logic entry_clk;
+
+  pxa_clock_gate u_entry_gate (
+    .clk         (clk),
+    .enable      (!rst_n || push || pop || entry_valid[0] || entry_valid[1]),
+    .test_enable (scan_en),
+    .gated_clk   (entry_clk)
+  );
+
+  always_ff @(posedge entry_clk) begin
     if (!rst_n) begin
       entry_valid[0]  <= 1'b0;
       entry_valid[1]  <= 1'b0;
@@ -154,10 +176,6 @@
       delay2_valid   <= 1'b0;
       delay2_last    <= 1'b0;
       delay2_group   <= 3'd0;
-      element_valid  <= 1'b0;
-      element_value  <= 24'd0;
-      element_last   <= 1'b0;
-      element_group  <= 3'd0;
     end else begin
       delay1_valid   <= vec_read;
       delay1_last    <= vec_read && vec_read_index == 7'd127;
@@ -165,6 +183,25 @@
       delay2_valid   <= delay1_valid;
       delay2_last    <= delay1_last;
       delay2_group   <= delay1_group;
+    end
+  end
+
+  logic element_clk;
+
+  pxa_clock_gate u_element_gate (
+    .clk         (clk),
+    .enable      (!rst_n || delay2_valid || element_valid),
+    .test_enable (scan_en),
+    .gated_clk   (element_clk)
+  );
+
+  always_ff @(posedge element_clk) begin
+    if (!rst_n) begin
+      element_valid  <= 1'b0;
+      element_value  <= 24'd0;
+      element_last   <= 1'b0;
+      element_group  <= 3'd0;
+    end else begin
       element_valid  <= delay2_valid;
       element_value  <= vec_element;
       element_last   <= delay2_valid && delay2_last;
@@ -176,12 +213,25 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       push_cycles_valid <= 1'b0;
-      push_cycles       <= 16'd0;
     end else begin
       push_cycles_valid <= last_read;
-      if (last_read) begin
-        push_cycles <= entry_cycles[0];
-      end
+    end
+  end
+
+  logic push_cycles_clk;
+
+  pxa_clock_gate u_push_cycles_gate (
+    .clk         (clk),
+    .enable      (!rst_n || last_read),
+    .test_enable (scan_en),
+    .gated_clk   (push_cycles_clk)
+  );
+
+  always_ff @(posedge push_cycles_clk) begin
+    if (!rst_n) begin
+      push_cycles <= 16'd0;
+    end else if (last_read) begin
+      push_cycles <= entry_cycles[0];
     end
   end
 
diff -ru a/rtl/pxa_trigger.sv b/rtl/pxa_trigger.sv
--- a/rtl/pxa_trigger.sv
+++ b/rtl/pxa_trigger.sv
@@ -2,6 +2,7 @@
 module pxa_trigger (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        laser_trig,
   input  logic        run,
@@ -71,8 +72,17 @@
   // closing pixel and a push that ended one cycle later joins the new one.
   logic [DELAY-1:0] edge_delay;
   logic             trigger_due;
+  logic             delay_clk;
 
-  always_ff @(posedge clk) begin
+  // A line of zeros shifts into itself, so the clock stops while it is empty
+  pxa_clock_gate u_delay_gate (
+    .clk         (clk),
+    .enable      (!rst_n || trigger_edge || edge_delay != '0),
+    .test_enable (scan_en),
+    .gated_clk   (delay_clk)
+  );
+
+  always_ff @(posedge delay_clk) begin
     if (!rst_n) begin
       edge_delay <= '0;
     end else begin
@@ -92,7 +102,16 @@
   assign accept       = trigger_due && run && holdoff_done;
   assign ignore       = trigger_due && run && !holdoff_done;
 
-  always_ff @(posedge clk) begin
+  logic holdoff_clk;
+
+  pxa_clock_gate u_holdoff_gate (
+    .clk         (clk),
+    .enable      (!rst_n || accept || !holdoff_done),
+    .test_enable (scan_en),
+    .gated_clk   (holdoff_clk)
+  );
+
+  always_ff @(posedge holdoff_clk) begin
     if (!rst_n) begin
       holdoff <= 13'd0;
     end else if (accept) begin
@@ -157,13 +176,30 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      pixel_open   <= 1'b0;
+      pixel_open <= 1'b0;
+    end else begin
+      pixel_open <= accept || (pixel_open && !last_close);
+    end
+  end
+
+  // Without a trigger or a member push the pixel's count and cut flag load
+  // their own values
+  logic pixel_clk;
+
+  pxa_clock_gate u_pixel_gate (
+    .clk         (clk),
+    .enable      (!rst_n || accept || member_push),
+    .test_enable (scan_en),
+    .gated_clk   (pixel_clk)
+  );
+
+  always_ff @(posedge pixel_clk) begin
+    if (!rst_n) begin
       pixel_half   <= 1'b1;
       pixel_number <= 32'd0;
       pixel_pushes <= 16'd0;
       pixel_cut    <= 1'b0;
     end else begin
-      pixel_open <= accept || (pixel_open && !last_close);
       if (accept) begin
         pixel_half   <= !pixel_half;
         pixel_number <= trigger_close ? pixel_number + 32'd1 : 32'd0;
@@ -201,7 +237,19 @@
     close_event.cut        = cut_after;
   end
 
-  always_ff @(posedge clk) begin
+  // Both entries are zero whenever event_valid and waiting_valid are clear,
+  // so with no push or close due the last branch below loads the values
+  // that they hold, and the clock stops.
+  logic event_clk;
+
+  pxa_clock_gate u_event_gate (
+    .clk         (clk),
+    .enable      (!rst_n || waiting_valid || vector_done || close || event_valid),
+    .test_enable (scan_en),
+    .gated_clk   (event_clk)
+  );
+
+  always_ff @(posedge event_clk) begin
     if (!rst_n) begin
       event_valid   <= 1'b0;
       sent_event    <= '0;
diff -ru a/rtl/pxa_vecbuf.sv b/rtl/pxa_vecbuf.sv
--- a/rtl/pxa_vecbuf.sv
+++ b/rtl/pxa_vecbuf.sv
@@ -2,6 +2,7 @@
 module pxa_vecbuf (
   input  logic        clk,
   input  logic        rst_n,
+  input  logic        scan_en,
 
   input  logic        vec_write,
   input  logic        vec_write_half,
@@ -27,17 +28,35 @@
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      half_busy  <= 2'b00;
-      written[0] <= '0;
-      written[1] <= '0;
+      half_busy <= 2'b00;
     end else begin
       if (push_accept) begin
         half_busy[push_accept_half] <= 1'b1;
-        written[push_accept_half]   <= '0;
       end
       if (vec_release) begin
         half_busy[vec_release_half] <= 1'b0;
       end
+    end
+  end
+
+  // The masks change only at a marker or a word write
+  logic written_clk;
+
+  pxa_clock_gate u_written_gate (
+    .clk         (clk),
+    .enable      (!rst_n || push_accept || vec_write),
+    .test_enable (scan_en),
+    .gated_clk   (written_clk)
+  );
+
+  always_ff @(posedge written_clk) begin
+    if (!rst_n) begin
+      written[0] <= '0;
+      written[1] <= '0;
+    end else begin
+      if (push_accept) begin
+        written[push_accept_half] <= '0;
+      end
       if (vec_write) begin
         written[vec_write_half][vec_write_index] <= 1'b1;
       end
@@ -79,14 +98,27 @@
       read_pending    <= 1'b0;
       read_written    <= 1'b0;
       element_written <= 1'b0;
-      element         <= 24'd0;
     end else begin
       read_pending    <= vec_read;
       read_written    <= vec_read && written[vec_read_half][vec_read_index];
       element_written <= read_written;
-      if (read_pending) begin
-        element <= read_data[23:0];
-      end
+    end
+  end
+
+  logic element_clk;
+
+  pxa_clock_gate u_element_gate (
+    .clk         (clk),
+    .enable      (!rst_n || read_pending),
+    .test_enable (scan_en),
+    .gated_clk   (element_clk)
+  );
+
+  always_ff @(posedge element_clk) begin
+    if (!rst_n) begin
+      element <= 24'd0;
+    end else if (read_pending) begin
+      element <= read_data[23:0];
     end
   end
 
diff -ru a/rtl/pxa_reset_sync.sv b/rtl/pxa_reset_sync.sv
--- a/rtl/pxa_reset_sync.sv
+++ b/rtl/pxa_reset_sync.sv
@@ -19,7 +19,17 @@
     end
   end
 
-  // Scan mode hands the reset port straight to the flip-flops
-  assign reset_n = scan_mode ? raw_reset_n : stage1;
+  // Scan mode hands the reset port straight to the flip-flops. The choice
+  // is a library multiplexer, so that synthesis cannot share its terms
+  // with the logic behind it: written as a choice, the lp revision's
+  // synthesis built it from gates that read the reset port also in
+  // functional mode, a path that timing under scan_mode = 0 cannot rule
+  // out (4.2 ns against the port's 3.0 ns bound).
+  sg13g2_mux2_1 u_bypass (
+    .A0 (stage1),
+    .A1 (raw_reset_n),
+    .S  (scan_mode),
+    .X  (reset_n)
+  );
 
 endmodule
