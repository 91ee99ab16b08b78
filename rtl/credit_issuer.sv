module credit_issuer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic [3:0]  slice_25g,
  input  logic [3:0]  slice_50g,
  input  logic [1:0]  pair_100g,
  input  logic [7:0]  cfg_enable,
  input  logic [18:0] period_credits_50g,
  input  logic [18:0] period_credits_100g,
  input  logic [7:0]  credit_taken,
  input  logic [3:0]  round_end,
  input  logic [7:0]  drain_port0,
  input  logic [7:0]  drain_port1,
  output logic [7:0]  ing_credit,
  output logic [7:0]  credit_available,
  output logic [7:0]  port_active,
  output logic [7:0]  port_active_next,
  output logic [3:0]  port_open,
  output logic [7:0]  port_start
);

  logic [6:0] outstanding [8];
  logic [7:0] issue;
  logic [7:0] issue_own;
  logic [1:0] issue_pair;

  // one port per line, a line's port exists only in some modes
  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic       wide;
    logic       markers;
    logic       exists;
    logic [6:0] line_initial;
    logic [2:0] words;
    logic [6:0] outstanding_second;
    logic       second_line;
    logic       unused_second;
    logic       unused_open;
    logic       unused_second_line;

    if (s % 2 == 0) begin : g_even
      assign wide = pair_100g[s/2];
      assign words = wide ? {1'b0, drain_port0[2*s +: 2]} + {1'b0, drain_port0[2*s+2 +: 2]} : {1'b0, drain_port0[2*s +: 2]};
      assign outstanding_second = outstanding[2*s+2];
      assign issue_pair[s/2] = second_line;
    end else begin : g_odd
      assign wide = 1'b0;
      assign words = {1'b0, drain_port0[2*s +: 2]};
      assign outstanding_second = 7'd0;
      assign unused_second_line = second_line;
    end

    assign markers = slice_50g[s] || wide;
    assign exists = slice_25g[s] || markers;
    assign line_initial = slice_25g[s] ? 7'd10 : slice_50g[s] ? 7'd36 : 7'd64;

    credit_port u_port0 (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .enable             (cfg_enable[2*s] && exists),
      .wide               (wide),
      .markers            (markers),
      .line_initial       (line_initial),
      .period_credits     (wide ? period_credits_100g : period_credits_50g),
      .outstanding_first  (outstanding[2*s]),
      .outstanding_second (outstanding_second),
      .drain_words        (words),
      .round_end          (round_end[s] && markers),
      .active             (port_active[2*s]),
      .active_next        (port_active_next[2*s]),
      .open               (port_open[s]),
      .start              (port_start[2*s]),
      .issue_first        (issue_own[2*s]),
      .issue_second       (second_line)
    );

    credit_port u_port1 (
      .clk                (clk),
      .reset              (reset),
      .scan_en            (scan_en),
      .enable             (cfg_enable[2*s+1] && slice_25g[s]),
      .wide               (1'b0),
      .markers            (1'b0),
      .line_initial       (7'd10),
      .period_credits     (19'd0),
      .outstanding_first  (outstanding[2*s+1]),
      .outstanding_second (7'd0),
      .drain_words        ({1'b0, drain_port1[2*s +: 2]}),
      .round_end          (1'b0),
      .active             (port_active[2*s+1]),
      .active_next        (port_active_next[2*s+1]),
      .open               (unused_open),
      .start              (port_start[2*s+1]),
      .issue_first        (issue_own[2*s+1]),
      .issue_second       (unused_second)
    );
  end

  // the 100G port on line 4k also issues on line 4k+2
  assign issue = issue_own | {1'b0, issue_pair[1], 3'd0, issue_pair[0], 2'd0};

  // outstanding credits per line, the late taken flag only selects
  for (genvar l = 0; l < 8; l++) begin : g_line
    logic [6:0] raised;
    logic [6:0] lowered;

    assign raised = outstanding[l] + 7'd1;
    assign lowered = outstanding[l] - 7'd1;

    always_ff @(posedge clk) begin
      if (reset) begin
        outstanding[l] <= 7'd0;
        credit_available[l] <= 1'b0;
      end else if (issue[l] && !credit_taken[l]) begin
        outstanding[l] <= raised;
        credit_available[l] <= 1'b1;
      end else if (!issue[l] && credit_taken[l]) begin
        outstanding[l] <= lowered;
        credit_available[l] <= outstanding[l] != 7'd1;
      end else begin
        credit_available[l] <= outstanding[l] != 7'd0;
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
            assert (!(credit_taken[l] && outstanding[l] == 7'd0))
              else $error("outstanding credits of line %0d below zero", l);
            assert (!(issue[l] && outstanding[l] == 7'd127))
              else $error("outstanding credits of line %0d overflow", l);
          end
        end
`endif
      end
    end
  end

  // credit register
  always_ff @(posedge clk) begin
    if (reset) begin
      ing_credit <= 8'd0;
    end else begin
      ing_credit <= issue;
    end
  end

endmodule
