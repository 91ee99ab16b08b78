module residue_ctrl (
  input  logic                 clk,
  input  logic                 reset,
  input  logic [1:0]           mode,
  input  logic [1:0][4:0][9:0] lane_owner,
  input  logic [9:0]           vl_active,
  input  logic                 merge_valid,
  input  logic [3:0]           merge_vl,
  input  logic                 merge_double,
  input  logic [63:0]          merge_word0,
  input  logic [63:0]          merge_word1,
  input  logic [1:0][4:0]      request,
  output logic [1:0][4:0]      grant,
  output logic [1:0][4:0]      capture,
  output logic [1:0][63:0]     lane_data,
  output logic [1:0]           drain_port0,
  output logic [1:0]           drain_port1
);

  logic [3:0]       write_pointer [10];
  logic [3:0]       read_pointer [10];
  logic [3:0]       word_count [10];
  logic [9:0]       fresh;
  logic [9:0]       read_hit;
  logic [9:0][5:0]  vl_address;

  logic [1:0]       write_enable;
  logic [1:0][5:0]  write_address;
  logic [1:0][63:0] write_data;
  logic [1:0]       read_enable;
  logic [1:0][5:0]  read_address;
  logic [1:0][63:0] read_data;

  // write side
  // both ring addresses of every vl are formed from its own pointer, so the write path
  // after the merge register is a one-hot select and the bank swap
  logic [9:0]      write_select;
  logic [9:0][5:0] vl_first_address;
  logic [9:0][5:0] vl_second_address;
  logic [9:0]      vl_first_bank;
  logic            first_bank;
  logic            write_first;
  logic            write_second;
  logic [5:0]      first_address;
  logic [5:0]      second_address;

  for (genvar v = 0; v < 10; v++) begin : g_address
    logic [3:0] slot;

    assign slot = write_pointer[v];
    assign write_select[v] = merge_vl == 4'(v);
    assign vl_first_address[v] = 6'(6 * v) + 6'(slot[3:1]);
    assign vl_first_bank[v] = slot[0] ^ 1'(v % 2);

    // slot i + 1 shares the address of an even slot i and wraps after slot 11
    always_comb begin
      if (~slot[0]) begin
        vl_second_address[v] = vl_first_address[v];
      end else if (slot == 4'd11) begin
        vl_second_address[v] = 6'(6 * v);
      end else begin
        vl_second_address[v] = vl_first_address[v] + 6'd1;
      end
    end
  end

  always_comb begin
    first_address = '0;
    second_address = '0;
    first_bank = 1'b0;
    for (int v = 0; v < 10; v++) begin
      first_address = first_address | ({6{write_select[v]}} & vl_first_address[v]);
      second_address = second_address | ({6{write_select[v]}} & vl_second_address[v]);
      first_bank = first_bank | (write_select[v] & vl_first_bank[v]);
    end
  end

  assign write_first = merge_valid & |(write_select & vl_active);
  assign write_second = write_first & merge_double;

  // a double merge puts its second word in the other bank
  for (genvar b = 0; b < 2; b++) begin : g_write
    logic first_here;

    assign first_here = first_bank == 1'(b);
    assign write_enable[b] = first_here ? write_first : write_second;
    assign write_address[b] = first_here ? first_address : second_address;
    assign write_data[b] = first_here ? merge_word0 : merge_word1;
  end

  // vl state seen at each lane position
  logic [9:0]           nonempty;
  logic [9:0]           odd_bank;
  logic [1:0][4:0]      position_nonempty;
  logic [1:0][4:0]      position_odd;
  logic [1:0][4:0]      position_fresh;
  logic [1:0][4:0][5:0] position_address;

  for (genvar v = 0; v < 10; v++) begin : g_vl_read
    assign odd_bank[v] = read_pointer[v][0] ^ 1'(v % 2);
    assign vl_address[v] = 6'(6 * v) + 6'(read_pointer[v][3:1]);
  end

  for (genvar m = 0; m < 2; m++) begin : g_position_state
    for (genvar k = 0; k < 5; k++) begin : g_position
      assign position_nonempty[m][k] = |(lane_owner[m][k] & nonempty);
      assign position_odd[m][k] = |(lane_owner[m][k] & odd_bank);
      assign position_fresh[m][k] = |(lane_owner[m][k] & fresh);

      always_comb begin
        position_address[m][k] = '0;
        for (int v = 0; v < 10; v++) begin
          position_address[m][k] = position_address[m][k] | ({6{lane_owner[m][k][v]}} & vl_address[v]);
        end
      end
    end
  end

  // candidates per lane and bank
  // the lowest position of each bank, its vl and its address are formed alongside the
  // arbitration, which then only selects, because the loop through the packer's request
  // and this grant must close in one cycle
  logic [1:0][4:0]       ready_position;
  logic [1:0][4:0]       urgent;
  logic [1:0][1:0][4:0]  lowest;
  logic [1:0][1:0][9:0]  lowest_vl;
  logic [1:0][1:0][5:0]  lowest_address;
  logic [1:0][1:0]       lane_has;
  logic [9:0]            urgent_vl;
  logic [5:0]            urgent_address;
  logic                  any_urgent;
  logic                  urgent_lane;
  logic                  urgent_bank;

  for (genvar m = 0; m < 2; m++) begin : g_candidate
    assign ready_position[m] = request[m] & position_nonempty[m];
    assign urgent[m] = ready_position[m] & position_fresh[m];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic [4:0] candidate;
      logic [4:0] below;

      assign candidate = ready_position[m] & (b == 1 ? position_odd[m] : ~position_odd[m]);
      assign lane_has[m][b] = |candidate;
      assign below[0] = 1'b0;
      for (genvar k = 1; k < 5; k++) begin : g_below
        assign below[k] = |candidate[k-1:0];
      end
      assign lowest[m][b] = candidate & ~below;

      always_comb begin
        lowest_vl[m][b] = '0;
        lowest_address[m][b] = '0;
        for (int k = 0; k < 5; k++) begin
          lowest_vl[m][b] = lowest_vl[m][b] | ({10{lowest[m][b][k]}} & lane_owner[m][k]);
          lowest_address[m][b] = lowest_address[m][b] | ({6{lowest[m][b][k]}} & position_address[m][k]);
        end
      end
    end
  end

  // a word written at the previous edge is always the only urgent one
  assign any_urgent = |(urgent[0] | urgent[1]);
  assign urgent_lane = |urgent[1];
  assign urgent_bank = |((urgent[0] & position_odd[0]) | (urgent[1] & position_odd[1]));

  always_comb begin
    urgent_vl = '0;
    urgent_address = '0;
    for (int m = 0; m < 2; m++) begin
      for (int k = 0; k < 5; k++) begin
        urgent_vl = urgent_vl | ({10{urgent[m][k]}} & lane_owner[m][k]);
        urgent_address = urgent_address | ({6{urgent[m][k]}} & position_address[m][k]);
      end
    end
  end

  // read arbitration
  // each bank gives one read and each lane takes one per cycle. the word written at the
  // previous edge goes first, so a group waiting for its last word is never held up.
  // otherwise the lanes take turns, and the lane in turn leaves the other lane a bank
  // where it can.
  logic       turn;
  logic       first_lane;
  logic       second_lane;
  logic       first_bank_read;
  logic       first_read;
  logic       second_read;
  logic       second_bank_read;
  logic [1:0] lane_read;
  logic [1:0] lane_bank;
  logic [1:0] lane_urgent;

  always_comb begin
    if (any_urgent) begin
      first_lane = urgent_lane;
      first_bank_read = urgent_bank;
    end else begin
      first_lane = turn;
      if (lane_has[turn][0] & lane_has[turn][1]) begin
        first_bank_read = lane_has[~turn][0] & ~lane_has[~turn][1];
      end else begin
        first_bank_read = lane_has[turn][1];
      end
    end
  end

  assign second_lane = ~first_lane;
  assign first_read = any_urgent | lane_has[first_lane][0] | lane_has[first_lane][1];
  assign second_read = first_read ? lane_has[second_lane][~first_bank_read] : (lane_has[second_lane][0] | lane_has[second_lane][1]);

  assign second_bank_read = first_read ? ~first_bank_read : ~lane_has[second_lane][0];

  // lane order
  // Each lane is written by an explicit select. Indexing by first_lane and then second_lane in
  // one process reads as a loop through lane_read to the provers.
  assign lane_read[0] = first_lane ? second_read : first_read;
  assign lane_read[1] = first_lane ? first_read : second_read;
  assign lane_bank[0] = first_lane ? second_bank_read : first_bank_read;
  assign lane_bank[1] = first_lane ? first_bank_read : second_bank_read;

  assign lane_urgent[0] = any_urgent & ~urgent_lane;
  assign lane_urgent[1] = any_urgent & urgent_lane;

  always_ff @(posedge clk) begin
    if (reset) begin
      turn <= 1'b0;
    end else if (~any_urgent & (|lane_has[0]) & (|lane_has[1])) begin
      turn <= ~turn;
    end
  end

  // granted position and vl per lane
  logic [1:0][9:0] lane_vl;

  for (genvar m = 0; m < 2; m++) begin : g_select
    always_comb begin
      if (~lane_read[m]) begin
        grant[m] = '0;
        lane_vl[m] = '0;
      end else if (lane_urgent[m]) begin
        grant[m] = urgent[m];
        lane_vl[m] = urgent_vl;
      end else if (lane_bank[m]) begin
        grant[m] = lowest[m][1];
        lane_vl[m] = lowest_vl[m][1];
      end else begin
        grant[m] = lowest[m][0];
        lane_vl[m] = lowest_vl[m][0];
      end
    end
  end

  assign read_hit = lane_vl[0] | lane_vl[1];

  // read ports
  // the urgent word takes its bank without waiting for the arbitration, and the address
  // of each lane's lowest candidate is ready before the lane is chosen, so the late
  // choice drives only the last multiplexer ahead of the macro
  for (genvar b = 0; b < 2; b++) begin : g_read
    logic       urgent_here;
    logic       lane0_serves;
    logic [5:0] lane0_address;
    logic [5:0] lane1_address;

    assign urgent_here = any_urgent & (urgent_bank == 1'(b));
    assign lane0_address = urgent_here ? urgent_address : lowest_address[0][b];
    assign lane1_address = urgent_here ? urgent_address : lowest_address[1][b];
    assign lane0_serves = lane_read[0] & (lane_bank[0] == 1'(b));
    assign read_enable[b] = lane0_serves | (lane_read[1] & (lane_bank[1] == 1'(b)));
    assign read_address[b] = lane0_serves ? lane0_address : lane1_address;

    residue_ram u_ram (
      .clk           (clk),
      .write_enable  (write_enable[b]),
      .write_address (write_address[b]),
      .write_data    (write_data[b]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[b]),
      .read_data     (read_data[b])
    );
  end

  // read data routing
  logic [1:0] data_bank;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture <= '0;
    end else begin
      capture <= grant;
    end
  end

  always_ff @(posedge clk) begin
    data_bank <= lane_bank;
  end

  assign lane_data[0] = data_bank[0] ? read_data[1] : read_data[0];
  assign lane_data[1] = data_bank[1] ? read_data[1] : read_data[0];

  // drain counts
  always_ff @(posedge clk) begin
    if (reset) begin
      drain_port0 <= '0;
      drain_port1 <= '0;
    end else if (mode == 2'd0) begin
      drain_port0 <= 2'(lane_read[0]);
      drain_port1 <= 2'(lane_read[1]);
    end else begin
      drain_port0 <= 2'(lane_read[0]) + 2'(lane_read[1]);
      drain_port1 <= '0;
    end
  end

  // ring pointers per vl
  // the level after a read and without one are both formed ahead of the grant, which
  // then only selects
  for (genvar v = 0; v < 10; v++) begin : g_vl
    logic       written_one;
    logic       written_two;
    logic [4:0] written;
    logic [4:0] kept;
    logic [4:0] drained;
    logic [3:0] level;
    logic [4:0] advanced;
    logic [3:0] next_read;

    assign written_one = write_first & write_select[v];
    assign written_two = written_one & merge_double;
    assign written = 5'(written_one) + 5'(written_two);
    assign kept = 5'(word_count[v]) + written;
    assign drained = kept - 5'd1;
    assign level = read_hit[v] ? drained[3:0] : kept[3:0];
    assign advanced = 5'(write_pointer[v]) + written;
    assign next_read = (read_pointer[v] == 4'd11) ? 4'd0 : read_pointer[v] + 4'd1;

    always_ff @(posedge clk) begin
      if (reset | ~vl_active[v]) begin
        write_pointer[v] <= '0;
        read_pointer[v] <= '0;
        word_count[v] <= '0;
        nonempty[v] <= 1'b0;
        fresh[v] <= 1'b0;
      end else begin
        write_pointer[v] <= (advanced >= 5'd12) ? 4'(advanced - 5'd12) : advanced[3:0];
        if (read_hit[v]) begin
          read_pointer[v] <= next_read;
        end
        word_count[v] <= level;
        nonempty[v] <= read_hit[v] ? (drained != 5'd0) : (kept != 5'd0);
        fresh[v] <= written_one & (read_hit[v] ? (word_count[v] == 4'd1) : (word_count[v] == 4'd0));
      end
    end

    // checks
    // the check starts after the first edge with this unit's reset high, since the reset
    // tree passes on power-up values for its first edges
`ifndef SYNTHESIS
    initial begin
      do @(posedge clk); while (reset !== 1'b1);
      forever @(posedge clk) begin
        if (!reset && vl_active[v]) begin
          // a read at this edge does not free its slot for a write at this edge
          assert (kept <= 5'd12)
          else $error("residue overflow on local VL %0d", v);
        end
      end
    end
`endif
  end

endmodule
