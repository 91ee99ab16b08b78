-- merge, residue and packer of one slice, one core clock edge per rule
-- cut to four VLs, a ring of four words per VL (word i of VL v in bank (i+v) mod 2 at address
-- 2v + i/2) and two lanes of two VLs (or one VL each for two 25G ports). the FIFO is reduced to
-- its room signal, which the rule chooses at every edge.
-- a block is 3 units and a word 2 (for 66 and 64 bits), so a merge gives one or two words.
-- a slot holds the ring index of its word and is undefined when free. group j of a lane takes
-- word j of each of its VLs, so groups are numbered modulo the ring too. a word from the wrong
-- lap cannot be read without an earlier write over an occupied slot, so no lap is kept.
-- left out: block contents and markers, the ingress and credit issuer (a block enters only when
-- its VL has room for its words, which is what the credit rule guarantees), FIFO levels and the
-- read side, resets and inactive lanes.
-- a fresh word wins its bank. otherwise the lane that wins is left open (chosen per bank and
-- edge by the rule), and within a lane the lower map position goes first.

const
  VLS: 4;
  RING: 4;
  BLOCK_UNITS: 3;
  WORD_UNITS: 2;
  LATENCY: 3;

type
  vl_t: 0..VLS-1;
  lane_t: 0..1;
  bank_t: 0..1;
  position_t: 0..1;
  address_t: 0..2*VLS-1;
  index_t: 0..RING-1;
  map_t: enum { PAIRED, SPLIT, SINGLE };
  slot_t: enum { EMPTY, READING, FULL };
  choice_t: 0..VLS;
  pick_t: 0..4;
  preference_t: array[bank_t] of lane_t;

  table_t: record
    write_pointer: index_t;
    read_pointer: index_t;
    count: 0..RING;
    partial: 0..WORD_UNITS-1;
  end;

  block_t: record
    valid: boolean;
    vl: vl_t;
  end;

  merged_t: record
    valid: boolean;
    vl: vl_t;
    words: 1..2;
  end;

  word_t: record
    valid: boolean;
    vl: vl_t;
    tag: index_t;
  end;

  read_t: record
    valid: boolean;
    lane: lane_t;
    position: position_t;
    tag: index_t;
  end;

  deadline_t: record
    group: index_t;
    left: 1..LATENCY;
    delayed: boolean;
  end;

  packer_t: record
    group: index_t;
    slot: array[position_t] of slot_t;
    draining: boolean;
    entry: position_t;
    deadline: array[0..1] of deadline_t;
  end;

var
  lane_map: map_t;
  next_vl: vl_t;
  marker: block_t;
  merge: merged_t;
  table: array[vl_t] of table_t;
  memory: array[bank_t] of array[address_t] of index_t;
  fresh: array[bank_t] of word_t;
  read_data: array[bank_t] of read_t;
  packer: array[lane_t] of packer_t;

function group_size(): 1..2;
begin
  return (lane_map = SINGLE ? 1 : 2);
end;

function vl_of(l: lane_t; p: position_t): vl_t;
begin
  switch lane_map
    case PAIRED: return l + 2 * p;
    case SPLIT: return 2 * l + p;
  else
    return l;
  end;
end;

function lane_of(v: vl_t): lane_t;
begin
  switch lane_map
    case PAIRED: return v % 2;
    case SPLIT: return v / 2;
  else
    return v;
  end;
end;

function position_of(v: vl_t): position_t;
begin
  switch lane_map
    case PAIRED: return v / 2;
    case SPLIT: return v % 2;
  else
    return 0;
  end;
end;

function bank_of(v: vl_t; i: index_t): bank_t;
begin
  return (i + v) % 2;
end;

function address_of(v: vl_t; i: index_t): address_t;
begin
  return 2 * v + i / 2;
end;

function in_use(v: vl_t): boolean;
begin
  return lane_map != SINGLE | v < 2;
end;

-- words the VL would hold if a new block were merged now and nothing were read meanwhile
function words_after_block(v: vl_t): 0..RING+6;
var partial: 0..WORD_UNITS-1; words: 0..RING+6;
begin
  partial := table[v].partial;
  words := table[v].count;
  if merge.valid & merge.vl = v then
    words := words + merge.words;
  end;
  if marker.valid & marker.vl = v then
    words := words + (partial + BLOCK_UNITS) / WORD_UNITS;
    partial := (partial + BLOCK_UNITS) % WORD_UNITS;
  end;
  return words + (partial + BLOCK_UNITS) / WORD_UNITS;
end;

function input_allowed(c: choice_t): boolean;
begin
  if c = VLS then
    return true;
  end;
  if lane_map = SINGLE then
    return c < 2 & words_after_block(c) <= RING;
  end;
  return c = next_vl & words_after_block(c) <= RING;
end;

-- a read is waiting when the lane's filling group lacks the VL's word and the VL has one
function waiting(l: lane_t; p: position_t; b: bank_t): boolean;
var v: vl_t;
begin
  if p >= group_size() then
    return false;
  end;
  v := vl_of(l, p);
  return packer[l].slot[p] = EMPTY & table[v].count >= 1 & bank_of(v, table[v].read_pointer) = b;
end;

function is_fresh(l: lane_t; p: position_t; b: bank_t): boolean;
var v: vl_t;
begin
  v := vl_of(l, p);
  return waiting(l, p, b) & fresh[b].valid & fresh[b].vl = v &
         fresh[b].tag = table[v].read_pointer;
end;

-- the lane preference matters only when both lanes wait on a bank that has no fresh word
function contested(b: bank_t): boolean;
var waits: array[lane_t] of boolean;
begin
  for l: lane_t do
    waits[l] := false;
    for p: position_t do
      if is_fresh(l, p, b) then
        return false;
      end;
      waits[l] := waits[l] | waiting(l, p, b);
    end;
  end;
  return waits[0] & waits[1];
end;

-- the read a bank serves: lane * 2 + position, or 4 for none
function pick(b: bank_t; preferred: lane_t): pick_t;
var l: lane_t;
begin
  for k: 0..1 do
    for p: position_t do
      if is_fresh(k, p, b) then
        return 2 * k + p;
      end;
    end;
  end;
  for k: 0..1 do
    l := (preferred + k) % 2;
    for p: position_t do
      if waiting(l, p, b) then
        return 2 * l + p;
      end;
    end;
  end;
  return 4;
end;

procedure clear_word(var word: word_t);
begin
  word.valid := false;
  undefine word.vl;
  undefine word.tag;
end;

procedure clear_read(var data: read_t);
begin
  data.valid := false;
  undefine data.lane;
  undefine data.position;
  undefine data.tag;
end;

procedure clear_merge();
begin
  merge.valid := false;
  undefine merge.vl;
  undefine merge.words;
end;

procedure clear_marker();
begin
  marker.valid := false;
  undefine marker.vl;
end;

procedure add_deadline(l: lane_t; group: index_t);
begin
  if isundefined(packer[l].deadline[0].group) then
    packer[l].deadline[0].group := group;
    packer[l].deadline[0].left := LATENCY;
    packer[l].deadline[0].delayed := false;
  else
    assert isundefined(packer[l].deadline[1].group) "more than two groups timed on one lane";
    packer[l].deadline[1].group := group;
    packer[l].deadline[1].left := LATENCY;
    packer[l].deadline[1].delayed := false;
  end;
end;

procedure drop_deadline(l: lane_t);
begin
  packer[l].deadline[0] := packer[l].deadline[1];
  undefine packer[l].deadline[1];
end;

procedure core_edge(input: choice_t; preference: preference_t; room: array[lane_t] of boolean);
var
  served: array[bank_t] of pick_t;
  read_address: array[bank_t] of address_t;
  next_read: array[bank_t] of read_t;
  next_fresh: array[bank_t] of word_t;
  first_entry: array[lane_t] of boolean;
  entry_group: array[lane_t] of index_t;
  complete: boolean;
  waits: boolean;
  v: vl_t;
  i: index_t;
  b: bank_t;
  a: address_t;
  l: lane_t;
  p: position_t;
  total: 0..WORD_UNITS+BLOCK_UNITS;
begin
  for b: bank_t do
    served[b] := pick(b, preference[b]);
  end;

  -- FIFO write from the draining group
  for l: lane_t do
    first_entry[l] := false;
    if packer[l].draining & room[l] then
      first_entry[l] := packer[l].entry = 0;
      entry_group[l] := (packer[l].group + RING - 1) % RING;
      if packer[l].entry + 1 = group_size() then
        packer[l].draining := false;
        undefine packer[l].entry;
      else
        packer[l].entry := packer[l].entry + 1;
      end;
    end;
  end;

  -- group register capture
  for b: bank_t do
    if read_data[b].valid then
      l := read_data[b].lane;
      p := read_data[b].position;
      assert packer[l].slot[p] = READING "word captured into a position that did not ask for it";
      assert read_data[b].tag = packer[l].group "word captured into the wrong group";
      packer[l].slot[p] := FULL;
    end;
  end;

  -- residue read, one per bank
  for b: bank_t do
    clear_read(next_read[b]);
    undefine read_address[b];
    if served[b] != 4 then
      l := served[b] / 2;
      p := served[b] % 2;
      v := vl_of(l, p);
      i := table[v].read_pointer;
      a := address_of(v, i);
      assert bank_of(v, i) = b "read issued to the wrong bank";
      assert !isundefined(memory[b][a]) "read of a slot that holds no word";
      assert memory[b][a] = i "read returned a word out of order";
      next_read[b].valid := true;
      next_read[b].lane := l;
      next_read[b].position := p;
      next_read[b].tag := memory[b][a];
      undefine memory[b][a];
      read_address[b] := a;
      packer[l].slot[p] := READING;
      table[v].count := table[v].count - 1;
      table[v].read_pointer := (i + 1) % RING;
    end;
  end;

  -- ping-pong: a complete group starts draining once the other register is empty
  for l: lane_t do
    complete := true;
    for p: position_t do
      if p < group_size() & packer[l].slot[p] != FULL then
        complete := false;
      end;
    end;
    if complete & packer[l].draining then
      for k: 0..1 do
        if !isundefined(packer[l].deadline[k].group) then
          if packer[l].deadline[k].group = packer[l].group then
            packer[l].deadline[k].delayed := true;
          end;
        end;
      end;
    end;
    if complete & !packer[l].draining then
      packer[l].draining := true;
      packer[l].entry := 0;
      packer[l].group := (packer[l].group + 1) % RING;
      for p: position_t do
        if p < group_size() then
          packer[l].slot[p] := EMPTY;
        end;
      end;
    end;
  end;

  -- a group whose last word was written three edges ago, while the other register was free
  -- when that word was captured, writes its first entry now unless the FIFO is full
  for l: lane_t do
    if !isundefined(packer[l].deadline[0].group) then
      if first_entry[l] & entry_group[l] = packer[l].deadline[0].group then
        drop_deadline(l);
      elsif packer[l].deadline[0].left = 1 then
        assert !room[l] | packer[l].deadline[0].delayed "group's first entry later than edge 8";
        drop_deadline(l);
      end;
    end;
    for k: 0..1 do
      if !isundefined(packer[l].deadline[k].group) then
        assert packer[l].deadline[k].left > 1 "two groups of one lane due at one edge";
        packer[l].deadline[k].left := packer[l].deadline[k].left - 1;
      end;
    end;
  end;

  -- residue write from the merge register
  clear_word(next_fresh[0]);
  clear_word(next_fresh[1]);
  if merge.valid then
    v := merge.vl;
    for k: 1..2 do
      if k <= merge.words then
        i := table[v].write_pointer;
        b := bank_of(v, i);
        a := address_of(v, i);
        assert !next_fresh[b].valid "two words written to one bank at one edge";
        assert isundefined(memory[b][a]) "word written over a slot that is still occupied";
        if !isundefined(read_address[b]) then
          assert read_address[b] != a "slot read and written at one edge";
        end;
        memory[b][a] := i;

        -- the block's first bit is in its first word
        if k = 1 & table[v].count = 0 then
          l := lane_of(v);
          p := position_of(v);
          waits := packer[l].slot[p] = EMPTY & packer[l].group = memory[b][a];
          for q: position_t do
            if q < group_size() & q != p & packer[l].slot[q] = EMPTY then
              waits := false;
            end;
          end;
          if waits then
            add_deadline(l, memory[b][a]);
          end;
        end;

        next_fresh[b].valid := true;
        next_fresh[b].vl := v;
        next_fresh[b].tag := memory[b][a];
        table[v].count := table[v].count + 1;
        table[v].write_pointer := (i + 1) % RING;
      end;
    end;
  end;

  -- shift-merge
  clear_merge();
  if marker.valid then
    v := marker.vl;
    total := table[v].partial + BLOCK_UNITS;
    merge.valid := true;
    merge.vl := v;
    merge.words := total / WORD_UNITS;
    table[v].partial := total % WORD_UNITS;
  end;

  -- next block from the marker register
  clear_marker();
  if input != VLS then
    marker.valid := true;
    marker.vl := input;
    if lane_map != SINGLE then
      next_vl := (next_vl + 1) % VLS;
    end;
  end;

  fresh := next_fresh;
  read_data := next_read;
end;

ruleset input: choice_t; preferred0: lane_t; preferred1: lane_t; room0: boolean; room1: boolean do
  rule "core clock edge"
    input_allowed(input) &
    (room0 | packer[0].draining) & (room1 | packer[1].draining) &
    (preferred0 = 0 | contested(0)) & (preferred1 = 0 | contested(1))
  ==>
  var preference: preference_t; room: array[lane_t] of boolean;
  begin
    preference[0] := preferred0;
    preference[1] := preferred1;
    room[0] := room0;
    room[1] := room1;
    core_edge(input, preference, room);
  end;
end;

ruleset m: map_t do
  startstate "reset"
  begin
    lane_map := m;
    next_vl := 0;
    clear_marker();
    clear_merge();
    for v: vl_t do
      table[v].write_pointer := 0;
      table[v].read_pointer := 0;
      table[v].count := 0;
      table[v].partial := 0;
    end;
    for b: bank_t do
      for a: address_t do
        undefine memory[b][a];
      end;
      clear_word(fresh[b]);
      clear_read(read_data[b]);
    end;
    for l: lane_t do
      packer[l].group := 0;
      for p: position_t do
        if p < group_size() then
          packer[l].slot[p] := EMPTY;
        else
          undefine packer[l].slot[p];
        end;
      end;
      packer[l].draining := false;
      undefine packer[l].entry;
      undefine packer[l].deadline[0];
      undefine packer[l].deadline[1];
    end;
  end;
end;

invariant "pointers and count agree"
  forall v: vl_t do
    (table[v].write_pointer + RING - table[v].read_pointer) % RING = table[v].count % RING
  end;

invariant "unused VLs stay empty"
  forall v: vl_t do in_use(v) | (table[v].count = 0 & table[v].partial = 0) end;

-- a draining group can be held there by a FIFO without room, so both lanes can always get
-- one at the same time unless a lane is stuck
liveness "both lanes keep completing groups"
  packer[0].draining & packer[1].draining;

cover "two lanes wait on one bank"
  exists b: bank_t do contested(b) end;

cover "a fresh word takes a bank another lane waits on"
  exists b: bank_t do exists p: position_t do exists q: position_t do
    (is_fresh(0, p, b) & waiting(1, q, b)) | (is_fresh(1, p, b) & waiting(0, q, b))
  end end end;

cover "a complete group waits for the other register"
  exists l: lane_t do
    packer[l].draining & forall p: position_t do p >= group_size() | packer[l].slot[p] = FULL end
  end;

cover "a merge gives two words"
  merge.valid & merge.words = 2;

cover "a group is timed from its last word"
  exists l: lane_t do !isundefined(packer[l].deadline[0].group) end;
