module reg_station #(
  parameter int INDEX = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         request_valid_in,
  input  logic         request_write_in,
  input  logic [11:0]  request_address_in,
  input  logic [31:0]  request_data_in,
  output logic         request_valid_out,
  output logic         request_write_out,
  output logic [11:0]  request_address_out,
  output logic [31:0]  request_data_out,

  input  logic         response_valid_in,
  input  logic [31:0]  response_data_in,
  output logic         response_valid_out,
  output logic [31:0]  response_data_out,

  output logic [7:0]   cfg_mode,
  output logic [7:0]   cfg_enable,
  output logic [13:0]  cfg_marker_period,
  output logic [159:0] cfg_lane_map,
  output logic [7:0]   cfg_clear_discard,
  output logic [7:0]   cfg_clear_underflow,
  input  logic [7:0]   sts_discard,
  input  logic [7:0]   sts_underflow,
  input  logic [7:0]   sts_active
);

  localparam logic [3:0] BLOCK = 4'(INDEX + 1);
  localparam logic [13:0] PERIOD_DEFAULT = 14'd16383;
  localparam logic [19:0] EVEN_LANE_DEFAULT = 20'h86420;
  localparam logic [19:0] ODD_LANE_DEFAULT = 20'h97531;

  // request stage
  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        request_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= request_valid_in;
    end
  end

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (request_valid_in),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_write <= request_write_in;
    request_address <= request_address_in;
    request_data <= request_data_in;
  end

  // decode
  logic       selected;
  logic       write;
  logic [5:0] word;

  assign selected = request_valid & (request_address[11:8] == BLOCK);
  assign write = selected & request_write;
  assign word = request_address[7:2];

  // a request goes on east past its station, so every hop starts at a register
  assign request_valid_out = request_valid;
  assign request_write_out = request_write;
  assign request_address_out = request_address;
  assign request_data_out = request_data;

  // configuration
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_mode <= '0;
      cfg_enable <= '0;
      cfg_marker_period <= PERIOD_DEFAULT;
    end else begin
      if (write && word == 6'h00) begin
        cfg_mode <= request_data[7:0];
      end
      if (write && word == 6'h01) begin
        cfg_enable <= request_data[7:0];
      end
      if (write && word == 6'h02) begin
        cfg_marker_period <= request_data[13:0];
      end
    end
  end

  for (genvar m = 0; m < 8; m++) begin : g_lane_map
    logic        map_enable;
    logic        map_clk;
    logic [19:0] map;

    // the gate also opens in reset so the default map is loaded
    assign map_enable = reset | (write & (word == 6'(8 + m)));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (map_enable),
      .test_enable (scan_en),
      .gated_clk   (map_clk)
    );

    always_ff @(posedge map_clk) begin
      if (reset) begin
        map <= (m % 2 == 0) ? EVEN_LANE_DEFAULT : ODD_LANE_DEFAULT;
      end else begin
        map <= request_data[19:0];
      end
    end

    assign cfg_lane_map[20*m +: 20] = map;
  end

  // clear pulses
  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_clear_discard <= '0;
      cfg_clear_underflow <= '0;
    end else begin
      cfg_clear_discard <= (write && word == 6'h04) ? request_data[7:0] : '0;
      cfg_clear_underflow <= (write && word == 6'h05) ? request_data[7:0] : '0;
    end
  end

  // read data
  logic [31:0] read_data;
  logic [19:0] map_read;

  assign map_read = cfg_lane_map[20*word[2:0] +: 20];

  always_comb begin
    read_data = '0;
    case (word)
      6'h00: read_data[7:0] = cfg_mode;
      6'h01: read_data[7:0] = cfg_enable;
      6'h02: read_data[13:0] = cfg_marker_period;
      6'h03: read_data[7:0] = sts_active;
      6'h04: read_data[7:0] = sts_discard;
      6'h05: read_data[7:0] = sts_underflow;
      6'h08, 6'h09, 6'h0A, 6'h0B, 6'h0C, 6'h0D, 6'h0E, 6'h0F: read_data[19:0] = map_read;
      default: read_data = '0;
    endcase
  end

  // response from the east
  // Registered on arrival, so that the hop from the next station carries no logic. This adds one
  // cycle per station that a response passes.
  logic        east_valid;
  logic [31:0] east_data;
  logic        east_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      east_valid <= 1'b0;
    end else begin
      east_valid <= response_valid_in;
    end
  end

  clock_gate u_east_gate (
    .clk         (clk),
    .enable      (response_valid_in),
    .test_enable (scan_en),
    .gated_clk   (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_data <= response_data_in;
  end

  // response stage
  // one access is in flight at a time, so an own response never meets one from the east
  logic response_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid_out <= 1'b0;
    end else begin
      response_valid_out <= selected | east_valid;
    end
  end

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (selected | east_valid),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data_out <= selected ? read_data : east_data;
  end

endmodule
