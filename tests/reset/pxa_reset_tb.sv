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

  int errors = 0;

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

  // Both resets held for the minimum length, then a read of STATUS
  initial begin
    #200;
    core_rst_n = 1'b1;
    presetn = 1'b1;
    repeat (8) @(posedge pclk);
    check("after reset");

    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_paddr <= 16'h0004;
    @(posedge pclk);
    apb_penable <= 1'b1;
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(negedge pclk);
      check("during the first transfer");
      @(posedge pclk);
      if (apb_pready === 1'b1) begin
        break;
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if ($isunknown(apb_prdata)) begin
      $display("unknown read data from STATUS: %h", apb_prdata);
      errors++;
    end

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
      $display("RESET FAIL: %0d unknown outputs", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
