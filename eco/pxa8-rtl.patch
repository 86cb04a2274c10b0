diff -ruN a/rtl/pxa.sv b/rtl/pxa.sv
--- a/rtl/pxa.sv
+++ b/rtl/pxa.sv
@@ -132,7 +132,9 @@
   logic        push_cycles_valid;
   logic [15:0] push_cycles;
 
-  pxa_regs u_regs (
+  pxa_regs #(
+    .LANES (8)
+  ) u_regs (
     .clk               (core_clk),
     .rst_n             (core_reset_n),
     .scan_en           (scan_en),
@@ -291,9 +293,9 @@
   logic        element_valid;
   logic [23:0] element_value;
   logic        element_last;
-  logic [2:0]  element_group;
+  logic [3:0]  element_group;
   logic        read_valid;
-  logic [7:0]  read_word;
+  logic [8:0]  read_word;
   logic        seq_busy;
   logic        result_valid;
   logic [6:0]  result_index;
diff -ruN a/rtl/pxa_lane.sv b/rtl/pxa_lane.sv
--- a/rtl/pxa_lane.sv
+++ b/rtl/pxa_lane.sv
@@ -1,6 +1,6 @@
 // MAC lane: its matrix rows, a two-stage multiplier, the accumulator and rounding.
 module pxa_lane #(
-  parameter logic [3:0] LANE = 4'd0
+  parameter logic [2:0] LANE = 3'd0
 ) (
   input  logic        clk,
   input  logic        rst_n,
@@ -8,16 +8,16 @@
 
   input  logic        command_valid,   // matrix read, or zero write while clearing
   input  logic        command_write,
-  input  logic [7:0]  command_word,
+  input  logic [8:0]  command_word,
 
   input  logic        operand_valid,
   input  logic [23:0] operand,
   input  logic        operand_last,
 
   input  logic        cfg_valid,       // matrix access to lane cfg_lane
-  input  logic [3:0]  cfg_lane,
+  input  logic [2:0]  cfg_lane,
   input  logic        cfg_write,
-  input  logic [7:0]  cfg_word,
+  input  logic [8:0]  cfg_word,
   input  logic        cfg_high,
   input  logic [31:0] cfg_wdata,
 
@@ -40,13 +40,16 @@
 
   assign cfg_access = cfg_valid && cfg_lane == LANE;
 
-  logic        memory_enable;
+  logic        memory_enable_low;
+  logic        memory_enable_high;
   logic        memory_write;
   logic [7:0]  memory_address;
   logic [31:0] memory_data;
   logic [1:0]  memory_half_mask;
-  logic [63:0] memory_read_data;
+  logic [63:0] low_read_data;
+  logic [63:0] high_read_data;
   logic        read_in_flight;
+  logic        read_high;
   logic [63:0] coefficient_word;
 
   logic               cfg_stage1;
@@ -82,7 +85,8 @@
                       || operand_valid
                       || cfg_access
                       || chain_shift
-                      || memory_enable
+                      || memory_enable_low
+                      || memory_enable_high
                       || read_in_flight
                       || partial_valid
                       || product_valid
@@ -125,42 +129,80 @@
   );
 
   // MEMORY PORT
+  // Lane rows 0 to 7 sit in the low macro and rows 8 to 15 in the high one,
+  // picked by lane word bit 8. Only the picked macro is enabled.
+  logic       access;
+  logic [8:0] access_word;
+
+  assign access      = command_valid || cfg_access;
+  assign access_word = command_valid ? command_word : cfg_word;
+
   always_ff @(posedge lane_clk) begin
     if (!rst_n) begin
-      memory_enable <= 1'b0;
-      memory_write  <= 1'b0;
+      memory_enable_low  <= 1'b0;
+      memory_enable_high <= 1'b0;
+      memory_write       <= 1'b0;
     end else begin
-      memory_enable <= command_valid || cfg_access;
-      memory_write  <= command_valid ? command_write : cfg_write;
+      memory_enable_low  <= access && !access_word[8];
+      memory_enable_high <= access && access_word[8];
+      memory_write       <= command_valid ? command_write : cfg_write;
     end
   end
 
+  // The write data and mask are loaded for a write only and otherwise hold.
+  // The kit's memory model charges every toggle of a data or mask pin,
+  // whether the macro is enabled or not, and both macros of a lane share
+  // these registers. Loaded at every cycle of the lane clock, the mask
+  // turned over between a read (all ones) and an idle cycle (one half) on
+  // 32 pins of both macros, 80% of each lane macro's workload power.
+  logic access_write;
+
+  assign access_write = access && (command_valid ? command_write : cfg_write);
+
   always_ff @(posedge lane_clk) begin
-    memory_address   <= command_valid ? command_word : cfg_word;
-    memory_data      <= command_valid ? 32'd0 : cfg_wdata;
-    memory_half_mask <= command_valid ? 2'b11 : {cfg_high, !cfg_high};
+    memory_address <= access_word[7:0];
+    if (access_write) begin
+      memory_data      <= command_valid ? 32'd0 : cfg_wdata;
+      memory_half_mask <= command_valid ? 2'b11 : {cfg_high, !cfg_high};
+    end
   end
 
-  pxa_sram_sp256x64 u_matrix (
+  pxa_sram_sp256x64 u_matrix_low (
+    .clk        (lane_clk),
+    .enable     (memory_enable_low),
+    .write      (memory_write),
+    .address    (memory_address),
+    .write_data ({memory_data, memory_data}),
+    .write_mask ({{32{memory_half_mask[1]}}, {32{memory_half_mask[0]}}}),
+    .read_data  (low_read_data)
+  );
+
+  pxa_sram_sp256x64 u_matrix_high (
     .clk        (lane_clk),
-    .enable     (memory_enable),
+    .enable     (memory_enable_high),
     .write      (memory_write),
     .address    (memory_address),
     .write_data ({memory_data, memory_data}),
     .write_mask ({{32{memory_half_mask[1]}}, {32{memory_half_mask[0]}}}),
-    .read_data  (memory_read_data)
+    .read_data  (high_read_data)
   );
 
   // A word is read three cycles ahead of its first element and serves four
   // elements in order, so it shifts down by one coefficient for each element.
+  // The two macros' outputs meet in a multiplexer in front of the capture
+  // register, steered by a copy of the macro choice taken with the read. The
+  // multiplexer sits in the read path, inside the 1.7 ns that the macros'
+  // clock to output leaves at the slow corner.
   always_ff @(posedge lane_clk) begin
     if (!rst_n) begin
       read_in_flight   <= 1'b0;
+      read_high        <= 1'b0;
       coefficient_word <= 64'd0;
     end else begin
-      read_in_flight <= memory_enable && !memory_write;
+      read_in_flight <= (memory_enable_low || memory_enable_high) && !memory_write;
+      read_high      <= memory_enable_high;
       if (read_in_flight) begin
-        coefficient_word <= memory_read_data;
+        coefficient_word <= read_high ? high_read_data : low_read_data;
       end else if (operand_valid) begin
         coefficient_word <= {16'd0, coefficient_word[63:16]};
       end
@@ -284,6 +326,7 @@
   // ASSERTIONS
   assert property (@(posedge clk) disable iff (!rst_n) !(command_valid && cfg_access));
   assert property (@(posedge clk) disable iff (!rst_n) !(cfg_access && answer_held));
+  assert property (@(posedge clk) disable iff (!rst_n) !(memory_enable_low && memory_enable_high));
   assert property (@(posedge lane_clk) disable iff (!rst_n) !(product_valid && product_last && chain_shift));
 
 endmodule
diff -ruN a/rtl/pxa_mac_array.sv b/rtl/pxa_mac_array.sv
--- a/rtl/pxa_mac_array.sv
+++ b/rtl/pxa_mac_array.sv
@@ -1,4 +1,4 @@
-// MAC array: operand distribution tree, sixteen lanes and the result chain.
+// MAC array: operand distribution tree, eight lanes and the result chain.
 module pxa_mac_array (
   input  logic        clk,
   input  logic        rst_n,
@@ -7,9 +7,9 @@
   input  logic        element_valid,
   input  logic [23:0] element_value,
   input  logic        element_last,
-  input  logic [2:0]  element_group,
+  input  logic [3:0]  element_group,
   input  logic        read_valid,
-  input  logic [7:0]  read_word,
+  input  logic [8:0]  read_word,
 
   input  logic        cfg_valid,
   input  logic        cfg_write,
@@ -43,15 +43,15 @@
   //     the lane by the memory address register, which takes the register
   //     port's word instead while command_valid is clear.
 
-  localparam int LANES    = 16;
+  localparam int LANES    = 8;
   localparam int BRANCHES = 4;
   localparam logic [1:0] TARGET_MATRIX = 2'd3;
 
   // Lanes in chain order, up column A, down column B, up column C
-  localparam int CHAIN_LANE [LANES] = '{0, 1, 2, 3, 4, 5, 12, 13, 10, 11, 8, 9, 6, 7, 14, 15};
+  localparam int CHAIN_LANE [LANES] = '{0, 1, 2, 3, 4, 5, 6, 7};
 
   // Tree branch of each lane, by street: A1 and A3, A4 and B4, B2 and B3, B1 and C1
-  localparam int BRANCH [LANES] = '{0, 0, 0, 0, 1, 1, 3, 3, 2, 2, 2, 2, 1, 1, 3, 3};
+  localparam int BRANCH [LANES] = '{0, 0, 1, 1, 2, 2, 3, 3};
 
   function automatic int chain_position(input int lane);
     int position;
@@ -66,7 +66,7 @@
 
   // CLEAR
   logic       clear_active;
-  logic [7:0] clear_word;
+  logic [8:0] clear_word;
   logic [2:0] clear_tail;
 
   logic clear_clk;
@@ -81,14 +81,14 @@
   always_ff @(posedge clear_clk) begin
     if (!rst_n) begin
       clear_active <= 1'b0;
-      clear_word   <= 8'd0;
+      clear_word   <= 9'd0;
     end else begin
       if (clear_start) begin
         clear_active <= 1'b1;
-        clear_word   <= 8'd0;
+        clear_word   <= 9'd0;
       end else if (clear_active) begin
-        clear_active <= clear_word != 8'd255;
-        clear_word   <= clear_word + 8'd1;
+        clear_active <= clear_word != 9'd511;
+        clear_word   <= clear_word + 9'd1;
       end
     end
   end
@@ -107,7 +107,7 @@
   // DISTRIBUTION TREE
   logic        command_valid_in;
   logic        command_write_in;
-  logic [7:0]  command_word_in;
+  logic [8:0]  command_word_in;
 
   assign command_valid_in = read_valid || clear_active;
   assign command_write_in = clear_active;
@@ -119,7 +119,7 @@
     logic        operand_last;
     logic        command_valid;
     logic        command_write;
-    logic [7:0]  command_word;
+    logic [8:0]  command_word;
     logic        operand_clk;
     logic        command_clk;
 
@@ -153,7 +153,7 @@
       if (!rst_n) begin
         command_valid  <= 1'b0;
         command_write  <= 1'b0;
-        command_word   <= 8'd0;
+        command_word   <= 9'd0;
       end else begin
         command_valid  <= command_valid_in;
         command_write  <= command_write_in;
@@ -164,16 +164,16 @@
 
   // REGISTER ACCESS
   logic             lane_cfg_valid;
-  logic [3:0]       lane_cfg_lane;
+  logic [2:0]       lane_cfg_lane;
   logic             lane_cfg_write;
-  logic [7:0]       lane_cfg_word;
+  logic [8:0]       lane_cfg_word;
   logic             lane_cfg_high;
   logic [31:0]      lane_cfg_wdata;
   logic [2:0]       readback_start;
   logic             readback_valid [LANES+1];
   logic [31:0]      readback       [LANES+1];
 
-  // Row r sits in lane r mod 16 at lane word 32 (r div 16) + w
+  // Row r sits in lane r mod 8 at lane word 32 (r div 8) + w
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       lane_cfg_valid <= 1'b0;
@@ -189,7 +189,7 @@
   logic lane_cfg_change;
 
   assign lane_cfg_change = {lane_cfg_lane, lane_cfg_write, lane_cfg_word, lane_cfg_high, lane_cfg_wdata}
-                        != {cfg_word[8:5], cfg_write, cfg_word[11:9], cfg_word[4:0], cfg_high, cfg_wdata};
+                        != {cfg_word[7:5], cfg_write, cfg_word[11:8], cfg_word[4:0], cfg_high, cfg_wdata};
 
   pxa_clock_gate u_lane_cfg_gate (
     .clk         (clk),
@@ -200,15 +200,15 @@
 
   always_ff @(posedge lane_cfg_clk) begin
     if (!rst_n) begin
-      lane_cfg_lane  <= 4'd0;
+      lane_cfg_lane  <= 3'd0;
       lane_cfg_write <= 1'b0;
-      lane_cfg_word  <= 8'd0;
+      lane_cfg_word  <= 9'd0;
       lane_cfg_high  <= 1'b0;
       lane_cfg_wdata <= 32'd0;
     end else begin
-      lane_cfg_lane  <= cfg_word[8:5];
+      lane_cfg_lane  <= cfg_word[7:5];
       lane_cfg_write <= cfg_write;
-      lane_cfg_word  <= {cfg_word[11:9], cfg_word[4:0]};
+      lane_cfg_word  <= {cfg_word[11:8], cfg_word[4:0]};
       lane_cfg_high  <= cfg_high;
       lane_cfg_wdata <= cfg_wdata;
     end
@@ -237,17 +237,17 @@
   // position leaves first, so each result's lane is looked up from the
   // positions still to come.
   logic [3:0] last_delay;
-  logic [2:0] pending_group;
+  logic [3:0] pending_group;
   logic       chain_shift;
   logic [1:0] chain_wait;
   logic       draining;
-  logic [3:0] remaining;
+  logic [2:0] remaining;
   logic [23:0] chain [LANES+1];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       last_delay    <= 4'd0;
-      pending_group <= 3'd0;
+      pending_group <= 4'd0;
     end else begin
       last_delay <= {last_delay[2:0], element_valid && element_last};
       if (element_valid && element_last) begin
@@ -263,18 +263,18 @@
       chain_shift  <= 1'b0;
       chain_wait   <= 2'b00;
       draining     <= 1'b0;
-      remaining    <= 4'd0;
+      remaining    <= 3'd0;
     end else if (last_delay[3]) begin
       result_valid <= 1'b1;
-      result_index <= {pending_group, 4'(CHAIN_LANE[LANES-1])};
+      result_index <= {pending_group, 3'(CHAIN_LANE[LANES-1])};
       chain_shift  <= 1'b0;
       chain_wait   <= 2'b00;
       draining     <= 1'b1;
-      remaining    <= 4'd15;
+      remaining    <= 3'd7;
     end else if (result_valid) begin
       result_valid <= 1'b0;
-      chain_shift  <= remaining != 4'd0;
-      draining     <= remaining != 4'd0;
+      chain_shift  <= remaining != 3'd0;
+      draining     <= remaining != 3'd0;
     end else if (chain_shift) begin
       chain_shift  <= 1'b0;
       chain_wait   <= 2'b01;
@@ -282,9 +282,9 @@
       chain_wait   <= 2'b10;
     end else if (chain_wait[1]) begin
       result_valid <= 1'b1;
-      result_index <= {result_index[6:4], 4'(CHAIN_LANE[remaining - 4'd1])};
+      result_index <= {result_index[6:3], 3'(CHAIN_LANE[remaining - 3'd1])};
       chain_wait   <= 2'b00;
-      remaining    <= remaining - 4'd1;
+      remaining    <= remaining - 3'd1;
     end
   end
 
@@ -300,7 +300,7 @@
     logic        operand_last;
     logic        command_valid;
     logic        command_write;
-    logic [7:0]  command_word;
+    logic [8:0]  command_word;
     logic        operand_clk;
     logic        command_clk;
 
@@ -334,7 +334,7 @@
       if (!rst_n) begin
         command_valid  <= 1'b0;
         command_write  <= 1'b0;
-        command_word   <= 8'd0;
+        command_word   <= 9'd0;
       end else begin
         command_valid  <= g_branch[BRANCH[l]].command_valid;
         command_write  <= g_branch[BRANCH[l]].command_write;
@@ -343,7 +343,7 @@
     end
 
     pxa_lane #(
-      .LANE (4'(l))
+      .LANE (3'(l))
     ) u_lane (
       .clk                (clk),
       .rst_n              (rst_n),
diff -ruN a/rtl/pxa_seq.sv b/rtl/pxa_seq.sv
--- a/rtl/pxa_seq.sv
+++ b/rtl/pxa_seq.sv
@@ -19,9 +19,9 @@
   output logic        element_valid,
   output logic [23:0] element_value,
   output logic        element_last,
-  output logic [2:0]  element_group,
+  output logic [3:0]  element_group,
   output logic        read_valid,
-  output logic [7:0]  read_word,
+  output logic [8:0]  read_word,
 
   output logic        push_cycles_valid,
   output logic [15:0] push_cycles,
@@ -50,11 +50,11 @@
   logic        pop;
   logic        start;
   logic        start_half;
-  logic [2:0]  read_group;
+  logic [3:0]  read_group;
   logic        last_read;
 
   assign push      = event_valid && !event_close;
-  assign last_read = vec_read && vec_read_index == 7'd127 && read_group == 3'd7;
+  assign last_read = vec_read && vec_read_index == 7'd127 && read_group == 4'd15;
   assign pop       = last_read;
 
   assign start      = !hold && (last_read ? entry_valid[1] : (!vec_read && entry_valid[0]));
@@ -110,7 +110,7 @@
   // VECTOR READS
   logic       next_read;
   logic [6:0] next_index;
-  logic [2:0] next_group;
+  logic [3:0] next_group;
   logic       next_half;
 
   always_comb begin
@@ -121,13 +121,13 @@
     if (start) begin
       next_read  = 1'b1;
       next_index = 7'd0;
-      next_group = 3'd0;
+      next_group = 4'd0;
       next_half  = start_half;
     end else if (last_read) begin
       next_read  = 1'b0;
     end else if (vec_read) begin
       next_index = vec_read_index + 7'd1;
-      next_group = (vec_read_index == 7'd127) ? read_group + 3'd1 : read_group;
+      next_group = (vec_read_index == 7'd127) ? read_group + 4'd1 : read_group;
     end
   end
 
@@ -137,15 +137,15 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       vec_read         <= 1'b0;
-      read_group       <= 3'd0;
+      read_group       <= 4'd0;
       vec_release      <= 1'b0;
       vec_release_half <= 1'b0;
       read_valid       <= 1'b0;
-      read_word        <= 8'd0;
+      read_word        <= 9'd0;
     end else begin
       vec_read    <= next_read;
       read_group  <= next_group;
-      vec_release <= next_read && next_index == 7'd127 && next_group == 3'd7;
+      vec_release <= next_read && next_index == 7'd127 && next_group == 4'd15;
       if (start) begin
         vec_release_half <= start_half;
       end
@@ -163,19 +163,19 @@
   // ELEMENT ALIGNMENT
   logic       delay1_valid;
   logic       delay1_last;
-  logic [2:0] delay1_group;
+  logic [3:0] delay1_group;
   logic       delay2_valid;
   logic       delay2_last;
-  logic [2:0] delay2_group;
+  logic [3:0] delay2_group;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       delay1_valid   <= 1'b0;
       delay1_last    <= 1'b0;
-      delay1_group   <= 3'd0;
+      delay1_group   <= 4'd0;
       delay2_valid   <= 1'b0;
       delay2_last    <= 1'b0;
-      delay2_group   <= 3'd0;
+      delay2_group   <= 4'd0;
     end else begin
       delay1_valid   <= vec_read;
       delay1_last    <= vec_read && vec_read_index == 7'd127;
@@ -200,7 +200,7 @@
       element_valid  <= 1'b0;
       element_value  <= 24'd0;
       element_last   <= 1'b0;
-      element_group  <= 3'd0;
+      element_group  <= 4'd0;
     end else begin
       element_valid  <= delay2_valid;
       element_value  <= vec_element;
diff -ruN a/rtl/pxa_trigger.sv b/rtl/pxa_trigger.sv
--- a/rtl/pxa_trigger.sv
+++ b/rtl/pxa_trigger.sv
@@ -30,7 +30,7 @@
 );
 
   localparam int          DELAY   = 11;
-  localparam logic [12:0] HOLDOFF = 13'd6760;
+  localparam logic [13:0] HOLDOFF = 14'd8320;
 
   typedef struct packed {
     logic        close;
@@ -93,12 +93,12 @@
   assign trigger_due = edge_delay[DELAY-1];
 
   // HOLD-OFF
-  logic [12:0] holdoff;
+  logic [13:0] holdoff;
   logic        holdoff_done;
   logic        accept;
   logic        ignore;
 
-  assign holdoff_done = holdoff == 13'd0;
+  assign holdoff_done = holdoff == 14'd0;
   assign accept       = trigger_due && run && holdoff_done;
   assign ignore       = trigger_due && run && !holdoff_done;
 
@@ -113,11 +113,11 @@
 
   always_ff @(posedge holdoff_clk) begin
     if (!rst_n) begin
-      holdoff <= 13'd0;
+      holdoff <= 14'd0;
     end else if (accept) begin
-      holdoff <= HOLDOFF - 13'd1;
+      holdoff <= HOLDOFF - 14'd1;
     end else if (!holdoff_done) begin
-      holdoff <= holdoff - 13'd1;
+      holdoff <= holdoff - 14'd1;
     end
   end
 
