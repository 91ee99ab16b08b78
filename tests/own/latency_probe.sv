// first FIFO write of every lane, bound into the top-level testbench for the latency check
module latency_probe;

  realtime first_write [64];
  bit      accept [64];

  initial begin
    for (int l = 0; l < 64; l++) first_write[l] = -1.0;
  end

  // A write takes place at the core edge that follows a cycle with valid and ready high, and
  // both change only at core edges, so they are sampled at the falling edge before it.
`define lane_probe(p) \
  for (genvar s = 0; s < 4; s++) begin : g_partition``p \
    for (genvar m = 0; m < 2; m++) begin : g_lane \
      always @(negedge dispur_pcs_tb.core_clk) begin \
        accept[8 * p + 2 * s + m] = dispur_pcs_tb.dut.u_part``p.g_slice[s].u_slice.g_lane[m].u_fifo.write_valid === 1'b1 \
            && dispur_pcs_tb.dut.u_part``p.g_slice[s].u_slice.g_lane[m].u_fifo.write_ready === 1'b1; \
      end \
      always @(posedge dispur_pcs_tb.core_clk) begin \
        if (accept[8 * p + 2 * s + m] && first_write[8 * p + 2 * s + m] < 0.0) first_write[8 * p + 2 * s + m] = $realtime; \
      end \
    end \
  end

  `lane_probe(0)
  `lane_probe(1)
  `lane_probe(2)
  `lane_probe(3)
  `lane_probe(4)
  `lane_probe(5)
  `lane_probe(6)
  `lane_probe(7)

  final begin
    for (int l = 0; l < 64; l++) $display("FIFO_WRITE lane %0d first %0.3f ns", l, first_write[l]);
  end

endmodule

bind dispur_pcs_tb latency_probe u_latency_probe ();
