module pcs_partition #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic         core_clk,
  input  logic         serdes_clk,
  input  logic         core_rst_n,
  input  logic         serdes_rst_n,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [5:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [5:0]   scan_out,
  input  logic [3:0]   ing_valid,
  input  logic [3:0]   ing_port,
  input  logic [263:0] ing_data,
  output logic [7:0]   ing_credit,
  input  logic [7:0]   cfg_mode,
  input  logic [7:0]   cfg_enable,
  input  logic [13:0]  cfg_marker_period,
  input  logic [159:0] cfg_lane_map,
  input  logic [7:0]   cfg_clear_discard,
  input  logic [7:0]   cfg_clear_underflow,
  output logic [7:0]   sts_discard,
  output logic [7:0]   sts_underflow,
  output logic [7:0]   sts_active,
  output logic [255:0] ser_data
);

  // chains are stitched in the flow
  assign scan_out = '0;

  // reset synchronizers
  logic core_rst_n_sync;
  logic serdes_rst_n_sync;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_serdes_reset_sync (
    .clk       (serdes_clk),
    .rst_n_in  (serdes_rst_n),
    .test_mode (test_mode),
    .rst_n_out (serdes_rst_n_sync)
  );

  // reset tree
  // one register per unit, kept apart so that synthesis does not merge them into one net
  logic       core_reset_root;
  logic       ingress_reset;
  logic [3:0] slice_reset;
  logic       serdes_reset_root;
  logic [3:0] slice_serdes_reset;

  always_ff @(posedge core_clk) begin
    core_reset_root <= ~core_rst_n_sync;
  end

  (* keep *)
  always_ff @(posedge core_clk) begin
    ingress_reset <= core_reset_root;
  end

  always_ff @(posedge serdes_clk) begin
    serdes_reset_root <= ~serdes_rst_n_sync;
  end

  for (genvar s = 0; s < 4; s++) begin : g_reset
    (* keep *)
    always_ff @(posedge core_clk) begin
      slice_reset[s] <= core_reset_root;
    end

    (* keep *)
    always_ff @(posedge serdes_clk) begin
      slice_serdes_reset[s] <= serdes_reset_root;
    end
  end

  // ingress, markers and credits
  logic [3:0]   block_valid;
  logic [15:0]  block_vl;
  logic [263:0] block_data;
  logic [39:0]  vl_active;
  logic [7:0]   lane_active;
  logic [7:0]   drain_port0;
  logic [7:0]   drain_port1;
  logic [7:0]   credit;

  pcs_ingress u_ingress (
    .clk               (core_clk),
    .reset             (ingress_reset),
    .scan_en           (scan_en),
    .ing_valid         (ing_valid),
    .ing_port          (ing_port),
    .ing_data          (ing_data),
    .ing_credit        (credit),
    .cfg_mode          (cfg_mode),
    .cfg_enable        (cfg_enable),
    .cfg_marker_period (cfg_marker_period),
    .cfg_clear_discard (cfg_clear_discard),
    .sts_discard       (sts_discard),
    .sts_active        (sts_active),
    .block_valid       (block_valid),
    .block_vl          (block_vl),
    .block_data        (block_data),
    .vl_active         (vl_active),
    .lane_active       (lane_active),
    .drain_port0       (drain_port0),
    .drain_port1       (drain_port1)
  );

  // credits stop with the asynchronous reset
  // The reset tree takes three edges to reach the credit register, and a credit issued in that
  // time would be lost with the encoder's own reset, so the synchronizer output gates the port.
  assign ing_credit = credit & {8{core_rst_n_sync}};

  // slices
  for (genvar s = 0; s < 4; s++) begin : g_slice
    pcs_slice #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_slice (
      .clk                 (core_clk),
      .reset               (slice_reset[s]),
      .serdes_clk          (serdes_clk),
      .serdes_reset        (slice_serdes_reset[s]),
      .scan_en             (scan_en),
      .cfg_mode            (cfg_mode[2 * s +: 2]),
      .cfg_lane_map        (cfg_lane_map[40 * s +: 40]),
      .cfg_clear_underflow (cfg_clear_underflow[2 * s +: 2]),
      .block_valid         (block_valid[s]),
      .block_vl            (block_vl[4 * s +: 4]),
      .block_data          (block_data[66 * s +: 66]),
      .vl_active           (vl_active[10 * s +: 10]),
      .lane_active         (lane_active[2 * s +: 2]),
      .drain_port0         (drain_port0[2 * s +: 2]),
      .drain_port1         (drain_port1[2 * s +: 2]),
      .sts_underflow       (sts_underflow[2 * s +: 2]),
      .ser_data            (ser_data[64 * s +: 64])
    );
  end

endmodule
