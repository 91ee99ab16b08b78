`timescale 1ns/1ps

module four_state_bench;

  real core_period;
  real serdes_period;
  real ahb_period;
  int  idle_cycles;

  logic          core_clk = 1'b0;
  logic          serdes_clk = 1'b0;
  logic          ahb_hclk = 1'b0;
  logic          core_rst_n = 1'b0;
  logic          serdes_rst_n = 1'b0;
  logic          ahb_hresetn = 1'b0;

  // idle inputs
  logic [31:0]   ing_valid = '0;
  logic [31:0]   ing_port = '0;
  logic [2111:0] ing_data = '0;
  logic          ahb_hsel = 1'b0;
  logic [11:0]   ahb_haddr = '0;
  logic [1:0]    ahb_htrans = 2'b00;
  logic          ahb_hwrite = 1'b0;
  logic [2:0]    ahb_hsize = 3'b010;
  logic [2:0]    ahb_hburst = 3'b000;
  logic [3:0]    ahb_hprot = 4'b0011;
  logic [31:0]   ahb_hwdata = '0;
  logic          ahb_hready;
  logic          scan_en = 1'b0;
  logic          test_mode = 1'b0;
  logic [51:0]   scan_in = '0;

  wire  [63:0]   ing_credit;
  wire  [2047:0] ser_data;
  wire           ahb_hreadyout;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hresp;
  wire  [51:0]   scan_out;

  // single slave, so the interconnect returns its own HREADYOUT
  assign ahb_hready = (ahb_hreadyout === 1'b0) ? 1'b0 : 1'b1;

  dispur_pcs dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .serdes_clk    (serdes_clk),
    .serdes_rst_n  (serdes_rst_n),
    .ahb_hclk      (ahb_hclk),
    .ahb_hresetn   (ahb_hresetn),
    .ing_valid     (ing_valid),
    .ing_port      (ing_port),
    .ing_data      (ing_data),
    .ing_credit    (ing_credit),
    .ser_data      (ser_data),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hburst    (ahb_hburst),
    .ahb_hprot     (ahb_hprot),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // clocks
  initial begin
    if (!$value$plusargs("core_ns=%f", core_period)) core_period = 0.88889;
    if (!$value$plusargs("serdes_ns=%f", serdes_period)) serdes_period = 1.24122;
    if (!$value$plusargs("ahb_ns=%f", ahb_period)) ahb_period = 2.0;
    if (!$value$plusargs("idle_cycles=%d", idle_cycles)) idle_cycles = 400;
  end

  initial begin
    #0.01;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.137;
    forever #(serdes_period / 2.0) serdes_clk = ~serdes_clk;
  end

  initial begin
    #0.311;
    forever #(ahb_period / 2.0) ahb_hclk = ~ahb_hclk;
  end

  // checks
  bit      checking = 1'b0;
  realtime check_start;
  int      samples = 0;
  int      unknown_samples = 0;
  int      reports = 0;
  string   output_names [5] = '{"ing_credit", "ahb_hreadyout", "ahb_hresp", "scan_out", "ser_data"};
  int      unknown_by_output [5] = '{0, 0, 0, 0, 0};
  int      hrdata_idle_unknown = 0;
  int      reads_checked = 0;
  int      reads_unknown = 0;
  bit      read_completing = 1'b0;

  bit      sample_unknown;

  task automatic note_unknown(int index, string value);
    unknown_by_output[index]++;
    sample_unknown = 1'b1;
    if (reports < 20) begin
      $display("UNKNOWN %s at %0.3f ns: %s", output_names[index], $realtime, value);
      reports++;
    end
  endtask

  task automatic sample();
    sample_unknown = 1'b0;
    samples++;
    if ($isunknown(ing_credit)) note_unknown(0, $sformatf("%h", ing_credit));
    if ($isunknown(ahb_hreadyout)) note_unknown(1, $sformatf("%b", ahb_hreadyout));
    if ($isunknown(ahb_hresp)) note_unknown(2, $sformatf("%b", ahb_hresp));
    if ($isunknown(scan_out)) note_unknown(3, $sformatf("%h", scan_out));
    if ($isunknown(ser_data)) note_unknown(4, $sformatf("lane 0 %h, lane 63 %h", ser_data[31:0], ser_data[2047:2016]));
    if (sample_unknown) unknown_samples++;
    if ($isunknown(ahb_hrdata) && !read_completing) hrdata_idle_unknown++;
  endtask

  // every 50 ps, so no clock's cycle goes unsampled
  initial begin
    wait (checking);
    forever begin
      sample();
      #0.05;
    end
  end

  // AHB read, with the data checked in the cycle in which an OKAY read completes
  task automatic ahb_read(input logic [11:0] address);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    @(posedge ahb_hclk);
    @(negedge ahb_hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (ahb_hreadyout !== 1'b1) @(negedge ahb_hclk);
    read_completing = 1'b1;
    reads_checked++;
    if ($isunknown(ahb_hrdata) || $isunknown(ahb_hresp)) begin
      reads_unknown++;
      $display("UNKNOWN ahb_hrdata at %0.3f ns: %h (read of 0x%03h completing, hresp %b)", $realtime, ahb_hrdata, address, ahb_hresp);
    end else begin
      if (ahb_hresp) $display("read 0x%03h: ERROR", address);
      else $display("read 0x%03h: OKAY 0x%08h", address, ahb_hrdata);
    end
    @(posedge ahb_hclk);
    #0.01;
    read_completing = 1'b0;
    if (ahb_hresp === 1'b1) begin
      @(posedge ahb_hclk);
      #0.01;
    end
  endtask

  initial begin
    realtime finish;

    // resets asserted with every clock running, outputs checked from halfway through
    #0.5;
    repeat (20) @(posedge ahb_hclk);
    check_start = $realtime;
    checking = 1'b1;
    repeat (20) @(posedge ahb_hclk);
    #0.2;
    core_rst_n = 1'b1;
    #0.3;
    serdes_rst_n = 1'b1;
    @(negedge ahb_hclk);
    ahb_hresetn = 1'b1;
    $display("outputs checked every 50 ps from %0.3f ns, in reset, and after the resets ended at %0.3f ns", check_start, $realtime);

    // idle, then register reads that do and do not need the core
    repeat (idle_cycles) @(posedge core_clk);
    ahb_read(12'h000);
    ahb_read(12'h004);
    ahb_read(12'h100);
    ahb_read(12'h110);
    ahb_read(12'h114);
    ahb_read(12'h80c);
    repeat (50) @(posedge core_clk);

    finish = $realtime;
    $display("%0d samples over %0.1f ns, %0d with an unknown output bit", samples, finish - check_start, unknown_samples);
    for (int i = 0; i < 5; i++) begin
      if (unknown_by_output[i] != 0) $display("output %s unknown in %0d samples", output_names[i], unknown_by_output[i]);
    end
    $display("%0d register reads checked at completion, %0d with unknown data", reads_checked, reads_unknown);
    $display("ahb_hrdata unknown in %0d samples outside read completions, which the interface allows", hrdata_idle_unknown);
    if (unknown_samples == 0 && reads_unknown == 0 && reads_checked == 6) $display("FOUR STATE PASS");
    else $display("FOUR STATE FAIL");
    $finish;
  end

endmodule
