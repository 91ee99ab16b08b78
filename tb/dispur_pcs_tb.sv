`timescale 1ns / 1ps

module dispur_pcs_tb;
  import pcs_ref_pkg::*;

  localparam realtime SERDES_PERIOD = 1.24122;
  localparam realtime AHB_PERIOD = 2.0;
  localparam int AHB_WAIT_LIMIT = 3000;

  localparam int REG_MODE = 'h00;
  localparam int REG_ENABLE = 'h04;
  localparam int REG_PERIOD = 'h08;
  localparam int REG_ACTIVE = 'h0C;
  localparam int REG_DISCARD = 'h10;
  localparam int REG_UNDERFLOW = 'h14;
  localparam int REG_LANE_MAP = 'h20;

  localparam bit [31:0] ID_VALUE = 32'h50435331;

  // ports of the design
  logic core_clk = 0;
  logic serdes_clk = 0;
  logic ahb_hclk = 0;
  logic core_rst_n = 0;
  logic serdes_rst_n = 0;
  logic ahb_hresetn = 0;
  logic [31:0] ing_valid = '0;
  logic [31:0] ing_port = '0;
  logic [2111:0] ing_data = '0;
  wire [63:0] ing_credit;
  wire [2047:0] ser_data;
  logic ahb_hsel = 0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [2:0] ahb_hburst = '0;
  logic [3:0] ahb_hprot = '0;
  logic [31:0] ahb_hwdata = '0;
  wire ahb_hready;
  wire ahb_hreadyout;
  wire [31:0] ahb_hrdata;
  wire ahb_hresp;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [51:0] scan_in = '0;
  wire [51:0] scan_out;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  dispur_pcs dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .serdes_clk(serdes_clk),
    .serdes_rst_n(serdes_rst_n),
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .ing_valid(ing_valid),
    .ing_port(ing_port),
    .ing_data(ing_data),
    .ing_credit(ing_credit),
    .ser_data(ser_data),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(ahb_hburst),
    .ahb_hprot(ahb_hprot),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  int error_count = 0;
  int check_count = 0;
  realtime core_period = 0.88889;

  longint core_cycle = 0;
  realtime core_edge[$];
  realtime serdes_edge = 0.0;
  realtime serdes_edges[$];

  // reference model state
  vl_stream streams[PARTITION_COUNT][SLICE_COUNT][SLICE_VL_COUNT];
  lane_model lanes[64];
  port_model partition_ports[PARTITION_COUNT][$];
  port_model line_port[64];
  int credits[64];
  int hold[64];
  longint credit_grace[64];
  int config_busy[PARTITION_COUNT] = '{default: 0};
  bit [7:0] discard_model[PARTITION_COUNT];
  bit [7:0] shadow_mode[PARTITION_COUNT];
  bit [7:0] shadow_enable[PARTITION_COUNT];
  bit [13:0] shadow_period[PARTITION_COUNT];
  bit [19:0] shadow_map[PARTITION_COUNT][LANE_COUNT];

  // encoder options
  bit flood = 0;
  longint credit_stop_from = -1;
  longint credit_pulses = 0;
  longint credit_pulses_line[64] = '{default: 0};
  bit keep_probes = 0;
  bit keep_peak = 0;
  bit keep_credit_times = 0;
  longint block_cycles[64][$];
  longint credit_cycles[64][$];
  bit serdes_in_reset = 1;
  realtime core_reset_time = 0.0;

  typedef struct {
    int partition;
    longint cycle;
    int lane;
    longint needed;
  } peak_record_t;
  peak_record_t peak_records[$];

  typedef struct {
    int lane;
    int width;
    int position;
    longint vl_bit;
    longint stream_base;
    block_t block;
  } probe_t;
  probe_t probes[$];

  // AHB-Lite master: pipelined single transfers, address phase of the next during the data
  // phase of the current one
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [11:0] address;
    bit [31:0] data;
    bit [2:0] size;
    bit [31:0] rdata;
    bit error;
    int waits;
    bit done;
  } ahb_transfer_t;

  ahb_transfer_t ahb_list[$];
  int ahb_abort_after = -1;
  longint ahb_cycle = 0;

  // the bus engine runs in one process so the tasks that use it stay small
  int ahb_requests = 0;
  int ahb_served = 0;
  int ahb_reset_cycles = 0;

  // pins written only by module processes, which the scheduler tracks
  int pin_requests = 0;
  int pin_served = 0;
  logic want_core_rst_n = 0;
  logic want_serdes_rst_n = 0;
  logic [31:0] encoder_valid = '0;
  logic [31:0] encoder_port = '0;
  logic [2111:0] encoder_data = '0;

  // bench procedures live in a class so that each is compiled once
  class bench_steps;

    function automatic void fail(string text);
      error_count++;
      $error("CHECK FAILED at %0.3f ns: %s", $realtime, text);
    endfunction

    function automatic void note(string text);
      $display("%0.1f ns: %s", $realtime, text);
    endfunction

    function automatic void pass(string text);
      check_count++;
      $display("check passed: %s", text);
    endfunction

    function automatic void expect_true(bit condition, string text);
      if (condition) check_count++;
      else fail(text);
    endfunction

    function automatic bit [19:0] default_map(int lane);
      bit [19:0] value;
      for (int k = 0; k < 5; k++) value[4*k+:4] = 4'(lane % 2 + 2 * k);
      return value;
    endfunction

    function automatic void model_reset();
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        partition_ports[p].delete();
        shadow_mode[p] = '0;
        shadow_enable[p] = '0;
        shadow_period[p] = 14'd16383;
        for (int l = 0; l < LANE_COUNT; l++) shadow_map[p][l] = default_map(l);
        discard_model[p] = '0;
      end
      for (int line = 0; line < 64; line++) begin
        line_port[line] = null;
        credits[line] = 0;
        hold[line] = 0;
        credit_grace[line] = 0;
      end
    endfunction

    function automatic block_t random_block();
      block_t block;
      block[65:2] = {$urandom, $urandom};
      block[1:0] = ($urandom_range(0, 7) == 0) ? 2'b01 : 2'b10;
      return block;
    endfunction

    // activation seen: the port's state and lanes restart
    function automatic void open_port(port_model port);
      int p;
      vl_stream sources[5];
      int slice;
      int local_lane;
      int width;
      if (port.state == STATE_OPEN) return;
      p = port.partition;
      for (int g = 0; g < port.vl_count; g++) port.streams[g] = streams[p][port.vl_slice[g]][port.vl_local[g]];
      port.activate(port.enable_period);
      port.lane_models.delete();
      width = mode_lane_width(port.mode);
      foreach (port.lanes[i]) begin
        slice = port.lanes[i] / 2;
        local_lane = port.lanes[i] % 2;
        for (int k = 0; k < 5; k++) sources[k] = null;
        if (port.mode == MODE_25G) sources[0] = streams[p][slice][local_lane];
        else begin
          for (int k = 0; k < width; k++) sources[k] = streams[p][slice][shadow_map[p][port.lanes[i]][4*k+:4]];
        end
        lanes[8 * p + port.lanes[i]].attach(width, sources);
        port.lane_models.push_back(lanes[8 * p + port.lanes[i]]);
      end
      port.probes = 0;
    endfunction

    function automatic void credit_pulse(int line);
      port_model port;
      credit_pulses++;
      credit_pulses_line[line]++;
      if (keep_credit_times) credit_cycles[line].push_back(core_cycle);

      // the reset synchronizer gates the credit port, so only the asynchronous path may lag
      if (core_rst_n !== 1'b1) begin
        if ($realtime - core_reset_time > core_period) fail($sformatf("credit on line %0d while core reset is asserted (%0.3f ns after it asserted)", line, $realtime - core_reset_time));
        return;
      end
      if (credit_stop_from >= 0 && core_cycle >= credit_stop_from) fail($sformatf("credit on line %0d while the serdes side is in reset", line));
      credits[line]++;
      port = line_port[line];
      if (port == null) begin
        if (core_cycle > credit_grace[line]) fail($sformatf("credit on line %0d, which belongs to no port", line));
        return;
      end
      if (port.state == STATE_CLOSED) begin
        if (core_cycle > credit_grace[line]) fail($sformatf("credit on line %0d of disabled %s", line, port.name()));
        return;
      end
      if (port.state == STATE_ENABLING) begin
        if (port.activation_step >= 0) fail($sformatf("credit on line %0d of %s before its activation, expected at cycle %0d", line, port.name(), port.activation_step + 3));
        else if (!within_limits(port)) fail($sformatf("credit on line %0d of %s while the encoder holds credits above its limits", line, port.name()));
        open_port(port);
      end
    endfunction

    function automatic bit within_limits(port_model port);
      int first;
      int second;
      first = credits[8*port.partition+port.lines[0]];
      second = (port.lines.size() == 2) ? credits[8*port.partition+port.lines[1]] : 0;
      return port.within_limits(first, second, shadow_period[port.partition]);
    endfunction

    function automatic int held_credits(port_model port);
      int held;
      held = 0;
      foreach (port.lines[j]) held += credits[8*port.partition+port.lines[j]];
      return held;
    endfunction

    // the credit issued for the block's last word tells when it has reached ser_data
    function automatic void note_block(port_model port, int vl, longint bits_before, block_t block, longint cycle);
      vl_stream stream;
      lane_model lane;
      int position;
      longint word;
      stream = port.streams[vl];
      lane = null;
      position = 0;
      foreach (port.lane_models[i]) begin
        for (int k = 0; k < port.lane_models[i].width; k++) begin
          if (port.lane_models[i].sources[k] == stream) begin
            lane = port.lane_models[i];
            position = k;
          end
        end
      end
      if (lane == null) return;
      if (keep_peak) begin
        peak_record_t record;
        word = (bits_before + 65) / 64;
        record.partition = port.partition;
        record.cycle = cycle;
        record.lane = lane.index;
        record.needed = lane.stream_base + 2 * lane.width * (word + 1);
        peak_records.push_back(record);
      end
      if (keep_probes && port.probes < 64) begin
        probe_t probe;
        probe.lane = lane.index;
        probe.width = lane.width;
        probe.position = position;
        probe.vl_bit = bits_before;
        probe.stream_base = lane.stream_base;
        probe.block = block;
        probes.push_back(probe);
        port.probes++;
      end
    endfunction

    function automatic void accept_block(port_model port, block_t block, longint cycle);
      int vl;
      longint bits_before;
      vl = port.pointer;
      bits_before = port.streams[vl].bits_total;
      if (keep_credit_times) block_cycles[8*port.partition+port.lines[0]].push_back(cycle);
      port.accept(block, cycle);
      if (keep_peak || keep_probes) note_block(port, vl, bits_before, block, cycle);
    endfunction

    function automatic void encoder_step();
      logic [31:0] valid;
      logic [31:0] port_select;
      logic [2111:0] data;
      bit used[4];
      bit spend;
      bit inside_limits;
      port_model port;
      int line;
      int slot;
      block_t block;

      for (int l = 0; l < 64; l++) begin
        if (ing_credit[l] === 1'b1) credit_pulse(l);
        else if (ing_credit[l] !== 1'b0 && core_rst_n === 1'b1 && core_cycle > 40) fail($sformatf("credit line %0d is unknown", l));
      end
      if (core_rst_n !== 1'b1) begin
        for (int l = 0; l < 64; l++) credits[l] = 0;
      end

      valid = '0;
      for (int t = 0; t < 32; t++) begin
        port_select[t] = 1'($urandom_range(0, 1));
        data[66*t+:66] = random_block();
      end

      if (flood) valid = '1;
      else if (core_rst_n === 1'b1) begin
        for (int p = 0; p < PARTITION_COUNT; p++) begin
          used = '{0, 0, 0, 0};

          // predicted activation
          // the port goes active one edge after the steering edge at which its counts reach the
          // limits, so a block spent in the next step is still discarded and later ones are data
          foreach (partition_ports[p][i]) begin
            port = partition_ports[p][i];
            if (port.state == STATE_ENABLING && port.activation_step >= 0 && core_cycle >= port.activation_step + 2) open_port(port);
          end

          // credits of inactive ports, spent on blocks that the design discards
          // an enabled port already within its limits activates at a cycle the encoder cannot
          // see, so it keeps its credits for data
          foreach (partition_ports[p][i]) begin
            port = partition_ports[p][i];
            inside_limits = 0;
            spend = 0;
            if (config_busy[p] == 0) begin
              if (port.state == STATE_CLOSED) spend = 1;
              else if (port.state == STATE_ENABLING) begin
                inside_limits = within_limits(port);
                spend = port.activation_step >= 0 || !inside_limits;
              end
            end
            for (int j = 0; j < port.lines.size(); j++) begin
              line = 8 * p + port.lines[j];
              slot = port.slots[j];
              if (used[slot]) continue;
              if (spend && credits[line] > hold[line]) begin
                credits[line]--;
                port.wasted++;
                discard_model[p][port.lines[j]] = 1;
                used[slot] = 1;
                valid[4*p+slot] = 1;
                port_select[4*p+slot] = 1'(port.lines[j] % 2);
              end else if (port.rogue[j] > 0 && credits[line] == 0) begin
                port.rogue[j]--;
                discard_model[p][port.lines[j]] = 1;
                used[slot] = 1;
                valid[4*p+slot] = 1;
                port_select[4*p+slot] = 1'(port.lines[j] % 2);
              end
            end
            if (spend && port.state == STATE_ENABLING && port.activation_step < 0 && within_limits(port)) port.activation_step = core_cycle;
          end

          // data; the two 25G ports of a slot take turns at priority
          for (int pass = 0; pass < 2; pass++) begin
            foreach (partition_ports[p][i]) begin
              port = partition_ports[p][i];
              if (port.state != STATE_OPEN || port.budget == 0) continue;
              if (((port.port + core_cycle) % 2) != pass) continue;
              for (int j = 0; j < port.lines.size(); j++) begin
                line = 8 * p + port.lines[j];
                slot = port.slots[j];
                if (used[slot] || credits[line] == 0 || port.budget == 0) continue;
                block = random_block();
                credits[line]--;
                used[slot] = 1;
                valid[4*p+slot] = 1;
                data[66*(4*p+slot)+:66] = block;
                if (port.mode == MODE_25G) port_select[4*p+slot] = 1'(port.port);
                else if (port.mode == MODE_100G) port_select[4*p+slot] = 1'b0;
                accept_block(port, block, core_cycle + 1);
              end
            end
          end
        end
      end

      encoder_valid = valid;
      encoder_port = port_select;
      encoder_data = data;
    endfunction

    function automatic ahb_transfer_t ahb_item(bit write, int address, bit [31:0] data, int size = 2);
      ahb_transfer_t item;
      item.select = 1;
      item.trans = 2'b10;
      item.write = write;
      item.address = 12'(address);
      item.data = data;
      item.size = 3'(size);
      item.rdata = '0;
      item.error = 0;
      item.waits = 0;
      item.done = 0;
      return item;
    endfunction


    task automatic ahb_run(int reset_cycles = 0);
      ahb_reset_cycles = reset_cycles;
      ahb_requests++;
      wait (ahb_served == ahb_requests);
    endtask

    task automatic set_resets(logic core, logic serdes);
      if (core_rst_n === 1'b1 && !core) core_reset_time = $realtime;
      want_core_rst_n = core;
      want_serdes_rst_n = serdes;
      pin_requests++;
      wait (pin_served == pin_requests);
    endtask


    task automatic reg_access(bit write, int address, bit [31:0] data, output bit [31:0] rdata, output bit error, input int size = 2);
      ahb_list.delete();
      ahb_list.push_back(ahb_item(write, address, data, size));
      ahb_run();
      rdata = ahb_list[0].rdata;
      error = ahb_list[0].error;
      if (!ahb_list[0].done) error = 1;
    endtask

    task automatic reg_write(int address, bit [31:0] data);
      bit [31:0] rdata;
      bit error;
      reg_access(1, address, data, rdata, error);
      if (error) fail($sformatf("write of %08h to %03h got ERROR", data, address));
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        if (address == part_reg(p, REG_DISCARD)) discard_model[p] &= ~data[7:0];
      end
    endtask

    // a write that changes when the encoder's spent blocks are discarded; no credit is spent meanwhile
    task automatic config_write(int p, int address, bit [31:0] data);
      config_busy[p]++;
      reg_write(address, data);
      config_busy[p]--;
    endtask

    // credits of ports that are not active are spent down to what the bench holds back
    task automatic wait_spent(int p, bit [7:0] line_mask, int limit = 400);
      longint start;
      bit busy;
      start = core_cycle;
      forever begin
        busy = 0;
        for (int l = 0; l < 8; l++) begin
          if (line_mask[l] && credits[8*p+l] > hold[8*p+l]) busy = 1;
        end
        if (!busy) break;
        if (core_cycle - start > limit) begin
          fail($sformatf("bench: partition %0d keeps credits of inactive ports on lines %02h", p, line_mask));
          return;
        end
        wait_core(4);
      end
      wait_core(4);
    endtask

    task automatic expect_discard(int p, string when);
      bit [31:0] value;
      reg_read(part_reg(p, REG_DISCARD), value);
      expect_true(value[7:0] == discard_model[p], $sformatf("partition %0d DISCARD %02h %s, expected %02h", p, value[7:0], when, discard_model[p]));
    endtask

    task automatic reg_read(int address, output bit [31:0] data);
      bit error;
      reg_access(0, address, 0, data, error);
      if (error) fail($sformatf("read of %03h got ERROR", address));
    endtask

    task automatic reg_expect(int address, bit [31:0] value, string what);
      bit [31:0] data;
      reg_read(address, data);
      if (data !== value) fail($sformatf("%s: read %08h from %03h, expected %08h", what, data, address, value));
      else check_count++;
    endtask

    function automatic int part_reg(int p, int offset);
      return 'h100 * (p + 1) + offset;
    endfunction

    task automatic wait_core(int cycles);
      repeat (cycles) @(negedge core_clk);
    endtask

    // configuration through the registers; ports of the slices in the mask are rebuilt
    task automatic set_mode(int p, bit [7:0] mode, int slice_mask);
      port_model kept[$];
      port_model built[$];
      port_model port;
      bit [7:0] old_lines;
      bit [7:0] new_lines;
      int slice_mode;
      for (int s = 0; s < SLICE_COUNT; s++) begin
        if (!slice_mask[s]) continue;
        slice_mode = mode[2*s+:2];
        if (slice_mode == MODE_100G) begin
          if (s % 2 == 1) continue;
          if (mode[2*(s+1)+:2] != MODE_100G) continue;
          port = new(p, MODE_100G, s, 0);
          built.push_back(port);
        end else if (slice_mode == MODE_50G) begin
          port = new(p, MODE_50G, s, 0);
          built.push_back(port);
        end else if (slice_mode == MODE_25G) begin
          port = new(p, MODE_25G, s, 0);
          built.push_back(port);
          port = new(p, MODE_25G, s, 1);
          built.push_back(port);
        end
      end

      // credits on a line that no new port takes are spent first
      old_lines = '0;
      new_lines = '0;
      foreach (built[i]) foreach (built[i].lines[j]) new_lines[built[i].lines[j]] = 1;
      foreach (partition_ports[p][i]) begin
        port = partition_ports[p][i];
        if (!slice_mask[port.slice]) continue;
        if (port.state != STATE_CLOSED) fail($sformatf("bench: %s rebuilt while enabled", port.name()));
        foreach (port.lines[j]) old_lines[port.lines[j]] = 1;
      end
      for (int l = 0; l < 8; l++) if (old_lines[l] && !new_lines[l]) hold[8*p+l] = 0;
      wait_spent(p, old_lines & ~new_lines);

      foreach (partition_ports[p][i]) begin
        port = partition_ports[p][i];
        if (slice_mask[port.slice]) begin
          foreach (port.lines[j]) line_port[8*p+port.lines[j]] = null;
        end else kept.push_back(port);
      end
      partition_ports[p] = kept;
      foreach (built[i]) partition_ports[p].push_back(built[i]);
      foreach (partition_ports[p][i]) begin
        port = partition_ports[p][i];
        foreach (port.lines[j]) line_port[8*p+port.lines[j]] = port;
      end
      shadow_mode[p] = mode;
      config_write(p, part_reg(p, REG_MODE), {24'b0, mode});
    endtask

    task automatic set_period(int p, int period);
      shadow_period[p] = 14'(period);
      config_write(p, part_reg(p, REG_PERIOD), period);
    endtask

    task automatic set_map(int p, int lane, bit [19:0] map);
      shadow_map[p][lane] = map;
      reg_write(part_reg(p, REG_LANE_MAP + 4 * lane), {12'b0, map});
    endtask

    function automatic int enable_bit(port_model port);
      if (port.mode == MODE_25G) return 2 * port.slice + port.port;
      return 2 * port.slice;
    endfunction

    function automatic port_model find_port(int p, int slice, int q = 0);
      foreach (partition_ports[p][i]) begin
        if (partition_ports[p][i].slice == slice && partition_ports[p][i].port == q) return partition_ports[p][i];
      end
      return null;
    endfunction

    // enable: credits above the activation limits are spent on discarded blocks
    task automatic enable_ports(int p, port_model ports[$], bit [7:0] extra_bits = 0, longint budget = -1);
      bit [7:0] value;
      value = shadow_enable[p] | extra_bits;
      foreach (ports[i]) begin
        ports[i].state = STATE_ENABLING;
        ports[i].activation_step = -1;
        ports[i].budget = budget;
        ports[i].enable_period = shadow_period[p];
        value[enable_bit(ports[i])] = 1;
      end
      shadow_enable[p] = value;
      config_write(p, part_reg(p, REG_ENABLE), {24'b0, value});
    endtask

    function automatic bit active_bits_set(port_model port, bit [31:0] active);
      int b;
      b = enable_bit(port);
      if (port.mode == MODE_100G) return active[b] && active[b+2];
      if (port.mode == MODE_50G) return active[b] && active[b+1];
      return active[b];
    endfunction

    function automatic bit active_any(port_model port, bit [31:0] active);
      int b;
      b = enable_bit(port);
      if (port.mode == MODE_100G) return active[b] || active[b+2];
      if (port.mode == MODE_50G) return active[b] || active[b+1];
      return active[b];
    endfunction

    // ports open on their first credit, or on ACTIVE when nothing is owed to them
    task automatic wait_open(port_model ports[$], int limit = 3000);
      bit all_open;
      bit [31:0] active;
      longint start;
      port_model port;
      start = core_cycle;
      forever begin
        all_open = 1;
        foreach (ports[i]) if (ports[i].state != STATE_OPEN) all_open = 0;
        if (all_open) return;
        if (core_cycle - start > limit) begin
          foreach (ports[i]) if (ports[i].state != STATE_OPEN) fail($sformatf("%s never became active", ports[i].name()));
          return;
        end
        wait_core(16);
        foreach (ports[i]) begin
          port = ports[i];
          if (port.state != STATE_ENABLING) continue;
          reg_read(part_reg(port.partition, REG_ACTIVE), active);
          if (port.state != STATE_ENABLING) continue;
          if (!within_limits(port)) begin
            if (active_any(port, active)) fail($sformatf("%s active while the encoder holds %0d credits above its limits", port.name(), held_credits(port)));
          end else if (port.activation_step < 0 && active_bits_set(port, active)) open_port(port);
        end
      end
    endtask

    function automatic bit [7:0] port_enable_mask(port_model port);
      if (port.mode == MODE_100G) return 8'hF << (2 * port.slice);
      if (port.mode == MODE_50G) return 8'h3 << (2 * port.slice);
      return 8'h1 << enable_bit(port);
    endfunction

    // keep: the encoder holds its credits instead of spending them, for a later check
    task automatic disable_ports(int p, port_model ports[$], bit keep = 0);
      bit [7:0] value;
      value = shadow_enable[p];
      foreach (ports[i]) value &= ~port_enable_mask(ports[i]);
      shadow_enable[p] = value;
      foreach (ports[i]) begin
        ports[i].state = STATE_CLOSED;
        foreach (ports[i].lines[j]) begin
          credit_grace[8*p+ports[i].lines[j]] = core_cycle + 1000000;
          hold[8*p+ports[i].lines[j]] = keep ? 1000 : 0;
        end
      end
      config_write(p, part_reg(p, REG_ENABLE), {24'b0, value});
      foreach (ports[i]) begin
        foreach (ports[i].lines[j]) credit_grace[8*p+ports[i].lines[j]] = core_cycle + 8;
        foreach (ports[i].lane_models[k]) ports[i].lane_models[k].detach();
      end
    endtask

    // disable while blocks still flow: the old stream may end early
    task automatic disable_running(int p, port_model ports[$], bit keep = 0);
      bit [7:0] value;
      value = shadow_enable[p];
      foreach (ports[i]) begin
        value &= ~port_enable_mask(ports[i]);
        foreach (ports[i].lane_models[k]) begin
          ports[i].lane_models[k].allow_underflow = 1;
          ports[i].lane_models[k].drain_fifo();
        end
        foreach (ports[i].lines[j]) begin
          credit_grace[8*p+ports[i].lines[j]] = core_cycle + 1000000;
          hold[8*p+ports[i].lines[j]] = keep ? 1000 : 0;
        end
      end
      shadow_enable[p] = value;
      config_write(p, part_reg(p, REG_ENABLE), {24'b0, value});
      foreach (ports[i]) begin
        ports[i].state = STATE_CLOSED;
        foreach (ports[i].lines[j]) credit_grace[8*p+ports[i].lines[j]] = core_cycle + 8;
        foreach (ports[i].lane_models[k]) ports[i].lane_models[k].detach();
      end
    endtask

    function automatic longint rounds_since_activation(port_model port);
      return (port.accepted - port.activation_accepted + port.vl_count - 1) / port.vl_count;
    endfunction

    // stop at a point where every VL holds whole words, so every credit comes back
    task automatic stop_ports(port_model ports[$], bit clean, int limit = 4000);
      longint target;
      longint start;
      bit busy;
      foreach (ports[i]) begin
        foreach (ports[i].lane_models[k]) ports[i].lane_models[k].allow_underflow = 1;
        if (clean) begin
          target = ports[i].clean_stop_rounds(rounds_since_activation(ports[i]));
          ports[i].budget = target * ports[i].vl_count - (ports[i].accepted - ports[i].activation_accepted);
        end else ports[i].budget = 0;
      end
      start = core_cycle;
      forever begin
        busy = 0;
        foreach (ports[i]) begin
          if (ports[i].budget != 0) busy = 1;
          foreach (ports[i].lane_models[k]) if (ports[i].lane_models[k].expected.size() != 0) busy = 1;
        end
        if (!busy) break;
        if (core_cycle - start > limit) begin
          foreach (ports[i]) fail($sformatf("%s does not drain (budget %0d left, %0d words not seen)", ports[i].name(), ports[i].budget,
                                            ports[i].lane_models.size() > 0 ? ports[i].lane_models[0].expected.size() : 0));
          return;
        end
        wait_core(8);
      end
    endtask

    task automatic check_settled_credits(port_model ports[$], string when);
      int held;
      int expected;
      foreach (ports[i]) begin
        held = 0;
        foreach (ports[i].lines[j]) held += credits[8*ports[i].partition+ports[i].lines[j]];
        expected = ports[i].settled_credits();
        if (held != expected) fail($sformatf("%s %s: encoder holds %0d credits, expected %0d", ports[i].name(), when, held, expected));
        else check_count++;

        // owed credits go to the line with fewer outstanding, the lower line on a tie
        if (ports[i].lines.size() == 2) begin
          int lower;
          int upper;
          lower = credits[8*ports[i].partition+ports[i].lines[0]];
          upper = credits[8*ports[i].partition+ports[i].lines[1]];
          expect_true(lower - upper == held % 2, $sformatf("%s %s: credits split %0d and %0d over its lines", ports[i].name(), when, lower, upper));
        end
      end
    endtask

    // every lane of a stopped port has run dry once
    task automatic check_drained_lanes(string when, int first = 0);
      bit [31:0] value;
      bit [7:0] lanes_used;
      for (int p = first; p < PARTITION_COUNT; p++) begin
        lanes_used = 0;
        foreach (partition_ports[p][i]) foreach (partition_ports[p][i].lanes[k]) lanes_used[partition_ports[p][i].lanes[k]] = 1;
        reg_read(part_reg(p, REG_UNDERFLOW), value);
        expect_true(value[7:0] == lanes_used, $sformatf("partition %0d UNDERFLOW %02h %s, expected %02h", p, value[7:0], when, lanes_used));
        reg_write(part_reg(p, REG_UNDERFLOW), {24'b0, lanes_used});
      end
    endtask

    task automatic resume_ports(port_model ports[$]);
      foreach (ports[i]) ports[i].budget = -1;
    endtask

    // standard traffic: every mode, several lane maps and marker periods
    // eight partition setups; over the runs every slice meets every mode
    function automatic void setup_entry(int index, output bit [7:0] mode, output bit [7:0] enable, output int period);
      bit [7:0] modes[8];
      bit [7:0] enables[8];
      int periods[8];
      modes = '{8'hAA, 8'h55, 8'h00, 8'h1A, 8'hA4, 8'hA1, 8'h4A, 8'h14};
      enables = '{8'hFF, 8'h55, 8'hFF, 8'hD1, 8'h17, 8'h1D, 8'h71, 8'hD7};
      periods = '{20, 16, 3, 33, 7, 64, 12, 5};
      mode = modes[index];
      enable = enables[index];
      period = periods[index];
    endfunction

    task automatic setup_maps(int p, int index);
      case (index)
        0: begin
          set_map(p, 4, 20'h13579);
          set_map(p, 5, 20'h08642);
        end
        1: begin
          set_map(p, 0, 20'h00003);
          set_map(p, 1, 20'h00021);
          set_map(p, 2, 20'h00012);
          set_map(p, 3, 20'h00030);
          set_map(p, 6, 20'h00031);
          set_map(p, 7, 20'h00020);
        end
        3: begin
          set_map(p, 0, 20'h70529);
          set_map(p, 1, 20'h38164);
          set_map(p, 4, 20'h00013);
          set_map(p, 5, 20'h00002);
        end
        4: begin
          set_map(p, 4, 20'h86429);
          set_map(p, 5, 20'h75310);
        end
        6: begin
          set_map(p, 0, 20'h97531);
          set_map(p, 1, 20'h86420);
        end
        7: begin
          set_map(p, 2, 20'h00013);
          set_map(p, 3, 20'h00002);
          set_map(p, 4, 20'h00031);
          set_map(p, 5, 20'h00020);
        end
        default: ;
      endcase
    endtask

    // partition p takes setup (p + rotation) mod 8
    task automatic standard_setup(int rotation);
      bit [7:0] mode;
      bit [7:0] enable;
      int period;
      port_model ports[$];
      note($sformatf("standard traffic, rotation %0d", rotation));
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        setup_entry((p + rotation) % 8, mode, enable, period);
        set_mode(p, mode, 4'hF);
        set_period(p, period);
        setup_maps(p, (p + rotation) % 8);
      end
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        setup_entry((p + rotation) % 8, mode, enable, period);
        ports = partition_ports[p];
        enable_ports(p, ports, enable);
      end
      all_ports(ports);
      wait_open(ports);
    endtask

    function automatic void all_ports(output port_model ports[$]);
      ports.delete();
      for (int p = 0; p < PARTITION_COUNT; p++) foreach (partition_ports[p][i]) ports.push_back(partition_ports[p][i]);
    endfunction

    // resets
    task automatic release_resets();
      set_resets(0, 0);
      serdes_in_reset = 1;
      wait_core(8);
      ahb_list.delete();
      ahb_run(4);
      #0.373;
      set_resets(1, 0);
      #0.519;
      set_resets(1, 1);
      repeat (6) @(negedge serdes_clk);
      serdes_in_reset = 0;
      wait_core(8);
      wait_core_domain_ready();
    endtask

    task automatic wait_core_domain_ready();
      bit [31:0] status;
      bit error;
      int tries;
      tries = 0;
      forever begin
        reg_access(0, 'h004, 0, status, error);
        if (!error && status[0] == 0) return;
        tries++;
        if (tries > 200) begin
          fail("TOP_STATUS never reports the core domain out of reset");
          return;
        end
        wait_core(10);
      end
    endtask

    // runs
    task automatic read_partition_status(int offset, output bit [31:0] values[PARTITION_COUNT]);
      for (int p = 0; p < PARTITION_COUNT; p++) reg_read(part_reg(p, offset), values[p]);
    endtask

    function automatic real window_rate(int p, longint first[64], longint last[64], real cycles);
      longint words;
      words = 0;
      for (int l = 8 * p; l < 8 * p + 8; l++) words += last[l] - first[l];
      return real'(words) * 32.0 / 66.0 / cycles;
    endfunction

    // sustained line rate on every lane
    task automatic run_workload();
      port_model ports[$];
      longint first[64];
      longint last[64];
      realtime start_time;
      realtime end_time;
      real cycles;
      real rate;
      real worst;
      bit [31:0] values[PARTITION_COUNT];
      int counts[longint];
      longint key;
      int peak;
      int lost;

      keep_peak = 1;
      standard_setup(4);
      wait_core(200);

      // underflow bits from start-up are cleared, none may follow
      note("underflow bits from start-up are cleared, none may follow");
      read_partition_status(REG_UNDERFLOW, values);
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        if (values[p] == 0) continue;
        note($sformatf("partition %0d UNDERFLOW %02h after start-up", p, values[p]));
        reg_write(part_reg(p, REG_UNDERFLOW), 32'hFF);
      end

      wait_core(1);
      start_time = $realtime;
      for (int l = 0; l < 64; l++) first[l] = lanes[l].matched;
      wait_core(4100);
      end_time = $realtime;
      for (int l = 0; l < 64; l++) last[l] = lanes[l].matched;
      cycles = (end_time - start_time) / core_period;

      worst = 100.0;
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        rate = window_rate(p, first, last, cycles);
        $display("partition %0d: %0.4f blocks per core cycle at ser_data over %0.1f core cycles", p, rate, cycles);
        if (rate < worst) worst = rate;
      end
      $display("FIGURE blocks_per_cycle %0.4f", worst);
      expect_true(worst >= 2.77, $sformatf("throughput %0.4f blocks per cycle is below line rate", worst));
      for (int l = 0; l < 64; l++) begin
        expect_true(last[l] - first[l] > 2000, $sformatf("lane %0d carried only %0d words in the window", l, last[l] - first[l]));
        expect_true(lanes[l].underflows == 0, $sformatf("lane %0d underflowed", l));
      end

      read_partition_status(REG_UNDERFLOW, values);
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        if (values[p] != 0) fail($sformatf("partition %0d UNDERFLOW %02h under sustained traffic", p, values[p]));
        else pass($sformatf("partition %0d no underflow at line rate", p));
      end
      read_partition_status(REG_DISCARD, values);
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        if (values[p] != 0) fail($sformatf("partition %0d DISCARD %02h with every block inside its credits", p, values[p]));
      end

      // peak: blocks of one cycle that all reached ser_data intact
      note("peak: blocks of one cycle that all reached ser_data intact");
      lost = 0;
      foreach (peak_records[i]) begin
        if (lanes[peak_records[i].lane].next_index < peak_records[i].needed) begin
          lost++;
          continue;
        end
        key = peak_records[i].cycle * PARTITION_COUNT + peak_records[i].partition;
        if (counts.exists(key)) counts[key]++;
        else counts[key] = 1;
      end
      peak = 0;
      foreach (counts[k]) if (counts[k] > peak) peak = counts[k];
      $display("%0d accepted blocks, %0d still in flight at the end", peak_records.size(), lost);
      $display("FIGURE peak_blocks_per_cycle %0d", peak);
      $display("FIGURE cycles %0d", core_cycle);

      // traffic stops; every credit comes back and every lane runs dry
      all_ports(ports);
      stop_ports(ports, 1);
      wait_core(100);
      check_settled_credits(ports, "after the workload");
      check_drained_lanes("after the workload");
    endtask

    // latency from the ingress edge to the first ser_data bit of the block's group
    task automatic run_latency();
      port_model ports[$];
      string mode_names[3];
      real pipeline_min[3];
      real pipeline_max[3];
      int wait_max[3];
      int read_cycles[$];
      int mode;
      int width;
      realtime ingress;
      realtime level_write;
      realtime first_sample;
      real pipeline;
      real residue;
      int group_wait;
      int serdes_index;
      int cycles;
      longint index;
      longint write_cycle;
      int checked;
      int skipped;
      bit [31:0] word;
      longint line_bit;
      longint vl_bit;

      mode_names = '{"25g", "50g", "100g"};
      for (int m = 0; m < 3; m++) begin
        pipeline_min[m] = 1.0e9;
        pipeline_max[m] = 0.0;
        wait_max[m] = 0;
      end
      keep_probes = 1;
      for (int l = 0; l < 64; l++) begin
        lanes[l].keep_groups = 1;
        lanes[l].keep_times = 1;
      end
      standard_setup(7);
      wait_core(300);

      // group 0 of every lane, sent from an empty residue and FIFO
      serdes_index = 0;
      for (int l = 0; l < 64; l++) begin
        lane_model lane;
        lane = lanes[l];
        mode = shadow_mode[l / 8][2*((l % 8) / 2)+:2];
        width = mode_lane_width(mode);
        if (lane.groups.size() < 2 || lane.match_time.size() == 0) begin
          fail($sformatf("lane %0d: no group reached ser_data", l));
          continue;
        end
        ingress = core_edge[lane.groups[0].last_cycle - 1];
        pipeline = lane.match_time[0] - ingress;
        group_wait = int'(lane.groups[0].last_cycle - lane.groups[0].first_cycle);
        if (pipeline < pipeline_min[mode]) pipeline_min[mode] = pipeline;
        if (pipeline > pipeline_max[mode]) pipeline_max[mode] = pipeline;
        if (group_wait > wait_max[mode]) wait_max[mode] = group_wait;

        // the second FIFO entry starts the read side; it is written at edge 8 of the block that
        // completes group 1 (25G), or one edge after the first entry of group 0
        if (width == 1) write_cycle = lane.groups[1].last_cycle + 7;
        else write_cycle = lane.groups[0].last_cycle + 8;
        level_write = core_edge[write_cycle - 1];
        serdes_index = 0;
        while (serdes_edges[serdes_index] <= level_write) serdes_index++;
        first_sample = serdes_edges[serdes_index];
        cycles = int'((lane.match_time[0] - first_sample) / SERDES_PERIOD);
        residue = lane.match_time[0] - first_sample - cycles * SERDES_PERIOD;
        if (residue > 0.01 || residue < -0.01) fail($sformatf("lane %0d: first word off the serdes edges by %0.3f ns", l, residue));
        read_cycles.push_back(cycles);
        if (l % 8 == 0) $display("lane %0d (%s): group 0 completed by the block sampled at %0.3f ns, first bit at ser_data %0.3f ns later, group formed over %0d cycles, read side %0d serdes cycles",
                                 l, mode_names[mode], ingress, pipeline, group_wait, cycles);
      end

      // one fixed read-side delay for every lane, which holds only with the FIFO written at edge 8
      foreach (read_cycles[i]) begin
        if (read_cycles[i] != read_cycles[0]) fail($sformatf("lane %0d: read side took %0d serdes cycles after the FIFO write of edge 8, lane 0 took %0d",
                                                             i, read_cycles[i], read_cycles[0]));
        else check_count++;
      end
      expect_true(read_cycles.size() == 64 && read_cycles[0] >= 2 && read_cycles[0] <= 4,
                  $sformatf("read side delay of %0d serdes cycles, expected two synchronizer stages and at most two more", read_cycles[0]));
      $display("FIGURE read_side_serdes_cycles %0d", read_cycles[0]);
      for (int m = 0; m < 3; m++) begin
        $display("FIGURE latency_%s_ns %0.3f", mode_names[m], pipeline_max[m]);
        $display("FIGURE latency_%s_cycles %0.2f", mode_names[m], pipeline_max[m] / core_period);
        $display("FIGURE latency_%s_min_ns %0.3f", mode_names[m], pipeline_min[m]);
        $display("FIGURE group_wait_%s_cycles %0d", mode_names[m], wait_max[m]);
      end
      expect_true(wait_max[0] == 0, "25G: a group is one word, so no group-formation wait");

      // first bit of block at bit c (25G), 2c+k (50G), 5c+k (100G) of its group, checked on the
      // words seen at ser_data
      checked = 0;
      skipped = 0;
      foreach (probes[i]) begin
        bit mismatch;
        lane_model lane;
        lane = lanes[probes[i].lane];
        mismatch = 0;
        for (int b = 0; b < 66; b++) begin
          vl_bit = probes[i].vl_bit + b;
          line_bit = (vl_bit / 64) * 64 * probes[i].width + probes[i].width * (vl_bit % 64) + probes[i].position;
          index = probes[i].stream_base + line_bit / 32;
          if (index >= lane.received.size()) begin
            mismatch = 1;
            skipped++;
            break;
          end
          word = lane.received[index];
          if (word[line_bit%32] != probes[i].block[b]) begin
            fail($sformatf("lane %0d: block bit %0d not at line bit %0d of its stream", probes[i].lane, b, line_bit));
            mismatch = 1;
            break;
          end
        end
        if (!mismatch) checked++;
      end
      $display("FIGURE offset_checked_blocks %0d", checked);
      expect_true(checked == probes.size() && checked >= 1000, $sformatf("only %0d of %0d blocks checked for their place in the group (%0d not yet sent)", checked, probes.size(), skipped));
    endtask

    // short marker periods, credits conserved over many periods
    task automatic run_markers();
      port_model ports[$];
      port_model group[$];
      bit [31:0] values[PARTITION_COUNT];

      set_mode(0, 8'h5A, 4'hF);
      set_period(0, 1);
      group = '{find_port(0, 0)};
      enable_ports(0, group);
      set_period(0, 2);
      group = '{find_port(0, 2)};
      enable_ports(0, group);
      set_period(0, 3);
      group = '{find_port(0, 3)};
      enable_ports(0, group);

      set_mode(1, 8'hA5, 4'hF);
      set_period(1, 0);
      group = '{find_port(1, 2)};
      enable_ports(1, group);
      set_period(1, 3);
      group = '{find_port(1, 0)};
      enable_ports(1, group);
      set_period(1, 1);
      group = '{find_port(1, 1)};
      enable_ports(1, group);

      set_mode(2, 8'hAA, 4'hF);
      set_period(2, 2);
      group = '{find_port(2, 0)};
      enable_ports(2, group);
      set_period(2, 3);
      group = '{find_port(2, 2)};
      enable_ports(2, group);

      set_mode(3, 8'h55, 4'hF);
      set_map(3, 0, 20'h00013);
      set_map(3, 1, 20'h00002);
      set_map(3, 6, 20'h00001);
      set_map(3, 7, 20'h00032);
      for (int s = 0; s < 4; s++) begin
        set_period(3, (s == 3) ? 0 : s + 1);
        group = '{find_port(3, s)};
        enable_ports(3, group);
      end

      set_mode(4, 8'h40, 4'hF);
      ports = partition_ports[4];
      enable_ports(4, ports);

      all_ports(ports);
      wait_open(ports);
      foreach (ports[i]) foreach (ports[i].lane_models[k]) ports[i].lane_models[k].allow_underflow = 1;

      for (int round = 0; round < 2; round++) begin
        wait_core(250 + $urandom_range(0, 150));
        stop_ports(ports, 1);
        wait_core(120);
        check_settled_credits(ports, $sformatf("after stop %0d", round));
        resume_ports(ports);
      end

      // the same ports again with a period of 2; credits above P * N are held back, then spent
      note("the same ports again with a period of 2; credits above P * N are held back, then spent");
      wait_core(150);
      stop_ports(ports, 1);
      wait_core(120);
      for (int p = 0; p < 5; p++) begin
        group = partition_ports[p];
        disable_ports(p, group, 1);
      end
      for (int p = 0; p < 5; p++) begin
        group = partition_ports[p];
        set_period(p, 2);
        enable_with_surplus(p, group);
      end
      wait_open(ports);
      wait_core(350);
      stop_ports(ports, 1);
      wait_core(120);
      check_settled_credits(ports, "after re-enable and stop");
      foreach (ports[i]) $display("%s: %0d blocks, %0d markers", ports[i].name(), ports[i].accepted, ports[i].markers);
      for (int p = 0; p < 5; p++) expect_discard(p, "after the credits of the disabled ports were spent");
    endtask

    // credits above the activation limits: the encoder holds one more than the limit, the port
    // must stay inactive, then the rest is spent
    task automatic enable_with_surplus(int p, port_model ports[$]);
      bit [31:0] active;
      bit [7:0] line_mask;
      bit above[$];
      bit any_above;
      int held[2];
      int target[2];
      int initial_count;
      int period_limit;
      port_model port;
      line_mask = '0;
      any_above = 0;
      foreach (ports[i]) begin
        port = ports[i];
        foreach (port.lines[j]) held[j] = credits[8*p+port.lines[j]];
        if (port.lines.size() == 1) held[1] = 0;
        above.push_back(!within_limits(port));
        initial_count = port.initial_per_line();
        period_limit = ((shadow_period[p] == 0) ? 1 : shadow_period[p]) * port.vl_count;
        target = '{0, 0};
        if (above[i]) begin
          any_above = 1;
          for (int j = 0; j < 2; j++) target[j] = (held[j] < initial_count) ? held[j] : initial_count;
          if (held[0] > initial_count) target[0] = initial_count + 1;
          else if (held[1] > initial_count) target[1] = initial_count + 1;
          else if (port.lines.size() == 1) target[0] = period_limit + 1;
          else begin
            target[0] = (held[0] < (period_limit + 2) / 2) ? held[0] : (period_limit + 2) / 2;
            target[1] = period_limit + 1 - target[0];
            if (target[1] > held[1]) begin
              target[0] += target[1] - held[1];
              target[1] = held[1];
            end
          end
        end
        foreach (port.lines[j]) begin
          hold[8*p+port.lines[j]] = target[j];
          line_mask[port.lines[j]] = 1;
        end
      end
      wait_spent(p, line_mask);
      enable_ports(p, ports);
      if (any_above) begin
        wait_core(20);
        reg_read(part_reg(p, REG_ACTIVE), active);
        foreach (ports[i]) begin
          if (!above[i]) continue;
          if (active_any(ports[i], active)) fail($sformatf("%s active while the encoder holds %0d credits, one above its limits", ports[i].name(), held_credits(ports[i])));
          else pass($sformatf("%s stays inactive while the encoder holds %0d credits, one above its limits", ports[i].name(), held_credits(ports[i])));
        end
        for (int l = 0; l < 8; l++) if (line_mask[l]) hold[8*p+l] = 0;
      end
      wait_open(ports);
    endtask

    // a running port disabled, changed and enabled again, several times
    task automatic run_reconfig();
      port_model ports[$];
      port_model group[$];
      bit [31:0] value;
      int discards;

      standard_setup(0);
      wait_core(250);

      // 100G to 4x25G; every credit returned first, so 64 per line are held where 10 fit
      note("100G to 4x25G; every credit returned first, so 64 per line are held where 10 fit");
      group = '{find_port(0, 0)};
      stop_ports(group, 1);
      wait_core(100);
      check_settled_credits(group, "100G port before reconfiguration");
      disable_ports(0, group, 1);
      set_mode(0, 8'hA0, 4'h3);
      group = '{find_port(0, 0, 0), find_port(0, 0, 1), find_port(0, 1, 0), find_port(0, 1, 1)};
      discards = group[0].wasted + group[2].wasted;
      enable_with_surplus(0, group);
      discards = group[0].wasted + group[2].wasted - discards;
      $display("%0d credits from 100G spent on discarded blocks before the 25G ports came up", discards);
      reg_read(part_reg(0, REG_DISCARD), value);
      expect_true(value[7:0] == 8'h05, $sformatf("DISCARD %02h after the surplus blocks, expected 05", value[7:0]));
      reg_write(part_reg(0, REG_DISCARD), 32'h04);
      reg_expect(part_reg(0, REG_DISCARD), 32'h01, "DISCARD after clearing bit 2");
      reg_write(part_reg(0, REG_DISCARD), 32'h00);
      reg_expect(part_reg(0, REG_DISCARD), 32'h01, "DISCARD after writing zero");
      reg_write(part_reg(0, REG_DISCARD), 32'h01);
      reg_expect(part_reg(0, REG_DISCARD), 32'h00, "DISCARD after clearing bit 0");

      // 2x50G to 2x25G on partition 1 slice 1, clean stop first
      note("2x50G to 2x25G on partition 1 slice 1, clean stop first");
      ports = '{find_port(1, 1)};
      stop_ports(ports, 1);
      wait_core(100);
      check_settled_credits(ports, "before reconfiguration");
      disable_ports(1, ports, 1);
      set_mode(1, 8'h51, 4'h2);
      group = '{find_port(1, 1, 0), find_port(1, 1, 1)};
      enable_with_surplus(1, group);
      wait_core(250);

      // 4x25G back to 2x50G with new lane maps
      note("4x25G back to 2x50G with new lane maps");
      group = '{find_port(0, 0, 0), find_port(0, 0, 1), find_port(0, 1, 0), find_port(0, 1, 1)};
      stop_ports(group, 1);
      wait_core(100);
      check_settled_credits(group, "25G ports before reconfiguration");
      disable_ports(0, group, 1);
      set_mode(0, 8'hA5, 4'h3);
      set_map(0, 0, 20'h00031);
      set_map(0, 1, 20'h00020);
      set_map(0, 2, 20'h00002);
      set_map(0, 3, 20'h00013);
      set_period(0, 9);
      group = '{find_port(0, 0), find_port(0, 1)};
      enable_with_surplus(0, group);
      wait_core(250);

      // 2x50G to 100G with blocks in flight
      note("2x50G to 100G with blocks in flight");
      disable_running(0, group, 1);
      wait_core(150);
      set_mode(0, 8'hAA, 4'h3);
      set_map(0, 0, 20'h86420);
      set_map(0, 1, 20'h13579);
      set_map(0, 2, 20'h97531);
      set_map(0, 3, 20'h02468);
      set_period(0, 4);
      group = '{find_port(0, 0)};
      enable_with_surplus(0, group);
      wait_core(250);

      // everything stops; every credit comes back
      note("everything stops; every credit comes back");
      all_ports(ports);
      stop_ports(ports, 1);
      wait_core(120);
      check_settled_credits(ports, "at the end");
      for (int p = 0; p < PARTITION_COUNT; p++) expect_discard(p, "after the reconfigurations");
      check_drained_lanes("after every port stopped");

      // the untouched partitions run again, are switched off while blocks flow and come back
      // with a longer period
      ports.delete();
      for (int p = 3; p < PARTITION_COUNT; p++) foreach (partition_ports[p][i]) ports.push_back(partition_ports[p][i]);
      resume_ports(ports);
      wait_core(150);
      for (int p = 3; p < PARTITION_COUNT; p++) begin
        group = partition_ports[p];
        disable_running(p, group);
      end
      wait_core(100);
      for (int p = 3; p < PARTITION_COUNT; p++) begin
        group = partition_ports[p];
        set_period(p, 40);
        enable_ports(p, group);
      end
      wait_open(ports);
      wait_core(200);
      stop_ports(ports, 1);
      wait_core(120);
      check_settled_credits(ports, "after a second activation");
      check_drained_lanes("after the second activation", 3);
    endtask

    // marker period and a neighbour's configuration change beside running ports
    task automatic run_period();
      port_model ports[$];
      port_model group[$];
      port_model running[$];

      set_mode(0, 8'h5A, 4'hF);
      set_period(0, 6);
      ports = partition_ports[0];
      enable_ports(0, ports);
      set_mode(1, 8'hA5, 4'hF);
      set_period(1, 4);
      ports = partition_ports[1];
      enable_ports(1, ports);
      all_ports(ports);
      wait_open(ports);
      running = '{find_port(0, 0), find_port(1, 2), find_port(1, 1)};
      wait_core(400);

      set_period(0, 11);
      set_period(1, 13);
      wait_core(300);

      // partition 0 slice 2: new lane map and period
      note("partition 0 slice 2: new lane map and period");
      group = '{find_port(0, 2)};
      stop_ports(group, 1);
      disable_ports(0, group, 1);
      set_map(0, 4, 20'h00013);
      set_map(0, 5, 20'h00002);
      set_period(0, 7);
      enable_with_surplus(0, group);
      wait_core(300);

      // partition 0 slice 3 to 2x25G and back, while running
      note("partition 0 slice 3 to 2x25G and back, while running");
      group = '{find_port(0, 3)};
      disable_running(0, group, 1);
      set_period(0, 9);
      set_mode(0, 8'h1A, 4'h8);
      group = '{find_port(0, 3, 0), find_port(0, 3, 1)};
      enable_with_surplus(0, group);
      wait_core(300);
      disable_running(0, group, 1);
      set_period(0, 3);
      set_mode(0, 8'h5A, 4'h8);
      group = '{find_port(0, 3)};
      enable_with_surplus(0, group);

      // partition 1 slice 0 off, its mode written, then on with another period
      note("partition 1 slice 0 off, its mode written, then on with another period");
      group = '{find_port(1, 0)};
      disable_running(1, group, 1);
      set_mode(1, 8'hA4, 4'h1);
      set_mode(1, 8'hA5, 4'h1);
      set_period(1, 1);
      group = '{find_port(1, 0)};
      enable_with_surplus(1, group);
      wait_core(400);

      foreach (running[i]) begin
        expect_true(running[i].period == ((i == 0) ? 6 : 4), $sformatf("bench: %s keeps its period", running[i].name()));
        expect_true(running[i].markers >= 2 * running[i].vl_count, $sformatf("%s inserted only %0d markers", running[i].name(), running[i].markers));
        $display("%s: period %0d, %0d blocks, %0d markers checked", running[i].name(), running[i].period, running[i].accepted, running[i].markers);
      end
      all_ports(ports);
      stop_ports(ports, 1);
      wait_core(120);
      check_settled_credits(ports, "at the end");
    endtask

    // core domain reset alone, during traffic and during an AHB access
    task automatic run_core_reset();
      port_model ports[$];
      bit [31:0] value;
      bit error;
      ahb_transfer_t pending;

      standard_setup(1);
      wait_core(300);

      // an access to partition 7 in flight when the core reset asserts
      note("an access to partition 7 in flight when the core reset asserts");
      for (int l = 0; l < 64; l++) lanes[l].allow_underflow = 1;
      fork
        begin
          bit [31:0] data;
          bit failed;
          reg_access(0, part_reg(7, REG_LANE_MAP + 28), 0, data, failed);
          pending.error = failed;
          pending.done = 1;
        end
      join_none
      pending.done = 0;
      repeat (3) @(negedge ahb_hclk);
      #0.217;
      set_resets(0, 1);
      flood = 1;
      for (int l = 0; l < 64; l++) lanes[l].core_reset();
      model_reset();
      wait (pending.done == 1);
      expect_true(pending.error, "access waiting when the core reset asserted ends with ERROR");

      // during reset: the AHB domain answers, the core domain gives ERROR
      note("during reset: the AHB domain answers, the core domain gives ERROR");
      reg_expect('h000, ID_VALUE, "ID during core reset");
      reg_read('h004, value);
      expect_true(value[0] == 1, "TOP_STATUS shows the core domain in reset");
      reg_access(0, part_reg(0, REG_MODE), 0, value, error);
      expect_true(error, "read of MODE during core reset gets ERROR");
      reg_access(1, part_reg(5, REG_ENABLE), 32'hFF, value, error);
      expect_true(error, "write of ENABLE during core reset gets ERROR");
      wait_core(150);

      // release, with blocks on every slot and an access in the first cycle after
      note("release, with blocks on every slot and an access in the first cycle after");
      @(negedge core_clk);
      set_resets(1, 1);
      fork
        begin
          wait_core(1);
          flood = 0;
        end
      join_none
      reg_access(0, part_reg(0, REG_PERIOD), 0, value, error);
      if (!error) expect_true(value == 16383, $sformatf("first access after core reset read MARKER_PERIOD %0d", value));
      else pass("first access after core reset ends with ERROR while the core domain still starts");
      wait_core_domain_ready();
      for (int p = 0; p < PARTITION_COUNT; p += 3) begin
        reg_expect(part_reg(p, REG_MODE), 0, "MODE after core reset");
        reg_expect(part_reg(p, REG_ENABLE), 0, "ENABLE after core reset");
        reg_expect(part_reg(p, REG_ACTIVE), 0, "ACTIVE after core reset");
      end
      for (int p = 0; p < PARTITION_COUNT; p++) reg_expect(part_reg(p, REG_DISCARD), 0, "DISCARD after core reset with blocks at the ingress");
      reg_expect(part_reg(0, REG_PERIOD), 16383, "MARKER_PERIOD after core reset");
      reg_expect(part_reg(3, REG_LANE_MAP), {12'b0, default_map(0)}, "LANE_MAP 0 after core reset");
      reg_expect(part_reg(6, REG_LANE_MAP + 4), {12'b0, default_map(1)}, "LANE_MAP 1 after core reset");

      // traffic again from a clean start
      note("traffic again from a clean start");
      standard_setup(2);
      wait_core(400);

      // a short reset pulse with no AHB traffic
      note("a short reset pulse with no AHB traffic");
      #0.431;
      set_resets(0, 1);
      for (int l = 0; l < 64; l++) lanes[l].core_reset();
      model_reset();
      #3.1;
      set_resets(1, 1);
      wait_core(4);
      wait_core_domain_ready();
      standard_setup(3);
      wait_core(400);
      all_ports(ports);
      stop_ports(ports, 1);
      wait_core(120);
      check_settled_credits(ports, "after two core resets");

      // test mode: every reset synchronizer follows its reset port
      note("test mode: every reset synchronizer follows its reset port");
      test_mode = 1;
      #0.377;
      set_resets(0, 1);
      for (int l = 0; l < 64; l++) lanes[l].core_reset();
      model_reset();
      reg_read('h004, value);
      expect_true(value[0] == 1, "TOP_STATUS shows the core domain in reset in test mode");
      @(negedge core_clk);
      set_resets(1, 1);
      wait_core_domain_ready();
      standard_setup(6);
      wait_core(150);
      for (int l = 0; l < 64; l++) lanes[l].allow_underflow = 1;
      @(negedge serdes_clk);
      set_resets(1, 0);
      serdes_in_reset = 1;
      for (int l = 0; l < 64; l++) lanes[l].serdes_reset();
      repeat (3) @(negedge serdes_clk);
      set_resets(1, 1);
      serdes_in_reset = 0;
      wait_core(150);
      for (int l = 0; l < 64; l++) begin
        expect_true(lanes[l].resync_zero && lanes[l].state == CHECK_RUN, $sformatf("lane %0d did not restart after a serdes reset in test mode", l));
      end
      ahb_list.delete();
      ahb_list.push_back(ahb_item(1, part_reg(7, REG_PERIOD), 32'd77));
      ahb_list.push_back(ahb_item(0, part_reg(7, REG_PERIOD), 0));
      ahb_run(2);
      expect_true(ahb_list[1].done && !ahb_list[1].error && ahb_list[1].rdata == 77, "write and read after an AHB reset in test mode");
      all_ports(ports);
      stop_ports(ports, 1);
      wait_core(120);
      check_settled_credits(ports, "in test mode");
    endtask

    // serdes reset alone: residue and credits stop, FIFO entries lost, clean restart
    task automatic run_serdes_reset();
      port_model ports[$];
      port_model port;
      bit [31:0] values[PARTITION_COUNT];
      bit [7:0] expected_discard[PARTITION_COUNT];
      longint most_lost;
      longint pulses;

      standard_setup(5);
      wait_core(350);
      read_partition_status(REG_DISCARD, values);
      for (int p = 0; p < PARTITION_COUNT; p++) expect_true(values[p] == 0, $sformatf("partition %0d DISCARD %02h before the reset", p, values[p]));
      for (int p = 0; p < PARTITION_COUNT; p++) reg_write(part_reg(p, REG_UNDERFLOW), 32'hFF);

      for (int l = 0; l < 64; l++) lanes[l].allow_underflow = 1;
      @(negedge core_clk);
      #0.289;
      set_resets(1, 0);
      serdes_in_reset = 1;
      for (int l = 0; l < 64; l++) lanes[l].serdes_reset();
      credit_stop_from = core_cycle + 40;
      wait_core(60);

      // blocks beyond the credits are discarded
      note("blocks beyond the credits are discarded");
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        expected_discard[p] = 0;
        port = partition_ports[p][p % partition_ports[p].size()];
        port.rogue[port.lines.size() - 1] = 1 + p % 3;
        expected_discard[p][port.lines[port.lines.size()-1]] = 1;
      end
      wait_core(60);
      pulses = credit_pulses;

      // release; the first words after it are zero
      note("release; the first words after it are zero");
      @(negedge serdes_clk);
      set_resets(1, 1);
      credit_stop_from = -1;
      @(negedge serdes_clk);
      #0.001;
      expect_true(ser_data == '0, "ser_data is zero in the first cycle after the serdes reset");
      serdes_in_reset = 0;
      wait_core(500);

      read_partition_status(REG_DISCARD, values);
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        expect_true(values[p][7:0] == expected_discard[p], $sformatf("partition %0d DISCARD %02h, expected %02h", p, values[p][7:0], expected_discard[p]));
        reg_write(part_reg(p, REG_DISCARD), 32'hFF);
        reg_expect(part_reg(p, REG_DISCARD), 0, "DISCARD cleared");
      end
      most_lost = 0;
      for (int l = 0; l < 64; l++) begin
        if (lanes[l].lost > most_lost) most_lost = lanes[l].lost;
        expect_true(lanes[l].state == CHECK_RUN, $sformatf("lane %0d did not restart after the serdes reset", l));
      end
      $display("FIGURE serdes_reset_lost_words %0d", most_lost);

      // a serdes reset alone is no underflow
      read_partition_status(REG_UNDERFLOW, values);
      for (int p = 0; p < PARTITION_COUNT; p++) expect_true(values[p] == 0, $sformatf("partition %0d UNDERFLOW %02h after a serdes reset", p, values[p]));

      // short resets of one to four serdes cycles at several phases of the core clock
      note("short resets of one to four serdes cycles at several phases of the core clock");
      for (int pulse = 0; pulse < 4; pulse++) begin
        @(negedge serdes_clk);
        #(0.1 + 0.23 * pulse);
        set_resets(1, 0);
        serdes_in_reset = 1;
        for (int l = 0; l < 64; l++) lanes[l].serdes_reset();
        repeat (pulse + 1) @(negedge serdes_clk);
        set_resets(1, 1);
        serdes_in_reset = 0;
        wait_core(150 + 37 * pulse);
        for (int l = 0; l < 64; l++) begin
          expect_true(lanes[l].resync_zero, $sformatf("lane %0d sent no zero word after short serdes reset %0d", l, pulse));
          expect_true(lanes[l].state == CHECK_RUN, $sformatf("lane %0d did not restart after short serdes reset %0d", l, pulse));
        end
      end
      read_partition_status(REG_UNDERFLOW, values);
      for (int p = 0; p < PARTITION_COUNT; p++) expect_true(values[p] == 0, $sformatf("partition %0d UNDERFLOW %02h after short serdes resets", p, values[p]));
      for (int l = 0; l < 64; l++) expect_true(lanes[l].underflows == 0, $sformatf("lane %0d ran dry after the serdes resets", l));
      all_ports(ports);
      stop_ports(ports, 1);
      wait_core(120);
      check_settled_credits(ports, "after two serdes resets");
      check_drained_lanes("once the lanes run dry after the serdes resets");
    endtask

    // AHB reset alone with a read of partition 7 in flight
    task automatic run_ahb_reset();
      bit [31:0] value;
      int delays[7];
      bit [13:0] period;
      bit [13:0] period_old;
      bit [13:0] period_new;

      standard_setup(6);
      delays = '{0, 1, 2, 3, 5, 8, 13};

      // the marker period is latched at activation, so these writes leave the traffic alone
      set_period(7, 14'h2BCD);
      foreach (delays[i]) begin
        // a read of partition 7 abandoned after some wait cycles
        ahb_list.delete();
        ahb_list.push_back(ahb_item(0, part_reg(7, REG_PERIOD), 0));
        ahb_abort_after = delays[i];
        ahb_run();
        ahb_abort_after = -1;

        // reset for two cycles, then write partition 0 in the cycle it ends
        period = 14'(100 + 37 * i);
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1, part_reg(0, REG_PERIOD), {18'b0, period}));
        ahb_list.push_back(ahb_item(0, part_reg(0, REG_PERIOD), 0));
        ahb_run(2);
        expect_true(ahb_list[0].done && !ahb_list[0].error, "write after AHB reset is performed with OKAY");
        expect_true(ahb_list[1].done && !ahb_list[1].error, "read after AHB reset gets OKAY");
        if (ahb_list[1].rdata !== {18'b0, period}) fail($sformatf("read after AHB reset returned %08h, expected %08h (the abandoned read held %04h)",
                                                                 ahb_list[1].rdata, period, 14'h2BCD));
        else check_count++;
      end

      // a write of partition 7 abandoned: it may or may not take effect
      note("a write of partition 7 abandoned: it may or may not take effect");
      for (int i = 0; i < 4; i++) begin
        reg_read(part_reg(7, REG_PERIOD), value);
        period_old = value[13:0];
        period_new = 14'($urandom);
        ahb_list.delete();
        ahb_list.push_back(ahb_item(1, part_reg(7, REG_PERIOD), {18'b0, period_new}));
        ahb_abort_after = 2 * i;
        ahb_run();
        ahb_abort_after = -1;
        ahb_list.delete();
        ahb_list.push_back(ahb_item(0, 'h000, 0));
        ahb_list.push_back(ahb_item(0, part_reg(7, REG_PERIOD), 0));
        ahb_run(1);
        expect_true(ahb_list[0].done && !ahb_list[0].error && ahb_list[0].rdata == ID_VALUE, "ID read in the first cycle after AHB reset");
        expect_true(ahb_list[1].done && !ahb_list[1].error, "read of partition 7 after AHB reset gets OKAY");
        expect_true(ahb_list[1].rdata[13:0] == period_old || ahb_list[1].rdata[13:0] == period_new,
                    $sformatf("abandoned write left MARKER_PERIOD at %04h, neither %04h nor %04h", ahb_list[1].rdata[13:0], period_old, period_new));
      end

      // one-cycle resets at every phase of the abandoned read's return
      note("one-cycle resets at every phase of the abandoned read's return");
      abandoned_read_sweep();

      wait_core(300);
      for (int p = 0; p < PARTITION_COUNT; p++) reg_expect(part_reg(p, REG_DISCARD), 0, "DISCARD with traffic beside AHB resets");
    endtask

    // a read abandoned by a one-cycle AHB reset, then a read of another register at once
    // The abandoned read is cut off a few wait states before its end, at every phase of the two
    // clocks, so that its response reaches the bus master as the reset arrives there.
    task automatic abandoned_read_sweep();
      int partitions[2];
      bit [31:0] own_value;
      bit [31:0] abandoned_value;
      int address;
      int waits;
      partitions = '{0, 7};
      reg_read(part_reg(0, REG_PERIOD), own_value);
      foreach (partitions[i]) begin
        address = part_reg(partitions[i], REG_LANE_MAP + 4 * i);
        reg_read(address, abandoned_value);
        expect_true(abandoned_value != own_value, "bench: the abandoned read's value differs from the next one's");
        ahb_list.delete();
        ahb_list.push_back(ahb_item(0, address, 0));
        ahb_run();
        waits = ahb_list[0].waits;
        for (int early = 3; early <= 5; early++) begin
          for (int phase = 0; phase < 4; phase++) begin
            ahb_align(phase);
            ahb_list.delete();
            ahb_list.push_back(ahb_item(0, address, 0));
            ahb_abort_after = waits - early;
            ahb_run();
            ahb_abort_after = -1;
            ahb_list.delete();
            ahb_list.push_back(ahb_item(0, part_reg(0, REG_PERIOD), 0));
            ahb_run(1);
            if (!ahb_list[0].done || ahb_list[0].error || ahb_list[0].rdata != own_value)
              fail($sformatf("read after a one-cycle AHB reset returned %08h (error %0d), expected %08h; the read of %03h abandoned after %0d of %0d wait states held %08h",
                             ahb_list[0].rdata, ahb_list[0].error, own_value, address, waits - early, waits, abandoned_value));
            else check_count++;
          end
        end
      end
    endtask

    // four ahb_hclk cycles span nine core cycles at the nominal clocks, so the cycle number
    // modulo 4 fixes the phase
    task automatic ahb_align(int phase);
      do @(negedge ahb_hclk); while (ahb_cycle % 4 != phase);
    endtask

    // bursts into idle 25G lanes, timed by the credits they return
    // Each block completes a fresh word, read at its edge 6, whose credit leaves at edge 9. The
    // first word of a port earns none, since 64 bits are less than a block.
    task automatic run_bursts();
      port_model ports[$];
      port_model group[$];
      bit [31:0] values[PARTITION_COUNT];

      for (int p = 0; p < PARTITION_COUNT; p++) begin
        set_mode(p, 8'h00, 4'hF);
        group = partition_ports[p];
        enable_ports(p, group, 0, 0);
      end
      all_ports(ports);
      wait_open(ports);
      wait_initial_credits(ports);

      // port 1 of every slot first, then port 0, since the two share their slot
      for (int q = 1; q >= 0; q--) begin
        group.delete();
        foreach (ports[i]) if (ports[i].port == q) group.push_back(ports[i]);
        burst(group, 4);
      end

      // each lane sent its four entries and then ran dry
      read_partition_status(REG_UNDERFLOW, values);
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        expect_true(values[p][7:0] == 8'hFF, $sformatf("partition %0d UNDERFLOW %02h after the bursts, expected ff", p, values[p][7:0]));
        reg_write(part_reg(p, REG_UNDERFLOW), 32'hFF);
      end
      read_partition_status(REG_DISCARD, values);
      for (int p = 0; p < PARTITION_COUNT; p++) expect_true(values[p] == 0, $sformatf("partition %0d DISCARD %02h after the bursts", p, values[p]));
    endtask

    // the encoder holds every initial credit and none is in flight
    task automatic wait_initial_credits(port_model ports[$], int limit = 200);
      longint start;
      bit missing;
      start = core_cycle;
      forever begin
        missing = 0;
        foreach (ports[i]) foreach (ports[i].lines[j]) begin
          if (credits[8*ports[i].partition+ports[i].lines[j]] < ports[i].initial_per_line()) missing = 1;
        end
        if (!missing) break;
        if (core_cycle - start > limit) begin
          fail("bench: the initial credits never all arrived");
          return;
        end
        wait_core(4);
      end
      wait_core(8);
      foreach (ports[i]) foreach (ports[i].lines[j]) begin
        int line;
        line = 8 * ports[i].partition + ports[i].lines[j];
        expect_true(credits[line] == ports[i].initial_per_line(), $sformatf("line %0d: encoder holds %0d credits, expected %0d",
                                                                            line, credits[line], ports[i].initial_per_line()));
      end
    endtask

    // count blocks on consecutive cycles into each port, then the credits they return
    task automatic burst(port_model ports[$], int count);
      int line;
      bit busy;
      longint start;
      longint expected[$];

      for (int l = 0; l < 64; l++) begin
        block_cycles[l].delete();
        credit_cycles[l].delete();
      end
      foreach (ports[i]) foreach (ports[i].lane_models[k]) ports[i].lane_models[k].allow_underflow = 1;
      keep_credit_times = 1;
      foreach (ports[i]) ports[i].budget = count;
      start = core_cycle;
      do begin
        wait_core(1);
        busy = 0;
        foreach (ports[i]) if (ports[i].budget != 0) busy = 1;
        if (core_cycle - start > 100) begin
          fail("bench: a burst was not sent");
          break;
        end
      end while (busy);
      wait_core(20);
      keep_credit_times = 0;

      foreach (ports[i]) begin
        line = 8 * ports[i].partition + ports[i].lines[0];
        if (block_cycles[line].size() != count || block_cycles[line][count-1] - block_cycles[line][0] != count - 1) begin
          fail($sformatf("bench: %s sent %0d blocks over %0d cycles, expected %0d on consecutive cycles", ports[i].name(),
                         block_cycles[line].size(), block_cycles[line].size() > 0 ? block_cycles[line][$] - block_cycles[line][0] + 1 : 0, count));
          continue;
        end
        expected.delete();
        for (int b = 1; b < count; b++) expected.push_back(block_cycles[line][b] + 8);
        if (credit_cycles[line] != expected) begin
          string seen;
          string wanted;
          seen = "";
          wanted = "";
          foreach (credit_cycles[line][k]) seen = {seen, $sformatf(" +%0d", credit_cycles[line][k] - block_cycles[line][0])};
          foreach (expected[k]) wanted = {wanted, $sformatf(" +%0d", expected[k] - block_cycles[line][0])};
          fail($sformatf("%s: credits of a burst at cycles%s after its first block, expected%s", ports[i].name(), seen == "" ? " none" : seen, wanted));
        end else check_count++;
      end
    endtask

    // blocks into an open port, one per credit
    task automatic send_blocks(port_model port, int count, int limit = 200);
      longint start;
      port.budget = count;
      start = core_cycle;
      while (port.budget != 0) begin
        if (core_cycle - start > limit) begin
          fail($sformatf("bench: %s sent %0d of %0d blocks", port.name(), count - port.budget, count));
          return;
        end
        wait_core(1);
      end
    endtask

    // every expected word sent and the lane run dry
    task automatic wait_lanes_dry(lane_model lane_list[$], int limit = 600);
      longint start;
      bit busy;
      start = core_cycle;
      forever begin
        busy = 0;
        foreach (lane_list[i]) if (lane_list[i].expected.size() != 0 || lane_list[i].state != CHECK_ALIGN) busy = 1;
        if (!busy) break;
        if (core_cycle - start > limit) begin
          foreach (lane_list[i]) fail($sformatf("lane %0d did not run dry (state %0d, %0d words expected, %0d of the old stream left)", lane_list[i].index,
                                                lane_list[i].state, lane_list[i].expected.size(), lane_list[i].abandoned.size()));
          return;
        end
        wait_core(4);
      end
    endtask

    // The enable bits are cleared and set again by two back-to-back writes, the shortest gap
    // that the register path gives. Blocks sent meanwhile must be spent before the second write
    // lands, because the model opens the port only afterwards.
    task automatic toggle_enable(int p, port_model ports[$]);
      bit [7:0] value;
      bit [7:0] cleared;
      value = shadow_enable[p];
      cleared = value;
      foreach (ports[i]) begin
        cleared &= ~port_enable_mask(ports[i]);
        value[enable_bit(ports[i])] = 1;
        foreach (ports[i].lane_models[k]) begin
          ports[i].lane_models[k].allow_underflow = 1;
          ports[i].lane_models[k].drain_fifo();
        end
        foreach (ports[i].lines[j]) begin
          credit_grace[8*p+ports[i].lines[j]] = core_cycle + 1000000;
          hold[8*p+ports[i].lines[j]] = 0;
        end
      end
      shadow_enable[p] = value;
      config_busy[p]++;
      ahb_list.delete();
      ahb_list.push_back(ahb_item(1, part_reg(p, REG_ENABLE), {24'b0, cleared}));
      ahb_list.push_back(ahb_item(1, part_reg(p, REG_ENABLE), {24'b0, value}));
      ahb_run();
      config_busy[p]--;
      foreach (ahb_list[i]) if (!ahb_list[i].done || ahb_list[i].error) fail($sformatf("write %0d of ENABLE in the toggle failed", i));
      foreach (ports[i]) begin
        foreach (ports[i].lane_models[k]) ports[i].lane_models[k].detach();
        foreach (ports[i].lines[j]) credit_grace[8*p+ports[i].lines[j]] = core_cycle + 8;
        ports[i].state = STATE_ENABLING;
        ports[i].activation_step = -1;
        ports[i].budget = 0;
        ports[i].enable_period = shadow_period[p];
      end
    endtask

    // a disable of a few cycles, or of hold_cycles, then the same ports enabled without data
    // After a long disable every lane has drained, and a lane that sent words set its UNDERFLOW
    // bit, which the caller has cleared.
    task automatic disable_for(int p, port_model ports[$], int hold_cycles);
      bit [7:0] ran_dry;
      longint underflows_before[$];
      if (hold_cycles == 0) toggle_enable(p, ports);
      else begin
        foreach (ports[i]) foreach (ports[i].lane_models[k]) underflows_before.push_back(ports[i].lane_models[k].underflows);
        disable_running(p, ports);
        wait_core(hold_cycles);
        ran_dry = 0;
        foreach (ports[i]) begin
          foreach (ports[i].lane_models[k]) begin
            lane_model lane;
            lane = ports[i].lane_models[k];
            expect_true(lane.state != CHECK_DRAIN || !lane.drain_running, $sformatf("lane %0d still drains %0d cycles after the disable", lane.index, hold_cycles));
            if (lane.underflows != underflows_before.pop_front()) ran_dry[ports[i].lanes[k]] = 1;
          end
        end
        reg_expect(part_reg(p, REG_UNDERFLOW), {24'b0, ran_dry}, "UNDERFLOW after the disabled lanes drained");
        enable_ports(p, ports, 0, 0);
      end
      wait_open(ports);
    endtask

    // entries a lane sent in the activation that the last disable ended, drain included
    function automatic longint entries_sent(lane_model lane, longint base);
      return (lane.drain_index - base + lane.drained) / 2;
    endfunction

    // Disables of lanes with an entry below the start level: a 25G lane after an underflow, and
    // 100G lanes whose group is cut after its first entry. hold_cycles 0 sets the enable bit
    // again by the next register write.
    task automatic run_drain(int hold_cycles);
      port_model port;
      port_model group[$];
      lane_model lane;
      lane_model lane_list[$];
      longint base[4];
      longint entries;
      int cut_lanes;
      int attempt;

      // 25G port 0 of slice 0, with every initial credit at the encoder
      note($sformatf("25G lane with one entry below the start level, disabled %s", hold_cycles == 0 ? "by two back-to-back writes" : $sformatf("for %0d cycles", hold_cycles)));
      set_mode(0, 8'h00, 4'h1);
      port = find_port(0, 0, 0);
      group = '{port};
      enable_ports(0, group, 0, 0);
      wait_open(group);
      wait_initial_credits(group);
      lane = port.lane_models[0];
      lane.allow_underflow = 1;
      reg_write(part_reg(0, REG_UNDERFLOW), 32'hFF);

      // three entries from the start level, then an underflow
      send_blocks(port, 3);
      lane_list = '{lane};
      wait_lanes_dry(lane_list);
      expect_true(lane.matched == 6 && lane.underflows == 1, $sformatf("lane 0 sent %0d words and %0d underflows for three blocks, expected 6 and 1", lane.matched, lane.underflows));
      reg_expect(part_reg(0, REG_UNDERFLOW), 32'h01, "UNDERFLOW after three entries");
      reg_write(part_reg(0, REG_UNDERFLOW), 32'h01);

      // one entry waits below the start level
      send_blocks(port, 1);
      wait_core(60);
      expect_true(lane.expected.size() == 2 && lane.matched == 6, $sformatf("lane 0 sent %0d words with one entry below the start level", lane.matched - 6));
      reg_expect(part_reg(0, REG_UNDERFLOW), 32'h00, "UNDERFLOW with one entry below the start level");

      // the entry leaves after the disable, followed by one underflow
      disable_for(0, group, hold_cycles);
      if (hold_cycles != 0) begin
        expect_true(lane.drained == 2, $sformatf("lane 0 sent %0d words of the old stream while disabled, expected 2", lane.drained));
        expect_true(lane.underflows == 2, $sformatf("lane 0 underflowed %0d times by the end of the disable, expected 2", lane.underflows));
      end
      send_blocks(port, 4);
      wait_lanes_dry(lane_list);
      expect_true(lane.drained == 2, $sformatf("lane 0 sent %0d words of the old stream after the disable, expected 2", lane.drained));
      expect_true(lane.matched == 14 && lane.underflows == 3, $sformatf("lane 0 sent %0d words and %0d underflows in all, expected 14 and 3", lane.matched, lane.underflows));
      reg_expect(part_reg(0, REG_UNDERFLOW), 32'h01, "UNDERFLOW after the drain and the new stream");

      // 100G port of partition 1, one group per lane, with the disable a cycle later in each
      // attempt until it lands as the first entry of a lane's group is written
      note("100G lanes disabled as a group is written");
      set_mode(1, 8'h0A, 4'h3);
      port = find_port(1, 0);
      group = '{port};
      enable_ports(1, group, 0, 0);
      wait_open(group);
      cut_lanes = 0;
      for (attempt = 0; attempt < 16 && cut_lanes == 0; attempt++) begin
        lane_list = port.lane_models;
        foreach (lane_list[k]) begin
          lane_list[k].allow_underflow = 1;
          base[k] = lane_list[k].stream_base;
        end
        reg_write(part_reg(1, REG_UNDERFLOW), 32'hFF);
        port.budget = 20;
        wait_core(attempt);
        disable_for(1, group, hold_cycles);
        send_blocks(port, 20);
        wait_lanes_dry(lane_list);
        foreach (lane_list[k]) begin
          entries = entries_sent(lane_list[k], base[k]);
          if (entries % 5 == 1) cut_lanes++;
          if (entries % 5 != 0) $display("attempt %0d: lane %0d sent %0d entries of the old stream, the last group cut after %0d", attempt,
                                         lane_list[k].index, entries, entries % 5);
        end
      end
      expect_true(cut_lanes > 0, $sformatf("no disable cut a group after its first entry in %0d attempts", attempt));
    endtask

    // register reset values and access types
    task automatic run_registers();
      longint pulses;
      bit [31:0] value;
      bit error;
      port_model port;
      port_model group[$];
      int unmapped[$];
      int reserved[$];

      reg_expect('h000, ID_VALUE, "ID");
      reg_expect('h004, 0, "TOP_STATUS");
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        bit full;
        full = (p == 0 || p == 7);
        if (full || p % 2 == 1) reg_expect(part_reg(p, REG_MODE), 0, $sformatf("partition %0d MODE reset value", p));
        if (full || p % 2 == 0) reg_expect(part_reg(p, REG_ENABLE), 0, $sformatf("partition %0d ENABLE reset value", p));
        reg_expect(part_reg(p, REG_PERIOD), 16383, $sformatf("partition %0d MARKER_PERIOD reset value", p));
        if (full) begin
          reg_expect(part_reg(p, REG_ACTIVE), 0, $sformatf("partition %0d ACTIVE reset value", p));
          reg_expect(part_reg(p, REG_DISCARD), 0, $sformatf("partition %0d DISCARD reset value", p));
          reg_expect(part_reg(p, REG_UNDERFLOW), 0, $sformatf("partition %0d UNDERFLOW reset value", p));
        end
        for (int m = 0; m < LANE_COUNT; m++) begin
          if (full || m == p) reg_expect(part_reg(p, REG_LANE_MAP + 4 * m), {12'b0, default_map(m)}, $sformatf("partition %0d LANE_MAP %0d reset value", p, m));
        end
      end

      // writable bits and decoding
      note("writable bits and decoding");
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        reg_write(part_reg(p, REG_PERIOD), 32'hFFFF0000 | (p * 1031 + 7));
        reg_write(part_reg(p, REG_LANE_MAP + 4 * (7 - p)), 32'hFFF00000 | (p * 70001 + 3));
        reg_write(part_reg(p, REG_MODE), 32'hFFFFFF00 | (p * 37 + 11) % 256);
      end
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        reg_expect(part_reg(p, REG_PERIOD), (p * 1031 + 7) & 32'h3FFF, "MARKER_PERIOD holds 14 bits");
        reg_expect(part_reg(p, REG_LANE_MAP + 4 * (7 - p)), (p * 70001 + 3) & 32'hFFFFF, "LANE_MAP holds 20 bits");
        reg_expect(part_reg(p, REG_MODE), (p * 37 + 11) % 256, "MODE holds 8 bits");
      end
      for (int m = 0; m < LANE_COUNT; m += 3) reg_write(part_reg(3, REG_LANE_MAP + 4 * m), 32'hFFFFFFFF);
      for (int m = 0; m < LANE_COUNT; m += 3) reg_expect(part_reg(3, REG_LANE_MAP + 4 * m), 32'hFFFFF, "LANE_MAP all ones");
      reg_write(part_reg(6, REG_ENABLE), 32'h00000000);
      reg_write(part_reg(5, REG_PERIOD), 32'h0);
      reg_expect(part_reg(5, REG_PERIOD), 0, "MARKER_PERIOD zero");
      for (int p = 0; p < PARTITION_COUNT; p++) begin
        reg_write(part_reg(p, REG_MODE), 0);
        reg_write(part_reg(p, REG_PERIOD), 16383);
      end

      // read-only registers ignore writes
      note("read-only registers ignore writes");
      reg_write('h000, 32'h0);
      reg_expect('h000, ID_VALUE, "ID is read-only");
      reg_write('h004, 32'hFFFFFFFF);
      reg_expect('h004, 0, "TOP_STATUS is read-only");
      reg_write(part_reg(4, REG_ACTIVE), 32'hFF);
      reg_expect(part_reg(4, REG_ACTIVE), 0, "ACTIVE is read-only");

      // unmapped addresses read zero and ignore writes
      note("unmapped addresses read zero and ignore writes");
      unmapped = '{'h008, 'h00C, 'h010, 'h080, 'h0FC, 'h900, 'hA04, 'hFFC};
      reserved = '{'h18, 'h1C, 'h40, 'h44, 'h80, 'hFC};
      foreach (unmapped[i]) begin
        reg_write(unmapped[i], 32'hFFFFFFFF);
        reg_expect(unmapped[i], 0, $sformatf("unmapped address %03h", unmapped[i]));
      end
      foreach (reserved[i]) begin
        reg_write(part_reg(i % PARTITION_COUNT, reserved[i]), 32'hFFFFFFFF);
        reg_expect(part_reg(i % PARTITION_COUNT, reserved[i]), 0, $sformatf("unused offset %02h of partition %0d", reserved[i], i % PARTITION_COUNT));
      end

      // only word transfers; others get a two-cycle ERROR and do nothing
      note("only word transfers; others get a two-cycle ERROR and do nothing");
      for (int size = 0; size < 8; size += 3) begin
        reg_access(1, part_reg(2, REG_PERIOD), 32'h0000_1234, value, error, size);
        expect_true(error, $sformatf("write with HSIZE %0d gets ERROR", size));
        reg_access(0, part_reg(2, REG_PERIOD), 0, value, error, size);
        expect_true(error, $sformatf("read with HSIZE %0d gets ERROR", size));
      end
      reg_access(0, 'h000, 0, value, error, 1);
      expect_true(error, "halfword read of ID gets ERROR");
      reg_access(1, part_reg(6, REG_MODE), 32'h55, value, error, 0);
      expect_true(error, "byte write of MODE gets ERROR");
      reg_expect(part_reg(2, REG_PERIOD), 16383, "MARKER_PERIOD unchanged by non-word writes");
      reg_expect(part_reg(6, REG_MODE), 0, "MODE unchanged by a byte write");

      // back-to-back transfers with IDLE, BUSY and an unselected one among them
      note("back-to-back transfers with IDLE, BUSY and an unselected one among them");
      ahb_list.delete();
      ahb_list.push_back(ahb_item(1, part_reg(0, REG_PERIOD), 32'd5));
      ahb_list.push_back(ahb_item(0, part_reg(0, REG_PERIOD), 0));
      ahb_list[$].trans = 2'b01;
      ahb_list.push_back(ahb_item(0, part_reg(0, REG_PERIOD), 0));
      ahb_list.push_back(ahb_item(1, part_reg(7, REG_PERIOD), 32'd6));
      ahb_list.push_back(ahb_item(1, part_reg(1, REG_PERIOD), 32'd77));
      ahb_list[$].select = 0;
      ahb_list.push_back(ahb_item(0, part_reg(7, REG_PERIOD), 0));
      ahb_list.push_back(ahb_item(0, 'h000, 0));
      ahb_list[$].trans = 2'b00;
      ahb_list.push_back(ahb_item(0, 'h000, 0));
      ahb_list.push_back(ahb_item(0, part_reg(1, REG_PERIOD), 0));
      ahb_run();
      expect_true(ahb_list[2].rdata == 5 && !ahb_list[2].error, $sformatf("pipelined read of partition 0 returned %0d", ahb_list[2].rdata));
      expect_true(ahb_list[5].rdata == 6 && !ahb_list[5].error, $sformatf("pipelined read of partition 7 returned %0d", ahb_list[5].rdata));
      expect_true(ahb_list[7].rdata == ID_VALUE && !ahb_list[7].error, "pipelined ID read");
      expect_true(ahb_list[8].rdata == 16383, "transfer with HSEL low has no effect");
      foreach (ahb_list[i]) expect_true(ahb_list[i].done, $sformatf("transfer %0d of the back-to-back sequence completed", i));

      // DISCARD: blocks for disabled ports
      note("DISCARD: blocks for disabled ports");
      set_mode(0, 8'h00, 4'hF);
      port = find_port(0, 0, 1);
      port.rogue[0] = 1;
      port = find_port(0, 2, 0);
      port.rogue[0] = 2;
      wait_core(30);
      reg_expect(part_reg(0, REG_DISCARD), 32'h12, "DISCARD after blocks for disabled ports");
      reg_write(part_reg(0, REG_DISCARD), 32'h02);
      reg_expect(part_reg(0, REG_DISCARD), 32'h10, "DISCARD is write-one-to-clear");
      reg_write(part_reg(0, REG_DISCARD), 32'h00);
      reg_expect(part_reg(0, REG_DISCARD), 32'h10, "DISCARD ignores zeros");
      reg_write(part_reg(0, REG_DISCARD), 32'hFFFFFFFF);
      reg_expect(part_reg(0, REG_DISCARD), 32'h00, "DISCARD cleared");

      // blocks beyond the credits, with the serdes side held in reset so none come back
      note("blocks beyond the credits, with the serdes side held in reset so none come back");
      set_resets(1, 0);
      serdes_in_reset = 1;
      set_mode(1, 8'h10, 4'hF);
      group = '{find_port(1, 1, 1), find_port(1, 2)};
      enable_ports(1, group);
      wait_open(group);
      group[0].lane_models[0].allow_underflow = 1;
      group[1].lane_models[0].allow_underflow = 1;
      group[1].lane_models[1].allow_underflow = 1;
      wait_core(100);
      pulses = credit_pulses;
      wait_core(40);
      expect_true(credit_pulses == pulses, "credits stop while the serdes side is in reset");
      expect_true(credits[8 + 3] == 0 && credits[8 + 4] == 0, "every credit used");
      group[0].budget = 0;
      group[1].budget = 0;
      $display("with the serdes side in reset: %0d and %0d credits for initial counts of 10 and 36",
               credit_pulses_line[8 + 3], credit_pulses_line[8 + 4]);
      group[0].rogue[0] = 1;
      group[1].rogue[0] = 2;
      wait_core(20);
      reg_expect(part_reg(1, REG_ACTIVE), 32'h38, "ACTIVE of a 25G port and a 50G port");
      reg_expect(part_reg(1, REG_DISCARD), 32'h18, "DISCARD after blocks without credit");
      reg_expect(part_reg(1, REG_UNDERFLOW), 32'h00, "UNDERFLOW before the lanes start");
      set_resets(1, 1);
      wait_core(20);
      serdes_in_reset = 0;
      wait_core(200);
      foreach (group[i]) foreach (group[i].lane_models[k]) begin
        lane_model lane;
        lane = group[i].lane_models[k];
        expect_true(lane.expected.size() == 0 && lane.matched > 0, $sformatf("lane %0d sent %0d words, %0d still expected", lane.index, lane.matched, lane.expected.size()));
      end
      reg_expect(part_reg(1, REG_UNDERFLOW), 32'h38, "UNDERFLOW once the lanes run dry");
      reg_write(part_reg(1, REG_UNDERFLOW), 32'h00);
      reg_expect(part_reg(1, REG_UNDERFLOW), 32'h38, "UNDERFLOW ignores zeros");
      reg_write(part_reg(1, REG_UNDERFLOW), 32'h08);
      reg_expect(part_reg(1, REG_UNDERFLOW), 32'h30, "UNDERFLOW is write-one-to-clear");
      reg_write(part_reg(1, REG_UNDERFLOW), 32'hFF);
      reg_expect(part_reg(1, REG_UNDERFLOW), 32'h00, "UNDERFLOW cleared");
      reg_write(part_reg(1, REG_DISCARD), 32'hFF);

      // reserved mode settings never make a port active
      note("reserved mode settings never make a port active");
      set_mode(2, 8'hC2, 4'hF);
      reg_write(part_reg(2, REG_ENABLE), 32'h41);
      set_mode(3, 8'h09, 4'hF);
      reg_write(part_reg(3, REG_ENABLE), 32'h04);
      port = find_port(2, 2, 0);
      port.rogue[0] = 1;
      wait_core(60);
      reg_expect(part_reg(2, REG_ACTIVE), 0, "ACTIVE with reserved modes");
      reg_expect(part_reg(3, REG_ACTIVE), 0, "ACTIVE with 100G on one slice of a pair");
      reg_expect(part_reg(2, REG_DISCARD), 32'h10, "DISCARD for a block on a disabled 25G port beside reserved slices");
      reg_expect('h004, 0, "TOP_STATUS at the end");
    endtask

  endclass

  bench_steps steps = new();

  function automatic void ahb_present(int index);
    if (index < 0 || index >= ahb_list.size()) begin
      ahb_hsel = 0;
      ahb_htrans = 2'b00;
      ahb_hwrite = 0;
      ahb_haddr = 12'($urandom);
      ahb_hsize = 3'd2;
      ahb_hburst = 3'($urandom);
      ahb_hprot = 4'($urandom);
      return;
    end
    ahb_hsel = ahb_list[index].select;
    ahb_htrans = ahb_list[index].trans;
    ahb_hwrite = ahb_list[index].write;
    ahb_haddr = ahb_list[index].address;
    ahb_hsize = ahb_list[index].size;
    ahb_hburst = 3'($urandom);
    ahb_hprot = 4'($urandom);
  endfunction

  task automatic ahb_engine(int reset_cycles);
    int next;
    int current;
    int waits;
    bit first_error;
    bit ready;
    next = 0;
    current = -1;
    waits = 0;
    first_error = 0;
    @(negedge ahb_hclk);
    if (reset_cycles > 0) begin
      ahb_hresetn = 0;
      ahb_present(-1);
      repeat (reset_cycles) begin
        @(negedge ahb_hclk);
        #0.001;
        if (ahb_hreadyout !== 1'b1) steps.fail("HREADYOUT low during AHB reset");
      end
      ahb_hresetn = 1;
    end
    ahb_present(next);
    forever begin
      #0.001;
      ready = (ahb_hreadyout === 1'b1);
      if (ahb_hreadyout !== 1'b1 && ahb_hreadyout !== 1'b0) steps.fail("HREADYOUT is unknown");
      if (current >= 0) begin
        if (!ready) begin
          if (ahb_hresp === 1'b1) first_error = 1;
          else if (first_error) steps.fail("ERROR response falls back to OKAY before its second cycle");
          waits++;
          if (waits > AHB_WAIT_LIMIT) begin
            steps.fail($sformatf("AHB access to %03h hangs (HREADYOUT low for %0d cycles)", ahb_list[current].address, waits));
            ahb_present(-1);
            return;
          end
          if (ahb_abort_after >= 0 && waits >= ahb_abort_after) begin
            ahb_list[current].waits = waits;
            return;
          end
        end else begin
          ahb_list[current].error = (ahb_hresp === 1'b1);
          ahb_list[current].rdata = ahb_hrdata;
          ahb_list[current].waits = waits;
          ahb_list[current].done = 1;
          if (ahb_hresp === 1'b1 && !first_error) steps.fail($sformatf("ERROR response to %03h without its first cycle", ahb_list[current].address));
          if (ahb_hresp !== 1'b1 && ahb_hresp !== 1'b0) steps.fail("HRESP is unknown");
          if (ahb_list[current].trans != 2'b10 || !ahb_list[current].select) begin
            if (waits != 0 || ahb_hresp !== 1'b0) steps.fail("IDLE or BUSY transfer did not get a zero-wait OKAY");
          end
          current = -1;
        end
      end else if (!ready) begin
        waits++;
        if (waits > AHB_WAIT_LIMIT) begin
          steps.fail("HREADYOUT low with no transfer in progress");
          ahb_present(-1);
          return;
        end
      end
      if (ready) begin
        waits = 0;
        first_error = 0;
        if (next < ahb_list.size()) begin
          current = next;
          next++;
        end
      end
      if (current < 0 && next >= ahb_list.size()) begin
        @(negedge ahb_hclk);
        ahb_present(-1);
        return;
      end
      @(negedge ahb_hclk);
      if (current >= 0 && ahb_list[current].write) ahb_hwdata = ahb_list[current].data;
      else ahb_hwdata = $urandom;
      ahb_present(next);
    end
  endtask

  initial begin
    forever begin
      wait (pin_requests != pin_served);
      core_rst_n = want_core_rst_n;
      serdes_rst_n = want_serdes_rst_n;
      pin_served = pin_requests;
    end
  end

  // clocks, edges placed on the ideal grid so the long-run periods are exact
  initial begin
    realtime edge_time;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 0.88889;
    edge_time = 0.0;
    forever begin
      edge_time += core_period / 2.0;
      #(edge_time - $realtime);
      core_clk = ~core_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.137;
    forever begin
      edge_time += SERDES_PERIOD / 2.0;
      #(edge_time - $realtime);
      serdes_clk = ~serdes_clk;
    end
  end

  initial begin
    realtime edge_time;
    edge_time = 0.311;
    forever begin
      edge_time += AHB_PERIOD / 2.0;
      #(edge_time - $realtime);
      ahb_hclk = ~ahb_hclk;
    end
  end

  always @(posedge core_clk) begin
    core_cycle <= core_cycle + 1;
    core_edge.push_back($realtime);
  end

  always @(posedge ahb_hclk) ahb_cycle <= ahb_cycle + 1;

  always @(posedge serdes_clk) begin
    serdes_edge <= $realtime;
    serdes_edges.push_back($realtime);
  end

  initial begin
    for (int p = 0; p < PARTITION_COUNT; p++) begin
      for (int s = 0; s < SLICE_COUNT; s++) begin
        for (int v = 0; v < SLICE_VL_COUNT; v++) streams[p][s][v] = new();
      end
    end
    for (int l = 0; l < 64; l++) lanes[l] = new(l);
    steps.model_reset();
  end

  // encoder: credit counters per line, one block per slot and cycle while credits last
  initial begin
    forever begin
      @(negedge core_clk);
      steps.encoder_step();
      ing_valid = encoder_valid;
      ing_port = encoder_port;
      ing_data = encoder_data;
    end
  end

  // ser_data checker, one lane model per lane
  // A serdes reset reaches the output registers at the fourth serdes_clk edge after assertion,
  // through its synchronizer and three register stages. Until then a lane goes on sending what
  // its registers hold: the line's data in a running lane, and at power-up X in the RTL and any
  // value in a netlist, which the lane model, expecting nothing yet, must not take as data.
  // After that ser_data must be 0 for as long as the reset lasts.
  initial begin
    longint errors_before;
    int edges_in_reset;
    edges_in_reset = 0;
    forever begin
      @(negedge serdes_clk);
      edges_in_reset = serdes_rst_n === 1'b1 ? 0 : edges_in_reset + 1;
      for (int l = 0; l < 64; l++) begin
        bit [31:0] word;
        if (serdes_rst_n !== 1'b1 && edges_in_reset <= 4 && lanes[l].expected.size() == 0) continue;
        if ($isunknown(ser_data[32*l+:32])) begin
          if (serdes_rst_n === 1'b1 && !serdes_in_reset) steps.fail($sformatf("ser_data lane %0d is unknown", l));
          continue;
        end
        word = ser_data[32*l+:32];
        if (serdes_rst_n !== 1'b1 && edges_in_reset > 4 && word != 0) begin
          steps.fail($sformatf("ser_data lane %0d is %08h during a serdes reset", l, word));
          continue;
        end
        errors_before = lanes[l].errors;
        void'(lanes[l].check(word, serdes_edge));
        if (lanes[l].errors != errors_before) steps.fail(lanes[l].last_error);
      end
    end
  end

  initial begin
    forever begin
      wait (ahb_requests != ahb_served);
      ahb_engine(ahb_reset_cycles);
      ahb_served = ahb_requests;
    end
  end

  initial begin
    realtime limit;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    limit = 60000.0;
    fork
      begin
        #(limit);
        steps.fail($sformatf("watchdog: run %s still going after %0.0f ns", test_name, limit));
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    $display("run %s, seed %0d, core period %0.5f ns", test_name, seed, core_period);
    steps.release_resets();
    case (test_name)
      "workload": steps.run_workload();
      "latency": steps.run_latency();
      "markers": steps.run_markers();
      "reconfig": steps.run_reconfig();
      "period": steps.run_period();
      "core_reset": steps.run_core_reset();
      "serdes_reset": steps.run_serdes_reset();
      "ahb_reset": steps.run_ahb_reset();
      "registers": steps.run_registers();
      "bursts": steps.run_bursts();
      "drain_short": steps.run_drain(0);
      "drain_long": steps.run_drain(300);
      default: steps.fail($sformatf("unknown test %s", test_name));
    endcase
    for (int l = 0; l < 64; l++) begin
      if (lanes[l].errors != 0) steps.fail($sformatf("lane %0d had %0d mismatches", l, lanes[l].errors));
    end
    $display("%0d checks passed, %0d failed, %0d core cycles", check_count, error_count, core_cycle);
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
