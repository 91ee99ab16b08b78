// zero-delay models of the kit's sequential cells, for the scan shift bench under Verilator
// The kit's own models are UDP tables read through delayed timing-check nets, and Verilator lets
// a flop behind a clock gate see the data of the same edge with them.

`define scan_flop(name) \
module name (output reg QN, input D, input SE, input SI, input CLK); \
  always @(posedge CLK) QN <= ~(SE ? SI : D); \
endmodule

`define plain_flop(name) \
module name (output reg QN, input D, input CLK); \
  always @(posedge CLK) QN <= ~D; \
endmodule

`define clock_gate(name) \
module name (output GCLK, input ENA, input SE, input CLK); \
  reg enable_latch; \
  always_latch if (!CLK) enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`scan_flop(SDFHx1_ASAP7_75t_R)
`scan_flop(SDFHx2_ASAP7_75t_R)
`scan_flop(SDFHx3_ASAP7_75t_R)
`scan_flop(SDFHx4_ASAP7_75t_R)

`plain_flop(DFFHQNx1_ASAP7_75t_R)
`plain_flop(DFFHQNx2_ASAP7_75t_R)
`plain_flop(DFFHQNx3_ASAP7_75t_R)

`clock_gate(ICGx1_ASAP7_75t_R)
`clock_gate(ICGx2_ASAP7_75t_R)
`clock_gate(ICGx2p67DC_ASAP7_75t_R)
`clock_gate(ICGx3_ASAP7_75t_R)
`clock_gate(ICGx4DC_ASAP7_75t_R)
`clock_gate(ICGx4_ASAP7_75t_R)
`clock_gate(ICGx5_ASAP7_75t_R)
`clock_gate(ICGx5p33DC_ASAP7_75t_R)
`clock_gate(ICGx6p67DC_ASAP7_75t_R)
`clock_gate(ICGx8DC_ASAP7_75t_R)

// set low wins over reset low, as in the kit's table
module DFFASRHQNx1_ASAP7_75t_R (output reg QN, input D, input RESETN, input SETN, input CLK);
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) QN <= 1'b0;
    else if (!RESETN) QN <= 1'b1;
    else QN <= ~D;
  end
endmodule

// the RTL's own clock gate cell, for benches that run the RTL under Verilator
`clock_gate(ICGx1_ASAP7_75t_L)
