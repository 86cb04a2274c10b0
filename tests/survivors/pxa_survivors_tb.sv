// Extra pxa testbench for the behaviour behind the locked bench's surviving mutants.
module pxa_survivors_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // TIMING
  localparam real PCLK_PERIOD = 20.0;
  localparam int RESET_PCLK_CYCLES = 8;
  localparam int PUSH_PERIOD = 2080;
  localparam int PIXEL_SPACING = 8400;
  localparam int PUSH_OFFSET = 300;
  localparam int PUSH_LENGTH = 256;
  localparam int BEATS = 65;
  localparam int ISOTOPES = 128;
  localparam int MAX_PIXELS = 48;
  localparam int APB_TIMEOUT = 200;
  localparam real WATCHDOG_NS = 3.0e6;

  // REGISTERS
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] PIXELS_CLOSED = 16'h0010;
  localparam logic [15:0] PUSHES = 16'h0014;
  localparam logic [15:0] TRIGGERS_IGNORED = 16'h0018;
  localparam logic [15:0] PIXELS_DROPPED = 16'h001C;
  localparam logic [15:0] PUSHES_CUT = 16'h0020;
  localparam logic [15:0] OVERRUNS = 16'h0024;
  localparam logic [15:0] CONFIG = 16'h002C;
  localparam logic [15:0] WINDOW_BASE = 16'h1000;
  localparam logic [15:0] MATRIX_BASE = 16'h8000;

  // APB OUTCOMES
  localparam int APB_DONE = 0;
  localparam int APB_ABANDONED = 1;
  localparam int APB_HUNG = 2;

  // READY MODES
  localparam int READY_LOW = 0;
  localparam int READY_HIGH = 1;
  localparam int READY_ALTERNATE = 2;
  localparam int READY_RANDOM = 3;
  localparam int READY_BURST = 4;
  localparam int READY_LONG_BURST = 5;
  localparam int READY_BUDGET = 6;

  // EXPECTED PIXEL STATES
  localparam int PIXEL_WANTED = 0;
  localparam int PIXEL_DROPPED = 1;
  localparam int PIXEL_LOST = 2;

  // PORTS
  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic [255:0] smp_data = '0;
  logic smp_valid = 1'b0;
  logic smp_push = 1'b0;
  logic [63:0] pix_data;
  logic pix_valid;
  logic pix_last;
  logic pix_ready = 1'b0;
  logic pclk = 1'b0;
  logic presetn = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic laser_trig = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  pxa dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .smp_data(smp_data),
    .smp_valid(smp_valid),
    .smp_push(smp_push),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_last(pix_last),
    .pix_ready(pix_ready),
    .pclk(pclk),
    .presetn(presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .laser_trig(laser_trig),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name = "";
  int seed = 1;
  real core_period = 7.692;
  int errors = 0;
  int pixels_checked = 0;
  bit finished = 1'b0;
  longint cycle = 0;
  int unsigned random_state = 32'h1234_5678;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR at %0.1f ns (core cycle %0d): %s", $realtime, cycle, message);
  endtask

  task automatic finish_bench();
    if (finished)
      return;
    finished = 1'b1;
    $display("%s: %0d pixels checked, %0d errors", test_name, pixels_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "%0d checks failed", errors);
    end
  endtask

  // CLOCKS
  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  // pclk starts at a seed-dependent offset, so the clocks meet at other phases
  initial begin
    void'($value$plusargs("seed=%d", seed));
    #(0.37 + real'((seed * 5113) % 19000) / 1000.0);
    forever begin
      #(PCLK_PERIOD / 2.0);
      pclk = ~pclk;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run did not end in time");
    finish_bench();
  end

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target)
      @(negedge core_clk);
  endtask

  // RESET RULES AT THE PORTS
  // pix_valid is low from the first core_clk edge in core reset, and
  // apb_pready from the first pclk edge in presetn.
  bit core_reset_edge = 1'b0;
  bit apb_reset_edge = 1'b0;

  always @(posedge core_clk)
    core_reset_edge <= !core_rst_n;

  always @(posedge pclk)
    apb_reset_edge <= !presetn;

  always @(negedge core_clk)
    if (core_reset_edge && pix_valid)
      fail("pix_valid high after a core_clk edge in core reset");

  always @(negedge pclk)
    if (apb_reset_edge && apb_pready)
      fail("apb_pready high after a pclk edge in presetn");

  // PORT SIGNATURES
  // Every output in every cycle after the first reset, valid or not, folded
  // into one word per clock. Only printed, to compare builds.
  bit signature_on = 1'b0;
  logic [63:0] core_signature = 64'hCBF2_9CE4_8422_2325;
  logic [63:0] apb_signature = 64'hCBF2_9CE4_8422_2325;

  function automatic logic [63:0] fold(input logic [63:0] signature, input logic [63:0] value);
    logic [63:0] mixed;
    mixed = (signature ^ value) * 64'h0000_0100_0000_01B3;
    return {mixed[62:0], mixed[63]} ^ (mixed >> 29);
  endfunction

  always @(posedge core_clk)
    if (signature_on)
      core_signature <= fold(fold(core_signature, pix_data), {62'd0, pix_valid, pix_last});

  always @(posedge pclk)
    if (signature_on)
      apb_signature <= fold(apb_signature, {30'd0, apb_pready, apb_pslverr, apb_prdata});

  // APB MASTER
  // Drives at the falling edge of pclk and reads at the falling edge before
  // the rising edge that ends the access. A presetn drops the transfer.
  bit apb_reset_seen = 1'b0;
  int apb_longest_matrix_read = 0;

  always @(negedge presetn) begin
    apb_reset_seen = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  task automatic apb_transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int status,
                              output int waits);
    rdata = 32'd0;
    error = 1'b0;
    status = APB_DONE;
    waits = 0;
    @(negedge pclk);
    apb_reset_seen = 1'b0;
    if (!presetn) begin
      status = APB_ABANDONED;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = wdata;
    @(negedge pclk);
    if (apb_reset_seen || !presetn) begin
      status = APB_ABANDONED;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      if (apb_reset_seen || !presetn) begin
        status = APB_ABANDONED;
        return;
      end
      if (apb_pready) begin
        rdata = apb_prdata;
        error = apb_pslverr;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        status = APB_HUNG;
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        return;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    if (!apb_reset_seen) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
    if (!write && address[15] && waits > apb_longest_matrix_read)
      apb_longest_matrix_read = waits;
  endtask

  function automatic string outcome_name(input int status);
    if (status == APB_HUNG)
      return "hung";
    return "abandoned";
  endfunction

  task automatic apb_write(input logic [15:0] address, input logic [31:0] wdata, input bit error_expected);
    logic [31:0] rdata;
    bit error;
    int status;
    int waits;
    apb_transfer(1'b1, address, wdata, rdata, error, status, waits);
    if (status != APB_DONE)
      fail($sformatf("write of %04h: transfer %s", address, outcome_name(status)));
    else if (error != error_expected)
      fail($sformatf("write of %04h: PSLVERR %0d, expected %0d", address, error, error_expected));
  endtask

  task automatic apb_read(input logic [15:0] address, output logic [31:0] rdata, output bit error);
    int status;
    int waits;
    apb_transfer(1'b0, address, 32'd0, rdata, error, status, waits);
    if (status != APB_DONE)
      fail($sformatf("read of %04h: transfer %s", address, outcome_name(status)));
  endtask

  task automatic check_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    logic [31:0] rdata;
    bit error;
    apb_read(address, rdata, error);
    if (error)
      fail($sformatf("%s: read of %04h ended with PSLVERR", what, address));
    else if (rdata !== expected)
      fail($sformatf("%s: read of %04h gave %08h, expected %08h", what, address, rdata, expected));
  endtask

  task automatic wait_idle(input string what);
    logic [31:0] rdata;
    bit error;
    for (int tries = 0; tries < 400; tries++) begin
      apb_read(STATUS, rdata, error);
      if (!error && rdata[0] && !rdata[1])
        return;
      repeat (20) @(negedge pclk);
    end
    fail($sformatf("%s: STATUS never showed the engine idle", what));
  endtask

  // BOTH RESETS
  // Asserted together for the minimum of 8 pclk cycles, then both clocks
  // run 8 more pclk cycles before the first transfer.
  task automatic reset_both();
    core_rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_PCLK_CYCLES * PCLK_PERIOD);
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);
  endtask

  // SET-UP
  // Identity matrix, zero tail, gain 1.0 and threshold 0, so each isotope's
  // pixel total is the sum of its window's samples over the pixel's pushes.
  function automatic logic [63:0] window_word(input int k);
    logic [16:0] start_index;
    logic [16:0] end_index;
    start_index = 17'(64 * k);
    end_index = 17'(64 * k + 63);
    return {14'd0, 16'h1000, end_index, start_index};
  endfunction

  function automatic logic [15:0] matrix_address(input int row, input int column);
    return MATRIX_BASE + 16'(256 * row) + 16'(8 * (column / 4)) + 16'(4 * ((column % 4) / 2));
  endfunction

  task automatic set_up_engine();
    logic [31:0] rdata;
    bit error;
    logic [63:0] word;

    check_read(CONFIG, 32'h0000_0208, "revision and lanes");
    wait_idle("before the clear");

    apb_write(CTRL, 32'h0000_0002, 1'b0);
    for (int tries = 0; tries < 400; tries++) begin
      apb_read(CTRL, rdata, error);
      if (!error && !rdata[1])
        break;
      repeat (20) @(negedge pclk);
    end
    wait_idle("clear");

    for (int k = 0; k < ISOTOPES; k++) begin
      word = window_word(k);
      apb_write(WINDOW_BASE + 16'(8 * k), word[31:0], 1'b0);
      apb_write(WINDOW_BASE + 16'(8 * k) + 16'd4, word[63:32], 1'b0);
    end
    for (int r = 0; r < ISOTOPES; r++)
      apb_write(matrix_address(r, r), (r % 2 == 1) ? 32'h4000_0000 : 32'h0000_4000, 1'b0);

    check_read(WINDOW_BASE + 16'(8 * 77) + 16'd4, 32'(window_word(77) >> 32), "window read-back");
    check_read(matrix_address(127, 127), 32'h4000_0000, "matrix read-back");
    check_read(matrix_address(125, 127), 32'h0000_0000, "cleared matrix word");
  endtask

  // EXPECTED PIXELS
  // One entry per pixel opened, in close order. Dropped and lost entries
  // keep their numbers but are never matched.
  int expected_count = 0;
  int expected_number [MAX_PIXELS];
  int expected_pushes [MAX_PIXELS];
  bit expected_last [MAX_PIXELS];
  int expected_state [MAX_PIXELS];
  int unsigned expected_total [MAX_PIXELS * ISOTOPES];
  int next_number = 0;
  int open_entry = -1;
  int match_entry = 0;

  function automatic int sample_level(input int push_index, input int k);
    return ((push_index * 37 + k * 11 + 5) % 255) + 1;
  endfunction

  task automatic start_run();
    apb_write(CTRL, 32'h0000_0001, 1'b0);
    next_number = 0;
    open_entry = -1;
  endtask

  task automatic stop_run();
    apb_write(CTRL, 32'h0000_0000, 1'b0);
    if (open_entry >= 0)
      expected_last[open_entry] = 1'b1;
    open_entry = -1;
  endtask

  // SAMPLE DRIVER
  // Window k covers cycles 2k and 2k+1 of a push, every sample at one level.
  int push_total = 0;

  task automatic drive_push(input int push_index);
    for (int c = 0; c < PUSH_LENGTH; c++) begin
      if (!core_rst_n)
        break;
      smp_valid = 1'b1;
      smp_push = (c == 0);
      smp_data = {32{8'(sample_level(push_index, c / 2))}};
      @(negedge core_clk);
    end
    smp_valid = 1'b0;
    smp_push = 1'b0;
    smp_data = '0;
  endtask

  task automatic launch_push();
    int push_index;
    push_index = push_total;
    push_total++;
    if (open_entry >= 0) begin
      expected_pushes[open_entry]++;
      for (int k = 0; k < ISOTOPES; k++)
        expected_total[open_entry * ISOTOPES + k] += 32'(64 * sample_level(push_index, k));
    end
    fork
      drive_push(push_index);
    join_none
  endtask

  // TRIGGER DRIVER
  task automatic launch_trigger();
    fork
      begin
        laser_trig = 1'b1;
        repeat (4) @(negedge core_clk);
        laser_trig = 1'b0;
      end
    join_none
  endtask

  // A trigger opens a pixel, its pushes follow at the push period, and the
  // next trigger comes PIXEL_SPACING cycles later.
  task automatic pixel_period(input int pushes, input longint start);
    wait_until(start);
    if (expected_count >= MAX_PIXELS) begin
      fail("bench: too many pixels");
      return;
    end
    open_entry = expected_count;
    expected_count++;
    expected_number[open_entry] = next_number;
    next_number++;
    expected_pushes[open_entry] = 0;
    expected_last[open_entry] = 1'b0;
    expected_state[open_entry] = PIXEL_WANTED;
    for (int k = 0; k < ISOTOPES; k++)
      expected_total[open_entry * ISOTOPES + k] = 0;
    launch_trigger();
    for (int i = 0; i < pushes; i++) begin
      wait_until(start + PUSH_OFFSET + i * PUSH_PERIOD);
      launch_push();
    end
  endtask

  // READY DRIVER
  int ready_mode = READY_LOW;
  int ready_budget = 0;
  int ready_percent = 50;
  int ready_phase = 0;
  bit ready_plan_on = 1'b0;
  int ready_plan [16];
  int pixels_received = 0;

  always @(negedge core_clk) begin
    int mode;
    mode = ready_mode;
    if (ready_plan_on)
      mode = ready_plan[pixels_received % 16];
    ready_phase++;
    case (mode)
      READY_HIGH: pix_ready = 1'b1;
      READY_ALTERNATE: pix_ready = ready_phase[0];
      READY_RANDOM: pix_ready = (random32() % 100) < ready_percent;
      READY_BURST: pix_ready = (ready_phase % 12) < 5;
      READY_LONG_BURST: pix_ready = (ready_phase % 190) < 40;
      READY_BUDGET: pix_ready = ready_budget > 0;
      default: pix_ready = 1'b0;
    endcase
  end

  // STREAM MONITOR
  logic [63:0] beat [BEATS];
  int beat_index = 0;
  bit held_pending = 1'b0;
  logic [63:0] held_data;
  logic held_last;
  bit gap_open = 1'b0;
  int gap_cycles = 0;
  int gap_total = 0;
  int gap_largest = 0;
  int gap_pixels = 0;

  task automatic compare_pixel();
    int entry;
    int shown;
    logic [31:0] low_total;
    logic [31:0] high_total;
    while (match_entry < expected_count && expected_state[match_entry] != PIXEL_WANTED)
      match_entry++;
    if (match_entry >= expected_count) begin
      fail($sformatf("pixel %0d arrived where none is expected", beat[0][31:0]));
      return;
    end
    entry = match_entry;
    match_entry++;
    pixels_checked++;
    if (beat[0][31:0] != 32'(expected_number[entry]))
      fail($sformatf("pixel number %0d, expected %0d", beat[0][31:0], expected_number[entry]));
    if (beat[0][47:32] != 16'(expected_pushes[entry]))
      fail($sformatf("pixel %0d: push count %0d, expected %0d", expected_number[entry],
                     beat[0][47:32], expected_pushes[entry]));
    if (beat[0][48] != expected_last[entry])
      fail($sformatf("pixel %0d: last flag %0d, expected %0d", expected_number[entry],
                     beat[0][48], expected_last[entry]));
    if (beat[0][49])
      fail($sformatf("pixel %0d: cut flag set", expected_number[entry]));
    shown = 0;
    for (int n = 1; n < BEATS; n++) begin
      low_total = beat[n][31:0];
      high_total = beat[n][63:32];
      if (low_total != expected_total[entry * ISOTOPES + 2 * (n - 1)]
          || high_total != expected_total[entry * ISOTOPES + 2 * (n - 1) + 1]) begin
        if (shown < 3)
          fail($sformatf("pixel %0d beat %0d: %08h %08h, expected %08h %08h", expected_number[entry], n,
                         high_total, low_total, expected_total[entry * ISOTOPES + 2 * (n - 1) + 1],
                         expected_total[entry * ISOTOPES + 2 * (n - 1)]));
        shown++;
      end
    end
  endtask

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      beat_index = 0;
      held_pending = 1'b0;
      gap_open = 1'b0;
    end else begin
      if (held_pending && (!pix_valid || pix_data != held_data || pix_last != held_last))
        fail("pix_data, pix_last or pix_valid changed while pix_ready was low");

      // Header to first word
      // Only measured, because pix_valid may drop between any two beats.
      if (gap_open) begin
        if (pix_valid) begin
          gap_open = 1'b0;
          gap_total += gap_cycles;
          gap_pixels++;
          if (gap_cycles > gap_largest)
            gap_largest = gap_cycles;
        end else if (pix_ready) begin
          gap_cycles++;
        end
      end

      if (pix_valid && pix_ready) begin
        if (ready_budget > 0)
          ready_budget--;
        beat[beat_index] = pix_data;
        if (pix_last != (beat_index == BEATS - 1))
          fail($sformatf("pix_last %0d on beat %0d", pix_last, beat_index));
        if (beat_index == 0 && pix_data[63:50] != 14'd0)
          fail($sformatf("header bits 63:50 read %04h", pix_data[63:50]));
        if (beat_index == 0) begin
          gap_open = 1'b1;
          gap_cycles = 0;
        end
        beat_index++;
        if (beat_index == BEATS) begin
          beat_index = 0;
          pixels_received++;
          compare_pixel();
        end
      end
      held_pending = pix_valid && !pix_ready;
      held_data = pix_data;
      held_last = pix_last;
    end
  end

  task automatic wait_stream(input string what);
    int remaining;
    for (int tries = 0; tries < 40000; tries++) begin
      remaining = 0;
      for (int e = match_entry; e < expected_count; e++)
        if (expected_state[e] == PIXEL_WANTED)
          remaining++;
      if (remaining == 0 && beat_index == 0)
        return;
      @(negedge core_clk);
    end
    fail($sformatf("%s: %0d pixels never arrived", what, remaining));
  endtask

  task automatic check_no_more_pixels(input int quiet_cycles);
    int received_before;
    received_before = pixels_received;
    wait_cycles(quiet_cycles);
    if (pixels_received != received_before || beat_index != 0)
      fail("a beat came after the last expected pixel");
  endtask

  // TEST APB_ABANDON
  // presetn at its minimum length falls in each pclk cycle of a matrix read
  // or write, and the first transfer after it is issued in the pclk cycle
  // after presetn rises. That transfer must be served normally. A shorter
  // reset (+apb_reset_cycles=N below 8) is outside the interface note and
  // is only used to show the check failing.
  task automatic test_apb_abandon();
    int reset_cycles;
    logic [15:0] first_word;
    logic [15:0] other_word;
    logic [31:0] first_value;
    logic [31:0] other_value;
    logic [31:0] new_value;
    logic [31:0] rdata;
    bit error;
    int status;
    int waits;
    real offset;

    reset_cycles = RESET_PCLK_CYCLES;
    void'($value$plusargs("apb_reset_cycles=%d", reset_cycles));
    if (reset_cycles < RESET_PCLK_CYCLES)
      $display("NOTE presetn held %0d pclk cycles, below the minimum of %0d", reset_cycles, RESET_PCLK_CYCLES);

    // Lane 7's second memory and lane 0's first
    first_word = matrix_address(127, 125);
    other_word = matrix_address(0, 0);

    for (int step = 0; step < 32; step++) begin
      bit abandoned_write;
      abandoned_write = step >= 16;
      first_value = 32'hA500_0000 | 32'(step * 4099);
      other_value = 32'h5A00_0000 | 32'(step * 7919);
      new_value = 32'hC300_0000 | 32'(step * 131);
      apb_write(first_word, first_value, 1'b0);
      apb_write(other_word, other_value, 1'b0);
      offset = real'((step * 7300) % 9000) / 1000.0 + 0.5;

      // Abandoned access
      fork
        apb_transfer(abandoned_write, first_word, new_value, rdata, error, status, waits);
        begin
          @(negedge pclk);
          repeat (step % 16) @(negedge pclk);
          #(offset);
          presetn = 1'b0;
          #(reset_cycles * PCLK_PERIOD);
          presetn = 1'b1;
        end
      join
      if (status == APB_HUNG)
        fail($sformatf("step %0d: the access before presetn hung", step));

      // First transfer after presetn
      if (!abandoned_write) begin
        apb_transfer(1'b0, other_word, 32'd0, rdata, error, status, waits);
        if (status != APB_DONE || error)
          fail($sformatf("step %0d: first read after presetn not served (outcome %0d, PSLVERR %0d)",
                         step, status, error));
        else if (rdata !== other_value)
          fail($sformatf("step %0d: first read after presetn gave %08h, expected %08h", step, rdata, other_value));
        check_read(first_word, first_value, $sformatf("step %0d: word read before presetn", step));
      end else begin
        apb_transfer(1'b1, other_word, new_value ^ 32'h00FF_FF00, rdata, error, status, waits);
        if (status != APB_DONE || error)
          fail($sformatf("step %0d: first write after presetn not served (outcome %0d, PSLVERR %0d)",
                         step, status, error));
        check_read(other_word, new_value ^ 32'h00FF_FF00, $sformatf("step %0d: first write after presetn", step));
        apb_read(first_word, rdata, error);
        if (error || (rdata !== first_value && rdata !== new_value))
          fail($sformatf("step %0d: word written before presetn reads %08h, neither %08h nor %08h",
                         step, rdata, first_value, new_value));
      end
    end
    check_read(CONFIG, 32'h0000_0208, "revision after the sweep");
    $display("NOTE longest matrix read: %0d wait states", apb_longest_matrix_read);
  endtask

  // TEST STREAM
  // Eight pixels queue behind a low pix_ready and two more are dropped. The
  // queue then drains under changing back-pressure, and a second run starts
  // its numbers from 0 again.
  task automatic test_stream();
    int pushes_per_pixel [12] = '{2, 1, 0, 3, 1, 0, 1, 2, 1, 0, 2, 1};
    longint start;
    int push_sum;

    set_up_engine();
    ready_plan = '{READY_ALTERNATE, READY_RANDOM, READY_BURST, READY_LONG_BURST,
                   READY_RANDOM, READY_ALTERNATE, READY_BURST, READY_RANDOM,
                   READY_HIGH, READY_HIGH, READY_RANDOM, READY_RANDOM,
                   READY_HIGH, READY_HIGH, READY_HIGH, READY_HIGH};
    ready_percent = 40;
    ready_mode = READY_LOW;

    start_run();
    start = cycle + 200;
    for (int p = 0; p < 11; p++)
      pixel_period(pushes_per_pixel[p], start + longint'(p) * PIXEL_SPACING);

    // Queue full
    // Pixels 8 and 9 find all eight slots taken behind the low pix_ready.
    expected_state[8] = PIXEL_DROPPED;
    expected_state[9] = PIXEL_DROPPED;
    wait_until(start + 10 * PIXEL_SPACING + 4000);
    check_read(PIXELS_DROPPED, 32'd2, "pixels dropped with the queue full");
    if (pixels_received != 0)
      fail("a pixel was taken while pix_ready was low");
    ready_plan_on = 1'b1;

    pixel_period(pushes_per_pixel[11], start + 11 * PIXEL_SPACING);
    wait_until(start + 11 * PIXEL_SPACING + 3000);
    stop_run();
    wait_idle("end of the first run");
    wait_stream("first run");
    push_sum = 0;
    foreach (pushes_per_pixel[p])
      push_sum += pushes_per_pixel[p];
    check_read(PIXELS_CLOSED, 32'd12, "pixels closed");
    check_read(PIXELS_DROPPED, 32'd2, "pixels dropped");
    check_read(PUSHES, 32'(push_sum), "pushes");
    check_read(TRIGGERS_IGNORED, 32'd0, "triggers ignored");
    check_read(PUSHES_CUT, 32'd0, "pushes cut");
    check_read(OVERRUNS, 32'd0, "overruns");

    // Second run
    // Its first trigger keeps the hold-off from the first run's last one.
    ready_plan_on = 1'b0;
    ready_mode = READY_RANDOM;
    ready_percent = 30;
    start_run();
    pixel_period(1, start + 12 * PIXEL_SPACING);
    pixel_period(0, start + 13 * PIXEL_SPACING);
    wait_until(start + 13 * PIXEL_SPACING + 2000);
    stop_run();
    wait_idle("end of the second run");
    wait_stream("second run");
    check_read(PIXELS_CLOSED, 32'd2, "pixels closed in the second run");
    check_no_more_pixels(2000);
  endtask

  // TEST RESET_ACTIVITY
  // A core reset at the minimum length comes while a push is open, one
  // pixel is on the stream and three more wait in the queue. The next run
  // uses the memories kept through the reset, and its fourth pixel closes
  // after the first three have left.
  task automatic test_reset_activity();
    int pushes_before [6] = '{2, 1, 0, 3, 1, 1};
    int pushes_after [4] = '{1, 2, 0, 1};
    longint start;

    set_up_engine();
    ready_mode = READY_BUDGET;
    ready_budget = BEATS + 3;

    start_run();
    start = cycle + 200;
    for (int p = 0; p < 6; p++)
      pixel_period(pushes_before[p], start + longint'(p) * PIXEL_SPACING);

    // Core reset
    wait_until(start + 5 * PIXEL_SPACING + PUSH_OFFSET + 100);
    for (int e = match_entry; e < expected_count; e++)
      expected_state[e] = PIXEL_LOST;
    if (pixels_received != 1 || beat_index != 3)
      fail($sformatf("before the core reset: %0d pixels and %0d beats taken, expected 1 and 3",
                     pixels_received, beat_index));
    core_rst_n = 1'b0;
    #(RESET_PCLK_CYCLES * PCLK_PERIOD);
    core_rst_n = 1'b1;
    open_entry = -1;
    ready_mode = READY_HIGH;
    repeat (RESET_PCLK_CYCLES) @(posedge pclk);

    check_read(CTRL, 32'd0, "CTRL after the core reset");
    check_read(PIXELS_CLOSED, 32'd0, "PIXELS_CLOSED after the core reset");
    check_read(PUSHES, 32'd0, "PUSHES after the core reset");
    check_read(PIXELS_DROPPED, 32'd0, "PIXELS_DROPPED after the core reset");
    wait_idle("after the core reset");
    if (pixels_received != 1)
      fail("a lost pixel arrived after the core reset");

    // Next run
    start_run();
    for (int p = 0; p < 4; p++)
      pixel_period(pushes_after[p], start + longint'(6 + p) * PIXEL_SPACING);
    wait_until(start + 9 * PIXEL_SPACING + 5000);
    stop_run();
    wait_idle("end of the run after the core reset");
    wait_stream("run after the core reset");
    check_read(PIXELS_CLOSED, 32'd4, "pixels closed after the core reset");
    check_read(PUSHES, 32'd4, "pushes after the core reset");
    check_no_more_pixels(2000);
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "";
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
    if (random_state == 0)
      random_state = 32'h1;
    reset_both();
    signature_on = 1'b1;
    case (test_name)
      "apb_abandon": test_apb_abandon();
      "stream": test_stream();
      "reset_activity": test_reset_activity();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
    if (gap_pixels > 0)
      $display("NOTE header to first word: %0d idle cycles with pix_ready high over %0d pixels, at most %0d",
               gap_total, gap_pixels, gap_largest);
    $display("NOTE port signatures: core_clk %016h, pclk %016h", core_signature, apb_signature);
    finish_bench();
  end

endmodule
