`timescale 1ns / 1ps

package pcs_ref_pkg;

  localparam int PARTITION_COUNT = 8;
  localparam int SLICE_COUNT = 4;
  localparam int LANE_COUNT = 8;
  localparam int SLICE_VL_COUNT = 10;

  localparam int MODE_25G = 0;
  localparam int MODE_50G = 1;
  localparam int MODE_100G = 2;
  localparam int MODE_RESERVED = 3;

  localparam int STATE_CLOSED = 0;
  localparam int STATE_ENABLING = 1;
  localparam int STATE_OPEN = 2;

  typedef bit [65:0] block_t;

  // alignment marker encodings {M0, M1, M2}: IEEE Std 802.3 (Ethernet), Clause 82.2.7, Table 82-2
  // (100GBASE-R lanes 0 to 19) and Table 82-3 (40GBASE-R lanes 0 to 3, reused by Clause 133 for
  // 50GBASE-R)
  localparam bit [23:0] MARKERS_100G[20] = '{
    24'hC16821, 24'h9D718E, 24'h594BE8, 24'h4D957B, 24'hF50709,
    24'hDD14C2, 24'h9A4A26, 24'h7B4566, 24'hA02476, 24'h68C9FB,
    24'hFD6C99, 24'hB99155, 24'h5CB9B2, 24'h1AF8BD, 24'h83C7CA,
    24'h3536CD, 24'hC4314C, 24'hADD6B7, 24'h5F662A, 24'hC0F0E5
  };
  localparam bit [23:0] MARKERS_50G[4] = '{24'h907647, 24'hF0C4E6, 24'hC5659B, 24'hA2793D};

  function automatic int initial_credits(int mode);
    case (mode)
      MODE_25G: return 10;
      MODE_50G: return 36;
      MODE_100G: return 64;
      default: return 0;
    endcase
  endfunction

  function automatic int mode_vl_count(int mode);
    case (mode)
      MODE_25G: return 1;
      MODE_50G: return 4;
      MODE_100G: return 20;
      default: return 0;
    endcase
  endfunction

  function automatic int mode_lane_width(int mode);
    case (mode)
      MODE_25G: return 1;
      MODE_50G: return 2;
      MODE_100G: return 5;
      default: return 0;
    endcase
  endfunction

  // bip3 bit that covers block bit i (bit 0 sent first, sync header in bits 1:0), from
  // IEEE Std 802.3 (Ethernet), Clause 82.2.8, Table 82-4: bit 3 takes 0, 5, 13 .. 61, bit 4 takes
  // 1, 6, 14 .. 62, and bit k otherwise takes 2 + k, 10 + k .. 58 + k. The parity runs from and
  // including the previous marker up to and excluding the current one.
  function automatic int bip_position(int i);
    if (i < 2) return i + 3;
    return (i - 2) % 8;
  endfunction

  function automatic bit [7:0] block_parity(block_t block);
    bit [7:0] parity;
    parity = '0;
    for (int i = 0; i < 66; i++) begin
      int position;
      position = bip_position(i);
      parity[position] = parity[position] ^ block[i];
    end
    return parity;
  endfunction

  function automatic block_t marker_block(bit [23:0] code, bit [7:0] bip3);
    block_t block;
    block[1:0] = 2'b01;
    block[9:2] = code[23:16];
    block[17:10] = code[15:8];
    block[25:18] = code[7:0];
    block[33:26] = bip3;
    block[41:34] = ~code[23:16];
    block[49:42] = ~code[15:8];
    block[57:50] = ~code[7:0];
    block[65:58] = ~bip3;
    return block;
  endfunction

  // one virtual lane: blocks back to back, bit 0 first, cut into 64-bit words
  class vl_stream;
    bit [127:0] pending;
    int pending_bits;
    longint pending_cycle;
    longint bits_total;
    bit [63:0] words[$];
    longint word_first_cycle[$];
    longint word_last_cycle[$];

    function void clear();
      pending = '0;
      pending_bits = 0;
      bits_total = 0;
      words.delete();
      word_first_cycle.delete();
      word_last_cycle.delete();
    endfunction

    function new();
      clear();
    endfunction

    function bit [63:0] take(output longint first_cycle, output longint last_cycle);
      first_cycle = word_first_cycle.pop_front();
      last_cycle = word_last_cycle.pop_front();
      return words.pop_front();
    endfunction

    function void push(block_t block, longint cycle);
      bit [127:0] wide;
      wide = {62'b0, block};
      if (pending_bits == 0) pending_cycle = cycle;
      pending |= wide << pending_bits;
      pending_bits += 66;
      bits_total += 66;
      while (pending_bits >= 64) begin
        words.push_back(pending[63:0]);
        word_first_cycle.push_back(pending_cycle);
        word_last_cycle.push_back(cycle);
        pending = pending >> 64;
        pending_bits -= 64;
        pending_cycle = cycle;
      end
    endfunction
  endclass

  typedef struct {
    longint word_index;
    longint first_cycle;
    longint last_cycle;
  } group_record_t;

  localparam int CHECK_ALIGN = 0;
  localparam int CHECK_RUN = 1;
  localparam int CHECK_RESYNC = 2;
  localparam int CHECK_FLUSH = 3;
  localparam int CHECK_DRAIN = 4;

  // one physical lane: packer groups of the lane's VLs, bit interleaved, and the checker of
  // the words seen at ser_data
  class lane_model;
    int index;
    int width;
    vl_stream sources[5];
    bit [31:0] expected[$];
    bit [31:0] abandoned[$];
    longint next_index;
    longint produced;
    longint stream_base;
    group_record_t groups[$];
    bit keep_groups;
    int state;
    bit allow_underflow;
    longint matched;
    longint lost;
    longint underflows;
    longint errors;
    realtime match_time[$];
    bit [31:0] received[$];
    bit [31:0] recent[$];
    bit keep_times;
    bit discarding;
    bit resync_zero;
    bit drain_running;
    longint drain_index;
    longint drained;
    string last_error;

    function new(int index);
      this.index = index;
      width = 0;
      next_index = 0;
      produced = 0;
      stream_base = 0;
      state = CHECK_ALIGN;
      allow_underflow = 0;
      matched = 0;
      lost = 0;
      underflows = 0;
      errors = 0;
      keep_groups = 0;
      keep_times = 0;
      discarding = 0;
      drain_running = 0;
      drain_index = 0;
      drained = 0;
    endfunction

    // a new stream starts where the previous one ended
    function void attach(int width, vl_stream sources[5]);
      if (discarding) begin
        discarding = 0;
        next_index += next_index % 2;
        produced = next_index;
        if (state == CHECK_FLUSH) state = CHECK_ALIGN;
        if (state != CHECK_DRAIN) abandoned.delete();
      end else if (expected.size() != 0) begin
        fail($sformatf("%0d words of the previous stream were never sent", expected.size()));
        next_index += expected.size();
        expected.delete();
        produced = next_index;
        if (state == CHECK_RUN) state = CHECK_ALIGN;
      end
      this.width = width;
      for (int k = 0; k < 5; k++) this.sources[k] = sources[k];
      stream_base = produced;
    endfunction

    function void detach();
      width = 0;
    endfunction

    // the port is disabled with blocks in flight: what is still sent must continue the stream
    function void abandon();
      foreach (expected[i]) abandoned.push_back(expected[i]);
      expected.delete();
      discarding = 1;
      state = CHECK_FLUSH;
    endfunction

    // The port is disabled: the FIFO sends the entries already in it, which continue the stream,
    // underflows once and then sends zeros. A drain that is still going on when the port is active
    // again ends before the new stream's first word.
    function void drain_fifo();
      if (state != CHECK_DRAIN) begin
        drain_running = (state == CHECK_RUN);
        drain_index = next_index;
        drained = 0;
      end
      foreach (expected[i]) abandoned.push_back(expected[i]);
      expected.delete();
      discarding = 1;
      state = CHECK_DRAIN;
    endfunction

    function void pump();
      bit [63:0] source_words[5];
      bit [319:0] line;
      longint first_cycle;
      longint last_cycle;
      group_record_t record;
      if (width == 0) return;
      forever begin
        for (int k = 0; k < width; k++) begin
          if (sources[k].words.size() == 0) return;
        end
        first_cycle = -1;
        last_cycle = -1;
        for (int k = 0; k < width; k++) begin
          longint word_first;
          longint word_last;
          source_words[k] = sources[k].take(word_first, word_last);
          if (first_cycle < 0 || word_first < first_cycle) first_cycle = word_first;
          if (word_last > last_cycle) last_cycle = word_last;
        end
        line = '0;
        for (int j = 0; j < 64 * width; j++) begin
          bit [63:0] word;
          word = source_words[j % width];
          line[j] = word[j / width];
        end
        if (discarding) begin
          for (int i = 0; i < 2 * width; i++) abandoned.push_back(line[32*i+:32]);
          continue;
        end
        if (keep_groups) begin
          record.word_index = produced;
          record.first_cycle = first_cycle;
          record.last_cycle = last_cycle;
          groups.push_back(record);
        end
        for (int i = 0; i < 2 * width; i++) begin
          expected.push_back(line[32*i+:32]);
        end
        produced += 2 * width;
      end
    endfunction

    function void fail(string text);
      errors++;
      last_error = $sformatf("lane %0d word %0d (state %0d, %0d words expected): %s", index, next_index, state, expected.size(), text);
    endfunction

    // recent words, to tell a repeated word from a corrupted one
    function string history(bit [31:0] word);
      for (int i = recent.size() - 1; i >= 0; i--) begin
        if (recent[i] == word) return $sformatf(", a repeat of the word sent %0d words earlier", recent.size() - i);
      end
      for (int d = 0; d < expected.size(); d++) begin
        if (expected[d] == word) return $sformatf(", expected %0d words later", d);
      end
      return "";
    endfunction

    function void take(realtime now);
      recent.push_back(expected[0]);
      if (recent.size() > 48) recent.delete(0);
      if (keep_times) begin
        match_time.push_back(now);
        received.push_back(expected[0]);
      end
      void'(expected.pop_front());
      next_index++;
      matched++;
    endfunction

    // returns 1 when the word was a match
    function bit check(bit [31:0] word, realtime now);
      case (state)
        CHECK_ALIGN: begin
          if (word == 0) return 0;
          if (expected.size() == 0) begin
            fail($sformatf("word %08h on a lane with no expected data", word));
            return 0;
          end
          if (word != expected[0]) begin
            fail($sformatf("first word %08h, expected %08h", word, expected[0]));
            return 0;
          end
          if (next_index % 2 != 0) fail("stream restarts inside an entry");
          take(now);
          state = CHECK_RUN;
          return 1;
        end
        CHECK_RUN: begin
          if (expected.size() > 0 && word == expected[0]) begin
            take(now);
            return 1;
          end
          if (word == 0 && (allow_underflow || expected.size() == 0)) begin
            if (!allow_underflow) begin
              fail("underflow at the end of the expected data");
            end
            if (next_index % 2 != 0) fail("zero word inside an entry");
            underflows++;
            state = CHECK_ALIGN;
            return 0;
          end
          if (expected.size() == 0) fail($sformatf("word %08h beyond the expected data", word));
          else if (word == 0) fail($sformatf("zero word (underflow) where %08h was expected", expected[0]));
          else fail($sformatf("word %08h, expected %08h%s", word, expected[0], history(word)));
          return 0;
        end
        CHECK_RESYNC: begin
          if (word == 0) begin
            resync_zero = 1;
            return 0;
          end
          if (!resync_zero && expected.size() > 0 && word == expected[0]) begin
            take(now);
            return 1;
          end
          for (int d = 0; d < expected.size() && d <= 12; d++) begin
            if (expected[d] == word && (next_index + d) % 2 == 0) begin
              for (int i = 0; i < d; i++) void'(expected.pop_front());
              next_index += d;
              lost += d;
              take(now);
              state = CHECK_RUN;
              return 1;
            end
          end
          for (int d = 13; d < expected.size(); d++) begin
            if (expected[d] == word) begin
              fail($sformatf("word %08h after serdes reset skips %0d words", word, d));
              return 0;
            end
          end
          fail($sformatf("word %08h after serdes reset matches none of the %0d expected words%s", word, expected.size(), history(word)));
          return 0;
        end
        CHECK_FLUSH: begin
          if (word == 0) begin
            lost += abandoned.size();
            abandoned.delete();
            state = CHECK_ALIGN;
            return 0;
          end
          if (abandoned.size() > 0 && word == abandoned[0]) begin
            void'(abandoned.pop_front());
            return 0;
          end
          fail($sformatf("word %08h after core reset is no continuation of the old stream", word));
          return 0;
        end
        CHECK_DRAIN: begin
          if (word == 0) begin
            if (!drain_running) return 0;
            if ((drain_index + drained) % 2 != 0) fail($sformatf("zero word inside an entry after %0d drained words", drained));
            lost += abandoned.size();
            abandoned.delete();
            underflows++;
            drain_running = 0;
            state = CHECK_ALIGN;
            return 0;
          end
          if (abandoned.size() > 0 && word == abandoned[0]) begin
            void'(abandoned.pop_front());
            drained++;
            drain_running = 1;
            return 0;
          end

          // nothing was left in the FIFO, so the new stream follows at once
          if (!drain_running && expected.size() > 0 && word == expected[0]) begin
            lost += abandoned.size();
            abandoned.delete();
            state = CHECK_ALIGN;
            return check(word, now);
          end
          if (drain_running && abandoned.size() == 0) fail($sformatf("word %08h follows %0d drained words without an underflow%s", word, drained, history(word)));
          else if (drain_running) fail($sformatf("word %08h after %0d drained words, expected %08h or an underflow%s", word, drained, abandoned[0], history(word)));
          else fail($sformatf("word %08h while the disabled lane drains, expected %08h of the old stream or %08h of the new%s", word,
                              abandoned.size() > 0 ? abandoned[0] : 0, expected.size() > 0 ? expected[0] : 0, history(word)));
          return 0;
        end
        default: return 0;
      endcase
    endfunction

    function void serdes_reset();
      if (state == CHECK_RUN || state == CHECK_ALIGN) state = CHECK_RESYNC;
      resync_zero = 0;
    endfunction

    // core reset: words already in the FIFO may still leave before the read side sees it
    function void core_reset();
      abandon();
      width = 0;
    endfunction
  endclass

  // one port: VL distribution, marker insertion with BIP, encoder bookkeeping
  class port_model;
    int partition;
    int mode;
    int slice;
    int port;
    int vl_count;
    int lines[$];
    int slots[$];
    int lanes[$];
    int vl_slice[20];
    int vl_local[20];
    vl_stream streams[20];
    lane_model lane_models[$];
    int pointer;
    int period;
    int period_data;
    bit [7:0] bip[20];
    int state;
    longint budget;
    int rogue[2];
    longint activation_step;
    int enable_period;
    int probes;
    longint accepted;
    longint markers;
    longint wasted;
    longint activation_accepted;

    function new(int partition, int mode, int slice, int port);
      this.partition = partition;
      this.mode = mode;
      this.slice = slice;
      this.port = port;
      vl_count = mode_vl_count(mode);
      state = STATE_CLOSED;
      budget = -1;
      rogue = '{0, 0};
      activation_step = -1;
      enable_period = 16383;
      probes = 0;
      accepted = 0;
      markers = 0;
      wasted = 0;
      activation_accepted = 0;
      case (mode)
        MODE_25G: begin
          lines.push_back(2 * slice + port);
          slots.push_back(slice);
          lanes.push_back(2 * slice + port);
          vl_slice[0] = slice;
          vl_local[0] = port;
        end
        MODE_50G: begin
          lines.push_back(2 * slice);
          slots.push_back(slice);
          lanes.push_back(2 * slice);
          lanes.push_back(2 * slice + 1);
          for (int g = 0; g < 4; g++) begin
            vl_slice[g] = slice;
            vl_local[g] = g;
          end
        end
        default: begin
          lines.push_back(2 * slice);
          lines.push_back(2 * slice + 2);
          slots.push_back(slice);
          slots.push_back(slice + 1);
          for (int m = 0; m < 4; m++) lanes.push_back(2 * slice + m);
          for (int g = 0; g < 20; g++) begin
            vl_slice[g] = slice + g % 2;
            vl_local[g] = g / 2;
          end
        end
      endcase
    endfunction

    function int initial_per_line();
      return initial_credits(mode);
    endfunction

    // activation limits: the initial credits on each line and, with markers, P * N in all
    function bit within_limits(int held_first, int held_second, int live_period);
      int rounds;
      if (held_first > initial_credits(mode)) return 0;
      if (lines.size() == 2 && held_second > initial_credits(mode)) return 0;
      if (vl_count == 1) return 1;
      rounds = (live_period == 0) ? 1 : live_period;
      return held_first + ((lines.size() == 2) ? held_second : 0) <= rounds * vl_count;
    endfunction

    function bit [23:0] marker_code(int g);
      if (mode == MODE_100G) return MARKERS_100G[g];
      return MARKERS_50G[g];
    endfunction

    // port state cleared at activation, period latched
    function void activate(int latched_period);
      pointer = 0;
      period = (latched_period == 0) ? 1 : latched_period;
      period_data = 0;
      for (int g = 0; g < 20; g++) bip[g] = '0;
      for (int g = 0; g < vl_count; g++) streams[g].clear();
      state = STATE_OPEN;
      activation_accepted = accepted;
    endfunction

    function void accept(block_t block, longint cycle);
      int g;
      block_t marker;
      g = pointer;
      bip[g] ^= block_parity(block);
      streams[g].push(block, cycle);
      pointer = (pointer + 1) % vl_count;
      accepted++;
      if (budget > 0) budget--;
      if (vl_count > 1) begin
        period_data++;
        if (period_data == period * vl_count) begin
          for (int v = 0; v < vl_count; v++) begin
            marker = marker_block(marker_code(v), bip[v]);
            streams[v].push(marker, cycle);
            bip[v] = block_parity(marker);
          end
          markers += vl_count;
          period_data = 0;
        end
      end
      foreach (lane_models[i]) lane_models[i].pump();
    endfunction

    // rounds of data after which every VL holds a whole number of words
    function longint clean_stop_rounds(longint rounds_done);
      longint rounds;
      longint blocks;
      rounds = rounds_done;
      forever begin
        if (vl_count == 1) blocks = rounds;
        else blocks = rounds + rounds / period;
        if (blocks % 32 == 0) return rounds;
        rounds++;
      end
    endfunction

    // credits the encoder holds once a stopped port has drained
    function int settled_credits();
      int total;
      int in_period;
      total = initial_credits(mode) * lines.size();
      if (vl_count == 1) return total;
      in_period = period * vl_count - period_data;
      return (in_period < total) ? in_period : total;
    endfunction

    function string name();
      string kind;
      case (mode)
        MODE_25G: kind = "25G";
        MODE_50G: kind = "50G";
        default: kind = "100G";
      endcase
      if (mode == MODE_25G) return $sformatf("partition %0d slice %0d port %0d (%s)", partition, slice, port, kind);
      return $sformatf("partition %0d slice %0d (%s)", partition, slice, kind);
    endfunction
  endclass

endpackage
