// Tail unit: task order, close passes, and recharge, subtract and decay of each isotope.
module pxa_tail (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        event_valid,
  input  logic        event_close,
  input  logic        event_member,
  input  logic        event_first,
  input  logic        event_pixel_half,
  input  logic [31:0] event_number,
  input  logic [15:0] event_push_count,
  input  logic        event_last,
  input  logic        event_cut,
  input  logic        converting,

  input  logic        result_valid,
  input  logic [6:0]  result_index,
  input  logic [23:0] result_value,
  output logic        seq_hold,

  output logic        add_valid,
  output logic        add_first,
  output logic        add_half,
  output logic [6:0]  add_index,
  output logic [23:0] add_value,
  input  logic        pixel_busy,

  output logic        total_read,
  output logic        total_read_half,
  output logic [6:0]  total_read_index,
  input  logic [31:0] total_value,

  output logic        queue_header_valid,
  output logic [31:0] queue_number,
  output logic [15:0] queue_push_count,
  output logic        queue_last,
  output logic        queue_cut,
  output logic        queue_total_valid,
  output logic [6:0]  queue_total_index,
  output logic [31:0] queue_total,
  output logic        queue_done,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_target,
  input  logic [7:0]  cfg_word,
  input  logic        cfg_high,
  input  logic [31:0] cfg_wdata,
  output logic        tail_cfg_done,
  output logic [31:0] tail_cfg_rdata,

  input  logic        clear_start,
  output logic        tail_clear_busy,

  output logic        busy
);

  localparam logic [1:0] TARGET_TAIL = 2'd1;
  localparam int TASKS  = 8;
  localparam int CLOSES = 2;

  logic tail_clk;
  logic clock_enable;
  logic pipeline_busy;
  logic cfg_access;

  assign cfg_access = cfg_valid && cfg_target == TARGET_TAIL;

  // CLOCK GATE
  logic [2:0] cfg_stage;
  logic       clear_active;
  logic       clear_tail;
  logic       fold_active;
  logic       alone_active;
  logic [3:0] task_count;

  assign clock_enable = !rst_n
                     || event_valid
                     || result_valid
                     || cfg_access
                     || clear_start
                     || clear_active
                     || clear_tail
                     || (cfg_stage != 3'd0)
                     || (task_count != 4'd0)
                     || fold_active
                     || alone_active
                     || pipeline_busy
                     || queue_header_valid
                     || queue_done;

  pxa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  // TASK LIST
  // Push and close events in arrival order. Close headers wait in a list of
  // their own until their pass starts.
  logic       task_close  [TASKS];
  logic       task_member [TASKS];
  logic       task_first  [TASKS];
  logic       task_half   [TASKS];
  logic [2:0] task_read;
  logic [2:0] task_write;
  logic       task_push;
  logic       task_pop;
  logic [2:0] task_next;

  logic [31:0] close_number     [CLOSES];
  logic [15:0] close_push_count [CLOSES];
  logic        close_last       [CLOSES];
  logic        close_cut        [CLOSES];
  logic        close_half       [CLOSES];
  logic        close_read;
  logic        close_write;
  logic [1:0]  close_count;
  logic        close_push;
  logic        close_pop;

  assign task_push  = event_valid;
  assign close_push = event_valid && event_close;
  assign task_next  = task_read + 3'd1;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      task_read  <= 3'd0;
      task_write <= 3'd0;
      task_count <= 4'd0;
      for (int i = 0; i < TASKS; i++) begin
        task_close[i]  <= 1'b0;
        task_member[i] <= 1'b0;
        task_first[i]  <= 1'b0;
        task_half[i]   <= 1'b0;
      end
    end else begin
      if (task_push) begin
        task_close[task_write]  <= event_close;
        task_member[task_write] <= event_member;
        task_first[task_write]  <= event_first;
        task_half[task_write]   <= event_pixel_half;
        task_write              <= task_write + 3'd1;
      end
      if (task_pop) begin
        task_read <= task_next;
      end
      task_count <= task_count + {3'd0, task_push} - {3'd0, task_pop};
    end
  end

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      close_read  <= 1'b0;
      close_write <= 1'b0;
      close_count <= 2'd0;
      for (int i = 0; i < CLOSES; i++) begin
        close_number[i]     <= 32'd0;
        close_push_count[i] <= 16'd0;
        close_last[i]       <= 1'b0;
        close_cut[i]        <= 1'b0;
        close_half[i]       <= 1'b0;
      end
    end else begin
      if (close_push) begin
        close_number[close_write]     <= event_number;
        close_push_count[close_write] <= event_push_count;
        close_last[close_write]       <= event_last;
        close_cut[close_write]        <= event_cut;
        close_half[close_write]       <= event_pixel_half;
        close_write                   <= !close_write;
      end
      if (close_pop) begin
        close_read <= !close_read;
      end
      close_count <= close_count + {1'b0, close_push} - {1'b0, close_pop};
    end
  end

  // CLOSE PASSES
  // A close at the head is folded into the push behind it. With no push behind
  // it and none being converted, it gets a pass of its own once the tail and
  // pixel pipelines have drained, and the sequencer holds any new push until
  // that pass is done.
  logic       head_close;
  logic       head_push;
  logic       behind_push;
  logic       fold_start;
  logic       alone_start;
  logic       pass_start;
  logic       fold_zero;
  logic       fold_half;
  logic [7:0] result_count;
  logic       push_done;
  logic [7:0] alone_index;
  logic       alone_issue;

  assign head_close  = task_count != 4'd0 && task_close[task_read];
  assign head_push   = task_count != 4'd0 && !task_close[task_read];
  assign behind_push = task_count >= 4'd2 && !task_close[task_next];

  assign fold_start  = head_close && behind_push && !fold_active && !alone_active;
  assign alone_start = head_close && !behind_push && !converting && !(event_valid && !event_close)
                    && !fold_active && !alone_active && !pipeline_busy && !pixel_busy;
  assign pass_start  = fold_start || alone_start;

  assign push_done   = result_valid && result_count == 8'd127;
  assign task_pop    = pass_start || push_done;
  assign close_pop   = pass_start;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      result_count <= 8'd0;
    end else if (result_valid) begin
      result_count <= push_done ? 8'd0 : result_count + 8'd1;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      fold_active <= 1'b0;
      fold_zero   <= 1'b0;
      fold_half   <= 1'b0;
    end else if (fold_start || alone_start) begin
      fold_active <= fold_start;
      fold_zero   <= close_push_count[close_read] == 16'd0;
      fold_half   <= close_half[close_read];
    end else if (push_done) begin
      fold_active <= 1'b0;
    end
  end

  // The pass of its own issues one isotope every other cycle, as the chain does
  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      alone_active <= 1'b0;
      alone_index  <= 8'd0;
    end else if (alone_start) begin
      alone_active <= 1'b1;
      alone_index  <= 8'd0;
    end else if (alone_active) begin
      alone_active <= alone_index != 8'd255;
      alone_index  <= alone_index + 8'd1;
    end
  end

  assign alone_issue = alone_active && !alone_index[0];
  assign seq_hold    = alone_active;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      queue_header_valid <= 1'b0;
      queue_number       <= 32'd0;
      queue_push_count   <= 16'd0;
      queue_last         <= 1'b0;
      queue_cut          <= 1'b0;
    end else begin
      queue_header_valid <= pass_start;
      if (pass_start) begin
        queue_number     <= close_number[close_read];
        queue_push_count <= close_push_count[close_read];
        queue_last       <= close_last[close_read];
        queue_cut        <= close_cut[close_read];
      end
    end
  end

  // PIPELINE INPUT
  logic        in_valid;
  logic [6:0]  in_index;
  logic [23:0] in_value;
  logic        in_recharge;
  logic        in_push;
  logic        in_member;
  logic        in_first;
  logic        in_half;
  logic        in_close_last;
  logic        in_zero;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      in_valid         <= 1'b0;
      in_index         <= 7'd0;
      in_value         <= 24'd0;
      in_recharge      <= 1'b0;
      in_push          <= 1'b0;
      in_member        <= 1'b0;
      in_first         <= 1'b0;
      in_half          <= 1'b0;
      in_close_last    <= 1'b0;
      in_zero          <= 1'b0;
      total_read       <= 1'b0;
      total_read_half  <= 1'b0;
      total_read_index <= 7'd0;
    end else begin
      in_valid         <= result_valid || alone_issue;
      in_index         <= alone_active ? alone_index[7:1] : result_index;
      in_value         <= alone_active ? 24'd0 : result_value;
      in_recharge      <= alone_active || fold_active;
      in_push          <= !alone_active;
      in_member        <= task_member[task_read];
      in_first         <= task_first[task_read];
      in_half          <= task_half[task_read];
      in_close_last    <= alone_active ? alone_index == 8'd254 : (fold_active && push_done);
      in_zero          <= fold_zero;
      total_read       <= (result_valid && fold_active && !fold_zero) || (alone_issue && !fold_zero);
      total_read_half  <= fold_half;
      total_read_index <= alone_active ? alone_index[7:1] : result_index;
    end
  end

  // MEMORY PORT
  // Reads and write-backs fall on alternate edges because the elements come
  // every other cycle and a write-back trails its read by seven cycles.
  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;
  logic [1:0]  memory_half_mask;
  logic [63:0] memory_read_data;
  logic [63:0] tail_word;
  logic        back_valid;
  logic [6:0]  back_index;
  logic [31:0] back_state;
  logic [7:0]  clear_word;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= back_valid || in_valid || clear_active || cfg_access;
      memory_write  <= back_valid || (!in_valid && (clear_active || cfg_write));
    end
  end

  always_ff @(posedge tail_clk) begin
    if (back_valid) begin
      memory_address   <= {1'b0, back_index};
      memory_data      <= back_state;
      memory_half_mask <= 2'b01;
    end else if (in_valid) begin
      memory_address   <= {1'b0, in_index};
      memory_data      <= back_state;
      memory_half_mask <= 2'b01;
    end else if (clear_active) begin
      memory_address   <= clear_word;
      memory_data      <= 32'd0;
      memory_half_mask <= 2'b11;
    end else begin
      memory_address   <= cfg_word;
      memory_data      <= cfg_wdata;
      memory_half_mask <= {cfg_high, !cfg_high};
    end
  end

  pxa_sram_sp256x64 u_tail_mem (
    .clk        (tail_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({memory_data, memory_data}),
    .write_mask ({{32{memory_half_mask[1]}}, {32{memory_half_mask[0]}}}),
    .read_data  (memory_read_data)
  );

  // Read data holds between reads, so it is captured on every enabled edge
  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      tail_word <= 64'd0;
    end else begin
      tail_word <= memory_read_data;
    end
  end

  // READ ALIGNMENT
  // The tail word and the closed pixel's total are both captured three
  // cycles after the pipeline input.
  logic        read1_valid;
  logic [6:0]  read1_index;
  logic [23:0] read1_value;
  logic [6:0]  read1_flags;
  logic        read2_valid;
  logic [6:0]  read2_index;
  logic [23:0] read2_value;
  logic [6:0]  read2_flags;
  logic        read3_valid;
  logic [6:0]  read3_index;
  logic [23:0] read3_value;
  logic [6:0]  read3_flags;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read1_index <= 7'd0;
      read1_value <= 24'd0;
      read1_flags <= 7'd0;
      read2_valid <= 1'b0;
      read2_index <= 7'd0;
      read2_value <= 24'd0;
      read2_flags <= 7'd0;
      read3_valid <= 1'b0;
      read3_index <= 7'd0;
      read3_value <= 24'd0;
      read3_flags <= 7'd0;
    end else begin
      read1_valid <= in_valid;
      read1_index <= in_index;
      read1_value <= in_value;
      read1_flags <= {in_zero, in_close_last, in_half, in_first, in_member, in_push, in_recharge};
      read2_valid <= read1_valid;
      read2_index <= read1_index;
      read2_value <= read1_value;
      read2_flags <= read1_flags;
      read3_valid <= read2_valid;
      read3_index <= read2_index;
      read3_value <= read2_value;
      read3_flags <= read2_flags;
    end
  end

  // RECHARGE
  // (P x b) >> 8 equals (P_high x b) << 8 plus (P_low x b) >> 8 exactly, so
  // the two 16x16 products and the state go through one three-input add.
  logic [31:0] closed_total;
  logic        charge_valid;
  logic [6:0]  charge_index;
  logic [23:0] charge_value;
  logic [4:0]  charge_flags;
  logic [31:0] charge_state;
  logic [15:0] charge_decay;
  logic [23:0] charge_low;
  logic [31:0] charge_high;
  logic [40:0] charge_sum;

  logic        state_valid;
  logic [6:0]  state_index;
  logic [23:0] state_value;
  logic [3:0]  state_flags;
  logic [31:0] state_recharged;
  logic [15:0] state_decay;

  // A pixel without pushes has never written its half, so its total is zero
  assign closed_total       = read3_flags[6] ? 32'd0 : total_value;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      charge_valid <= 1'b0;
      charge_index <= 7'd0;
      charge_value <= 24'd0;
      charge_flags <= 5'd0;
      charge_state <= 32'd0;
      charge_decay <= 16'd0;
      charge_low   <= 24'd0;
      charge_high  <= 32'd0;
    end else begin
      charge_valid <= read3_valid;
      charge_index <= read3_index;
      charge_value <= read3_value;
      charge_flags <= read3_flags[4:0];
      charge_state <= tail_word[31:0];
      charge_decay <= tail_word[47:32];
      charge_low   <= 24'(({16'd0, closed_total[15:0]} * {16'd0, tail_word[63:48]}) >> 8);
      charge_high  <= closed_total[31:16] * tail_word[63:48];
    end
  end

  assign charge_sum = {9'd0, charge_state} + {1'b0, charge_high, 8'd0} + {17'd0, charge_low};

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      state_valid     <= 1'b0;
      state_index     <= 7'd0;
      state_value     <= 24'd0;
      state_flags     <= 4'd0;
      state_recharged <= 32'd0;
      state_decay     <= 16'd0;
    end else begin
      state_valid <= charge_valid;
      state_index <= charge_index;
      state_value <= charge_value;
      state_flags <= charge_flags[4:1];
      state_decay <= charge_decay;
      if (!charge_flags[0]) begin
        state_recharged <= charge_state;
      end else if (charge_sum[40:32] != 9'd0) begin
        state_recharged <= 32'hFFFF_FFFF;
      end else begin
        state_recharged <= charge_sum[31:0];
      end
    end
  end

  // QUEUE COPY
  logic queue_last_total;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      queue_total_valid <= 1'b0;
      queue_total_index <= 7'd0;
      queue_total       <= 32'd0;
      queue_last_total  <= 1'b0;
      queue_done        <= 1'b0;
    end else begin
      queue_total_valid <= read3_valid && read3_flags[0];
      queue_total_index <= read3_index;
      queue_total       <= closed_total;
      queue_last_total  <= read3_valid && read3_flags[5];
      queue_done        <= queue_last_total;
    end
  end

  // SUBTRACT AND DECAY
  logic [24:0] difference;
  logic        decay_valid;
  logic [6:0]  decay_index;
  logic        decay_push;
  logic [31:0] decay_state;
  logic [15:0] decay_low;
  logic [31:0] decay_high;

  assign difference        = {1'b0, state_value} - {1'b0, state_recharged[31:8]};

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      add_valid <= 1'b0;
      add_first <= 1'b0;
      add_half  <= 1'b0;
      add_index <= 7'd0;
      add_value <= 24'd0;
    end else begin
      add_valid <= state_valid && state_flags[0] && state_flags[1];
      add_first <= state_flags[2];
      add_half  <= state_flags[3];
      add_index <= state_index;
      add_value <= difference[24] ? 24'd0 : difference[23:0];
    end
  end

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      decay_valid <= 1'b0;
      decay_index <= 7'd0;
      decay_push  <= 1'b0;
      decay_state <= 32'd0;
      decay_low   <= 16'd0;
      decay_high  <= 32'd0;
    end else begin
      decay_valid <= state_valid;
      decay_index <= state_index;
      decay_push  <= state_flags[0];
      decay_state <= state_recharged;
      decay_low   <= 16'(({16'd0, state_recharged[15:0]} * {16'd0, state_decay}) >> 16);
      decay_high  <= state_recharged[31:16] * state_decay;
    end
  end

  // (T x a) >> 16 equals T_high x a plus (T_low x a) >> 16 exactly
  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      back_valid <= 1'b0;
      back_index <= 7'd0;
      back_state <= 32'd0;
    end else begin
      back_valid <= decay_valid;
      back_index <= decay_index;
      back_state <= decay_push ? decay_high + {16'd0, decay_low} : decay_state;
    end
  end

  assign pipeline_busy = in_valid || read1_valid || read2_valid || read3_valid || charge_valid
                      || state_valid || decay_valid || back_valid || memory_enable
                      || queue_total_valid || queue_last_total || add_valid;

  // CLEAR
  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_word   <= 8'd0;
      clear_tail   <= 1'b0;
    end else begin
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_word   <= 8'd0;
      end else if (clear_active) begin
        clear_active <= clear_word != 8'd255;
        clear_word   <= clear_word + 8'd1;
      end
      clear_tail <= clear_active;
    end
  end

  assign tail_clear_busy = clear_active || clear_tail;

  // REGISTER ACCESS
  logic [2:0] cfg_high_stage;

  always_ff @(posedge tail_clk) begin
    if (!rst_n) begin
      cfg_stage      <= 3'd0;
      cfg_high_stage <= 3'd0;
    end else begin
      cfg_stage      <= {cfg_stage[1:0], cfg_access && !in_valid && !back_valid && !clear_active};
      cfg_high_stage <= {cfg_high_stage[1:0], cfg_high};
    end
  end

  assign tail_cfg_done  = cfg_stage[2];
  assign tail_cfg_rdata = !cfg_stage[2]      ? 32'd0
                        : cfg_high_stage[2]  ? tail_word[63:32]
                        :                      tail_word[31:0];

  assign busy = (task_count != 4'd0) || fold_active || alone_active || pipeline_busy || tail_clear_busy;

  // ASSERTIONS
  assert property (@(posedge tail_clk) disable iff (!rst_n) !(back_valid && in_valid));
  assert property (@(posedge tail_clk) disable iff (!rst_n) result_valid |-> head_push && !alone_active);
  assert property (@(posedge tail_clk) disable iff (!rst_n) result_valid |=> !result_valid);
  assert property (@(posedge tail_clk) disable iff (!rst_n) task_push && !task_pop |-> task_count != 4'(TASKS));
  assert property (@(posedge tail_clk) disable iff (!rst_n) close_push && !close_pop |-> close_count != 2'(CLOSES));
  assert property (@(posedge tail_clk) disable iff (!rst_n) fold_start |-> task_first[task_next] || !task_member[task_next]);
  assert property (@(posedge tail_clk) disable iff (!rst_n) cfg_access |-> !in_valid && !back_valid && !clear_active);

endmodule
