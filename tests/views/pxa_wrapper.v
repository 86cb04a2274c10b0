// Chip-side wrapper that places the block as one cell for timing its views.
module pxa_wrapper (core_clk, core_rst_n, smp_data, smp_valid, smp_push,
    pix_data, pix_valid, pix_last, pix_ready,
    pclk, presetn, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata,
    apb_prdata, apb_pready, apb_pslverr,
    laser_trig, scan_en, scan_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input [255:0] smp_data;
 input smp_valid;
 input smp_push;
 output [63:0] pix_data;
 output pix_valid;
 output pix_last;
 input pix_ready;
 input pclk;
 input presetn;
 input apb_psel;
 input apb_penable;
 input apb_pwrite;
 input [15:0] apb_paddr;
 input [31:0] apb_pwdata;
 output [31:0] apb_prdata;
 output apb_pready;
 output apb_pslverr;
 input laser_trig;
 input scan_en;
 input scan_mode;
 input [15:0] scan_in;
 output [15:0] scan_out;

 pxa u_pxa (.core_clk(core_clk),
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
    .scan_out(scan_out));
endmodule
