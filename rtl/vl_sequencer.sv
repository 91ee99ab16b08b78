module vl_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        active,
  input  logic        wide,
  input  logic [13:0] rounds_limit,
  input  logic        accept_first,
  input  logic        accept_second,
  output logic [4:0]  pointer,
  output logic        marker_round,
  output logic        round_end
);

  logic [4:0]  last_pointer;
  logic        at_last;
  logic        at_second_last;
  logic        accept_any;
  logic        accept_both;
  logic [4:0]  pointer_plus_one;
  logic [4:0]  pointer_plus_two;
  logic [4:0]  marker_next;
  logic        marker_last;
  logic        marker_before_last;
  logic        marker_busy;
  logic        wrap;
  logic        wrapped;
  logic [13:0] period_rounds;
  logic [13:0] rounds_left;
  logic        last_round;

  // pointer steps
  assign last_pointer = wide ? 5'd19 : 5'd3;
  assign at_last = pointer == last_pointer;
  assign at_second_last = wide && pointer == 5'd18;
  assign pointer_plus_one = at_last ? 5'd0 : pointer + 5'd1;
  assign pointer_plus_two = at_last ? 5'd1 : at_second_last ? 5'd0 : pointer + 5'd2;

  assign accept_any = accept_first || accept_second;
  assign accept_both = accept_first && accept_second;
  assign wrap = at_last ? accept_any : at_second_last && accept_both;

  // the round count follows a wrap one cycle later to keep it off the ingress path.
  // A round has at least four blocks, so no second wrap comes in between.
  assign marker_round = marker_busy || (wrapped && last_round);

  // markers go out one per slice per cycle, so a wide port steps by two
  assign marker_next = wide ? pointer + 5'd2 : pointer + 5'd1;
  assign marker_last = wide ? pointer == 5'd18 : pointer == 5'd3;
  assign marker_before_last = wide ? pointer == 5'd16 : pointer == 5'd2;

  always_ff @(posedge clk) begin
    if (reset || !active) begin
      pointer <= 5'd0;
      marker_busy <= 1'b0;
      wrapped <= 1'b0;
      round_end <= 1'b0;
      period_rounds <= rounds_limit;
      rounds_left <= rounds_limit;
      last_round <= rounds_limit == 14'd0;
    end else begin
      wrapped <= wrap && !marker_round;

      // Registered one cycle ahead, so the issuer withholds the round's credits at the edge that
      // emits the last tokens and resumes issuing at the next edge, already seeing them.
      round_end <= marker_round && marker_before_last;

      if (marker_round) begin
        pointer <= marker_last ? 5'd0 : marker_next;
        marker_busy <= !marker_last;
      end else if (accept_both) begin
        pointer <= pointer_plus_two;
      end else if (accept_any) begin
        pointer <= pointer_plus_one;
      end

      if (wrapped && last_round) begin
        rounds_left <= period_rounds;
        last_round <= period_rounds == 14'd0;
      end else if (wrapped) begin
        rounds_left <= rounds_left - 14'd1;
        last_round <= rounds_left == 14'd1;
      end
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
          assert (!(marker_round && accept_any))
            else $error("data block accepted during a marker round");
          assert (!(last_round && accept_both && at_last))
            else $error("data block beyond the marker period");
          assert (!(!wide && accept_second))
            else $error("second block on a single-slice port");
        end
      end
`endif
    end
  end

endmodule
