-- ==========================================================================
-- amc_events.m : FIFO and event crossing, two channels, stop
-- ==========================================================================
--
-- Messages across the aclk/mclk crossing: the write-FIFO and event-FIFO
-- pointer publications, the read pointers going back, the run level and the
-- stop acknowledgement. Every synchroniser has two stages and may resolve a
-- change one destination edge late. Each channel drains on its own and
-- applies events from its own read position. Words carry their record,
-- index, segment and position, so a wrong owner, a wrong word or an event
-- out of order is seen at the claim.

const
  DEPTH: 2;           -- write FIFO words
  EVENTS: 1;          -- event FIFO entries
  PTRS: 4;            -- pointer range, a multiple of both depths
  SEGMENTS: 2;
  RUN: 2;             -- words of a full bank run
  WORDS: 5;           -- stored words offered to one record
  RECORDS: 2;
  QUIET: 4;           -- aclk edges from the last write to stop_ack

  -- 1: the record manager holds acq_run and ignores stop_ack from a record
  -- start until it has seen stop_ack = 0. 0: the rule as the specification
  -- words it, which trusts a stop_ack left from the previous record.
  START_HANDSHAKE: 1;

type
  ptr_t: 0..PTRS-1;
  word_t: 0..WORDS;
  seg_t: 0..SEGMENTS-1;
  pos_t: 0..RUN-1;
  rec_t: 0..RECORDS;
  chan_t: 0..1;
  idle_t: 0..QUIET;
  tick_t: 0..2;

  entry_t: record
    rec: rec_t;
    word: word_t;
    seg: seg_t;
    pos: pos_t;
    last: boolean;
  end;

  event_t: record
    rec: rec_t;
    word: word_t;
    seg: seg_t;
  end;

  -- Two-stage pointer synchroniser
  sync_t: record
    stage1: ptr_t;
    stage2: ptr_t;
    moved: boolean;
    before: ptr_t;
  end;

  -- Two-stage level synchroniser
  level_t: record
    stage1: boolean;
    stage2: boolean;
    moved: boolean;
    before: boolean;
  end;

var
  -- aclk side
  a_running: boolean;
  a_rec: rec_t;
  a_word: word_t;
  a_seg: seg_t;
  a_pos: pos_t;
  a_armed: boolean;
  a_wptr: ptr_t;
  a_wpipe: ptr_t;
  a_wpub: ptr_t;
  a_ewptr: ptr_t;
  a_epub: ptr_t;
  a_idle: idle_t;
  a_ack: boolean;
  a_run: level_t;
  a_rsync: array [chan_t] of sync_t;
  a_esync: sync_t;

  -- storage written on aclk, read on mclk
  fifo: array [0..DEPTH-1] of entry_t;
  events: array [0..EVENTS-1] of event_t;

  -- mclk side
  m_run: boolean;
  m_acq: boolean;
  m_pending: boolean;
  m_rec: rec_t;
  m_enable: boolean;
  m_ack: level_t;
  m_esync: sync_t;
  m_efree: ptr_t;
  m_wsync: array [chan_t] of sync_t;
  m_rptr: array [chan_t] of ptr_t;
  m_eread: array [chan_t] of ptr_t;
  m_word: array [chan_t] of word_t;
  m_seg: array [chan_t] of seg_t;
  m_pos: array [chan_t] of pos_t;

  -- mclk edges since the last aclk edge
  m_ticks: tick_t;


-- Pointer arithmetic

function distance(ahead: ptr_t; behind: ptr_t): ptr_t;
begin
  return (ahead + PTRS - behind) % PTRS;
end;

function step(pointer: ptr_t): ptr_t;
begin
  return (pointer + 1) % PTRS;
end;


-- Synchronisers

procedure publish(var sync: sync_t; old: ptr_t; new: ptr_t);
begin
  if old != new then
    sync.before := old;
    sync.moved := true;
  endif;
end;

procedure sample(var sync: sync_t; source: ptr_t; late: boolean);
begin
  sync.stage2 := sync.stage1;
  if sync.moved & late then
    sync.stage1 := sync.before;
  else
    sync.stage1 := source;
  endif;
  sync.moved := false;
  undefine sync.before;
end;

procedure publish_level(var sync: level_t; old: boolean; new: boolean);
begin
  if old != new then
    sync.before := old;
    sync.moved := true;
  endif;
end;

procedure sample_level(var sync: level_t; source: boolean; late: boolean);
begin
  sync.stage2 := sync.stage1;
  if sync.moved & late then
    sync.stage1 := sync.before;
  else
    sync.stage1 := source;
  endif;
  sync.moved := false;
  undefine sync.before;
end;


-- Idle storage
--
-- Entries that no reader can reach are undefined, so equal protocol states
-- are one state.

procedure tidy();
var
  span: ptr_t;
  pointer: ptr_t;
  live: array [0..DEPTH-1] of boolean;
  event_live: array [0..EVENTS-1] of boolean;
begin
  for index: 0..DEPTH-1 do
    live[index] := false;
  endfor;
  span := distance(a_wptr, m_rptr[0]);
  if distance(a_wptr, m_rptr[1]) > span then
    span := distance(a_wptr, m_rptr[1]);
  endif;
  pointer := (a_wptr + PTRS - span) % PTRS;
  while pointer != a_wptr do
    live[pointer % DEPTH] := true;
    pointer := step(pointer);
  endwhile;
  for index: 0..DEPTH-1 do
    if !live[index] then
      undefine fifo[index];
    endif;
  endfor;

  for index: 0..EVENTS-1 do
    event_live[index] := false;
  endfor;
  pointer := m_efree;
  while pointer != a_ewptr do
    event_live[pointer % EVENTS] := true;
    pointer := step(pointer);
  endwhile;
  for index: 0..EVENTS-1 do
    if !event_live[index] then
      undefine events[index];
    endif;
  endfor;
end;


-- Ingress: one stored word

procedure store_word(trigger: boolean; event_room: boolean);
var
  last: boolean;
begin
  assert distance(a_wptr, m_rptr[0]) < DEPTH "write FIFO 0 overwritten";
  assert distance(a_wptr, m_rptr[1]) < DEPTH "write FIFO 1 overwritten";

  last := a_armed;
  fifo[a_wptr % DEPTH].rec := a_rec;
  fifo[a_wptr % DEPTH].word := a_word;
  fifo[a_wptr % DEPTH].seg := a_seg;
  fifo[a_wptr % DEPTH].pos := a_pos;
  fifo[a_wptr % DEPTH].last := last;
  a_wptr := step(a_wptr);

  -- The event goes in with its segment's last word (post = 1, pre = 0).
  if last then
    assert distance(a_ewptr, m_efree) < EVENTS "event FIFO overwritten";
    events[a_ewptr % EVENTS].rec := a_rec;
    events[a_ewptr % EVENTS].word := a_word;
    events[a_ewptr % EVENTS].seg := a_seg;
    a_ewptr := step(a_ewptr);
    a_armed := false;
    a_seg := (a_seg + 1) % SEGMENTS;
    a_pos := 0;
  else
    a_pos := (a_pos + 1) % RUN;
    if trigger & event_room then
      a_armed := true;
    endif;
  endif;
  a_word := a_word + 1;
end;


-- Block status

function fifo_seen_empty(channel: chan_t): boolean;
begin
  return m_wsync[channel].stage2 = m_rptr[channel];
end;

function acknowledged(): boolean;
begin
  return m_ack.stage2 & !m_pending;
end;

function stopped(): boolean;
begin
  return !m_run & acknowledged() & fifo_seen_empty(0) & fifo_seen_empty(1)
         & m_esync.stage2 = m_efree;
end;


-- Channel: claim a run and take its words

function event_visible(channel: chan_t): boolean;
begin
  return distance(m_esync.stage2, m_eread[channel]) > 0;
end;

procedure take_word(channel: chan_t; run_seg: seg_t; address: pos_t);
var
  entry: entry_t;
  event: event_t;
begin
  entry := fifo[m_rptr[channel] % DEPTH];
  assert !isundefined(entry.rec) "data: claim of an empty entry";
  assert entry.rec = m_rec & entry.word = m_word[channel]
    "data: word of another record or out of order";
  assert entry.seg = run_seg & entry.pos = address
    "ownership: word at another segment's address";

  if event_visible(channel) then
    event := events[m_eread[channel] % EVENTS];
    assert event.rec = m_rec & event.word >= m_word[channel]
      "order: event applied after its word";
  endif;

  if entry.last then
    assert event_visible(channel) "order: segment end claimed before its event";
    m_eread[channel] := step(m_eread[channel]);
    m_seg[channel] := (m_seg[channel] + 1) % SEGMENTS;
    m_pos[channel] := 0;
  else
    m_pos[channel] := (m_pos[channel] + 1) % RUN;
  endif;
  m_word[channel] := m_word[channel] + 1;
  m_rptr[channel] := step(m_rptr[channel]);
end;

procedure claim(channel: chan_t);
var
  visible: ptr_t;
  length: 0..RUN;
  old_rptr: ptr_t;
  run_seg: seg_t;
  run_pos: pos_t;
begin
  visible := distance(m_wsync[channel].stage2, m_rptr[channel]);
  length := RUN - m_pos[channel];

  -- Run cut at a visible segment end
  if length > 1 & event_visible(channel) then
    if events[m_eread[channel] % EVENTS].word = m_word[channel] then
      length := 1;
    endif;
  endif;

  -- Stop flush takes the visible words
  if acknowledged() & visible >= 1 & visible < length then
    length := visible;
  endif;

  -- One activation: the run's words share its segment and follow its base
  if visible >= length then
    old_rptr := m_rptr[channel];
    run_seg := m_seg[channel];
    run_pos := m_pos[channel];
    for count: 0..RUN-1 do
      if count < length then
        take_word(channel, run_seg, run_pos + count);
      endif;
    endfor;
    publish(a_rsync[channel], old_rptr, m_rptr[channel]);
  endif;
end;

procedure free_events();
var
  advance: ptr_t;
  old_free: ptr_t;
begin
  advance := distance(m_eread[0], m_efree);
  if distance(m_eread[1], m_efree) < advance then
    advance := distance(m_eread[1], m_efree);
  endif;
  old_free := m_efree;
  m_efree := (m_efree + advance) % PTRS;
  publish(a_esync, old_free, m_efree);
end;


-- Start

startstate "reset"
begin
  a_running := false;
  a_rec := 0;
  a_word := 0;
  a_seg := 0;
  a_pos := 0;
  a_armed := false;
  a_wptr := 0;
  a_wpipe := 0;
  a_wpub := 0;
  a_ewptr := 0;
  a_epub := 0;
  a_idle := QUIET;
  a_ack := true;
  a_run.stage1 := false;
  a_run.stage2 := false;
  a_run.moved := false;
  for channel: chan_t do
    a_rsync[channel].stage1 := 0;
    a_rsync[channel].stage2 := 0;
    a_rsync[channel].moved := false;
    m_wsync[channel].stage1 := 0;
    m_wsync[channel].stage2 := 0;
    m_wsync[channel].moved := false;
    m_rptr[channel] := 0;
    m_eread[channel] := 0;
    m_word[channel] := 0;
    m_seg[channel] := 0;
    m_pos[channel] := 0;
  endfor;
  a_esync.stage1 := 0;
  a_esync.stage2 := 0;
  a_esync.moved := false;
  m_run := false;
  m_acq := false;
  m_pending := false;
  m_rec := 0;
  m_enable := false;
  m_ack.stage1 := true;
  m_ack.stage2 := true;
  m_ack.moved := false;
  m_esync.stage1 := 0;
  m_esync.stage2 := 0;
  m_esync.moved := false;
  m_efree := 0;
  m_ticks := 1;
end;


-- aclk edge
--
-- mclk (12 ns) is faster than aclk (16 ns): at least one and at most two
-- mclk edges fall between two aclk edges.

ruleset valid: boolean; trigger: boolean; late_run: boolean;
        late_read0: boolean; late_read1: boolean; late_free: boolean do
rule "aclk edge"
  m_ticks >= 1
  & (valid | !trigger)
  & (!late_run | a_run.moved)
  & (!late_read0 | a_rsync[0].moved)
  & (!late_read1 | a_rsync[1].moved)
  & (!late_free | a_esync.moved)
==>
var
  run_seen: boolean;
  read_seen0: ptr_t;
  read_seen1: ptr_t;
  free_seen: ptr_t;
  old_pub: ptr_t;
  old_epub: ptr_t;
  old_ack: boolean;
  wrote: boolean;
begin
  run_seen := a_run.stage2;
  read_seen0 := a_rsync[0].stage2;
  read_seen1 := a_rsync[1].stage2;
  free_seen := a_esync.stage2;

  -- Synchronisers into aclk
  sample_level(a_run, m_acq, late_run);
  sample(a_rsync[0], m_rptr[0], late_read0);
  sample(a_rsync[1], m_rptr[1], late_read1);
  sample(a_esync, m_efree, late_free);

  -- Pointer publication: events one edge, words two edges after the write
  old_pub := a_wpub;
  a_wpub := a_wpipe;
  a_wpipe := a_wptr;
  publish(m_wsync[0], old_pub, a_wpub);
  publish(m_wsync[1], old_pub, a_wpub);
  old_epub := a_epub;
  a_epub := a_ewptr;
  publish(m_esync, old_epub, a_epub);

  -- Ingress control
  wrote := false;
  if !a_running & run_seen then
    a_running := true;
    a_rec := m_rec;
    a_word := 0;
    a_seg := 0;
    a_pos := 0;
    a_armed := false;
  elsif a_running & !run_seen then
    a_running := false;
  elsif a_running & valid & a_word < WORDS then
    if distance(a_wptr, read_seen0) < DEPTH
       & distance(a_wptr, read_seen1) < DEPTH then
      store_word(trigger, distance(a_ewptr, free_seen) < EVENTS);
      wrote := true;
    endif;
  endif;

  -- Stop acknowledgement on free aclk
  if wrote then
    a_idle := 0;
  elsif a_idle < QUIET then
    a_idle := a_idle + 1;
  endif;
  old_ack := a_ack;
  a_ack := !a_running & a_idle >= QUIET;
  publish_level(m_ack, old_ack, a_ack);

  m_ticks := 0;
  tidy();
end;
end;


-- mclk edge
--
-- command 0: no register write, 1: CTRL.run = 1, 2: CTRL.run = 0.

ruleset claim0: boolean; claim1: boolean; command: 0..2;
        late_ack: boolean; late_event: boolean;
        late_word0: boolean; late_word1: boolean do
rule "mclk edge"
  m_ticks < 2
  & (!late_ack | m_ack.moved)
  & (!late_event | m_esync.moved)
  & (!late_word0 | (m_wsync[0].moved & m_enable))
  & (!late_word1 | (m_wsync[1].moved & m_enable))
  & (command != 1 | (stopped() & m_rec < RECORDS))
  & (command != 2 | m_run)
==>
var
  old_acq: boolean;
  causes: boolean;
begin
  -- Clock-gate causes as they stand before the edge
  causes := m_run | !acknowledged() | !fifo_seen_empty(0)
            | !fifo_seen_empty(1) | m_esync.stage2 != m_efree;

  -- Claims on the gated read side
  if m_enable & claim0 then
    claim(0);
  endif;
  if m_enable & claim1 then
    claim(1);
  endif;
  free_events();

  -- Synchronisers into mclk
  sample_level(m_ack, a_ack, late_ack);
  sample(m_esync, a_epub, late_event);
  if m_enable then
    sample(m_wsync[0], a_wpub, late_word0);
    sample(m_wsync[1], a_wpub, late_word1);
  endif;
  m_enable := causes;

  -- Start handshake: stop_ack seen low after the record start
  if !m_ack.stage2 then
    m_pending := false;
  endif;

  -- Register writes
  old_acq := m_acq;
  if command = 1 then
    m_run := true;
    m_pending := START_HANDSHAKE = 1;
    m_rec := m_rec + 1;
    for channel: chan_t do
      m_word[channel] := 0;
      m_seg[channel] := 0;
      m_pos[channel] := 0;
    endfor;
  elsif command = 2 then
    m_run := false;
  endif;
  m_acq := m_run | m_pending;
  publish_level(a_run, old_acq, m_acq);

  m_ticks := m_ticks + 1;
  tidy();
end;
end;


-- Properties

invariant "stopped means drained"
  stopped() ->
    (a_wptr = m_rptr[0] & a_wptr = m_rptr[1] & a_ewptr = m_efree);

liveness "every record can drain and stop"
  !m_acq & !a_running & stopped()
  & a_wptr = m_rptr[0] & a_wptr = m_rptr[1] & a_ewptr = m_efree;
