// Vector buffer: two halves of 128 elements, their written-word masks and ownership.
module pxa_vecbuf (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        vec_write,
  input  logic        vec_write_half,
  input  logic [6:0]  vec_write_index,
  input  logic [23:0] vec_write_value,

  input  logic        push_accept,
  input  logic        push_accept_half,

  input  logic        vec_read,
  input  logic        vec_read_half,
  input  logic [6:0]  vec_read_index,
  output logic [23:0] vec_element,

  input  logic        vec_release,
  input  logic        vec_release_half,
  output logic [1:0]  half_free
);

  // HALF OWNERSHIP AND WRITTEN WORDS
  logic [1:0]   half_busy;
  logic [127:0] written [2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half_busy  <= 2'b00;
      written[0] <= '0;
      written[1] <= '0;
    end else begin
      if (push_accept) begin
        half_busy[push_accept_half] <= 1'b1;
        written[push_accept_half]   <= '0;
      end
      if (vec_release) begin
        half_busy[vec_release_half] <= 1'b0;
      end
      if (vec_write) begin
        written[vec_write_half][vec_write_index] <= 1'b1;
      end
    end
  end

  assign half_free = ~half_busy;

  // MEMORY
  // Both ports take their address straight from the registers of the
  // converter and the sequencer, so that a read returns in two cycles.
  logic [31:0] read_data;
  logic [31:0] unused_port_a;

  pxa_sram_dp256x32 u_buffer_mem (
    .clk          (clk),
    .a_enable     (vec_write),
    .a_write      (1'b1),
    .a_address    ({vec_write_half, vec_write_index}),
    .a_write_data ({8'd0, vec_write_value}),
    .a_write_mask ({32{1'b1}}),
    .a_read_data  (unused_port_a),
    .b_enable     (vec_read),
    .b_write      (1'b0),
    .b_address    ({vec_read_half, vec_read_index}),
    .b_write_data (32'd0),
    .b_write_mask (32'd0),
    .b_read_data  (read_data)
  );

  // READ
  logic        read_pending;
  logic        read_written;
  logic        element_written;
  logic [23:0] element;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending    <= 1'b0;
      read_written    <= 1'b0;
      element_written <= 1'b0;
      element         <= 24'd0;
    end else begin
      read_pending    <= vec_read;
      read_written    <= vec_read && written[vec_read_half][vec_read_index];
      element_written <= read_written;
      if (read_pending) begin
        element <= read_data[23:0];
      end
    end
  end

  assign vec_element = element_written ? element : 24'd0;

  // UNUSED
  logic unused_bits;
  assign unused_bits = ^{unused_port_a, read_data[31:24]};

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) vec_write |-> half_busy[vec_write_half]);
  assert property (@(posedge clk) disable iff (!rst_n) push_accept |-> !half_busy[push_accept_half]);
  assert property (@(posedge clk) disable iff (!rst_n) vec_release |-> half_busy[vec_release_half]);
  assert property (@(posedge clk) disable iff (!rst_n) vec_read |-> half_busy[vec_read_half]);

endmodule
