module dispur_pcs (
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          serdes_clk,
  input  logic          serdes_rst_n,
  input  logic          ahb_hclk,
  input  logic          ahb_hresetn,

  input  logic [31:0]   ing_valid,
  input  logic [31:0]   ing_port,
  input  logic [2111:0] ing_data,
  output logic [63:0]   ing_credit,
  output logic [2047:0] ser_data,

  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]    ahb_hburst,
  input  logic [3:0]    ahb_hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  input  logic          scan_en,
  input  logic          test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [51:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [51:0]   scan_out
);

  // core reset tree
  logic       core_reset_n;
  logic       core_reset_root;
  logic [1:0] half_reset;
  logic       master_reset;
  logic [7:0] column_reset;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_root <= ~core_reset_n;
  end

  // One stage per half of the die, west then east, so that no hop crosses more than half of it.
  // The master sits at the west end with the AHB slave.
  always_ff @(posedge core_clk) begin
    half_reset <= {2{core_reset_root}};
  end

  always_ff @(posedge core_clk) begin
    master_reset <= half_reset[0];
    column_reset <= {{4{half_reset[1]}}, {4{half_reset[0]}}};
  end

  // core reset seen across the register handshake
  logic core_reset_ahb_n;

  reset_sync u_core_reset_ahb_sync (
    .clk       (ahb_hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_reset_ahb_n)
  );

  // register access
  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  ahb_slave u_ahb_slave (
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_en         (scan_en),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_reset_n    (core_reset_ahb_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_data   (response_data)
  );

  // register bus, index p enters station p from the west
  logic        bus_request_valid [9];
  logic        bus_request_write [9];
  logic [11:0] bus_request_address [9];
  logic [31:0] bus_request_data [9];
  logic        bus_response_valid [9];
  logic [31:0] bus_response_data [9];

  reg_bus_master u_master (
    .clk                 (core_clk),
    .reset               (master_reset),
    .scan_en             (scan_en),
    .request             (request),
    .request_write       (request_write),
    .request_address     (request_address),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .bus_request_valid   (bus_request_valid[0]),
    .bus_request_write   (bus_request_write[0]),
    .bus_request_address (bus_request_address[0]),
    .bus_request_data    (bus_request_data[0]),
    .bus_response_valid  (bus_response_valid[0]),
    .bus_response_data   (bus_response_data[0])
  );

  assign bus_response_valid[8] = 1'b0;
  assign bus_response_data[8] = '0;

  // columns above the partitions
  logic [31:0]   slot_valid;
  logic [31:0]   slot_port;
  logic [2111:0] slot_data;
  logic [7:0]    cfg_mode [8];
  logic [7:0]    cfg_enable [8];
  logic [13:0]   cfg_marker_period [8];
  logic [159:0]  cfg_lane_map [8];
  logic [7:0]    cfg_clear_discard [8];
  logic [7:0]    cfg_clear_underflow [8];
  logic [7:0]    sts_discard [8];
  logic [7:0]    sts_underflow [8];
  logic [7:0]    sts_active [8];

  for (genvar p = 0; p < 8; p++) begin : g_column
    ingress_retime u_retime (
      .clk        (core_clk),
      .reset      (column_reset[p]),
      .ing_valid  (ing_valid[4*p +: 4]),
      .ing_port   (ing_port[4*p +: 4]),
      .ing_data   (ing_data[264*p +: 264]),
      .slot_valid (slot_valid[4*p +: 4]),
      .slot_port  (slot_port[4*p +: 4]),
      .slot_data  (slot_data[264*p +: 264])
    );

    reg_station #(
      .INDEX (p)
    ) u_station (
      .clk                 (core_clk),
      .reset               (column_reset[p]),
      .scan_en             (scan_en),
      .request_valid_in    (bus_request_valid[p]),
      .request_write_in    (bus_request_write[p]),
      .request_address_in  (bus_request_address[p]),
      .request_data_in     (bus_request_data[p]),
      .request_valid_out   (bus_request_valid[p+1]),
      .request_write_out   (bus_request_write[p+1]),
      .request_address_out (bus_request_address[p+1]),
      .request_data_out    (bus_request_data[p+1]),
      .response_valid_in   (bus_response_valid[p+1]),
      .response_data_in    (bus_response_data[p+1]),
      .response_valid_out  (bus_response_valid[p]),
      .response_data_out   (bus_response_data[p]),
      .cfg_mode            (cfg_mode[p]),
      .cfg_enable          (cfg_enable[p]),
      .cfg_marker_period   (cfg_marker_period[p]),
      .cfg_lane_map        (cfg_lane_map[p]),
      .cfg_clear_discard   (cfg_clear_discard[p]),
      .cfg_clear_underflow (cfg_clear_underflow[p]),
      .sts_discard         (sts_discard[p]),
      .sts_underflow       (sts_underflow[p]),
      .sts_active          (sts_active[p])
    );
  end

  // partitions, west to east
  pcs_partition u_part0 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[5:0]),
    .scan_out            (scan_out[5:0]),
    .ing_valid           (slot_valid[3:0]),
    .ing_port            (slot_port[3:0]),
    .ing_data            (slot_data[263:0]),
    .ing_credit          (ing_credit[7:0]),
    .cfg_mode            (cfg_mode[0]),
    .cfg_enable          (cfg_enable[0]),
    .cfg_marker_period   (cfg_marker_period[0]),
    .cfg_lane_map        (cfg_lane_map[0]),
    .cfg_clear_discard   (cfg_clear_discard[0]),
    .cfg_clear_underflow (cfg_clear_underflow[0]),
    .sts_discard         (sts_discard[0]),
    .sts_underflow       (sts_underflow[0]),
    .sts_active          (sts_active[0]),
    .ser_data            (ser_data[255:0])
  );

  pcs_partition u_part1 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[11:6]),
    .scan_out            (scan_out[11:6]),
    .ing_valid           (slot_valid[7:4]),
    .ing_port            (slot_port[7:4]),
    .ing_data            (slot_data[527:264]),
    .ing_credit          (ing_credit[15:8]),
    .cfg_mode            (cfg_mode[1]),
    .cfg_enable          (cfg_enable[1]),
    .cfg_marker_period   (cfg_marker_period[1]),
    .cfg_lane_map        (cfg_lane_map[1]),
    .cfg_clear_discard   (cfg_clear_discard[1]),
    .cfg_clear_underflow (cfg_clear_underflow[1]),
    .sts_discard         (sts_discard[1]),
    .sts_underflow       (sts_underflow[1]),
    .sts_active          (sts_active[1]),
    .ser_data            (ser_data[511:256])
  );

  pcs_partition u_part2 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[17:12]),
    .scan_out            (scan_out[17:12]),
    .ing_valid           (slot_valid[11:8]),
    .ing_port            (slot_port[11:8]),
    .ing_data            (slot_data[791:528]),
    .ing_credit          (ing_credit[23:16]),
    .cfg_mode            (cfg_mode[2]),
    .cfg_enable          (cfg_enable[2]),
    .cfg_marker_period   (cfg_marker_period[2]),
    .cfg_lane_map        (cfg_lane_map[2]),
    .cfg_clear_discard   (cfg_clear_discard[2]),
    .cfg_clear_underflow (cfg_clear_underflow[2]),
    .sts_discard         (sts_discard[2]),
    .sts_underflow       (sts_underflow[2]),
    .sts_active          (sts_active[2]),
    .ser_data            (ser_data[767:512])
  );

  pcs_partition u_part3 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[23:18]),
    .scan_out            (scan_out[23:18]),
    .ing_valid           (slot_valid[15:12]),
    .ing_port            (slot_port[15:12]),
    .ing_data            (slot_data[1055:792]),
    .ing_credit          (ing_credit[31:24]),
    .cfg_mode            (cfg_mode[3]),
    .cfg_enable          (cfg_enable[3]),
    .cfg_marker_period   (cfg_marker_period[3]),
    .cfg_lane_map        (cfg_lane_map[3]),
    .cfg_clear_discard   (cfg_clear_discard[3]),
    .cfg_clear_underflow (cfg_clear_underflow[3]),
    .sts_discard         (sts_discard[3]),
    .sts_underflow       (sts_underflow[3]),
    .sts_active          (sts_active[3]),
    .ser_data            (ser_data[1023:768])
  );

  pcs_partition u_part4 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[29:24]),
    .scan_out            (scan_out[29:24]),
    .ing_valid           (slot_valid[19:16]),
    .ing_port            (slot_port[19:16]),
    .ing_data            (slot_data[1319:1056]),
    .ing_credit          (ing_credit[39:32]),
    .cfg_mode            (cfg_mode[4]),
    .cfg_enable          (cfg_enable[4]),
    .cfg_marker_period   (cfg_marker_period[4]),
    .cfg_lane_map        (cfg_lane_map[4]),
    .cfg_clear_discard   (cfg_clear_discard[4]),
    .cfg_clear_underflow (cfg_clear_underflow[4]),
    .sts_discard         (sts_discard[4]),
    .sts_underflow       (sts_underflow[4]),
    .sts_active          (sts_active[4]),
    .ser_data            (ser_data[1279:1024])
  );

  pcs_partition u_part5 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[35:30]),
    .scan_out            (scan_out[35:30]),
    .ing_valid           (slot_valid[23:20]),
    .ing_port            (slot_port[23:20]),
    .ing_data            (slot_data[1583:1320]),
    .ing_credit          (ing_credit[47:40]),
    .cfg_mode            (cfg_mode[5]),
    .cfg_enable          (cfg_enable[5]),
    .cfg_marker_period   (cfg_marker_period[5]),
    .cfg_lane_map        (cfg_lane_map[5]),
    .cfg_clear_discard   (cfg_clear_discard[5]),
    .cfg_clear_underflow (cfg_clear_underflow[5]),
    .sts_discard         (sts_discard[5]),
    .sts_underflow       (sts_underflow[5]),
    .sts_active          (sts_active[5]),
    .ser_data            (ser_data[1535:1280])
  );

  pcs_partition u_part6 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[41:36]),
    .scan_out            (scan_out[41:36]),
    .ing_valid           (slot_valid[27:24]),
    .ing_port            (slot_port[27:24]),
    .ing_data            (slot_data[1847:1584]),
    .ing_credit          (ing_credit[55:48]),
    .cfg_mode            (cfg_mode[6]),
    .cfg_enable          (cfg_enable[6]),
    .cfg_marker_period   (cfg_marker_period[6]),
    .cfg_lane_map        (cfg_lane_map[6]),
    .cfg_clear_discard   (cfg_clear_discard[6]),
    .cfg_clear_underflow (cfg_clear_underflow[6]),
    .sts_discard         (sts_discard[6]),
    .sts_underflow       (sts_underflow[6]),
    .sts_active          (sts_active[6]),
    .ser_data            (ser_data[1791:1536])
  );

  pcs_partition u_part7 (
    .core_clk            (core_clk),
    .serdes_clk          (serdes_clk),
    .core_rst_n          (core_rst_n),
    .serdes_rst_n        (serdes_rst_n),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in[47:42]),
    .scan_out            (scan_out[47:42]),
    .ing_valid           (slot_valid[31:28]),
    .ing_port            (slot_port[31:28]),
    .ing_data            (slot_data[2111:1848]),
    .ing_credit          (ing_credit[63:56]),
    .cfg_mode            (cfg_mode[7]),
    .cfg_enable          (cfg_enable[7]),
    .cfg_marker_period   (cfg_marker_period[7]),
    .cfg_lane_map        (cfg_lane_map[7]),
    .cfg_clear_discard   (cfg_clear_discard[7]),
    .cfg_clear_underflow (cfg_clear_underflow[7]),
    .sts_discard         (sts_discard[7]),
    .sts_underflow       (sts_underflow[7]),
    .sts_active          (sts_active[7]),
    .ser_data            (ser_data[2047:1792])
  );

  // the top's own chains are stitched in the flow
  assign scan_out[51:48] = '0;

endmodule
