// ============================================================================
// bwa_picker_tb.sv : unit testbench of the picker against its specification
// ============================================================================

module bwa_picker_tb;

  localparam int  SERVICES  = 192;
  localparam int  MAX_COUNT = 11;
  localparam real PERIOD    = 1.176;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic       clk                 = 1'b0;
  logic       rst_n               = 1'b0;
  logic [7:0] check_service       = '0;
  logic       check_slot;
  logic       check_busy;
  logic       accept_valid        = 1'b0;
  logic [7:0] accept_service      = '0;
  logic       complete_valid      = 1'b0;
  logic [7:0] complete_service    = '0;
  logic       complete_slot       = 1'b0;
  logic [3:0] complete_count      = '0;
  logic       write_next_valid    = 1'b0;
  logic [3:0] write_next_bank     = '0;
  logic       credit_next_valid   = 1'b0;
  logic [7:0] credit_next_service = '0;
  logic [8:0] credit_add          = '0;
  logic [7:0] fill_service        = '0;
  logic [4:0] fill_beats;
  logic       grant_valid;
  logic [7:0] grant_service;
  logic [3:0] grant_bank;
  logic       grant_half;
  logic       count_urgent;

  bwa_picker #(.SERVICES(SERVICES)) dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .test_enable         (1'b0),
    .check_service       (check_service),
    .check_slot          (check_slot),
    .check_busy          (check_busy),
    .accept_valid        (accept_valid),
    .accept_service      (accept_service),
    .complete_valid      (complete_valid),
    .complete_service    (complete_service),
    .complete_slot       (complete_slot),
    .complete_count      (complete_count),
    .write_next_valid    (write_next_valid),
    .write_next_bank     (write_next_bank),
    .credit_next_valid   (credit_next_valid),
    .credit_next_service (credit_next_service),
    .credit_add          (credit_add),
    .fill_service        (fill_service),
    .fill_beats          (fill_beats),
    .grant_valid         (grant_valid),
    .grant_service       (grant_service),
    .grant_bank          (grant_bank),
    .grant_half          (grant_half),
    .count_urgent        (count_urgent)
  );

  initial forever #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Reporting and watchdog
  // ==========================================================================

  string test_name = "random";
  int    errors    = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("%10.3f ns  ERROR  %s", $realtime, text);
  endfunction

  function automatic void info(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  task automatic finish_run();
    info($sformatf("run %s: %0d errors", test_name, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(200000.0);
    fail("watchdog: run did not finish within 200 us");
    finish_run();
  end

  // ==========================================================================
  // Reference model (specification 4.2)
  // ==========================================================================

  localparam int NONE     = 0;
  localparam int CREDIT   = 1;
  localparam int URGENT   = 2;
  localparam int CRITICAL = 3;

  // per-service state
  bit m_wr_slot  [SERVICES];
  bit m_incoming [SERVICES];
  bit m_full     [SERVICES][2];
  int m_count    [SERVICES][2];
  bit m_rd_slot  [SERVICES];
  bit m_reading  [SERVICES];
  int m_rd_beat  [SERVICES];
  int m_rd_left  [SERVICES];
  int m_stored   [SERVICES];
  bit m_taken    [SERVICES];

  // round robin, write bank and credit select registers
  int m_last       = -1;
  bit m_write      = 1'b0;
  int m_write_bank = 0;
  bit m_select     = 1'b0;
  int m_selected   = 0;
  int m_base_count = 0;
  bit m_base_take  = 1'b0;

  // fill query stages
  int m_fill_held = 0;
  int m_fill      = 0;
  int fill_edges  = 0;

  // registered outputs
  bit m_grant_valid  = 1'b0;
  bit m_count_urgent = 1'b0;
  int m_grant        = 0;
  int m_grant_bank   = 0;
  bit m_grant_half   = 1'b0;

  // case counts
  int seen_critical_contested = 0;
  int seen_critical_decides   = 0;
  int seen_skip               = 0;
  int seen_saturate           = 0;
  int seen_clear_lost         = 0;
  int seen_credit_with_take   = 0;
  int seen_credit_with_grant  = 0;
  int seen_take_denies        = 0;
  int seen_busy               = 0;
  int seen_fill               = 0;
  int grants_total            = 0;

  function automatic void model_reset();
    for (int n = 0; n < SERVICES; n++) begin
      m_wr_slot[n]  = 1'b0;
      m_incoming[n] = 1'b0;
      m_full[n][0]  = 1'b0;
      m_full[n][1]  = 1'b0;
      m_count[n][0] = 0;
      m_count[n][1] = 0;
      m_rd_slot[n]  = 1'b0;
      m_reading[n]  = 1'b0;
      m_rd_beat[n]  = 1;
      m_rd_left[n]  = 0;
      m_stored[n]   = 0;
      m_taken[n]    = 1'b0;
    end
    m_last         = -1;
    m_write        = 1'b0;
    m_select       = 1'b0;
    m_grant_valid  = 1'b0;
    m_count_urgent = 1'b0;
    fill_edges     = 0;
  endfunction

  function automatic bit has_frame(int n);
    return m_reading[n] || m_full[n][m_rd_slot[n]];
  endfunction

  // beat b of slot s lies in bank 6s + b/2, half b mod 2
  function automatic int next_beat(int n);
    return m_reading[n] ? m_rd_beat[n] : 1;
  endfunction

  function automatic int next_bank(int n);
    return 6 * m_rd_slot[n] + next_beat(n) / 2;
  endfunction

  function automatic int credit_of(int n);
    return m_stored[n] - int'(m_taken[n]);
  endfunction

  function automatic bit skipped(int n);
    return m_write && next_bank(n) == m_write_bank;
  endfunction

  // the incoming frame took the slot before wr_slot flipped
  function automatic int class_of(int n);
    if (!has_frame(n) || skipped(n))
      return NONE;
    if (m_reading[n] && m_incoming[n] && (!m_wr_slot[n]) == m_rd_slot[n])
      return CRITICAL;
    if (m_full[n][!m_rd_slot[n]] || m_incoming[n])
      return URGENT;
    if (credit_of(n) > 0)
      return CREDIT;
    return NONE;
  endfunction

  // One rising edge, with the inputs driven in the cycle before it. Every
  // term reads the state of that cycle.
  function automatic void model_edge();
    bit framed     [SERVICES];
    int classes    [SERVICES];
    int old_stored [SERVICES];
    bit old_taken  [SERVICES];
    int best;
    int chosen;
    int plain_best;
    int plain_chosen;
    int plain_class;
    int candidates;
    int urgent_count;
    int n;
    int sum;
    int start;

    for (int k = 0; k < SERVICES; k++) begin
      framed[k]     = has_frame(k);
      classes[k]    = class_of(k);
      old_stored[k] = m_stored[k];
      old_taken[k]  = m_taken[k];
      if (framed[k] && skipped(k))
        seen_skip++;
    end

    // highest class, round robin from the service after the last grant
    best         = NONE;
    chosen       = -1;
    candidates   = 0;
    urgent_count = 0;
    for (int k = 1; k <= SERVICES; k++) begin
      n = (m_last < 0) ? k - 1 : (m_last + k) % SERVICES;
      if (classes[n] > best) begin
        best       = classes[n];
        chosen     = n;
        candidates = 1;
      end else if (classes[n] == best && best != NONE) begin
        candidates++;
      end
      if (classes[n] >= URGENT)
        urgent_count++;
    end
    if (m_last < 0 && candidates > 1)
      fail("bench: the first grant after reset has more than one candidate");
    if (best == CRITICAL && urgent_count > 1)
      seen_critical_contested++;

    // the same search with the critical class folded into the urgent one
    plain_best   = NONE;
    plain_chosen = -1;
    for (int k = 1; k <= SERVICES; k++) begin
      n           = (m_last < 0) ? k - 1 : (m_last + k) % SERVICES;
      plain_class = (classes[n] == CRITICAL) ? URGENT : classes[n];
      if (plain_class > plain_best) begin
        plain_best   = plain_class;
        plain_chosen = n;
      end
    end
    if (plain_chosen != chosen)
      seen_critical_decides++;

    // grant register
    m_grant_valid  = best != NONE;
    m_count_urgent = best >= URGENT;
    if (chosen >= 0) begin
      m_grant      = chosen;
      m_grant_bank = next_bank(chosen);
      m_grant_half = next_beat(chosen) % 2;
      m_last       = chosen;
      grants_total++;
    end

    // fill query: read on the first edge, summed on the second
    m_fill = (m_fill_held > 31) ? 31 : m_fill_held;
    n = fill_service;
    m_fill_held = (m_reading[n] ? m_rd_left[n] : 0) + (m_full[n][0] ? m_count[n][0] : 0) +
                  (m_full[n][1] ? m_count[n][1] : 0);
    if (fill_edges < 2)
      fill_edges++;

    // credit: the select of the edge before, the take of the last grant
    for (int k = 0; k < SERVICES; k++) begin
      if (!framed[k]) begin
        if (m_select && m_selected == k && credit_add != 0)
          seen_clear_lost++;
        m_stored[k] = 0;
      end else if (m_select && m_selected == k) begin
        sum = m_base_count - int'(m_base_take) - int'(old_taken[k]) + int'(credit_add);
        if (sum > 511)
          seen_saturate++;
        if (old_taken[k])
          seen_credit_with_take++;
        if (chosen == k)
          seen_credit_with_grant++;
        m_stored[k] = (sum > 511) ? 511 : sum;
      end else begin
        m_stored[k] = old_stored[k] - int'(old_taken[k]);
      end
      if (framed[k] && classes[k] == NONE && !skipped(k) && old_taken[k] && old_stored[k] > 0)
        seen_take_denies++;
      m_taken[k] = (k == chosen) && (old_stored[k] - int'(old_taken[k]) > 0);
    end
    m_select = credit_next_valid;
    if (credit_next_valid) begin
      n            = credit_next_service;
      m_selected   = n;
      m_base_count = (n < SERVICES && framed[n]) ? old_stored[n] : 0;
      m_base_take  = (n < SERVICES && framed[n]) ? old_taken[n] : 1'b0;
    end

    // reader
    if (chosen >= 0) begin
      n = chosen;
      if (!m_reading[n]) begin
        start = m_count[n][m_rd_slot[n]];
        m_full[n][m_rd_slot[n]] = 1'b0;
        if (start == 1) begin
          m_rd_slot[n] = !m_rd_slot[n];
          m_rd_left[n] = 0;
        end else begin
          m_reading[n] = 1'b1;
          m_rd_beat[n] = 2;
          m_rd_left[n] = start - 1;
        end
      end else if (m_rd_left[n] == 1) begin
        m_reading[n] = 1'b0;
        m_rd_slot[n] = !m_rd_slot[n];
        m_rd_left[n] = 0;
      end else begin
        m_rd_beat[n]++;
        m_rd_left[n]--;
      end
    end

    // writer
    if (complete_valid) begin
      n = complete_service;
      m_full[n][complete_slot]  = 1'b1;
      m_count[n][complete_slot] = complete_count;
      m_incoming[n]             = 1'b0;
    end
    if (accept_valid) begin
      n = accept_service;
      m_wr_slot[n]  = !m_wr_slot[n];
      m_incoming[n] = 1'b1;
    end

    // write bank copy
    m_write      = write_next_valid;
    m_write_bank = write_next_bank;
  endfunction

  // ==========================================================================
  // Cycle driver and checks
  // ==========================================================================

  // inputs of the next cycle, cleared after each
  bit next_accept;
  int next_accept_service;
  bit next_complete;
  int next_complete_service;
  int next_complete_count;
  bit next_write;
  int next_write_bank;
  bit next_announce;
  int next_announce_service;
  int next_announce_add;
  int next_fill_service  = 0;
  int next_check_service = 0;

  bit hold_write      = 1'b0;
  int hold_write_bank = 0;
  int announced_add   = 0;
  bit announced_last  = 1'b0;
  int announced_prior = -1;
  int accepted_slot [SERVICES];
  int accepted_age  [SERVICES];
  bit checking      = 1'b0;
  int dut_grants    [SERVICES];

  function automatic void clear_next();
    next_accept   = 1'b0;
    next_complete = 1'b0;
    next_write    = 1'b0;
    next_announce = 1'b0;
  endfunction

  task automatic check_outputs();
    if (grant_valid !== m_grant_valid || count_urgent !== m_count_urgent) begin
      fail($sformatf("grant_valid %b count_urgent %b, expected %b %b (expected service %0d)",
                     grant_valid, count_urgent, m_grant_valid, m_count_urgent, m_grant));
    end else if (m_grant_valid && (grant_service !== 8'(m_grant) || grant_bank !== 4'(m_grant_bank) ||
                                   grant_half !== m_grant_half)) begin
      fail($sformatf("grant of service %0d bank %0d half %0d, expected service %0d bank %0d half %0d",
                     grant_service, grant_bank, grant_half, m_grant, m_grant_bank, m_grant_half));
    end
    if (fill_edges == 2) begin
      seen_fill++;
      if (fill_beats !== 5'(m_fill))
        fail($sformatf("fill_beats %0d, expected %0d", fill_beats, m_fill));
    end
  endtask

  task automatic check_query();
    int n;
    bit busy;
    n    = check_service;
    busy = m_full[n][m_wr_slot[n]];
    if (busy)
      seen_busy++;
    if (check_slot !== m_wr_slot[n] || check_busy !== busy)
      fail($sformatf("service %0d: check_slot %b check_busy %b, expected %b %b",
                     n, check_slot, check_busy, m_wr_slot[n], busy));
  endtask

  // One cycle: registered outputs checked, inputs driven, query checked,
  // then the edge
  task automatic step();
    @(negedge clk);
    if (checking)
      check_outputs();

    // the sweep never credits one service on two consecutive edges
    if (next_announce && announced_last && next_announce_service == announced_prior)
      next_announce = 1'b0;

    accept_valid        = next_accept;
    accept_service      = 8'(next_accept_service);
    complete_valid      = next_complete;
    complete_service    = 8'(next_complete_service);
    complete_slot       = next_complete ? accepted_slot[next_complete_service] : 1'b0;
    complete_count      = 4'(next_complete_count);
    write_next_valid    = next_write | hold_write;
    write_next_bank     = 4'(hold_write ? hold_write_bank : next_write_bank);
    credit_next_valid   = next_announce;
    credit_next_service = 8'(next_announce_service);
    credit_add          = 9'(announced_add);
    fill_service        = 8'(next_fill_service);
    check_service       = 8'(next_check_service);
    if (next_announce)
      announced_add = next_announce_add;
    announced_last  = next_announce;
    announced_prior = next_announce_service;
    if (next_accept) begin
      accepted_slot[next_accept_service] = m_wr_slot[next_accept_service];
      accepted_age[next_accept_service]  = 0;
    end

    #(PERIOD / 4.0);
    if (checking)
      check_query();

    @(posedge clk);
    if (checking)
      model_edge();
    for (int n = 0; n < SERVICES; n++)
      if (accepted_age[n] < 1000)
        accepted_age[n]++;
    clear_next();

    // grant of this edge, sampled clear of the edge
    #(PERIOD / 8.0);
    if (grant_valid === 1'b1 && grant_service < SERVICES)
      dut_grants[grant_service]++;
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  task automatic reset_design();
    clear_next();
    hold_write = 1'b0;
    checking   = 1'b0;
    rst_n      = 1'b0;
    steps(4);
    rst_n = 1'b1;
    model_reset();
    for (int n = 0; n < SERVICES; n++) begin
      accepted_slot[n] = 0;
      accepted_age[n]  = 1000;
      dut_grants[n]    = 0;
    end
    checking = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus helpers
  // ==========================================================================

  task automatic accept(input int service);
    next_accept         = 1'b1;
    next_accept_service = service;
    step();
  endtask

  task automatic complete(input int service, input int count);
    next_complete         = 1'b1;
    next_complete_service = service;
    next_complete_count   = count;
    step();
  endtask

  // a whole frame: header accepted, last word one edge later
  task automatic frame(input int service, input int count);
    accept(service);
    complete(service, count);
  endtask

  task automatic announce(input int service, input int add);
    next_announce         = 1'b1;
    next_announce_service = service;
    next_announce_add     = add;
    step();
  endtask

  // DUT grants of one service over some cycles
  task automatic count_grants(input int service, input int cycles, output int total);
    total = dut_grants[service];
    steps(cycles);
    total = dut_grants[service] - total;
  endtask

  task automatic expect_count(input string what, input int seen, input int expected);
    if (seen != expected)
      fail($sformatf("%s: %0d, expected %0d", what, seen, expected));
    else
      info($sformatf("%s: %0d", what, seen));
  endtask

  task automatic expect_seen(input string what, input int count);
    if (count == 0)
      fail($sformatf("bench: %s never happened, so its check did not run", what));
    else
      info($sformatf("%s: %0d times", what, count));
  endtask

  // The first grant after reset has a single candidate, so the round-robin
  // start, which the specification leaves open, does not matter.
  task automatic first_grant(input int service);
    int total;
    frame(service, 1);
    announce(service, 1);
    count_grants(service, 4, total);
    expect_count($sformatf("first grant of service %0d", service), total, 1);
  endtask

  // ==========================================================================
  // Test: critical
  // ==========================================================================

  // Reader overtaken by its writer in the same slot (4.2): the critical
  // reader takes every grant ahead of an urgent service until it leaves
  // the slot, whatever the round-robin pointer.
  //
  // Both services stay urgent for the whole window and the reader holds the
  // last grant, so without the critical class the pointer would pass every
  // grant of the window to the competitor. The case checks that this holds
  // on each edge, so that a reader granted as merely urgent cannot pass.
  task automatic critical_case(input int reader, input int other, input int pointer);
    int total;
    int left;
    int decides;

    // one unstarted frame each, no credit
    reset_design();
    frame(reader, MAX_COUNT);
    frame(other, MAX_COUNT);
    first_grant(pointer);

    // the next header makes the reader urgent, its frame completes, and the
    // header after it goes into the slot being read
    accept(reader);
    steps(2);
    complete(reader, MAX_COUNT);
    accept(reader);
    if (!(m_reading[reader] && m_incoming[reader] && (!m_wr_slot[reader]) == m_rd_slot[reader]))
      fail($sformatf("bench: service %0d is not a critical reader", reader));

    // An urgent competitor. Its second frame completes while it waits, so
    // both its slots hold unstarted frames and its target slot is busy.
    accept(other);
    left    = m_rd_left[reader];
    total   = dut_grants[reader];
    decides = seen_critical_decides;
    steps(2);
    complete(other, MAX_COUNT);
    next_check_service = other;
    step();
    if (!m_full[other][m_wr_slot[other]])
      fail($sformatf("bench: service %0d has no full target slot", other));
    next_check_service = 0;
    steps(left - 4);
    expect_count($sformatf("grants of critical service %0d against urgent service %0d", reader, other),
                 dut_grants[reader] - total, left);
    if (seen_critical_decides - decides != left)
      fail($sformatf("bench: the critical class of service %0d decided %0d of %0d grants against service %0d",
                     reader, seen_critical_decides - decides, left, other));

    // drain both, with the pointer left anywhere
    steps(60);
  endtask

  // a bank skip of a critical reader passes the cycle to the urgent one
  task automatic critical_skip(input int reader, input int other);
    reset_design();
    frame(reader, MAX_COUNT);
    frame(other, MAX_COUNT);
    accept(reader);
    steps(2);
    complete(reader, MAX_COUNT);
    accept(reader);
    accept(other);
    next_write      = 1'b1;
    next_write_bank = next_bank(reader);
    step();
    steps(60);
  endtask

  task automatic test_critical();
    critical_case(20, 21, 19);
    critical_case(21, 20, 22);
    critical_case(40, 97, 100);
    critical_case(97, 40, 10);
    critical_case(191, 0, 5);
    critical_skip(64, 65);
    critical_skip(130, 18);
    expect_seen("critical grant against an urgent request", seen_critical_contested);
    expect_seen("grant decided by the critical class", seen_critical_decides);
    expect_seen("bank skip", seen_skip);
    expect_seen("busy target slot", seen_busy);
  endtask

  // ==========================================================================
  // Test: credit
  // ==========================================================================

  // Keeps a service fed while its credit lasts. The next header comes two
  // beats before the end of a frame and its last word one edge later, so
  // only the last beat of each frame is urgent. The count stops at the
  // first cycle in which the service waits for credit.
  task automatic feed_until_stall(input int service, input int limit, output int total);
    bit stalled;
    total   = dut_grants[service];
    stalled = 1'b0;
    for (int cycle = 0; cycle < limit && !stalled; cycle++) begin
      stalled = has_frame(service) && class_of(service) == NONE && !skipped(service);
      if (!stalled && m_reading[service] && m_rd_left[service] == 2 && !m_incoming[service] &&
          !m_full[service][!m_rd_slot[service]]) begin
        next_accept         = 1'b1;
        next_accept_service = service;
      end else if (!stalled && m_incoming[service] && accepted_age[service] >= 1 &&
                   !(m_reading[service] && m_rd_slot[service] == accepted_slot[service])) begin
        next_complete         = 1'b1;
        next_complete_service = service;
        next_complete_count   = MAX_COUNT;
      end
      step();
    end
    total = dut_grants[service] - total;
    if (!stalled)
      fail($sformatf("bench: service %0d did not stall within %0d cycles", service, limit));
  endtask

  task automatic test_credit();
    int total;
    int service;

    reset_design();
    first_grant(2);

    // a take is subtracted one edge after its grant
    service = 60;
    frame(service, MAX_COUNT);
    announce(service, 1);
    count_grants(service, 8, total);
    expect_count("grants from a credit of 1", total, 1);
    announce(service, 3);
    count_grants(service, 8, total);
    expect_count("grants from a credit of 3", total, 3);

    // a credit and a grant of one service in one cycle both apply
    announce(service, 3);
    step();
    next_announce         = 1'b1;
    next_announce_service = service;
    next_announce_add     = 2;
    count_grants(service, 12, total);
    expect_count("grants from credits of 3 and 2, the second during the grants", total, 5);
    steps(4);

    // clear without a frame: the add is lost
    service = 61;
    announce(service, 9);
    steps(3);
    frame(service, MAX_COUNT);
    count_grants(service, 6, total);
    expect_count("grants after a credit to a service without a frame", total, 0);
    announce(service, 2);
    count_grants(service, 6, total);
    expect_count("grants from a credit of 2 after the lost one", total, 2);

    // the credit clears when the frame ends on the select edge
    service = 62;
    frame(service, 1);
    announce(service, 1);
    step();
    announce(service, 5);
    steps(3);
    frame(service, 3);
    count_grants(service, 6, total);
    expect_count("grants after a credit whose frame ended on its select edge", total, 0);
    announce(service, 2);
    count_grants(service, 6, total);
    expect_count("grants from a credit of 2 after that", total, 2);
    steps(4);

    // saturation at 511: grants held off by a bank skip on every edge
    service = 63;
    frame(service, MAX_COUNT);
    hold_write      = 1'b1;
    hold_write_bank = next_bank(service);
    for (int visit = 0; visit < 3; visit++) begin
      announce(service, 256);
      step();
    end
    steps(2);
    hold_write = 1'b0;
    feed_until_stall(service, 900, total);
    expect_count("grants from three credits of 256", total, 511);
    steps(20);

    // saturation with a take pending and a grant on the credit edge
    service = 70;
    frame(service, MAX_COUNT);
    announce(service, 256);
    announce(service + 1, 0);
    announce(service, 256);
    step();
    announce(service, 255);
    feed_until_stall(service, 900, total);
    expect_count("grants from credits of 256, 256 and 255 while reading", total, 511);

    expect_seen("saturation at 511", seen_saturate);
    expect_seen("credit cleared with its add lost", seen_clear_lost);
    expect_seen("credit edge with a pending take", seen_credit_with_take);
    expect_seen("credit edge with a grant of the service", seen_credit_with_grant);
    expect_seen("credit held back by a pending take", seen_take_denies);
  endtask

  // ==========================================================================
  // Test: random
  // ==========================================================================

  int active [12] = '{0, 5, 15, 16, 31, 47, 100, 101, 150, 176, 190, 191};

  function automatic int pick();
    return active[$urandom_range(11, 0)];
  endfunction

  function automatic int pick_count();
    return ($urandom_range(9, 0) < 6) ? MAX_COUNT : $urandom_range(MAX_COUNT - 1, 1);
  endfunction

  task automatic test_random(input int cycles);
    int service;
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    reset_design();
    first_grant(active[0]);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      // last word of a frame in flight, never into the slot being read
      service = pick();
      if ($urandom_range(9, 0) < 4 && m_incoming[service] && accepted_age[service] >= 2 &&
          !(m_reading[service] && m_rd_slot[service] == accepted_slot[service])) begin
        next_complete         = 1'b1;
        next_complete_service = service;
        next_complete_count   = pick_count();
      end

      // header of another frame, where rule 3 would accept it
      service = pick();
      if ($urandom_range(99, 0) < 18 && !m_incoming[service] && !m_full[service][m_wr_slot[service]] &&
          !(next_complete && next_complete_service == service)) begin
        next_accept         = 1'b1;
        next_accept_service = service;
      end

      // write banks, often the next read bank of a waiting service
      if ($urandom_range(1, 0) == 1) begin
        next_write      = 1'b1;
        service         = pick();
        next_write_bank = $urandom_range(1, 0) ? next_bank(service) : $urandom_range(11, 0);
      end

      // sweep credits, mostly small
      if ($urandom_range(9, 0) < 7) begin
        next_announce         = 1'b1;
        next_announce_service = ($urandom_range(9, 0) < 7) ? pick() : $urandom_range(SERVICES - 1, 0);
        case ($urandom_range(19, 0))
          0, 1:    next_announce_add = 256;
          2:       next_announce_add = 255;
          3, 4, 5: next_announce_add = $urandom_range(6, 1);
          default: next_announce_add = 0;
        endcase
      end

      next_fill_service  = pick();
      next_check_service = pick();
      step();
    end
    steps(200);
    info($sformatf("%0d grants, %0d contested critical grants, %0d bank skips, %0d saturations",
                   grants_total, seen_critical_contested, seen_skip, seen_saturate));
    expect_seen("busy target slot", seen_busy);
    expect_seen("fill query", seen_fill);
    expect_seen("critical grant against an urgent request", seen_critical_contested);
    expect_seen("grant decided by the critical class", seen_critical_decides);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    clear_next();
    case (test_name)
      "critical": test_critical();
      "credit":   test_credit();
      "random":   test_random(20000);
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
