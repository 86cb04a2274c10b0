// Converter: sample capture, baseline, peaks, window sums, dual count and gain.
module pxa_conv (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_push,

  input  logic         run,
  input  logic [7:0]   baseline,
  input  logic [7:0]   peak_threshold,
  input  logic [1:0]   half_free,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [1:0]   cfg_target,
  input  logic [11:0]  cfg_word,
  input  logic         cfg_high,
  input  logic [31:0]  cfg_wdata,
  output logic         window_cfg_done,
  output logic [31:0]  window_cfg_rdata,

  input  logic         clear_start,
  output logic         window_clear_busy,

  output logic         vec_write,
  output logic         vec_write_half,
  output logic [6:0]   vec_write_index,
  output logic [23:0]  vec_write_value,

  output logic         push_accept,
  output logic         push_accept_half,
  output logic         overrun,
  output logic         vector_done,
  output logic         vector_done_half,
  output logic         vector_done_cut,
  output logic         busy
);

  localparam logic [23:0] MAX24 = 24'hFFFFFF;
  localparam logic [15:0] MAX16 = 16'hFFFF;

  // CLOCK GATE
  logic conv_clk;
  logic activity;

  pxa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (activity || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (conv_clk)
  );

  // INPUT REGISTERS
  logic [255:0] in_data;
  logic         in_valid;
  logic         in_push;
  logic         in_run;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      in_data  <= '0;
      in_valid <= 1'b0;
      in_push  <= 1'b0;
      in_run   <= 1'b0;
    end else begin
      in_data  <= smp_data;
      in_valid <= smp_valid;
      in_push  <= smp_push;
      in_run   <= run;
    end
  end

  // PUSH STATE
  logic        active;           // a push is in progress
  logic        current_half;
  logic        parity;           // half of the next accepted push
  logic [11:0] cycle_count;      // valid cycles of the push so far
  logic [11:0] age;              // cycles since the marker, less one
  logic [6:0]  window_index;
  logic        window_open;
  logic [7:0]  base_shadow;
  logic [7:0]  threshold_shadow;

  // WINDOW QUEUE
  // Slot 0 is the window whose end is awaited, slot 1 the one after it.
  // Windows 0 to 2 are also held in the head registers, so that a marker,
  // even one that cuts a push, finds them at once.
  logic [63:0] queue_word [4];
  logic [2:0]  queue_count;
  logic [63:0] head_word [3];
  logic [2:0]  head_stale;
  logic [7:0]  fetch_pointer;

  // MEMORY PORT
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [63:0] memory_data;
  logic [63:0] memory_mask;
  logic [63:0] memory_read_data;
  logic [63:0] capture;

  // read kinds in flight, by stage: address, data out, captured
  logic [2:0]  stage_fetch;
  logic [2:0]  stage_head;
  logic [1:0]  stage_head_slot [3];
  logic [2:0]  stage_cfg;
  logic [2:0]  stage_cfg_read;
  logic [2:0]  stage_cfg_high;

  logic        clear_busy;
  logic [7:0]  clear_address;

  // TRACKER
  logic        push_marker;
  logic        marker;
  logic        accept;
  logic        refuse;
  logic        timeout;
  logic        cut;
  logic        continuing;
  logic        member;
  logic [33:0] current_word;
  logic [16:0] next_word;
  logic        current_ready;
  logic        next_ready;
  logic        current_open;
  logic [11:0] cycle_number;
  logic        start_hit;
  logic        end_hit;
  logic        next_start_hit;
  logic        push_complete;
  logic        push_end;
  logic        close;
  logic        sum_on;
  logic [4:0]  sum_from;
  logic        window_load;
  logic        successor_ok;

  // Any marker ends the push in progress, one that comes while run is clear too
  assign push_marker = in_valid && in_push;
  assign marker      = push_marker && in_run;
  assign accept      = marker && half_free[parity];
  assign refuse      = marker && !half_free[parity];
  assign timeout     = active && age == 12'hFFF;
  assign cut         = active && (push_marker || timeout);
  assign continuing  = active && !cut;
  assign member      = in_valid && (accept || continuing);

  assign current_word  = accept ? head_word[0][33:0] : queue_word[0][33:0];
  assign next_word     = accept ? head_word[1][16:0] : queue_word[1][16:0];
  assign current_ready = accept || queue_count != 3'd0;
  assign next_ready    = accept || queue_count >= 3'd2;
  assign current_open  = !accept && window_open;
  assign cycle_number  = accept ? 12'd0 : cycle_count;

  assign start_hit      = member && current_ready && !current_open && current_word[16:5] == cycle_number;
  assign end_hit        = member && current_ready && current_open && current_word[33:22] == cycle_number;
  assign next_start_hit = end_hit && window_index != 7'd127 && next_ready && next_word[16:5] == cycle_number;
  assign push_complete  = end_hit && window_index == 7'd127;
  assign push_end       = cut || push_complete;

  // A cut closes the old push's open window with no sample of this cycle
  assign close       = cut ? window_open : end_hit;
  assign window_load = close || start_hit || next_start_hit;

  always_comb begin
    sum_on   = 1'b0;
    sum_from = 5'd0;
    if (start_hit) begin
      sum_on   = 1'b1;
      sum_from = current_word[4:0];
    end else if (next_start_hit) begin
      sum_on   = 1'b1;
      sum_from = next_word[4:0];
    end else if (member && current_open && !end_hit) begin
      sum_on   = 1'b1;
    end
  end

  assign successor_ok = member && !accept;

  logic [31:0] close_mask_next;
  logic [31:0] sum_mask_next;
  logic [31:0] keep_mask_next;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      close_mask_next[i] = end_hit && 5'(i) <= current_word[21:17];
      sum_mask_next[i]   = sum_on && 5'(i) >= sum_from;
      keep_mask_next[i]  = !push_complete || 5'(i) <= current_word[21:17];
    end
  end

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      active           <= 1'b0;
      current_half     <= 1'b0;
      parity           <= 1'b0;
      cycle_count      <= 12'd0;
      age              <= 12'd0;
      window_index     <= 7'd0;
      window_open      <= 1'b0;
      base_shadow      <= 8'd0;
      threshold_shadow <= 8'd0;
    end else if (accept) begin
      active           <= 1'b1;
      current_half     <= parity;
      parity           <= !parity;
      cycle_count      <= 12'd1;
      age              <= 12'd0;
      window_index     <= 7'd0;
      window_open      <= start_hit;
      base_shadow      <= baseline;
      threshold_shadow <= peak_threshold;
    end else if (push_end) begin
      active           <= 1'b0;
      window_open      <= 1'b0;
    end else if (active) begin
      age <= age + 12'd1;
      if (in_valid) begin
        cycle_count <= cycle_count + 12'd1;
      end
      if (end_hit) begin
        window_index <= window_index + 7'd1;
        window_open  <= next_start_hit;
      end else if (start_hit) begin
        window_open  <= 1'b1;
      end
    end
  end

  // PREFETCH AND MEMORY ARBITER
  // Configuration and clearing only happen while the engine is idle, but
  // they still take the port first.
  logic       cfg_hit;
  logic [2:0] fetch_in_flight;
  logic       fetch_room;
  logic       fetch_issue;
  logic [7:0] fetch_address;
  logic       head_issue;
  logic [1:0] head_slot;
  logic       fetch_arrive;
  logic       pop;

  assign cfg_hit         = cfg_valid && cfg_target == 2'd0;
  assign fetch_in_flight = {2'b00, stage_fetch[0]} + {2'b00, stage_fetch[1]} + {2'b00, stage_fetch[2]};
  assign fetch_room      = {1'b0, queue_count} + {1'b0, fetch_in_flight} < 4'd4;
  assign fetch_address   = accept ? 8'd3 : fetch_pointer;
  assign fetch_issue     = !cfg_hit && !clear_busy && !fetch_address[7]
                           && (accept || (continuing && fetch_room));
  assign head_slot       = head_stale[0] ? 2'd0 : (head_stale[1] ? 2'd1 : 2'd2);
  assign head_issue      = !cfg_hit && !clear_busy && !active && !accept && head_stale != 3'd0;
  assign fetch_arrive    = stage_fetch[2] && !accept;
  assign pop             = end_hit && !accept;

  // SRAM inputs carry no reset
  always_ff @(posedge conv_clk) begin
    if (cfg_hit) begin
      memory_address <= cfg_word[7:0];
      memory_data    <= {cfg_wdata, cfg_wdata};
      memory_mask    <= cfg_high ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end else if (clear_busy) begin
      memory_address <= clear_address;
      memory_data    <= '0;
      memory_mask    <= '1;
    end else if (fetch_issue) begin
      memory_address <= fetch_address;
    end else if (head_issue) begin
      memory_address <= {6'd0, head_slot};
    end
  end

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= cfg_hit || clear_busy || fetch_issue || head_issue;
      memory_write  <= cfg_hit ? cfg_write : clear_busy;
    end
  end

  pxa_sram_sp256x64 u_window_mem (
    .clk        (conv_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (memory_data),
    .write_mask (memory_mask),
    .read_data  (memory_read_data)
  );

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      stage_fetch        <= 3'd0;
      stage_head         <= 3'd0;
      stage_head_slot[0] <= 2'd0;
      stage_head_slot[1] <= 2'd0;
      stage_head_slot[2] <= 2'd0;
      stage_cfg          <= 3'd0;
      stage_cfg_read     <= 3'd0;
      stage_cfg_high     <= 3'd0;
      capture            <= '0;
    end else begin
      // a marker drops the fetches of the push that it cuts
      stage_fetch        <= accept ? {2'b00, fetch_issue} : {stage_fetch[1:0], fetch_issue};
      stage_head         <= {stage_head[1:0], head_issue};
      stage_head_slot[0] <= head_slot;
      stage_head_slot[1] <= stage_head_slot[0];
      stage_head_slot[2] <= stage_head_slot[1];
      stage_cfg          <= {stage_cfg[1:0], cfg_hit};
      stage_cfg_read     <= {stage_cfg_read[1:0], cfg_hit && !cfg_write};
      stage_cfg_high     <= {stage_cfg_high[1:0], cfg_high};
      if (stage_fetch[1] || stage_head[1] || stage_cfg_read[1]) begin
        capture <= memory_read_data;
      end
    end
  end

  // QUEUE AND HEAD
  logic [2:0] queue_after_pop;

  assign queue_after_pop = queue_count - {2'b00, pop};

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < 4; i++) begin
        queue_word[i] <= '0;
      end
      for (int i = 0; i < 3; i++) begin
        head_word[i] <= '0;
      end
      queue_count   <= 3'd0;
      head_stale    <= 3'b111;
      fetch_pointer <= 8'd0;
    end else begin
      if (accept) begin
        queue_word[0] <= head_word[0];
        queue_word[1] <= head_word[1];
        queue_word[2] <= head_word[2];
        queue_count   <= 3'd3;
      end else begin
        if (pop) begin
          queue_word[0] <= queue_word[1];
          queue_word[1] <= queue_word[2];
          queue_word[2] <= queue_word[3];
        end
        if (fetch_arrive) begin
          queue_word[queue_after_pop[1:0]] <= capture;
        end
        queue_count <= queue_after_pop + {2'b00, fetch_arrive};
      end

      if (fetch_issue) begin
        fetch_pointer <= fetch_address + 8'd1;
      end else if (accept) begin
        fetch_pointer <= 8'd3;
      end

      if (stage_head[2]) begin
        head_word[stage_head_slot[2]] <= capture;
      end
      if ((cfg_hit && cfg_write) || clear_start) begin
        head_stale <= 3'b111;
      end else if (head_issue) begin
        head_stale[head_slot] <= 1'b0;
      end
    end
  end

  // CONFIGURATION AND CLEAR
  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      window_cfg_done  <= 1'b0;
      window_cfg_rdata <= 32'd0;
      clear_busy       <= 1'b0;
      clear_address    <= 8'd0;
    end else begin
      window_cfg_done <= stage_cfg[2];
      if (stage_cfg_read[2]) begin
        window_cfg_rdata <= stage_cfg_high[2] ? capture[63:32] : capture[31:0];
      end
      if (clear_start) begin
        clear_busy    <= 1'b1;
        clear_address <= 8'd0;
      end else if (clear_busy && !cfg_hit) begin
        clear_busy    <= clear_address != 8'hFF;
        clear_address <= clear_address + 8'd1;
      end
    end
  end

  assign window_clear_busy = clear_busy;

  // BASELINE
  logic [7:0]   base_now;
  logic [255:0] level_next;
  logic [8:0]   successor_difference;
  logic [7:0]   successor_level;

  assign base_now = accept ? baseline : base_shadow;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [8:0] difference;
      difference = {1'b0, in_data[8*i +: 8]} - {1'b0, base_now};
      level_next[8*i +: 8] = difference[8] ? 8'd0 : difference[7:0];
    end
  end

  // The next cycle's sample 0 is only a neighbour when no marker comes with it
  assign successor_difference = {1'b0, in_data[7:0]} - {1'b0, base_shadow};
  assign successor_level      = (successor_ok && !successor_difference[8]) ? successor_difference[7:0] : 8'd0;

  // STAGE 2: LEVELS AND SLOT CONTROL
  logic [255:0] level;
  logic         s2_member;
  logic         s2_accept;
  logic [31:0]  close_mask;       // samples of the window that ends here
  logic [31:0]  sum_mask;         // samples of the window open at the cycle's end
  logic [31:0]  keep_mask;        // samples of the push, cut after the end of window 127
  logic         s2_close;
  logic         s2_load;
  logic [6:0]   s2_index;
  logic         s2_half;
  logic [15:0]  s2_gain;
  logic [13:0]  s2_threshold;
  logic [7:0]   previous_last;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      level         <= '0;
      s2_member     <= 1'b0;
      s2_accept     <= 1'b0;
      close_mask    <= '0;
      sum_mask      <= '0;
      keep_mask     <= '0;
      s2_close      <= 1'b0;
      s2_load       <= 1'b0;
      s2_index      <= 7'd0;
      s2_half       <= 1'b0;
      s2_gain       <= 16'd0;
      s2_threshold  <= 14'd0;
      previous_last <= 8'd0;
    end else begin
      level         <= level_next;
      s2_member     <= member;
      s2_accept     <= accept;
      close_mask    <= close_mask_next;
      sum_mask      <= sum_mask_next;
      keep_mask     <= keep_mask_next;
      s2_close      <= close;
      s2_load       <= window_load;
      s2_index      <= window_index;
      s2_half       <= current_half;
      s2_gain       <= queue_word[0][49:34];
      s2_threshold  <= queue_word[0][63:50];
      previous_last <= s2_member ? level[255:248] : 8'd0;
    end
  end

  // STAGE 2 LOGIC: PEAKS, MASKS, PARTIAL SUMS
  logic [7:0]  kept [32];
  logic [31:0] peak;
  logic [9:0]  part_close_next  [8];
  logic [9:0]  part_sum_next    [8];
  logic [2:0]  peaks_close_next [8];
  logic [2:0]  peaks_sum_next   [8];

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      kept[i] = keep_mask[i] ? level[8*i +: 8] : 8'd0;
    end
    for (int i = 0; i < 32; i++) begin
      logic [7:0] predecessor;
      logic [7:0] successor;
      predecessor = (i == 0) ? (s2_accept ? 8'd0 : previous_last) : kept[(i + 31) % 32];
      successor   = (i == 31) ? successor_level : kept[(i + 1) % 32];
      peak[i] = kept[i] >= threshold_shadow && kept[i] > predecessor && kept[i] >= successor;
    end
    for (int g = 0; g < 8; g++) begin
      part_close_next[g]  = 10'd0;
      part_sum_next[g]    = 10'd0;
      peaks_close_next[g] = 3'd0;
      peaks_sum_next[g]   = 3'd0;
      for (int j = 0; j < 4; j++) begin
        part_close_next[g]  = part_close_next[g] + (close_mask[4*g + j] ? {2'd0, kept[4*g + j]} : 10'd0);
        part_sum_next[g]    = part_sum_next[g] + (sum_mask[4*g + j] ? {2'd0, kept[4*g + j]} : 10'd0);
        peaks_close_next[g] = peaks_close_next[g] + {2'd0, close_mask[4*g + j] && peak[4*g + j]};
        peaks_sum_next[g]   = peaks_sum_next[g] + {2'd0, sum_mask[4*g + j] && peak[4*g + j]};
      end
    end
  end

  // STAGE 3: PARTIAL SUMS
  logic [9:0]  part_close  [8];
  logic [9:0]  part_sum    [8];
  logic [2:0]  peaks_close [8];
  logic [2:0]  peaks_sum   [8];
  logic        s3_close;
  logic        s3_load;
  logic [6:0]  s3_index;
  logic        s3_half;
  logic [15:0] s3_gain;
  logic [13:0] s3_threshold;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      for (int g = 0; g < 8; g++) begin
        part_close[g]  <= 10'd0;
        part_sum[g]    <= 10'd0;
        peaks_close[g] <= 3'd0;
        peaks_sum[g]   <= 3'd0;
      end
      s3_close     <= 1'b0;
      s3_load      <= 1'b0;
      s3_index     <= 7'd0;
      s3_half      <= 1'b0;
      s3_gain      <= 16'd0;
      s3_threshold <= 14'd0;
    end else begin
      for (int g = 0; g < 8; g++) begin
        part_close[g]  <= part_close_next[g];
        part_sum[g]    <= part_sum_next[g];
        peaks_close[g] <= peaks_close_next[g];
        peaks_sum[g]   <= peaks_sum_next[g];
      end
      s3_close     <= s2_close;
      s3_load      <= s2_load;
      s3_index     <= s2_index;
      s3_half      <= s2_half;
      s3_gain      <= s2_gain;
      s3_threshold <= s2_threshold;
    end
  end

  // STAGE 4: CYCLE SUMS
  logic [12:0] sum_close_next;
  logic [12:0] sum_open_next;
  logic [5:0]  count_close_next;
  logic [5:0]  count_open_next;

  always_comb begin
    sum_close_next   = 13'd0;
    sum_open_next    = 13'd0;
    count_close_next = 6'd0;
    count_open_next  = 6'd0;
    for (int g = 0; g < 8; g++) begin
      sum_close_next   = sum_close_next + {3'd0, part_close[g]};
      sum_open_next    = sum_open_next + {3'd0, part_sum[g]};
      count_close_next = count_close_next + {3'd0, peaks_close[g]};
      count_open_next  = count_open_next + {3'd0, peaks_sum[g]};
    end
  end

  logic [12:0] sum_close;
  logic [12:0] sum_open;
  logic [5:0]  count_close;
  logic [5:0]  count_open;
  logic        s4_close;
  logic        s4_load;
  logic [6:0]  s4_index;
  logic        s4_half;
  logic [15:0] s4_gain;
  logic [13:0] s4_threshold;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      sum_close    <= 13'd0;
      sum_open     <= 13'd0;
      count_close  <= 6'd0;
      count_open   <= 6'd0;
      s4_close     <= 1'b0;
      s4_load      <= 1'b0;
      s4_index     <= 7'd0;
      s4_half      <= 1'b0;
      s4_gain      <= 16'd0;
      s4_threshold <= 14'd0;
    end else begin
      sum_close    <= sum_close_next;
      sum_open     <= sum_open_next;
      count_close  <= count_close_next;
      count_open   <= count_open_next;
      s4_close     <= s3_close;
      s4_load      <= s3_load;
      s4_index     <= s3_index;
      s4_half      <= s3_half;
      s4_gain      <= s3_gain;
      s4_threshold <= s3_threshold;
    end
  end

  // STAGE 4 LOGIC: WINDOW ACCUMULATORS
  logic [23:0] intensity;
  logic [15:0] count;
  logic [24:0] intensity_close_sum;
  logic [24:0] intensity_open_sum;
  logic [16:0] count_close_sum;
  logic [16:0] count_open_sum;

  assign intensity_close_sum = {1'b0, intensity} + {12'd0, sum_close};
  assign intensity_open_sum  = {1'b0, intensity} + {12'd0, sum_open};
  assign count_close_sum     = {1'b0, count} + {11'd0, count_close};
  assign count_open_sum      = {1'b0, count} + {11'd0, count_open};

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      intensity <= 24'd0;
      count     <= 16'd0;
    end else if (s4_load) begin
      intensity <= {11'd0, sum_open};
      count     <= {10'd0, count_open};
    end else begin
      intensity <= intensity_open_sum[24] ? MAX24 : intensity_open_sum[23:0];
      count     <= count_open_sum[16] ? MAX16 : count_open_sum[15:0];
    end
  end

  // STAGE 5: CLOSED WINDOW
  logic        s5_close;
  logic [23:0] s5_intensity;
  logic [15:0] s5_count;
  logic [6:0]  s5_index;
  logic        s5_half;
  logic [15:0] s5_gain;
  logic [13:0] s5_threshold;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      s5_close     <= 1'b0;
      s5_intensity <= 24'd0;
      s5_count     <= 16'd0;
      s5_index     <= 7'd0;
      s5_half      <= 1'b0;
      s5_gain      <= 16'd0;
      s5_threshold <= 14'd0;
    end else begin
      s5_close     <= s4_close;
      s5_intensity <= intensity_close_sum[24] ? MAX24 : intensity_close_sum[23:0];
      s5_count     <= count_close_sum[16] ? MAX16 : count_close_sum[15:0];
      s5_index     <= s4_index;
      s5_half      <= s4_half;
      s5_gain      <= s4_gain;
      s5_threshold <= s4_threshold;
    end
  end

  // STAGE 6: GAIN PARTIAL PRODUCTS
  logic        s6_close;
  logic        s6_use_count;
  logic [15:0] s6_count;
  logic [27:0] product_part [4];
  logic [6:0]  s6_index;
  logic        s6_half;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      s6_close     <= 1'b0;
      s6_use_count <= 1'b0;
      s6_count     <= 16'd0;
      for (int i = 0; i < 4; i++) begin
        product_part[i] <= 28'd0;
      end
      s6_index     <= 7'd0;
      s6_half      <= 1'b0;
    end else begin
      s6_close     <= s5_close;
      s6_use_count <= s5_count < {2'd0, s5_threshold};
      s6_count     <= s5_count;
      for (int i = 0; i < 4; i++) begin
        product_part[i] <= {4'd0, s5_intensity} * {24'd0, s5_gain[4*i +: 4]};
      end
      s6_index     <= s5_index;
      s6_half      <= s5_half;
    end
  end

  // STAGE 7: PRODUCT PAIRS
  logic        s7_close;
  logic        s7_use_count;
  logic [15:0] s7_count;
  logic [31:0] product_low;
  logic [31:0] product_high;
  logic [6:0]  s7_index;
  logic        s7_half;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      s7_close     <= 1'b0;
      s7_use_count <= 1'b0;
      s7_count     <= 16'd0;
      product_low  <= 32'd0;
      product_high <= 32'd0;
      s7_index     <= 7'd0;
      s7_half      <= 1'b0;
    end else begin
      s7_close     <= s6_close;
      s7_use_count <= s6_use_count;
      s7_count     <= s6_count;
      product_low  <= {4'd0, product_part[0]} + {product_part[1], 4'd0};
      product_high <= {4'd0, product_part[2]} + {product_part[3], 4'd0};
      s7_index     <= s6_index;
      s7_half      <= s6_half;
    end
  end

  // STAGE 8: WINDOW VALUE
  logic [39:0] product;
  logic [23:0] value_next;

  assign product    = {8'd0, product_low} + {product_high, 8'd0};
  assign value_next = s7_use_count ? {8'd0, s7_count}
                                   : ((product[39:36] != 4'd0) ? MAX24 : product[35:12]);

  // PAD STAGES
  // The value waits here so that a window's last sample reaches the vector
  // buffer exactly 12 cycles after its port cycle, the laser trigger's delay.
  localparam int PAD = 4;

  logic        pad_write [PAD];
  logic        pad_half  [PAD];
  logic [6:0]  pad_index [PAD];
  logic [23:0] pad_value [PAD];

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      for (int i = 0; i < PAD; i++) begin
        pad_write[i] <= 1'b0;
        pad_half[i]  <= 1'b0;
        pad_index[i] <= 7'd0;
        pad_value[i] <= 24'd0;
      end
    end else begin
      pad_write[0] <= s7_close;
      pad_half[0]  <= s7_half;
      pad_index[0] <= s7_index;
      pad_value[0] <= value_next;
      for (int i = 1; i < PAD; i++) begin
        pad_write[i] <= pad_write[i-1];
        pad_half[i]  <= pad_half[i-1];
        pad_index[i] <= pad_index[i-1];
        pad_value[i] <= pad_value[i-1];
      end
    end
  end

  // VECTOR BUFFER WRITE
  // The write port registers drive the buffer memory directly, so the data
  // and address carry no reset.
  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      vec_write <= 1'b0;
    end else begin
      vec_write <= pad_write[PAD-1];
    end
  end

  always_ff @(posedge conv_clk) begin
    vec_write_half  <= pad_half[PAD-1];
    vec_write_index <= pad_index[PAD-1];
    vec_write_value <= pad_value[PAD-1];
  end

  // PUSH EVENTS
  // End events of stages 2 to 13, the last being vector_done
  logic [11:0] end_stage;
  logic [11:0] end_half_stage;
  logic [11:0] end_cut_stage;

  always_ff @(posedge conv_clk) begin
    if (!rst_n) begin
      end_stage        <= 12'd0;
      end_half_stage   <= 12'd0;
      end_cut_stage    <= 12'd0;
      push_accept      <= 1'b0;
      push_accept_half <= 1'b0;
      overrun          <= 1'b0;
    end else begin
      end_stage        <= {end_stage[10:0], push_end};
      end_half_stage   <= {end_half_stage[10:0], current_half};
      end_cut_stage    <= {end_cut_stage[10:0], cut};
      push_accept      <= accept;
      push_accept_half <= parity;
      overrun          <= refuse;
    end
  end

  assign vector_done      = end_stage[11];
  assign vector_done_half = end_half_stage[11];
  assign vector_done_cut  = end_cut_stage[11];
  assign busy             = active || end_stage != 12'd0 || clear_busy;

  // ACTIVITY
  assign activity = run || in_run || active || end_stage != 12'd0 || clear_busy || clear_start
                    || cfg_valid || memory_enable || stage_fetch != 3'd0 || stage_head != 3'd0
                    || stage_cfg != 3'd0 || head_stale != 3'd0 || window_cfg_done || overrun;

  // UNUSED
  logic unused_bits;
  assign unused_bits = ^{cfg_word[11:8], product[11:0]};

  // ASSERTIONS
  assert property (@(posedge conv_clk) disable iff (!rst_n) vec_write == $past(s2_close, 10));
  assert property (@(posedge conv_clk) disable iff (!rst_n) {1'b0, queue_count} + {1'b0, fetch_in_flight} <= 4'd4);
  assert property (@(posedge conv_clk) disable iff (!rst_n) accept |-> !(cfg_valid || clear_busy));

endmodule
