// MAC array: operand distribution tree, sixteen lanes and the result chain.
module pxa_mac_array (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        element_valid,
  input  logic [23:0] element_value,
  input  logic        element_last,
  input  logic [2:0]  element_group,
  input  logic        read_valid,
  input  logic [7:0]  read_word,

  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [1:0]  cfg_target,
  input  logic [11:0] cfg_word,
  input  logic        cfg_high,
  input  logic [31:0] cfg_wdata,
  output logic        matrix_cfg_done,
  output logic [31:0] matrix_cfg_rdata,

  input  logic        clear_start,
  output logic        matrix_clear_busy,

  output logic        result_valid,
  output logic [6:0]  result_index,
  output logic [23:0] result_value,
  output logic        busy
);

  localparam int LANES    = 16;
  localparam int BRANCHES = 4;
  localparam logic [1:0] TARGET_MATRIX = 2'd3;

  // Lanes in chain order, up column A, down column B, up column C
  localparam int CHAIN_LANE [LANES] = '{0, 1, 2, 3, 4, 5, 12, 13, 10, 11, 8, 9, 6, 7, 14, 15};

  // Tree branch of each lane, by street: A1 and A3, A4 and B4, B2 and B3, B1 and C1
  localparam int BRANCH [LANES] = '{0, 0, 0, 0, 1, 1, 3, 3, 2, 2, 2, 2, 1, 1, 3, 3};

  function automatic int chain_position(input int lane);
    int position;
    position = 0;
    for (int p = 0; p < LANES; p++) begin
      if (CHAIN_LANE[p] == lane) begin
        position = p;
      end
    end
    return position;
  endfunction

  // CLEAR
  logic       clear_active;
  logic [7:0] clear_word;
  logic [2:0] clear_tail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_active <= 1'b0;
      clear_word   <= 8'd0;
      clear_tail   <= 3'd0;
    end else begin
      if (clear_start) begin
        clear_active <= 1'b1;
        clear_word   <= 8'd0;
      end else if (clear_active) begin
        clear_active <= clear_word != 8'd255;
        clear_word   <= clear_word + 8'd1;
      end
      clear_tail <= {clear_tail[1:0], clear_active};
    end
  end

  // Covers the two tree stages and the lane's memory register
  assign matrix_clear_busy = clear_active || (clear_tail != 3'd0);

  // DISTRIBUTION TREE
  logic        command_valid_in;
  logic        command_write_in;
  logic [7:0]  command_word_in;

  assign command_valid_in = read_valid || clear_active;
  assign command_write_in = clear_active;
  assign command_word_in  = clear_active ? clear_word : read_word;

  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    logic        operand_valid;
    logic [23:0] operand;
    logic        operand_last;
    logic        command_valid;
    logic        command_write;
    logic [7:0]  command_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_valid  <= 1'b0;
        operand        <= 24'd0;
        operand_last   <= 1'b0;
        command_valid  <= 1'b0;
        command_write  <= 1'b0;
        command_word   <= 8'd0;
      end else begin
        operand_valid  <= element_valid;
        operand        <= element_value;
        operand_last   <= element_last;
        command_valid  <= command_valid_in;
        command_write  <= command_write_in;
        command_word   <= command_word_in;
      end
    end
  end

  // REGISTER ACCESS
  logic             lane_cfg_valid;
  logic [3:0]       lane_cfg_lane;
  logic             lane_cfg_write;
  logic [7:0]       lane_cfg_word;
  logic             lane_cfg_high;
  logic [31:0]      lane_cfg_wdata;
  logic [2:0]       readback_start;
  logic             readback_valid [LANES+1];
  logic [31:0]      readback       [LANES+1];

  // Row r sits in lane r mod 16 at lane word 32 (r div 16) + w
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cfg_valid <= 1'b0;
      lane_cfg_lane  <= 4'd0;
      lane_cfg_write <= 1'b0;
      lane_cfg_word  <= 8'd0;
      lane_cfg_high  <= 1'b0;
      lane_cfg_wdata <= 32'd0;
    end else begin
      lane_cfg_valid <= cfg_valid && cfg_target == TARGET_MATRIX;
      lane_cfg_lane  <= cfg_word[8:5];
      lane_cfg_write <= cfg_write;
      lane_cfg_word  <= {cfg_word[11:9], cfg_word[4:0]};
      lane_cfg_high  <= cfg_high;
      lane_cfg_wdata <= cfg_wdata;
    end
  end

  // The strobe enters the head of the read-back chain in the cycle in which
  // the addressed lane has its answer, three cycles after the lane's request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readback_start <= 3'd0;
    end else begin
      readback_start <= {readback_start[1:0], lane_cfg_valid};
    end
  end

  assign readback_valid[0] = readback_start[2];
  assign readback[0]       = 32'd0;
  assign matrix_cfg_done   = readback_valid[LANES];
  assign matrix_cfg_rdata  = readback[LANES];

  // RESULT CHAIN CONTROL
  // A row reaches the hold registers five cycles after its last element
  // leaves the sequencer, through two tree stages and three lane stages. The
  // chain then moves one lane every other cycle, which leaves the tail memory
  // a free cycle for each write-back. The last chain position leaves first,
  // so each result's lane is looked up from the positions still to come.
  logic [3:0] last_delay;
  logic [2:0] pending_group;
  logic       chain_shift;
  logic       draining;
  logic [3:0] remaining;
  logic [23:0] chain [LANES+1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_delay    <= 4'd0;
      pending_group <= 3'd0;
    end else begin
      last_delay <= {last_delay[2:0], element_valid && element_last};
      if (element_valid && element_last) begin
        pending_group <= element_group;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_index <= 7'd0;
      chain_shift  <= 1'b0;
      draining     <= 1'b0;
      remaining    <= 4'd0;
    end else if (last_delay[3]) begin
      result_valid <= 1'b1;
      result_index <= {pending_group, 4'(CHAIN_LANE[LANES-1])};
      chain_shift  <= 1'b0;
      draining     <= 1'b1;
      remaining    <= 4'd15;
    end else if (result_valid) begin
      result_valid <= 1'b0;
      chain_shift  <= remaining != 4'd0;
      draining     <= remaining != 4'd0;
    end else if (chain_shift) begin
      result_valid <= 1'b1;
      result_index <= {result_index[6:4], 4'(CHAIN_LANE[remaining - 4'd1])};
      chain_shift  <= 1'b0;
      remaining    <= remaining - 4'd1;
    end
  end

  assign chain[0]     = 24'd0;
  assign result_value = chain[LANES];

  // LANES
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    localparam int POSITION = chain_position(l);

    logic        operand_valid;
    logic [23:0] operand;
    logic        operand_last;
    logic        command_valid;
    logic        command_write;
    logic [7:0]  command_word;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        operand_valid  <= 1'b0;
        operand        <= 24'd0;
        operand_last   <= 1'b0;
        command_valid  <= 1'b0;
        command_write  <= 1'b0;
        command_word   <= 8'd0;
      end else begin
        operand_valid  <= g_branch[BRANCH[l]].operand_valid;
        operand        <= g_branch[BRANCH[l]].operand;
        operand_last   <= g_branch[BRANCH[l]].operand_last;
        command_valid  <= g_branch[BRANCH[l]].command_valid;
        command_write  <= g_branch[BRANCH[l]].command_write;
        command_word   <= g_branch[BRANCH[l]].command_word;
      end
    end

    pxa_lane #(
      .LANE (4'(l))
    ) u_lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .scan_en            (scan_en),
      .command_valid      (command_valid),
      .command_write      (command_write),
      .command_word       (command_word),
      .operand_valid      (operand_valid),
      .operand            (operand),
      .operand_last       (operand_last),
      .cfg_valid          (lane_cfg_valid),
      .cfg_lane           (lane_cfg_lane),
      .cfg_write          (lane_cfg_write),
      .cfg_word           (lane_cfg_word),
      .cfg_high           (lane_cfg_high),
      .cfg_wdata          (lane_cfg_wdata),
      .readback_valid_in  (readback_valid[POSITION]),
      .readback_in        (readback[POSITION]),
      .readback_valid_out (readback_valid[POSITION+1]),
      .readback_out       (readback[POSITION+1]),
      .chain_shift        (chain_shift),
      .chain_in           (chain[POSITION]),
      .chain_out          (chain[POSITION+1])
    );
  end

  // ACTIVITY
  logic [4:0] activity;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      activity <= 5'd0;
    end else begin
      activity <= {activity[3:0], element_valid || read_valid};
    end
  end

  assign busy = (activity != 5'd0) || draining || result_valid || chain_shift || matrix_clear_busy;

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) !(read_valid && clear_active));
  assert property (@(posedge clk) disable iff (!rst_n) last_delay[3] |-> !draining);

endmodule
