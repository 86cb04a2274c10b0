// Output queue: eight pixel slots and the pixel stream.
module pxa_outq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        queue_header_valid,
  input  logic [31:0] queue_number,
  input  logic [15:0] queue_push_count,
  input  logic        queue_last,
  input  logic        queue_cut,
  input  logic        queue_total_valid,
  input  logic [6:0]  queue_total_index,
  input  logic [31:0] queue_total,
  input  logic        queue_done,
  output logic        dropped,

  output logic [63:0] pix_data,
  output logic        pix_valid,
  output logic        pix_last,
  input  logic        pix_ready
);

  localparam int SLOTS = 8;

  logic queue_clk;
  logic clock_enable;

  // SLOTS
  // Slots fill and leave in close order. A slot is counted as used from its
  // header and as complete from its last total.
  logic [31:0] slot_number     [SLOTS];
  logic [15:0] slot_push_count [SLOTS];
  logic        slot_last       [SLOTS];
  logic        slot_cut        [SLOTS];
  logic [2:0]  write_slot;
  logic [2:0]  read_slot;
  logic [3:0]  used;
  logic [3:0]  complete;
  logic        accepting;
  logic        allocate;
  logic        frame_end;
  logic        frame_done;

  // STREAM STATE
  logic        frame_active;
  logic        header_sent;
  logic [5:0]  next_word;
  logic [6:0]  issue_word;
  logic        take;
  logic        load;
  logic        frame_start;
  logic        header_ready;

  // READ PORTS
  // Each memory is read on both ports, A and B taking turns, and every read
  // is captured on the second edge after it or later. A write on port A
  // between a read and its capture leaves the read data as it is.
  logic        issue_a;
  logic        issue_b;
  logic        issue_ok_a;
  logic        issue_ok_b;
  logic        a_issued;
  logic [5:0]  a_issued_word;
  logic        a_waiting;
  logic        a_aged;
  logic [5:0]  a_waiting_word;
  logic        a_full;
  logic [5:0]  a_word;
  logic        capture_a;
  logic        move_a;
  logic [5:0]  b_issued_word;
  logic        b_waiting;
  logic        b_aged;
  logic [5:0]  b_waiting_word;
  logic        b_full;
  logic [5:0]  b_word;
  logic        capture_b;
  logic        move_b;

  logic        total_write;

  // MEMORY PORTS
  logic        held_valid;
  logic        held_odd;
  logic [8:0]  held_address;
  logic [31:0] held_total;
  logic        write_now;
  logic        even_a_enable;
  logic        odd_a_enable;
  logic        a_write;
  logic [8:0]  a_address;
  logic [31:0] a_write_data;
  logic [31:0] even_a_dout;
  logic [31:0] odd_a_dout;
  logic        b_enable;
  logic [8:0]  b_address;
  logic [31:0] even_b_dout;
  logic [31:0] odd_b_dout;

  assign clock_enable = !rst_n
                     || queue_header_valid
                     || queue_total_valid
                     || queue_done
                     || dropped
                     || (complete != 4'd0)
                     || frame_active
                     || frame_done
                     || pix_valid
                     || a_issued
                     || a_waiting
                     || b_waiting
                     || a_full
                     || b_full
                     || held_valid
                     || even_a_enable
                     || odd_a_enable;

  pxa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  // SLOT BOOKKEEPING
  // A slot is freed the cycle after its last beat is loaded, which keeps the
  // ready input away from the counters.
  assign allocate  = queue_header_valid && used != 4'(SLOTS);
  assign frame_end = load && header_sent && next_word == 6'd63;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      write_slot <= 3'd0;
      read_slot  <= 3'd0;
      used       <= 4'd0;
      complete   <= 4'd0;
      accepting  <= 1'b0;
      dropped    <= 1'b0;
      frame_done <= 1'b0;
    end else begin
      dropped    <= queue_header_valid && !allocate;
      frame_done <= frame_end;
      if (queue_header_valid) begin
        accepting <= allocate;
      end else if (queue_done) begin
        accepting <= 1'b0;
      end
      if (queue_done && accepting) begin
        write_slot <= write_slot + 3'd1;
      end
      if (frame_done) begin
        read_slot <= read_slot + 3'd1;
      end
      used     <= used + {3'd0, allocate} - {3'd0, frame_done};
      complete <= complete + {3'd0, queue_done && accepting} - {3'd0, frame_done};
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_number[s]     <= 32'd0;
        slot_push_count[s] <= 16'd0;
        slot_last[s]       <= 1'b0;
        slot_cut[s]        <= 1'b0;
      end
    end else if (allocate) begin
      slot_number[write_slot]     <= queue_number;
      slot_push_count[write_slot] <= queue_push_count;
      slot_last[write_slot]       <= queue_last;
      slot_cut[write_slot]        <= queue_cut;
    end
  end

  // PORT A WRITES AND READS

  // Totals pass through a holding register and are written when port A is
  // not reading, at most one cycle later. They come every other cycle at
  // most, and a read leaves the next cycle free, so none is overwritten and
  // the reads keep their rate.
  assign total_write = queue_total_valid && accepting;
  assign write_now   = held_valid && !issue_a;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      held_valid   <= 1'b0;
      held_odd     <= 1'b0;
      held_address <= 9'd0;
      held_total   <= 32'd0;
    end else begin
      held_valid <= total_write || (held_valid && !write_now);
      if (total_write) begin
        held_odd     <= queue_total_index[0];
        held_address <= {write_slot, queue_total_index[6:1]};
        held_total   <= queue_total;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      even_a_enable <= 1'b0;
      odd_a_enable  <= 1'b0;
      a_write       <= 1'b0;
    end else begin
      even_a_enable <= (write_now && !held_odd) || issue_a;
      odd_a_enable  <= (write_now && held_odd) || issue_a;
      a_write       <= write_now;
    end
  end

  always_ff @(posedge queue_clk) begin
    a_address    <= write_now ? held_address : {read_slot, issue_word[5:0]};
    a_write_data <= held_total;
  end

  // PORT B READS

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      b_enable <= 1'b0;
    end else begin
      b_enable <= issue_b;
    end
  end

  always_ff @(posedge queue_clk) begin
    b_address <= {read_slot, issue_word[5:0]};
  end

  pxa_sram_dp512x32 u_even_mem (
    .clk          (queue_clk),
    .a_enable     (even_a_enable),
    .a_write      (a_write),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_write_mask (32'hFFFF_FFFF),
    .a_read_data  (even_a_dout),
    .b_enable     (b_enable),
    .b_write      (1'b0),
    .b_address    (b_address),
    .b_write_data (32'd0),
    .b_write_mask (32'd0),
    .b_read_data  (even_b_dout)
  );

  pxa_sram_dp512x32 u_odd_mem (
    .clk          (queue_clk),
    .a_enable     (odd_a_enable),
    .a_write      (a_write),
    .a_address    (a_address),
    .a_write_data (a_write_data),
    .a_write_mask (32'hFFFF_FFFF),
    .a_read_data  (odd_a_dout),
    .b_enable     (b_enable),
    .b_write      (1'b0),
    .b_address    (b_address),
    .b_write_data (32'd0),
    .b_write_mask (32'd0),
    .b_read_data  (odd_b_dout)
  );

  // READ SCHEDULE
  // A read is issued only when the data of the port's previous read will have
  // been captured by the edge that performs the new read.
  assign take   = !pix_valid || pix_ready;
  assign move_a = take && frame_active && header_sent && a_full && a_word == next_word;
  assign move_b = take && frame_active && header_sent && b_full && b_word == next_word;

  assign capture_a = a_waiting && a_aged && (!a_full || move_a);
  assign capture_b = b_waiting && b_aged && (!b_full || move_b);

  assign issue_ok_b = !b_enable && (!b_waiting || capture_b || !b_full || move_b);
  assign issue_ok_a = !a_issued && (!a_waiting || capture_a || !a_full || move_a);

  assign issue_a = frame_active && !issue_word[6] && issue_ok_a;
  assign issue_b = frame_active && !issue_word[6] && issue_ok_b && !issue_a;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      a_issued       <= 1'b0;
      a_issued_word  <= 6'd0;
      a_waiting      <= 1'b0;
      a_aged         <= 1'b0;
      a_waiting_word <= 6'd0;
      a_full         <= 1'b0;
      a_word         <= 6'd0;
    end else begin
      a_issued <= issue_a;
      if (issue_a) begin
        a_issued_word <= issue_word[5:0];
      end
      if (a_issued) begin
        a_waiting      <= 1'b1;
        a_aged         <= 1'b0;
        a_waiting_word <= a_issued_word;
      end else if (capture_a) begin
        a_waiting <= 1'b0;
      end else if (a_waiting) begin
        a_aged <= 1'b1;
      end
      if (capture_a) begin
        a_full <= 1'b1;
        a_word <= a_waiting_word;
      end else if (move_a) begin
        a_full <= 1'b0;
      end
    end
  end

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      b_issued_word  <= 6'd0;
      b_waiting      <= 1'b0;
      b_aged         <= 1'b0;
      b_waiting_word <= 6'd0;
      b_full         <= 1'b0;
      b_word         <= 6'd0;
    end else begin
      if (issue_b) begin
        b_issued_word <= issue_word[5:0];
      end
      if (b_enable) begin
        b_waiting      <= 1'b1;
        b_aged         <= 1'b0;
        b_waiting_word <= b_issued_word;
      end else if (capture_b) begin
        b_waiting <= 1'b0;
      end else if (b_waiting) begin
        b_aged <= 1'b1;
      end
      if (capture_b) begin
        b_full <= 1'b1;
        b_word <= b_waiting_word;
      end else if (move_b) begin
        b_full <= 1'b0;
      end
    end
  end

  // CAPTURE REGISTERS
  // These are two-cycle paths from the macros' clock pins. They load only on
  // a capture, two or more edges after the read.
  logic [31:0] even_read_data_a;
  logic [31:0] odd_read_data_a;
  logic [31:0] even_read_data_b;
  logic [31:0] odd_read_data_b;

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      even_read_data_a <= 32'd0;
      odd_read_data_a  <= 32'd0;
      even_read_data_b <= 32'd0;
      odd_read_data_b  <= 32'd0;
    end else begin
      if (capture_a) begin
        even_read_data_a <= even_a_dout;
        odd_read_data_a  <= odd_a_dout;
      end
      if (capture_b) begin
        even_read_data_b <= even_b_dout;
        odd_read_data_b  <= odd_b_dout;
      end
    end
  end

  // FRAME
  // The header waits for the first words so that the beats follow it without a gap
  assign frame_start = !frame_active && !frame_done && complete != 4'd0;
  assign header_ready = a_full || b_full || capture_a || capture_b;
  assign load        = take && frame_active && ((!header_sent && header_ready) || move_a || move_b);

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      frame_active <= 1'b0;
      header_sent  <= 1'b0;
      next_word    <= 6'd0;
      issue_word   <= 7'd0;
    end else begin
      if (frame_start) begin
        frame_active <= 1'b1;
        header_sent  <= 1'b0;
        next_word    <= 6'd0;
        issue_word   <= 7'd0;
      end else begin
        if (frame_end) begin
          frame_active <= 1'b0;
        end
        if (load && !header_sent) begin
          header_sent <= 1'b1;
        end else if (load) begin
          next_word <= next_word + 6'd1;
        end
        if (issue_a || issue_b) begin
          issue_word <= issue_word + 7'd1;
        end
      end
    end
  end

  // STREAM OUTPUT
  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_last  <= 1'b0;
      pix_data  <= 64'd0;
    end else if (take) begin
      pix_valid <= load;
      pix_last  <= frame_end;
      if (!header_sent) begin
        pix_data <= {14'd0, slot_cut[read_slot], slot_last[read_slot], slot_push_count[read_slot], slot_number[read_slot]};
      end else if (move_a) begin
        pix_data <= {odd_read_data_a, even_read_data_a};
      end else begin
        pix_data <= {odd_read_data_b, even_read_data_b};
      end
    end
  end

  // ASSERTIONS
  // Port B makes no access between a read and the capture of its data
  assert property (@(posedge queue_clk) disable iff (!rst_n) b_enable |=> !b_enable);
  assert property (@(posedge queue_clk) disable iff (!rst_n) b_enable && b_waiting |-> capture_b);
  assert property (@(posedge queue_clk) disable iff (!rst_n) capture_b |-> b_waiting && b_aged);
  assert property (@(posedge queue_clk) disable iff (!rst_n) a_issued && a_waiting |-> capture_a);
  assert property (@(posedge queue_clk) disable iff (!rst_n) pix_valid && !pix_ready |=> $stable(pix_data) && $stable(pix_last) && pix_valid);
  assert property (@(posedge queue_clk) disable iff (!rst_n) total_write && held_valid |-> write_now);

endmodule
