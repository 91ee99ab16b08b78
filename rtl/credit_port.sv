module credit_port (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        wide,
  input  logic        markers,
  input  logic [6:0]  line_initial,
  input  logic [18:0] period_credits,
  input  logic [6:0]  outstanding_first,
  input  logic [6:0]  outstanding_second,
  input  logic [2:0]  drain_words,
  input  logic        round_end,
  output logic        active,
  output logic        active_next,
  output logic        open,
  output logic        start,
  output logic        issue_first,
  output logic        issue_second
);

  logic [7:0]  outstanding_total;
  logic [7:0]  outstanding_sum;
  logic        ready;
  logic        start_next;
  logic        owed_one;
  logic        owed_two;
  logic        room_one;
  logic        room_two;
  logic        issue_one;
  logic        issue_two;
  logic        first_fewer;
  logic signed [8:0] owed;
  logic signed [9:0] owed_next;
  logic signed [5:0] owed_change;
  logic signed [9:0] owed_base;
  logic signed [9:0] owed_less_one;
  logic signed [9:0] owed_less_two;
  logic [4:0]  marker_credits;
  logic [5:0]  remainder;
  logic signed [6:0] remainder_left;
  logic [2:0]  earned;
  logic [18:0] room;
  logic [18:0] room_next;
  logic [18:0] room_less_one;
  logic [18:0] room_less_two;
  logic        room_enable;
  logic        room_clock;
  logic        port_wide;
  logic        port_markers;
  logic [7:0]  port_credits;
  logic [18:0] port_period;
  logic        constant_enable;
  logic        constant_clock;

  // activation
  assign outstanding_total = {1'b0, outstanding_first} + (wide ? {1'b0, outstanding_second} : 8'd0);
  assign ready = outstanding_first <= line_initial
      && (!wide || outstanding_second <= line_initial)
      && (!markers || {11'd0, outstanding_total} <= period_credits);
  assign start_next = enable && !active && ready;
  assign active_next = enable && (active || ready);
  assign open = enable && active;

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      start <= 1'b0;
    end else begin
      active <= active_next;
      start <= start_next;
    end
  end

  // port constants, latched at activation
  // the issue decision reads these local copies instead of decoding mode and period every cycle
  assign constant_enable = reset || start_next;

  clock_gate u_constant_gate (
    .clk         (clk),
    .enable      (constant_enable),
    .test_enable (scan_en),
    .gated_clk   (constant_clock)
  );

  always_ff @(posedge constant_clock) begin
    if (reset) begin
      port_wide <= 1'b0;
      port_markers <= 1'b0;
      port_credits <= 8'd0;
      port_period <= 19'd0;
    end else begin
      port_wide <= wide;
      port_markers <= markers;
      port_credits <= wide ? {line_initial, 1'b0} : {1'b0, line_initial};
      port_period <= period_credits;
    end
  end

  // issue decision, nothing in the first active cycle
  assign owed_one = !owed[8] && owed[7:0] != 8'd0;
  assign owed_two = !owed[8] && owed[7:1] != 7'd0;
  assign room_one = !port_markers || room != 19'd0;
  assign room_two = room[18:1] != 18'd0;
  assign issue_one = active && !start && owed_one && room_one;
  assign issue_two = port_wide && active && !start && owed_two && room_two;
  assign first_fewer = !port_wide || outstanding_first <= outstanding_second;
  assign issue_first = issue_two || (issue_one && first_fewer);
  assign issue_second = issue_two || (issue_one && !first_fewer);

  // earned credits, one per 66 drained bits
  // the remainder stores half the leftover bit count, which is always even
  assign remainder_left = $signed({1'b0, remainder}) - $signed({4'd0, drain_words});

  always_ff @(posedge clk) begin
    if (reset || !active || start) begin
      remainder <= 6'd0;
      earned <= 3'd0;
    end else if (remainder_left < 0) begin
      remainder <= 6'(remainder_left + 7'sd33);
      earned <= drain_words - 3'd1;
    end else begin
      remainder <= 6'(remainder_left);
      earned <= drain_words;
    end
  end

  // owed credits, candidates formed ahead of the issue decision
  // In the first active cycle the outstanding count already reflects the blocks discarded at the
  // activation edge, so the owed count starts from it and no credit is lost.
  assign outstanding_sum = {1'b0, outstanding_first} + (port_wide ? {1'b0, outstanding_second} : 8'd0);
  assign marker_credits = !round_end ? 5'd0 : port_wide ? 5'd20 : 5'd4;
  assign owed_change = $signed({3'd0, earned}) - $signed({1'b0, marker_credits});
  assign owed_base = 10'(owed) + 10'(owed_change);
  assign owed_less_one = 10'(owed) + 10'(owed_change - 6'sd1);
  assign owed_less_two = 10'(owed) + 10'(owed_change - 6'sd2);

  always_comb begin
    if (start) begin
      owed_next = $signed({2'd0, port_credits}) - $signed({2'd0, outstanding_sum});
    end else if (issue_two) begin
      owed_next = owed_less_two;
    end else if (issue_one) begin
      owed_next = owed_less_one;
    end else begin
      owed_next = owed_base;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      owed <= 9'sd0;
    end else begin
      owed <= 9'(owed_next);
    end
  end

  // data credits left in the marker period
  assign room_less_one = room - 19'd1;
  assign room_less_two = room - 19'd2;

  always_comb begin
    if (start) begin
      room_next = port_period - {11'd0, outstanding_sum};
    end else if (round_end) begin
      room_next = port_period;
    end else if (issue_two) begin
      room_next = room_less_two;
    end else begin
      room_next = room_less_one;
    end
  end

  assign room_enable = reset || start || round_end || issue_one;

  clock_gate u_room_gate (
    .clk         (clk),
    .enable      (room_enable),
    .test_enable (scan_en),
    .gated_clk   (room_clock)
  );

  always_ff @(posedge room_clock) begin
    if (reset) begin
      room <= 19'd0;
    end else begin
      room <= room_next;
    end
  end

  // checks
  // the block checks nothing until an edge with this unit's reset high, and from then on
  // checks at every edge, since the reset tree passes on power-up values for its first
  // edges. synthesis must still read the block with its condition, as dropping it
  // renumbers the partition netlist.
  always @(posedge clk) begin
    if (!reset && active) begin
    end else begin
`ifndef SYNTHESIS
      while (reset !== 1'b1) @(posedge clk);
      forever @(posedge clk) begin
        if (!reset && active) begin
          assert (owed_next >= -10'sd256 && owed_next <= 10'sd255)
            else $error("owed credit count out of range");
          assert (!(port_markers && issue_one && room == 19'd0))
            else $error("credit issued beyond the marker period");
          assert (!(issue_two && room < 19'd2))
            else $error("two credits issued beyond the marker period");
          assert (!(round_end && room != 19'd0))
            else $error("marker round ended with period credits left");
        end
      end
`endif
    end
  end

endmodule
