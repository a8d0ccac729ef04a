-- ============================================================================
-- resize_messages.m : resize request, answer and mark messages
-- ============================================================================

const
  SERVICES:    2;
  TAGS:        4;
  RATES:       3;
  RATE_MIN:    1;
  RATE_MAX:    2;
  LINE_DEPTH:  2;
  OUTSTANDING: 1;

  -- Services below HOST can be disabled and enabled by the host. A far end
  -- can lose a mark in a block dropped by rule 1 with LOSSY at 1 for those
  -- services and with LOSSY at 2 for every service.
  HOST:        0;
  LOSSY:       0;

  -- 0 is the protocol as decided, 1 to 11 each break one of its rules
  MUTATION:    0;

type
  service_t: 0..SERVICES-1;
  tag_t:     0..TAGS-1;
  rate_t:    0..RATES-1;
  status_t:  enum { ACCEPTED, REJECTED, BUSY };
  line_n_t:  0..LINE_DEPTH;
  queue_n_t: 0..OUTSTANDING;

  answer_t: record
    service: service_t;
    tag:     tag_t;
    status:  status_t;
  end;

  header_t: record
    service: service_t;
    mark:    boolean;
    request: boolean;
    tag:     tag_t;
    rate:    rate_t;
    -- rate of the source mapper from this frame on
    mapper:  rate_t;
  end;

  request_t: record
    tag:      tag_t;
    rate:     rate_t;
    disabled: boolean;
  end;

  far_end_t: record
    rate:         rate_t;
    accept_valid: boolean;
    accept_rate:  rate_t;
    next_tag:     tag_t;
    count:        queue_n_t;
    queue:        array [0..OUTSTANDING-1] of request_t;
    broke_rule:   boolean;
    out_of_step:  boolean;
  end;

  word_t: record
    nominal:      rate_t;
    pending:      boolean;
    pending_rate: rate_t;
    waiting:      boolean;
    answer_tag:   tag_t;
    answer_status: status_t;
  end;

var
  line:         array [0..LINE_DEPTH-1] of header_t;
  line_count:   line_n_t;
  word:         array [service_t] of word_t;
  staging_valid: boolean;
  staging:      answer_t;
  out_valid:    boolean;
  out:          answer_t;
  ready:        boolean;
  search_next:  service_t;
  far_end:      array [service_t] of far_end_t;
  overrun_seen: boolean;
  enabled:      array [service_t] of boolean;
  clear_valid:  boolean;
  clear_service: service_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function in_range(rate: rate_t): boolean;
begin
  return rate >= RATE_MIN & rate <= RATE_MAX;
end;

function next_tag(tag: tag_t): tag_t;
begin
  if tag = TAGS - 1 then
    return 0;
  endif;
  return tag + 1;
end;

procedure pop_line();
begin
  for i: 0..LINE_DEPTH-1 do
    if i + 1 < line_count then
      line[i] := line[i + 1];
    endif;
  end;
  line_count := line_count - 1;
  undefine line[line_count];
end;

-- Remove a request that the block dropped without an answer.
procedure forget_request(s: service_t; tag: tag_t);
var
  found: boolean;
begin
  found := false;
  for i: 0..OUTSTANDING-1 do
    if i < far_end[s].count then
      if found then
        far_end[s].queue[i - 1] := far_end[s].queue[i];
      elsif far_end[s].queue[i].tag = tag then
        found := true;
      endif;
    endif;
  end;
  far_end[s].count := far_end[s].count - 1;
  undefine far_end[s].queue[far_end[s].count];
end;

-- The source mapper can be set to the block's rate again only while the far
-- end has nothing of the service in flight.
function quiet(s: service_t): boolean;
begin
  return far_end[s].count = 0 & !far_end[s].accept_valid
         & forall i: 0..LINE_DEPTH-1 do i < line_count -> line[i].service != s end;
end;

-- The rates of a far end out of step are not compared and are left undefined.
procedure set_out_of_step(s: service_t);
begin
  far_end[s].out_of_step := true;
  undefine far_end[s].rate;
  undefine far_end[s].accept_rate;
end;

-- ----------------------------------------------------------------------------
-- Far end: headers and answers
-- ----------------------------------------------------------------------------

ruleset s: service_t; mark: boolean; request: boolean; rate: rate_t do
  rule "far end sends a header"
    line_count < LINE_DEPTH
    & (mark -> far_end[s].accept_valid)
    & (request -> far_end[s].count < OUTSTANDING)
    & (request -> forall i: 0..OUTSTANDING-1 do
                    i < far_end[s].count -> far_end[s].queue[i].tag != far_end[s].next_tag
                  end)
    & (!request -> rate = 0)
  ==>
  var
    h: header_t;
  begin
    undefine h;
    h.service := s;
    h.mark := mark;
    h.request := request;
    if mark then
      if !far_end[s].out_of_step then
        far_end[s].rate := far_end[s].accept_rate;
      endif;
      far_end[s].accept_valid := false;
      undefine far_end[s].accept_rate;
    endif;
    if !far_end[s].out_of_step then
      h.mapper := far_end[s].rate;
    endif;
    if request then
      if far_end[s].count > 0 then
        far_end[s].broke_rule := true;
      endif;
      h.tag := far_end[s].next_tag;
      h.rate := rate;
      far_end[s].queue[far_end[s].count].tag := far_end[s].next_tag;
      far_end[s].queue[far_end[s].count].rate := rate;
      far_end[s].queue[far_end[s].count].disabled := false;
      far_end[s].count := far_end[s].count + 1;
      far_end[s].next_tag := next_tag(far_end[s].next_tag);
    endif;
    line[line_count] := h;
    line_count := line_count + 1;
  end;
end;

-- A mark in a block dropped by rule 1 never reaches the adjustment unit, so
-- the pending flag stays set and the rates part until the service is
-- configured again.
ruleset s: service_t do
  rule "far end loses a mark"
    (LOSSY = 2 | (LOSSY = 1 & s < HOST)) & far_end[s].accept_valid
  ==>
  begin
    far_end[s].accept_valid := false;
    set_out_of_step(s);
  end;
end;

rule "far end raises ready"
  out_valid & !ready
==>
begin
  ready := true;
end;

rule "far end lowers ready"
  ready
==>
begin
  ready := false;
end;

-- ----------------------------------------------------------------------------
-- Block: header handling, mark first
-- ----------------------------------------------------------------------------

-- Mutations 1 and 2 drop a header for a full slot with its mark and request,
-- which is how a dropped header is defined in the block specification (3.3).
ruleset drop: boolean do
  rule "block takes the next header"
    line_count > 0
    & (drop -> (MUTATION = 1 & line[0].request) | (MUTATION = 2 & line[0].mark & !line[0].request))
  ==>
  var
    h: header_t;
    status: status_t;
    disabled: boolean;
    live: boolean;
    nominal: rate_t;
  begin
    h := line[0];
    pop_line();
    if !drop then
      alias w: word[h.service] do
        disabled := !enabled[h.service];
        live := w.pending & (!disabled | MUTATION = 10);
        nominal := w.nominal;

        -- mark
        if h.mark & live then
          w.nominal := w.pending_rate;
          w.pending := false;
          undefine w.pending_rate;
        endif;
        assert (w.nominal != nominal) -> !disabled "nominal changes only at a mark while enabled";
        if !disabled & !far_end[h.service].out_of_step then
          assert w.nominal = h.mapper "rate at the marked frame";
        endif;

        -- request
        if h.request then
          if w.waiting & MUTATION != 5 then
            overrun_seen := true;
            forget_request(h.service, h.tag);
          elsif !disabled | MUTATION != 9 then
            if w.pending & !disabled & MUTATION != 3 then
              status := BUSY;
            elsif (disabled & MUTATION != 11) | (!in_range(h.rate) & MUTATION != 6) then
              status := REJECTED;
            else
              status := ACCEPTED;
              w.pending := true;
              w.pending_rate := h.rate;
            endif;
            for i: 0..OUTSTANDING-1 do
              if i < far_end[h.service].count then
                if far_end[h.service].queue[i].tag = h.tag then
                  far_end[h.service].queue[i].disabled := disabled;
                endif;
              endif;
            end;
            if staging_valid then
              w.waiting := true;
              w.answer_tag := h.tag;
              w.answer_status := status;
            else
              staging_valid := true;
              staging.service := h.service;
              staging.tag := h.tag;
              staging.status := status;
            endif;
          endif;
        endif;

        -- a disabled service writes its pending flag back as clear
        if disabled then
          w.pending := false;
          undefine w.pending_rate;
        endif;

      end;
    endif;
  end;
end;

-- ----------------------------------------------------------------------------
-- Block: round-robin search and output register
-- ----------------------------------------------------------------------------

rule "block reads a waiting answer"
  MUTATION != 7 & !staging_valid & exists s: service_t do word[s].waiting end
==>
var
  s: service_t;
begin
  if word[search_next].waiting then
    s := search_next;
  else
    s := (search_next + 1) % SERVICES;
  endif;
  staging_valid := true;
  staging.service := s;
  staging.tag := word[s].answer_tag;
  staging.status := word[s].answer_status;
  if MUTATION != 4 then
    word[s].waiting := false;
    undefine word[s].answer_tag;
    undefine word[s].answer_status;
  endif;
  search_next := (s + 1) % SERVICES;
end;

rule "rovh edge"
  (out_valid & ready) | (!out_valid & staging_valid)
==>
var
  s: service_t;
begin
  if out_valid & ready then
    s := out.service;
    assert far_end[s].count > 0 & far_end[s].queue[0].tag = out.tag
      "answers in request order, each once";
    assert (out.status = ACCEPTED) -> in_range(far_end[s].queue[0].rate)
      "accepted rate inside the allowed range";
    assert far_end[s].queue[0].disabled -> out.status = REJECTED
      "request of a disabled service rejected";
    if out.status = ACCEPTED then
      assert !far_end[s].accept_valid | far_end[s].out_of_step "one accepted answer per mark";
      far_end[s].accept_valid := true;
      if !far_end[s].out_of_step then
        far_end[s].accept_rate := far_end[s].queue[0].rate;
      endif;
    endif;
    for i: 0..OUTSTANDING-1 do
      if i + 1 < far_end[s].count then
        far_end[s].queue[i] := far_end[s].queue[i + 1];
      endif;
    end;
    far_end[s].count := far_end[s].count - 1;
    undefine far_end[s].queue[far_end[s].count];
  endif;
  out_valid := staging_valid;
  out := staging;
  staging_valid := false;
  undefine staging;
end;

-- ----------------------------------------------------------------------------
-- Host: ENABLE writes
-- ----------------------------------------------------------------------------

-- The ring carries one access at a time, so the next ENABLE write waits for
-- the clear of the last one. A far end whose accepted request is cancelled
-- here may still mark it, and its rate is then no longer compared.
ruleset s: service_t do
  rule "host writes ENABLE 0"
    s < HOST & !clear_valid
  ==>
  begin
    enabled[s] := false;
    clear_valid := true;
    clear_service := s;
    if word[s].pending then
      set_out_of_step(s);
    endif;
  end;

  rule "host writes ENABLE 1"
    !clear_valid & !enabled[s]
  ==>
  begin
    enabled[s] := true;
    if far_end[s].out_of_step & quiet(s) then
      far_end[s].rate := word[s].nominal;
      far_end[s].out_of_step := false;
    endif;
  end;
end;

rule "adjustment unit clears the pending flag"
  clear_valid
==>
begin
  if MUTATION != 8 then
    word[clear_service].pending := false;
    undefine word[clear_service].pending_rate;
  endif;
  clear_valid := false;
  undefine clear_service;
end;

-- ----------------------------------------------------------------------------
-- Start and properties
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  undefine line;
  line_count := 0;
  for s: service_t do
    undefine word[s];
    word[s].nominal := RATE_MIN;
    word[s].pending := false;
    word[s].waiting := false;
    undefine far_end[s];
    far_end[s].rate := RATE_MIN;
    far_end[s].accept_valid := false;
    far_end[s].next_tag := 0;
    far_end[s].count := 0;
    far_end[s].broke_rule := false;
    far_end[s].out_of_step := false;
    enabled[s] := true;
  end;
  clear_valid := false;
  undefine clear_service;
  staging_valid := false;
  undefine staging;
  out_valid := false;
  undefine out;
  ready := false;
  search_next := 0;
  overrun_seen := false;
end;

invariant "every request answered"
  (line_count = 0 & !staging_valid & !out_valid
   & forall s: service_t do !word[s].waiting end)
  -> forall s: service_t do far_end[s].count = 0 end;

invariant "overrun only from a far end that breaks its rule"
  overrun_seen -> exists s: service_t do far_end[s].broke_rule end;

invariant "pending cleared by a disable"
  forall s: service_t do
    !enabled[s] & !(clear_valid & clear_service = s) -> !word[s].pending
  end;

liveness "answers drain"
  forall s: service_t do far_end[s].count = 0 end;

liveness "resize possible"
  (HOST = 0 & LOSSY = 0)
  | forall s: service_t do far_end[s].accept_valid & !far_end[s].out_of_step end;
