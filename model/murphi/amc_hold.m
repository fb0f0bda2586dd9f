-- ==========================================================================
-- amc_hold.m : readback hold handshake and the trigger rule
-- ==========================================================================
--
-- Messages: hold_req with hold_seg (mclk to aclk), hold_grant and
-- hold_refuse (aclk to mclk), the run level, and segment events applied to
-- the segment table some mclk edges after the ingress wrote them. A
-- readback asks only for a segment whose table entry is valid. While the
-- readback reads its segment, the ingress must store no word there.

const
  SEGMENTS: 3;
  EVENTS: 2;          -- segment ends not yet applied to the table

  -- 1: at the edge where the ingress first sees a hold request, a trigger
  -- that would end its segment into the requested segment is refused.
  -- 0: only a granted hold blocks triggers, so that edge can grant the
  -- hold and accept the trigger. Either way the answer takes the segment
  -- and trigger state from before the edge.
  SAME_EDGE_RULE: 1;

type
  seg_t: 0..SEGMENTS-1;
  queue_t: 0..EVENTS;
  tick_t: 0..2;
  phase_t: enum { IDLE, ASKING, READING, RELEASING };

  level_t: record
    stage1: boolean;
    stage2: boolean;
    moved: boolean;
    before: boolean;
  end;

var
  -- aclk side
  a_running: boolean;
  a_seg: seg_t;
  a_armed: boolean;
  a_grant: boolean;
  a_refuse: boolean;
  a_run: level_t;
  a_req: level_t;

  -- segment ends on their way to the table, oldest first
  queue: array [0..EVENTS-1] of seg_t;
  queued: queue_t;

  -- mclk side
  m_run: boolean;
  m_valid: array [seg_t] of boolean;
  m_phase: phase_t;
  m_req: boolean;
  m_seg: seg_t;
  m_grant: level_t;
  m_refuse: level_t;

  -- mclk edges since the last aclk edge
  m_ticks: tick_t;


-- Level synchroniser

procedure publish(var sync: level_t; old: boolean; new: boolean);
begin
  if old != new then
    sync.before := old;
    sync.moved := true;
  endif;
end;

procedure sample(var sync: level_t; source: boolean; late: boolean);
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

procedure clear_level(var sync: level_t; value: boolean);
begin
  sync.stage1 := value;
  sync.stage2 := value;
  sync.moved := false;
  undefine sync.before;
end;


-- Ingress hold answer (specification section 6.3)

function refuse_hold(segment: seg_t; current: seg_t; armed: boolean): boolean;
begin
  if !a_running then
    return false;
  endif;
  if segment = current then
    return true;
  endif;
  return armed & segment = (current + 1) % SEGMENTS;
end;


-- Ingress word

procedure store_word(trigger: boolean; blocked: boolean);
begin
  assert !(m_phase = READING & m_seg = a_seg)
    "ownership: word stored into the segment under readback";

  if a_armed then
    queue[queued] := a_seg;
    queued := queued + 1;
    a_seg := (a_seg + 1) % SEGMENTS;
    a_armed := false;
  elsif trigger & queued < EVENTS & !blocked then
    a_armed := true;
  endif;
end;


-- Stop acknowledged
--
-- Stands for the stop acknowledgement that the event model checks: a new
-- record starts only once the ingress has seen the run fall and stopped.

function stop_seen(): boolean;
begin
  return !a_running & !a_run.stage1 & !a_run.stage2 & !a_run.moved;
end;


-- Start

startstate "reset"
begin
  a_running := false;
  a_seg := 0;
  a_armed := false;
  a_grant := false;
  a_refuse := false;
  clear_level(a_run, false);
  clear_level(a_req, false);
  undefine queue;
  queued := 0;
  m_run := false;
  for segment: seg_t do
    m_valid[segment] := false;
  endfor;
  m_phase := IDLE;
  m_req := false;
  undefine m_seg;
  clear_level(m_grant, false);
  clear_level(m_refuse, false);
  m_ticks := 1;
end;


-- aclk edge

ruleset valid: boolean; trigger: boolean; late_run: boolean;
        late_req: boolean do
rule "aclk edge"
  m_ticks >= 1
  & (valid | !trigger)
  & (!late_run | a_run.moved)
  & (!late_req | a_req.moved)
==>
var
  run_seen: boolean;
  req_seen: boolean;
  blocked: boolean;
  seg_before: seg_t;
  armed_before: boolean;
  old_grant: boolean;
  old_refuse: boolean;
begin
  run_seen := a_run.stage2;
  req_seen := a_req.stage2;
  blocked := false;
  if a_grant | (SAME_EDGE_RULE = 1 & req_seen & !a_refuse) then
    blocked := m_seg = (a_seg + 1) % SEGMENTS;
  endif;
  seg_before := a_seg;
  armed_before := a_armed;
  sample(a_run, m_run, late_run);
  sample(a_req, m_req, late_req);

  -- Record control and the word of this edge
  if !a_running & run_seen then
    a_running := true;
    a_seg := 0;
    a_armed := false;
  elsif a_running & !run_seen then
    a_running := false;
  elsif a_running & valid then
    store_word(trigger, blocked);
  endif;

  -- Hold answer on free aclk; hold_seg is stable while hold_req = 1
  old_grant := a_grant;
  old_refuse := a_refuse;
  if req_seen & !a_grant & !a_refuse then
    a_refuse := refuse_hold(m_seg, seg_before, armed_before);
    a_grant := !a_refuse;
  elsif !req_seen then
    a_grant := false;
    a_refuse := false;
  endif;
  publish(m_grant, old_grant, a_grant);
  publish(m_refuse, old_refuse, a_refuse);

  m_ticks := 0;
end;
end;


-- mclk edge
--
-- command 0: none, 1: CTRL.run = 1, 2: CTRL.run = 0, 3: readback request
-- of segment `segment`, 4: the readback's last DRAM read.

ruleset command: 0..4; segment: seg_t; apply: boolean;
        late_grant: boolean; late_refuse: boolean do
rule "mclk edge"
  m_ticks < 2
  & (command = 3 | segment = 0)
  & (!late_grant | m_grant.moved)
  & (!late_refuse | m_refuse.moved)
  & (!apply | queued > 0)
  & (command != 1 | (!m_run & m_phase = IDLE & queued = 0 & stop_seen()))
  & (command != 2 | m_run)
  & (command != 3 | (m_phase = IDLE & m_valid[segment]))
  & (command != 4 | m_phase = READING)
==>
var
  old_run: boolean;
  old_req: boolean;
begin
  old_run := m_run;
  old_req := m_req;

  -- Oldest segment end reaches the table
  if apply then
    m_valid[queue[0]] := true;
    m_valid[(queue[0] + 1) % SEGMENTS] := false;
    if queued > 1 then
      queue[0] := queue[1];
    endif;
    undefine queue[queued - 1];
    queued := queued - 1;
  endif;

  -- Readback handshake, on the answers as they stand before the edge
  switch m_phase
  case ASKING:
    if m_grant.stage2 then
      m_phase := READING;
    elsif m_refuse.stage2 then
      m_req := false;
      m_phase := RELEASING;
    endif;
  case RELEASING:
    if !m_grant.stage2 & !m_refuse.stage2 then
      m_phase := IDLE;
      undefine m_seg;
    endif;
  endswitch;

  sample(m_grant, a_grant, late_grant);
  sample(m_refuse, a_refuse, late_refuse);

  -- Register writes; a record start clears the table
  switch command
  case 1:
    m_run := true;
    for entry: seg_t do
      m_valid[entry] := false;
    endfor;
  case 2:
    m_run := false;
  case 3:
    m_req := true;
    m_seg := segment;
    m_phase := ASKING;
  case 4:
    m_req := false;
    m_phase := RELEASING;
  endswitch;
  publish(a_run, old_run, m_run);
  publish(a_req, old_req, m_req);

  m_ticks := m_ticks + 1;
end;
end;


-- Properties

invariant "grant and refusal exclusive"
  !(a_grant & a_refuse);

liveness "every readback request ends"
  m_phase = IDLE;
