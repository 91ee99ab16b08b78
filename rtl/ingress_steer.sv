module ingress_steer (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   ing_valid,
  input  logic [3:0]   ing_port,
  input  logic [263:0] ing_data,
  input  logic [3:0]   slice_25g,
  input  logic [3:0]   slice_50g,
  input  logic [3:0]   slice_100g,
  input  logic [7:0]   port_active,
  input  logic [3:0]   port_open,
  input  logic [7:0]   credit_available,
  input  logic [13:0]  rounds_limit,
  input  logic [7:0]   cfg_clear_discard,
  output logic [7:0]   credit_taken,
  output logic [3:0]   round_end,
  output logic [3:0]   steer_valid,
  output logic [3:0]   steer_token,
  output logic [15:0]  steer_vl,
  output logic [263:0] steer_data,
  output logic [7:0]   sts_discard
);

  logic [7:0]  line_hit;
  logic [7:0]  line_open;
  logic [7:0]  line_ready;
  logic [7:0]  line_accept;
  logic [3:0]  sequencer_active;
  logic [3:0]  sequencer_wide;
  logic [3:0]  accept_first;
  logic [3:0]  accept_second;
  logic [4:0]  pointer [4];
  logic [3:0]  marker_round;
  logic [3:0]  round_hold;
  logic [3:0]  token;
  logic [3:0]  pointer_even;
  logic [4:0]  pointer_next_even [4];
  logic [3:0]  vl_low [4];
  logic [3:0]  vl_high [4];
  logic [3:0]  slice_valid;
  logic [3:0]  slice_vl [4];
  logic [3:0]  slice_other;

  // acceptance per credit line
  for (genvar s = 0; s < 4; s++) begin : g_line
    assign line_hit[2*s] = ing_valid[s] && !(slice_25g[s] && ing_port[s]);
    assign line_hit[2*s+1] = ing_valid[s] && slice_25g[s] && ing_port[s];

    // line 4k+2 carries credits of the 100G port on line 4k
    // a round that falls due as its port closes is dropped, so no token reaches a re-enabled port
    if (s % 2 == 0) begin : g_even
      assign round_hold[s] = (slice_50g[s] || slice_100g[s]) && marker_round[s];
      assign token[s] = round_hold[s] && port_open[s];
      assign line_open[2*s] = port_active[2*s] && !round_hold[s];
    end else begin : g_odd
      assign round_hold[s] = slice_50g[s] ? marker_round[s] : slice_100g[s] && marker_round[s-1];
      assign token[s] = slice_50g[s] ? marker_round[s] && port_open[s] : slice_100g[s] && marker_round[s-1] && port_open[s-1];
      assign line_open[2*s] = (port_active[2*s] || (slice_100g[s] && port_active[2*s-2])) && !round_hold[s];
    end
    assign line_open[2*s+1] = port_active[2*s+1];
  end

  assign line_ready = credit_available & line_open;
  assign credit_taken = line_hit & credit_available;
  assign line_accept = line_hit & line_ready;

  // vl pointers and marker rounds
  for (genvar s = 0; s < 4; s++) begin : g_sequencer
    assign accept_first[s] = line_accept[2*s];
    if (s % 2 == 0) begin : g_pair
      assign sequencer_wide[s] = slice_100g[s];
      assign accept_second[s] = slice_100g[s] && line_accept[2*s+2];
    end else begin : g_single
      assign sequencer_wide[s] = 1'b0;
      assign accept_second[s] = 1'b0;
    end
    assign sequencer_active[s] = port_active[2*s] && (slice_50g[s] || sequencer_wide[s]);

    vl_sequencer u_sequencer (
      .clk           (clk),
      .reset         (reset),
      .active        (sequencer_active[s]),
      .wide          (sequencer_wide[s]),
      .rounds_limit  (rounds_limit),
      .accept_first  (accept_first[s]),
      .accept_second (accept_second[s]),
      .pointer       (pointer[s]),
      .marker_round  (marker_round[s]),
      .round_end     (round_end[s])
    );

    // local vl of each slice of a 100G pair
    assign pointer_even[s] = !pointer[s][0];
    assign pointer_next_even[s] = pointer[s] == 5'd19 ? 5'd0 : pointer[s] + 5'd1;
    assign vl_low[s] = pointer_next_even[s][4:1];
    assign vl_high[s] = pointer[s][4:1];
  end

  // per slice selection, 100G pairs through the crossbar
  for (genvar k = 0; k < 2; k++) begin : g_pair
    localparam int LOW = 2 * k;
    localparam int HIGH = 2 * k + 1;
    logic       first_block;
    logic       second_block;
    logic       low_valid;
    logic       high_valid;
    logic [3:0] low_vl;
    logic [3:0] high_vl;
    logic       low_other;
    logic       high_other;

    assign first_block = line_accept[4*k];
    assign second_block = line_accept[4*k+2];

    always_comb begin
      low_valid = 1'b0;
      low_vl = 4'd0;
      low_other = 1'b0;
      if (slice_100g[LOW]) begin
        low_valid = token[LOW] || (pointer_even[LOW] ? first_block || second_block : first_block && second_block);
        low_vl = vl_low[LOW];
        low_other = !(pointer_even[LOW] && first_block);
      end else if (slice_50g[LOW]) begin
        low_valid = token[LOW] || first_block;
        low_vl = {2'd0, pointer[LOW][1:0]};
      end else if (slice_25g[LOW]) begin
        low_valid = line_accept[4*k] || line_accept[4*k+1];
        low_vl = {3'd0, ing_port[LOW]};
      end
    end

    always_comb begin
      high_valid = 1'b0;
      high_vl = 4'd0;
      high_other = 1'b0;
      if (slice_100g[HIGH]) begin
        high_valid = token[HIGH] || (pointer_even[LOW] ? first_block && second_block : first_block || second_block);
        high_vl = vl_high[LOW];
        high_other = !pointer_even[LOW] && first_block;
      end else if (slice_50g[HIGH]) begin
        high_valid = token[HIGH] || second_block;
        high_vl = {2'd0, pointer[HIGH][1:0]};
      end else if (slice_25g[HIGH]) begin
        high_valid = line_accept[4*k+2] || line_accept[4*k+3];
        high_vl = {3'd0, ing_port[HIGH]};
      end
    end

    assign slice_valid[LOW] = low_valid;
    assign slice_valid[HIGH] = high_valid;
    assign slice_vl[LOW] = low_vl;
    assign slice_vl[HIGH] = high_vl;
    assign slice_other[LOW] = low_other;
    assign slice_other[HIGH] = high_other;
  end

  // steering register
  always_ff @(posedge clk) begin
    if (reset) begin
      steer_valid <= 4'd0;
      steer_token <= 4'd0;
      steer_vl <= 16'd0;
    end else begin
      steer_valid <= slice_valid;
      steer_token <= token;
      for (int s = 0; s < 4; s++) begin
        steer_vl[4*s +: 4] <= slice_vl[s];
      end
    end
  end

  // data is qualified by steer_valid, so it loads every cycle without reset
  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      steer_data[66*s +: 66] <= slice_other[s] ? ing_data[66*(s^1) +: 66] : ing_data[66*s +: 66];
    end
  end

  // discard status
  always_ff @(posedge clk) begin
    if (reset) begin
      sts_discard <= 8'd0;
    end else begin
      sts_discard <= (sts_discard & ~cfg_clear_discard) | (line_hit & ~line_accept);
    end
  end

  // checks
  // the block checks nothing until an edge with this unit's reset high, and from then on
  // checks at every edge, since the reset tree passes on power-up values for its first
  // edges. synthesis must still read the block with its condition, as dropping it
  // renumbers the partition netlist.
  always @(posedge clk) begin
    if (!reset) begin
    end else begin
`ifndef SYNTHESIS
      forever @(posedge clk) begin
        if (!reset) begin
          for (int l = 0; l < 8; l++) begin
            assert (!(credit_taken[l] && round_hold[l/2] && (l % 2 == 0)))
              else $error("data block on line %0d during a marker round", l);
          end
        end
      end
`endif
    end
  end

endmodule
