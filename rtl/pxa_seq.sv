// MAC sequencer: streams each complete vector to the lanes once per row group.
module pxa_seq (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        event_valid,
  input  logic        event_close,
  input  logic        event_half,
  input  logic        hold,            // a close pass of its own is using the tail memory

  output logic        vec_read,
  output logic        vec_read_half,
  output logic [6:0]  vec_read_index,
  input  logic [23:0] vec_element,
  output logic        vec_release,
  output logic        vec_release_half,

  output logic        element_valid,
  output logic [23:0] element_value,
  output logic        element_last,
  output logic [2:0]  element_group,
  output logic        read_valid,
  output logic [7:0]  read_word,

  output logic        push_cycles_valid,
  output logic [15:0] push_cycles,
  output logic        busy
);

  // PUSH QUEUE
  // Entry 0 is the push being streamed or the next to start. Each entry counts
  // the cycles since its push event.
  logic        entry_valid  [2];
  logic        entry_half   [2];
  logic [15:0] entry_cycles [2];

  logic        push;
  logic        pop;
  logic        start;
  logic        start_half;
  logic [2:0]  read_group;
  logic        last_read;

  assign push      = event_valid && !event_close;
  assign last_read = vec_read && vec_read_index == 7'd127 && read_group == 3'd7;
  assign pop       = last_read;

  assign start      = !hold && (last_read ? entry_valid[1] : (!vec_read && entry_valid[0]));
  assign start_half = last_read ? entry_half[1] : entry_half[0];

  function automatic logic [15:0] count_up(input logic [15:0] cycles);
    return (cycles == 16'hFFFF) ? cycles : cycles + 16'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid[0]  <= 1'b0;
      entry_valid[1]  <= 1'b0;
      entry_half[0]   <= 1'b0;
      entry_half[1]   <= 1'b0;
      entry_cycles[0] <= 16'd0;
      entry_cycles[1] <= 16'd0;
    end else if (pop) begin
      entry_valid[0]  <= entry_valid[1] || push;
      entry_half[0]   <= entry_valid[1] ? entry_half[1] : event_half;
      entry_cycles[0] <= entry_valid[1] ? count_up(entry_cycles[1]) : 16'd1;
      entry_valid[1]  <= entry_valid[1] && push;
      entry_half[1]   <= event_half;
      entry_cycles[1] <= 16'd1;
    end else begin
      if (push && !entry_valid[0]) begin
        entry_valid[0]  <= 1'b1;
        entry_half[0]   <= event_half;
        entry_cycles[0] <= 16'd1;
      end else if (entry_valid[0]) begin
        entry_cycles[0] <= count_up(entry_cycles[0]);
      end
      if (push && entry_valid[0]) begin
        entry_valid[1]  <= 1'b1;
        entry_half[1]   <= event_half;
        entry_cycles[1] <= 16'd1;
      end else if (entry_valid[1]) begin
        entry_cycles[1] <= count_up(entry_cycles[1]);
      end
    end
  end

  // VECTOR READS
  logic       next_read;
  logic [6:0] next_index;
  logic [2:0] next_group;
  logic       next_half;

  always_comb begin
    next_read  = vec_read;
    next_index = vec_read_index;
    next_group = read_group;
    next_half  = vec_read_half;
    if (start) begin
      next_read  = 1'b1;
      next_index = 7'd0;
      next_group = 3'd0;
      next_half  = start_half;
    end else if (last_read) begin
      next_read  = 1'b0;
    end else if (vec_read) begin
      next_index = vec_read_index + 7'd1;
      next_group = (vec_read_index == 7'd127) ? read_group + 3'd1 : read_group;
    end
  end

  // A matrix word serves four elements and is read three cycles ahead of the
  // first of them, which is the vector buffer's latency plus this unit's
  // element register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vec_read         <= 1'b0;
      read_group       <= 3'd0;
      vec_release      <= 1'b0;
      vec_release_half <= 1'b0;
      read_valid       <= 1'b0;
      read_word        <= 8'd0;
    end else begin
      vec_read    <= next_read;
      read_group  <= next_group;
      vec_release <= next_read && next_index == 7'd127 && next_group == 3'd7;
      if (start) begin
        vec_release_half <= start_half;
      end
      read_valid  <= next_read && next_index[1:0] == 2'd0;
      read_word   <= {next_group, next_index[6:2]};
    end
  end

  // These drive the vector buffer's address pins and have no reset
  always_ff @(posedge clk) begin
    vec_read_half  <= next_half;
    vec_read_index <= next_index;
  end

  // ELEMENT ALIGNMENT
  logic       delay1_valid;
  logic       delay1_last;
  logic [2:0] delay1_group;
  logic       delay2_valid;
  logic       delay2_last;
  logic [2:0] delay2_group;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay1_valid   <= 1'b0;
      delay1_last    <= 1'b0;
      delay1_group   <= 3'd0;
      delay2_valid   <= 1'b0;
      delay2_last    <= 1'b0;
      delay2_group   <= 3'd0;
      element_valid  <= 1'b0;
      element_value  <= 24'd0;
      element_last   <= 1'b0;
      element_group  <= 3'd0;
    end else begin
      delay1_valid   <= vec_read;
      delay1_last    <= vec_read && vec_read_index == 7'd127;
      delay1_group   <= read_group;
      delay2_valid   <= delay1_valid;
      delay2_last    <= delay1_last;
      delay2_group   <= delay1_group;
      element_valid  <= delay2_valid;
      element_value  <= vec_element;
      element_last   <= delay2_valid && delay2_last;
      element_group  <= delay2_group;
    end
  end

  // PUSH CYCLES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      push_cycles_valid <= 1'b0;
      push_cycles       <= 16'd0;
    end else begin
      push_cycles_valid <= last_read;
      if (last_read) begin
        push_cycles <= entry_cycles[0];
      end
    end
  end

  assign busy = vec_read || entry_valid[0] || delay1_valid || delay2_valid || element_valid;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) push && !pop |-> !entry_valid[1]);
  assert property (@(posedge clk) disable iff (!rst_n) vec_read |-> entry_valid[0]);

endmodule
