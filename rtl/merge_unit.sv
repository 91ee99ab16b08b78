module merge_unit (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        block_valid,
  input  logic [3:0]  block_vl,
  input  logic [65:0] block_data,
  input  logic [9:0]  vl_active,
  output logic        merge_valid,
  output logic [3:0]  merge_vl,
  output logic        merge_double,
  output logic [63:0] merge_word0,
  output logic [63:0] merge_word1
);

  // each count copy drives the selects of half the shifter only, to keep the
  // one-cycle merge loop short
  localparam int COPIES = 2;
  localparam int GROUP = 128 / COPIES;

  logic                   merge_valid_q;
  logic [3:0]             merge_vl_q;
  logic [9:0]             merge_select_q;
  logic                   merge_double_q;
  logic [4:0]             count_q;
  logic [63:0]            shifted_q;
  logic [63:0]            upper_q;
  logic [COPIES-1:0][4:0] next_count_q;
  logic [9:0]             active_before;

  logic [61:0]            partial_state [10];
  logic [COPIES-1:0][4:0] count_state [10];

  logic [9:0]             vl_select;
  logic [COPIES-1:0][4:0] count_stored;
  logic                   bypass;
  logic [COPIES-1:0][4:0] count_select;
  logic [5:0][127:0]      level;

  // stored count of the block's vl, an and-or over a one-hot select
  for (genvar v = 0; v < 10; v++) begin : g_select
    assign vl_select[v] = block_vl == 4'(v);
  end

  always_comb begin
    count_stored = '0;
    for (int v = 0; v < 10; v++) begin
      count_stored = count_stored | ({(5 * COPIES){vl_select[v]}} & count_state[v]);
    end
  end

  // count bypass of the previous merge
  assign bypass = merge_valid_q & (merge_vl_q == block_vl);

  for (genvar g = 0; g < COPIES; g++) begin : g_count
    assign count_select[g] = bypass ? next_count_q[g] : count_stored[g];
  end

  // shifter, count held in bit pairs
  assign level[0] = {62'd0, block_data};

  for (genvar stage = 1; stage < 6; stage++) begin : g_stage
    localparam int DISTANCE = 1 << stage;
    for (genvar j = 0; j < 128; j++) begin : g_bit
      if (j >= DISTANCE) begin : g_move
        assign level[stage][j] = count_select[j / GROUP][stage - 1] ? level[stage - 1][j - DISTANCE] : level[stage - 1][j];
      end else begin : g_fill
        assign level[stage][j] = count_select[j / GROUP][stage - 1] ? 1'b0 : level[stage - 1][j];
      end
    end
  end

  // merge register
  always_ff @(posedge clk) begin
    if (reset) begin
      merge_valid_q <= 1'b0;
    end else begin
      merge_valid_q <= block_valid & vl_active[block_vl];
    end
  end

  always_ff @(posedge clk) begin
    merge_vl_q <= block_vl;
    merge_select_q <= vl_select;
    merge_double_q <= &count_select[0];
    count_q <= count_select[0];
    shifted_q <= level[5][63:0];
    upper_q <= level[5][127:64];
    for (int g = 0; g < COPIES; g++) begin
      next_count_q[g] <= count_select[g] + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      active_before <= '0;
    end else begin
      active_before <= vl_active;
    end
  end

  // per-vl state, written one edge after the merge
  for (genvar v = 0; v < 10; v++) begin : g_state
    logic                   clear;
    logic                   enable;
    logic                   state_clock;
    logic [61:0]            partial;
    logic [COPIES-1:0][4:0] count;

    assign clear = reset | ~vl_active[v];
    assign enable = reset | (merge_valid_q & merge_select_q[v]) | (active_before[v] & ~vl_active[v]);

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (state_clock)
    );

    always_ff @(posedge state_clock) begin
      partial <= upper_q[61:0];
      if (clear) begin
        count <= '0;
      end else begin
        count <= next_count_q;
      end
    end

    assign partial_state[v] = partial;
    assign count_state[v] = count;
  end

  // partial word
  // the vl's previous remainder reaches its state register one edge after its own merge,
  // so it is there in the cycle after this merge and is ORed in here, outside the
  // one-cycle loop. only the count is cleared, so bits at or above the count are masked.
  logic [61:0] partial_stored;
  logic [61:0] partial_mask;

  always_comb begin
    partial_stored = '0;
    for (int v = 0; v < 10; v++) begin
      partial_stored = partial_stored | ({62{merge_select_q[v]}} & partial_state[v]);
    end
  end

  for (genvar pair = 0; pair < 31; pair++) begin : g_mask
    assign partial_mask[2 * pair +: 2] = {2{count_q > 5'(pair)}};
  end

  assign merge_valid = merge_valid_q;
  assign merge_vl = merge_vl_q;
  assign merge_double = merge_double_q;
  assign merge_word0 = shifted_q | {2'd0, partial_stored & partial_mask};
  assign merge_word1 = upper_q;

endmodule
