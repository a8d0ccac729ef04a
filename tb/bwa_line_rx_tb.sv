// ============================================================================
// bwa_line_rx_tb.sv : unit testbench of the line receiver and header checks
// ============================================================================

module bwa_line_rx_tb;

  localparam int  SERVICES    = 192;
  localparam int  MAX_COUNT   = 11;
  localparam int  BLOCK_BEATS = 12;
  localparam real PERIOD      = 1.176;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                clk            = 1'b0;
  logic                rst_n          = 1'b0;
  logic                rst_early_n    = 1'b0;
  logic                init_done      = 1'b0;
  logic                line_valid     = 1'b0;
  logic                line_start     = 1'b0;
  logic [127:0]        line_data      = '0;
  logic                line_ready;
  logic [SERVICES-1:0] service_enable = '0;
  logic [7:0]          check_service;
  logic                check_slot;
  logic                check_busy;
  logic                accept_valid;
  logic [7:0]          accept_service;
  logic                complete_valid;
  logic [7:0]          complete_service;
  logic                complete_slot;
  logic [3:0]          complete_count;
  logic                write_next_valid;
  logic [3:0]          write_next_bank;
  logic                write_valid;
  logic [3:0]          write_bank;
  logic [7:0]          write_row;
  logic [255:0]        write_data;
  logic                header_valid;
  logic                header_disabled;
  logic [7:0]          header_service;
  logic [3:0]          header_count;
  logic                header_mark;
  logic                header_request;
  logic [7:0]          header_tag;
  logic [23:0]         header_rate;
  logic                count_frames;
  logic                count_drop_bad;
  logic                count_drop_off;
  logic                count_drop_full;
  logic                count_framing;

  // the picker's answer for the header at the pin
  bit slot_of [256];
  bit busy_of [256];

  assign check_slot = slot_of[check_service];
  assign check_busy = busy_of[check_service];

  bwa_line_rx #(.SERVICES(SERVICES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .rst_early_n      (rst_early_n),
    .init_done        (init_done),
    .line_valid       (line_valid),
    .line_start       (line_start),
    .line_data        (line_data),
    .line_ready       (line_ready),
    .service_enable   (service_enable),
    .check_service    (check_service),
    .check_slot       (check_slot),
    .check_busy       (check_busy),
    .accept_valid     (accept_valid),
    .accept_service   (accept_service),
    .complete_valid   (complete_valid),
    .complete_service (complete_service),
    .complete_slot    (complete_slot),
    .complete_count   (complete_count),
    .write_next_valid (write_next_valid),
    .write_next_bank  (write_next_bank),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .header_valid     (header_valid),
    .header_disabled  (header_disabled),
    .header_service   (header_service),
    .header_count     (header_count),
    .header_mark      (header_mark),
    .header_request   (header_request),
    .header_tag       (header_tag),
    .header_rate      (header_rate),
    .count_frames     (count_frames),
    .count_drop_bad   (count_drop_bad),
    .count_drop_off   (count_drop_off),
    .count_drop_full  (count_drop_full),
    .count_framing    (count_framing)
  );

  initial forever #(PERIOD / 2.0) clk = ~clk;

  // ==========================================================================
  // Reporting and watchdog
  // ==========================================================================

  int errors = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 30)
      $display("%10.3f ns  ERROR  %s", $realtime, text);
  endfunction

  function automatic void info(string text);
    $display("%10.3f ns  %s", $realtime, text);
  endfunction

  task automatic finish_run();
    info($sformatf("run: %0d errors", errors));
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
  // Reference model (specification 2.1, 2.2, 3.1 and 4.1)
  // ==========================================================================

  typedef struct packed {
    logic         valid;
    logic         start;
    logic [127:0] data;
  } beat_t;

  // pin register, beat position and the block in progress
  bit           m_ready    = 1'b0;
  beat_t        m_pin      = '0;
  int           m_position = 0;
  bit           m_write    = 1'b0;
  int           m_slot     = 0;
  int           m_service  = 0;
  int           m_count    = 0;
  logic [127:0] m_even     = '0;

  // W1 registers
  bit           e_header;
  bit           e_disabled;
  int           e_service;
  int           e_count;
  bit           e_mark;
  bit           e_request;
  int           e_tag;
  int           e_rate;
  bit           e_accept;
  bit           e_complete;
  int           e_complete_slot;
  bit           e_store;
  int           e_bank;
  logic [255:0] e_data;
  bit           e_frames;
  bit           e_drop_bad;
  bit           e_drop_off;
  bit           e_drop_full;
  bit           e_framing;

  // case counts
  int seen_full_mark    = 0;
  int seen_full_request = 0;
  int seen_full_plain   = 0;
  int seen_zero         = 0;
  int seen_bad          = 0;
  int seen_off          = 0;
  int seen_off_mark     = 0;
  int seen_off_request  = 0;
  int seen_framing      = 0;
  int seen_complete     = 0;
  int seen_rule_order   = 0;

  function automatic void clear_w1();
    e_header    = 1'b0;
    e_accept    = 1'b0;
    e_complete  = 1'b0;
    e_store     = 1'b0;
    e_frames    = 1'b0;
    e_drop_bad  = 1'b0;
    e_drop_off  = 1'b0;
    e_drop_full = 1'b0;
    e_framing   = 1'b0;
  endfunction

  // write request that W1 registers on the coming edge
  function automatic bit word_due(output int bank);
    int word;
    word = m_position / 2;
    bank = 6 * m_slot + word;
    return rst_n && m_pin.valid && m_position % 2 == 1 && m_write && word <= m_count / 2;
  endfunction

  // first rule that holds decides (4.1)
  function automatic void header_check(logic [127:0] data);
    int  service;
    int  count;
    bit  malformed;
    bit  disabled;
    service   = data[7:0];
    count     = data[11:8];
    malformed = service >= SERVICES || count > MAX_COUNT;
    disabled  = !malformed && !service_enable[service];
    if ((malformed && service < SERVICES && (!service_enable[service] || busy_of[service])) ||
        (disabled && count > 0 && busy_of[service]))
      seen_rule_order++;
    m_write = 1'b0;
    if (malformed) begin
      e_drop_bad = 1'b1;
      seen_bad++;
      return;
    end

    // header pass
    e_header   = 1'b1;
    e_disabled = disabled;
    e_service  = service;
    e_count    = 0;
    e_mark     = data[12];
    e_request  = data[13];
    e_tag      = data[23:16];
    e_rate     = data[47:24];
    if (disabled) begin
      // block dropped, header passed on flagged and as count 0
      e_drop_off = 1'b1;
      seen_off++;
      if (data[12])
        seen_off_mark++;
      if (data[13])
        seen_off_request++;
      return;
    end
    if (count > 0 && busy_of[service]) begin
      // payload dropped, header passed on as count 0
      e_drop_full = 1'b1;
      if (data[12])
        seen_full_mark++;
      if (data[13])
        seen_full_request++;
      if (!data[12] && !data[13])
        seen_full_plain++;
      return;
    end
    e_frames  = 1'b1;
    e_count   = count;
    e_accept  = count > 0;
    m_write   = count > 0;
    m_slot    = slot_of[service];
    m_service = service;
    m_count   = count;
    if (count == 0)
      seen_zero++;
  endfunction

  // One rising edge, with the inputs of the cycle before it
  function automatic void model_edge();
    int bank;
    bit due;
    due = word_due(bank);
    clear_w1();
    if (!rst_n) begin
      m_position = 0;
      m_write    = 1'b0;
    end else if (m_pin.valid) begin
      if (m_position == 0) begin
        m_even = m_pin.data;
        if (!m_pin.start) begin
          e_framing = 1'b1;
        end else begin
          header_check(m_pin.data);
          m_position = 1;
        end
      end else begin
        e_framing = m_pin.start;
        if (m_position % 2 == 0)
          m_even = m_pin.data;
        if (due) begin
          e_store = 1'b1;
          e_bank  = bank;
          e_data  = {m_pin.data, m_even};
          if (m_position / 2 == m_count / 2) begin
            e_complete      = 1'b1;
            e_complete_slot = m_slot;
            seen_complete++;
          end
        end
        m_position = (m_position == BLOCK_BEATS - 1) ? 0 : m_position + 1;
      end
      if (e_framing)
        seen_framing++;
    end

    // pin register and line_ready
    m_pin.valid = line_valid && m_ready;
    m_pin.start = line_start;
    m_pin.data  = line_data;
    m_ready     = rst_early_n && rst_n && init_done;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================

  bit checking = 1'b0;

  task automatic check_registers();
    if (line_ready !== m_ready)
      fail($sformatf("line_ready %b, expected %b", line_ready, m_ready));
    if ({count_frames, count_drop_bad, count_drop_off, count_drop_full, count_framing} !==
        {e_frames, e_drop_bad, e_drop_off, e_drop_full, e_framing})
      fail($sformatf("counter pulses frames/bad/off/full/framing %b%b%b%b%b, expected %b%b%b%b%b",
                     count_frames, count_drop_bad, count_drop_off, count_drop_full, count_framing,
                     e_frames, e_drop_bad, e_drop_off, e_drop_full, e_framing));
    if (header_valid !== e_header)
      fail($sformatf("header_valid %b, expected %b", header_valid, e_header));
    else if (e_header && {header_service, header_count, header_disabled, header_mark, header_request, header_tag,
                          header_rate} !==
             {8'(e_service), 4'(e_count), e_disabled, e_mark, e_request, 8'(e_tag), 24'(e_rate)})
      fail({$sformatf("header service %0d count %0d disabled %b mark %b request %b tag %02h rate %06h",
                      header_service, header_count, header_disabled, header_mark, header_request, header_tag,
                      header_rate),
            $sformatf(", expected %0d %0d %b %b %b %02h %06h",
                      e_service, e_count, e_disabled, e_mark, e_request, e_tag, e_rate)});
    if (accept_valid !== e_accept)
      fail($sformatf("accept_valid %b, expected %b", accept_valid, e_accept));
    else if (e_accept && accept_service !== 8'(e_service))
      fail($sformatf("accept of service %0d, expected %0d", accept_service, e_service));
    if (complete_valid !== e_complete)
      fail($sformatf("complete_valid %b, expected %b", complete_valid, e_complete));
    else if (e_complete && {complete_service, complete_slot, complete_count} !==
             {8'(m_service), 1'(e_complete_slot), 4'(m_count)})
      fail($sformatf("complete of service %0d slot %0d count %0d, expected %0d %0d %0d",
                     complete_service, complete_slot, complete_count, m_service, e_complete_slot, m_count));
    if (write_valid !== e_store)
      fail($sformatf("write_valid %b, expected %b", write_valid, e_store));
    else if (e_store && {write_bank, write_row, write_data} !== {4'(e_bank), 8'(m_service), e_data})
      fail($sformatf("write to bank %0d row %0d, expected bank %0d row %0d, or its data differs",
                     write_bank, write_row, e_bank, m_service));
  endtask

  task automatic check_request();
    int bank;
    bit due;
    due = word_due(bank);
    if (write_next_valid !== due)
      fail($sformatf("write_next_valid %b, expected %b", write_next_valid, due));
    else if (due && write_next_bank !== 4'(bank))
      fail($sformatf("write_next_bank %0d, expected %0d", write_next_bank, bank));
    if (m_pin.valid && m_position == 0 && m_pin.start && check_service !== m_pin.data[7:0])
      fail($sformatf("check_service %0d, expected %0d", check_service, m_pin.data[7:0]));
  endtask

  // ==========================================================================
  // Line driver
  // ==========================================================================

  beat_t line_fifo [$];
  int    gap_percent = 10;

  task automatic step();
    @(negedge clk);
    if (checking)
      check_registers();
    if (line_fifo.size() > 0 && $urandom_range(99, 0) >= gap_percent) begin
      line_valid = 1'b1;
      line_start = line_fifo[0].start;
      line_data  = line_fifo[0].data;
    end else begin
      line_valid = 1'b0;
      line_start = 1'($urandom());
      line_data  = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    #(PERIOD / 4.0);
    if (checking)
      check_request();
    @(posedge clk);
    if (line_valid && line_ready === 1'b1)
      void'(line_fifo.pop_front());
    model_edge();

    // the caller changes inputs clear of the edge
    #(PERIOD / 8.0);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  function automatic logic [127:0] noise();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic void queue_beat(input bit start, input logic [127:0] data);
    beat_t entry;
    entry.valid = 1'b1;
    entry.start = start;
    entry.data  = data;
    line_fifo.push_back(entry);
  endfunction

  function automatic void queue_block(input int service, input int count, input bit mark,
                                      input bit request);
    logic [127:0] header;
    header        = noise();
    header[7:0]   = 8'(service);
    header[11:8]  = 4'(count);
    header[12]    = mark;
    header[13]    = request;
    queue_beat(1'b1, header);
    for (int beat = 1; beat < BLOCK_BEATS; beat++)
      queue_beat(1'b0, noise());
  endfunction

  // reset as the synchronizer gives it: early output first, then the main
  task automatic reset_line(input int init_cycles);
    rst_early_n = 1'b0;
    step();
    rst_n = 1'b0;
    steps(3);
    init_done   = 1'b0;
    rst_early_n = 1'b1;
    step();
    rst_n = 1'b1;
    steps(init_cycles);
    init_done = 1'b1;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  int enabled_set [8] = '{0, 3, 15, 16, 64, 100, 190, 191};

  function automatic int pick_service();
    case ($urandom_range(9, 0))
      0:       return $urandom_range(255, SERVICES);
      1:       return $urandom_range(SERVICES - 1, 0);
      default: return enabled_set[$urandom_range(7, 0)];
    endcase
  endfunction

  function automatic int pick_count();
    case ($urandom_range(19, 0))
      0:       return $urandom_range(15, 12);
      1, 2:    return 0;
      3, 4, 5: return $urandom_range(10, 1);
      default: return MAX_COUNT;
    endcase
  endfunction

  function automatic void shuffle_tables();
    for (int n = 0; n < 256; n++) begin
      slot_of[n] = 1'($urandom());
      busy_of[n] = $urandom_range(9, 0) < 3;
    end
  endfunction

  task automatic expect_seen(input string what, input int count);
    if (count == 0)
      fail($sformatf("bench: %s never happened, so its check did not run", what));
    else
      info($sformatf("%s: %0d times", what, count));
  endtask

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    shuffle_tables();
    foreach (enabled_set[index])
      service_enable[enabled_set[index]] = 1'b1;

    // reset, then every state from the model
    steps(2);
    rst_early_n = 1'b1;
    rst_n       = 1'b1;
    step();
    checking = 1'b1;
    reset_line(6);

    for (int block = 0; block < 1500; block++) begin
      if (block % 50 == 0)
        shuffle_tables();
      if (block % 97 == 0)
        service_enable[$urandom_range(SERVICES - 1, 0)] = 1'($urandom());
      case ($urandom_range(39, 0))
        0: queue_beat(1'b0, noise());
        1: begin
          queue_block(pick_service(), pick_count(), 1'($urandom()), 1'($urandom()));
          line_fifo[line_fifo.size() - $urandom_range(11, 1)].start = 1'b1;
        end
        default: queue_block(pick_service(), pick_count(), 1'($urandom()), 1'($urandom()));
      endcase
      while (line_fifo.size() > 24)
        step();
      if (block == 700) begin
        while (line_fifo.size() > 6)
          step();
        reset_line(10);
      end
    end
    while (line_fifo.size() > 0)
      step();
    steps(4);

    expect_seen("slot-full drop with a mark", seen_full_mark);
    expect_seen("slot-full drop with a request", seen_full_request);
    expect_seen("slot-full drop without mark or request", seen_full_plain);
    expect_seen("accepted header of count 0", seen_zero);
    expect_seen("malformed drop", seen_bad);
    expect_seen("disabled drop", seen_off);
    expect_seen("disabled header with a mark", seen_off_mark);
    expect_seen("disabled header with a request", seen_off_request);
    expect_seen("earlier rule deciding over a later one", seen_rule_order);
    expect_seen("framing error", seen_framing);
    expect_seen("frame completion", seen_complete);
    finish_run();
  end

endmodule
