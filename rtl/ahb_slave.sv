module ahb_slave (
  input  logic        ahb_hclk,
  input  logic        ahb_hresetn,
  input  logic        scan_en,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,

  input  logic        core_reset_n,
  output logic        request,
  output logic        request_write,
  output logic [11:0] request_address,
  output logic [31:0] request_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  localparam logic [31:0] IDENTIFIER = 32'h5043_5331;

  typedef enum logic [1:0] {
    IDLE,
    CORE,
    ERROR_FIRST,
    ERROR_SECOND
  } state_t;

  state_t state;

  // handshake inputs
  logic acknowledge_seen;
  logic core_in_reset;

  sync_cell u_acknowledge_sync (
    .clk      (ahb_hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // sampled in AHB reset too, so an access in the first cycle after it sees the real core state
  always_ff @(posedge ahb_hclk) begin
    core_in_reset <= ~core_reset_n;
  end

  // address phase decode
  logic       transfer;
  logic       size_error;
  logic       station_register;
  logic [3:0] block;
  logic [5:0] word;

  assign transfer = ahb_hsel & ahb_hready & ahb_htrans[1] & (state != CORE) & (state != ERROR_FIRST);
  assign size_error = ahb_hsize != 3'b010;
  assign block = ahb_haddr[11:8];
  assign word = ahb_haddr[7:2];
  assign station_register = (block >= 4'd1) && (block <= 4'd8) && ((word <= 6'h05) || (word[5:3] == 3'b001));

  logic [31:0] local_data;

  always_comb begin
    local_data = '0;
    if (block == 4'd0 && word == 6'h00) begin
      local_data = IDENTIFIER;
    end else if (block == 4'd0 && word == 6'h01) begin
      local_data[0] = core_in_reset;
    end
  end

  // transfer state
  logic raise;
  logic complete;
  logic orphan;

  assign raise = ahb_hresetn & (state == CORE) & ~core_in_reset & ~request & ~acknowledge_seen;
  assign complete = ahb_hresetn & (state == CORE) & ~core_in_reset & request & ~orphan & acknowledge_seen;

  // The request keeps its four-phase handshake through an AHB reset: a request that the reset
  // abandons stays up as an orphan until the core side acknowledges it, and that response is
  // dropped. The next access raises its own request only after acknowledge has fallen again,
  // so an acknowledge can never answer a request other than the one it belongs to. A core
  // reset clears the core side, which then has nothing to drain.
  always_ff @(posedge ahb_hclk) begin
    if (core_in_reset || (request && acknowledge_seen)) begin
      request <= 1'b0;
      orphan <= 1'b0;
    end else if (raise) begin
      request <= 1'b1;
      orphan <= 1'b0;
    end else if (!ahb_hresetn) begin
      orphan <= request;
    end
  end

  always_ff @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      state <= IDLE;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      case (state)
        CORE: begin
          if (core_in_reset) begin
            state <= ERROR_FIRST;
            ahb_hresp <= 1'b1;
          end else if (complete) begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
          ahb_hreadyout <= 1'b1;
        end
        default: begin
          if (transfer && (size_error || station_register && core_in_reset)) begin
            state <= ERROR_FIRST;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b1;
          end else if (transfer && station_register) begin
            state <= CORE;
            ahb_hreadyout <= 1'b0;
            ahb_hresp <= 1'b0;
          end else begin
            state <= IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp <= 1'b0;
          end
        end
      endcase
    end
  end

  // request payload
  logic start;

  assign start = transfer & ~size_error & station_register & ~core_in_reset;

  always_ff @(posedge ahb_hclk) begin
    if (start) begin
      request_write <= ahb_hwrite;
      request_address <= ahb_haddr;
    end
  end

  // write data is valid in the data phase, which is where the request rises
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (ahb_hclk),
    .enable      (raise),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    request_data <= ahb_hwdata;
  end

  // read data
  logic read_load;
  logic read_clk;

  assign read_load = ~ahb_hresetn | complete | transfer & ~ahb_hwrite;

  clock_gate u_read_gate (
    .clk         (ahb_hclk),
    .enable      (read_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!ahb_hresetn) begin
      ahb_hrdata <= '0;
    end else if (complete) begin
      ahb_hrdata <= response_data;
    end else begin
      ahb_hrdata <= local_data;
    end
  end

endmodule
