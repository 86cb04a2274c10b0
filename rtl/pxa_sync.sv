// Two-stage synchronizer for level signals.
module pxa_sync #(
  parameter int               WIDTH       = 1,
  parameter bit               USE_RESET   = 1'b1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,  // synchronous, unused without USE_RESET
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage0;
  logic [WIDTH-1:0] stage1;

  if (USE_RESET) begin : g_reset
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage0 <= RESET_VALUE;
        stage1 <= RESET_VALUE;
      end else begin
        stage0 <= d;
        stage1 <= stage0;
      end
    end
  end else begin : g_free
    logic unused_reset;
    assign unused_reset = rst_n;

    always_ff @(posedge clk) begin
      stage0 <= d;
      stage1 <= stage0;
    end
  end

  assign q = stage1;

endmodule
