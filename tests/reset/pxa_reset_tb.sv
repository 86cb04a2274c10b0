// Four-state check that no control output of pxa is unknown after reset.
`timescale 1ns/1ps
module pxa_reset_tb;

  logic         core_clk = 1'b0;
  logic         pclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic [255:0] smp_data = '0;
  logic         smp_valid = 1'b0;
  logic         smp_push = 1'b0;
  logic         pix_ready = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [15:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic         laser_trig = 1'b0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  logic [63:0]  pix_data;
  logic         pix_valid;
  logic         pix_last;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [15:0]  scan_out;

  localparam logic [15:0] ADDRESS_CTRL   = 16'h0000;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0004;
  localparam logic [15:0] ADDRESS_CONFIG = 16'h002C;
  localparam logic [31:0] CTRL_RESET     = 32'h0000_0000;

  int errors = 0;
  logic [31:0] config_reset;

  always #3.846 core_clk = !core_clk;
  always #10 pclk = !pclk;

  pxa dut (.*);

  // CONTROL OUTPUTS
  task automatic check(input string when);
    if ($isunknown({pix_valid, apb_pready})) begin
      $display("unknown control output %s: pix_valid=%b apb_pready=%b", when, pix_valid, apb_pready);
      errors++;
    end
    if (pix_valid === 1'b1 && $isunknown(pix_last)) begin
      $display("unknown pix_last with pix_valid %s", when);
      errors++;
    end
    if (apb_pready === 1'b1 && $isunknown(apb_pslverr)) begin
      $display("unknown apb_pslverr with apb_pready %s", when);
      errors++;
    end
  endtask

  // APB READ
  // The response is sampled on the falling edge of pclk, where it is settled
  // in the RTL and in a netlist without delays alike.
  task automatic apb_read(input logic [15:0] address, input string name,
                          output logic [31:0] data, output logic error, output bit done);
    done = 1'b0;
    data = 'x;
    error = 1'bx;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_pwrite <= 1'b0;
    apb_paddr <= address;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge pclk);
      check($sformatf("during the read of %s", name));
      if (apb_pready === 1'b1) begin
        data = apb_prdata;
        error = apb_pslverr;
        done = 1'b1;
      end
      @(posedge pclk);
      if (done) begin
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  // A register read after reset must end without PSLVERR and return the
  // reset value in every bit. A read may still find the core in reset
  // (PSLVERR), so it is repeated up to four times.
  task automatic check_register(input logic [15:0] address, input string name, input logic [31:0] expected);
    logic [31:0] data;
    logic error;
    bit done;
    for (int attempt = 0; attempt < 4; attempt++) begin
      apb_read(address, name, data, error, done);
      if (!done || error !== 1'b1) begin
        break;
      end
    end
    if (!done) begin
      $display("%s after reset: no PREADY within 40 pclk cycles", name);
      errors++;
    end else if (error !== 1'b0) begin
      $display("%s after reset: PSLVERR %b in four reads", name, error);
      errors++;
    end else if ($isunknown(data) || data !== expected) begin
      $display("%s after reset: read %h (%b), expected %h", name, data, data, expected);
      errors++;
    end else begin
      $display("%s after reset: read %h", name, data);
    end
  endtask

  // Both resets held for the minimum length, then reads of STATUS, CTRL and
  // CONFIG
  initial begin
    logic [31:0] data;
    logic error;
    bit done;

    if (!$value$plusargs("config=%h", config_reset)) begin
      $display("RESET FAIL: no +config= value for CONFIG after reset");
      $fatal(1);
    end

    #200;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    check("after reset");

    apb_read(ADDRESS_STATUS, "STATUS", data, error, done);
    if (!done) begin
      $display("STATUS after reset: no PREADY within 40 pclk cycles");
      errors++;
    end else if ($isunknown(data)) begin
      $display("unknown read data from STATUS: %h", data);
      errors++;
    end

    check_register(ADDRESS_CTRL, "CTRL", CTRL_RESET);
    check_register(ADDRESS_CONFIG, "CONFIG", config_reset);

    // The host link may hold ready low from reset on
    repeat (100) begin
      @(negedge core_clk);
      check("while idle with ready low");
    end
    pix_ready = 1'b1;
    repeat (100) begin
      @(negedge core_clk);
      check("while idle with ready high");
    end

    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL: %0d checks failed", errors);
      $fatal(1);
    end
    $finish;
  end

  // TIME-OUT
  initial begin
    #50us;
    $display("RESET FAIL: time-out");
    $fatal(1);
  end

endmodule
