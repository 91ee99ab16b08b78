module pcs_slice #(
  parameter int FIFO_DEPTH = 4
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        serdes_clk,
  input  logic        serdes_reset,
  input  logic        scan_en,
  input  logic [1:0]  cfg_mode,
  input  logic [39:0] cfg_lane_map,
  input  logic [1:0]  cfg_clear_underflow,
  input  logic        block_valid,
  input  logic [3:0]  block_vl,
  input  logic [65:0] block_data,
  input  logic [9:0]  vl_active,
  input  logic [1:0]  lane_active,
  output logic [1:0]  drain_port0,
  output logic [1:0]  drain_port1,
  output logic [1:0]  sts_underflow,
  output logic [63:0] ser_data
);

  // reset registers
  // one register per unit, kept apart so that synthesis does not merge them into one net
  logic       merge_reset;
  logic       residue_reset;
  logic       status_reset;
  logic [1:0] packer_reset;
  logic [1:0] write_reset;
  logic [1:0] read_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    merge_reset <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    residue_reset <= reset;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    status_reset <= reset;
  end

  for (genvar m = 0; m < 2; m++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      packer_reset[m] <= reset;
    end

    (* keep *)
    always_ff @(posedge clk) begin
      write_reset[m] <= reset;
    end

    (* keep *)
    always_ff @(posedge serdes_clk) begin
      read_reset[m] <= serdes_reset;
    end
  end

  // configuration
  // mode and lane map are static while a port runs. the vl of every used lane position
  // is decoded into registers here, so the read arbitration starts from local flops.
  logic [1:0]           mode;
  logic [4:0]           group_mask;
  logic [1:0][4:0][9:0] lane_owner;
  logic [4:0]           position_used;

  always_comb begin
    case (cfg_mode)
      2'd1: position_used = 5'b00011;
      2'd2: position_used = 5'b11111;
      default: position_used = 5'b00001;
    endcase
  end

  always_ff @(posedge clk) begin
    mode <= cfg_mode;
    group_mask <= position_used;
  end

  for (genvar m = 0; m < 2; m++) begin : g_owner
    for (genvar k = 0; k < 5; k++) begin : g_position
      logic [3:0] vl;

      assign vl = (cfg_mode == 2'd0) ? 4'(m) : cfg_lane_map[20 * m + 4 * k +: 4];

      always_ff @(posedge clk) begin
        for (int v = 0; v < 10; v++) begin
          lane_owner[m][k][v] <= position_used[k] & (vl == 4'(v));
        end
      end
    end
  end

  // lane activity, registered because it gates the read requests
  logic [1:0] lane_enable;

  always_ff @(posedge clk) begin
    lane_enable <= lane_active;
  end

  // shift-merge
  logic        merge_valid;
  logic [3:0]  merge_vl;
  logic        merge_double;
  logic [63:0] merge_word0;
  logic [63:0] merge_word1;

  merge_unit u_merge (
    .clk          (clk),
    .reset        (merge_reset),
    .scan_en      (scan_en),
    .block_valid  (block_valid),
    .block_vl     (block_vl),
    .block_data   (block_data),
    .vl_active    (vl_active),
    .merge_valid  (merge_valid),
    .merge_vl     (merge_vl),
    .merge_double (merge_double),
    .merge_word0  (merge_word0),
    .merge_word1  (merge_word1)
  );

  // residue memory
  logic [1:0][4:0]  request;
  logic [1:0][4:0]  grant;
  logic [1:0][4:0]  capture;
  logic [1:0][63:0] lane_data;

  residue_ctrl u_residue (
    .clk             (clk),
    .reset           (residue_reset),
    .mode            (mode),
    .lane_owner      (lane_owner),
    .vl_active       (vl_active),
    .merge_valid     (merge_valid),
    .merge_vl        (merge_vl),
    .merge_double    (merge_double),
    .merge_word0     (merge_word0),
    .merge_word1     (merge_word1),
    .request         (request),
    .grant           (grant),
    .capture         (capture),
    .lane_data       (lane_data),
    .drain_port0     (drain_port0),
    .drain_port1     (drain_port1)
  );

  // lanes
  logic [1:0] underflow_event;

  for (genvar m = 0; m < 2; m++) begin : g_lane
    logic        fifo_write_valid;
    logic [63:0] fifo_write_data;
    logic        fifo_write_ready;

    lane_packer u_packer (
      .clk              (clk),
      .reset            (packer_reset[m]),
      .scan_en          (scan_en),
      .mode             (mode),
      .group_mask       (group_mask),
      .lane_active      (lane_enable[m]),
      .request          (request[m]),
      .grant            (grant[m]),
      .capture          (capture[m]),
      .lane_data        (lane_data[m]),
      .fifo_write_valid (fifo_write_valid),
      .fifo_write_data  (fifo_write_data),
      .fifo_write_ready (fifo_write_ready)
    );

    lane_fifo #(
      .DEPTH (FIFO_DEPTH)
    ) u_fifo (
      .core_clk         (clk),
      .core_reset       (write_reset[m]),
      .serdes_clk       (serdes_clk),
      .serdes_reset     (read_reset[m]),
      .scan_en          (scan_en),
      .lane_active      (lane_enable[m]),
      .write_valid      (fifo_write_valid),
      .write_data       (fifo_write_data),
      .write_ready      (fifo_write_ready),
      .ser_data         (ser_data[32 * m +: 32]),
      .underflow_event  (underflow_event[m])
    );
  end

  // underflow status
  always_ff @(posedge clk) begin
    if (status_reset) begin
      sts_underflow <= '0;
    end else begin
      sts_underflow <= (sts_underflow & ~cfg_clear_underflow) | underflow_event;
    end
  end

endmodule
