module lane_packer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [1:0]  mode,
  input  logic [4:0]  group_mask,
  input  logic        lane_active,
  output logic [4:0]  request,
  input  logic [4:0]  grant,
  input  logic [4:0]  capture,
  input  logic [63:0] lane_data,
  output logic        fifo_write_valid,
  output logic [63:0] fifo_write_data,
  input  logic        fifo_write_ready
);

  logic [2:0]            last_entry;
  logic [1:0][4:0]       requested;
  logic [1:0][4:0]       received;
  logic [1:0]            ready;
  logic                  fill;
  logic                  target;
  logic                  drain;
  logic [2:0]            entry;
  logic [2:0]            entry_next;
  logic                  final_entry;
  logic [1:0][4:0][63:0] group_word;

  // group size by mode
  always_comb begin
    case (mode)
      2'd1: last_entry = 3'd1;
      2'd2: last_entry = 3'd4;
      default: last_entry = 3'd0;
    endcase
  end

  // the fill register asks for every position not yet requested
  // a register may ask again while its last entry is written, because the words come
  // back one edge later. a ready fill register is the drain register when the other one
  // is not ready, and a registered flag marks the last entry, which keeps the heavily
  // loaded drain and entry registers off the read request path.
  logic last_write;
  logic fill_free;

  assign last_write = ready[drain] & fifo_write_ready & final_entry;
  assign fill_free = ~ready[fill] | (~ready[~fill] & fifo_write_ready & final_entry);
  assign request = (lane_active & fill_free) ? (group_mask & ~requested[fill]) : 5'd0;

  // a lane gets at most one grant per cycle, so the fill register is fully requested
  // when its one missing position is granted
  logic [4:0] missing;
  logic       one_missing;
  logic       last_grant;

  assign missing = group_mask & ~requested[fill];
  assign one_missing = (missing & (missing - 5'd1)) == 5'd0;
  assign last_grant = one_missing & |(grant & missing);

  // group state
  // a register is filled again only from the edge its group leaves, and a group is
  // complete one edge after its last grant, so the updates below never meet
  always_ff @(posedge clk) begin
    if (reset | ~lane_active) begin
      requested <= '0;
      received <= '0;
      ready <= '0;
      fill <= 1'b0;
      target <= 1'b0;
      drain <= 1'b0;
    end else begin
      target <= fill;

      if (|grant) begin
        requested[fill] <= requested[fill] | grant;
      end
      if (last_grant) begin
        fill <= ~fill;
      end

      if (|capture) begin
        if ((received[target] | capture) == group_mask) begin
          received[target] <= '0;
          requested[target] <= '0;
          ready[target] <= 1'b1;
        end else begin
          received[target] <= received[target] | capture;
        end
      end

      if (last_write) begin
        ready[drain] <= 1'b0;
        drain <= ~drain;
      end
    end
  end

  // entry counter
  always_comb begin
    if (reset | ~lane_active | last_write) begin
      entry_next = '0;
    end else if (ready[drain] & fifo_write_ready) begin
      entry_next = entry + 3'd1;
    end else begin
      entry_next = entry;
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
    final_entry <= entry_next == last_entry;
  end

  // group registers
  for (genvar r = 0; r < 2; r++) begin : g_register
    for (genvar k = 0; k < 5; k++) begin : g_position
      logic        load;
      logic        word_clock;
      logic [63:0] word;

      assign load = capture[k] & (target == 1'(r));

      clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (word_clock)
      );

      always_ff @(posedge word_clock) begin
        word <= lane_data;
      end

      assign group_word[r][k] = word;
    end
  end

  // bit interleave
  logic [4:0][63:0] drain_group;
  logic [1:0][63:0] pair_entry;
  logic [4:0][63:0] quintet_entry;

  assign drain_group = group_word[drain];

  for (genvar e = 0; e < 2; e++) begin : g_pair
    for (genvar j = 0; j < 64; j++) begin : g_bit
      localparam int LINE = 64 * e + j;
      assign pair_entry[e][j] = drain_group[LINE % 2][LINE / 2];
    end
  end

  for (genvar e = 0; e < 5; e++) begin : g_quintet
    for (genvar j = 0; j < 64; j++) begin : g_bit
      localparam int LINE = 64 * e + j;
      assign quintet_entry[e][j] = drain_group[LINE % 5][LINE / 5];
    end
  end

  always_comb begin
    case (mode)
      2'd1: fifo_write_data = pair_entry[entry[0]];
      2'd2: fifo_write_data = quintet_entry[entry];
      default: fifo_write_data = drain_group[0];
    endcase
  end

  assign fifo_write_valid = ready[drain];

endmodule
