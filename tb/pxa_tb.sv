module pxa_tb;
  timeunit 1ns;
  timeprecision 1ps;

  // COMMANDS OF THE CASE FILES
  localparam logic [7:0] CMD_CLEAR = 8'h01;
  localparam logic [7:0] CMD_WAIT_CLEAR = 8'h02;
  localparam logic [7:0] CMD_WRITE = 8'h03;
  localparam logic [7:0] CMD_READ = 8'h04;
  localparam logic [7:0] CMD_WAIT_IDLE = 8'h05;
  localparam logic [7:0] CMD_SESSION = 8'h06;
  localparam logic [7:0] CMD_EXPECT = 8'h07;
  localparam logic [7:0] CMD_EXPECT_EITHER = 8'h08;
  localparam logic [7:0] CMD_DRAIN = 8'h09;
  localparam logic [7:0] CMD_READY = 8'h0A;
  localparam logic [7:0] CMD_FIGURE = 8'h0B;
  localparam logic [7:0] CMD_RESET_SWEEP = 8'h0C;
  localparam logic [7:0] CMD_RESET = 8'h0D;
  localparam logic [7:0] CMD_NOTE = 8'h0E;
  localparam logic [7:0] CMD_WAIT = 8'h0F;
  localparam logic [7:0] CMD_PIXEL_CHECK = 8'h10;
  localparam logic [7:0] CMD_QUIET = 8'h11;
  localparam logic [7:0] CMD_PEAKSET = 8'h20;
  localparam logic [7:0] CMD_END = 8'hFF;

  localparam logic [7:0] ITEM_PUSH = 8'h30;
  localparam logic [7:0] ITEM_TRIGGER = 8'h31;
  localparam logic [7:0] ITEM_OP = 8'h32;
  localparam logic [7:0] ITEM_READY = 8'h33;
  localparam logic [7:0] ITEM_CORE_RESET = 8'h34;
  localparam logic [7:0] ITEM_APB_RESET = 8'h35;
  localparam logic [7:0] ITEM_END = 8'h3F;

  localparam int RESET_CORE = 1;
  localparam int RESET_APB = 2;

  // REGISTERS
  localparam logic [15:0] CTRL = 16'h0000;
  localparam logic [15:0] STATUS = 16'h0004;
  localparam logic [15:0] BASELINE = 16'h0008;
  localparam logic [15:0] PEAK_THRESHOLD = 16'h000C;
  localparam logic [15:0] PUSHES = 16'h0014;
  localparam logic [15:0] PUSH_CYCLES = 16'h0028;
  localparam logic [15:0] PIXEL_BASE = 16'h4000;

  localparam int PROGRAM_WORDS = 65536;
  localparam int PEAKSETS = 8;
  localparam int PEAKS = 128;
  localparam int MAX_PUSHES = 64;
  localparam int MAX_TRIGGERS = 64;
  localparam int MAX_READY = 16;
  localparam int MAX_TIMED = 64;
  localparam int BEATS = 65;
  localparam int PUSH_PERIOD = 1690;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 8 * PCLK_PERIOD;
  localparam int APB_TIMEOUT = 200;
  localparam int APB_DONE = 0;
  localparam int APB_ABORTED = 1;
  localparam int APB_HUNG = 2;
  localparam real WATCHDOG_NS = 4.0e6;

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
  string test_name;
  int seed;
  real core_period;
  int errors = 0;
  int records_checked = 0;
  bit finished = 1'b0;
  int unsigned random_state;
  longint cycle = 0;
  logic [63:0] program_words [PROGRAM_WORDS];
  logic [7:0] baseline_shadow = 8'd0;
  logic [7:0] threshold_shadow = 8'd0;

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
    $display("%s: %0d pixels checked, %0d errors", test_name, records_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // CLOCKS
  // pclk starts at a seed-dependent offset, so the two clocks meet at
  // different phases in each run.
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 7.692;
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    real offset;
    #0.001;
    offset = real'(random32() % 20000) / 1000.0;
    #(offset);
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

  // SESSION SCHEDULE
  bit session_active = 1'b0;
  longint origin = 0;
  int push_total = 0;
  longint push_start [MAX_PUSHES];
  int push_level [MAX_PUSHES];
  int push_noise [MAX_PUSHES];
  int unsigned push_seed [MAX_PUSHES];
  int push_cycles [MAX_PUSHES];
  int push_gap_start [MAX_PUSHES];
  int push_gap_length [MAX_PUSHES];
  int push_peakset [MAX_PUSHES];
  int push_shift [MAX_PUSHES];
  int push_stray [MAX_PUSHES];
  bit push_marker [MAX_PUSHES];
  int trigger_total = 0;
  longint trigger_cycle [MAX_TRIGGERS];
  int trigger_width [MAX_TRIGGERS];
  int ready_total = 0;
  longint ready_cycle [MAX_READY];
  int ready_kind [MAX_READY];
  int ready_parameter [MAX_READY];

  int peak_count [PEAKSETS];
  int peak_center [PEAKSETS][PEAKS];
  int peak_amplitude [PEAKSETS][PEAKS];
  int peak_width [PEAKSETS][PEAKS];

  // SAMPLE DRIVER
  function automatic int unsigned noise(input int unsigned seed_value, input int unsigned index,
                                        input int unsigned mask);
    int unsigned h;
    h = index * 32'h9E3779B1;
    h = h ^ (seed_value * 32'h85EBCA77);
    h = h ^ (h >> 15);
    h = h * 32'h2C1B3C6D;
    h = h ^ (h >> 12);
    return (h >> 16) & mask;
  endfunction

  int peak_first = 0;

  function automatic logic [255:0] sample_word(input int p, input int index);
    int value [32];
    logic [255:0] word;
    int set;
    set = push_peakset[p];
    for (int lane = 0; lane < 32; lane++)
      value[lane] = push_level[p] + int'(noise(push_seed[p], index + lane, push_noise[p]));
    while (peak_first < peak_count[set] && peak_center[set][peak_first] + push_shift[p] + 15 < index)
      peak_first++;
    for (int q = peak_first; q < peak_count[set]; q++) begin
      int center;
      int width;
      int amplitude;
      center = peak_center[set][q] + push_shift[p];
      if (center - 15 > index + 31)
        break;
      width = peak_width[set][q];
      amplitude = peak_amplitude[set][q];
      for (int d = -width; d <= width; d++) begin
        int lane;
        int distance;
        lane = center + d - index;
        distance = d < 0 ? -d : d;
        if (lane >= 0 && lane < 32)
          value[lane] += amplitude - (amplitude * distance) / (width + 1);
      end
    end
    for (int lane = 0; lane < 32; lane++)
      word[8*lane +: 8] = value[lane] > 255 ? 8'd255 : 8'(value[lane]);
    return word;
  endfunction

  int current_push = -1;
  int next_push = 0;
  int sample_index = 0;

  always @(negedge core_clk) begin
    longint port;
    port = cycle + 1;
    smp_valid = 1'b0;
    smp_push = 1'b0;
    smp_data = {8{random32()}};
    if (session_active) begin
      if (next_push < push_total && port == origin + push_start[next_push]) begin
        current_push = next_push;
        next_push++;
        sample_index = 0;
        peak_first = 0;
      end
      if (current_push >= 0) begin
        longint offset;
        offset = port - (origin + push_start[current_push]);
        if (offset >= push_cycles[current_push]) begin
          current_push = -1;
        end else if (offset >= push_gap_start[current_push]
                     && offset < push_gap_start[current_push] + push_gap_length[current_push]) begin
          smp_push = push_stray[current_push] != 0 && offset == push_stray[current_push];
        end else begin
          smp_valid = 1'b1;
          smp_push = push_marker[current_push] && offset == 0;
          smp_data = sample_word(current_push, sample_index);
          sample_index += 32;
        end
      end
    end
  end

  // TRIGGER DRIVER
  int next_trigger = 0;

  always @(negedge core_clk) begin
    longint port;
    port = cycle + 1;
    laser_trig = 1'b0;
    if (session_active) begin
      while (next_trigger < trigger_total
             && port >= origin + trigger_cycle[next_trigger] + trigger_width[next_trigger])
        next_trigger++;
      if (next_trigger < trigger_total && port >= origin + trigger_cycle[next_trigger])
        laser_trig = 1'b1;
    end
  end

  // READY DRIVER
  int ready_mode = 0;
  int ready_argument = 0;
  int next_ready = 0;
  int burst_left = 0;
  bit burst_high = 1'b0;

  always @(negedge core_clk) begin
    longint port;
    port = cycle + 1;
    while (session_active && next_ready < ready_total && port >= origin + ready_cycle[next_ready]) begin
      ready_mode = ready_kind[next_ready];
      ready_argument = ready_parameter[next_ready];
      next_ready++;
    end
    case (ready_mode)
      0: pix_ready = 1'b1;
      1: pix_ready = (random32() & 255) < ready_argument;
      2: pix_ready = 1'b0;
      default: begin
        if (burst_left == 0) begin
          burst_high = ~burst_high;
          burst_left = 1 + int'(random32() % (ready_argument + 1));
        end
        burst_left--;
        pix_ready = burst_high;
      end
    endcase
  end

  // STREAM MONITOR
  // Beats are judged at the rising edge from the values before it. While the
  // core is in reset the bench's host link is in reset too and takes nothing,
  // and pix_valid must be low from the first edge in reset on.
  int expect_queue [$];
  int beat = 0;
  logic [63:0] record [BEATS];
  bit monitor_on = 1'b0;
  bit either_choice = 1'b0;
  int reset_edges = 0;
  bit quiet = 1'b0;
  logic previous_valid = 1'b0;
  logic previous_ready = 1'b0;
  logic previous_last = 1'b0;
  logic [63:0] previous_data = '0;

  function automatic bit same_record(input int index);
    for (int n = 0; n < BEATS; n++)
      if (record[n] !== program_words[index + n])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic report_record(input int index);
    int shown;
    shown = 0;
    fail($sformatf("pixel %0d differs from the model's pixel %0d (header %h, model %h)",
                   record[0][31:0], program_words[index][31:0], record[0], program_words[index]));
    for (int n = 1; n < BEATS && shown < 6; n++)
      for (int half = 0; half < 2; half++)
        if (record[n][32*half +: 32] !== program_words[index + n][32*half +: 32] && shown < 6) begin
          shown++;
          $display("    isotope %0d: %0d, model %0d", 2 * (n - 1) + half, record[n][32*half +: 32],
                   program_words[index + n][32*half +: 32]);
        end
  endtask

  task automatic check_record();
    int entry;
    int index;
    if (expect_queue.size() == 0) begin
      fail($sformatf("pixel %0d arrived where none was expected", record[0][31:0]));
      return;
    end
    entry = expect_queue.pop_front();
    index = entry & 32'h3FFF_FFFF;
    case (entry >> 30)
      0: if (!same_record(index)) report_record(index);
      1: begin
        if (same_record(index))
          either_choice = 1'b0;
        else if (same_record(index + 2 * BEATS))
          either_choice = 1'b1;
        else
          report_record(index);
        $display("pixel %0d: the push at the trigger joined the %s pixel", record[0][31:0],
                 either_choice ? "opening" : "closing");
      end
      default: if (!same_record(index + (either_choice ? 3 : 1) * BEATS)) report_record(index + BEATS);
    endcase
    records_checked++;
  endtask

  always @(posedge core_clk) begin
    if (monitor_on) begin
      if (core_rst_n !== 1'b1) begin
        reset_edges++;
        beat = 0;
        if (reset_edges > 1 && pix_valid !== 1'b0)
          fail("pix_valid high while the core is in reset");
        previous_valid = 1'b0;
      end else begin
        reset_edges = 0;
        if ($isunknown(pix_valid) || (pix_valid && $isunknown(pix_last)))
          fail("pix_valid or pix_last unknown");
        if (quiet && pix_valid)
          fail("a pixel beat where the queue must be empty");
        if (previous_valid && !previous_ready
            && (pix_valid !== 1'b1 || pix_data !== previous_data || pix_last !== previous_last))
          fail("pix_valid, pix_data or pix_last changed while pix_ready was low");
        if (pix_valid && pix_ready) begin
          if (beat == 0 && pix_data[63:50] != 0)
            fail("header bits 63:50 not zero");
          if (pix_last !== (beat == BEATS - 1))
            fail($sformatf("pix_last is %b on beat %0d", pix_last, beat));
          record[beat] = pix_data;
          if (pix_last || beat == BEATS - 1) begin
            check_record();
            beat = 0;
          end else begin
            beat++;
          end
        end
        previous_valid = pix_valid;
        previous_ready = pix_ready;
        previous_last = pix_last;
        previous_data = pix_data;
      end
    end
  end

  // APB MONITOR
  // From the first pclk edge in presetn, the APB side is idle and answers
  // nothing, not even a transfer that was under way when presetn fell.
  int apb_reset_edges = 0;

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      if (apb_reset_edges > 0 && apb_pready !== 1'b0)
        fail("apb_pready not low while presetn is low");
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
  end

  // APB MASTER
  // Signals are driven at the falling edge of pclk and sampled at its rising
  // edge. A transfer is abandoned at the first rising edge that sees presetn
  // low. length counts the rising edges from the setup phase to the end.
  task automatic apb_transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                              input bit immediate, output logic [31:0] rdata, output bit error,
                              output int status, output int length);
    rdata = '0;
    error = 1'b0;
    status = APB_DONE;
    length = 0;
    if (!immediate)
      @(negedge pclk);
    if (presetn !== 1'b1) begin
      status = APB_ABORTED;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : random32();
    @(posedge pclk);
    length = 1;
    if (presetn === 1'b1) begin
      @(negedge pclk);
      apb_penable = 1'b1;
      forever begin
        @(posedge pclk);
        length++;
        if (presetn !== 1'b1)
          break;
        if (apb_pready === 1'b1) begin
          if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
            fail($sformatf("PSLVERR or PRDATA unknown at the end of a transfer to %h", addr));
          rdata = apb_prdata;
          error = apb_pslverr;
          break;
        end
        if (apb_pready !== 1'b0)
          fail($sformatf("PREADY unknown in a transfer to %h", addr));
        if (length > APB_TIMEOUT) begin
          fail($sformatf("APB transfer to %h did not end", addr));
          status = APB_HUNG;
          break;
        end
      end
    end
    if (presetn !== 1'b1) begin
      status = APB_ABORTED;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      return;
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = random32() & 1;
    apb_paddr = 16'(random32());
    if (write && status == APB_DONE && !error) begin
      if ((addr & 16'hFFFC) == BASELINE)
        baseline_shadow = wdata[7:0];
      if ((addr & 16'hFFFC) == PEAK_THRESHOLD)
        threshold_shadow = wdata[7:0];
    end
  endtask

  task automatic apb_write(input logic [15:0] addr, input logic [31:0] data, input bit expect_error);
    logic [31:0] rdata;
    bit error;
    int status;
    int length;
    apb_transfer(1'b1, addr, data, 1'b0, rdata, error, status, length);
    if (status != APB_DONE)
      fail($sformatf("write to %h did not end", addr));
    else if (error != expect_error)
      fail($sformatf("write of %h to %h ended with PSLVERR %b, expected %b", data, addr, error, expect_error));
  endtask

  task automatic apb_read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    int status;
    int length;
    apb_transfer(1'b0, addr, 0, 1'b0, data, error, status, length);
    if (status != APB_DONE)
      fail($sformatf("read of %h did not end", addr));
    else if (error)
      fail($sformatf("read of %h ended with PSLVERR", addr));
  endtask

  task automatic apb_check(input logic [15:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                           input bit expect_error);
    logic [31:0] data;
    bit error;
    int status;
    int length;
    apb_transfer(1'b0, addr, 0, 1'b0, data, error, status, length);
    if (status != APB_DONE)
      fail($sformatf("read of %h did not end", addr));
    else if (error != expect_error)
      fail($sformatf("read of %h ended with PSLVERR %b, expected %b", addr, error, expect_error));
    else if (error && data != 0)
      fail($sformatf("read of %h with PSLVERR returned %h, not 0", addr, data));
    else if (!error && (data & mask) != (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    for (int n = 0; n < 4000; n++) begin
      apb_read(STATUS, data);
      if (data[0] === 1'b1 && data[1] === 1'b0)
        return;
      repeat (20) @(posedge pclk);
    end
    fail("STATUS.idle never set");
  endtask

  task automatic wait_clear();
    logic [31:0] data;
    for (int n = 0; n < 400; n++) begin
      apb_read(CTRL, data);
      if (data[1] === 1'b0) begin
        apb_check(STATUS, 32'h1, 32'h3, 1'b0);
        return;
      end
      repeat (4) @(posedge pclk);
    end
    fail("CTRL.clear never returned to 0");
  endtask

  // RESETS
  task automatic assert_resets(input int kind);
    if (kind & RESET_CORE) begin
      core_rst_n = 1'b0;
      baseline_shadow = 8'd0;
      threshold_shadow = 8'd0;
    end
    if (kind & RESET_APB) begin
      presetn = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic release_resets(input int kind);
    if (kind & RESET_CORE)
      core_rst_n = 1'b1;
    if (kind & RESET_APB)
      presetn = 1'b1;
  endtask

  // Stops the session's drivers and forgets the pixels that a core reset loses.
  task automatic abandon_session();
    session_active = 1'b0;
    current_push = -1;
    expect_queue.delete();
  endtask

  // First transfer in the pclk cycle after a reset ends. A write to BASELINE
  // shows whether it took effect. After a core reset it may still find the
  // core in reset, and must then end with PSLVERR within 4 cycles and no effect.
  task automatic first_access(input int kind, input logic [7:0] value);
    logic [31:0] rdata;
    bit error;
    int status;
    int length;
    logic [7:0] saved_baseline;
    saved_baseline = baseline_shadow;
    apb_transfer(1'b1, BASELINE, {24'd0, value}, 1'b1, rdata, error, status, length);
    if (status != APB_DONE)
      fail("the first transfer after a reset did not end");
    if (error && kind == RESET_APB)
      fail("the first transfer after presetn ended with PSLVERR");
    if (error && length > 4)
      fail($sformatf("a transfer that found the core in reset took %0d cycles", length));
    repeat (6) @(posedge pclk);
    apb_check(BASELINE, error ? {24'd0, saved_baseline} : {24'd0, value}, 32'hFF, 1'b0);
    apb_write(BASELINE, {24'd0, saved_baseline}, 1'b0);
  endtask

  // A transfer issued while the core is held in reset.
  task automatic access_in_reset();
    logic [31:0] rdata;
    bit error;
    int status;
    int length;
    apb_transfer(1'b0, PUSHES, 0, 1'b0, rdata, error, status, length);
    if (status != APB_DONE || !error || length > 4 || rdata != 0)
      fail($sformatf("a read while the core is in reset ended with PSLVERR %b after %0d cycles, data %h",
                     error, length, rdata));
  endtask

  task automatic reset_alone(input int kind);
    real phase;
    realtime asserted;
    phase = real'(random32() % 19000) / 1000.0 + 0.5;
    @(posedge pclk);
    #(phase);
    assert_resets(kind);
    asserted = $realtime;
    if (kind & RESET_CORE) begin
      abandon_session();
      if (!(kind & RESET_APB)) begin
        repeat (3) @(posedge pclk);
        access_in_reset();
      end
    end
    if ($realtime < asserted + RESET_LENGTH)
      #(asserted + RESET_LENGTH - $realtime);
    @(negedge pclk);
    release_resets(kind);
    first_access(kind, 8'h3C);
  endtask

  int sweep_outcomes [5];  // normal end, PSLVERR, abandoned, write not taken, write taken

  // First transfer after a reset of the sweep, in the pclk cycle after it
  // ends. It may still find the core in reset, and must then end with PSLVERR
  // within 4 cycles.
  task automatic first_read(input int kind, input logic [7:0] expected);
    logic [31:0] rdata;
    bit error;
    int status;
    int length;
    apb_transfer(1'b0, BASELINE, 0, 1'b0, rdata, error, status, length);
    if (status != APB_DONE)
      fail("the first transfer after a reset did not end");
    else if (error && (kind == RESET_APB || length > 4))
      fail($sformatf("the first read after reset %0d ended with PSLVERR after %0d cycles", kind, length));
    else if (error && rdata != 0)
      fail($sformatf("the first read after reset %0d returned %h with PSLVERR", kind, rdata));
    else if (!error && rdata != {24'd0, expected})
      fail($sformatf("the first read of BASELINE after reset %0d gave %h, not %h", kind, rdata, expected));
  endtask

  // A reset asserted at one cycle of a transfer to a memory window. The word
  // and its neighbours are checked afterwards: a write took effect completely
  // or not at all, and a normal end means that it did.
  task automatic sweep_step(input int kind, input bit write, input logic [15:0] addr, input int offset);
    logic [15:0] partner;
    logic [15:0] neighbour;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] partner_value;
    logic [31:0] neighbour_value;
    logic [31:0] rdata;
    logic [31:0] data;
    bit error;
    int status;
    int length;
    real phase;
    logic [7:0] saved_baseline;
    partner = addr ^ 16'h4;
    neighbour = addr ^ 16'h8;
    old_value = random32();
    new_value = ~old_value ^ 32'h0101_0000;
    partner_value = random32();
    neighbour_value = random32();
    phase = real'(offset * 7300 % 19000) / 1000.0 + 0.5;
    saved_baseline = baseline_shadow;
    wait_idle();
    apb_write(addr, old_value, 1'b0);
    apb_write(partner, partner_value, 1'b0);
    apb_write(neighbour, neighbour_value, 1'b0);
    apb_write(BASELINE, 32'h55, 1'b0);
    fork
      apb_transfer(write, addr, new_value, 1'b0, rdata, error, status, length);
      begin
        @(negedge pclk);
        repeat (offset) @(posedge pclk);
        #(phase);
        assert_resets(kind);
        #(RESET_LENGTH);
        release_resets(kind);
      end
    join
    if (status == APB_HUNG)
      return;
    first_read(kind, (kind & RESET_CORE) ? 8'h00 : 8'h55);
    repeat (8) @(posedge pclk);
    wait_idle();
    apb_read(addr, data);
    if (write && status == APB_DONE && !error && data != new_value)
      fail($sformatf("write to %h ended normally at a reset in cycle %0d but the word holds %h, not %h",
                     addr, offset, data, new_value));
    else if (write && data != new_value && data != old_value)
      fail($sformatf("write to %h cut by a reset in cycle %0d left %h (old %h, new %h)",
                     addr, offset, data, old_value, new_value));
    else if (!write && data != old_value)
      fail($sformatf("read of %h at a reset in cycle %0d changed the word to %h", addr, offset, data));
    if (!write && status == APB_DONE && !error && rdata != old_value)
      fail($sformatf("read of %h at a reset in cycle %0d returned %h, not %h", addr, offset, rdata, old_value));
    if (status == APB_DONE && error && !write && rdata != 0)
      fail($sformatf("read of %h with PSLVERR returned %h", addr, rdata));
    if (status == APB_DONE && error && kind == RESET_APB)
      fail($sformatf("transfer to %h ended with PSLVERR at an APB reset alone", addr));
    if (status == APB_ABORTED)
      sweep_outcomes[2]++;
    else
      sweep_outcomes[error]++;
    if (write)
      sweep_outcomes[3 + (data == new_value)]++;
    apb_check(partner, partner_value, 32'hFFFF_FFFF, 1'b0);
    apb_check(neighbour, neighbour_value, 32'hFFFF_FFFF, 1'b0);
    apb_check(BASELINE, (kind & RESET_CORE) ? 32'h0 : 32'h55, 32'hFF, 1'b0);
    apb_check(CTRL, 32'h0, 32'h3, 1'b0);
    apb_write(BASELINE, (kind & RESET_CORE) ? 32'h0 : {24'd0, saved_baseline}, 1'b0);
  endtask

  // A core reset in the middle of a pixel on the stream, with a transfer in
  // flight and another one issued during the reset.
  task automatic core_reset_in_traffic();
    logic [31:0] rdata;
    bit error;
    int status;
    int length;
    real phase;
    realtime asserted;
    longint limit;
    limit = cycle + 20000;
    while (beat < 3 && cycle < limit)
      @(posedge core_clk);
    if (beat < 3)
      fail("no pixel on the stream when the core reset was due");
    if (records_checked == 0)
      fail("no pixel was checked before the core reset");
    phase = real'(random32() % 19000) / 1000.0 + 0.5;
    fork
      apb_transfer(1'b0, STATUS, 0, 1'b0, rdata, error, status, length);
      begin
        repeat (2) @(posedge pclk);
        #(phase);
        assert_resets(RESET_CORE);
        asserted = $realtime;
        abandon_session();
      end
    join
    if (status != APB_DONE)
      fail("a transfer under way at a core reset did not end");
    repeat (3) @(posedge pclk);
    access_in_reset();
    if ($realtime < asserted + 3 * RESET_LENGTH)
      #(asserted + 3 * RESET_LENGTH - $realtime);
    @(negedge pclk);
    release_resets(RESET_CORE);
    first_access(RESET_CORE, 8'h5A);
  endtask

  // presetn alone, asserted some cycles into a read of BASELINE while the
  // core keeps working.
  task automatic apb_reset_in_traffic(input int offset);
    logic [31:0] rdata;
    bit error;
    int status;
    int length;
    real phase;
    phase = real'(random32() % 19000) / 1000.0 + 0.5;
    fork
      apb_transfer(1'b0, BASELINE, 0, 1'b0, rdata, error, status, length);
      begin
        @(negedge pclk);
        repeat (offset) @(posedge pclk);
        #(phase);
        assert_resets(RESET_APB);
      end
    join
    if (status == APB_DONE && (error || rdata[7:0] != baseline_shadow))
      fail($sformatf("read of BASELINE before presetn gave %h, PSLVERR %b", rdata, error));
    wait (presetn === 1'b0);
    #(RESET_LENGTH);
    @(negedge pclk);
    release_resets(RESET_APB);
    apb_transfer(1'b0, BASELINE, 0, 1'b1, rdata, error, status, length);
    if (status != APB_DONE || error || rdata != {24'd0, baseline_shadow})
      fail($sformatf("the first read after presetn gave %h, PSLVERR %b", rdata, error));
  endtask

  // PROGRAM
  int pc = 0;

  function automatic logic [63:0] next_word();
    logic [63:0] word;
    word = program_words[pc];
    pc++;
    return word;
  endfunction

  task automatic do_command(input logic [63:0] word);
    logic [15:0] addr;
    logic [31:0] data;
    logic [31:0] mask;
    bit expect_error;
    addr = word[47:32];
    data = word[31:0];
    expect_error = word[52];
    if (word[63:56] == CMD_WRITE) begin
      apb_write(addr, data, expect_error);
    end else begin
      mask = word[48] ? next_word() : 32'hFFFF_FFFF;
      apb_check(addr, data, mask, expect_error);
    end
  endtask

  task automatic run_session(input longint length);
    longint timed_cycle [MAX_TIMED];
    logic [63:0] timed_word [MAX_TIMED];
    logic [31:0] timed_mask [MAX_TIMED];
    int timed_total;
    bit aborted;
    logic [63:0] word;
    push_total = 0;
    trigger_total = 0;
    ready_total = 0;
    timed_total = 0;
    forever begin
      word = next_word();
      case (word[63:56])
        ITEM_PUSH: begin
          logic [63:0] second;
          logic [63:0] third;
          second = next_word();
          third = next_word();
          push_start[push_total] = longint'(word[31:0]);
          push_marker[push_total] = word[48];
          push_level[push_total] = int'(word[47:40]);
          push_noise[push_total] = int'(word[39:32]);
          push_seed[push_total] = int'(second[63:48]);
          push_cycles[push_total] = int'(second[47:32]);
          push_gap_start[push_total] = int'(second[31:16]);
          push_gap_length[push_total] = int'(second[15:0]);
          push_peakset[push_total] = int'(third[55:48]);
          push_shift[push_total] = int'(signed'(third[47:24]));
          push_stray[push_total] = int'(third[15:0]);
          push_total++;
        end
        ITEM_TRIGGER: begin
          trigger_cycle[trigger_total] = longint'(word[31:0]);
          trigger_width[trigger_total] = int'(word[39:32]);
          trigger_total++;
        end
        ITEM_READY: begin
          ready_cycle[ready_total] = longint'(word[31:0]);
          ready_kind[ready_total] = int'(word[55:48]);
          ready_parameter[ready_total] = int'(word[47:32]);
          ready_total++;
        end
        ITEM_OP: begin
          timed_cycle[timed_total] = longint'(word[31:0]);
          timed_word[timed_total] = next_word();
          timed_mask[timed_total] = timed_word[timed_total][48] ? next_word() : 32'hFFFF_FFFF;
          timed_total++;
        end
        ITEM_CORE_RESET, ITEM_APB_RESET: begin
          timed_cycle[timed_total] = longint'(word[31:0]);
          timed_word[timed_total] = word;
          timed_total++;
        end
        ITEM_END: break;
        default: begin
          fail($sformatf("unknown session item %h", word));
          finish_bench();
        end
      endcase
    end

    @(negedge core_clk);
    origin = cycle + 64;
    next_push = 0;
    current_push = -1;
    next_trigger = 0;
    next_ready = 0;
    session_active = 1'b1;
    aborted = 1'b0;
    for (int n = 0; n < timed_total && !aborted; n++) begin
      while (cycle < origin + timed_cycle[n])
        @(posedge core_clk);
      if (cycle > origin + timed_cycle[n] + 60)
        fail($sformatf("bench behind its timeline by %0d cycles", cycle - origin - timed_cycle[n]));
      case (timed_word[n][63:56])
        ITEM_CORE_RESET: begin
          core_reset_in_traffic();
          aborted = 1'b1;
        end
        ITEM_APB_RESET: apb_reset_in_traffic(int'(timed_word[n][39:32]));
        CMD_WRITE: apb_write(timed_word[n][47:32], timed_word[n][31:0], timed_word[n][52]);
        default: apb_check(timed_word[n][47:32], timed_word[n][31:0], timed_mask[n], timed_word[n][52]);
      endcase
    end
    if (!aborted) begin
      while (cycle < origin + length)
        @(posedge core_clk);
      wait_idle();
    end
    session_active = 1'b0;
  endtask

  task automatic drain(input longint timeout);
    longint limit;
    limit = cycle + timeout;
    while ((expect_queue.size() != 0 || beat != 0) && cycle < limit)
      @(posedge core_clk);
    if (expect_queue.size() != 0)
      fail($sformatf("%0d pixels never arrived", expect_queue.size()));
  endtask

  task automatic pixel_check(input int count);
    int first;
    bit match [2];
    logic [31:0] data;
    first = pc;
    pc += count;
    match[0] = 1'b1;
    match[1] = 1'b1;
    for (int n = 0; n < count; n++) begin
      logic [63:0] word;
      word = program_words[first + n];
      for (int half = 0; half < 2; half++) begin
        apb_read(PIXEL_BASE + 16'(4 * (128 * half + int'(word[38:32]))), data);
        if (data != word[31:0])
          match[half] = 1'b0;
      end
    end
    if (!match[0] && !match[1])
      fail("neither half of the pixel memory holds the last pixel's totals");
  endtask

  task automatic run_program();
    logic [63:0] word;
    forever begin
      word = next_word();
      case (word[63:56])
        CMD_CLEAR: begin
          apb_write(CTRL, 32'h2, 1'b0);
          if (!word[0])
            wait_clear();
        end
        CMD_WAIT_CLEAR: wait_clear();
        CMD_WRITE, CMD_READ: do_command(word);
        CMD_WAIT_IDLE: wait_idle();
        CMD_SESSION: run_session(longint'(word[31:0]));
        CMD_EXPECT: begin
          expect_queue.push_back(pc);
          pc += BEATS;
        end
        CMD_EXPECT_EITHER: begin
          expect_queue.push_back((1 << 30) | pc);
          expect_queue.push_back((2 << 30) | pc);
          pc += 4 * BEATS;
        end
        CMD_DRAIN: drain(longint'(word[31:0]));
        CMD_READY: begin
          ready_mode = int'(word[55:48]);
          ready_argument = int'(word[47:32]);
        end
        CMD_FIGURE: begin
          logic [31:0] data;
          apb_read(PUSH_CYCLES, data);
          $display("FIGURE push_cycles %0d", data);
          if (data == 0 || data > PUSH_PERIOD)
            fail($sformatf("PUSH_CYCLES is %0d, outside 1 to %0d", data, PUSH_PERIOD));
        end
        CMD_RESET_SWEEP: begin
          for (int n = 0; n < 5; n++)
            sweep_outcomes[n] = 0;
          for (int offset = 0; offset < int'(word[7:0]); offset++)
            sweep_step(int'(word[55:52]), word[48], word[47:32], offset);
          $display("reset %0d at each cycle of a %s of %h: %0d normal, %0d PSLVERR, %0d abandoned, %0d taken, %0d not",
                   word[55:52], word[48] ? "write" : "read", word[47:32], sweep_outcomes[0], sweep_outcomes[1],
                   sweep_outcomes[2], sweep_outcomes[4], sweep_outcomes[3]);
        end
        CMD_RESET: reset_alone(int'(word[55:52]));
        CMD_NOTE: $display("case %0d", word[31:0]);
        CMD_WAIT: repeat (int'(word[31:0])) @(posedge core_clk);
        CMD_PIXEL_CHECK: pixel_check(int'(word[31:0]));
        CMD_QUIET: begin
          quiet = 1'b1;
          repeat (int'(word[31:0])) @(posedge core_clk);
          quiet = 1'b0;
        end
        CMD_PEAKSET: begin
          int set;
          set = int'(word[55:48]);
          peak_count[set] = int'(word[15:0]);
          for (int q = 0; q < peak_count[set]; q++) begin
            logic [63:0] peak;
            peak = next_word();
            peak_center[set][q] = int'(peak[31:0]);
            peak_amplitude[set][q] = int'(peak[39:32]);
            peak_width[set][q] = int'(peak[47:40]);
          end
        end
        CMD_END: begin
          drain(200000);
          quiet = 1'b1;
          repeat (3000) @(posedge core_clk);
          quiet = 1'b0;
          return;
        end
        default: begin
          fail($sformatf("unknown command %h at word %0d", word, pc - 1));
          return;
        end
      endcase
    end
  endtask

  // MAIN
  initial begin
    string path;
    int file;
    #1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 32'h2545_F491 ^ (seed * 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 1;
    for (int n = 0; n < PEAKSETS; n++)
      peak_count[n] = 0;
    if (test_name == "random")
      path = $sformatf("tests/cases/random_%0d.hex", seed);
    else
      path = $sformatf("tests/cases/%s.hex", test_name);
    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("no case file %s", path));
      finish_bench();
    end
    $fclose(file);
    for (int n = 0; n < PROGRAM_WORDS; n++)
      program_words[n] = '0;
    $readmemh(path, program_words);
    $display("%s: %s, seed %0d, core_clk %0.3f ns", test_name, path, seed, core_period);

    // Both resets fall before the first clock edge and are held for their
    // minimum length only, so that everything must clear from any start state
    // in that time. No output is judged before they act.
    assert_resets(RESET_CORE | RESET_APB);
    repeat (8) @(posedge pclk);
    @(negedge pclk);
    release_resets(RESET_CORE | RESET_APB);
    repeat (4) @(posedge core_clk);
    monitor_on = 1'b1;
    repeat (6) @(posedge pclk);

    run_program();
    finish_bench();
  end

endmodule
