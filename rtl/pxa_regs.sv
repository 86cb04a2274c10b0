// Register file, counters and memory windows, core side of the APB crossing.
module pxa_regs #(
  parameter int LANES    = 16,
  parameter int REVISION = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        request,
  input  logic [15:2] held_address,
  input  logic        held_write,
  input  logic [31:0] held_wdata,
  output logic        acknowledge,
  output logic [31:0] response_rdata,
  output logic        response_error,

  output logic        run,
  output logic [7:0]  baseline,
  output logic [7:0]  peak_threshold,
  input  logic        engine_idle,

  input  logic        push_accept,
  input  logic        push_cut,
  input  logic        overrun,
  input  logic        trigger_ignored,
  input  logic        pixel_closed,
  input  logic        pixel_dropped,
  input  logic        push_cycles_valid,
  input  logic [15:0] push_cycles,

  output logic        clear_start,
  input  logic        window_clear_busy,
  input  logic        tail_clear_busy,
  input  logic        matrix_clear_busy,

  output logic        cfg_valid,
  output logic        cfg_write,
  output logic [1:0]  cfg_target,
  output logic [11:0] cfg_word,
  output logic        cfg_high,
  output logic [31:0] cfg_wdata,
  input  logic        window_cfg_done,
  input  logic [31:0] window_cfg_rdata,
  input  logic        tail_cfg_done,
  input  logic [31:0] tail_cfg_rdata,
  input  logic        pixel_cfg_done,
  input  logic [31:0] pixel_cfg_rdata,
  input  logic        matrix_cfg_done,
  input  logic [31:0] matrix_cfg_rdata
);

  localparam logic [1:0] TARGET_WINDOW = 2'd0;
  localparam logic [1:0] TARGET_TAIL   = 2'd1;
  localparam logic [1:0] TARGET_PIXEL  = 2'd2;
  localparam logic [1:0] TARGET_MATRIX = 2'd3;

  localparam logic [3:0] REG_CTRL             = 4'd0;
  localparam logic [3:0] REG_STATUS           = 4'd1;
  localparam logic [3:0] REG_BASELINE         = 4'd2;
  localparam logic [3:0] REG_PEAK_THRESHOLD   = 4'd3;
  localparam logic [3:0] REG_PIXELS_CLOSED    = 4'd4;
  localparam logic [3:0] REG_PUSHES           = 4'd5;
  localparam logic [3:0] REG_TRIGGERS_IGNORED = 4'd6;
  localparam logic [3:0] REG_PIXELS_DROPPED   = 4'd7;
  localparam logic [3:0] REG_PUSHES_CUT       = 4'd8;
  localparam logic [3:0] REG_OVERRUNS         = 4'd9;
  localparam logic [3:0] REG_PUSH_CYCLES      = 4'd10;
  localparam logic [3:0] REG_CONFIG           = 4'd11;

  localparam logic [31:0] CONFIG_VALUE = {16'd0, 8'(REVISION), 8'(LANES)};

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    EXECUTE,
    MEMORY,
    RESPOND,
    ACKNOWLEDGE
  } state_t;

  state_t state;

  // REQUEST SYNCHRONIZER
  logic request_seen;

  pxa_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // ACCESS CAPTURE
  // The held address and data are stable from before the request rose, so
  // they are taken only once the synchronized request is seen.
  logic [15:2] address;
  logic        write;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address <= '0;
      write   <= 1'b0;
      wdata   <= 32'd0;
    end else if (state == IDLE && request_seen) begin
      address <= held_address;
      write   <= held_write;
      wdata   <= held_wdata;
    end
  end

  // DECODE
  logic       in_registers;
  logic       in_window;
  logic       in_tail;
  logic       in_pixel;
  logic       in_matrix;
  logic [3:0] register_index;

  assign register_index = address[5:2];
  assign in_registers   = address[15:6] == 10'd0 && register_index <= REG_CONFIG;
  assign in_window      = address[15:10] == 6'b000100;
  assign in_tail        = address[15:11] == 5'b00100;
  assign in_pixel       = address[15:10] == 6'b010000;
  assign in_matrix      = address[15];

  logic       select_register;
  logic       select_memory;
  logic       read_only;
  logic [3:0] select_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_register <= 1'b0;
      select_memory   <= 1'b0;
      read_only       <= 1'b0;
      select_index    <= 4'd0;
      cfg_target      <= TARGET_WINDOW;
      cfg_word        <= 12'd0;
      cfg_high        <= 1'b0;
    end else if (state == DECODE) begin
      select_register <= in_registers;
      select_memory   <= in_window || in_tail || in_pixel || in_matrix;
      read_only       <= in_pixel
                      || (in_registers
                          && register_index != REG_CTRL
                          && register_index != REG_BASELINE
                          && register_index != REG_PEAK_THRESHOLD);
      select_index    <= register_index;
      cfg_high        <= address[2] && !in_pixel;
      if (in_matrix) begin
        cfg_target <= TARGET_MATRIX;
        cfg_word   <= address[14:3];
      end else if (in_pixel) begin
        cfg_target <= TARGET_PIXEL;
        cfg_word   <= {4'd0, address[9:2]};
      end else if (in_tail) begin
        cfg_target <= TARGET_TAIL;
        cfg_word   <= {4'd0, address[10:3]};
      end else begin
        cfg_target <= TARGET_WINDOW;
        cfg_word   <= {5'd0, address[9:3]};
      end
    end
  end

  assign cfg_write = write;
  assign cfg_wdata = wdata;

  // ACCESS RULES
  logic clearing;
  logic idle_seen;
  logic idle;
  logic ctrl_refused;
  logic refused;
  logic register_write;
  logic run_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= engine_idle;
    end
  end

  assign idle = idle_seen && !run && !clearing;

  // Setting run is refused until the engine has finished the run before
  assign ctrl_refused = clearing
                     || (wdata[0] && wdata[1])
                     || (wdata[1] && !idle)
                     || (wdata[0] && !run && !idle);

  assign refused = !(select_register || select_memory)
                || (write && read_only)
                || (select_memory && !idle)
                || (write && select_register && select_index == REG_CTRL && ctrl_refused);

  assign register_write = state == EXECUTE && select_register && write && !refused;
  assign run_set        = register_write && select_index == REG_CTRL && wdata[0] && !run;

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run            <= 1'b0;
      baseline       <= 8'd0;
      peak_threshold <= 8'd0;
      clear_start    <= 1'b0;
    end else begin
      clear_start <= register_write && select_index == REG_CTRL && wdata[1];
      if (register_write && select_index == REG_CTRL) begin
        run <= wdata[0];
      end
      if (register_write && select_index == REG_BASELINE) begin
        baseline <= wdata[7:0];
      end
      if (register_write && select_index == REG_PEAK_THRESHOLD) begin
        peak_threshold <= wdata[7:0];
      end
    end
  end

  // MEMORY CLEAR
  // The owners raise their busy flags a cycle or two after clear_start, so
  // they are not looked at before the wait count has run out.
  logic [1:0] clear_wait;
  logic       clear_busy;

  assign clear_busy = window_clear_busy || tail_clear_busy || matrix_clear_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing   <= 1'b0;
      clear_wait <= 2'd0;
    end else if (clear_start) begin
      clearing   <= 1'b1;
      clear_wait <= 2'd3;
    end else if (clear_wait != 2'd0) begin
      clear_wait <= clear_wait - 2'd1;
    end else if (!clear_busy) begin
      clearing <= 1'b0;
    end
  end

  // COUNTERS
  logic [31:0] pixels_closed_count;
  logic [31:0] pushes_count;
  logic [15:0] saturating_count [4];
  logic [3:0]  saturating_pulse;
  logic [15:0] push_cycles_max;

  assign saturating_pulse = {overrun, push_cut, pixel_dropped, trigger_ignored};

  always_ff @(posedge clk) begin
    if (!rst_n || run_set) begin
      pixels_closed_count <= 32'd0;
      pushes_count        <= 32'd0;
    end else begin
      if (pixel_closed) begin
        pixels_closed_count <= pixels_closed_count + 32'd1;
      end
      if (push_accept) begin
        pushes_count <= pushes_count + 32'd1;
      end
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_saturating
    always_ff @(posedge clk) begin
      if (!rst_n || run_set) begin
        saturating_count[i] <= 16'd0;
      end else if (saturating_pulse[i] && saturating_count[i] != 16'hFFFF) begin
        saturating_count[i] <= saturating_count[i] + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || run_set) begin
      push_cycles_max <= 16'd0;
    end else if (push_cycles_valid && push_cycles > push_cycles_max) begin
      push_cycles_max <= push_cycles;
    end
  end

  // REGISTER READ
  logic [31:0] register_rdata;

  always_comb begin
    register_rdata = 32'd0;
    case (select_index)
      REG_CTRL:             register_rdata = {30'd0, clearing, run};
      REG_STATUS:           register_rdata = {30'd0, clearing, idle};
      REG_BASELINE:         register_rdata = {24'd0, baseline};
      REG_PEAK_THRESHOLD:   register_rdata = {24'd0, peak_threshold};
      REG_PIXELS_CLOSED:    register_rdata = pixels_closed_count;
      REG_PUSHES:           register_rdata = pushes_count;
      REG_TRIGGERS_IGNORED: register_rdata = {16'd0, saturating_count[0]};
      REG_PIXELS_DROPPED:   register_rdata = {16'd0, saturating_count[1]};
      REG_PUSHES_CUT:       register_rdata = {16'd0, saturating_count[2]};
      REG_OVERRUNS:         register_rdata = {16'd0, saturating_count[3]};
      REG_PUSH_CYCLES:      register_rdata = {16'd0, push_cycles_max};
      REG_CONFIG:           register_rdata = CONFIG_VALUE;
      default:              register_rdata = 32'd0;
    endcase
  end

  // MEMORY ANSWER
  logic        memory_done;
  logic [31:0] memory_rdata;

  always_comb begin
    case (cfg_target)
      TARGET_WINDOW: begin
        memory_done  = window_cfg_done;
        memory_rdata = window_cfg_rdata;
      end
      TARGET_TAIL: begin
        memory_done  = tail_cfg_done;
        memory_rdata = tail_cfg_rdata;
      end
      TARGET_PIXEL: begin
        memory_done  = pixel_cfg_done;
        memory_rdata = pixel_cfg_rdata;
      end
      default: begin
        memory_done  = matrix_cfg_done;
        memory_rdata = matrix_cfg_rdata;
      end
    endcase
  end

  // HANDSHAKE
  // A request that falls before its answer was abandoned by a reset on the
  // APB side. The access still completes, but no acknowledge is raised.
  logic abandoned;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      acknowledge <= 1'b0;
      cfg_valid   <= 1'b0;
      abandoned   <= 1'b0;
    end else begin
      cfg_valid <= 1'b0;
      abandoned <= state != IDLE && state != ACKNOWLEDGE && (abandoned || !request_seen);
      case (state)
        IDLE: begin
          if (request_seen) begin
            state <= DECODE;
          end
        end
        DECODE: begin
          state <= EXECUTE;
        end
        EXECUTE: begin
          if (select_memory && !refused) begin
            cfg_valid <= 1'b1;
            state     <= MEMORY;
          end else begin
            state <= RESPOND;
          end
        end
        MEMORY: begin
          if (memory_done) begin
            state <= RESPOND;
          end
        end
        RESPOND: begin
          if (request_seen && !abandoned) begin
            acknowledge <= 1'b1;
            state       <= ACKNOWLEDGE;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          if (!request_seen) begin
            acknowledge <= 1'b0;
            state       <= IDLE;
          end
        end
      endcase
    end
  end

  // RESPONSE
  // No reset: these are read from the APB side while the acknowledge is high,
  // and they change only between accesses.
  always_ff @(posedge clk) begin
    if (state == EXECUTE && !(select_memory && !refused)) begin
      response_rdata <= (refused || write) ? 32'd0 : register_rdata;
      response_error <= refused;
    end else if (state == MEMORY && memory_done) begin
      response_rdata <= write ? 32'd0 : memory_rdata;
      response_error <= 1'b0;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !(acknowledge && !$past(acknowledge)) || $past(request_seen));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(!acknowledge && $past(acknowledge) && $past(rst_n)) || !$past(request_seen));
  assert property (@(posedge clk) disable iff (!rst_n)
    !(acknowledge && $past(acknowledge)) || {response_rdata, response_error} == $past({response_rdata, response_error}));

endmodule
