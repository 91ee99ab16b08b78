`timescale 1ps / 1fs

module ahb_crossing_tb;

  localparam realtime CORE_PERIOD = 888.889;
  localparam realtime AHB_PERIOD = 2000.0;
  localparam realtime CROSSING_BOUND = 888.889;
  localparam realtime DRIVE_DELAY = 100.0;
  localparam int PHASE_STEPS = 180;
  localparam int LATENCY_FIRST = 2;
  localparam int LATENCY_LAST = 10;
  localparam int ACCESS_TIMEOUT = 100;
  localparam int DATA_PHASE_LIMIT = 30;
  localparam int REPORT_LIMIT = 20;

  // reset path, request and acknowledge delays in ps
  // The reset path is the AHB reset into the core side, which only the fault below has.
  localparam int DELAY_SETS = 6;
  realtime reset_delays [DELAY_SETS];
  realtime request_delays [DELAY_SETS];
  realtime acknowledge_delays [DELAY_SETS];

  initial begin
    reset_delays = '{0.0, 150.0, 150.0, CROSSING_BOUND, 0.0, CROSSING_BOUND};
    request_delays = '{0.0, 0.0, CROSSING_BOUND, 0.0, CROSSING_BOUND, CROSSING_BOUND};
    acknowledge_delays = '{0.0, 100.0, 100.0, CROSSING_BOUND, 0.0, CROSSING_BOUND};
  end

  realtime reset_delay;
  realtime request_delay;
  realtime acknowledge_delay;
  int      latency;

  function automatic string delays_text();
    string text;
    text = $sformatf("request %0.3f ps, acknowledge %0.3f ps", request_delay, acknowledge_delay);
`ifdef WITHDRAW_ON_AHB_RESET
    text = $sformatf("reset path %0.3f ps, %s", reset_delay, text);
`endif
    return text;
  endfunction

  // clocks
  logic ahb_hclk;
  logic core_clk;
  int   core_generation;

  initial begin
    ahb_hclk = 1'b0;
    forever begin
      #(AHB_PERIOD / 2) ahb_hclk = 1'b1;
      #(AHB_PERIOD / 2) ahb_hclk = 1'b0;
    end
  end

  // edges are placed from the first one, so the 1 fs resolution never accumulates
  task automatic run_core_clock(int generation, realtime first_edge);
    longint edge_count = 0;
    while (generation == core_generation) begin
      #(first_edge + edge_count * CORE_PERIOD - $realtime) core_clk = 1'b1;
      #(first_edge + (edge_count + 0.5) * CORE_PERIOD - $realtime) core_clk = 1'b0;
      edge_count++;
    end
  endtask

  initial core_clk = 1'b0;

  // resets as in the top
  logic core_rst_n;
  logic ahb_hresetn;
  logic core_reset_n;
  logic core_reset_root;
  logic half_reset;
  logic master_reset;
  logic core_reset_ahb_n;

  reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_n)
  );

  always_ff @(posedge core_clk) begin
    core_reset_root <= ~core_reset_n;
    half_reset <= core_reset_root;
    master_reset <= half_reset;
  end

  reset_sync u_core_reset_ahb_sync (
    .clk       (ahb_hclk),
    .rst_n_in  (core_rst_n),
    .test_mode (1'b0),
    .rst_n_out (core_reset_ahb_n)
  );

  // AHB side
  logic        ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0]  ahb_htrans;
  logic        ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  logic        request;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;

  logic        request_late;
  logic        request_write_late;
  logic [11:0] request_address_late;
  logic [31:0] request_data_late;
  logic        acknowledge_late;
  logic [31:0] response_data_late;

  ahb_slave u_slave (
    .ahb_hclk        (ahb_hclk),
    .ahb_hresetn     (ahb_hresetn),
    .scan_en         (1'b0),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (3'b010),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hreadyout),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hresp       (ahb_hresp),
    .core_reset_n    (core_reset_ahb_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge_late),
    .response_data   (response_data_late)
  );

  // crossing wires, as transport delays so that no pulse is swallowed
  always @(request) request_late <= #(request_delay) request;
  always @(request_write) request_write_late <= #(request_delay) request_write;
  always @(request_address) request_address_late <= #(request_delay) request_address;
  always @(request_data) request_data_late <= #(request_delay) request_data;
  always @(acknowledge) acknowledge_late <= #(acknowledge_delay) acknowledge;
  always @(response_data) response_data_late <= #(acknowledge_delay) response_data;

  // core side
  logic        bus_request_valid;
  logic        bus_request_write;
  logic [11:0] bus_request_address;
  logic [31:0] bus_request_data;
  logic        bus_response_valid;
  logic [31:0] bus_response_data;

  reg_bus_master u_master (
    .clk                 (core_clk),
    .reset               (master_reset),
    .scan_en             (1'b0),
    .request             (request_late),
    .request_write       (request_write_late),
    .request_address     (request_address_late),
    .request_data        (request_data_late),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .bus_request_valid   (bus_request_valid),
    .bus_request_write   (bus_request_write),
    .bus_request_address (bus_request_address),
    .bus_request_data    (bus_request_data),
    .bus_response_valid  (bus_response_valid),
    .bus_response_data   (bus_response_data)
  );

`ifdef WITHDRAW_ON_AHB_RESET
  // Deliberate fault for the self-test. The slave drops its request in an AHB reset and takes
  // any acknowledge, and the master withdraws on the AHB reset that it gets through a register
  // and a reset synchronizer. An acknowledge of an abandoned read can then complete the next
  // access when the reset path and acknowledge delays add up to more than about 222 ps.
  logic ahb_reset_registered_n;
  logic ahb_reset_registered_late_n;
  logic ahb_reset_core_n;
  logic ahb_reset;

  always_ff @(posedge ahb_hclk) begin
    ahb_reset_registered_n <= ahb_hresetn;
  end

  always @(ahb_reset_registered_n) ahb_reset_registered_late_n <= #(reset_delay) ahb_reset_registered_n;

  reset_sync u_ahb_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (ahb_reset_registered_late_n),
    .test_mode (1'b0),
    .rst_n_out (ahb_reset_core_n)
  );

  always_ff @(posedge core_clk) begin
    if (master_reset) begin
      ahb_reset <= 1'b1;
    end else begin
      ahb_reset <= ~ahb_reset_core_n;
    end
  end

  // Icarus evaluates a forced expression only once, so the force takes a net
  logic master_withdraw;

  assign master_withdraw = ~u_master.request_seen | ahb_reset;

  initial begin
    force u_master.withdraw = master_withdraw;
    force u_slave.orphan = 1'b0;
  end

  // the request falls just after the edge that samples the reset, as a register output would
  always @(posedge ahb_hclk) begin
    if (!ahb_hresetn) begin
      #0.001 force u_slave.request = 1'b0;
      @(negedge ahb_hclk) release u_slave.request;
    end
  end
`endif

  // bus responder
  // An access is logged when it reaches the responder, and its response leaves latency cycles
  // after bus_request_valid rose. It counts as performed only when the response leaves, because
  // a station can perform it as late as that.
  function automatic logic [31:0] response_of(logic [11:0] address);
    return {20'hc0de5, address};
  endfunction

  function automatic logic [31:0] write_data_of(logic [11:0] address);
    return {20'h3a7e0, address};
  endfunction

  logic        performed_write [$];
  logic [11:0] performed_address [$];
  logic [31:0] performed_data [$];
  realtime     performed_time [$];
  int          remaining;

  always @(posedge core_clk) begin
    if (master_reset) begin
      remaining <= 0;
      bus_response_valid <= 1'b0;
    end else begin
      bus_response_valid <= 1'b0;
      if (bus_request_valid) begin
        performed_write.push_back(bus_request_write);
        performed_address.push_back(bus_request_address);
        performed_data.push_back(bus_request_data);
        performed_time.push_back(-1.0);
        bus_response_data <= response_of(bus_request_address);
        remaining <= latency - 1;
      end else if (remaining > 0) begin
        remaining <= remaining - 1;
      end
      if (bus_request_valid ? latency == 1 : remaining == 1) begin
        bus_response_valid <= 1'b1;
        performed_time[performed_time.size() - 1] = $realtime;
      end
    end
  end

  realtime acknowledge_rises [$];

  always @(posedge acknowledge) begin
    acknowledge_rises.push_back($realtime);
  end

  // AHB driver
  string findings [$];

  function automatic string kind_of(logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic string describe(logic [31:0] data);
    if (data[31:12] == 20'hc0de5) begin
      return $sformatf("the response of 0x%03h", data[11:0]);
    end
    return $sformatf("0x%08h", data);
  endfunction

  task automatic drive_address(logic write, logic [11:0] address);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_haddr = address;
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = '0;
  endtask

  // data phase to its last cycle, which ends at the edge returned in completed_at
  task automatic wait_completion(logic write, logic [11:0] address, output bit completed, output realtime completed_at);
    completed = 1'b0;
    for (int cycle = 0; cycle < ACCESS_TIMEOUT && !completed; cycle++) begin
      @(posedge ahb_hclk);
      if (ahb_hreadyout) begin
        completed = 1'b1;
        completed_at = $realtime;
        if (ahb_hresp) begin
          findings.push_back($sformatf("%s 0x%03h completed with ERROR", kind_of(write), address));
        end else if (!write && ahb_hrdata !== response_of(address)) begin
          findings.push_back($sformatf("read 0x%03h returned %s", address, describe(ahb_hrdata)));
        end
      end
    end
    if (!completed) begin
      findings.push_back($sformatf("%s 0x%03h did not complete in %0d cycles", kind_of(write), address,
                                   ACCESS_TIMEOUT));
    end
  endtask

  // one access from its address phase, which starts when the task is called
  task automatic access(logic write, logic [11:0] address, output bit completed, output realtime completed_at);
    drive_address(write, address);
    @(posedge ahb_hclk);
    #DRIVE_DELAY drive_idle();
    ahb_hwdata = write ? write_data_of(address) : '0;
    wait_completion(write, address, completed, completed_at);
  endtask

  function automatic void drop_performed();
    void'(performed_write.pop_front());
    void'(performed_address.pop_front());
    void'(performed_data.pop_front());
    void'(performed_time.pop_front());
  endfunction

  // accesses after the reset, in order
  localparam int LATER_ACCESSES = 4;
  logic        later_write [LATER_ACCESSES];
  logic [11:0] later_address [LATER_ACCESSES];

  initial begin
    later_address = '{12'h104, 12'h108, 12'h10c, 12'h110};
    later_write = '{1'b0, 1'b0, 1'b1, 1'b0};
  end

  realtime completed_at [LATER_ACCESSES];

  // outcome: 0 passed, 1 failed, 2 not run because read A completed before the reset cycle
  // drained: read A reached the bus and its acknowledge rose after the reset, before any other
  task automatic run_combination(logic write_b, realtime phase, int reset_cycle, output int outcome,
                                 output bit drained);
    bit      completed;
    realtime completion;
    realtime reset_edge;
    realtime first_acknowledge;

    // both domains in reset, and the core clock started again at the new phase
    core_generation++;
    core_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    drive_idle();
    ahb_hwdata = '0;
    repeat (2) @(posedge ahb_hclk);
    fork
      run_core_clock(core_generation, $realtime + phase);
    join_none
    repeat (3) @(posedge ahb_hclk);
    #DRIVE_DELAY;
    core_rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    repeat (5) @(posedge ahb_hclk);
    performed_write.delete();
    performed_address.delete();
    performed_data.delete();
    performed_time.delete();
    acknowledge_rises.delete();
    findings.delete();
    drained = 1'b0;

    // read A, and the one-cycle AHB reset in its data phase
    #DRIVE_DELAY drive_address(1'b0, 12'h100);
    @(posedge ahb_hclk);
    #DRIVE_DELAY drive_idle();
    for (int cycle = 1; cycle < reset_cycle; cycle++) begin
      @(posedge ahb_hclk);
      if (ahb_hreadyout) begin
        outcome = 2;
        return;
      end
      #DRIVE_DELAY;
    end
    ahb_hresetn = 1'b0;
    @(posedge ahb_hclk);
    reset_edge = $realtime;

    // B in the first cycle after the reset, then the later accesses
    later_write[0] = write_b;
    completed = 1'b1;
    for (int index = 0; index < LATER_ACCESSES && completed; index++) begin
      #DRIVE_DELAY ahb_hresetn = 1'b1;
      access(later_write[index], later_address[index], completed, completion);
      completed_at[index] = completion;
    end

    // every access performed once and in order, and no write answered before it was performed
    repeat (8) @(posedge ahb_hclk);
    if (performed_write.size() > 0 && !performed_write[0] && performed_address[0] == 12'h100) begin
      first_acknowledge = -1.0;
      foreach (acknowledge_rises[index]) begin
        if (first_acknowledge < 0.0 && performed_time[0] >= 0.0 && acknowledge_rises[index] > performed_time[0]) begin
          first_acknowledge = acknowledge_rises[index];
        end
      end
      drained = first_acknowledge > reset_edge
                && (performed_time.size() < 2 || performed_time[1] < 0.0 || first_acknowledge < performed_time[1]);
      drop_performed();
    end
    for (int index = 0; index < LATER_ACCESSES && completed; index++) begin
      if (performed_write.size() == 0) begin
        findings.push_back($sformatf("%s 0x%03h was never performed", kind_of(later_write[index]),
                                     later_address[index]));
        break;
      end
      if (performed_write[0] !== later_write[index] || performed_address[0] !== later_address[index]
          || later_write[index] && performed_data[0] !== write_data_of(later_address[index])) begin
        findings.push_back($sformatf("performed %s 0x%03h data 0x%08h where %s 0x%03h was next",
                                     kind_of(performed_write[0]), performed_address[0], performed_data[0],
                                     kind_of(later_write[index]), later_address[index]));
        break;
      end
      if (later_write[index] && !(performed_time[0] >= 0.0 && performed_time[0] < completed_at[index])) begin
        findings.push_back($sformatf("write 0x%03h completed before it was performed", later_address[index]));
      end
      drop_performed();
    end
    if (completed && performed_write.size() > 0) begin
      findings.push_back($sformatf("%s 0x%03h performed again", kind_of(performed_write[0]),
                                   performed_address[0]));
    end
    outcome = findings.size() == 0 ? 0 : 1;
  endtask

  // sweep
  initial begin
    int outcome;
    int combinations;
    int failures;
    int set_combinations;
    int set_failures;
    int part;
    int parts;
    int kind_failures [2];
    int report_limit;
    int set_drained;
    bit drained;
    realtime phase;

    combinations = 0;
    failures = 0;
    latency = LATENCY_FIRST;
    reset_delay = 0.0;
    request_delay = 0.0;
    acknowledge_delay = 0.0;
`ifdef WITHDRAW_ON_AHB_RESET
    $display("ahb_crossing_tb with the fault: withdraw on a synchronized AHB reset");
`endif

    report_limit = REPORT_LIMIT;
    void'($value$plusargs("report_limit=%d", report_limit));

    // +part=I +parts=N runs every Nth set of delays from set I, so that parts can run side by side
    part = 0;
    parts = 1;
    void'($value$plusargs("part=%d", part));
    void'($value$plusargs("parts=%d", parts));
    if (parts < 1 || part < 0 || part >= parts) begin
      $fatal(1, "part %0d of %0d does not exist", part, parts);
    end

    for (int set = part; set < DELAY_SETS; set += parts) begin
      set_combinations = 0;
      set_failures = 0;
      kind_failures = '{0, 0};
      set_drained = 0;
      reset_delay = reset_delays[set];
      request_delay = request_delays[set];
      acknowledge_delay = acknowledge_delays[set];
      for (int kind = 0; kind < 2; kind++) begin
        for (latency = LATENCY_FIRST; latency <= LATENCY_LAST; latency++) begin
          for (int step = 0; step < PHASE_STEPS; step++) begin
            phase = step * CORE_PERIOD / PHASE_STEPS;
            for (int reset_cycle = 1; ; reset_cycle++) begin
              if (reset_cycle > DATA_PHASE_LIMIT) begin
                findings.delete();
                findings.push_back($sformatf("read 0x100 did not complete in %0d cycles", DATA_PHASE_LIMIT));
                outcome = 1;
                drained = 1'b0;
              end else begin
                run_combination(kind == 1, phase, reset_cycle, outcome, drained);
                if (outcome == 2) break;
              end
              set_combinations++;
              set_drained += drained;
              if (outcome == 1) begin
                set_failures++;
                kind_failures[kind]++;
                if (set_failures <= report_limit) begin
                  $display("FAIL %s B, phase %0.3f ps, latency %0d, reset in data-phase cycle %0d, delays %s: %s",
                           kind_of(kind == 1), phase, latency, reset_cycle, delays_text(), findings[0]);
                end
              end
              if (reset_cycle > DATA_PHASE_LIMIT) break;
            end
          end
        end
      end
      $display("delays %s: %0d combinations, %0d failed (read B %0d, write B %0d), read A acknowledged after the reset in %0d",
               delays_text(), set_combinations, set_failures, kind_failures[0], kind_failures[1], set_drained);

      // a sweep in which no abandoned read drains after the reset would prove nothing
      if (set_drained == 0) begin
        $display("FAIL delays %s: read A was never acknowledged after the reset", delays_text());
        set_failures++;
      end
      combinations += set_combinations;
      failures += set_failures;
    end

    $display("ahb_crossing_tb: %0d combinations, %0d failed", combinations, failures);
    if (combinations == 0 || failures != 0) begin
      $fatal(1, "ahb_crossing_tb failed");
    end
    $finish;
  end

endmodule
