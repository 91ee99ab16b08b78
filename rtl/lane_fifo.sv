module lane_fifo #(
  parameter int DEPTH = 4
) (
  input  logic        core_clk,
  input  logic        core_reset,
  input  logic        serdes_clk,
  input  logic        serdes_reset,
  input  logic        scan_en,
  input  logic        lane_active,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  output logic        write_ready,
  output logic [31:0] ser_data,
  output logic        underflow_event
);

  localparam int COUNT = 2 * DEPTH;
  localparam int WIDTH = $clog2(COUNT);
  localparam int ENTRY_WIDTH = $clog2(DEPTH);
  localparam int START_LEVEL = 2;

  if (DEPTH < 2) begin : g_depth_check
    $error("lane_fifo needs a DEPTH of at least 2");
  end

  // cyclic gray code
  // positions from SPLIT on take the last codes of the reflected code, so the unused codes sit
  // inside its upper half and every step, the wrap included, changes exactly one bit
  localparam logic [WIDTH-1:0] LAST = WIDTH'(COUNT - 1);
  localparam logic [WIDTH-1:0] SKIP = WIDTH'((1 << WIDTH) - COUNT);
  localparam logic [WIDTH-1:0] SPLIT = WIDTH'((1 << (WIDTH - 1)) + (COUNT - (1 << (WIDTH - 1))) / 2);
  localparam logic [WIDTH-1:0] FULL = WIDTH'(DEPTH);
  localparam logic [WIDTH-1:0] START = WIDTH'(START_LEVEL);

  function automatic logic [WIDTH-1:0] gray_encode(input logic [WIDTH-1:0] position);
    logic [WIDTH-1:0] index;
    index = (position >= SPLIT) ? position + SKIP : position;
    return index ^ (index >> 1);
  endfunction

  function automatic logic [WIDTH-1:0] gray_decode(input logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] index;
    index[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return (index >= SPLIT) ? index - SKIP : index;
  endfunction

  function automatic logic [WIDTH-1:0] advance(input logic [WIDTH-1:0] position);
    return (position == LAST) ? '0 : position + 1'b1;
  endfunction

  function automatic logic [WIDTH-1:0] level(input logic [WIDTH-1:0] ahead, input logic [WIDTH-1:0] behind);
    return (ahead >= behind) ? ahead - behind : ahead - behind - SKIP;
  endfunction

  function automatic logic [ENTRY_WIDTH-1:0] entry(input logic [WIDTH-1:0] position);
    return (position >= FULL) ? ENTRY_WIDTH'(position - FULL) : ENTRY_WIDTH'(position);
  endfunction

  // Each side's reset becomes a request that stays set until the other side acknowledges it,
  // so a reset of either length reaches both sides and each side holds until the whole
  // four-phase exchange is over. A side clears its pointer only while the other side is seen
  // to hold, because the jump to zero changes several bits at once.
  logic             write_request;
  logic             write_acknowledge;
  logic             read_request;
  logic             read_acknowledge;
  logic             write_request_seen;
  logic             write_acknowledge_seen;
  logic             read_request_seen;
  logic             read_acknowledge_seen;

  logic [WIDTH-1:0] write_position;
  logic [WIDTH-1:0] write_position_next;
  logic [WIDTH-1:0] write_gray;
  logic [WIDTH-1:0] write_gray_seen;
  logic [WIDTH-1:0] read_position;
  logic [WIDTH-1:0] read_position_next;
  logic [WIDTH-1:0] read_gray;
  logic [WIDTH-1:0] read_gray_seen;

  logic [DEPTH-1:0][63:0] storage;
  logic             underflow_toggle;

  // crossings into the core domain
  sync_cell #(
    .WIDTH (2)
  ) u_read_handshake_sync (
    .clk      (core_clk),
    .data_in  ({read_request, read_acknowledge}),
    .data_out ({read_request_seen, read_acknowledge_seen})
  );

  sync_cell #(
    .WIDTH (WIDTH)
  ) u_read_pointer_sync (
    .clk      (core_clk),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // crossings into the serdes domain
  sync_cell #(
    .WIDTH (2)
  ) u_write_handshake_sync (
    .clk      (serdes_clk),
    .data_in  ({write_request, write_acknowledge}),
    .data_out ({write_request_seen, write_acknowledge_seen})
  );

  sync_cell #(
    .WIDTH (WIDTH)
  ) u_write_pointer_sync (
    .clk      (serdes_clk),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

  // Drain of a lane whose port goes inactive. The read side sends every entry written before
  // the lane went inactive, those below the start level too, underflows once if it ran and
  // then idles; only then does the write side take the next activation's entries. The request
  // is a toggle that changes three core edges after the lane went inactive, when no write has
  // been taken for two edges, so that the write pointer crosses ahead of it. The read side
  // answers by copying the toggle once it is idle with its FIFO empty.
  logic             lane_active_last;
  logic             drain_wanted;
  logic [1:0]       drain_delay;
  logic             drain_send;
  logic             drain_toggle;
  logic             drain_done;
  logic             drain_toggle_seen;
  logic             drain_done_seen;
  logic             drain_open;

  sync_cell #(
    .WIDTH (1)
  ) u_drain_done_sync (
    .clk      (core_clk),
    .data_in  (drain_done),
    .data_out (drain_done_seen)
  );

  sync_cell #(
    .WIDTH (1)
  ) u_drain_request_sync (
    .clk      (serdes_clk),
    .data_in  (drain_toggle),
    .data_out (drain_toggle_seen)
  );

  assign drain_open = drain_wanted | (drain_toggle ^ drain_done_seen);
  assign drain_send = drain_wanted & drain_delay[1] & (drain_toggle == drain_done_seen);

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      lane_active_last <= 1'b0;
      drain_wanted <= 1'b0;
      drain_delay <= '0;
      drain_toggle <= 1'b0;
    end else begin
      lane_active_last <= lane_active;
      drain_delay <= (drain_wanted & ~drain_send) ? {drain_delay[0], 1'b1} : 2'b00;
      if (lane_active_last && !lane_active) begin
        drain_wanted <= 1'b1;
      end else if (drain_send) begin
        drain_wanted <= 1'b0;
      end
      if (drain_send) begin
        drain_toggle <= ~drain_toggle;
      end
    end
  end

  // write side
  logic             write_hold;
  logic             write_clear;
  logic             write_accept;
  logic [WIDTH-1:0] read_position_seen;

  assign write_hold = core_reset | write_request | write_acknowledge | read_request_seen | read_acknowledge_seen;
  assign write_clear = read_request_seen | read_acknowledge_seen;
  assign write_accept = write_valid & write_ready;
  assign read_position_seen = gray_decode(read_gray_seen);

  always_comb begin
    if (write_clear) begin
      write_position_next = '0;
    end else if (write_accept && !write_hold) begin
      write_position_next = advance(write_position);
    end else begin
      write_position_next = write_position;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      write_request <= 1'b1;
      write_acknowledge <= 1'b0;
      write_ready <= 1'b0;
    end else begin
      write_request <= write_request & ~(read_acknowledge_seen & (write_gray == '0));
      write_acknowledge <= read_request_seen;
      write_ready <= ~write_hold & ~drain_open & (level(write_position_next, read_position_seen) < FULL);
    end
  end

  // write pointer
  // not cleared by core_reset itself, the handshake above zeroes it once the read side holds
  always_ff @(posedge core_clk) begin
    write_position <= write_position_next;
    write_gray <= gray_encode(write_position_next);
  end

  // underflow events
  // The toggle clears when serdes_reset asserts, which would read as one more event. Its
  // crossing is one stage longer than the handshake's, so the change lands while write_hold
  // is already up and is dropped there.
  logic underflow_seen;
  logic underflow_delayed;
  logic underflow_last;

  sync_cell #(
    .WIDTH (1)
  ) u_underflow_sync (
    .clk      (core_clk),
    .data_in  (underflow_toggle),
    .data_out (underflow_seen)
  );

  always_ff @(posedge core_clk) begin
    underflow_delayed <= underflow_seen;
    underflow_last <= underflow_delayed;
  end

  assign underflow_event = (underflow_delayed ^ underflow_last) & ~write_hold;

  // storage entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [63:0] entry_data;

    assign entry_enable = write_accept & (entry(write_position) == ENTRY_WIDTH'(e));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_data <= write_data;
    end

    assign storage[e] = entry_data;
  end

  // read side
  logic             read_hold;
  logic             read_clear;
  logic             read_running;
  logic             read_upper;
  logic             read_start;
  logic             read_lower;
  logic             read_underflow;
  logic [WIDTH-1:0] write_position_seen;
  logic [WIDTH-1:0] read_level;
  logic [63:0]      read_entry;
  logic             drain_pending;

  assign read_hold = serdes_reset | read_request | read_acknowledge | write_request_seen | write_acknowledge_seen;
  assign read_clear = write_request_seen | write_acknowledge_seen;
  assign write_position_seen = gray_decode(write_gray_seen);
  assign read_level = level(write_position_seen, read_position);
  assign drain_pending = drain_toggle_seen ^ drain_done;
  assign read_start = ~read_running & ((read_level >= START) | (drain_pending & (read_level != '0)));
  assign read_underflow = read_running & ~read_upper & (read_level == '0);
  assign read_lower = read_start | (read_running & ~read_upper & (read_level != '0));
  assign read_entry = storage[entry(read_position)];

  always_ff @(posedge serdes_clk) begin
    if (serdes_reset) begin
      read_request <= 1'b1;
      read_acknowledge <= 1'b0;
      underflow_toggle <= 1'b0;
      drain_done <= 1'b0;
    end else begin
      read_request <= read_request & ~(write_acknowledge_seen & (read_gray == '0));
      read_acknowledge <= write_request_seen;
      underflow_toggle <= underflow_toggle ^ (read_underflow & ~read_hold);
      if (drain_pending && !read_hold && !read_running && (read_level == '0)) begin
        drain_done <= drain_toggle_seen;
      end
    end
  end

  always_ff @(posedge serdes_clk) begin
    if (read_hold) begin
      read_running <= 1'b0;
      read_upper <= 1'b0;
      ser_data <= '0;
    end else begin
      read_running <= read_start | (read_running & ~read_underflow);
      read_upper <= read_lower;
      if (read_lower) begin
        ser_data <= read_entry[31:0];
      end else if (read_upper) begin
        ser_data <= read_entry[63:32];
      end else begin
        ser_data <= '0;
      end
    end
  end

  always_comb begin
    if (read_clear) begin
      read_position_next = '0;
    end else if (read_upper && !read_hold) begin
      read_position_next = advance(read_position);
    end else begin
      read_position_next = read_position;
    end
  end

  // read pointer
  // not cleared by serdes_reset itself, the handshake above zeroes it once the write side holds
  always_ff @(posedge serdes_clk) begin
    read_position <= read_position_next;
    read_gray <= gray_encode(read_position_next);
  end

endmodule
