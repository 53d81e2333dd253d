-- CONSTANTS

const
  TARGETS: 2;
  CFG_CREDITS: 2;
  LINE_WORDS: 3;
  LINE_CREDITS: 2;
  WINDOWS: 3;
  WRITE_TARGETS: 1;             -- targets that get grid and motion words
  GATHER_WAITS_FOR_LINE: true;  -- a gather starts only once the previous line has left

-- TYPES

type
  target_t: 0..TARGETS-1;
  bit_t: 0..1;
  pulse_t: 0..WINDOWS-1;        -- pulse number mod 3, also its window
  word_index_t: 0..LINE_WORDS-1;
  cfg_count_t: 0..CFG_CREDITS;
  line_count_t: 0..LINE_CREDITS;
  age_t: 0..2;                  -- whole periods of 512 cycles since the pulse was taken

  cfg_kind_t: enum { GRID_WORD, MOTION_WORD, START_WORD };

  cfg_word_t: record
    kind: cfg_kind_t;
    data: bit_t;                -- grid or motion word
    want_grid: bit_t;           -- start word: grid the pulse must see
    want_motion: bit_t;         -- start word: motion the pulse must see
    pulse: pulse_t;             -- start word
  end;

  cfg_link_t: record
    credits: cfg_count_t;       -- at the intake
    words: array [0..CFG_CREDITS-1] of cfg_word_t;
    count: cfg_count_t;         -- words on the wires and in the receive buffer
    returning: cfg_count_t;     -- credits on their way back
    grid: bit_t;                -- what the host has written
    motion: bit_t;
  end;

  line_word_t: record
    pulse: pulse_t;
    index: word_index_t;
  end;

  line_link_t: record
    credits: line_count_t;      -- at the partition
    words: array [0..LINE_CREDITS-1] of line_word_t;
    count: line_count_t;        -- words on the wires and in the top's receiver
    returning: line_count_t;
  end;

  partition_t: record
    grid: bit_t;
    motion: bit_t;
    gathering: boolean;
    step: word_index_t;
    pulse: pulse_t;
    want_grid: bit_t;
    sending: boolean;
    send_index: word_index_t;
    line_pulse: pulse_t;
    written: array [word_index_t] of boolean;   -- written and not yet sent
  end;

  window_t: record
    busy: boolean;
    age: age_t;
  end;

-- STATE

var
  cfg: array [target_t] of cfg_link_t;
  part: array [target_t] of partition_t;
  line: array [target_t] of line_link_t;
  window: array [pulse_t] of window_t;
  next_pulse: pulse_t;
  undrained: 0..WINDOWS;        -- pulses taken whose lines are not all popped
  drain_pulse: pulse_t;
  drain_target: target_t;
  draining: boolean;
  drain_index: word_index_t;

-- HELPERS

function older(p: pulse_t): pulse_t;
begin
  return (p + WINDOWS - 1) % WINDOWS;
end;

-- Pulses in flight are consecutive, so the one just before p is in
-- flight unless p is the oldest.
function has_older(p: pulse_t): boolean;
var in_flight: 0..WINDOWS;
begin
  in_flight := 0;
  for w: pulse_t do
    if window[w].busy then
      in_flight := in_flight + 1;
    end;
  end;
  return p != (next_pulse + WINDOWS - in_flight) % WINDOWS;
end;

function line_empty(t: target_t): boolean;
begin
  return !part[t].sending & forall k: word_index_t do !part[t].written[k] end;
end;

-- Every line word of pulse p has been popped.
function drained(p: pulse_t): boolean;
var distance: 0..WINDOWS-1;
begin
  distance := (p + WINDOWS - drain_pulse) % WINDOWS;
  return undrained = 0 | distance >= undrained;
end;

procedure cfg_push(t: target_t; w: cfg_word_t);
begin
  assert cfg[t].credits > 0 "configuration word sent without a credit";
  if cfg[t].count = CFG_CREDITS then
    error "configuration word arrives at a full receive buffer";
  end;
  cfg[t].words[cfg[t].count] := w;
  cfg[t].count := cfg[t].count + 1;
  cfg[t].credits := cfg[t].credits - 1;
end;

procedure cfg_pop(t: target_t);
begin
  for i: 0..CFG_CREDITS-2 do
    if i + 1 < cfg[t].count then
      cfg[t].words[i] := cfg[t].words[i + 1];
    end;
  end;
  undefine cfg[t].words[cfg[t].count - 1];
  cfg[t].count := cfg[t].count - 1;
  if cfg[t].returning = CFG_CREDITS then
    error "configuration credit returned past the buffer depth";
  end;
  cfg[t].returning := cfg[t].returning + 1;
end;

procedure line_pop(t: target_t);
begin
  for i: 0..LINE_CREDITS-2 do
    if i + 1 < line[t].count then
      line[t].words[i] := line[t].words[i + 1];
    end;
  end;
  undefine line[t].words[line[t].count - 1];
  line[t].count := line[t].count - 1;
  if line[t].returning = LINE_CREDITS then
    error "line credit returned past the receiver depth";
  end;
  line[t].returning := line[t].returning + 1;
end;

-- START

startstate "after reset"
  undefine cfg;
  undefine part;
  undefine line;
  for t: target_t do
    cfg[t].credits := CFG_CREDITS;
    cfg[t].count := 0;
    cfg[t].returning := 0;
    cfg[t].grid := 0;
    cfg[t].motion := 0;
    part[t].grid := 0;
    part[t].motion := 0;
    part[t].gathering := false;
    part[t].sending := false;
    for k: word_index_t do
      part[t].written[k] := false;
    end;
    line[t].credits := LINE_CREDITS;
    line[t].count := 0;
    line[t].returning := 0;
  end;
  for w: pulse_t do
    window[w].busy := false;
    undefine window[w].age;
  end;
  next_pulse := 0;
  undrained := 0;
  drain_pulse := 0;
  drain_target := 0;
  draining := false;
  undefine drain_index;
end;

-- INTAKE: WRITES

ruleset t: target_t; d: bit_t do
  rule "grid write word"
    cfg[t].credits > 0 & t < WRITE_TARGETS
  ==>
  var w: cfg_word_t;
  begin
    undefine w;
    w.kind := GRID_WORD;
    w.data := d;
    cfg_push(t, w);
    cfg[t].grid := d;
  end;

  rule "motion write word"
    cfg[t].credits > 0 & t < WRITE_TARGETS
  ==>
  var w: cfg_word_t;
  begin
    undefine w;
    w.kind := MOTION_WORD;
    w.data := d;
    cfg_push(t, w);
    cfg[t].motion := d;
  end;
end;

-- INTAKE: DESCRIPTOR

-- The intake takes a descriptor only when every link has a credit and the
-- youngest pulse is at least 512 cycles old.
rule "pulse start on every link"
  (forall t: target_t do cfg[t].credits > 0 end)
  & (forall w: pulse_t do !window[w].busy | window[w].age >= 1 end)
==>
var w: cfg_word_t;
begin
  if window[next_pulse].busy then
    error "descriptor taken while its window still holds an older pulse";
  end;
  window[next_pulse].busy := true;
  window[next_pulse].age := 0;
  for t: target_t do
    undefine w;
    w.kind := START_WORD;
    w.want_grid := cfg[t].grid;
    w.want_motion := cfg[t].motion;
    w.pulse := next_pulse;
    cfg_push(t, w);
    cfg[t].motion := 1 - cfg[t].motion;
  end;
  next_pulse := (next_pulse + 1) % WINDOWS;
  undrained := undrained + 1;
end;

ruleset t: target_t do
  rule "configuration credit arrives"
    cfg[t].returning > 0
  ==>
  begin
    if cfg[t].credits = CFG_CREDITS then
      error "configuration credit arrives at a full counter";
    end;
    cfg[t].credits := cfg[t].credits + 1;
    cfg[t].returning := cfg[t].returning - 1;
  end;
end;

-- PARTITION

ruleset t: target_t do
  -- Words behind a pulse start wait in the buffer until its gather ends.
  rule "take configuration word"
    cfg[t].count > 0 & !part[t].gathering
  ==>
  var w: cfg_word_t;
  begin
    w := cfg[t].words[0];
    switch w.kind
    case GRID_WORD:
      part[t].grid := w.data;
    case MOTION_WORD:
      part[t].motion := w.data;
    case START_WORD:
      if part[t].motion != w.want_motion then
        error "pulse latched motion other than the words ahead of it";
      end;
      part[t].motion := 1 - part[t].motion;
      part[t].gathering := true;
      part[t].step := 0;
      part[t].pulse := w.pulse;
      part[t].want_grid := w.want_grid;
    end;
    cfg_pop(t);
  end;

  rule "gather step"
    part[t].gathering
    & (part[t].step != 0 | !GATHER_WAITS_FOR_LINE | line_empty(t))
  ==>
  var k: word_index_t;
  begin
    k := part[t].step;
    if part[t].grid != part[t].want_grid then
      error "gather read a grid other than the words ahead of its pulse";
    end;
    if part[t].written[k] then
      error "gather overwrote a line word not yet sent";
    end;
    part[t].written[k] := true;
    part[t].line_pulse := part[t].pulse;
    if k = LINE_WORDS - 1 then
      part[t].gathering := false;
      undefine part[t].step;
      undefine part[t].pulse;
      undefine part[t].want_grid;
      part[t].sending := true;
      part[t].send_index := 0;
    else
      part[t].step := k + 1;
    end;
  end;

  rule "send line word"
    part[t].sending & line[t].credits > 0
  ==>
  var k: word_index_t;
  begin
    k := part[t].send_index;
    if !part[t].written[k] then
      error "line word sent before it was written";
    end;
    if line[t].count = LINE_CREDITS then
      error "line word arrives at a full receiver";
    end;
    line[t].words[line[t].count].pulse := part[t].line_pulse;
    line[t].words[line[t].count].index := k;
    line[t].count := line[t].count + 1;
    line[t].credits := line[t].credits - 1;
    part[t].written[k] := false;
    if k = LINE_WORDS - 1 then
      part[t].sending := false;
      undefine part[t].send_index;
      undefine part[t].line_pulse;
    else
      part[t].send_index := k + 1;
    end;
  end;

  rule "line credit arrives"
    line[t].returning > 0
  ==>
  begin
    if line[t].credits = LINE_CREDITS then
      error "line credit arrives at a full counter";
    end;
    line[t].credits := line[t].credits + 1;
    line[t].returning := line[t].returning - 1;
  end;
end;

-- SEQUENCER

-- A target is started once its receiver holds a full credit's worth of words.
rule "start draining a target"
  !draining & undrained > 0 & line[drain_target].count = LINE_CREDITS
==>
begin
  draining := true;
  drain_index := 0;
end;

rule "pop line word into the window"
  draining & line[drain_target].count > 0
==>
var head: line_word_t;
begin
  head := line[drain_target].words[0];
  if head.pulse != drain_pulse then
    error "line word of another pulse popped";
  end;
  if head.index != drain_index then
    error "line word popped out of order";
  end;
  if !window[drain_pulse].busy then
    error "line word for a window that holds no pulse";
  end;
  if window[drain_pulse].age = 2 then
    error "line word added to a window being read out";
  end;
  line_pop(drain_target);
  if drain_index = LINE_WORDS - 1 then
    draining := false;
    undefine drain_index;
    if drain_target = TARGETS - 1 then
      drain_target := 0;
      drain_pulse := (drain_pulse + 1) % WINDOWS;
      undrained := undrained - 1;
    else
      drain_target := drain_target + 1;
    end;
  else
    drain_index := drain_index + 1;
  end;
end;

-- WINDOW MANAGER

-- A pulse ages by 512 cycles at a time, the older pulse first. Readout
-- (age 2) starts only when its work is done, which is the 700-cycle work
-- budget taken as given here.
ruleset w: pulse_t do
  rule "pulse ages by 512 cycles"
    window[w].busy
    & (!has_older(w) | window[older(w)].age >= window[w].age + 2)
    & (window[w].age != 1 | drained(w))
  ==>
  begin
    if window[w].age = 2 then
      if !drained(w) then
        error "echo read out before its last line word was added";
      end;
      window[w].busy := false;
      undefine window[w].age;
    else
      window[w].age := window[w].age + 1;
    end;
  end;
end;

-- PROPERTIES

invariant "configuration credits conserved"
  forall t: target_t do
    cfg[t].credits + cfg[t].count + cfg[t].returning = CFG_CREDITS
  end;

invariant "line credits conserved"
  forall t: target_t do
    line[t].credits + line[t].count + line[t].returning = LINE_CREDITS
  end;

invariant "every pulse still to drain owns its window"
  forall i: 0..WINDOWS-1 do
    i >= undrained | window[(drain_pulse + i) % WINDOWS].busy
  end;
