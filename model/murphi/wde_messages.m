-- ==============================================================================
-- wde_messages.m
-- Messages, credits and order between DMA, top and lanes
-- ==============================================================================

-- ---- Sizes -------------------------------------------------------------------

-- The lane FIFO keeps the engine's margin over the input and skid registers,
-- which can hold two beats for one lane behind a write that needs a credit.
const
  LANES          : 2;
  SLOTS          : 3;
  PARSER_SLOTS   : 2;
  HEADER_SLOTS   : 1;
  STREAM_SLOTS   : 2;
  RUN_AHEAD      : 2;
  BEAT_BITS      : 4;
  WINDOW_BITS    : 2;
  REPLY_WORDS    : 2;
  STRAY_BEATS    : 3;

-- ---- Rules -------------------------------------------------------------------

-- Each switch is true for the rule that the model checks. False restores
-- the earlier rule, which the model must reject.
  READY_WAITS_FOR_SKID   : true;
  HOLD_BEHIND_WRITES     : true;
  PARSER_TAKES_CREDITS   : true;
  STOPPED_LANE_DISCARDS  : true;

-- rules that the interface specification leaves open, false for what it
-- also allows
  STOPPED_LANE_IN_ORDER  : true;
  WRITE_WAITS_FOR_HOLDER : true;

-- ---- Script ------------------------------------------------------------------

  HEADER_BEATS   : 2;
  VALUE_BEATS    : 2;
  ROWS           : 2;
  CONFIG_BEATS   : 4;
  SEQUENCE       : 8;

type
  lane_t      : 0..LANES-1;
  count_t     : 0..SLOTS;
  header_t    : 0..HEADER_BEATS;
  value_t     : 0..VALUE_BEATS;
  row_t       : 0..ROWS;
  config_t    : 0..CONFIG_BEATS;
  sequence_t  : 0..SEQUENCE;
  bit_t       : 0..(VALUE_BEATS + 1) * BEAT_BITS;
  stray_t     : 0..STRAY_BEATS;
  version_t   : 0..CONFIG_BEATS;
  word_t      : 0..REPLY_WORDS;
  kind_t      : enum { VALUE, HEADER, WRITE };
  command_t   : enum { LANE_ON, LIMIT, STATUS };

  -- lane input FIFO slot
  entry_t : record
    kind      : kind_t;
    index     : 0..VALUE_BEATS;
    stray     : boolean;
    sequence  : sequence_t;
    version   : version_t;
    command   : command_t;
    tag       : header_t;
  end;

  -- beat on s_axis, lane or configuration
  beat_t : record
    config    : boolean;
    lane      : lane_t;
    entry     : entry_t;
    number    : 0..CONFIG_BEATS-1;
    writes    : array [lane_t] of sequence_t;
    limits    : array [lane_t] of version_t;
  end;

  register_t : record
    full      : boolean;
    beat      : beat_t;
  end;

  lane_state_t : record
    fifo      : array [0..SLOTS-1] of entry_t;
    used      : count_t;
    expected  : sequence_t;
    reached   : header_t;
    active    : boolean;
    headers   : array [0..HEADER_SLOTS-1] of entry_t;
    held      : 0..HEADER_SLOTS;
    done      : header_t;
    row       : row_t;
    arrived   : value_t;
    pointer   : bit_t;
    jumped    : boolean;
    pending   : entry_t;
    waiting   : boolean;
    version   : version_t;
  end;

var
  -- DMA
  values_sent    : array [lane_t] of value_t;
  headers_sent   : array [lane_t] of header_t;
  strays_sent    : stray_t;
  configs_sent   : config_t;
  sent           : array [lane_t] of sequence_t;
  limits_sent    : array [lane_t] of version_t;

  -- top
  input          : register_t;
  skid           : register_t;
  holder         : array [lane_t] of register_t;
  credits        : array [lane_t] of count_t;
  returns        : array [lane_t] of count_t;
  parser_credits : 0..PARSER_SLOTS;
  queue          : array [0..PARSER_SLOTS-1] of beat_t;
  queued         : 0..PARSER_SLOTS;
  delivered      : array [lane_t] of boolean;
  executed       : config_t;
  reply_words    : word_t;
  reply_count    : config_t;
  reply_number   : 0..CONFIG_BEATS-1;

  -- lanes
  lane           : array [lane_t] of lane_state_t;

-- ==============================================================================
-- Job and configuration script
-- ==============================================================================

-- Both lanes are enabled by one write. Lane 0 runs two tiles with a limit
-- write between them, and lane 1 runs one tile, before or after the same
-- write. The codes of lane 0 end on a beat boundary, so its padding is a
-- full beat and its last row's window reaches into it. Two status requests
-- frame the limit write.

function header_beats(l : lane_t) : header_t;
begin
  if l = 0 then return 2; else return 1; endif;
end;

function value_beats(l : lane_t) : value_t;
begin
  if l = 0 then return 2; else return 1; endif;
end;

function rows(l : lane_t; h : header_t) : row_t;
begin
  if l = 0 & h = 1 then return 2; else return 1; endif;
end;

function code_start(l : lane_t; h : header_t; r : row_t) : bit_t;
begin
  if l = 0 & h = 1 then return 2 + r; else return 0; endif;
end;

function code_length(l : lane_t; h : header_t; r : row_t) : bit_t;
begin
  if l = 0 & h = 1 then return 1; else return 2; endif;
end;

function command(k : config_t) : command_t;
begin
  switch k
    case 0: return LANE_ON;
    case 2: return LIMIT;
    else    return STATUS;
  endswitch;
end;

function in_mask(k : config_t; l : lane_t) : boolean;
begin
  return command(k) != STATUS;
end;

-- earliest and latest header position of a write in the lane's stream
function write_after(k : config_t; l : lane_t) : header_t;
begin
  if command(k) = LIMIT & l = 0 then return 1; else return 0; endif;
end;

function write_before(k : config_t; l : lane_t) : header_t;
begin
  if command(k) = LANE_ON then return 0;
  elsif l = 0 then return 1;
  else return header_beats(l);
  endif;
end;

-- ---- Order rules -------------------------------------------------------------

function window_beats(l : lane_t; h : header_t) : value_t;
var needed : value_t;
begin
  needed := 0;
  for r := 0 to rows(l, h) - 1 do
    if code_length(l, h, r) > 0 then
      if (code_start(l, h, r) + WINDOW_BITS - 1) / BEAT_BITS + 1 > needed then
        needed := (code_start(l, h, r) + WINDOW_BITS - 1) / BEAT_BITS + 1;
      endif;
    endif;
  endfor;
  return needed;
end;

function code_end(l : lane_t) : bit_t;
var h : header_t;
begin
  h := header_beats(l) - 1;
  return code_start(l, h, rows(l, h) - 1) + code_length(l, h, rows(l, h) - 1);
end;

-- header beats that must precede value beat n
function run_ahead_headers(l : lane_t; n : value_t) : header_t;
var needed : header_t;
    first  : bit_t;
    last   : bit_t;
begin
  needed := 0;
  if n >= RUN_AHEAD then
    first := (n - RUN_AHEAD) * BEAT_BITS;
    last  := first + BEAT_BITS - 1;
    if last >= code_end(l) then
      return header_beats(l);
    endif;
    for h := 0 to header_beats(l) - 1 do
      for r := 0 to rows(l, h) - 1 do
        if code_length(l, h, r) > 0
         & code_start(l, h, r) <= last
         & code_start(l, h, r) + code_length(l, h, r) - 1 >= first then
          needed := h + 1;
        endif;
      endfor;
    endfor;
  endif;
  return needed;
end;

function enabled_in_stream(l : lane_t) : boolean;
begin
  return configs_sent > 0;
end;

function header_allowed(l : lane_t) : boolean;
var h : header_t;
begin
  h := headers_sent[l];
  if h >= header_beats(l) | !enabled_in_stream(l) then return false; endif;
  if values_sent[l] < window_beats(l, h) then return false; endif;
  for k := 0 to CONFIG_BEATS - 1 do
    if k >= configs_sent & in_mask(k, l) & write_before(k, l) <= h then
      return false;
    endif;
  endfor;
  return true;
end;

function value_allowed(l : lane_t) : boolean;
begin
  return values_sent[l] < value_beats(l)
       & enabled_in_stream(l)
       & headers_sent[l] >= run_ahead_headers(l, values_sent[l]);
end;

function config_allowed() : boolean;
var k : config_t;
begin
  k := configs_sent;
  if k >= CONFIG_BEATS then return false; endif;
  for l : lane_t do
    if in_mask(k, l)
     & (headers_sent[l] < write_after(k, l) | headers_sent[l] > write_before(k, l)) then
      return false;
    endif;
  endfor;
  return true;
end;

-- ==============================================================================
-- Top
-- ==============================================================================

function ready() : boolean;
begin
  if READY_WAITS_FOR_SKID & skid.full then return false; endif;
  if parser_credits = 0 then return false; endif;
  for l : lane_t do
    if credits[l] = 0 then return false; endif;
  endfor;
  return true;
end;

procedure accept(beat : beat_t);
begin
  if beat.config then
    parser_credits := parser_credits - 1;
  else
    credits[beat.lane] := credits[beat.lane] - 1;
  endif;
  if !input.full then
    input.full := true;
    input.beat := beat;
  elsif READY_WAITS_FOR_SKID & !skid.full then
    skid.full := true;
    skid.beat := beat;
  else
    error "input register overrun";
  endif;
end;

procedure advance_skid();
begin
  if skid.full then
    input := skid;
    skid.full := false;
    undefine skid.beat;
  else
    input.full := false;
    undefine input.beat;
  endif;
end;

function unsent_writes() : boolean;
begin
  for i := 0 to PARSER_SLOTS - 1 do
    if i < queued & command(queue[i].number) != STATUS then return true; endif;
  endfor;
  return false;
end;

-- ==============================================================================
-- Lane
-- ==============================================================================

procedure push(l : lane_t; arriving : entry_t);
var entry : entry_t;
begin
  entry := arriving;
  alias s : lane[l] do
    assert s.used < SLOTS "lane input FIFO overflow";
    assert entry.sequence = s.expected "lane input out of stream order";
    s.expected := s.expected + 1;
    if entry.kind = HEADER then
      s.reached := s.reached + 1;
    endif;
    if entry.kind = WRITE then
      entry.tag := s.reached;
    endif;
    s.fifo[s.used] := entry;
    s.used := s.used + 1;
  endalias;
end;

procedure remove(l : lane_t; i : 0..SLOTS-1);
begin
  alias s : lane[l] do
    for j := 0 to SLOTS - 2 do
      if j >= i & j + 1 < s.used then
        s.fifo[j] := s.fifo[j + 1];
      endif;
    endfor;
    s.used := s.used - 1;
    undefine s.fifo[s.used];
    returns[l] := returns[l] + 1;
  endalias;
end;

-- oldest slot of a kind, SLOTS when there is none
function oldest(l : lane_t; kind : kind_t) : count_t;
begin
  for i := 0 to SLOTS - 1 do
    if i < lane[l].used then
      if lane[l].fifo[i].kind = kind then return i; endif;
    endif;
  endfor;
  return SLOTS;
end;

function occupied(l : lane_t) : value_t;
begin
  alias s : lane[l] do
    if s.arrived * BEAT_BITS > s.pointer then
      return s.arrived - s.pointer / BEAT_BITS;
    endif;
    return 0;
  endalias;
end;

-- a write waits for the rows of every header beat that reached the lane before it
function blocked_by_write(l : lane_t; h : header_t) : boolean;
begin
  alias s : lane[l] do
    if s.waiting & s.pending.tag <= h then return true; endif;
    for i := 0 to SLOTS - 1 do
      if i < s.used then
        if s.fifo[i].kind = WRITE & s.fifo[i].tag <= h then return true; endif;
      endif;
    endfor;
  endalias;
  return false;
end;

procedure apply(l : lane_t; entry : entry_t);
begin
  alias s : lane[l] do
    switch entry.command
      case LANE_ON:
        if !s.active then
          s.active  := true;
          s.pointer := s.arrived * BEAT_BITS;
        endif;
      case LIMIT:
        assert entry.version = s.version + 1 "writes applied out of order";
        s.version := entry.version;
      else
        error "unexpected write command";
    endswitch;
  endalias;
end;

-- ==============================================================================
-- Start
-- ==============================================================================

procedure reset();
begin
  for l : lane_t do
    values_sent[l]  := 0;
    headers_sent[l] := 0;
    sent[l]         := 0;
    limits_sent[l]  := 0;
    holder[l].full  := false;
    undefine holder[l].beat;
    credits[l]      := SLOTS;
    returns[l]      := 0;
    delivered[l]    := false;
    alias s : lane[l] do
      undefine s.fifo;
      s.used     := 0;
      s.expected := 0;
      s.reached  := 0;
      s.active   := false;
      undefine s.headers;
      s.held     := 0;
      s.done     := 0;
      s.row      := 0;
      s.arrived  := 0;
      s.pointer  := 0;
      s.jumped   := false;
      undefine s.pending;
      s.waiting  := false;
      s.version  := 0;
    endalias;
  endfor;
  strays_sent    := 0;
  configs_sent   := 0;
  input.full     := false;
  undefine input.beat;
  skid.full      := false;
  undefine skid.beat;
  parser_credits := PARSER_SLOTS;
  undefine queue;
  queued         := 0;
  executed       := 0;
  reply_words    := 0;
  undefine reply_count;
  undefine reply_number;
end;

startstate "reset"
begin
  reset();
end;

-- ==============================================================================
-- DMA
-- ==============================================================================

ruleset l : lane_t do

  rule "dma value beat"
    ready() & value_allowed(l)
  ==>
  var beat : beat_t;
  begin
    undefine beat;
    beat.config         := false;
    beat.lane           := l;
    beat.entry.kind     := VALUE;
    beat.entry.index    := values_sent[l];
    beat.entry.stray    := false;
    beat.entry.sequence := sent[l];
    sent[l]        := sent[l] + 1;
    values_sent[l] := values_sent[l] + 1;
    accept(beat);
  end;

  rule "dma header beat"
    ready() & header_allowed(l)
  ==>
  var beat : beat_t;
  begin
    undefine beat;
    beat.config         := false;
    beat.lane           := l;
    beat.entry.kind     := HEADER;
    beat.entry.index    := headers_sent[l];
    beat.entry.stray    := false;
    beat.entry.sequence := sent[l];
    beat.entry.version  := limits_sent[l];
    sent[l]         := sent[l] + 1;
    headers_sent[l] := headers_sent[l] + 1;
    accept(beat);
  end;

endruleset;

-- Lane 1 is stopped until the first write reaches it, so beats sent to it
-- before that write must be discarded.
rule "dma stray beat"
  ready() & configs_sent = 0 & strays_sent < STRAY_BEATS
==>
var beat : beat_t;
begin
  undefine beat;
  beat.config         := false;
  beat.lane           := 1;
  beat.entry.kind     := VALUE;
  beat.entry.stray    := true;
  beat.entry.sequence := sent[1];
  sent[1]     := sent[1] + 1;
  strays_sent := strays_sent + 1;
  accept(beat);
end;

rule "dma configuration beat"
  ready() & config_allowed()
==>
var beat : beat_t;
begin
  undefine beat;
  beat.config := true;
  beat.number := configs_sent;
  for l : lane_t do
    if in_mask(configs_sent, l) then
      beat.writes[l] := sent[l];
      sent[l] := sent[l] + 1;
      if command(configs_sent) = LIMIT then
        limits_sent[l] := limits_sent[l] + 1;
        beat.limits[l] := limits_sent[l];
      endif;
    endif;
  endfor;
  configs_sent := configs_sent + 1;
  accept(beat);
end;

-- ==============================================================================
-- Top
-- ==============================================================================

rule "input to holder"
  input.full & !input.beat.config
  & !holder[input.beat.lane].full
  & (!HOLD_BEHIND_WRITES | !unsent_writes())
==>
begin
  holder[input.beat.lane] := input;
  advance_skid();
end;

rule "input to parser"
  input.full & input.beat.config
==>
begin
  assert queued < PARSER_SLOTS "parser queue overflow";
  queue[queued] := input.beat;
  queued := queued + 1;
  advance_skid();
end;

ruleset l : lane_t do

  rule "holder sends beat"
    holder[l].full
  ==>
  begin
    push(l, holder[l].beat.entry);
    holder[l].full := false;
    undefine holder[l].beat;
  end;

  rule "credit returns"
    returns[l] > 0
  ==>
  begin
    assert credits[l] < SLOTS "credit overflow";
    returns[l] := returns[l] - 1;
    credits[l] := credits[l] + 1;
  end;

  -- A write follows the beat in the lane's holder, which came earlier in
  -- the stream.
  rule "parser sends write"
    queued > 0 & command(queue[0].number) != STATUS
    & in_mask(queue[0].number, l) & !delivered[l]
    & (l = 0 | delivered[0] | !in_mask(queue[0].number, 0))
    & (!PARSER_TAKES_CREDITS | credits[l] > 0)
    & (!WRITE_WAITS_FOR_HOLDER | !holder[l].full)
  ==>
  var entry : entry_t;
      last  : boolean;
  begin
    undefine entry;
    entry.kind     := WRITE;
    entry.stray    := false;
    entry.command  := command(queue[0].number);
    entry.sequence := queue[0].writes[l];
    if entry.command = LIMIT then
      entry.version := queue[0].limits[l];
    endif;
    if PARSER_TAKES_CREDITS then
      credits[l] := credits[l] - 1;
    endif;
    push(l, entry);
    delivered[l] := true;
    last := true;
    for j : lane_t do
      if in_mask(queue[0].number, j) & !delivered[j] then last := false; endif;
    endfor;
    if last then
      for j : lane_t do delivered[j] := false; endfor;
      for i := 0 to PARSER_SLOTS - 2 do queue[i] := queue[i + 1]; endfor;
      queued := queued - 1;
      undefine queue[queued];
      parser_credits := parser_credits + 1;
      executed := executed + 1;
    endif;
  end;

endruleset;

rule "parser takes status"
  queued > 0 & command(queue[0].number) = STATUS & reply_words = 0
==>
begin
  reply_words  := REPLY_WORDS;
  reply_count  := executed;
  reply_number := queue[0].number;
  executed := executed + 1;
  for i := 0 to PARSER_SLOTS - 2 do queue[i] := queue[i + 1]; endfor;
  queued := queued - 1;
  undefine queue[queued];
  parser_credits := parser_credits + 1;
end;

-- m_axis_status_tready is free, so a word may wait any number of steps
rule "status word taken"
  reply_words > 0
==>
begin
  reply_words := reply_words - 1;
  if reply_words = 0 then
    assert reply_count = reply_number "status count differs from the stream";
    undefine reply_count;
    undefine reply_number;
  endif;
end;

-- ==============================================================================
-- Lanes
-- ==============================================================================

ruleset l : lane_t do

  -- A beat that a pointer jump has passed is dropped on arrival.
  rule "value beat to stream buffer"
    lane[l].active & oldest(l, VALUE) < SLOTS
    & (occupied(l) < STREAM_SLOTS | (lane[l].arrived + 1) * BEAT_BITS <= lane[l].pointer)
  ==>
  var i : count_t;
  begin
    i := oldest(l, VALUE);
    alias s : lane[l] do
      assert !s.fifo[i].stray "stray beat decoded as data";
      assert s.fifo[i].index = s.arrived "value beats out of order";
      s.arrived := s.arrived + 1;
      remove(l, i);
    endalias;
  end;

  rule "header beat to header buffer"
    lane[l].active & oldest(l, HEADER) < SLOTS & lane[l].held < HEADER_SLOTS
  ==>
  var i : count_t;
  begin
    i := oldest(l, HEADER);
    alias s : lane[l] do
      assert s.fifo[i].index = s.done + s.held "header beats out of order";
      s.headers[s.held] := s.fifo[i];
      s.held := s.held + 1;
      remove(l, i);
    endalias;
  end;

  rule "write to pending register"
    lane[l].active & oldest(l, WRITE) < SLOTS & !lane[l].waiting
  ==>
  var i : count_t;
  begin
    i := oldest(l, WRITE);
    alias s : lane[l] do
      s.pending := s.fifo[i];
      s.waiting := true;
      remove(l, i);
    endalias;
  end;

  rule "pending write takes effect"
    lane[l].active & lane[l].waiting & lane[l].done >= lane[l].pending.tag
  ==>
  begin
    alias s : lane[l] do
      apply(l, s.pending);
      s.waiting := false;
      undefine s.pending;
    endalias;
  end;

  -- A stopped lane takes its FIFO in arrival order, so that a beat behind
  -- an enabling write is kept.
  rule "stopped lane takes entry"
    !lane[l].active & lane[l].used > 0
    & (STOPPED_LANE_DISCARDS | lane[l].fifo[0].kind = WRITE)
  ==>
  begin
    alias s : lane[l] do
      if s.fifo[0].kind = WRITE then
        apply(l, s.fifo[0]);
      endif;
      remove(l, 0);
    endalias;
  end;

  rule "stopped lane discards beat"
    !STOPPED_LANE_IN_ORDER & !lane[l].active & lane[l].used > 1
    & lane[l].fifo[1].kind != WRITE
  ==>
  begin
    remove(l, 1);
  end;

  rule "row decodes"
    lane[l].active & lane[l].held > 0
    & !blocked_by_write(l, lane[l].done)
    & (lane[l].pointer + WINDOW_BITS - 1) / BEAT_BITS < lane[l].arrived
  ==>
  var h : header_t;
      r : row_t;
  begin
    alias s : lane[l] do
      h := s.done;
      r := s.row;
      assert s.headers[0].version = s.version "row decoded with the wrong limits";
      assert s.pointer = code_start(l, h, r) "decoder misaligned";
      s.pointer := s.pointer + code_length(l, h, r);
      s.row := s.row + 1;
      if s.row = rows(l, h) then
        s.row := 0;
        s.done := s.done + 1;
        for j := 0 to HEADER_SLOTS - 1 do
          if j + 1 < HEADER_SLOTS then s.headers[j] := s.headers[j + 1]; endif;
        endfor;
        s.held := s.held - 1;
        undefine s.headers[s.held];
        if s.done = header_beats(l) then
          s.pointer := ((s.pointer + WINDOW_BITS + BEAT_BITS - 1) / BEAT_BITS) * BEAT_BITS;
          assert s.pointer = value_beats(l) * BEAT_BITS "job end pointer misses the padding";
          s.jumped := true;
        endif;
      endif;
    endalias;
  end;

endruleset;

-- ==============================================================================
-- End of job
-- ==============================================================================

function drained() : boolean;
begin
  if input.full | skid.full | queued > 0 | reply_words > 0 then return false; endif;
  if configs_sent < CONFIG_BEATS | parser_credits < PARSER_SLOTS then return false; endif;
  for l : lane_t do
    alias s : lane[l] do
      if holder[l].full | credits[l] < SLOTS | returns[l] > 0 then return false; endif;
      if values_sent[l] < value_beats(l) | headers_sent[l] < header_beats(l) then return false; endif;
      if s.used > 0 | s.held > 0 | s.waiting | !s.jumped then return false; endif;
      if s.arrived < value_beats(l) | !s.active then return false; endif;
    endalias;
  endfor;
  return true;
end;

-- The DMA starts over once the engine has drained. A state that can do
-- neither is a deadlock.
rule "engine drained"
  drained()
==>
begin
  reset();
end;

-- ==============================================================================
-- Invariants
-- ==============================================================================

invariant "lane credits conserved"
  forall l : lane_t do
    credits[l] + returns[l] + lane[l].used
    + (input.full & !input.beat.config & input.beat.lane = l ? 1 : 0)
    + (skid.full & !skid.beat.config & skid.beat.lane = l ? 1 : 0)
    + (holder[l].full ? 1 : 0)
    = SLOTS
    | !PARSER_TAKES_CREDITS
  endforall;

invariant "parser credits conserved"
  parser_credits + queued
  + (input.full & input.beat.config ? 1 : 0)
  + (skid.full & skid.beat.config ? 1 : 0)
  = PARSER_SLOTS;

invariant "stream buffer within its slots"
  forall l : lane_t do occupied(l) <= STREAM_SLOTS endforall;
