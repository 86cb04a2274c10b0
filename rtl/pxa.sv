// Bologna-PXA pixel assembler, top level.
module pxa (
  // CORE CLOCK AND SAMPLES
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic [255:0] smp_data,
  input  logic         smp_valid,
  input  logic         smp_push,

  // PIXEL STREAM
  output logic [63:0]  pix_data,
  output logic         pix_valid,
  output logic         pix_last,
  input  logic         pix_ready,

  // APB
  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // LASER TRIGGER
  input  logic         laser_trig,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Chains are stitched after placement
  assign scan_out = '0;

  logic unused_scan_in;
  assign unused_scan_in = ^scan_in;

  // RESETS

  logic core_reset_n;
  logic apb_reset_n;

  pxa_reset_sync u_core_reset (
    .clk         (core_clk),
    .raw_reset_n (core_rst_n),
    .scan_mode   (scan_mode),
    .reset_n     (core_reset_n)
  );

  pxa_reset_sync u_apb_reset (
    .clk         (pclk),
    .raw_reset_n (presetn),
    .scan_mode   (scan_mode),
    .reset_n     (apb_reset_n)
  );

  // APB CROSSING

  logic        request;
  logic [15:2] held_address;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        acknowledge;
  logic [31:0] response_rdata;
  logic        response_error;

  pxa_apb u_apb (
    .clk            (pclk),
    .rst_n          (apb_reset_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .core_reset_n   (core_reset_n),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_wdata     (held_wdata),
    .acknowledge    (acknowledge),
    .response_rdata (response_rdata),
    .response_error (response_error)
  );

  // REGISTERS

  logic        run;
  logic [7:0]  baseline;
  logic [7:0]  peak_threshold;
  logic        engine_idle;
  logic        clear_start;

  logic        cfg_valid;
  logic        cfg_write;
  logic [1:0]  cfg_target;
  logic [11:0] cfg_word;
  logic        cfg_high;
  logic [31:0] cfg_wdata;

  logic        window_cfg_done;
  logic [31:0] window_cfg_rdata;
  logic        tail_cfg_done;
  logic [31:0] tail_cfg_rdata;
  logic        pixel_cfg_done;
  logic [31:0] pixel_cfg_rdata;
  logic        matrix_cfg_done;
  logic [31:0] matrix_cfg_rdata;

  logic        window_clear_busy;
  logic        tail_clear_busy;
  logic        matrix_clear_busy;

  logic        push_accept;
  logic        push_accept_half;
  logic        overrun;
  logic        vector_done;
  logic        vector_done_half;
  logic        vector_done_cut;
  logic        trigger_ignored;
  logic        pixel_closed;
  logic        pixel_dropped;
  logic        push_cycles_valid;
  logic [15:0] push_cycles;

  pxa_regs u_regs (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .request           (request),
    .held_address      (held_address),
    .held_write        (held_write),
    .held_wdata        (held_wdata),
    .acknowledge       (acknowledge),
    .response_rdata    (response_rdata),
    .response_error    (response_error),
    .run               (run),
    .baseline          (baseline),
    .peak_threshold    (peak_threshold),
    .engine_idle       (engine_idle),
    .push_accept       (push_accept),
    .push_cut          (vector_done & vector_done_cut),
    .overrun           (overrun),
    .trigger_ignored   (trigger_ignored),
    .pixel_closed      (pixel_closed),
    .pixel_dropped     (pixel_dropped),
    .push_cycles_valid (push_cycles_valid),
    .push_cycles       (push_cycles),
    .clear_start       (clear_start),
    .window_clear_busy (window_clear_busy),
    .tail_clear_busy   (tail_clear_busy),
    .matrix_clear_busy (matrix_clear_busy),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_target        (cfg_target),
    .cfg_word          (cfg_word),
    .cfg_high          (cfg_high),
    .cfg_wdata         (cfg_wdata),
    .window_cfg_done   (window_cfg_done),
    .window_cfg_rdata  (window_cfg_rdata),
    .tail_cfg_done     (tail_cfg_done),
    .tail_cfg_rdata    (tail_cfg_rdata),
    .pixel_cfg_done    (pixel_cfg_done),
    .pixel_cfg_rdata   (pixel_cfg_rdata),
    .matrix_cfg_done   (matrix_cfg_done),
    .matrix_cfg_rdata  (matrix_cfg_rdata)
  );

  // CONVERTER AND VECTOR BUFFER

  logic [1:0]  half_free;
  logic        vec_write;
  logic        vec_write_half;
  logic [6:0]  vec_write_index;
  logic [23:0] vec_write_value;
  logic        vec_read;
  logic        vec_read_half;
  logic [6:0]  vec_read_index;
  logic [23:0] vec_element;
  logic        vec_release;
  logic        vec_release_half;
  logic        conv_busy;

  pxa_conv u_conv (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .smp_data          (smp_data),
    .smp_valid         (smp_valid),
    .smp_push          (smp_push),
    .run               (run),
    .baseline          (baseline),
    .peak_threshold    (peak_threshold),
    .half_free         (half_free),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_target        (cfg_target),
    .cfg_word          (cfg_word),
    .cfg_high          (cfg_high),
    .cfg_wdata         (cfg_wdata),
    .window_cfg_done   (window_cfg_done),
    .window_cfg_rdata  (window_cfg_rdata),
    .clear_start       (clear_start),
    .window_clear_busy (window_clear_busy),
    .vec_write         (vec_write),
    .vec_write_half    (vec_write_half),
    .vec_write_index   (vec_write_index),
    .vec_write_value   (vec_write_value),
    .push_accept       (push_accept),
    .push_accept_half  (push_accept_half),
    .overrun           (overrun),
    .vector_done       (vector_done),
    .vector_done_half  (vector_done_half),
    .vector_done_cut   (vector_done_cut),
    .busy              (conv_busy)
  );

  pxa_vecbuf u_vecbuf (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .vec_write        (vec_write),
    .vec_write_half   (vec_write_half),
    .vec_write_index  (vec_write_index),
    .vec_write_value  (vec_write_value),
    .push_accept      (push_accept),
    .push_accept_half (push_accept_half),
    .vec_read         (vec_read),
    .vec_read_half    (vec_read_half),
    .vec_read_index   (vec_read_index),
    .vec_element      (vec_element),
    .vec_release      (vec_release),
    .vec_release_half (vec_release_half),
    .half_free        (half_free)
  );

  // TRIGGER AND EVENTS

  logic        event_valid;
  logic        event_close;
  logic        event_half;
  logic        event_member;
  logic        event_first;
  logic        event_pixel_half;
  logic [31:0] event_number;
  logic [15:0] event_push_count;
  logic        event_last;
  logic        event_cut;
  logic        converting;
  logic        trigger_busy;

  pxa_trigger u_trigger (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .laser_trig       (laser_trig),
    .run              (run),
    .push_accept      (push_accept),
    .vector_done      (vector_done),
    .vector_done_half (vector_done_half),
    .vector_done_cut  (vector_done_cut),
    .event_valid      (event_valid),
    .event_close      (event_close),
    .event_half       (event_half),
    .event_member     (event_member),
    .event_first      (event_first),
    .event_pixel_half (event_pixel_half),
    .event_number     (event_number),
    .event_push_count (event_push_count),
    .event_last       (event_last),
    .event_cut        (event_cut),
    .converting       (converting),
    .trigger_ignored  (trigger_ignored),
    .pixel_closed     (pixel_closed),
    .busy             (trigger_busy)
  );

  // SEQUENCER AND MAC ARRAY

  logic        seq_hold;
  logic        element_valid;
  logic [23:0] element_value;
  logic        element_last;
  logic [2:0]  element_group;
  logic        read_valid;
  logic [7:0]  read_word;
  logic        seq_busy;
  logic        result_valid;
  logic [6:0]  result_index;
  logic [23:0] result_value;
  logic        mac_busy;

  pxa_seq u_seq (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .event_valid       (event_valid),
    .event_close       (event_close),
    .event_half        (event_half),
    .hold              (seq_hold),
    .vec_read          (vec_read),
    .vec_read_half     (vec_read_half),
    .vec_read_index    (vec_read_index),
    .vec_element       (vec_element),
    .vec_release       (vec_release),
    .vec_release_half  (vec_release_half),
    .element_valid     (element_valid),
    .element_value     (element_value),
    .element_last      (element_last),
    .element_group     (element_group),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .push_cycles_valid (push_cycles_valid),
    .push_cycles       (push_cycles),
    .busy              (seq_busy)
  );

  pxa_mac_array u_mac (
    .clk               (core_clk),
    .rst_n             (core_reset_n),
    .scan_en           (scan_en),
    .element_valid     (element_valid),
    .element_value     (element_value),
    .element_last      (element_last),
    .element_group     (element_group),
    .read_valid        (read_valid),
    .read_word         (read_word),
    .cfg_valid         (cfg_valid),
    .cfg_write         (cfg_write),
    .cfg_target        (cfg_target),
    .cfg_word          (cfg_word),
    .cfg_high          (cfg_high),
    .cfg_wdata         (cfg_wdata),
    .matrix_cfg_done   (matrix_cfg_done),
    .matrix_cfg_rdata  (matrix_cfg_rdata),
    .clear_start       (clear_start),
    .matrix_clear_busy (matrix_clear_busy),
    .result_valid      (result_valid),
    .result_index      (result_index),
    .result_value      (result_value),
    .busy              (mac_busy)
  );

  // TAIL, PIXEL AND QUEUE

  logic        add_valid;
  logic        add_first;
  logic        add_half;
  logic [6:0]  add_index;
  logic [23:0] add_value;
  logic        pixel_busy;
  logic        total_read;
  logic        total_read_half;
  logic [6:0]  total_read_index;
  logic [31:0] total_value;
  logic        queue_header_valid;
  logic [31:0] queue_number;
  logic [15:0] queue_push_count;
  logic        queue_last;
  logic        queue_cut;
  logic        queue_total_valid;
  logic [6:0]  queue_total_index;
  logic [31:0] queue_total;
  logic        queue_done;
  logic        tail_busy;

  pxa_tail u_tail (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .event_valid        (event_valid),
    .event_close        (event_close),
    .event_member       (event_member),
    .event_first        (event_first),
    .event_pixel_half   (event_pixel_half),
    .event_number       (event_number),
    .event_push_count   (event_push_count),
    .event_last         (event_last),
    .event_cut          (event_cut),
    .converting         (converting),
    .result_valid       (result_valid),
    .result_index       (result_index),
    .result_value       (result_value),
    .seq_hold           (seq_hold),
    .add_valid          (add_valid),
    .add_first          (add_first),
    .add_half           (add_half),
    .add_index          (add_index),
    .add_value          (add_value),
    .pixel_busy         (pixel_busy),
    .total_read         (total_read),
    .total_read_half    (total_read_half),
    .total_read_index   (total_read_index),
    .total_value        (total_value),
    .queue_header_valid (queue_header_valid),
    .queue_number       (queue_number),
    .queue_push_count   (queue_push_count),
    .queue_last         (queue_last),
    .queue_cut          (queue_cut),
    .queue_total_valid  (queue_total_valid),
    .queue_total_index  (queue_total_index),
    .queue_total        (queue_total),
    .queue_done         (queue_done),
    .cfg_valid          (cfg_valid),
    .cfg_write          (cfg_write),
    .cfg_target         (cfg_target),
    .cfg_word           (cfg_word[7:0]),
    .cfg_high           (cfg_high),
    .cfg_wdata          (cfg_wdata),
    .tail_cfg_done      (tail_cfg_done),
    .tail_cfg_rdata     (tail_cfg_rdata),
    .clear_start        (clear_start),
    .tail_clear_busy    (tail_clear_busy),
    .busy               (tail_busy)
  );

  pxa_pixel u_pixel (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .add_valid        (add_valid),
    .add_first        (add_first),
    .add_half         (add_half),
    .add_index        (add_index),
    .add_value        (add_value),
    .total_read       (total_read),
    .total_read_half  (total_read_half),
    .total_read_index (total_read_index),
    .total_value      (total_value),
    .cfg_valid        (cfg_valid),
    .cfg_write        (cfg_write),
    .cfg_target       (cfg_target),
    .cfg_word         (cfg_word[7:0]),
    .pixel_cfg_done   (pixel_cfg_done),
    .pixel_cfg_rdata  (pixel_cfg_rdata),
    .busy             (pixel_busy)
  );

  pxa_outq u_outq (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .queue_header_valid (queue_header_valid),
    .queue_number       (queue_number),
    .queue_push_count   (queue_push_count),
    .queue_last         (queue_last),
    .queue_cut          (queue_cut),
    .queue_total_valid  (queue_total_valid),
    .queue_total_index  (queue_total_index),
    .queue_total        (queue_total),
    .queue_done         (queue_done),
    .dropped            (pixel_dropped),
    .pix_data           (pix_data),
    .pix_valid          (pix_valid),
    .pix_last           (pix_last),
    .pix_ready          (pix_ready)
  );

  // IDLE

  assign engine_idle = !run
                     & !conv_busy
                     & !converting
                     & !trigger_busy
                     & !seq_busy
                     & !mac_busy
                     & !tail_busy
                     & !pixel_busy
                     & !tail_clear_busy
                     & !matrix_clear_busy;

endmodule
