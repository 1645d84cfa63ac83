-- ============================================================================
-- pipeline.m    Slot scheduler pipeline, one rule per core_clk edge
-- ============================================================================

-- One slot group of two links, BX counted modulo BX_MODULUS.  A rule fires
-- once per edge: the access of that edge uses registers loaded at earlier
-- edges, and every register loaded at the edge is computed from the state
-- before it.

const
  SLOTS           : 7;
  LINKS           : 2;
  ROWS            : 2;
  BX_MODULUS      : 2;
  BX_PRESET       : 1;
  TTC_LATENCY     : 6;
  RESTART_KNOWN   : 2;
  WRITE_LEAD      : 2;
  ORBIT_EDGES     : SLOTS * BX_MODULUS;
  LOAD_WAIT       : 7;
  COUNT_PENDING   : true;
  SLIP_BYPASS     : true;

type
  slot_t    : 0..SLOTS-1;
  link_t    : 0..LINKS-1;
  row_t     : 0..ROWS-1;
  half_t    : 0..1;
  bx_t      : 0..BX_MODULUS-1;
  stage_t   : 1..TTC_LATENCY;
  lead_t    : 1..WRITE_LEAD+1;
  since_t   : 0..ORBIT_EDGES+1;
  wait_t    : 0..LOAD_WAIT+1;

  part_t    : enum { PAIR_FIRST, PAIR_SECOND, LONE_HALF };
  job_t     : enum { NO_JOB, PAIR_JOB, LONE_JOB };

  -- read address register
  address_t : record
    valid : boolean;
    half  : half_t;
    link  : link_t;
    row   : row_t;
    index : row_t;
    stale : boolean;
  end;

  -- memory loop: first half on its way to the second-half address
  loop_t : record
    valid    : boolean;
    link     : link_t;
    index    : row_t;
    mismatch : boolean;
    row      : row_t;
    slip     : row_t;
  end;

  write_t : record
    valid : boolean;
    part  : part_t;
  end;

var
  -- counters: slot and BX of the access at the last edge
  slot         : slot_t;
  bx           : bx_t;
  restart_line : array [stage_t] of boolean;

  -- read side
  address      : address_t;
  slip         : array [link_t] of row_t;
  rotation     : array [link_t] of row_t;
  read_out     : loop_t;
  loop         : loop_t;

  -- write side and the write-pair holder
  write_pipe   : array [lead_t] of write_t;
  job          : job_t;
  issued       : boolean;
  first_done   : boolean;
  job_wait     : wait_t;

  -- orbit markers seen by the checks
  since_marker : since_t;
  reset_since  : boolean;

-- ----------------------------------------------------------------------------
-- Schedule projection
-- ----------------------------------------------------------------------------

-- Slot accessed ahead edges after the last edge, counting the restarts
-- sampled at least oldest edges before it.  Logic that loads a register at
-- an edge sees a restart RESTART_KNOWN + 1 edges after its sample.
function slot_ahead(ahead : 1..SLOTS; oldest : 0..TTC_LATENCY) : slot_t;
var
  result : 0..2*SLOTS;
begin
  result := slot + ahead;
  for k : stage_t do
    if k < TTC_LATENCY & k >= oldest & restart_line[k] then
      if TTC_LATENCY - k <= ahead then
        if ahead - (TTC_LATENCY - k) < result then
          result := ahead - (TTC_LATENCY - k);
        endif;
      endif;
    endif;
  endfor;
  return result % SLOTS;
end;

function bx_ahead(ahead : 1..SLOTS; oldest : 0..TTC_LATENCY) : bx_t;
var
  restarted : boolean;
begin
  restarted := false;
  for k : stage_t do
    if k < TTC_LATENCY & k >= oldest & restart_line[k] then
      if TTC_LATENCY - k <= ahead then
        restarted := true;
      endif;
    endif;
  endfor;
  if restarted then
    return BX_PRESET;
  elsif slot + ahead >= SLOTS then
    return (bx + 1) % BX_MODULUS;
  else
    return bx;
  endif;
end;

function window_index(link : link_t; at_bx : bx_t) : row_t;
begin
  return (at_bx + BX_MODULUS - link) % BX_MODULUS % ROWS;
end;

function tag_of(link : link_t; row : row_t) : row_t;
begin
  return (row + ROWS - rotation[link]) % ROWS;
end;

function is_write(position : slot_t) : boolean;
begin
  return position >= 4;
end;

procedure clear_loop(var entry : loop_t);
begin
  entry.valid := false;
  undefine entry.link;
  undefine entry.index;
  undefine entry.mismatch;
  undefine entry.row;
  undefine entry.slip;
end;

procedure clear_address();
begin
  address.valid := false;
  undefine address.half;
  undefine address.link;
  undefine address.row;
  undefine address.index;
  undefine address.stale;
end;

procedure clear_write(stage : lead_t);
begin
  write_pipe[stage].valid := false;
  undefine write_pipe[stage].part;
end;

-- ----------------------------------------------------------------------------
-- One edge
-- ----------------------------------------------------------------------------

procedure edge(pulse : 0..3; new_job : job_t);
var
  restart      : boolean;
  expected     : boolean;
  next_slot    : slot_t;
  next_bx      : bx_t;
  next_address : address_t;
  next_slip    : array [link_t] of row_t;
  fresh        : loop_t;
  decide       : slot_t;
  guard        : boolean;
  row          : row_t;
  correct      : boolean;
begin
  clear_loop(fresh);
  next_slip := slip;

  -- counters at this edge
  restart := restart_line[TTC_LATENCY];
  if restart then
    slot := 0;
    bx := BX_PRESET;
  else
    if slot = SLOTS-1 then
      bx := (bx + 1) % BX_MODULUS;
    endif;
    slot := (slot + 1) % SLOTS;
  endif;

  -- a restart cancels the writes of slots not yet accessed
  if restart then
    if write_pipe[1].valid then
      if write_pipe[1].part = PAIR_SECOND then
        error "restart split a pair";
      endif;
    endif;
    for k : lead_t do
      clear_write(k);
    endfor;
    issued := false;
    if job != NO_JOB then
      job_wait := 0;
    endif;
    clear_loop(read_out);
    clear_loop(loop);
  endif;

  -- SRAM access of this edge
  if is_write(slot) then
    if address.valid then
      error "read address register valid in a write slot";
    endif;
    if write_pipe[1].valid then
      switch write_pipe[1].part
      case PAIR_FIRST:
        first_done := true;
      case PAIR_SECOND:
        if !first_done then
          error "second write of a pair without its first";
        endif;
        job := NO_JOB;
        issued := false;
        first_done := false;
        undefine job_wait;
      case LONE_HALF:
        job := NO_JOB;
        issued := false;
        undefine job_wait;
      endswitch;
    endif;
  else
    if write_pipe[1].valid then
      error "write in a read slot";
    endif;
    if !address.valid then
      error "read slot with no address";
    endif;
    if address.half = 0 then
      if slot >= 2 then
        error "first-half address in a second-half slot";
      endif;
      if loop.valid then
        error "loop register valid at a first-half slot";
      endif;
      if address.stale then
        error "first-half row computed from a slip older than the last commit";
      endif;
      fresh.valid := true;
      fresh.link := address.link;
      fresh.index := address.index;
      fresh.mismatch := tag_of(address.link, address.row) != address.index;
      fresh.row := (address.row + address.index + ROWS
                    - tag_of(address.link, address.row)) % ROWS;
      fresh.slip := (address.row + ROWS - tag_of(address.link, address.row))
                    % ROWS;
    else
      if slot < 2 then
        error "second-half address in a first-half slot";
      endif;
      if !loop.valid then
        error "second-half slot with an empty loop register";
      endif;
      if loop.link != address.link then
        error "loop register holds another link";
      endif;

      -- redirect and slip commit with the second-half access
      if loop.mismatch then
        row := loop.row;
        next_slip[address.link] := loop.slip;
        if tag_of(address.link, row) != loop.index then
          error "redirected second half misses the expected index";
        endif;
      else
        row := address.row;
        if tag_of(address.link, row) != address.index then
          error "second half read from a row of another index";
        endif;
      endif;
    endif;
  endif;
  if !is_write(slot) & slot >= 2 then
    clear_loop(loop);
  endif;
  if loop.valid then
    error "loop register not used by its second half";
  endif;

  -- read address register for the next edge
  clear_address();
  next_slot := slot_ahead(1, 0);
  next_bx := bx_ahead(1, 0);
  if !is_write(next_slot) then
    next_address.valid := true;
    next_address.half := next_slot / 2;
    next_address.link := next_slot % 2;
    next_address.index := window_index(next_address.link, next_bx);
    if SLIP_BYPASS then
      next_address.row := (next_address.index + next_slip[next_address.link])
                          % ROWS;
      next_address.stale := false;
    else
      next_address.row := (next_address.index + slip[next_address.link])
                          % ROWS;
      next_address.stale := slip[next_address.link]
                            != next_slip[next_address.link];
    endif;
    address := next_address;
  endif;
  slip := next_slip;

  -- read register, then loop register
  loop := read_out;
  read_out := fresh;

  -- write decision for the edge WRITE_LEAD ahead, from restarts known now
  for k := 1 to WRITE_LEAD do
    write_pipe[k] := write_pipe[k+1];
  endfor;
  clear_write(WRITE_LEAD+1);
  if job != NO_JOB & !issued & !write_pipe[WRITE_LEAD].valid then
    decide := slot_ahead(WRITE_LEAD, RESTART_KNOWN + 1);
    if is_write(decide) then
      if job = LONE_JOB then
        write_pipe[WRITE_LEAD].valid := true;
        write_pipe[WRITE_LEAD].part := LONE_HALF;
        issued := true;
      elsif decide != SLOTS-1 then
        -- pair guard: no known restart takes effect at the second write
        guard := true;
        for k : stage_t do
          if k > RESTART_KNOWN & restart_line[k]
             & TTC_LATENCY - k = WRITE_LEAD + 1 then
            guard := false;
          endif;
        endfor;
        if guard then
          write_pipe[WRITE_LEAD].valid := true;
          write_pipe[WRITE_LEAD].part := PAIR_FIRST;
          write_pipe[WRITE_LEAD+1].valid := true;
          write_pipe[WRITE_LEAD+1].part := PAIR_SECOND;
          issued := true;
        endif;
      endif;
    endif;
  endif;

  -- load port: a new job enters an empty holder
  if job = NO_JOB & new_job != NO_JOB then
    job := new_job;
    issued := false;
    first_done := false;
    job_wait := 0;
  elsif job != NO_JOB then
    if job_wait > LOAD_WAIT then
      error "load job not written within the load wait";
    endif;
    job_wait := job_wait + 1;
  endif;

  -- orbit check: slot 0 of BX_PRESET expected at the edge TTC_LATENCY on
  expected := slot_ahead(TTC_LATENCY, 0) = 0
              & bx_ahead(TTC_LATENCY, 0) = BX_PRESET;
  if !COUNT_PENDING then
    expected := (slot + TTC_LATENCY) % SLOTS = 0
                & (bx + 1) % BX_MODULUS = BX_PRESET;
  endif;

  correct := pulse = 2 & since_marker = ORBIT_EDGES & !reset_since;
  if correct & !expected then
    error "slip counted on a correct orbit marker";
  endif;

  -- marker bookkeeping for the check
  if pulse >= 2 then
    since_marker := 1;
    reset_since := false;
  else
    if since_marker <= ORBIT_EDGES then
      since_marker := since_marker + 1;
    endif;
    if pulse = 1 then
      reset_since := true;
    endif;
  endif;

  -- TTC input register and restart line
  for k := TTC_LATENCY to 2 by -1 do
    restart_line[k] := restart_line[k-1];
  endfor;
  -- pulse 3 is a BX reset and an orbit marker on one edge: the BX reset wins
  restart_line[1] := pulse = 1 | pulse = 3 | (pulse = 2 & !expected);
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

ruleset start_bx : bx_t; rotation0 : row_t; rotation1 : row_t do
startstate "counters after reset"
  slot := SLOTS-1;
  bx := start_bx;
  for k : stage_t do
    restart_line[k] := false;
  endfor;
  for l : link_t do
    slip[l] := 0;
  endfor;
  rotation[0] := rotation0;
  rotation[1] := rotation1;
  clear_loop(read_out);
  clear_loop(loop);
  for k : lead_t do
    clear_write(k);
  endfor;
  job := NO_JOB;
  issued := false;
  first_done := false;
  undefine job_wait;
  since_marker := ORBIT_EDGES + 1;
  reset_since := false;

  -- address register as the counters left it
  clear_address();
  if !is_write((slot + 1) % SLOTS) then
    address.valid := true;
    address.half := (slot + 1) % SLOTS / 2;
    address.link := (slot + 1) % SLOTS % 2;
    if slot = SLOTS-1 then
      address.index := window_index(address.link, (bx + 1) % BX_MODULUS);
    else
      address.index := window_index(address.link, bx);
    endif;
    address.row := address.index;
    address.stale := false;
  endif;
endstartstate;
endruleset;

-- ----------------------------------------------------------------------------
-- Rules
-- ----------------------------------------------------------------------------

-- A link's window is reloaded with another alignment between its frames,
-- so that tag mismatches recur at every phase.
function link_idle(link : link_t) : boolean;
begin
  if read_out.valid then
    if read_out.link = link then
      return false;
    endif;
  endif;
  if loop.valid then
    if loop.link = link then
      return false;
    endif;
  endif;
  return true;
end;

ruleset pulse : 0..3; new_job : job_t do
  rule "core_clk edge"
    true
  ==>
    edge(pulse, new_job);
  endrule;

  ruleset link : link_t do
    rule "core_clk edge after realigning a window"
      link_idle(link)
    ==>
      rotation[link] := (rotation[link] + 1) % ROWS;
      edge(pulse, new_job);
    endrule;
  endruleset;
endruleset;
