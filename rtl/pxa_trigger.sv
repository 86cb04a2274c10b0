// Laser trigger: edge detection, hold-off, latency match and pixel events.
module pxa_trigger (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        laser_trig,
  input  logic        run,

  input  logic        push_accept,
  input  logic        vector_done,
  input  logic        vector_done_half,
  input  logic        vector_done_cut,

  output logic        event_valid,
  output logic        event_close,
  output logic        event_half,
  output logic        event_member,
  output logic        event_first,
  output logic        event_pixel_half,
  output logic [31:0] event_number,
  output logic [15:0] event_push_count,
  output logic        event_last,
  output logic        event_cut,
  output logic        converting,

  output logic        trigger_ignored,
  output logic        pixel_closed,
  output logic        busy
);

  localparam int          DELAY   = 11;
  localparam logic [12:0] HOLDOFF = 13'd6760;

  typedef struct packed {
    logic        close;
    logic        half;
    logic        member;
    logic        first;
    logic        pixel_half;
    logic [31:0] number;
    logic [15:0] push_count;
    logic        last;
    logic        cut;
  } event_t;

  // EDGE DETECT
  logic trigger_level;
  logic trigger_previous;
  logic trigger_edge;

  pxa_sync u_trigger_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (laser_trig),
    .q     (trigger_level)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_previous <= 1'b0;
    end else begin
      trigger_previous <= trigger_level;
    end
  end

  assign trigger_edge = trigger_level && !trigger_previous;

  // LATENCY MATCH
  // The edge is judged 13 cycles after t_trig, in the same cycle as the
  // vector_done of a push that ended at t_trig, so that push still joins the
  // closing pixel and a push that ended one cycle later joins the new one.
  logic [DELAY-1:0] edge_delay;
  logic             trigger_due;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      edge_delay <= '0;
    end else begin
      edge_delay <= {edge_delay[DELAY-2:0], trigger_edge};
    end
  end

  assign trigger_due = edge_delay[DELAY-1];

  // HOLD-OFF
  logic [12:0] holdoff;
  logic        holdoff_done;
  logic        accept;
  logic        ignore;

  assign holdoff_done = holdoff == 13'd0;
  assign accept       = trigger_due && run && holdoff_done;
  assign ignore       = trigger_due && run && !holdoff_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff <= 13'd0;
    end else if (accept) begin
      holdoff <= HOLDOFF - 13'd1;
    end else if (!holdoff_done) begin
      holdoff <= holdoff - 13'd1;
    end
  end

  // PUSHES IN CONVERSION
  logic [1:0] pending_pushes;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_pushes <= 2'd0;
    end else begin
      pending_pushes <= pending_pushes + {1'b0, push_accept} - {1'b0, vector_done};
    end
  end

  // RUN START AND STOP
  // A marker accepted just before run fell is reported a few cycles late, so
  // the closing pixel waits for run to stay low for three cycles.
  logic [1:0] stop_count;
  logic       run_start;
  logic       stopped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_count <= 2'd3;
    end else if (run) begin
      stop_count <= 2'd0;
    end else if (stop_count != 2'd3) begin
      stop_count <= stop_count + 2'd1;
    end
  end

  assign run_start = run && stop_count != 2'd0;
  assign stopped   = !run && stop_count == 2'd3;

  // OPEN PIXEL
  logic        pixel_open;
  logic        pixel_half;
  logic [31:0] pixel_number;
  logic [15:0] pixel_pushes;
  logic        pixel_cut;
  logic        member_push;
  logic [15:0] pushes_after;
  logic        cut_after;
  logic        last_close;
  logic        trigger_close;
  logic        close;

  assign member_push  = vector_done && pixel_open;
  assign pushes_after = (member_push && pixel_pushes != 16'hFFFF) ? pixel_pushes + 16'd1 : pixel_pushes;
  assign cut_after    = pixel_cut || (member_push && vector_done_cut);

  // run is set again only once the engine is idle, so the last close is done by then
  assign last_close    = pixel_open && stopped && pending_pushes == 2'd0;
  assign trigger_close = pixel_open && accept && !run_start;
  assign close         = last_close || trigger_close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pixel_open   <= 1'b0;
      pixel_half   <= 1'b1;
      pixel_number <= 32'd0;
      pixel_pushes <= 16'd0;
      pixel_cut    <= 1'b0;
    end else begin
      pixel_open <= accept || (pixel_open && !last_close);
      if (accept) begin
        pixel_half   <= !pixel_half;
        pixel_number <= trigger_close ? pixel_number + 32'd1 : 32'd0;
        pixel_pushes <= 16'd0;
        pixel_cut    <= 1'b0;
      end else begin
        pixel_pushes <= pushes_after;
        pixel_cut    <= cut_after;
      end
    end
  end

  // EVENT ORDER
  // A push and a close can fall in one cycle. The push goes first and the
  // close waits one cycle in the spare entry.
  event_t push_event;
  event_t close_event;
  event_t waiting_event;
  event_t sent_event;
  logic   waiting_valid;

  always_comb begin
    push_event            = '0;
    push_event.half       = vector_done_half;
    push_event.member     = pixel_open;
    push_event.first      = pixel_open && pixel_pushes == 16'd0;
    push_event.pixel_half = pixel_half;

    close_event            = '0;
    close_event.close      = 1'b1;
    close_event.pixel_half = pixel_half;
    close_event.number     = pixel_number;
    close_event.push_count = pushes_after;
    close_event.last       = last_close;
    close_event.cut        = cut_after;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_valid   <= 1'b0;
      sent_event    <= '0;
      waiting_valid <= 1'b0;
      waiting_event <= '0;
    end else if (waiting_valid) begin
      event_valid   <= 1'b1;
      sent_event    <= waiting_event;
      waiting_valid <= vector_done || close;
      waiting_event <= vector_done ? push_event : close_event;
    end else if (vector_done) begin
      event_valid   <= 1'b1;
      sent_event    <= push_event;
      waiting_valid <= close;
      waiting_event <= close_event;
    end else if (close) begin
      event_valid   <= 1'b1;
      sent_event    <= close_event;
      waiting_valid <= 1'b0;
      waiting_event <= '0;
    end else begin
      event_valid   <= 1'b0;
      sent_event    <= '0;
      waiting_valid <= 1'b0;
      waiting_event <= '0;
    end
  end

  assign event_close      = sent_event.close;
  assign event_half       = sent_event.half;
  assign event_member     = sent_event.member;
  assign event_first      = sent_event.first;
  assign event_pixel_half = sent_event.pixel_half;
  assign event_number     = sent_event.number;
  assign event_push_count = sent_event.push_count;
  assign event_last       = sent_event.last;
  assign event_cut        = sent_event.cut;

  assign converting = pending_pushes != 2'd0 || (waiting_valid && !waiting_event.close);
  assign busy       = pixel_open || converting || waiting_valid || event_valid;

  // COUNTER PULSES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_ignored <= 1'b0;
      pixel_closed    <= 1'b0;
    end else begin
      trigger_ignored <= ignore;
      pixel_closed    <= close;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n) !(waiting_valid && vector_done && close));
  assert property (@(posedge clk) disable iff (!rst_n) !(vector_done && pending_pushes == 2'd0));
  assert property (@(posedge clk) disable iff (!rst_n) !(push_accept && !vector_done && pending_pushes == 2'd3));

endmodule
