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

  -- 0 is the protocol as decided, 1 to 7 each break one of its rules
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
    tag:  tag_t;
    rate: rate_t;
  end;

  far_end_t: record
    rate:         rate_t;
    accept_valid: boolean;
    accept_rate:  rate_t;
    next_tag:     tag_t;
    count:        queue_n_t;
    queue:        array [0..OUTSTANDING-1] of request_t;
    broke_rule:   boolean;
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
    h.service := s;
    h.mark := mark;
    h.request := request;
    if mark then
      far_end[s].rate := far_end[s].accept_rate;
      far_end[s].accept_valid := false;
      undefine far_end[s].accept_rate;
    endif;
    h.mapper := far_end[s].rate;
    if request then
      if far_end[s].count > 0 then
        far_end[s].broke_rule := true;
      endif;
      h.tag := far_end[s].next_tag;
      h.rate := rate;
      far_end[s].queue[far_end[s].count].tag := far_end[s].next_tag;
      far_end[s].queue[far_end[s].count].rate := rate;
      far_end[s].count := far_end[s].count + 1;
      far_end[s].next_tag := next_tag(far_end[s].next_tag);
    endif;
    line[line_count] := h;
    line_count := line_count + 1;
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
  begin
    h := line[0];
    pop_line();
    if !drop then
      alias w: word[h.service] do

        -- mark
        if h.mark then
          if w.pending then
            w.nominal := w.pending_rate;
            w.pending := false;
            undefine w.pending_rate;
          endif;
        endif;
        assert w.nominal = h.mapper "rate at the marked frame";

        -- request
        if h.request then
          if w.waiting & MUTATION != 5 then
            overrun_seen := true;
            forget_request(h.service, h.tag);
          else
            if w.pending & MUTATION != 3 then
              status := BUSY;
            elsif !in_range(h.rate) & MUTATION != 6 then
              status := REJECTED;
            else
              status := ACCEPTED;
              w.pending := true;
              w.pending_rate := h.rate;
            endif;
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
    if out.status = ACCEPTED then
      assert !far_end[s].accept_valid "one accepted answer per mark";
      far_end[s].accept_valid := true;
      far_end[s].accept_rate := far_end[s].queue[0].rate;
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
  end;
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

liveness "answers drain"
  forall s: service_t do far_end[s].count = 0 end;
