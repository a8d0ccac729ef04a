// ============================================================================
// bwa_model_pkg.sv : transaction-level reference model of Cashmere-BWA
// ============================================================================

package bwa_model_pkg;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int BLOCK_BEATS = 12;
  localparam int MAX_COUNT   = 11;
  localparam int BANKS       = 12;

  // ring response status
  localparam logic [7:0] STATUS_OK        = 8'd0;
  localparam logic [7:0] STATUS_NOT_READY = 8'd1;
  localparam logic [7:0] STATUS_BAD       = 8'd2;
  localparam logic [7:0] STATUS_REFUSED   = 8'd3;

  // resize answer status
  localparam logic [1:0] ANSWER_ACCEPTED = 2'd1;
  localparam logic [1:0] ANSWER_REJECTED = 2'd2;
  localparam logic [1:0] ANSWER_BUSY     = 2'd3;

  // ring-local and counter registers
  localparam logic [15:0] REG_STATUS     = 16'h0000;
  localparam logic [15:0] REG_SERVICES   = 16'h0001;
  localparam logic [15:0] REG_FRAMES     = 16'h0100;
  localparam logic [15:0] REG_DROP_BAD   = 16'h0101;
  localparam logic [15:0] REG_DROP_OFF   = 16'h0102;
  localparam logic [15:0] REG_DROP_FULL  = 16'h0103;
  localparam logic [15:0] REG_FRAMING    = 16'h0104;
  localparam logic [15:0] REG_URGENT     = 16'h0105;
  localparam logic [15:0] REG_STRAY_MARK = 16'h0106;
  localparam logic [15:0] REG_OVERRUN    = 16'h0107;

  // service register fields, at 0x1000 + 16n + field
  localparam int FIELD_ENABLE  = 0;
  localparam int FIELD_NOMINAL = 1;
  localparam int FIELD_MIN     = 2;
  localparam int FIELD_MAX     = 3;
  localparam int FIELD_ACTIVE  = 4;
  localparam int FIELD_PENDING = 5;
  localparam int FIELD_FRAMES  = 6;
  localparam int FIELD_ANSWER  = 7;

  // answer-waiting knowledge
  localparam int WAIT_NO      = 0;
  localparam int WAIT_YES     = 1;
  localparam int WAIT_UNKNOWN = 2;

  // ==========================================================================
  // Beat formats
  // ==========================================================================

  typedef struct packed {
    logic [23:0] rate;
    logic [7:0]  tag;
    logic [1:0]  spare;
    logic        request;
    logic        mark;
    logic [3:0]  count;
    logic [7:0]  service;
  } header_t;

  localparam logic [3:0] PAYLOAD_MARK = 4'hA;
  localparam logic [3:0] FILLER_MARK  = 4'h5;

  function automatic logic [15:0] service_address(int service, int field);
    return 16'h1000 + 16'(service * 16 + field);
  endfunction

  function automatic logic [127:0] header_beat(header_t header, logic [79:0] filler);
    return {filler, header};
  endfunction

  function automatic header_t header_of(logic [127:0] beat);
    return beat[47:0];
  endfunction

  // Payload beats carry their service, frame number and position, so a
  // misplaced beat can be named in a report
  function automatic logic [127:0] payload_beat(int service, int number, int beat,
                                                logic [79:0] noise);
    return {noise, number[31:0], PAYLOAD_MARK, beat[3:0], service[7:0]};
  endfunction

  function automatic logic [127:0] filler_beat(int beat, logic [79:0] noise);
    return {noise, 32'h0, FILLER_MARK, beat[3:0], 8'h00};
  endfunction

  function automatic string describe_beat(logic [127:0] data);
    if (data[15:12] == PAYLOAD_MARK)
      return $sformatf("service %0d frame %0d beat %0d", data[7:0], data[47:16], data[11:8]);
    if (data[15:12] == FILLER_MARK)
      return $sformatf("filler beat %0d (beyond the payload count)", data[11:8]);
    return $sformatf("unrecognized data %032h", data);
  endfunction

  // ==========================================================================
  // Rate arithmetic
  // ==========================================================================

  function automatic logic [23:0] clamp_rate(longint value, logic [23:0] low, logic [23:0] high);
    longint limited;
    limited = value;
    if (limited < longint'(low))
      limited = longint'(low);
    if (limited > longint'(high))
      limited = longint'(high);
    return limited[23:0];
  endfunction

  // The fill is not visible outside, so both signs of the sigma-delta step
  // are possible values of the active rate
  function automatic bit active_possible(logic [23:0] value, logic [23:0] base, int count,
                                         logic [23:0] low, logic [23:0] high);
    longint step;
    step = longint'(count) * 4096;
    return value == clamp_rate(longint'(base) + step, low, high) ||
           value == clamp_rate(longint'(base) - step, low, high);
  endfunction

  // ==========================================================================
  // Event counters
  // ==========================================================================

  localparam int COUNTER_FULL = 'hFFFF;

  // a core counter holds at 0xFFFF until it is cleared
  function automatic int saturated(int count);
    return (count > COUNTER_FULL) ? COUNTER_FULL : count;
  endfunction

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef struct packed {
    logic [11:0][127:0] beat;
    longint             header_edge;
    longint             last_edge;
    int                 serial;
    int                 count;
    int                 received;
  } frame_t;

  typedef struct packed {
    int          serial;
    int          count;
    logic [23:0] base;
  } rate_record_t;

  typedef struct packed {
    logic [7:0] tag;
    logic [1:0] status;
  } answer_t;

  // ==========================================================================
  // Model
  // ==========================================================================

  class bwa_model;

    int services = 256;
    int errors   = 0;

    // configuration and resize state per service
    bit          enabled       [256];
    logic [23:0] nominal       [256];
    logic [23:0] allowed_min   [256];
    logic [23:0] allowed_max   [256];
    bit          pending       [256];
    logic [23:0] pending_rate  [256];
    logic [7:0]  answer_tag    [256];
    logic [1:0]  answer_status [256];
    rate_record_t rates        [256][$];

    // counters since their last clear
    int frames_offered = 0;
    int frames_dropped = 0;
    int drop_bad       = 0;
    int drop_off       = 0;
    int drop_full      = 0;
    int framing        = 0;
    int stray_mark     = 0;
    int overrun        = 0;
    int urgent_pairs   = 0;
    int client_beats   = 0;
    int service_offered [256];

    // line receiver position and the block in progress
    int  position      = 0;
    bit  block_live    = 0;
    int  block_service = 0;
    int  block_count   = 0;
    longint last_payload_edge  [256];
    int     last_payload_count [256];
    int     header_serial      [256];

    // expected client stream
    frame_t frames     [256][$];
    int     next_beat  [256];
    longint started    [256][$];
    int     delivered_frames = 0;
    int     bank_reads  [BANKS];
    int     bank_writes [BANKS];

    // reverse overhead
    answer_t answers     [256][$];
    int      waiting     [256];
    int      path_count  = 0;
    int      answers_due = 0;
    bit      sink_held_low = 0;
    bit      hints_valid   = 0;
    int      hints [bit [15:0]];

    // ring status register
    int sticky = WAIT_UNKNOWN;

    function new();
      clear_all();
      for (int bank = 0; bank < BANKS; bank++) begin
        bank_reads[bank]  = 0;
        bank_writes[bank] = 0;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("%12.3f ns  MODEL ERROR  %s", $realtime, text);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    function void clear_all();
      for (int s = 0; s < 256; s++) begin
        enabled[s]            = 0;
        nominal[s]            = '0;
        allowed_min[s]        = '0;
        allowed_max[s]        = '0;
        pending[s]            = 0;
        pending_rate[s]       = '0;
        answer_tag[s]         = '0;
        answer_status[s]      = '0;
        service_offered[s]    = 0;
        last_payload_edge[s]  = -1000;
        last_payload_count[s] = 0;
        header_serial[s]      = 0;
        next_beat[s]          = 0;
        waiting[s]            = WAIT_NO;
        rates[s].delete();
        frames[s].delete();
        started[s].delete();
        answers[s].delete();
      end
      frames_offered = 0;
      frames_dropped = 0;
      drop_bad       = 0;
      drop_off       = 0;
      drop_full      = 0;
      framing        = 0;
      stray_mark     = 0;
      overrun        = 0;
      urgent_pairs   = 0;
      client_beats   = 0;
      position       = 0;
      block_live     = 0;
      path_count     = 0;
      answers_due    = 0;
    endfunction

    // Frames in flight and waiting answers are lost, and the ring status
    // bit records the reset
    function void core_reset();
      clear_all();
      sticky = WAIT_YES;
    endfunction

    function void expect_answers(logic [17:0] listed [$]);
      hints.delete();
      hints_valid = listed.size() > 0;
      foreach (listed[index])
        if (hints.exists(listed[index][15:0]))
          hints[listed[index][15:0]]++;
        else
          hints[listed[index][15:0]] = 1;
    endfunction

    function void configure(int count);
      services = count;
    endfunction

    // ------------------------------------------------------------------------
    // Line receiver
    // ------------------------------------------------------------------------

    function void line_beat(bit start, logic [127:0] data, longint at_edge);
      int last;
      if (position == 0) begin
        if (!start) begin
          framing++;
          return;
        end
        header(data, at_edge);
        position = 1;
        return;
      end
      if (start)
        framing++;
      if (block_live && position <= block_count) begin
        last = frames[block_service].size() - 1;
        frames[block_service][last].beat[position] = data;
        frames[block_service][last].received       = position;
        frames[block_service][last].last_edge      = at_edge;
      end
      position = (position == BLOCK_BEATS - 1) ? 0 : position + 1;
    endfunction

    function void header(logic [127:0] data, longint at_edge);
      header_t      fields;
      int           service;
      frame_t       frame;
      rate_record_t record;
      fields     = header_of(data);
      service    = fields.service;
      block_live = 0;

      // checks in rule order
      if (service >= services || fields.count > MAX_COUNT) begin
        drop_bad++;
        return;
      end
      // a disabled header passes the adjustment unit alone
      if (!enabled[service]) begin
        drop_off++;
        resize(service, fields, 1'b1);
        return;
      end

      // candidate: accepted unless its slot turns out to be full
      frames_offered++;
      service_offered[service]++;
      if (fields.count > 0) begin
        if (at_edge - last_payload_edge[service] <= BLOCK_BEATS && last_payload_count[service] >= 2)
          urgent_pairs++;
        last_payload_edge[service]  = at_edge;
        last_payload_count[service] = fields.count;
      end

      resize(service, fields);

      header_serial[service]++;
      record.serial   = header_serial[service];
      record.count    = fields.count;
      record.base     = nominal[service];
      rates[service].push_back(record);
      if (rates[service].size() > 16)
        void'(rates[service].pop_front());

      if (fields.count > 0) begin
        frame             = '0;
        frame.header_edge = at_edge;
        frame.last_edge   = at_edge;
        frame.serial      = record.serial;
        frame.count       = fields.count;
        frames[service].push_back(frame);
        block_live    = 1;
        block_service = service;
        block_count   = fields.count;
      end
    endfunction

    // ------------------------------------------------------------------------
    // Resize protocol: mark first, then request
    // ------------------------------------------------------------------------

    // A disabled service holds no resize. Its mark is counted as stray and
    // its request is rejected, unless the request is an overrun.
    function void resize(int service, header_t fields, bit disabled = 1'b0);
      logic [1:0] status;
      if (disabled)
        pending[service] = 0;
      if (fields.mark) begin
        if (pending[service]) begin
          nominal[service] = pending_rate[service];
          pending[service] = 0;
        end else begin
          stray_mark++;
        end
      end
      if (!fields.request)
        return;

      // a sequence with its expected answers settles an open question: the
      // request was evaluated exactly when its answer is listed
      if (answers[service].size() > 0 && waiting[service] == WAIT_UNKNOWN) begin
        if (!hints_valid) begin
          fail($sformatf("service %0d: request while an answer may or may not be waiting; the sequence cannot be judged",
                         service));
          return;
        end
        waiting[service] = hints.exists({fields.tag, 8'(service)}) ? WAIT_NO : WAIT_YES;
      end
      if (answers[service].size() > 0 && waiting[service] == WAIT_YES) begin
        overrun++;
        return;
      end

      if (pending[service])
        status = ANSWER_BUSY;
      else if (disabled || fields.rate < allowed_min[service] || fields.rate > allowed_max[service])
        status = ANSWER_REJECTED;
      else
        status = ANSWER_ACCEPTED;
      if (status == ANSWER_ACCEPTED) begin
        pending[service]      = 1;
        pending_rate[service] = fields.rate;
      end
      answer_tag[service]    = fields.tag;
      answer_status[service] = status;
      if (hints_valid && hints.exists({fields.tag, 8'(service)})) begin
        hints[{fields.tag, 8'(service)}]--;
        if (hints[{fields.tag, 8'(service)}] == 0)
          hints.delete({fields.tag, 8'(service)});
      end
      issue_answer(service, fields.tag, status);
    endfunction

    // The output and staging registers hold two answers and further ones
    // wait as flags. This is exact only while rovh_ready is held low, because
    // otherwise a waiting answer may already have moved on
    function void issue_answer(int service, logic [7:0] tag, logic [1:0] status);
      answer_t answer;
      answer.tag    = tag;
      answer.status = status;
      answers[service].push_back(answer);
      answers_due++;
      if (path_count < 2)
        path_count++;
      else
        waiting[service] = sink_held_low ? WAIT_YES : WAIT_UNKNOWN;
    endfunction

    function int waiting_services();
      int total;
      total = 0;
      for (int s = 0; s < 256; s++)
        if (waiting[s] != WAIT_NO)
          total++;
      return total;
    endfunction

    function void answer_seen(logic [63:0] data);
      int         service;
      answer_t    expected;
      int         candidates;
      int         only;
      service = data[7:0];
      if (data[63:18] != '0)
        fail($sformatf("answer %016h has nonzero bits 63:18", data));
      if (answers[service].size() == 0) begin
        fail($sformatf("answer for service %0d tag %02h status %0d was not expected",
                       service, data[15:8], data[17:16]));
        return;
      end
      expected = answers[service][0];
      if (expected.tag !== data[15:8] || expected.status !== data[17:16])
        fail($sformatf("service %0d: answer tag %02h status %0d, expected tag %02h status %0d",
                       service, data[15:8], data[17:16], expected.tag, expected.status));
      void'(answers[service].pop_front());
      answers_due--;
      if (answers[service].size() == 0)
        waiting[service] = WAIT_NO;
      if (answers_due == 0) begin
        path_count = 0;
        return;
      end

      // the freed place is taken by one waiting answer, which one is not known
      if (path_count > 0)
        path_count--;
      candidates = 0;
      only       = -1;
      for (int s = 0; s < 256; s++)
        if (waiting[s] != WAIT_NO) begin
          candidates++;
          only = s;
        end
      if (candidates > 0 && path_count < 2) begin
        path_count++;
        if (candidates == 1)
          waiting[only] = WAIT_NO;
        else
          for (int s = 0; s < 256; s++)
            if (waiting[s] == WAIT_YES)
              waiting[s] = WAIT_UNKNOWN;
      end
    endfunction

    // ANSWER read with rovh_ready held low settles the question
    function void resolve_waiting(int service, bit flag);
      if (answers[service].size() == 0) begin
        if (flag)
          fail($sformatf("service %0d: ANSWER shows an answer waiting, none is outstanding", service));
        return;
      end
      if (waiting[service] == WAIT_UNKNOWN)
        waiting[service] = flag ? WAIT_YES : WAIT_NO;
      else if ((waiting[service] == WAIT_YES) != flag)
        fail($sformatf("service %0d: ANSWER waiting bit %0d, expected %0d",
                       service, flag, waiting[service] == WAIT_YES));
    endfunction

    // ------------------------------------------------------------------------
    // Client stream
    // ------------------------------------------------------------------------

    function void client_beat(int service, logic [127:0] data, longint at_edge);
      int found;
      int slot;
      client_beats++;
      if (next_beat[service] == 0) begin
        found = -1;
        for (int i = 0; i < frames[service].size(); i++)
          if (frames[service][i].received >= 1 && frames[service][i].beat[1] === data) begin
            found = i;
            break;
          end
        if (found < 0) begin
          fail($sformatf("client beat of service %0d at edge %0d is not the start of an expected frame: %s",
                         service, at_edge, describe_beat(data)));
          return;
        end
        for (int i = 0; i < found; i++) begin
          skip(service, frames[service][0]);
          void'(frames[service].pop_front());
        end
        if (frames[service][0].received < frames[service][0].count)
          fail($sformatf("service %0d frame %0d left before its last beat arrived",
                         service, frames[service][0].beat[1][47:16]));
        started[service].push_back(at_edge);

        // bank use of an accepted frame, from the alternating slots
        slot = (started[service].size() - 1) % 2;
        for (int b = 1; b <= frames[service][0].count; b++)
          bank_reads[6 * slot + b / 2]++;
        for (int w = 0; w <= frames[service][0].count / 2; w++)
          bank_writes[6 * slot + w]++;
        next_beat[service] = 2;
      end else begin
        if (frames[service].size() == 0) begin
          fail($sformatf("client beat of service %0d with no frame: %s", service, describe_beat(data)));
          next_beat[service] = 0;
          return;
        end
        if (data !== frames[service][0].beat[next_beat[service]])
          fail($sformatf("service %0d at edge %0d: expected frame %0d beat %0d, seen %s (%032h, expected %032h)",
                         service, at_edge, frames[service][0].beat[1][47:16], next_beat[service],
                         describe_beat(data), data, frames[service][0].beat[next_beat[service]]));
        next_beat[service]++;
      end
      if (next_beat[service] > frames[service][0].count) begin
        void'(frames[service].pop_front());
        next_beat[service] = 0;
        delivered_frames++;
      end
    endfunction

    // A frame may be missing only as a whole, counted in DROP_FULL, and only
    // if the frame two accepted frames before (the one in its target slot)
    // had not been started when its header arrived. Its header still passed
    // the count loop and the adjustment unit, as a header of count 0
    function void skip(int service, frame_t frame);
      int count;
      drop_full++;
      frames_dropped++;
      count = started[service].size();
      if (count < 2)
        fail($sformatf("service %0d frame %0d (header edge %0d) is missing, but no complete frame could fill its slot",
                       service, frame.beat[1][47:16], frame.header_edge));
      else if (started[service][count - 2] < frame.header_edge + 3)
        fail($sformatf("service %0d frame %0d (header edge %0d) is missing, but the frame in its slot started at edge %0d",
                       service, frame.beat[1][47:16], frame.header_edge, started[service][count - 2]));
      for (int i = 0; i < rates[service].size(); i++)
        if (rates[service][i].serial == frame.serial)
          rates[service][i].count = 0;
    endfunction

    function int frames_outstanding();
      int total;
      total = 0;
      for (int s = 0; s < 256; s++)
        total += frames[s].size();
      return total;
    endfunction

    // End of traffic: whatever was not delivered was dropped as slot full
    function int settle();
      int missing;
      missing = 0;
      for (int s = 0; s < 256; s++) begin
        if (next_beat[s] != 0) begin
          fail($sformatf("service %0d frame %0d was cut after beat %0d",
                         s, frames[s][0].beat[1][47:16], next_beat[s] - 1));
          void'(frames[s].pop_front());
          next_beat[s] = 0;
        end
        while (frames[s].size() > 0) begin
          skip(s, frames[s][0]);
          void'(frames[s].pop_front());
          missing++;
        end
      end
      return missing;
    endfunction

    // ------------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------------

    function bit service_field(logic [15:0] address, output int service, output int field);
      service = (int'(address) - 'h1000) / 16;
      field   = int'(address) % 16;
      return address >= 16'h1000 && address < 16'h2000;
    endfunction

    // expected ring status
    function logic [7:0] expect_status(bit write, logic [15:0] address, bit core_ready);
      int service;
      int field;
      if (address == REG_STATUS)
        return STATUS_OK;
      if (address == REG_SERVICES)
        return write ? STATUS_REFUSED : STATUS_OK;
      if (address >= REG_FRAMES && address <= REG_OVERRUN)
        return core_ready ? STATUS_OK : STATUS_NOT_READY;
      if (service_field(address, service, field)) begin
        if (service >= services || field > FIELD_ANSWER)
          return STATUS_BAD;
        if (!core_ready)
          return STATUS_NOT_READY;
        if (!write || field == FIELD_ENABLE)
          return STATUS_OK;
        if (field == FIELD_NOMINAL || field == FIELD_MIN || field == FIELD_MAX)
          return enabled[service] ? STATUS_REFUSED : STATUS_OK;
        return STATUS_REFUSED;
      end
      return STATUS_BAD;
    endfunction

    function void write_done(logic [15:0] address, logic [31:0] data);
      int service;
      int field;
      case (address)
        REG_STATUS:     if (data[1]) sticky = WAIT_NO;
        REG_FRAMES:     begin frames_offered = 0; frames_dropped = 0; end
        REG_DROP_BAD:   drop_bad = 0;
        REG_DROP_OFF:   drop_off = 0;
        REG_DROP_FULL:  drop_full = 0;
        REG_FRAMING:    framing = 0;
        REG_URGENT:     begin urgent_pairs = 0; client_beats = 0; end
        REG_STRAY_MARK: stray_mark = 0;
        REG_OVERRUN:    overrun = 0;
        default: begin
          if (service_field(address, service, field))
            case (field)
              FIELD_ENABLE: begin
                enabled[service] = data[0];
                if (!data[0])
                  pending[service] = 0;
              end
              FIELD_NOMINAL: nominal[service]     = data[23:0];
              FIELD_MIN:     allowed_min[service] = data[23:0];
              FIELD_MAX:     allowed_max[service] = data[23:0];
              default: ;
            endcase
        end
      endcase
    endfunction

    // A value read at a quiet moment, checked against what the specification
    // allows (empty string when allowed)
    function string check_read(logic [15:0] address, logic [31:0] value, bit core_ready);
      int          service;
      int          field;
      logic [31:0] expected;
      rate_record_t record;
      bit          found;
      case (address)
        REG_STATUS: begin
          if (value[0] !== core_ready || value[31:2] != '0)
            return $sformatf("STATUS %08h, expected core ready %0d", value, core_ready);
          if (sticky != WAIT_UNKNOWN && value[1] !== (sticky == WAIT_YES))
            return $sformatf("STATUS %08h, expected core reset seen %0d", value, sticky == WAIT_YES);
          return "";
        end
        REG_SERVICES:   expected = services;
        REG_FRAMES:     expected = saturated(frames_offered - frames_dropped);
        REG_DROP_BAD:   expected = saturated(drop_bad);
        REG_DROP_OFF:   expected = saturated(drop_off);
        REG_DROP_FULL:  expected = saturated(drop_full);
        REG_FRAMING:    expected = saturated(framing);
        REG_STRAY_MARK: expected = saturated(stray_mark);
        REG_OVERRUN:    expected = saturated(overrun);
        REG_URGENT: begin
          if (value[31:16] != '0 || value > saturated(client_beats) || value < saturated(urgent_pairs / 2))
            return $sformatf("URGENT %0d outside %0d to %0d", value, saturated(urgent_pairs / 2),
                             saturated(client_beats));
          return "";
        end
        default: begin
          if (!service_field(address, service, field))
            return "";
          case (field)
            FIELD_ENABLE:  expected = {31'b0, enabled[service]};
            FIELD_NOMINAL: expected = {8'b0, nominal[service]};
            FIELD_MIN:     expected = {8'b0, allowed_min[service]};
            FIELD_MAX:     expected = {8'b0, allowed_max[service]};
            FIELD_PENDING: expected = {8'b0, pending_rate[service]};
            FIELD_FRAMES:  expected = service_offered[service] & 'hFFFF;
            FIELD_ACTIVE: begin
              found = rates[service].size() > 0;
              if (found)
                record = rates[service][rates[service].size() - 1];
              if (!found)
                return (value == 0) ? "" :
                       $sformatf("ACTIVE of service %0d is %06h before any header", service, value);
              if (value[31:24] != '0 ||
                  !active_possible(value[23:0], record.base, record.count,
                                   allowed_min[service], allowed_max[service]))
                return $sformatf("ACTIVE of service %0d is %06h; base %06h count %0d range %06h to %06h allow %06h or %06h",
                                 service, value, record.base, record.count,
                                 allowed_min[service], allowed_max[service],
                                 clamp_rate(longint'(record.base) + record.count * 4096,
                                            allowed_min[service], allowed_max[service]),
                                 clamp_rate(longint'(record.base) - record.count * 4096,
                                            allowed_min[service], allowed_max[service]));
              return "";
            end
            FIELD_ANSWER: begin
              expected = {20'b0, 1'b0, pending[service], answer_status[service], answer_tag[service]};
              if (answers[service].size() == 0 || waiting[service] == WAIT_NO)
                expected[11] = 1'b0;
              else if (waiting[service] == WAIT_YES)
                expected[11] = 1'b1;
              else
                expected[11] = value[11];
            end
            default: return "";
          endcase
        end
      endcase
      if (value !== expected)
        return $sformatf("register %04h reads %08h, expected %08h", address, value, expected);
      return "";
    endfunction

    function bit read_is_exact(logic [15:0] address);
      int service;
      int field;
      if (address == REG_URGENT)
        return 0;
      if (service_field(address, service, field) && field == FIELD_ACTIVE)
        return 0;
      return 1;
    endfunction

  endclass

endpackage
