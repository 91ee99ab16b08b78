`timescale 1ps / 1ps

module lane_fifo_tb;

  parameter int DEPTH = 4;

  localparam int COUNT = 2 * DEPTH;
  localparam int WIDTH = $clog2(COUNT);
  localparam int START_LEVEL = 2;
  localparam time CORE_PERIOD = 889;
  localparam time SERDES_PERIOD = 1241;
  localparam time DRIVE_DELAY = 50;

  // a pointer bit that changed this close before a capture edge may be taken either way
  localparam time SAMPLE_WINDOW = 150;

  logic        core_clk;
  logic        serdes_clk;
  logic        core_reset;
  logic        serdes_reset;
  logic        write_valid;
  logic [63:0] write_data;
  logic        write_ready;
  logic [31:0] ser_data;
  logic        underflow_event;
  logic        underflow_toggle;
  logic        lane_active;

  lane_fifo #(
    .DEPTH (DEPTH)
  ) dut (
    .core_clk         (core_clk),
    .core_reset       (core_reset),
    .serdes_clk       (serdes_clk),
    .serdes_reset     (serdes_reset),
    .scan_en          (1'b0),
    .lane_active      (lane_active),
    .write_valid      (write_valid),
    .write_data       (write_data),
    .write_ready      (write_ready),
    .ser_data         (ser_data),
    .underflow_event  (underflow_event)
  );

  assign underflow_toggle = dut.underflow_toggle;

  // results
  int    errors;
  int    crossing_errors;
  int    sequence_errors;
  int    passed;
  int    failed;
  int    section_start;
  string section_name;
  bit    corrupt_gray;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR [%s] %s", $time, section_name, message);
    end
  endfunction

  function automatic void report(string name, int count);
    if (count == 0) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", name, count);
    end
  endfunction

  task automatic begin_section(string name);
    section_name = name;
    section_start = errors;
  endtask

  task automatic end_section();
    report(section_name, errors - section_start);
  endtask

  // words
  // the lower half has bit 31 set and the upper half bit 30, so an idle zero is never data
  function automatic logic [63:0] word(longint serial);
    logic [31:0] lower;
    logic [31:0] upper;
    lower = {1'b1, serial[30:0]};
    upper = {2'b01, ~serial[29:0]};
    return {upper, lower};
  endfunction

  // clocks
  int  serdes_jitter;
  int  serdes_shift;
  time serdes_low;
  time serdes_high;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) core_clk = 1'b1;
      #(CORE_PERIOD - CORE_PERIOD / 2) core_clk = 1'b0;
    end
  end

  initial begin
    serdes_clk = 1'b0;
    #(DRIVE_DELAY + 7);
    forever begin
      serdes_low = SERDES_PERIOD / 2 + time'($urandom_range(2 * serdes_jitter, 0)) - time'(serdes_jitter) + time'(serdes_shift);
      serdes_shift = 0;
      #(serdes_low) serdes_clk = 1'b1;
      serdes_high = SERDES_PERIOD - SERDES_PERIOD / 2 + time'($urandom_range(2 * serdes_jitter, 0)) - time'(serdes_jitter);
      #(serdes_high) serdes_clk = 1'b0;
    end
  end

  // write driver
  // mode 0 idle, 1 random bursts, 2 always valid, 3 a counted number of words
  int     drive_mode;
  int     manual_words;
  int     burst_left;
  int     idle_left;
  int     burst_limit;
  int     idle_limit;
  longint offered;
  bit     last_accept;
  longint accepted_count;

  initial begin
    write_valid = 1'b0;
    write_data = word(0);
    forever begin
      @(posedge core_clk);
      #(DRIVE_DELAY);
      if (last_accept) begin
        offered++;
        if (manual_words > 0) begin
          manual_words--;
        end
      end
      write_data = word(offered);
      case (drive_mode)
        1: begin
          if (write_valid && !last_accept) begin
            write_valid = 1'b1;
          end else if (burst_left > 0) begin
            burst_left--;
            write_valid = 1'b1;
          end else if (idle_left > 0) begin
            idle_left--;
            write_valid = 1'b0;
          end else begin
            burst_left = $urandom_range(burst_limit, 1) - 1;
            idle_left = $urandom_range(idle_limit, 0);
            write_valid = 1'b1;
          end
        end
        2: write_valid = 1'b1;
        3: write_valid = manual_words > 0;
        default: write_valid = 1'b0;
      endcase
    end
  end

  // scoreboard
  typedef struct {
    longint serial;
    bit     droppable;
  } entry_t;

  entry_t expected[$];
  bit     episode_active;
  bit     episode_purged;
  bit     episode_discard;
  bit     episode_hold_seen;
  time    episode_purge_time;
  longint discarded_words;
  longint dropped_words;
  int     core_reset_cycles;
  time    serdes_reset_time;
  int     serdes_reset_cycles;
  time    core_reset_time;
  bit     hold_before;

  task automatic start_episode();
    foreach (expected[i]) begin
      expected[i].droppable = 1'b1;
    end
    episode_active = 1'b1;
    episode_purged = 1'b0;
    episode_discard = 1'b1;
    episode_hold_seen = 1'b0;
    episode_purge_time = $time + 6 * SERDES_PERIOD + CORE_PERIOD;
  endtask

  always @(posedge core_clk) begin
    last_accept = write_valid && write_ready;

    // write side must hold while it sees either reset
    if (core_reset) begin
      core_reset_cycles++;
    end else begin
      core_reset_cycles = 0;
    end
    if (core_reset_cycles > 1 && write_ready) begin
      fail("write_ready high during core reset");
    end
    // a serdes reset reaches the write side through one serdes register and a synchronizer
    if (serdes_reset && $time - serdes_reset_time > SERDES_PERIOD + 2 * serdes_jitter + 4 * CORE_PERIOD && write_ready) begin
      fail("write_ready high during serdes reset");
    end
    if (hold_before && write_ready) begin
      fail("write_ready high while the write side holds");
    end
    hold_before = dut.write_hold;

    // end of the discard window: the first edge after the write side has held and released
    if (episode_active && episode_discard) begin
      if (dut.write_hold) begin
        episode_hold_seen = 1'b1;
      end else if (episode_hold_seen && !core_reset && !serdes_reset) begin
        episode_discard = 1'b0;
      end
    end

    if (last_accept) begin
      accepted_count++;
      if (episode_active && episode_discard) begin
        discarded_words++;
      end else begin
        expected.push_back('{serial: offered, droppable: 1'b0});
      end
    end
  end

  // underflow events in the core domain
  longint core_events;

  always @(posedge core_clk) begin
    if (underflow_event) begin
      core_events++;
    end
  end

  // output checker
  // words from drain_boundary on were written after the last drain began
  longint drain_boundary = -1;
  bit     expect_upper;
  bit     previous_upper;
  bit     last_toggle;
  longint current_serial;
  longint output_words;
  longint underflows;
  longint output_halves;
  int     queued_before;

  function automatic int must_words();
    int total;
    total = 0;
    foreach (expected[i]) begin
      if (!expected[i].droppable) begin
        total++;
      end
    end
    return total;
  endfunction

  always @(posedge serdes_clk) begin
    logic [31:0] data;
    bit          toggle_changed;
    bit          relaxed;
    bit          was_upper;

    data = ser_data;
    was_upper = previous_upper;
    toggle_changed = underflow_toggle != last_toggle;
    last_toggle = underflow_toggle;

    if (serdes_reset) begin
      serdes_reset_cycles++;
    end else begin
      serdes_reset_cycles = 0;
    end
    if (serdes_reset_cycles > 1 && data != '0) begin
      fail("ser_data not zero during serdes reset");
    end
    if (core_reset && $time - core_reset_time > CORE_PERIOD + 5 * (SERDES_PERIOD + 2 * serdes_jitter) && data != '0) begin
      fail("ser_data not zero during core reset");
    end

    // old words may still leave ended the read side sees a core reset, never afterwards
    if (episode_active && !episode_purged && $time >= episode_purge_time) begin
      while (expected.size() > 0 && expected[0].droppable) begin
        void'(expected.pop_front());
        dropped_words++;
      end
      episode_purged = 1'b1;
      expect_upper = 1'b0;
    end
    if (episode_active && episode_purged && !episode_discard) begin
      episode_active = 1'b0;
    end
    relaxed = episode_active || serdes_reset || core_reset;

    if (data[31]) begin
      output_halves++;
      while (expected.size() > 0 && expected[0].droppable && expected[0].serial[30:0] != data[30:0]) begin
        void'(expected.pop_front());
        dropped_words++;
      end
      if (expect_upper) begin
        fail($sformatf("lower half %h while the upper half of word %0d was due", data, current_serial));
      end
      if (expected.size() == 0) begin
        fail($sformatf("lower half %h of a word never accepted or already sent", data));
        expect_upper = 1'b0;
      end else if (expected[0].serial[30:0] != data[30:0]) begin
        fail($sformatf("lower half %h, expected word %0d", data, expected[0].serial));
        expect_upper = 1'b0;
      end else begin
        if (!was_upper && !expected[0].droppable && queued_before < START_LEVEL && expected[0].serial >= drain_boundary) begin
          fail($sformatf("read side started with %0d words written", queued_before));
        end
        if (was_upper && current_serial < drain_boundary && expected[0].serial >= drain_boundary) begin
          fail($sformatf("word %0d written after the drain follows the drained word %0d without an underflow", expected[0].serial, current_serial));
        end
        current_serial = expected[0].serial;
        expect_upper = 1'b1;
      end
      previous_upper = 1'b0;
    end else if (data[30]) begin
      output_halves++;
      if (!expect_upper) begin
        fail($sformatf("upper half %h without its lower half", data));
      end else if (data[29:0] != ~current_serial[29:0]) begin
        fail($sformatf("upper half %h does not match word %0d", data, current_serial));
      end else begin
        void'(expected.pop_front());
        output_words++;
      end
      expect_upper = 1'b0;
      previous_upper = 1'b1;
    end else if (data != '0) begin
      fail($sformatf("ser_data %h is neither data nor idle", data));
    end else begin
      if (expect_upper && !relaxed) begin
        fail($sformatf("upper half of word %0d missing", current_serial));
      end
      if (was_upper && !relaxed && !toggle_changed) begin
        fail("stream stopped without an underflow event");
      end
      if (relaxed) begin
        expect_upper = 1'b0;
      end
      previous_upper = 1'b0;
    end

    if (toggle_changed && !relaxed) begin
      underflows++;
      if (data != '0 || !was_upper) begin
        fail("underflow event without a gap in the stream");
      end
    end
    queued_before = must_words();
  end

  // pointer crossings
  // The checker view of a pointer register mixes old and new bits that changed just before the
  // capture edge, as a synchronizer may resolve them. Any mix must be a value the other side held.
  // The corrupt_gray plusarg looks at the binary index instead of the Gray code.
  function automatic logic [WIDTH-1:0] checker_view(logic [WIDTH-1:0] gray);
    logic [WIDTH-1:0] index;
    if (!corrupt_gray) begin
      return gray;
    end
    index[WIDTH-1] = gray[WIDTH-1];
    for (int i = WIDTH - 2; i >= 0; i--) begin
      index[i] = index[i+1] ^ gray[i];
    end
    return index;
  endfunction

  function automatic logic [WIDTH-1:0] sampled(logic [WIDTH-1:0] old_value, logic [WIDTH-1:0] new_value, time changed);
    logic [WIDTH-1:0] result;
    result = new_value;
    if ($time - changed < SAMPLE_WINDOW) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (old_value[i] != new_value[i] && $urandom_range(1, 0) == 0) begin
          result[i] = old_value[i];
        end
      end
    end
    return result;
  endfunction

  typedef struct {
    logic [WIDTH-1:0] value;
    time              ended;
  } held_t;

  logic [WIDTH-1:0] write_gray_old;
  logic [WIDTH-1:0] write_gray_now;
  time              write_gray_changed;
  held_t            write_history[$];
  logic [WIDTH-1:0] read_gray_old;
  logic [WIDTH-1:0] read_gray_now;
  time              read_gray_changed;
  held_t            read_history[$];
  logic [WIDTH-1:0] write_cycle[$];
  logic [WIDTH-1:0] read_cycle[$];
  longint           write_wraps;
  longint           crossing_checks;

  function automatic void check_step(string name, logic [WIDTH-1:0] old_value, logic [WIDTH-1:0] new_value,
                                     bit other_holds, ref logic [WIDTH-1:0] cycle[$], ref longint wraps);
    int differing;
    differing = $countones(old_value ^ new_value);

    // a reset clears a pointer only while the other side holds
    if (new_value == '0 && other_holds && !(differing == 1 && cycle.size() == COUNT - 1)) begin
      cycle.delete();
      return;
    end
    if (differing != 1) begin
      sequence_errors++;
      if (sequence_errors <= 10) begin
        $display("%0t ERROR %s pointer %b -> %b changes %0d bits", $time, name, old_value, new_value, differing);
      end
    end
    if (new_value == '0) begin
      if (cycle.size() != 0 && cycle.size() != COUNT - 1) begin
        sequence_errors++;
        $display("%0t ERROR %s pointer returned to zero after %0d steps", $time, name, cycle.size() + 1);
      end
      if (cycle.size() == COUNT - 1) begin
        wraps++;
      end
      cycle.delete();
    end else begin
      foreach (cycle[i]) begin
        if (cycle[i] == new_value) begin
          sequence_errors++;
          $display("%0t ERROR %s pointer code %b repeats within one cycle", $time, name, new_value);
        end
      end
      cycle.push_back(new_value);
    end
  endfunction

  longint read_wraps;

  always @(dut.write_gray) begin
    write_history.push_back('{value: write_gray_now, ended: $time});
    if (write_history.size() > 16) begin
      void'(write_history.pop_front());
    end
    check_step("write", write_gray_now, dut.write_gray, dut.read_hold, write_cycle, write_wraps);
    write_gray_old = write_gray_now;
    write_gray_now = dut.write_gray;
    write_gray_changed = $time;
  end

  always @(dut.read_gray) begin
    read_history.push_back('{value: read_gray_now, ended: $time});
    if (read_history.size() > 16) begin
      void'(read_history.pop_front());
    end
    check_step("read", read_gray_now, dut.read_gray, dut.write_hold, read_cycle, read_wraps);
    read_gray_old = read_gray_now;
    read_gray_now = dut.read_gray;
    read_gray_changed = $time;
  end

  function automatic bit recently_held(logic [WIDTH-1:0] value, logic [WIDTH-1:0] now_value, ref held_t history[$], input time span);
    if (value == now_value) begin
      return 1'b1;
    end
    foreach (history[i]) begin
      if (history[i].value == value && $time - history[i].ended <= span) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void crossing_error(string message);
    crossing_errors++;
    if (crossing_errors <= 10) begin
      $display("%0t ERROR %s", $time, message);
    end
  endfunction

  always @(posedge serdes_clk) begin
    logic [WIDTH-1:0] view;
    if (!dut.read_hold && !serdes_reset) begin
      crossing_checks++;
      view = sampled(checker_view(write_gray_old), checker_view(write_gray_now), write_gray_changed);
      if (view != checker_view(write_gray_old) && view != checker_view(write_gray_now)) begin
        crossing_error($sformatf("read side could capture write pointer %b between %b and %b", view,
                                 checker_view(write_gray_old), checker_view(write_gray_now)));
      end
      if (!recently_held(dut.write_gray_seen, write_gray_now, write_history, 3 * SERDES_PERIOD + SAMPLE_WINDOW)) begin
        crossing_error($sformatf("read side sees write pointer %b that the write side did not hold", dut.write_gray_seen));
      end
    end
  end

  always @(posedge core_clk) begin
    logic [WIDTH-1:0] view;
    if (!dut.write_hold && !core_reset) begin
      view = sampled(checker_view(read_gray_old), checker_view(read_gray_now), read_gray_changed);
      if (view != checker_view(read_gray_old) && view != checker_view(read_gray_now)) begin
        crossing_error($sformatf("write side could capture read pointer %b between %b and %b", view,
                                 checker_view(read_gray_old), checker_view(read_gray_now)));
      end
      if (!recently_held(dut.read_gray_seen, read_gray_now, read_history, 3 * CORE_PERIOD + SAMPLE_WINDOW)) begin
        crossing_error($sformatf("write side sees read pointer %b that the read side did not hold", dut.read_gray_seen));
      end
    end
  end

  // stimulus helpers
  task automatic core_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic serdes_cycles(int count);
    repeat (count) @(posedge serdes_clk);
  endtask

  task automatic wait_idle();
    longint last_halves;
    do begin
      last_halves = output_halves;
      serdes_cycles(40);
    end while (output_halves != last_halves);
  endtask

  task automatic write_words(int count);
    manual_words = count;
    drive_mode = 3;
    while (manual_words > 0) begin
      core_cycles(1);
    end
    drive_mode = 0;
  endtask

  task automatic serdes_reset_pulse(int cycles);
    @(posedge serdes_clk);
    #(DRIVE_DELAY);
    serdes_reset = 1'b1;
    serdes_reset_time = $time;
    start_episode();
    serdes_cycles(cycles);
    #(DRIVE_DELAY);
    serdes_reset = 1'b0;
  endtask

  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    core_reset = 1'b1;
    core_reset_time = $time;
    start_episode();
    core_cycles(cycles);
    #(DRIVE_DELAY);
    core_reset = 1'b0;
  endtask

  // the lane inactive for a number of core cycles, with no write offered
  task automatic lane_inactive(int cycles);
    @(posedge core_clk);
    #(DRIVE_DELAY);
    drain_boundary = offered;
    lane_active = 1'b0;
    core_cycles(cycles);
    #(DRIVE_DELAY);
    lane_active = 1'b1;
  endtask

  // Entries below the start level leave once the lane goes inactive and end with exactly one
  // underflow. Words written from the next activation on follow only after that underflow.
  task automatic drain_below_start(int cycles, longint old_words);
    longint words_before;
    longint underflows_before;
    longint events_before;
    wait_idle();
    core_cycles(10);
    words_before = output_words;
    underflows_before = underflows;
    events_before = core_events;
    write_words(int'(old_words));
    serdes_cycles(40);
    if (output_words != words_before) begin
      fail($sformatf("%0d words sent with %0d entries below the start level", output_words - words_before, old_words));
    end
    if (cycles > 100) begin
      lane_inactive(cycles);
      if (output_words - words_before != old_words || underflows - underflows_before != 1) begin
        fail($sformatf("while inactive for %0d cycles the lane sent %0d of %0d words with %0d underflows, expected one",
                       cycles, output_words - words_before, old_words, underflows - underflows_before));
      end
      if (expected.size() != 0) begin
        fail($sformatf("%0d words still queued after the drain", expected.size()));
      end
    end else begin
      lane_inactive(cycles);
    end
    write_words(4);
    wait_idle();
    core_cycles(10);
    if (output_words - words_before != old_words + 4 || underflows - underflows_before != 2) begin
      fail($sformatf("%0d words and %0d underflows after the drain and four new words, expected %0d and 2",
                     output_words - words_before, underflows - underflows_before, old_words + 4));
    end
    if (core_events - events_before != underflows - underflows_before) begin
      fail($sformatf("%0d underflow events reached the core side, expected %0d", core_events - events_before, underflows - underflows_before));
    end
  endtask

  task automatic shift_read_phase();
    serdes_shift = $urandom_range(int'(SERDES_PERIOD) - 1, 0);
  endtask

  task automatic await_episode_end();
    int waited;
    waited = 0;
    while (episode_active && waited < 2000) begin
      serdes_cycles(1);
      waited++;
    end
    if (episode_active) begin
      fail("FIFO never restarted after a reset");
      episode_active = 1'b0;
    end
  endtask

  // sequence
  int     seed;
  longint base;
  longint words_mark;
  int     sustained_underflows;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    corrupt_gray = $test$plusargs("corrupt_gray");
    void'($urandom(seed));
    $display("lane_fifo_tb DEPTH %0d seed %0d", DEPTH, seed);
    if (corrupt_gray) begin
      $display("checker view of the pointers uses the binary index");
    end
    serdes_jitter = 0;
    lane_active = 1'b1;
    burst_limit = 3 * DEPTH;
    idle_limit = 12;

    // power-up reset of both sides
    core_reset = 1'b1;
    serdes_reset = 1'b1;
    serdes_reset_time = $time;
    core_reset_time = $time;
    start_episode();
    core_cycles(12);
    #(DRIVE_DELAY);
    core_reset = 1'b0;
    serdes_reset = 1'b0;
    await_episode_end();
    serdes_cycles(10);

    begin_section("start threshold and underflow");
    base = output_words;
    write_words(1);
    serdes_cycles(40);
    if (output_halves != 0) begin
      fail("read side started with one entry");
    end
    write_words(2);
    wait_idle();
    if (output_words - base != 3) begin
      fail($sformatf("%0d of 3 words sent", output_words - base));
    end
    if (underflows != 1) begin
      fail($sformatf("%0d underflow events after the FIFO ran dry, expected 1", underflows));
    end
    write_words(1);
    serdes_cycles(40);
    if (output_words - base != 3) begin
      fail("read side restarted below the start level");
    end
    write_words(1);
    wait_idle();
    if (output_words - base != 5 || underflows != 2) begin
      fail($sformatf("after restart %0d words and %0d underflows", output_words - base, underflows));
    end
    core_cycles(10);
    if (core_events != underflows) begin
      fail($sformatf("%0d underflow events reached the core side, expected %0d", core_events, underflows));
    end
    end_section();

    begin_section("serdes reset after an odd number of underflows");
    base = underflows;
    write_words(START_LEVEL);
    wait_idle();
    core_cycles(10);
    if (underflow_toggle != 1'b1) begin
      fail("underflow toggle not set before the reset");
    end
    base = core_events;
    serdes_reset_pulse(3);
    await_episode_end();
    core_cycles(20);
    if (core_events != base) begin
      fail($sformatf("serdes reset alone gave %0d underflow events", core_events - base));
    end
    end_section();

    begin_section("drain of one entry below the start level, inactive for 2 cycles");
    drain_below_start(2, 1);
    end_section();

    begin_section("drain of one entry below the start level, inactive for 300 cycles");
    drain_below_start(300, 1);
    end_section();

    begin_section("drain of an idle lane");
    wait_idle();
    base = underflows;
    words_mark = output_words;
    lane_inactive(2);
    serdes_cycles(40);
    write_words(1);
    serdes_cycles(40);
    if (underflows != base || output_words != words_mark) begin
      fail("an idle lane sent words or underflowed after going inactive");
    end
    write_words(1);
    wait_idle();
    if (output_words - words_mark != 2 || underflows - base != 1) begin
      fail($sformatf("%0d words and %0d underflows after two words, expected 2 and 1", output_words - words_mark, underflows - base));
    end
    end_section();

    begin_section("random bursts and read clock phases");
    serdes_jitter = 60;
    base = output_words;
    drive_mode = 1;
    for (int i = 0; i < 40; i++) begin
      shift_read_phase();
      idle_limit = (i % 4 == 0) ? 30 : 6;
      core_cycles(400);
    end
    drive_mode = 0;
    wait_idle();
    if (expected.size() >= START_LEVEL) begin
      fail($sformatf("%0d words left behind", expected.size()));
    end
    $display("  %0d words, %0d underflow events", output_words - base, underflows);
    end_section();

    begin_section("sustained writes");
    write_words(START_LEVEL - expected.size());
    wait_idle();
    base = underflows;
    serdes_jitter = 0;
    drive_mode = 2;
    for (int i = 0; i < 20; i++) begin
      shift_read_phase();
      core_cycles(400);
    end
    sustained_underflows = int'(underflows - base);
    serdes_jitter = 60;
    drive_mode = 0;
    wait_idle();
    $display("  %0d underflow events with write_valid held high", sustained_underflows);
    if (sustained_underflows != 0) begin
      fail("read side ran dry while every write was offered");
    end
    end_section();

    begin_section("serdes reset alone in traffic");
    drive_mode = 1;
    idle_limit = 4;
    for (int i = 0; i < 30; i++) begin
      shift_read_phase();
      core_cycles($urandom_range(300, 20));
      serdes_reset_pulse($urandom_range(6, 1));
      await_episode_end();
    end
    drive_mode = 0;
    wait_idle();
    end_section();

    begin_section("core reset alone in traffic");
    drive_mode = 1;
    for (int i = 0; i < 30; i++) begin
      shift_read_phase();
      core_cycles($urandom_range(300, 20));
      core_reset_pulse($urandom_range(6, 1));
      await_episode_end();
    end
    drive_mode = 0;
    wait_idle();
    end_section();

    begin_section("overlapping resets in traffic");
    drive_mode = 2;
    for (int i = 0; i < 10; i++) begin
      core_cycles($urandom_range(200, 20));
      fork
        core_reset_pulse($urandom_range(8, 1));
        begin
          serdes_cycles($urandom_range(4, 0));
          serdes_reset_pulse($urandom_range(8, 1));
        end
      join
      await_episode_end();
    end
    drive_mode = 0;
    wait_idle();
    end_section();

    begin_section("no words lost at the end");
    if (expected.size() > 0) begin
      write_words(START_LEVEL);
      wait_idle();
    end
    if (expected.size() != 0) begin
      fail($sformatf("%0d accepted words never sent", expected.size()));
    end
    end_section();

    report("gray code steps and cycle length", sequence_errors);
    if (write_wraps == 0 || read_wraps == 0) begin
      failed++;
      $display("FAIL pointers never wrapped");
    end
    report("synchronized pointer values were held by the other side", crossing_errors);
    $display("  %0d words accepted, %0d sent, %0d discarded in resets, %0d dropped in resets, %0d crossing samples",
             accepted_count, output_words, discarded_words, dropped_words, crossing_checks);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane_fifo_tb DEPTH %0d failed", DEPTH);
    end
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    $display("0 passed, 1 failed");
    $fatal(1, "lane_fifo_tb timed out");
  end

endmodule
