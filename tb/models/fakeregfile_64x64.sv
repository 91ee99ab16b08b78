module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] memory [64];
  realtime     write_time;
  logic [5:0]  write_address;
  realtime     read_time;
  logic [5:0]  read_address;

  initial begin
    write_time = -1.0;
    read_time = -1.0;
  end

  // edge times are kept with blocking assignments so the second port to run at a shared edge sees the first
  /* verilator lint_off BLKSEQ */

  // write port
  always @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
      write_time = $realtime;
      write_address = waddr_in;
      if (read_time == $realtime && read_address == waddr_in) begin
        rdata_out <= 'x;
      end
    end
  end

  // read port
  // a read and a write of one address at one edge is undefined, so whichever port runs second sets X
  always @(posedge rclk) begin
    if (ren_in) begin
      read_time = $realtime;
      read_address = raddr_in;
      if (write_time == $realtime && write_address == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

  /* verilator lint_on BLKSEQ */

endmodule
