-- ==============================================================================
-- wde_lane_pipeline.m
-- Lane sequencer, buffers and configuration writes by cycle
-- ==============================================================================

-- ---- Sizes -------------------------------------------------------------------

-- Half the engine's FIFO and header buffer, and a stream buffer of two
-- beats with the run-ahead rule scaled to match
const
  DECODERS       : 2;
  SLOTS          : 2;
  HEADER_SLOTS   : 1;
  STREAM_SLOTS   : 2;
  RUN_AHEAD      : 2;
  BEAT_BITS      : 4;
  WINDOW_BITS    : 2;

-- ---- Rules -------------------------------------------------------------------

-- Each switch is true for the rule that the model checks. False restores
-- the earlier rule, which the model must reject.
  VALUE_BEFORE_WINDOW      : true;
  POSITION_TAG             : true;
  TABLE_WRITE_AFTER_READ   : true;
  LIMIT_COMMIT_AFTER_INDEX : true;
  JUMP_BEYOND_WINDOW       : true;

-- rules that the interface specification leaves open, false for what it
-- also allows
  HOLD_BEHIND_LANE_COMMAND : true;
  ROWS_WAIT_FOR_QUEUED     : true;

-- ---- Script ------------------------------------------------------------------

  HEADER_BEATS   : 3;
  VALUE_BEATS    : 3;
  WRITES         : 3;
  ROWS           : 2;
  STEPS          : 2;

type
  decoder_t   : 0..DECODERS-1;
  slot_t      : 0..SLOTS;
  header_t    : 0..HEADER_BEATS;
  value_t     : 0..VALUE_BEATS;
  write_t     : 0..WRITES;
  row_t       : 0..ROWS;
  step_t      : 0..STEPS;
  bit_t       : 0..(VALUE_BEATS + 1) * BEAT_BITS;
  version_t   : 0..WRITES;
  kind_t      : enum { VALUE, HEADER, WRITE };
  command_t   : enum { LIMIT, TABLE, LANE_OFF, LANE_ON };
  choice_t    : enum { NOTHING, SEND_VALUE_0, SEND_VALUE_1, SEND_HEADER, SEND_WRITE };
  run_t       : enum { RUN_ENDS, RUN_GOES_ON };

  entry_t : record
    kind      : kind_t;
    decoder   : decoder_t;
    index     : 0..VALUE_BEATS;
  end;

  staging_t : record
    full      : boolean;
    index     : value_t;
    deferred  : boolean;
  end;

  -- step in stage t+1, whose index drives the value table address
  read_t : record
    valid     : boolean;
    table     : boolean;
    header    : header_t;
  end;

var
  commands      : array [0..WRITES-1] of command_t;

  -- link
  values_sent   : array [decoder_t] of value_t;
  headers_sent  : header_t;
  writes_sent   : write_t;
  credits       : slot_t;
  credit_pulse  : boolean;
  owed          : slot_t;

  -- input FIFO and stores
  fifo          : array [0..SLOTS-1] of entry_t;
  used          : slot_t;
  staging       : array [decoder_t] of staging_t;
  arrived       : array [decoder_t] of value_t;
  pointer       : array [decoder_t] of bit_t;
  headers       : array [0..HEADER_SLOTS-1] of header_t;
  held          : 0..HEADER_SLOTS;
  done          : header_t;
  row           : row_t;
  step          : step_t;

  -- configuration
  active        : boolean;
  pending       : write_t;
  waiting       : boolean;
  limits        : version_t;
  table         : version_t;
  applied       : write_t;

  -- pipeline
  read          : read_t;

-- ==============================================================================
-- Job and configuration script
-- ==============================================================================

-- Header beats 0 and 1 hold job A, header beat 2 job B. Zero runs of any
-- length open header beats 0 and 1. Row 3 takes two steps, and its last
-- code on decoder 0 starts one bit before a beat boundary, so its window
-- reaches into the padding beat. Decoder 0 carries no code in job B and gets
-- one full padding beat, so header beat 2 does not depend on it.

function rows(h : header_t) : row_t;
begin
  if h = 2 then return 1; else return 2; endif;
end;

function zero_run(h : header_t; r : row_t) : boolean;
begin
  return h < 2 & r = 0;
end;

function steps(h : header_t; r : row_t) : step_t;
begin
  if h = 1 & r = 1 then return 2; else return 1; endif;
end;

function job_end(h : header_t) : boolean;
begin
  return h >= 1;
end;

function takes(h : header_t; r : row_t; s : step_t; d : decoder_t) : boolean;
begin
  if zero_run(h, r) then return false; endif;
  if h = 2 then return d = 1; endif;
  if s = 1 then return d = 0; endif;
  return true;
end;

function code_start(h : header_t; r : row_t; s : step_t; d : decoder_t) : bit_t;
begin
  switch h
    case 0: return 0;
    case 1: return 2 + s;
    else    return 8;
  endswitch;
end;

function code_length(h : header_t; r : row_t; s : step_t; d : decoder_t) : bit_t;
begin
  if h = 1 then return 1; else return 2; endif;
end;

-- first value beat of job B
function job_beat(d : decoder_t) : value_t;
begin
  return 2;
end;

-- end of the last code of each job
function code_end(d : decoder_t; job : 0..1) : bit_t;
begin
  if job = 0 then
    if d = 0 then return 4; else return 3; endif;
  endif;
  if d = 0 then return 8; else return 10; endif;
end;

function command(w : write_t) : command_t;
begin
  return commands[w];
end;

function stop_start() : boolean;
begin
  return commands[WRITES - 1] = LANE_ON;
end;

-- header beats that reach the lane before the write
function position(w : write_t) : header_t;
begin
  if w = 0 then return 1; else return 2; endif;
end;

-- configuration that the rows of a header beat must see
function limits_for(h : header_t) : version_t;
var count : version_t;
begin
  count := 0;
  for w := 0 to WRITES - 1 do
    if position(w) <= h & command(w) = LIMIT then count := count + 1; endif;
  endfor;
  return count;
end;

function table_for(h : header_t) : version_t;
var count : version_t;
begin
  count := 0;
  for w := 0 to WRITES - 1 do
    if position(w) <= h & command(w) = TABLE then count := count + 1; endif;
  endfor;
  return count;
end;

-- ---- Order rules -------------------------------------------------------------

function needed_beats(h : header_t; d : decoder_t) : value_t;
var needed : value_t;
    reach  : bit_t;
begin
  needed := 0;
  for r := 0 to ROWS - 1 do
    for s := 0 to STEPS - 1 do
      if r < rows(h) & s < steps(h, r) then
        if takes(h, r, s, d) then
          if VALUE_BEFORE_WINDOW then
            reach := code_start(h, r, s, d) + WINDOW_BITS - 1;
          else
            reach := code_start(h, r, s, d) + code_length(h, r, s, d) - 1;
          endif;
          if reach / BEAT_BITS + 1 > needed then needed := reach / BEAT_BITS + 1; endif;
        endif;
      endif;
    endfor;
  endfor;
  return needed;
end;

-- header beats that must precede value beat n
function run_ahead_headers(d : decoder_t; n : value_t) : header_t;
var needed : header_t;
    first  : bit_t;
    last   : bit_t;
begin
  needed := 0;
  if n < RUN_AHEAD then return 0; endif;
  first := (n - RUN_AHEAD) * BEAT_BITS;
  last  := first + BEAT_BITS - 1;
  if last >= code_end(d, 0) & first < job_beat(d) * BEAT_BITS then needed := 2; endif;
  if last >= code_end(d, 1) then needed := 3; endif;
  for h := 0 to HEADER_BEATS - 1 do
    for r := 0 to ROWS - 1 do
      for s := 0 to STEPS - 1 do
        if r < rows(h) & s < steps(h, r) then
          if takes(h, r, s, d)
           & code_start(h, r, s, d) <= last
           & code_start(h, r, s, d) + code_length(h, r, s, d) - 1 >= first
           & h + 1 > needed then
            needed := h + 1;
          endif;
        endif;
      endfor;
    endfor;
  endfor;
  return needed;
end;

function writes_before(h : header_t) : write_t;
var count : write_t;
begin
  count := 0;
  for w := 0 to WRITES - 1 do
    if position(w) <= h then count := count + 1; endif;
  endfor;
  return count;
end;

function value_allowed(d : decoder_t) : boolean;
var n : value_t;
begin
  n := values_sent[d];
  if n >= VALUE_BEATS then return false; endif;
  if headers_sent < run_ahead_headers(d, n) then return false; endif;
  -- job B starts with the write that enables the lane again
  if stop_start() & n >= job_beat(d) & writes_sent < WRITES then
    return false;
  endif;
  return true;
end;

function header_allowed() : boolean;
begin
  if headers_sent >= HEADER_BEATS then return false; endif;
  if writes_sent < writes_before(headers_sent) then return false; endif;
  for d : decoder_t do
    if values_sent[d] < needed_beats(headers_sent, d) then return false; endif;
  endfor;
  return true;
end;

function write_allowed() : boolean;
begin
  if writes_sent >= WRITES | headers_sent != position(writes_sent) then return false; endif;
  if command(writes_sent) = LANE_ON then
    for d : decoder_t do
      if values_sent[d] < job_beat(d) then return false; endif;
    endfor;
  endif;
  return true;
end;

function allowed(choice : choice_t) : boolean;
begin
  if choice = NOTHING then return true; endif;
  if credits = 0 then return false; endif;
  switch choice
    case SEND_VALUE_0: return value_allowed(0);
    case SEND_VALUE_1: return value_allowed(1);
    case SEND_HEADER:  return header_allowed();
    else               return write_allowed();
  endswitch;
end;

-- ==============================================================================
-- Lane
-- ==============================================================================

-- oldest slot of a kind, SLOTS when there is none
function oldest(kind : kind_t) : slot_t;
begin
  for i := 0 to SLOTS - 1 do
    if i < used then
      if fifo[i].kind = kind then return i; endif;
    endif;
  endfor;
  return SLOTS;
end;

procedure remove(i : 0..SLOTS-1);
begin
  for j := 0 to SLOTS - 1 do
    if j >= i & j + 1 < used then fifo[j] := fifo[j + 1]; endif;
  endfor;
  used := used - 1;
  undefine fifo[used];
  owed := owed + 1;
end;

function occupied(d : decoder_t) : value_t;
begin
  if arrived[d] * BEAT_BITS > pointer[d] then
    return arrived[d] - pointer[d] / BEAT_BITS;
  endif;
  return 0;
end;

function jump_target(p : bit_t) : bit_t;
begin
  if JUMP_BEYOND_WINDOW then
    return ((p + WINDOW_BITS + BEAT_BITS - 1) / BEAT_BITS) * BEAT_BITS;
  endif;
  return ((p + BEAT_BITS - 1) / BEAT_BITS) * BEAT_BITS;
end;

-- Rows of a header beat that reached the lane after a write wait for it,
-- whether the write sits in the pending register or still in the FIFO.
function held_by_write(h : header_t) : boolean;
begin
  if !POSITION_TAG then return false; endif;
  if waiting & position(pending) <= h then return true; endif;
  if !ROWS_WAIT_FOR_QUEUED then return false; endif;
  for i := 0 to SLOTS - 1 do
    if i < used then
      if fifo[i].kind = WRITE & position(fifo[i].index) <= h then return true; endif;
    endif;
  endfor;
  return false;
end;

function lane_command(w : write_t) : boolean;
begin
  return command(w) = LANE_OFF | command(w) = LANE_ON;
end;

function beats_held() : boolean;
begin
  return HOLD_BEHIND_LANE_COMMAND & waiting & lane_command(pending);
end;

function window_ready(h : header_t) : boolean;
begin
  for d : decoder_t do
    if takes(h, row, step, d) then
      if (pointer[d] + WINDOW_BITS - 1) / BEAT_BITS >= arrived[d] then return false; endif;
    endif;
  endfor;
  return true;
end;

procedure empty_buffers();
begin
  for d : decoder_t do
    if staging[d].full then
      arrived[d] := arrived[d] + 1;
      staging[d].full := false;
      staging[d].deferred := false;
      undefine staging[d].index;
    endif;
    pointer[d] := arrived[d] * BEAT_BITS;
  endfor;
  done := done + held;
  held := 0;
  undefine headers;
  row  := 0;
  step := 0;
end;

procedure take_effect(w : write_t);
begin
  assert w = applied "writes take effect out of order";
  applied := applied + 1;
  switch command(w)
    case LIMIT:
      limits := limits + 1;
    case TABLE:
      table := table + 1;
    case LANE_OFF:
      if active then
        active := false;
        empty_buffers();
      endif;
    case LANE_ON:
      if !active then
        active := true;
        for d : decoder_t do pointer[d] := arrived[d] * BEAT_BITS; endfor;
      endif;
  endswitch;
end;

-- ==============================================================================
-- Cycle
-- ==============================================================================

procedure cycle(choice : choice_t; run : run_t; refill : array [decoder_t] of boolean);
var due         : boolean;
    table_write : boolean;
    commit      : boolean;
    h           : header_t;
    i           : slot_t;
    next_read   : read_t;
    pulse       : boolean;
    start_used  : slot_t;
    start_held  : 0..HEADER_SLOTS;
    start_stage : array [decoder_t] of boolean;
    start_wait  : boolean;
    was_active  : boolean;
begin
  was_active := active;
  start_used := used;
  start_held := held;
  start_wait := waiting;
  for d : decoder_t do start_stage[d] := staging[d].full; endfor;
  pulse := credit_pulse;

  -- ---- write timing against the row pipeline ----
  due := false;
  if waiting then
    if POSITION_TAG then
      due := done >= position(pending);
    else
      due := held = 0;
    endif;
  endif;
  table_write := due & command(pending) = TABLE & (!TABLE_WRITE_AFTER_READ | !read.valid);

  -- ---- stage t+1: offset and value table address ----
  if read.table then
    assert !table_write "value table read collides with a table write";
    assert limits = limits_for(read.header) "index uses the wrong offsets";
    assert table = table_for(read.header) "row reads the wrong value table";
  endif;

  -- ---- stage t: decode loop ----
  undefine next_read;
  next_read.valid := false;
  next_read.table := false;
  if active & held > 0 then
    h := headers[0];
    if !held_by_write(h) & window_ready(h) then
      next_read.valid  := true;
      next_read.table  := false;
      next_read.header := h;
      for d : decoder_t do
        if takes(h, row, step, d) then
          assert limits = limits_for(h) "row decoded with the wrong limits";
          assert pointer[d] = code_start(h, row, step, d) "decoder misaligned";
          pointer[d] := pointer[d] + code_length(h, row, step, d);
          next_read.table := true;
        endif;
      endfor;
      step := step + 1;
      if step = steps(h, row) & (!zero_run(h, row) | run = RUN_ENDS) then
        step := 0;
        row  := row + 1;
      elsif zero_run(h, row) then
        step := 0;
      endif;
      if row = rows(h) then
        row  := 0;
        done := done + 1;
        held := held - 1;
        for j := 0 to HEADER_SLOTS - 1 do
          if j + 1 < HEADER_SLOTS then headers[j] := headers[j + 1]; endif;
        endfor;
        undefine headers[held];
        if job_end(h) then
          for d : decoder_t do pointer[d] := jump_target(pointer[d]); endfor;
        endif;
      endif;
    endif;
  endif;

  -- ---- pending write ----
  commit := false;
  if waiting then
    switch command(pending)
      case TABLE:
        commit := table_write;
      case LIMIT:
        if LIMIT_COMMIT_AFTER_INDEX then
          commit := due;
        else
          commit := done >= position(pending);
        endif;
      else
        commit := due;
    endswitch;
  endif;
  if commit then
    take_effect(pending);
    waiting := false;
    undefine pending;
  endif;

  -- ---- staging to stream buffer ----
  -- A refill read takes the port first, and the staged write waits a cycle.
  for d : decoder_t do
    if start_stage[d] & staging[d].full then
      if refill[d] & !staging[d].deferred then
        staging[d].deferred := true;
      elsif occupied(d) < STREAM_SLOTS | (arrived[d] + 1) * BEAT_BITS <= pointer[d] then
        assert staging[d].index = arrived[d] "value beats out of order";
        arrived[d] := arrived[d] + 1;
        staging[d].full := false;
        staging[d].deferred := false;
        undefine staging[d].index;
      endif;
    endif;
  endfor;

  -- ---- input FIFO drain by kind ----
  if was_active & active then
    i := oldest(VALUE);
    if i < start_used & !beats_held() then
      if !start_stage[fifo[i].decoder] then
        alias d : fifo[i].decoder do
          staging[d].full     := true;
          staging[d].index    := fifo[i].index;
          staging[d].deferred := false;
        endalias;
        remove(i);
        start_used := start_used - 1;
      endif;
    endif;
    i := oldest(HEADER);
    if i < start_used & !beats_held() & start_held < HEADER_SLOTS & held < HEADER_SLOTS then
      assert fifo[i].index = done + held "header beats out of order";
      headers[held] := fifo[i].index;
      held := held + 1;
      remove(i);
      start_used := start_used - 1;
    endif;
    i := oldest(WRITE);
    if i < start_used & !start_wait & !waiting then
      if !lane_command(fifo[i].index) | !HOLD_BEHIND_LANE_COMMAND | i = 0 then
        pending := fifo[i].index;
        waiting := true;
        remove(i);
      endif;
    endif;
  elsif !was_active & used > 0 then
    -- stopped lane, taken in arrival order
    switch fifo[0].kind
      case VALUE:
        arrived[fifo[0].decoder] := arrived[fifo[0].decoder] + 1;
        pointer[fifo[0].decoder] := arrived[fifo[0].decoder] * BEAT_BITS;
      case HEADER:
        done := done + 1;
      case WRITE:
        take_effect(fifo[0].index);
    endswitch;
    remove(0);
  endif;

  -- ---- link and credits ----
  if choice != NOTHING then
    assert used < SLOTS "lane input FIFO overflow";
    credits := credits - 1;
    undefine fifo[used];
    switch choice
      case SEND_VALUE_0:
        fifo[used].kind    := VALUE;
        fifo[used].decoder := 0;
        fifo[used].index   := values_sent[0];
        values_sent[0] := values_sent[0] + 1;
      case SEND_VALUE_1:
        fifo[used].kind    := VALUE;
        fifo[used].decoder := 1;
        fifo[used].index   := values_sent[1];
        values_sent[1] := values_sent[1] + 1;
      case SEND_HEADER:
        fifo[used].kind    := HEADER;
        fifo[used].index   := headers_sent;
        headers_sent := headers_sent + 1;
      case SEND_WRITE:
        fifo[used].kind    := WRITE;
        fifo[used].index   := writes_sent;
        writes_sent := writes_sent + 1;
    endswitch;
    used := used + 1;
  endif;
  if pulse then
    assert credits < SLOTS "credit overflow";
    credits := credits + 1;
  endif;

  -- one lnk_credit pulse a cycle, so slots freed together are returned in turn
  credit_pulse := owed > 0;
  if credit_pulse then owed := owed - 1; endif;

  read := next_read;
end;

-- ==============================================================================
-- Start
-- ==============================================================================

procedure reset();
begin
  for d : decoder_t do
    values_sent[d] := 0;
    staging[d].full := false;
    staging[d].deferred := false;
    undefine staging[d].index;
    arrived[d] := 0;
    pointer[d] := 0;
  endfor;
  headers_sent := 0;
  writes_sent  := 0;
  credits      := SLOTS;
  credit_pulse := false;
  owed         := 0;
  undefine fifo;
  used         := 0;
  undefine headers;
  held         := 0;
  done         := 0;
  row          := 0;
  step         := 0;
  active       := true;
  undefine pending;
  waiting      := false;
  limits       := 0;
  table        := 0;
  applied      := 0;
  undefine read;
  read.valid   := false;
  read.table   := false;
end;

-- The lane starts enabled with its sub-stream count set. The writes are
-- limit or table writes, or the lane is stopped and started again between
-- the jobs.
ruleset first_table : boolean; second_table : boolean; third_table : boolean;
        stop_and_start : boolean do
  startstate "enabled lane"
  begin
    commands[0] := first_table ? TABLE : LIMIT;
    if stop_and_start then
      commands[1] := LANE_OFF;
      commands[2] := LANE_ON;
    else
      commands[1] := second_table ? TABLE : LIMIT;
      commands[2] := third_table ? TABLE : LIMIT;
    endif;
    reset();
  end;
endruleset;

-- ==============================================================================
-- Rules
-- ==============================================================================

-- The run choice stands for the length of the zero run, so it is free only
-- while the run is being issued.
function run_open() : boolean;
begin
  return active & held > 0 & zero_run(headers[0], row);
end;

-- A refill read matters only where a staged beat waits for the port.
function refill_open(d : decoder_t) : boolean;
begin
  return staging[d].full & !staging[d].deferred;
end;

ruleset choice : choice_t; run : run_t; refill_0 : boolean; refill_1 : boolean do
  rule "clock"
    allowed(choice) & (run = RUN_ENDS | run_open())
    & (!refill_0 | refill_open(0)) & (!refill_1 | refill_open(1))
  ==>
  var refill : array [decoder_t] of boolean;
  begin
    refill[0] := refill_0;
    refill[1] := refill_1;
    cycle(choice, run, refill);
  end;
endruleset;

function drained() : boolean;
begin
  if headers_sent < HEADER_BEATS | writes_sent < WRITES then return false; endif;
  if used > 0 | held > 0 | waiting | read.valid | !active then return false; endif;
  if credits < SLOTS | credit_pulse | owed > 0 then return false; endif;
  for d : decoder_t do
    if values_sent[d] < VALUE_BEATS | staging[d].full then return false; endif;
    if arrived[d] < VALUE_BEATS then return false; endif;
  endfor;
  return done = HEADER_BEATS;
end;

rule "lane drained"
  drained()
==>
begin
  for d : decoder_t do
    assert pointer[d] = VALUE_BEATS * BEAT_BITS "job end pointer misses the padding";
  endfor;
  reset();
end;

-- ==============================================================================
-- Invariants
-- ==============================================================================

invariant "credits conserved"
  credits + (credit_pulse ? 1 : 0) + owed + used = SLOTS;

invariant "stream buffer within its slots"
  forall d : decoder_t do occupied(d) <= STREAM_SLOTS endforall;
