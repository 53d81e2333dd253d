-- CONSTANTS

const
  ADDRESSES: 4;                 -- window words
  BINS: 4;                      -- line length
  TARGETS: 2;
  GAP: 8;                       -- least idle cycles between two targets' bins
  DELAY_MIN: -1;
  DELAY_MAX: 2;
  LIMIT: 1;                     -- saturation bound, standing in for sat16
  ZERO_DELAY: 2;                -- register stages between a readout read and its zero write

-- TYPES

type
  address_t: 0..ADDRESSES-1;
  wide_address_t: DELAY_MIN..DELAY_MAX+BINS-1;
  delay_t: DELAY_MIN..DELAY_MAX;
  bin_index_t: 0..BINS-1;
  target_t: 0..TARGETS-1;
  sample_t: -LIMIT..LIMIT;
  sum_t: -2*LIMIT..2*LIMIT;
  gap_t: 0..GAP;

  stage_t: record
    valid: boolean;
    address: address_t;
    value: sample_t;            -- profile sample, on the write port the sum
    data: sample_t;             -- read data
    expected: sample_t;         -- sum the write must carry
    target: target_t;
  end;

  phase_t: enum { ACCUMULATE, DRAIN, READOUT };

-- STATE

var
  memory: array [address_t] of sample_t;
  reference: array [address_t] of sample_t;    -- window as the model computes it
  last_target: array [address_t] of target_t;  -- last writer in this pulse

  phase: phase_t;
  sending: boolean;
  source_target: target_t;
  source_index: bin_index_t;
  source_delay: delay_t;
  gap: gap_t;

  input: stage_t;               -- accumulator input register, drives the read port
  read: stage_t;                -- macro read data
  output: stage_t;              -- registered macro output
  write: stage_t;               -- write port register

  readout_address: address_t;
  readout_reading: boolean;
  zero_pipe: array [1..ZERO_DELAY] of stage_t;

-- HELPERS

-- BINS = 4, so two address bits are swapped
function bitrev(i: bin_index_t): bin_index_t;
begin
  return (i % 2) * 2 + (i / 2);
end;

function saturate(v: sum_t): sample_t;
begin
  if v > LIMIT then
    return LIMIT;
  elsif v < -LIMIT then
    return -LIMIT;
  else
    return v;
  end;
end;

procedure idle_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

-- The read samples its address and the write lands at the same edge. The
-- macro has no conflict handling, so the two must never name one address.
procedure macro_edge(var next_read: stage_t; from: stage_t);
begin
  if from.valid & write.valid & write.address = from.address then
    error "read and write of one address in one cycle";
  end;
  next_read := from;
  if from.valid then
    next_read.data := memory[from.address];
  end;
  if write.valid then
    memory[write.address] := write.value;
  end;
end;

procedure check_write();
begin
  if write.valid then
    if write.value != write.expected then
      error "write carries a sum that missed an earlier write";
    end;
    if !isundefined(last_target[write.address]) then
      if last_target[write.address] > write.target then
        error "writes to one address out of target order";
      end;
    end;
    last_target[write.address] := write.target;
  end;
end;

-- One core clock edge of the read-add-write pipeline with next entering
-- the input register.
procedure accumulate_edge(next: stage_t);
var next_read: stage_t;
    next_write: stage_t;
begin
  check_write();
  macro_edge(next_read, input);

  idle_stage(next_write);
  if output.valid then
    next_write := output;
    next_write.value := saturate(output.data + output.value);
    undefine next_write.data;
  end;

  write := next_write;
  output := read;
  read := next_read;
  input := next;

  if phase = DRAIN & !input.valid & !read.valid & !output.valid & !write.valid then
    phase := READOUT;
    readout_address := 0;
    readout_reading := true;
  end;
end;

-- Bin source_index of the current line enters, clipped to the window.
procedure send_bin(value: sample_t);
var next: stage_t;
    wide: wide_address_t;
begin
  idle_stage(next);
  wide := source_delay + bitrev(source_index);
  if wide >= 0 & wide < ADDRESSES then
    next.valid := true;
    next.address := wide;
    next.value := value;
    reference[wide] := saturate(reference[wide] + value);
    next.expected := reference[wide];
    next.target := source_target;
  end;

  if source_index = BINS - 1 then
    sending := false;
    undefine source_index;
    undefine source_delay;
    gap := GAP;
    if source_target = TARGETS - 1 then
      source_target := 0;
      phase := DRAIN;
    else
      source_target := source_target + 1;
    end;
  else
    source_index := source_index + 1;
  end;

  accumulate_edge(next);
end;

-- START

startstate "windows zeroed"
  for a: address_t do
    memory[a] := 0;
    reference[a] := 0;
    undefine last_target[a];
  end;
  phase := ACCUMULATE;
  sending := false;
  source_target := 0;
  undefine source_index;
  undefine source_delay;
  gap := 0;
  idle_stage(input);
  idle_stage(read);
  idle_stage(output);
  idle_stage(write);
  undefine readout_address;
  undefine readout_reading;
  for i: 1..ZERO_DELAY do
    idle_stage(zero_pipe[i]);
  end;
end;

-- ACCUMULATION

-- Each rule is one core clock edge. The sequencer leaves at least GAP idle
-- cycles between two lines and may leave more.
rule "idle edge"
  phase = DRAIN | (phase = ACCUMULATE & !sending)
==>
var idle: stage_t;
begin
  if gap > 0 then
    gap := gap - 1;
  end;
  idle_stage(idle);
  accumulate_edge(idle);
end;

ruleset delay: delay_t; value: sample_t do
  rule "first bin of a line"
    phase = ACCUMULATE & !sending & gap = 0 & value != 0
  ==>
  begin
    sending := true;
    source_index := 0;
    source_delay := delay;
    send_bin(value);
  end;
end;

ruleset value: sample_t do
  rule "next bin of a line"
    phase = ACCUMULATE & sending & value != 0
  ==>
  begin
    send_bin(value);
  end;
end;

-- READOUT

-- Port A reads one address a cycle and the registered output is the echo
-- sample. Port B writes zero to each address ZERO_DELAY + 1 edges after
-- its read.
rule "readout edge"
  phase = READOUT
==>
var next_read: stage_t;
    from: stage_t;
    zero: stage_t;
begin
  if output.valid then
    if output.data != reference[output.address] then
      error "echo sample differs from the sum of the profiles";
    end;
  end;

  idle_stage(from);
  idle_stage(zero);
  if readout_reading then
    from.valid := true;
    from.address := readout_address;
    zero.valid := true;
    zero.address := readout_address;
    zero.value := 0;
  end;
  macro_edge(next_read, from);

  write := zero_pipe[ZERO_DELAY];
  for i := ZERO_DELAY to 2 by -1 do
    zero_pipe[i] := zero_pipe[i - 1];
  end;
  zero_pipe[1] := zero;
  output := read;
  read := next_read;

  if readout_reading then
    if readout_address = ADDRESSES - 1 then
      readout_reading := false;
      undefine readout_address;
    else
      readout_address := readout_address + 1;
    end;
  elsif !read.valid & !output.valid & !write.valid
        & forall i: 1..ZERO_DELAY do !zero_pipe[i].valid end then
    for a: address_t do
      if memory[a] != 0 then
        error "window not zero after its readout";
      end;
      reference[a] := 0;
      undefine last_target[a];
    end;
    undefine readout_reading;
    phase := ACCUMULATE;
    gap := 0;
  end;
end;
