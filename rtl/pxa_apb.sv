// APB3 slave on pclk, request side of the four-phase crossing to the core.
module pxa_apb (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        core_reset_n,
  output logic        request,
  output logic [15:2] held_address,
  output logic        held_write,
  output logic [31:0] held_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  // SYNCHRONIZERS
  // Both come out of reset reading 1. The core then looks out of reset and
  // the acknowledge looks high, so no request rises and no transfer is
  // refused until the true levels have passed both stages.
  logic core_ready;
  logic acknowledge_seen;

  pxa_sync #(
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (core_reset_n),
    .q     (core_ready)
  );

  pxa_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (acknowledge),
    .q     (acknowledge_seen)
  );

  // TRANSFER CONTROL
  // The setup phase is enough to start, since address, direction and data
  // are valid from it. A transfer ends in the cycle after apb_pready is set.
  logic waiting;
  logic start;
  logic refuse;
  logic finish;
  logic abort;

  assign waiting = apb_psel && !request && !apb_pready;
  assign start   = waiting && core_ready && !acknowledge_seen;
  assign refuse  = waiting && !core_ready;
  assign finish  = request && acknowledge_seen;
  assign abort   = request && !acknowledge_seen && !core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= 32'd0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (finish || abort) begin
        request <= 1'b0;
      end
      apb_pready  <= refuse || finish || abort;
      apb_pslverr <= refuse || abort || (finish && response_error);
      apb_prdata  <= finish ? response_rdata : 32'd0;
    end
  end

  // HELD ACCESS
  // No reset, so a reset on either side never changes them while the core
  // may be reading them.
  always_ff @(posedge clk) begin
    if (start) begin
      held_address <= apb_paddr[15:2];
      held_write   <= apb_pwrite;
      held_wdata   <= apb_pwdata;
    end
  end

  logic unused_inputs;
  assign unused_inputs = ^{apb_penable, apb_paddr[1:0]};

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(request) && !request && $past(rst_n)) || $past(acknowledge_seen || !core_ready));
  assert property (@(posedge clk) disable iff (!rst_n)
    !($past(request) && request) || {held_address, held_write, held_wdata} == $past({held_address, held_write, held_wdata}));

endmodule
