module marker_insert #(
  parameter bit ODD_SLICE = 1'b0
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        wide,
  input  logic        markers,
  input  logic [9:0]  vl_start,
  input  logic        steer_valid,
  input  logic        steer_token,
  input  logic [3:0]  steer_vl,
  input  logic [65:0] steer_data,
  output logic        block_valid,
  output logic [3:0]  block_vl,
  output logic [65:0] block_data
);

  logic [7:0]  block_parity;
  logic [7:0]  bip [10];
  logic [7:0]  bip_selected;
  logic [4:0]  global_lane;
  logic [23:0] alignment_100g;
  logic [23:0] alignment_50g;
  logic [23:0] alignment;
  logic [65:0] marker_block;
  logic        data_clock;

  // bip3 parity of one block
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      block_parity[k] = 1'b0;
      for (int j = 0; j < 8; j++) begin
        block_parity[k] = block_parity[k] ^ steer_data[2 + 8*j + k];
      end
    end
    block_parity[3] = block_parity[3] ^ steer_data[0];
    block_parity[4] = block_parity[4] ^ steer_data[1];
  end

  // bip accumulators
  for (genvar v = 0; v < 10; v++) begin : g_bip
    logic       hit;
    logic       enable;
    logic       gated_clk;
    logic [7:0] accumulator;

    assign hit = markers && steer_valid && steer_vl == 4'(v);
    assign enable = reset || vl_start[v] || hit;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (enable),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // a marker's complemented octets cancel, so its own parity is the sync header bit alone
    always_ff @(posedge gated_clk) begin
      if (reset || vl_start[v]) begin
        accumulator <= 8'h00;
      end else if (steer_token) begin
        accumulator <= 8'h08;
      end else begin
        accumulator <= accumulator ^ block_parity;
      end
    end

    assign bip[v] = accumulator;
  end

  always_comb begin
    bip_selected = 8'h00;
    for (int v = 0; v < 10; v++) begin
      if (steer_vl == 4'(v)) begin
        bip_selected = bip[v];
      end
    end
  end

  // marker values of IEEE 802.3 Table 82-2
  assign global_lane = {steer_vl, ODD_SLICE};

  always_comb begin
    case (global_lane)
      5'd0:    alignment_100g = 24'h2168C1;
      5'd1:    alignment_100g = 24'h8E719D;
      5'd2:    alignment_100g = 24'hE84B59;
      5'd3:    alignment_100g = 24'h7B954D;
      5'd4:    alignment_100g = 24'h0907F5;
      5'd5:    alignment_100g = 24'hC214DD;
      5'd6:    alignment_100g = 24'h264A9A;
      5'd7:    alignment_100g = 24'h66457B;
      5'd8:    alignment_100g = 24'h7624A0;
      5'd9:    alignment_100g = 24'hFBC968;
      5'd10:   alignment_100g = 24'h996CFD;
      5'd11:   alignment_100g = 24'h5591B9;
      5'd12:   alignment_100g = 24'hB2B95C;
      5'd13:   alignment_100g = 24'hBDF81A;
      5'd14:   alignment_100g = 24'hCAC783;
      5'd15:   alignment_100g = 24'hCD3635;
      5'd16:   alignment_100g = 24'h4C31C4;
      5'd17:   alignment_100g = 24'hB7D6AD;
      5'd18:   alignment_100g = 24'h2A665F;
      5'd19:   alignment_100g = 24'hE5F0C0;
      default: alignment_100g = 24'h000000;
    endcase
  end

  // 50G lanes 0 to 3, IEEE 802.3 Table 82-3
  always_comb begin
    case (steer_vl[1:0])
      2'd0:    alignment_50g = 24'h477690;
      2'd1:    alignment_50g = 24'hE6C4F0;
      2'd2:    alignment_50g = 24'h9B65C5;
      default: alignment_50g = 24'h3D79A2;
    endcase
  end

  assign alignment = wide ? alignment_100g : alignment_50g;
  assign marker_block = {~bip_selected, ~alignment, bip_selected, alignment, 2'b01};

  // marker register
  always_ff @(posedge clk) begin
    if (reset) begin
      block_valid <= 1'b0;
      block_vl <= 4'd0;
    end else begin
      block_valid <= steer_valid;
      block_vl <= steer_vl;
    end
  end

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (steer_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    block_data <= steer_token ? marker_block : steer_data;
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
          assert (!(steer_valid && steer_vl > 4'd9))
            else $error("block for a local vl above 9");
          assert (!(steer_token && !markers))
            else $error("marker token in a mode without markers");
        end
      end
`endif
    end
  end

endmodule
