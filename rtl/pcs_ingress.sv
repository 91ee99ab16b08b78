module pcs_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [3:0]   ing_valid,
  input  logic [3:0]   ing_port,
  input  logic [263:0] ing_data,
  output logic [7:0]   ing_credit,
  input  logic [7:0]   cfg_mode,
  input  logic [7:0]   cfg_enable,
  input  logic [13:0]  cfg_marker_period,
  input  logic [7:0]   cfg_clear_discard,
  input  logic [7:0]   drain_port0,
  input  logic [7:0]   drain_port1,
  output logic [3:0]   block_valid,
  output logic [15:0]  block_vl,
  output logic [263:0] block_data,
  output logic [39:0]  vl_active,
  output logic [7:0]   lane_active,
  output logic [7:0]   sts_active,
  output logic [7:0]   sts_discard
);

  logic [3:0]   mode_25g;
  logic [3:0]   mode_50g;
  logic [3:0]   mode_100g;
  logic [3:0]   steer_25g;
  logic [3:0]   steer_50g;
  logic [3:0]   steer_100g;
  logic [3:0]   issuer_25g;
  logic [3:0]   issuer_50g;
  logic [1:0]   issuer_100g;
  logic [3:0]   marker_wide;
  logic [3:0]   marker_enable;
  logic [3:0]   status_25g;
  logic [3:0]   status_50g;
  logic [3:0]   status_100g;
  logic [13:0]  period;
  logic [13:0]  period_nonzero;
  logic [13:0]  rounds_limit;
  logic [18:0]  period_credits_50g;
  logic [18:0]  period_credits_100g;
  logic [7:0]   port_active;
  logic [7:0]   port_active_next;
  logic [3:0]   port_open;
  logic [7:0]   port_start;
  logic [7:0]   credit_available;
  logic [7:0]   credit_taken;
  logic [3:0]   round_end;
  logic [3:0]   steer_valid;
  logic [3:0]   steer_token;
  logic [15:0]  steer_vl;
  logic [263:0] steer_data;
  logic [39:0]  vl_start;
  logic [39:0]  vl_active_next;
  logic [7:0]   lane_active_next;

  // slice modes, 100G only on a matching pair
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      mode_25g[s] = cfg_mode[2*s +: 2] == 2'd0;
      mode_50g[s] = cfg_mode[2*s +: 2] == 2'd1;
      mode_100g[s] = cfg_mode[2*s +: 2] == 2'd2 && cfg_mode[2*(s^1) +: 2] == 2'd2;
    end
  end

  // one copy of the mode registers per user, to split the fanout
  always_ff @(posedge clk) begin
    if (reset) begin
      steer_25g <= 4'd0;
      steer_50g <= 4'd0;
      steer_100g <= 4'd0;
      issuer_25g <= 4'd0;
      issuer_50g <= 4'd0;
      issuer_100g <= 2'd0;
      marker_wide <= 4'd0;
      marker_enable <= 4'd0;
      status_25g <= 4'd0;
      status_50g <= 4'd0;
      status_100g <= 4'd0;
    end else begin
      steer_25g <= mode_25g;
      steer_50g <= mode_50g;
      steer_100g <= mode_100g;
      issuer_25g <= mode_25g;
      issuer_50g <= mode_50g;
      issuer_100g <= {mode_100g[2], mode_100g[0]};
      marker_wide <= mode_100g;
      marker_enable <= mode_50g | mode_100g;
      status_25g <= mode_25g;
      status_50g <= mode_50g;
      status_100g <= mode_100g;
    end
  end

  // marker period, a period of 0 counts as 1
  assign period_nonzero = period == 14'd0 ? 14'd1 : period;

  always_ff @(posedge clk) begin
    if (reset) begin
      period <= 14'd0;
      rounds_limit <= 14'd0;
      period_credits_50g <= 19'd0;
      period_credits_100g <= 19'd0;
    end else begin
      period <= cfg_marker_period;
      rounds_limit <= period_nonzero - 14'd1;
      period_credits_50g <= {3'd0, period_nonzero, 2'd0};
      period_credits_100g <= {1'b0, period_nonzero, 4'd0} + {3'd0, period_nonzero, 2'd0};
    end
  end

  credit_issuer u_credit_issuer (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .slice_25g           (issuer_25g),
    .slice_50g           (issuer_50g),
    .pair_100g           (issuer_100g),
    .cfg_enable          (cfg_enable),
    .period_credits_50g  (period_credits_50g),
    .period_credits_100g (period_credits_100g),
    .credit_taken        (credit_taken),
    .round_end           (round_end),
    .drain_port0         (drain_port0),
    .drain_port1         (drain_port1),
    .ing_credit          (ing_credit),
    .credit_available    (credit_available),
    .port_active         (port_active),
    .port_active_next    (port_active_next),
    .port_open           (port_open),
    .port_start          (port_start)
  );

  ingress_steer u_steer (
    .clk               (clk),
    .reset             (reset),
    .ing_valid         (ing_valid),
    .ing_port          (ing_port),
    .ing_data          (ing_data),
    .slice_25g         (steer_25g),
    .slice_50g         (steer_50g),
    .slice_100g        (steer_100g),
    .port_active       (port_active),
    .port_open         (port_open),
    .credit_available  (credit_available),
    .rounds_limit      (rounds_limit),
    .cfg_clear_discard (cfg_clear_discard),
    .credit_taken      (credit_taken),
    .round_end         (round_end),
    .steer_valid       (steer_valid),
    .steer_token       (steer_token),
    .steer_vl          (steer_vl),
    .steer_data        (steer_data),
    .sts_discard       (sts_discard)
  );

  // port state seen per vl and lane
  // The slices take these straight from registers. They load the next mode and activity, so they
  // match the mode and port registers in every cycle.
  for (genvar s = 0; s < 4; s++) begin : g_active
    localparam int LOW = s - s % 2;

    always_comb begin
      vl_active_next[10*s +: 10] = 10'd0;
      lane_active_next[2*s +: 2] = 2'd0;
      if (mode_100g[s]) begin
        vl_active_next[10*s +: 10] = {10{port_active_next[2*LOW]}};
        lane_active_next[2*s +: 2] = {2{port_active_next[2*LOW]}};
      end else if (mode_50g[s]) begin
        vl_active_next[10*s +: 4] = {4{port_active_next[2*s]}};
        lane_active_next[2*s +: 2] = {2{port_active_next[2*s]}};
      end else if (mode_25g[s]) begin
        vl_active_next[10*s +: 2] = port_active_next[2*s +: 2];
        lane_active_next[2*s +: 2] = port_active_next[2*s +: 2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      vl_active <= 40'd0;
      lane_active <= 8'd0;
    end else begin
      vl_active <= vl_active_next;
      lane_active <= lane_active_next;
    end
  end

  // port state per line and vl start
  for (genvar s = 0; s < 4; s++) begin : g_slice
    localparam int LOW = s - s % 2;
    logic pair_active;
    logic pair_start;

    assign pair_active = port_active[2*LOW];
    assign pair_start = port_start[2*LOW];

    always_comb begin
      vl_start[10*s +: 10] = 10'd0;
      sts_active[2*s +: 2] = 2'd0;
      if (status_100g[s]) begin
        vl_start[10*s +: 10] = {10{pair_start}};
        sts_active[2*s] = pair_active;
      end else if (status_50g[s]) begin
        vl_start[10*s +: 4] = {4{port_start[2*s]}};
        sts_active[2*s +: 2] = {2{port_active[2*s]}};
      end else if (status_25g[s]) begin
        vl_start[10*s +: 2] = port_start[2*s +: 2];
        sts_active[2*s +: 2] = port_active[2*s +: 2];
      end
    end

    marker_insert #(
      .ODD_SLICE (s % 2 == 1)
    ) u_marker (
      .clk         (clk),
      .reset       (reset),
      .scan_en     (scan_en),
      .wide        (marker_wide[s]),
      .markers     (marker_enable[s]),
      .vl_start    (vl_start[10*s +: 10]),
      .steer_valid (steer_valid[s]),
      .steer_token (steer_token[s]),
      .steer_vl    (steer_vl[4*s +: 4]),
      .steer_data  (steer_data[66*s +: 66]),
      .block_valid (block_valid[s]),
      .block_vl    (block_vl[4*s +: 4]),
      .block_data  (block_data[66*s +: 66])
    );
  end

endmodule
