// Survivor of the top's mutant draw: the second stage of a lane FIFO's underflow synchronizer
// inverted. An underflow event is the change of the synchronized toggle, which the inversion
// keeps, so the two chains can differ only while a register still holds its power-up value. The
// lane FIFO carries both chains on one toggle and one write_hold; from any initial state, with
// both clocks free (either may stall) and all inputs free, the events agree from the fourth
// rising core edge on. The core reset is applied from power-up for at least four core cycles
// (integration notes, section Clocks and resets), it clears UNDERFLOW, and an access to a
// partition register during it ends with ERROR (interface specification, section Resets at the
// ports), so no port sees the difference.
module underflow_sync_miter (
  input  logic        core_tick,
  input  logic        serdes_tick,
  input  logic        core_reset,
  input  logic        serdes_reset,
  input  logic        write_valid,
  input  logic [63:0] write_data
);
  (* gclk *) logic global_clock;
  logic core_clk;
  logic serdes_clk;
  always @(posedge global_clock) begin
    if (core_tick) core_clk <= !core_clk;
    if (serdes_tick) serdes_clk <= !serdes_clk;
  end

  // rising core edges so far, saturating at four
  logic [2:0] core_edges = 3'd0;
  always @(posedge core_clk) if (core_edges != 3'd4) core_edges <= core_edges + 3'd1;

  logic        write_ready;
  logic [31:0] ser_data;
  logic        underflow_event;
  logic        underflow_event_inverted;

  lane_fifo_shadow dut (.core_clk, .core_reset, .serdes_clk, .serdes_reset, .scan_en(1'b0), .lane_active(1'b1), .write_valid, .write_data,
                        .write_ready, .ser_data, .underflow_event, .underflow_event_inverted);

`ifdef THIRD_EDGE
  // one edge too early: a register written before the first edge still counts
  always @* if (core_edges >= 3'd3) assert (underflow_event == underflow_event_inverted);
`else
  always @* if (core_edges == 3'd4) assert (underflow_event == underflow_event_inverted);
`endif
endmodule
