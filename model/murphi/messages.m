-- ============================================================================
-- messages.m    Load, playback and restart messages at the banks
-- ============================================================================

-- Two links, two rows and one slot group.  Every group of the full crossing
-- repeats the same seven positions, so a crossing of one group keeps the
-- timing between reads, writes and restarts.

const
  LINKS        : 2;
  ROWS         : 2;
  SLOTS        : 7;
  TTC_LATENCY  : 6;
  PORT_BEATS   : 3;
  SEQ_COUNT    : 4;
  LOAD_WAIT    : 7;
  BX_PRESET    : 1;
  LOAD_LINKS   : 1;
  PAIR_GUARD   : true;

type
  link_t  : 0..LINKS-1;
  row_t   : 0..ROWS-1;
  half_t  : 0..1;
  slot_t  : 0..SLOTS-1;
  bx_t    : 0..ROWS-1;
  seq_t   : 0..SEQ_COUNT-1;
  age_t   : 0..LOAD_WAIT+1;
  queue_t : 0..PORT_BEATS;
  delay_t : 1..TTC_LATENCY;

  kind_t  : enum { PAIR, LONE };

  message_t : enum { RD_FIRST, RD_SECOND, WR_PAIR_FIRST, WR_PAIR_SECOND,
                     WR_LONE };

  job_t : record
    kind : kind_t;
    link : link_t;
    half : half_t;
    row  : row_t;
    seq  : seq_t;
  end;

  holder_t : record
    valid : boolean;
    link  : link_t;
    row   : row_t;
    seq   : seq_t;
  end;

  second_t : record
    valid : boolean;
    link  : link_t;
    row   : row_t;
    seq   : seq_t;
  end;

  -- first-half read on its way through the memory loop
  loop_t : record
    valid    : boolean;
    link     : link_t;
    mismatch : boolean;
    row      : row_t;
    slip     : row_t;
  end;

  bank_state_t : enum { IDLE, PAIR_OPEN };

  bank_t : record
    state : bank_state_t;
    row   : row_t;
  end;

  lane_state_t : enum { WAIT_FIRST, WAIT_SECOND };

  lane_t : record
    state   : lane_state_t;
    version : half_t;
    row     : row_t;
    index   : row_t;
    cut     : boolean;
  end;

var
  -- scheduler
  slot         : slot_t;
  bx           : bx_t;
  restart_line : array [delay_t] of boolean;
  slip         : array [link_t] of row_t;
  fresh        : loop_t;
  read_out     : loop_t;
  loop         : loop_t;
  port_taken   : boolean;

  -- memory contents
  rotation     : array [link_t] of row_t;
  memory       : array [link_t] of array [half_t] of array [row_t] of half_t;
  lone_written : array [link_t] of array [row_t] of boolean;

  -- load port
  holder       : holder_t;
  queue        : array [0..PORT_BEATS-1] of job_t;
  queue_count  : queue_t;
  beats_held   : queue_t;
  pair_second  : second_t;
  next_seq     : seq_t;
  head_clean   : boolean;
  head_age     : age_t;

  -- receivers
  bank         : array [link_t] of bank_t;
  lane         : array [link_t] of lane_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function window_index(link : link_t) : row_t;
begin
  return (bx + ROWS - link) % ROWS;
end;

function tag_of(link : link_t; row : row_t) : row_t;
begin
  return (row + ROWS - rotation[link]) % ROWS;
end;

procedure clear_loop(var entry : loop_t);
begin
  entry.valid := false;
  undefine entry.link;
  undefine entry.mismatch;
  undefine entry.row;
  undefine entry.slip;
end;

procedure clear_second();
begin
  pair_second.valid := false;
  undefine pair_second.link;
  undefine pair_second.row;
  undefine pair_second.seq;
end;

procedure clear_holder();
begin
  holder.valid := false;
  undefine holder.link;
  undefine holder.row;
  undefine holder.seq;
end;

procedure clear_lane(link : link_t);
begin
  lane[link].state := WAIT_FIRST;
  undefine lane[link].version;
  undefine lane[link].row;
  undefine lane[link].index;
  undefine lane[link].cut;
end;

-- Sequence numbers count from the oldest beat not yet written, so that the
-- state does not carry an absolute beat count.
procedure renumber();
begin
  next_seq := next_seq - 1;
  if holder.valid then
    if holder.seq > 0 then
      holder.seq := holder.seq - 1;
    endif;
  endif;
  if pair_second.valid then
    if pair_second.seq > 0 then
      pair_second.seq := pair_second.seq - 1;
    endif;
  endif;
  for i : 0..PORT_BEATS-1 do
    if i < queue_count then
      if queue[i].seq > 0 then
        queue[i].seq := queue[i].seq - 1;
      endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Bank access port: one access per edge
-- ----------------------------------------------------------------------------

procedure post_access(message : message_t; link : link_t; row : row_t;
                      seq : seq_t);
begin
  if port_taken then
    error "two bank accesses in one slot";
  endif;
  port_taken := true;

  -- the pair of banks of one link, seen as one receiver
  switch bank[link].state
  case IDLE:
    switch message
    case RD_FIRST, RD_SECOND:
    case WR_LONE:
    case WR_PAIR_FIRST:
      bank[link].state := PAIR_OPEN;
      bank[link].row := row;
    else
      error "second write of a pair with no pair open";
    endswitch;
  case PAIR_OPEN:
    switch message
    case WR_PAIR_SECOND:
      if row != bank[link].row then
        error "pair halves written to different rows";
      endif;
      bank[link].state := IDLE;
      undefine bank[link].row;
    case RD_FIRST, RD_SECOND:
      error "read of a link between the two writes of a pair";
    else
      error "write while a pair is open";
    endswitch;
  endswitch;

  -- beats are written in arrival order
  switch message
  case WR_PAIR_FIRST, WR_PAIR_SECOND, WR_LONE:
    if seq != 0 then
      error "write out of arrival order";
    endif;
    renumber();
  else
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Lane receiver
-- ----------------------------------------------------------------------------

procedure lane_first(link : link_t; version : half_t; row : row_t;
                     index : row_t);
begin
  if lane[link].state = WAIT_SECOND then
    if !lane[link].cut then
      error "first half while a frame is open";
    endif;
  endif;
  lane[link].state := WAIT_SECOND;
  lane[link].version := version;
  lane[link].row := row;
  lane[link].index := index;
  lane[link].cut := false;
end;

procedure lane_second(link : link_t; version : half_t; row : row_t;
                      redirected : boolean);
begin
  if lane[link].state != WAIT_SECOND then
    error "second half with no first half";
  endif;
  if lane[link].cut then
    error "second half of a frame cut by a restart";
  endif;

  if redirected then
    if tag_of(link, row) != lane[link].index then
      error "redirected second half misses the expected index";
    endif;
  else
    if row != lane[link].row then
      error "halves of one frame from different rows";
    endif;
    if !lone_written[link][row] then
      if version != lane[link].version then
        error "frame of a pair-loaded row is half old and half new";
      endif;
    endif;
  endif;

  clear_lane(link);
end;

-- ----------------------------------------------------------------------------
-- Load port
-- ----------------------------------------------------------------------------

procedure push_job(kind : kind_t; link : link_t; half : half_t; row : row_t;
                   seq : seq_t);
begin
  if queue_count = PORT_BEATS then
    error "load port queue overflow";
  endif;
  if queue_count = 0 then
    head_clean := true;
    head_age := 0;
  endif;
  queue[queue_count].kind := kind;
  queue[queue_count].link := link;
  queue[queue_count].half := half;
  queue[queue_count].row := row;
  queue[queue_count].seq := seq;
  queue_count := queue_count + 1;
end;

procedure pop_job();
begin
  for i : 0..PORT_BEATS-2 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[PORT_BEATS-1];
  queue_count := queue_count - 1;
  head_clean := false;
  undefine head_age;
end;

procedure flush_holder();
begin
  if holder.valid then
    push_job(LONE, holder.link, 0, holder.row, holder.seq);
    clear_holder();
  endif;
end;

procedure take_beat(link : link_t; half : half_t; row : row_t);
var
  seq : seq_t;
begin
  seq := next_seq;
  next_seq := next_seq + 1;
  beats_held := beats_held + 1;

  if half = 0 then
    flush_holder();
    holder.valid := true;
    holder.link := link;
    holder.row := row;
    holder.seq := seq;
  else
    if holder.valid then
      if holder.link = link & holder.row = row then
        push_job(PAIR, link, 0, row, holder.seq);
        clear_holder();
      else
        flush_holder();
        push_job(LONE, link, 1, row, seq);
      endif;
    else
      push_job(LONE, link, 1, row, seq);
    endif;
  endif;
end;

procedure write_memory(link : link_t; half : half_t; row : row_t);
begin
  memory[link][half][row] := 1;
end;

procedure check_wait();
begin
  if head_clean then
    if head_age > LOAD_WAIT then
      error "load job not written within the load wait";
    endif;
  endif;
end;

procedure write_slot(position : slot_t);
var
  job : job_t;
begin
  if pair_second.valid then
    post_access(WR_PAIR_SECOND, pair_second.link, pair_second.row,
                pair_second.seq);
    write_memory(pair_second.link, 1, pair_second.row);
    beats_held := beats_held - 1;
    check_wait();
    clear_second();
    pop_job();

  elsif queue_count > 0 then
    job := queue[0];
    if job.kind = LONE then
      post_access(WR_LONE, job.link, job.row, job.seq);
      write_memory(job.link, job.half, job.row);
      lone_written[job.link][job.row] := true;
      beats_held := beats_held - 1;
      check_wait();
      pop_job();

    -- a pair starts only where its second write is the next slot and no
    -- restart takes effect there
    elsif position != SLOTS-1 & (!PAIR_GUARD | !restart_line[TTC_LATENCY-1]) then
      pair_second.valid := true;
      pair_second.link := job.link;
      pair_second.row := job.row;
      pair_second.seq := job.seq + 1;
      post_access(WR_PAIR_FIRST, job.link, job.row, job.seq);
      write_memory(job.link, 0, job.row);
      beats_held := beats_held - 1;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Read slots and memory loop
-- ----------------------------------------------------------------------------

procedure read_first(link : link_t);
var
  index : row_t;
  row   : row_t;
  tag   : row_t;
begin
  index := window_index(link);
  row := (index + slip[link]) % ROWS;
  tag := tag_of(link, row);
  post_access(RD_FIRST, link, row, 0);
  lane_first(link, memory[link][0][row], row, index);

  fresh.valid := true;
  fresh.link := link;
  fresh.mismatch := tag != index;
  fresh.row := (row + index + ROWS - tag) % ROWS;
  fresh.slip := (row + ROWS - tag) % ROWS;
end;

procedure read_second(link : link_t);
var
  row        : row_t;
  redirected : boolean;
begin
  if !loop.valid then
    error "second-half slot with no first half in the loop";
  endif;
  if loop.link != link then
    error "loop register holds another link";
  endif;

  -- redirect and slip commit happen with this access
  redirected := loop.mismatch;
  if redirected then
    row := loop.row;
    slip[link] := loop.slip;
  else
    row := (window_index(link) + slip[link]) % ROWS;
  endif;
  post_access(RD_SECOND, link, row, 0);
  lane_second(link, memory[link][1][row], row, redirected);
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

procedure edge(beat : boolean; link : link_t; half : half_t; row : row_t;
               timeout : boolean; pulse : 0..2);
var
  position : slot_t;
  restart  : boolean;
  expected : boolean;
  pending  : boolean;
begin
  port_taken := false;

  -- counters, with a restart sampled TTC_LATENCY edges ago
  restart := restart_line[TTC_LATENCY];
  if restart then
    slot := 0;
    bx := BX_PRESET;
    for l : link_t do
      if lane[l].state = WAIT_SECOND then
        lane[l].cut := true;
      endif;
    endfor;

    -- cancelled slots: the loop and a pending pair second write
    clear_loop(read_out);
    clear_loop(loop);
    head_clean := false;
    undefine head_age;
  else
    if slot = SLOTS-1 then
      bx := (bx + 1) % ROWS;
    endif;
    slot := (slot + 1) % SLOTS;
  endif;
  position := slot;

  if head_clean then
    if head_age <= LOAD_WAIT then
      head_age := head_age + 1;
    endif;
  endif;

  switch position
  case 0:
    read_first(0);
  case 1:
    read_first(1);
  case 2:
    read_second(0);
  case 3:
    read_second(1);
  else
    write_slot(position);
  endswitch;

  -- a redirect that found no second-half slot is an unexpected message
  if loop.valid & position != 2 & position != 3 then
    error "loop register valid outside a second-half slot";
  endif;

  -- read register, then loop register
  loop := read_out;
  read_out := fresh;
  clear_loop(fresh);

  -- load port input register
  if beat then
    take_beat(link, half, row);
  elsif timeout then
    flush_holder();
  endif;

  -- TTC inputs: BX reset wins over an orbit marker on the same edge
  pending := false;
  for k : 1..TTC_LATENCY-1 do
    if restart_line[k] then
      pending := true;
    endif;
  endfor;
  expected := !pending & slot = 1 & (bx + 1) % ROWS = BX_PRESET;

  for k := TTC_LATENCY to 2 by -1 do
    restart_line[k] := restart_line[k-1];
  endfor;
  restart_line[1] := pulse = 1 | (pulse = 2 & !expected);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset rotation0 : row_t; rotation1 : row_t do
startstate "window loaded with a rotation"
  slot := SLOTS-1;
  bx := 0;
  for k : delay_t do
    restart_line[k] := false;
  endfor;
  for l : link_t do
    slip[l] := 0;
    bank[l].state := IDLE;
    undefine bank[l].row;
    clear_lane(l);
    for r : row_t do
      lone_written[l][r] := false;
      for h : half_t do
        memory[l][h][r] := 0;
      endfor;
    endfor;
  endfor;
  rotation[0] := rotation0;
  rotation[1] := rotation1;
  clear_loop(fresh);
  clear_loop(read_out);
  clear_loop(loop);
  port_taken := false;

  clear_holder();
  undefine queue;
  queue_count := 0;
  beats_held := 0;
  clear_second();
  next_seq := 0;
  head_clean := false;
  undefine head_age;
endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

function restart_pending() : boolean;
begin
  for k : 1..TTC_LATENCY-1 do
    if restart_line[k] then
      return true;
    endif;
  endfor;
  return false;
end;

-- A link's window is reloaded with another alignment between its frames,
-- so that tag mismatches recur at every phase.
function link_idle(link : link_t) : boolean;
begin
  if lane[link].state = WAIT_SECOND then
    return false;
  endif;
  return true;
end;

-- at most one restart in flight
ruleset pulse : 0..2 do
  ruleset link : link_t do
    rule "edge after realigning a window"
      link_idle(link) & (pulse = 0 | !restart_pending())
    ==>
      rotation[link] := (rotation[link] + 1) % ROWS;
      edge(false, 0, 0, 0, false, pulse);
    endrule;
  endruleset;

  rule "edge with no beat"
    pulse = 0 | !restart_pending()
  ==>
    edge(false, 0, 0, 0, false, pulse);
  endrule;

  rule "edge with pair timeout"
    holder.valid & (pulse = 0 | !restart_pending())
  ==>
    edge(false, 0, 0, 0, true, pulse);
  endrule;

  ruleset link : 0..LOAD_LINKS-1; half : half_t; row : row_t do
    rule "edge with load beat"
      beats_held < PORT_BEATS & (pulse = 0 | !restart_pending())
    ==>
      edge(true, link, half, row, false, pulse);
    endrule;
  endruleset;
endruleset;

-- ----------------------------------------------------------------------------
-- Invariants
-- ----------------------------------------------------------------------------

invariant "clean load job within the load wait"
  head_clean -> head_age <= LOAD_WAIT;
