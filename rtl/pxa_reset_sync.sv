// Reset synchronizer: asserts asynchronously, releases on the second edge.
module pxa_reset_sync (
  input  logic clk,
  input  logic raw_reset_n,
  input  logic scan_mode,
  output logic reset_n
);

  logic stage0;
  logic stage1;

  always_ff @(posedge clk or negedge raw_reset_n) begin
    if (!raw_reset_n) begin
      stage0 <= 1'b0;
      stage1 <= 1'b0;
    end else begin
      stage0 <= 1'b1;
      stage1 <= stage0;
    end
  end

  // Scan mode hands the reset port straight to the flip-flops
  assign reset_n = scan_mode ? raw_reset_n : stage1;

endmodule
