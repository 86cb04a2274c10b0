// MAC lane: its matrix rows, a two-stage multiplier, the accumulator and rounding.
module pxa_lane #(
  parameter logic [3:0] LANE = 4'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        command_valid,   // matrix read, or zero write while clearing
  input  logic        command_write,
  input  logic [7:0]  command_word,

  input  logic        operand_valid,
  input  logic [23:0] operand,
  input  logic        operand_last,

  input  logic        cfg_valid,       // matrix access to lane cfg_lane
  input  logic [3:0]  cfg_lane,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_word,
  input  logic        cfg_high,
  input  logic [31:0] cfg_wdata,

  input  logic        readback_valid_in,
  input  logic [31:0] readback_in,
  output logic        readback_valid_out,
  output logic [31:0] readback_out,

  input  logic        chain_shift,
  input  logic [23:0] chain_in,
  output logic [23:0] chain_out
);

  // Each row starts from 2^13 so that rounding needs no second adder
  localparam logic [39:0] ROUND_START = 40'd8192;

  logic lane_clk;
  logic clock_enable;
  logic cfg_access;

  assign cfg_access = cfg_valid && cfg_lane == LANE;

  logic        memory_enable;
  logic        memory_write;
  logic [7:0]  memory_address;
  logic [31:0] memory_data;
  logic [1:0]  memory_half_mask;
  logic [63:0] memory_read_data;
  logic        read_in_flight;
  logic [63:0] coefficient_word;

  logic               cfg_stage1;
  logic               cfg_stage2;
  logic               cfg_stage3;
  logic               cfg_high1;
  logic               cfg_high2;
  logic               cfg_high3;
  logic               answer_held;

  logic signed [15:0] coefficient;
  logic signed [12:0] operand_low;
  logic signed [12:0] operand_high;
  logic signed [27:0] partial_low_next;
  logic signed [27:0] partial_high_next;
  logic signed [27:0] partial_low;
  logic signed [27:0] partial_high;
  logic               partial_valid;
  logic               partial_last;

  logic        [39:0] product;
  logic               product_valid;
  logic               product_last;

  logic        [39:0] accumulator;
  logic        [39:0] sum;
  logic        [23:0] rounded;
  logic        [23:0] hold;

  // CLOCK GATE
  assign clock_enable = !rst_n
                      || command_valid
                      || operand_valid
                      || cfg_access
                      || chain_shift
                      || memory_enable
                      || read_in_flight
                      || partial_valid
                      || product_valid
                      || cfg_stage1
                      || cfg_stage2
                      || cfg_stage3
                      || readback_valid_in
                      || readback_valid_out;

  pxa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  // MEMORY PORT
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
    end else begin
      memory_enable <= command_valid || cfg_access;
      memory_write  <= command_valid ? command_write : cfg_write;
    end
  end

  always_ff @(posedge lane_clk) begin
    memory_address   <= command_valid ? command_word : cfg_word;
    memory_data      <= command_valid ? 32'd0 : cfg_wdata;
    memory_half_mask <= command_valid ? 2'b11 : {cfg_high, !cfg_high};
  end

  pxa_sram_sp256x64 u_matrix (
    .clk        (lane_clk),
    .enable     (memory_enable),
    .write      (memory_write),
    .address    (memory_address),
    .write_data ({memory_data, memory_data}),
    .write_mask ({{32{memory_half_mask[1]}}, {32{memory_half_mask[0]}}}),
    .read_data  (memory_read_data)
  );

  // A word is read three cycles ahead of its first element and serves four
  // elements in order, so it shifts down by one coefficient for each element.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      read_in_flight   <= 1'b0;
      coefficient_word <= 64'd0;
    end else begin
      read_in_flight <= memory_enable && !memory_write;
      if (read_in_flight) begin
        coefficient_word <= memory_read_data;
      end else if (operand_valid) begin
        coefficient_word <= {16'd0, coefficient_word[63:16]};
      end
    end
  end

  // REGISTER ACCESS
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      cfg_stage1 <= 1'b0;
      cfg_stage2 <= 1'b0;
      cfg_stage3 <= 1'b0;
      cfg_high1  <= 1'b0;
      cfg_high2  <= 1'b0;
      cfg_high3  <= 1'b0;
    end else begin
      cfg_stage1 <= cfg_access && !command_valid;
      cfg_stage2 <= cfg_stage1;
      cfg_stage3 <= cfg_stage2;
      cfg_high1  <= cfg_high;
      cfg_high2  <= cfg_high1;
      cfg_high3  <= cfg_high2;
    end
  end

  // READ-BACK CHAIN
  // The addressed lane holds its answer until the strobe from the head of the
  // chain reaches it, and the other lanes pass on the previous lane's word as
  // the strobe goes by. The answer so leaves the last lane at a fixed time,
  // whichever lane holds the row.
  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      answer_held        <= 1'b0;
      readback_valid_out <= 1'b0;
      readback_out       <= 32'd0;
    end else begin
      answer_held        <= (answer_held || cfg_stage3) && !readback_valid_in;
      readback_valid_out <= readback_valid_in;
      if (cfg_stage3) begin
        readback_out <= cfg_high3 ? coefficient_word[63:32] : coefficient_word[31:0];
      end else if (readback_valid_in && !answer_held) begin
        readback_out <= readback_in;
      end
    end
  end

  // MULTIPLIER
  // The element is split in two 12-bit halves so that each stage holds one
  // 16x12 product or one 40-bit add.
  assign coefficient       = coefficient_word[15:0];
  assign operand_low       = {1'b0, operand[11:0]};
  assign operand_high      = {1'b0, operand[23:12]};
  assign partial_low_next  = coefficient * operand_low;
  assign partial_high_next = coefficient * operand_high;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
      partial_last  <= 1'b0;
      partial_low   <= 28'sd0;
      partial_high  <= 28'sd0;
    end else begin
      partial_valid <= operand_valid;
      partial_last  <= operand_valid && operand_last;
      if (operand_valid) begin
        partial_low  <= partial_low_next;
        partial_high <= partial_high_next;
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_last  <= 1'b0;
      product       <= 40'd0;
    end else begin
      product_valid <= partial_valid;
      product_last  <= partial_last;
      if (partial_valid) begin
        product <= {partial_high, 12'd0} + {{12{partial_low[27]}}, partial_low};
      end
    end
  end

  // ACCUMULATOR
  assign sum = accumulator + product;

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      accumulator <= ROUND_START;
    end else if (product_valid) begin
      accumulator <= product_last ? ROUND_START : sum;
    end
  end

  // ROUNDING AND HOLD
  // sum holds the row total plus 2^13, so bits 39:14 are the rounded value
  assign rounded = sum[39] ? 24'd0
                 : sum[38] ? 24'hFFFFFF
                 :           sum[37:14];

  always_ff @(posedge lane_clk) begin
    if (!rst_n) begin
      hold <= 24'd0;
    end else if (product_valid && product_last) begin
      hold <= rounded;
    end else if (chain_shift) begin
      hold <= chain_in;
    end
  end

  assign chain_out = hold;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(command_valid && cfg_access));
  assert property (@(posedge clk) disable iff (!rst_n) !(cfg_access && answer_held));
  assert property (@(posedge lane_clk) disable iff (!rst_n) !(product_valid && product_last && chain_shift));

endmodule
