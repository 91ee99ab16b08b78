module ingress_retime (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   ing_valid,
  input  logic [3:0]   ing_port,
  input  logic [263:0] ing_data,
  output logic [3:0]   slot_valid,
  output logic [3:0]   slot_port,
  output logic [263:0] slot_data
);

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= ing_valid;
    end
  end

  always_ff @(posedge clk) begin
    slot_port <= ing_port;
    slot_data <= ing_data;
  end

endmodule
