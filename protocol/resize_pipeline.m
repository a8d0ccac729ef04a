-- ============================================================================
-- resize_pipeline.m : adjustment unit pipeline, cycle by cycle
-- ============================================================================

const
  SERVICES:      2;
  TAGS:          2;
  RATES:         3;
  RATE_MIN:      1;
  RATE_MAX:      2;
  OUTSTANDING:   2;
  READ_EDGE:     1;
  DECIDE_EDGE:   2;
  ANSWER_EDGE:   3;
  LIMIT_EDGE:    4;
  WRITE_BACK:    3;
  LAST_EDGE:     10;
  RATE_WAIT:     2;

  -- services below HOST can be disabled and enabled by the host
  HOST:          0;

  -- 0 is the design as decided, 1 to 9 each break one of its rules
  MUTATION:      0;

  -- status codes of the answer word
  ACCEPTED: 1;
  REJECTED: 2;
  BUSY:     3;

type
  service_t: 0..SERVICES-1;
  tag_t:     0..TAGS-1;
  rate_t:    0..RATES-1;
  status_t:  0..3;
  edge_t:    0..LAST_EDGE;
  wait_t:    0..RATE_WAIT;
  queue_n_t: 0..OUTSTANDING;
  owner_t:   enum { NONE, HEADER, SEARCH, REGISTER };
  access_t:  enum { NO_ACCESS, ACCESS_WAITING, ACCESS_READ };
  header_code_t: 0..SERVICES*8;
  host_t:    0..2*HOST+(HOST+1)/2;

  word_t: record
    tag:     tag_t;
    status:  status_t;
    pending: boolean;
  end;

  answer_t: record
    service: service_t;
    tag:     tag_t;
    status:  status_t;
  end;

  expected_t: record
    tag:    tag_t;
    status: status_t;
  end;

  reference_t: record
    pending:  boolean;
    rate:     rate_t;
    next_tag: tag_t;
    count:    queue_n_t;
    queue:    array [0..OUTSTANDING-1] of expected_t;
    cancel_due: boolean;
  end;

var
  -- adjustment memory, answer-waiting flags, sweep word pending rate
  word:          array [service_t] of word_t;
  waiting:       array [service_t] of boolean;
  pending_rate:  array [service_t] of rate_t;
  read_owner:    owner_t;
  read_word:     word_t;

  -- service enables and the ENABLE 0 access
  enabled:       array [service_t] of boolean;
  access:        access_t;
  access_service: service_t;

  -- header pipeline
  edge:          edge_t;
  service:       service_t;
  disabled:      boolean;
  mark:          boolean;
  request:       boolean;
  tag:           tag_t;
  rate:          rate_t;
  new_word:      word_t;
  use_pending:   boolean;
  answer_valid:  boolean;
  answer_held:   boolean;
  expected_rate: rate_t;

  -- pending rate read and write toward the sweep register files
  read_request:  boolean;
  read_wait:     wait_t;
  read_rate:     rate_t;
  write_request: boolean;
  write_wait:    wait_t;
  write_rate:    rate_t;

  -- search, staging register, output register
  reserved:      boolean;
  search_service: service_t;
  search_next:   service_t;
  staging_valid: boolean;
  staging:       answer_t;
  out_valid:     boolean;
  out:           answer_t;
  ready:         boolean;

  -- reference
  reference:     array [service_t] of reference_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function in_range(r: rate_t): boolean;
begin
  return r >= RATE_MIN & r <= RATE_MAX;
end;

function next_tag(t: tag_t): tag_t;
begin
  if t = TAGS - 1 then
    return 0;
  endif;
  return t + 1;
end;

function idle(): boolean;
begin
  return edge = 0;
end;

-- Reference behaviour of one header, taken atomically at its decision edge.
procedure reference_header(s: service_t; m: boolean; q: boolean; t: tag_t; r: rate_t;
                           overrun: boolean; off: boolean);
var
  status: status_t;
begin
  alias g: reference[s] do
    if m & g.pending & !off then
      expected_rate := g.rate;
      g.pending := false;
      undefine g.rate;
    endif;
    if q & !overrun then
      if g.pending & !off then
        status := BUSY;
      elsif !in_range(r) | off then
        status := REJECTED;
      else
        status := ACCEPTED;
        g.pending := true;
        g.rate := r;
      endif;
      g.queue[g.count].tag := t;
      g.queue[g.count].status := status;
      g.count := g.count + 1;
    endif;
    if g.cancel_due then
      g.pending := false;
      undefine g.rate;
      g.cancel_due := false;
    endif;
  end;
end;

-- A disable cancels a pending resize for every header after it. A header
-- of the service still before its decision was checked against the enable
-- earlier, so the cancel waits for that decision.
procedure reference_disable(s: service_t);
begin
  if !idle() & service = s & edge <= DECIDE_EDGE then
    reference[s].cancel_due := true;
  else
    reference[s].pending := false;
    undefine reference[s].rate;
  endif;
end;

-- ----------------------------------------------------------------------------
-- One core_clk edge
-- ----------------------------------------------------------------------------

-- host is 1 + n for an ENABLE 0 write to service n, 1 + HOST + n for an
-- ENABLE 1 write, and 1 + 2 * HOST when the ENABLE 0 access may take the
-- adjustment memory port.
ruleset header_code: header_code_t; ready_in: boolean; read_grant: boolean; write_grant: boolean;
        host: host_t do
  rule "core_clk edge"
    (header_code > 0 -> idle())
    & (host > 0 & host <= 2 * HOST -> access = NO_ACCESS)
    & (host > HOST & host <= 2 * HOST -> !enabled[host - HOST - 1])
    & (host > 2 * HOST -> access = ACCESS_WAITING)
    & (header_code > 0 & ((header_code - 1) % 4) > 0
       -> reference[(header_code - 1) / 8].count < OUTSTANDING)
    & (ready_in -> out_valid | ready)
    & (read_grant -> read_request & read_wait < RATE_WAIT)
    & (write_grant -> (write_request & write_wait < RATE_WAIT)
                      | (MUTATION = 3 & edge = DECIDE_EDGE))
  ==>
  var
    load:            boolean;
    port_users:      0..3;
    staging_free:    boolean;
    next_staging_valid: boolean;
    next_staging:    answer_t;
    next_read_owner: owner_t;
    next_read_word:  word_t;
    flag_set:        boolean;
    take_staging:    boolean;
    overrun:         boolean;
    s:               service_t;
    pick:            service_t;
    header_starts:   boolean;
    write_before:    boolean;
    next_reserved:   boolean;
    header_read:     boolean;
    port_open:       boolean;
  begin
    write_before := write_request;
    next_reserved := reserved;
    port_users := 0;
    flag_set := false;
    take_staging := false;
    next_read_owner := NONE;
    undefine next_read_word;
    header_read := false;
    port_open := true;
    if !idle() then
      s := service;
      header_read := edge = READ_EDGE;
      port_open := edge != READ_EDGE & edge != WRITE_BACK
                   & (edge + 1 != WRITE_BACK | MUTATION = 9);
    endif;

    -- rovh transfer
    if out_valid & ready_in then
      alias g: reference[out.service] do
        assert g.count > 0 & g.queue[0].tag = out.tag & g.queue[0].status = out.status
          "answer data and order";
        for i: 0..OUTSTANDING-1 do
          if i + 1 < g.count then
            g.queue[i] := g.queue[i + 1];
          endif;
        end;
        g.count := g.count - 1;
        undefine g.queue[g.count];
      end;
    endif;
    load := ready_in | !out_valid;

    -- staging register after the output register load
    if load then
      next_staging_valid := false;
      undefine next_staging;
    else
      next_staging_valid := staging_valid;
      next_staging := staging;
    endif;

    -- search data lands in the staging register
    if read_owner = SEARCH then
      assert !isundefined(read_word.tag) "search reads a written answer";
      assert !next_staging_valid "staging register overwritten";
      next_staging_valid := true;
      next_staging.service := search_service;
      next_staging.tag := read_word.tag;
      next_staging.status := read_word.status;
      next_reserved := false;
      undefine search_service;
    endif;

    -- header pipeline
    if !idle() then

      -- word read
      if edge = READ_EDGE then
        port_users := port_users + 1;
        next_read_owner := HEADER;
        next_read_word := word[s];
      endif;

      -- decision, mark before request
      if edge = DECIDE_EDGE then
        new_word := read_word;
        if disabled then
          new_word.pending := false;
        endif;
        use_pending := false;
        answer_valid := false;
        if mark & new_word.pending then
          use_pending := true;
          new_word.pending := false;
        endif;
        overrun := request & waiting[s] & MUTATION != 5;
        if request & !overrun then
          answer_valid := true;
          new_word.tag := tag;
          if new_word.pending then
            new_word.status := BUSY;
          elsif !in_range(rate) | disabled then
            new_word.status := REJECTED;
          else
            new_word.status := ACCEPTED;
            new_word.pending := true;
            write_rate := rate;
          endif;
        endif;
        reference_header(s, mark, request, tag, rate, overrun, disabled);
        if MUTATION = 3 & answer_valid & new_word.status = ACCEPTED then
          write_request := true;
          write_wait := 0;
        endif;
      endif;

      -- answer to the staging register or to the memory
      if edge = ANSWER_EDGE & answer_valid then
        if MUTATION = 1 then
          staging_free := !staging_valid | load;
        else
          staging_free := !next_staging_valid & !reserved;
        endif;
        if staging_free then
          take_staging := true;
          assert !next_staging_valid "staging register overwritten";
          next_staging_valid := true;
          next_staging.service := s;
          next_staging.tag := new_word.tag;
          next_staging.status := new_word.status;
        else
          answer_held := true;
          if MUTATION = 2 then
            flag_set := true;
          endif;
        endif;
      endif;

      -- write-back
      if edge = WRITE_BACK then
        port_users := port_users + 1;
        word[s] := new_word;
        if answer_held & MUTATION != 2 & MUTATION != 6 then
          flag_set := true;
        elsif answer_valid & MUTATION != 2 then
          undefine word[s].tag;
          undefine word[s].status;
        endif;
      endif;

      -- limit toward the count loop
      if edge = LIMIT_EDGE then
        if use_pending then
          assert !read_request & read_rate = expected_rate "pending rate at the mark";
          if !(answer_valid & new_word.status = ACCEPTED) then
            undefine pending_rate[s];
          endif;
        endif;
        if MUTATION != 3 & answer_valid & new_word.status = ACCEPTED then
          write_request := true;
          write_wait := 0;
        endif;
      endif;
    endif;

    -- pending rate read, sweep first
    if read_request then
      if read_grant | read_wait = RATE_WAIT then
        read_request := false;
        if isundefined(pending_rate[s]) then
          undefine read_rate;
        else
          read_rate := pending_rate[s];
        endif;
        undefine read_wait;
      else
        read_wait := read_wait + 1;
      endif;
    endif;

    -- pending rate write, sweep first
    if write_request & (write_before | MUTATION = 3) then
      if write_grant | write_wait = RATE_WAIT then
        write_request := false;
        pending_rate[s] := write_rate;
        undefine write_wait;
        undefine write_rate;
      else
        write_wait := write_wait + 1;
      endif;
    endif;

    -- ENABLE 0 access, read then write-back
    -- A header read on the write edge cancels the write, and the access reads
    -- again once the header has written its word back.
    if access = ACCESS_READ then
      if header_read then
        access := ACCESS_WAITING;
      elsif MUTATION = 9 & port_users > 0 then
        access := NO_ACCESS;
        undefine access_service;
      else
        port_users := port_users + 1;
        word[access_service] := read_word;
        if MUTATION != 8 then
          word[access_service].pending := false;
        endif;
        access := NO_ACCESS;
        undefine access_service;
      endif;
    elsif host > 2 * HOST & port_open then
      port_users := port_users + 1;
      next_read_owner := REGISTER;
      next_read_word := word[access_service];
      access := ACCESS_READ;
    endif;

    -- round-robin search over the waiting flags
    if exists n: service_t do waiting[n] end
       & MUTATION != 7
       & !staging_valid & !reserved & (MUTATION = 1 | !take_staging)
       & (MUTATION = 4 | port_users = 0) then
      if waiting[search_next] then
        pick := search_next;
      else
        pick := (search_next + 1) % SERVICES;
      endif;
      if MUTATION != 1 then
        next_reserved := true;
      endif;
      port_users := port_users + 1;
      next_read_owner := SEARCH;
      next_read_word := word[pick];
      search_service := pick;
      search_next := (pick + 1) % SERVICES;
      waiting[pick] := false;
      undefine word[pick].tag;
      undefine word[pick].status;
    endif;
    if flag_set then
      waiting[s] := true;
    endif;

    assert port_users <= 1 "one adjustment memory access per edge";

    -- pipeline advance
    if !idle() then
      if edge >= WRITE_BACK & edge >= LIMIT_EDGE & !write_request & !read_request then
        edge := 0;
        undefine service;
        undefine mark;
        undefine request;
        undefine tag;
        undefine rate;
        undefine disabled;
        undefine new_word;
        undefine use_pending;
        undefine answer_valid;
        undefine answer_held;
        undefine expected_rate;
        undefine read_rate;
      else
        edge := edge + 1;
      endif;
    endif;

    -- header start at W1
    header_starts := header_code > 0;
    if header_starts then
      edge := 1;
      service := (header_code - 1) / 8;
      mark := ((header_code - 1) / 4) % 2 = 1;
      request := (header_code - 1) % 4 > 0;
      disabled := !enabled[service];
      answer_held := false;
      if request then
        tag := reference[service].next_tag;
        rate := (header_code - 1) % 4 - 1;
        reference[service].next_tag := next_tag(tag);
      endif;
      if mark & !disabled then
        read_request := true;
        read_wait := 0;
      endif;
    endif;

    -- ENABLE writes, after the header check of this edge
    if host > 0 & host <= HOST then
      enabled[host - 1] := false;
      access := ACCESS_WAITING;
      access_service := host - 1;
      reference_disable(host - 1);
    elsif host > HOST & host <= 2 * HOST then
      enabled[host - HOST - 1] := true;
    endif;

    -- registers
    reserved := next_reserved;
    read_owner := next_read_owner;
    read_word := next_read_word;
    if load then
      out_valid := staging_valid;
      out := staging;
    endif;
    staging_valid := next_staging_valid;
    staging := next_staging;
    ready := ready_in;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "initialized"
begin
  for n: service_t do
    undefine word[n];
    word[n].pending := false;
    waiting[n] := false;
    undefine pending_rate[n];
    undefine reference[n];
    reference[n].pending := false;
    reference[n].next_tag := 0;
    reference[n].count := 0;
    reference[n].cancel_due := false;
    enabled[n] := true;
  end;
  access := NO_ACCESS;
  undefine access_service;
  read_owner := NONE;
  undefine read_word;
  edge := 0;
  undefine service;
  undefine mark;
  undefine request;
  undefine tag;
  undefine rate;
  undefine disabled;
  undefine new_word;
  undefine use_pending;
  undefine answer_valid;
  undefine answer_held;
  undefine expected_rate;
  read_request := false;
  undefine read_wait;
  undefine read_rate;
  write_request := false;
  undefine write_wait;
  undefine write_rate;
  reserved := false;
  undefine search_service;
  search_next := 0;
  staging_valid := false;
  undefine staging;
  out_valid := false;
  undefine out;
  ready := false;
end;

invariant "every answer sent"
  (idle() & read_owner = NONE & !staging_valid & !out_valid
   & forall n: service_t do !waiting[n] end)
  -> forall n: service_t do reference[n].count = 0 end;

invariant "pending cleared by a disable"
  forall n: service_t do
    !enabled[n] & !(access != NO_ACCESS & access_service = n) -> !word[n].pending
  end;

liveness "answers drain"
  forall n: service_t do reference[n].count = 0 end;
