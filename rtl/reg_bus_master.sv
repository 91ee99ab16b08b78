module reg_bus_master (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        request,
  input  logic        request_write,
  input  logic [11:0] request_address,
  input  logic [31:0] request_data,
  output logic        acknowledge,
  output logic [31:0] response_data,

  output logic        bus_request_valid,
  output logic        bus_request_write,
  output logic [11:0] bus_request_address,
  output logic [31:0] bus_request_data,
  input  logic        bus_response_valid,
  input  logic [31:0] bus_response_data
);

  // handshake input
  logic request_seen;

  sync_cell u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_seen)
  );

  // The AHB side holds request high with the payload stable until acknowledge is seen, then
  // drops it, and raises the next request only once acknowledge has fallen, an AHB reset
  // included. A request that is dropped while its bus access is in flight, which only a core
  // reset does, is withdrawn: the access still drains from the bus, but acknowledge stays low.
  logic withdraw;
  logic busy;
  logic withdrawn;
  logic issue;
  logic finish;

  assign withdraw = ~request_seen;
  assign issue = ~busy & ~acknowledge & ~withdraw;
  assign finish = busy & bus_response_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      withdrawn <= 1'b0;
      acknowledge <= 1'b0;
      bus_request_valid <= 1'b0;
    end else begin
      bus_request_valid <= issue;
      if (issue) begin
        busy <= 1'b1;
        withdrawn <= 1'b0;
      end else if (finish) begin
        busy <= 1'b0;
        acknowledge <= ~(withdrawn | withdraw);
      end else if (busy) begin
        withdrawn <= withdrawn | withdraw;
      end else if (withdraw) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // request payload
  logic payload_clk;

  clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    bus_request_write <= request_write;
    bus_request_address <= request_address;
    bus_request_data <= request_data;
  end

  // response data
  // not reset, because the AHB side may still take it after a core reset when acknowledge rose before
  logic response_clk;

  clock_gate u_response_gate (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_data <= bus_response_data;
  end

endmodule
