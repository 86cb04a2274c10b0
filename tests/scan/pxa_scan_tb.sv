// Shifts a pattern through every scan chain of the placed netlist and checks what leaves it.
module pxa_scan_tb;

  localparam int  CHAINS    = 16;
  localparam int  APB_CHAIN = 15;
  localparam int  PATTERN   = 1024;  // bits into each chain, more than its length
  localparam real PERIOD    = 20.0;  // ns, both clocks in shift mode

  // PORTS
  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic [63:0]  pix_data;
  logic         pix_valid;
  logic         pix_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  pxa dut (
    .core_clk    (core_clk),
    .core_rst_n  (1'b1),
    .smp_data    (256'd0),
    .smp_valid   (1'b0),
    .smp_push    (1'b0),
    .pix_data    (pix_data),
    .pix_valid   (pix_valid),
    .pix_last    (pix_last),
    .pix_ready   (1'b0),
    .pclk        (pclk),
    .presetn     (1'b1),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (16'd0),
    .apb_pwdata  (32'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .laser_trig  (1'b0),
    .scan_en     (1'b1),
    .scan_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CLOCKS
  // pclk lags core_clk by a quarter period, because the domains share no edge.
  always #(PERIOD / 2) core_clk = ~core_clk;

  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) pclk = ~pclk;
  end

  // CHAINS
  int          length [CHAINS];
  int          calls [CHAINS];
  int          checked [CHAINS];
  int          errors [CHAINS];
  logic        pattern [CHAINS][PATTERN];
  bit          running = 1'b0;

  // Called on each falling edge of a chain's clock: the bit sent k calls ago
  // leaves the chain after as many rising edges as it has flops.
  task automatic shift(input int chain);
    int   call;
    logic expected;
    call = calls[chain];
    if (call >= length[chain] && call < length[chain] + PATTERN) begin
      expected = pattern[chain][call - length[chain]];
      checked[chain]++;
      if (scan_out[chain] !== expected) begin
        if (errors[chain] < 4) begin
          $display("chain %0d: bit %0d left as %b, expected %b", chain, call - length[chain], scan_out[chain], expected);
        end
        errors[chain]++;
      end
    end
    scan_in[chain] = call < PATTERN ? pattern[chain][call] : 1'b0;
    calls[chain] = call + 1;
  endtask

  always @(negedge core_clk) begin
    if (running) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != APB_CHAIN) shift(chain);
      end
    end
  end

  always @(negedge pclk) begin
    if (running) shift(APB_CHAIN);
  end

  // LENGTHS
  // The flow's chain report gives each chain's length, one line a chain.
  task automatic read_lengths(input string path);
    int    file;
    int    chain;
    int    flops;
    string line;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);
    while ($fgets(line, file)) begin
      if ($sscanf(line, "chain %d %d flops", chain, flops) == 2 && chain >= 0 && chain < CHAINS) begin
        length[chain] = flops;
      end
    end
    $fclose(file);
  endtask

  initial begin
    string path;
    int    longest;
    int    failed;
    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = 0;
      calls[chain] = 0;
      checked[chain] = 0;
      errors[chain] = 0;
    end
    read_lengths(path);

    // Each chain gets its own random bits, so that swapped or crossed chains show.
    void'($urandom(32'h5ca0));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) $fatal(1, "chain %0d has no length in %s", chain, path);
      if (length[chain] > longest) longest = length[chain];
      for (int bit_index = 0; bit_index < PATTERN; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
    end

    @(posedge core_clk);
    running = 1'b1;
    repeat (longest + PATTERN + 2) @(posedge core_clk);
    repeat (2) @(posedge pclk);
    running = 1'b0;

    // RESULTS
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  %4d flops  %4d bits checked  %4d wrong  %s", chain, length[chain], checked[chain],
               errors[chain], (errors[chain] == 0 && checked[chain] == PATTERN) ? "PASS" : "FAIL");
      if (errors[chain] != 0 || checked[chain] != PATTERN) failed++;
    end
    if (failed != 0) begin
      $error("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
