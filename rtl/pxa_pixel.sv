// Pixel accumulator: sums each push's values into its pixel's half of the memory.
module pxa_pixel (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        add_valid,
  input  logic        add_first,
  input  logic        add_half,
  input  logic [6:0]  add_index,
  input  logic [23:0] add_value,

  input  logic        total_read,
  input  logic        total_read_half,
  input  logic [6:0]  total_read_index,
  output logic [31:0] total_value,     // three cycles after total_read

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_target,
  input  logic [7:0]  cfg_word,
  output logic        pixel_cfg_done,
  output logic [31:0] pixel_cfg_rdata,

  output logic        busy
);

  localparam logic [1:0] TARGET_PIXEL = 2'd2;

  logic pixel_clk;
  logic clock_enable;
  logic cfg_access;
  logic cfg_read;

  logic       stage1_valid;
  logic       stage1_first;
  logic       stage1_half;
  logic [6:0] stage1_index;
  logic [23:0] stage1_value;
  logic       stage2_valid;
  logic       stage2_first;
  logic       stage2_half;
  logic [6:0] stage2_index;
  logic [23:0] stage2_value;
  logic       stage3_valid;
  logic       stage3_first;
  logic       stage3_half;
  logic [6:0] stage3_index;
  logic [23:0] stage3_value;

  logic       cfg_stage1;
  logic       cfg_stage2;
  logic       cfg_stage3;
  logic       cfg_read1;
  logic       cfg_read2;
  logic       cfg_read3;

  logic        read_enable;
  logic        read_in_flight;
  logic [7:0]  read_address;
  logic [31:0] read_data;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;
  logic [32:0] total_sum;
  logic [31:0] unused_port_b;

  assign cfg_access = cfg_valid && cfg_target == TARGET_PIXEL;
  assign cfg_read   = cfg_access && !cfg_write;

  // CLOCK GATE
  assign clock_enable = !rst_n
                      || add_valid
                      || total_read
                      || cfg_access
                      || read_enable
                      || read_in_flight
                      || write_enable
                      || stage1_valid
                      || stage2_valid
                      || stage3_valid
                      || cfg_stage1
                      || cfg_stage2
                      || cfg_stage3;

  pxa_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (pixel_clk)
  );

  // PORT A READS
  // A first push writes without reading, so port A is free for the closed
  // pixel's totals during that push.
  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= (add_valid && !add_first) || total_read || cfg_read;
    end
  end

  always_ff @(posedge pixel_clk) begin
    if (total_read) begin
      read_address <= {total_read_half, total_read_index};
    end else if (add_valid) begin
      read_address <= {add_half, add_index};
    end else begin
      read_address <= cfg_word;
    end
  end

  // Read data holds between reads, so it is captured on every enabled edge
  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      total_value    <= 32'd0;
    end else begin
      read_in_flight <= read_enable;
      total_value    <= read_data;
    end
  end

  // ADD PIPELINE
  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage1_first <= 1'b0;
      stage1_half  <= 1'b0;
      stage1_index <= 7'd0;
      stage1_value <= 24'd0;
      stage2_valid <= 1'b0;
      stage2_first <= 1'b0;
      stage2_half  <= 1'b0;
      stage2_index <= 7'd0;
      stage2_value <= 24'd0;
      stage3_valid <= 1'b0;
      stage3_first <= 1'b0;
      stage3_half  <= 1'b0;
      stage3_index <= 7'd0;
      stage3_value <= 24'd0;
    end else begin
      stage1_valid <= add_valid;
      stage1_first <= add_first;
      stage1_half  <= add_half;
      stage1_index <= add_index;
      stage1_value <= add_value;
      stage2_valid <= stage1_valid;
      stage2_first <= stage1_first;
      stage2_half  <= stage1_half;
      stage2_index <= stage1_index;
      stage2_value <= stage1_value;
      stage3_valid <= stage2_valid;
      stage3_first <= stage2_first;
      stage3_half  <= stage2_half;
      stage3_index <= stage2_index;
      stage3_value <= stage2_value;
    end
  end

  assign total_sum = {1'b0, total_value} + {9'd0, stage3_value};

  // PORT B WRITES
  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      write_enable <= 1'b0;
    end else begin
      write_enable <= stage3_valid;
    end
  end

  always_ff @(posedge pixel_clk) begin
    write_address <= {stage3_half, stage3_index};
    if (stage3_first) begin
      write_data <= {8'd0, stage3_value};
    end else begin
      write_data <= total_sum[32] ? 32'hFFFF_FFFF : total_sum[31:0];
    end
  end

  pxa_sram_dp256x32 u_pixel_mem (
    .clk          (pixel_clk),
    .a_enable     (read_enable),
    .a_write      (1'b0),
    .a_address    (read_address),
    .a_write_data (32'd0),
    .a_write_mask (32'd0),
    .a_read_data  (read_data),
    .b_enable     (write_enable),
    .b_write      (1'b1),
    .b_address    (write_address),
    .b_write_data (write_data),
    .b_write_mask (32'hFFFF_FFFF),
    .b_read_data  (unused_port_b)
  );

  // REGISTER ACCESS
  // The pixel window is read-only, so a write is answered without effect
  always_ff @(posedge pixel_clk) begin
    if (!rst_n) begin
      cfg_stage1 <= 1'b0;
      cfg_stage2 <= 1'b0;
      cfg_stage3 <= 1'b0;
      cfg_read1  <= 1'b0;
      cfg_read2  <= 1'b0;
      cfg_read3  <= 1'b0;
    end else begin
      cfg_stage1 <= cfg_access;
      cfg_stage2 <= cfg_stage1;
      cfg_stage3 <= cfg_stage2;
      cfg_read1  <= cfg_read;
      cfg_read2  <= cfg_read1;
      cfg_read3  <= cfg_read2;
    end
  end

  assign pixel_cfg_done  = cfg_stage3;
  assign pixel_cfg_rdata = cfg_read3 ? total_value : 32'd0;

  assign busy = add_valid || read_enable || read_in_flight || write_enable || stage1_valid || stage2_valid || stage3_valid;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(total_read && add_valid && !add_first));
  assert property (@(posedge clk) disable iff (!rst_n) !(cfg_access && (add_valid || total_read)));

endmodule
