-- one port and its encoder, one core clock edge per rule
-- a block is 3 units and a residue word 2 (for 66 and 64 bits), so a merge gives one or two words
-- and a credit is earned per 3 units read. WIDE is 100G cut to two VLs (one per slice and lane, two
-- credit lines, markers), NARROW is 25G on line 0 (VL 0, lane 0, no markers).
-- left out: BIP and marker contents, lane maps, bank conflicts and FIFO levels (a lane may read
-- whenever it has a word), resets, an encoder that sends without a credit, other ports.
-- the lanes of a port drain at one rate, so one lane runs at most LANE_SKEW words ahead.

const
  BLOCK_UNITS: 3;
  WORD_UNITS: 2;
  VLS: 2;
  WIDE_CREDITS: 3;
  NARROW_CREDITS: 2;
  RESIDUE_WORDS: 7;
  LANE_SKEW: 2;
  MAX_PERIOD: 2;
  CONFIG_EVENTS: 5;

type
  line_t: 0..1;
  slice_t: 0..1;
  mode_t: enum { WIDE, NARROW };
  credit_t: 0..2*WIDE_CREDITS;
  owed_t: -VLS..2*WIDE_CREDITS;
  period_t: 1..MAX_PERIOD;
  round_t: 0..MAX_PERIOD*VLS;
  kind_t: enum { DATA, MARKER };
  stage_t: record
    valid: boolean;
    kind: kind_t;
    live: boolean;
  end;
  words_t: record
    valid: boolean;
    words: 1..2;
    live: boolean;
  end;

var
  -- register station
  cfg_enable: boolean;
  cfg_mode: mode_t;
  cfg_period: period_t;
  events_left: 0..CONFIG_EVENTS;
  cfg_written: boolean;

  -- encoder and the wires between
  encoder_credits: array[line_t] of credit_t;
  credit_pulse: array[line_t] of boolean;
  port_valid: array[line_t] of boolean;
  retime_valid: array[line_t] of boolean;

  -- port control in the ingress
  active: boolean;
  period: period_t;
  outstanding: array[line_t] of credit_t;
  owed: owed_t;
  issued: round_t;
  accepted: round_t;
  pointer: 0..VLS-1;
  tokens_due: boolean;
  remainder: 0..BLOCK_UNITS-1;

  -- slices
  steer: array[slice_t] of stage_t;
  marker: array[slice_t] of stage_t;
  merge: array[slice_t] of words_t;
  partial: array[slice_t] of 0..WORD_UNITS-1;
  residue: array[slice_t] of 0..RESIDUE_WORDS;
  lead: -LANE_SKEW..LANE_SKEW;
  drain: words_t;

function owns_line(l: line_t): boolean;
begin
  return cfg_mode = WIDE | l = 0;
end;

function owns_slice(s: slice_t): boolean;
begin
  return cfg_mode = WIDE | s = 0;
end;

function initial_credits(l: line_t): credit_t;
begin
  if cfg_mode = WIDE then
    return WIDE_CREDITS;
  end;
  return (l = 0 ? NARROW_CREDITS : 0);
end;

function port_credits(): credit_t;
begin
  return (cfg_mode = WIDE ? 2 * WIDE_CREDITS : NARROW_CREDITS);
end;

function port_outstanding(): credit_t;
var sum: 0..4*WIDE_CREDITS;
begin
  sum := 0;
  for l: line_t do
    if owns_line(l) then
      sum := sum + outstanding[l];
    end;
  end;
  return sum;
end;

function pulse(l: line_t): 0..1;
begin
  return (credit_pulse[l] ? 1 : 0);
end;

function can_send(l: line_t): boolean;
begin
  return encoder_credits[l] + pulse(l) >= 1;
end;

function can_read(s: slice_t): boolean;
begin
  return active & owns_slice(s) & residue[s] >= 1;
end;

-- most words of one VL in the residue and the merge register: its share of the credits plus one
-- marker, and half the lane skew (credits earned by the leading lane go to every VL)
function budget(): 0..RESIDUE_WORDS;
begin
  if cfg_mode = WIDE then
    return BLOCK_UNITS * (2 * WIDE_CREDITS / VLS + 1) / WORD_UNITS + LANE_SKEW / 2;
  end;
  return BLOCK_UNITS * NARROW_CREDITS / WORD_UNITS;
end;

function stored_words(s: slice_t): 0..RESIDUE_WORDS+2;
begin
  return residue[s] + ((merge[s].valid & merge[s].live) ? merge[s].words : 0);
end;

function period_blocks(): round_t;
begin
  return period * VLS;
end;

procedure empty_stage(var stage: stage_t);
begin
  stage.valid := false;
  undefine stage.kind;
  undefine stage.live;
end;

procedure empty_words(var stage: words_t);
begin
  stage.valid := false;
  undefine stage.words;
  undefine stage.live;
end;

procedure load_stage(var stage: stage_t; kind: kind_t);
begin
  stage.valid := true;
  stage.kind := kind;
  stage.live := true;
end;

function stage_units(stage: stage_t): 0..BLOCK_UNITS;
begin
  return ((stage.valid & stage.live) ? BLOCK_UNITS : 0);
end;

function words_units(stage: words_t): 0..2*WORD_UNITS;
begin
  return ((stage.valid & stage.live) ? stage.words * WORD_UNITS : 0);
end;

function held_units(): 0..64;
var sum: 0..64;
begin
  sum := remainder;
  if drain.valid & drain.live then
    sum := sum + drain.words * WORD_UNITS;
  end;
  for s: slice_t do
    sum := sum + stage_units(steer[s]) + stage_units(marker[s]) + words_units(merge[s]);
    sum := sum + residue[s] * WORD_UNITS + partial[s];
  end;
  return sum;
end;

procedure core_edge(send0: boolean; send1: boolean; read0: boolean; read1: boolean);
var
  open: boolean;
  send: array[line_t] of boolean;
  read: array[slice_t] of boolean;
  accept: array[line_t] of boolean;
  accepts: 0..2;
  next_outstanding: array[line_t] of credit_t;
  next_steer: array[slice_t] of stage_t;
  next_merge: array[slice_t] of words_t;
  next_partial: array[slice_t] of 0..WORD_UNITS-1;
  next_residue: array[slice_t] of 0..RESIDUE_WORDS;
  next_pulse: array[line_t] of boolean;
  next_owed: owed_t;
  next_issued: round_t;
  next_accepted: round_t;
  next_tokens_due: boolean;
  next_remainder: 0..BLOCK_UNITS-1;
  next_pointer: 0..VLS-1;
  next_active: boolean;
  reads: 0..2;
  room: round_t;
  issue: 0..2;
  units: 0..2*BLOCK_UNITS;
  total: 0..2*WORD_UNITS;
  target: slice_t;
begin
  open := active & cfg_enable;
  cfg_written := false;
  send[0] := send0;
  send[1] := send1;
  read[0] := read0;
  read[1] := read1;

  -- steering: acceptance and discard
  accepts := 0;
  for l: line_t do
    next_outstanding[l] := outstanding[l];
    accept[l] := false;
    if retime_valid[l] then
      assert outstanding[l] > 0 "block arrived on a line without an outstanding credit";
      next_outstanding[l] := outstanding[l] - 1;
      if open & owns_line(l) then
        accept[l] := true;
        accepts := accepts + 1;
      end;
    end;
  end;

  for s: slice_t do
    empty_stage(next_steer[s]);
  end;
  next_pointer := pointer;
  next_accepted := accepted;
  next_issued := issued;
  next_owed := owed;
  next_tokens_due := false;

  -- a marker round that falls due as the port closes is dropped, or its tokens
  -- would reach the merge after a re-enable one cycle later
  if tokens_due & open then
    assert accepts = 0 "data block arrived during the marker round";
    for s: slice_t do
      load_stage(next_steer[s], MARKER);
    end;
    next_owed := next_owed - VLS;
    next_accepted := 0;
    next_issued := 0;
  end;

  if accepts > 0 then
    if cfg_mode = NARROW then
      load_stage(next_steer[0], DATA);
    else
      target := pointer;
      for l: line_t do
        if accept[l] then
          load_stage(next_steer[target], DATA);
          target := (target + 1) % VLS;
        end;
      end;
      next_pointer := target;
      assert accepted + accepts <= period_blocks() "data block accepted past the end of the period";
      next_accepted := accepted + accepts;
      next_tokens_due := next_accepted = period_blocks();
    end;
  end;

  -- credit issue, one per line per cycle
  issue := 0;
  if open & owed > 0 then
    if cfg_mode = NARROW then
      issue := 1;
    else
      room := period_blocks() - issued;
      if owed < room then
        room := owed;
      end;
      issue := (room > 2 ? 2 : room);
    end;
  end;
  next_pulse[0] := false;
  next_pulse[1] := false;
  if issue = 2 then
    next_pulse[0] := true;
    next_pulse[1] := true;
  elsif issue = 1 then
    if cfg_mode = WIDE & outstanding[1] < outstanding[0] then
      next_pulse[1] := true;
    else
      next_pulse[0] := true;
    end;
  end;
  next_owed := next_owed - issue;
  if cfg_mode = WIDE then
    next_issued := next_issued + issue;
  end;
  for l: line_t do
    if next_pulse[l] then
      next_outstanding[l] := next_outstanding[l] + 1;
    end;
  end;

  -- drain credits from the slices' registered counts
  next_remainder := remainder;
  if drain.valid & active then
    assert drain.live "drain of an earlier configuration credited to the port";
    units := remainder + drain.words * WORD_UNITS;
    next_owed := next_owed + units / BLOCK_UNITS;
    next_remainder := units % BLOCK_UNITS;
  end;

  -- merge, residue write and lane reads
  reads := 0;
  for s: slice_t do
    empty_words(next_merge[s]);
    next_partial[s] := partial[s];
    next_residue[s] := residue[s];
    if marker[s].valid & active then
      assert marker[s].live "block of an earlier configuration merged into the port";
      total := partial[s] + BLOCK_UNITS;
      next_merge[s].valid := true;
      next_merge[s].words := total / WORD_UNITS;
      next_merge[s].live := true;
      next_partial[s] := total % WORD_UNITS;
    end;
    if read[s] then
      next_residue[s] := next_residue[s] - 1;
      reads := reads + 1;
    end;
    if merge[s].valid & active then
      assert merge[s].live "words of an earlier configuration written for the port";
      assert next_residue[s] + merge[s].words <= RESIDUE_WORDS "residue overflow";
      next_residue[s] := next_residue[s] + merge[s].words;
    end;
  end;
  if cfg_mode = WIDE then
    lead := lead + (read[0] ? 1 : 0) - (read[1] ? 1 : 0);
  end;

  -- activation
  next_active := false;
  if cfg_enable then
    next_active := active;
    if !active then
      next_active := true;
      for l: line_t do
        if owns_line(l) & outstanding[l] > initial_credits(l) then
          next_active := false;
        end;
      end;
      -- credits the encoder still holds belong to the first period, so they must fit in it
      if cfg_mode = WIDE & port_outstanding() > cfg_period * VLS then
        next_active := false;
      end;
    end;
  end;

  -- encoder and ingress registers
  for l: line_t do
    encoder_credits[l] := encoder_credits[l] + pulse(l) - (send[l] ? 1 : 0);
    retime_valid[l] := port_valid[l];
    port_valid[l] := send[l];
    credit_pulse[l] := next_pulse[l];
    outstanding[l] := next_outstanding[l];
  end;

  marker := steer;
  steer := next_steer;
  merge := next_merge;
  partial := next_partial;
  residue := next_residue;
  if reads > 0 then
    drain.valid := true;
    drain.words := reads;
    drain.live := true;
  else
    empty_words(drain);
  end;

  owed := next_owed;
  issued := next_issued;
  accepted := next_accepted;
  tokens_due := next_tokens_due;
  remainder := next_remainder;
  pointer := next_pointer;

  if next_active & !active then
    owed := port_credits() - port_outstanding();
    period := cfg_period;
    pointer := 0;
    issued := (cfg_mode = WIDE ? port_outstanding() : 0);
    accepted := 0;
    tokens_due := false;
    remainder := 0;
    lead := 0;
    for s: slice_t do
      partial[s] := 0;
      residue[s] := 0;
    end;
  end;

  -- a port that goes inactive abandons whatever it has in flight
  if active & !next_active then
    for s: slice_t do
      if steer[s].valid then steer[s].live := false; end;
      if marker[s].valid then marker[s].live := false; end;
      if merge[s].valid then merge[s].live := false; end;
    end;
    if drain.valid then drain.live := false; end;
  end;
  active := next_active;
end;

ruleset send0: boolean; send1: boolean; read0: boolean; read1: boolean do
  rule "core clock edge"
    (!send0 | can_send(0)) & (!send1 | can_send(1)) &
    (!read0 | can_read(0)) & (!read1 | can_read(1)) &
    (cfg_mode = NARROW | (lead + (read0 ? 1 : 0) - (read1 ? 1 : 0) <= LANE_SKEW &
                          lead + (read0 ? 1 : 0) - (read1 ? 1 : 0) >= -LANE_SKEW))
  ==>
  begin
    core_edge(send0, send1, read0, read1);
  end;
end;

ruleset mode: mode_t; p: period_t do
  rule "enable"
    !cfg_enable & !cfg_written & events_left >= 1
  ==>
  begin
    cfg_enable := true;
    cfg_mode := mode;
    cfg_period := p;
    cfg_written := true;
    events_left := events_left - 1;
  end;
end;

rule "disable"
  cfg_enable & !cfg_written & events_left >= 2
==>
begin
  cfg_enable := false;
  cfg_written := true;
  events_left := events_left - 1;
end;

startstate "reset"
begin
  cfg_enable := false;
  cfg_mode := WIDE;
  cfg_period := MAX_PERIOD;
  events_left := CONFIG_EVENTS;
  cfg_written := false;
  for l: line_t do
    encoder_credits[l] := 0;
    credit_pulse[l] := false;
    port_valid[l] := false;
    retime_valid[l] := false;
    outstanding[l] := 0;
  end;
  active := false;
  period := MAX_PERIOD;
  owed := 0;
  issued := 0;
  accepted := 0;
  pointer := 0;
  tokens_due := false;
  remainder := 0;
  for s: slice_t do
    empty_stage(steer[s]);
    empty_stage(marker[s]);
    empty_words(merge[s]);
    partial[s] := 0;
    residue[s] := 0;
  end;
  lead := 0;
  empty_words(drain);
end;

invariant "outstanding matches the encoder's credits and what is in flight"
  forall l: line_t do
    outstanding[l] = encoder_credits[l] + pulse(l) + (port_valid[l] ? 1 : 0) + (retime_valid[l] ? 1 : 0)
  end;

invariant "a VL never holds more than its share of the credits"
  active -> forall s: slice_t do owns_slice(s) -> stored_words(s) <= budget() end;

invariant "credits are conserved while the port is active"
  active -> BLOCK_UNITS * (port_outstanding() + owed) + held_units() = BLOCK_UNITS * port_credits();

liveness "the port keeps accepting"
  active & cfg_enable & exists l: line_t do retime_valid[l] & owns_line(l) end;

cover "a narrow port waits for the encoder to spend a wide port's credits"
  cfg_enable & !active & cfg_mode = NARROW & outstanding[0] > NARROW_CREDITS;

cover "a wide port waits for held credits to fit in its first period"
  cfg_enable & !active & cfg_mode = WIDE & port_outstanding() > cfg_period * VLS &
  forall l: line_t do outstanding[l] <= WIDE_CREDITS end;

cover "marker round"
  active & tokens_due;
