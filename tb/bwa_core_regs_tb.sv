// ============================================================================
// bwa_core_regs_tb.sv : unit testbench of the core event counters
// ============================================================================

module bwa_core_regs_tb;

  localparam int  SERVICES = 192;
  localparam real PERIOD   = 1.176;
  localparam int  FULL     = 'hFFFF;

  localparam logic [15:0] REG_FRAMES = 16'h0100;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY   = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic                clk       = 1'b0;
  logic                rst_n     = 1'b0;
  logic                init_done = 1'b0;
  logic                req_valid = 1'b0;
  logic                req_write = 1'b0;
  logic [15:0]         req_addr  = '0;
  logic [31:0]         req_wdata = '0;
  logic                rsp_valid;
  logic [1:0]          rsp_status;
  logic [31:0]         rsp_rdata;
  logic [SERVICES-1:0] service_enable;
  logic                count_cfg_req;
  logic                count_cfg_write;
  logic [7:0]          count_cfg_service;
  logic                count_cfg_field;
  logic [23:0]         count_cfg_wdata;
  logic                adjust_cfg_req;
  logic                adjust_cfg_write;
  logic [7:0]          adjust_cfg_service;
  logic [1:0]          adjust_cfg_field;
  logic [23:0]         adjust_cfg_wdata;
  logic                sweep_cfg_req;
  logic [7:0]          sweep_cfg_service;
  logic                sweep_cfg_field;

  // count inputs in register order, FRAMES to OVERRUN
  logic [7:0] events = '0;

  bwa_core_regs #(.SERVICES(SERVICES)) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .init_done          (init_done),
    .req_valid          (req_valid),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .rsp_valid          (rsp_valid),
    .rsp_status         (rsp_status),
    .rsp_rdata          (rsp_rdata),
    .service_enable     (service_enable),
    .count_frames       (events[0]),
    .count_drop_bad     (events[1]),
    .count_drop_off     (events[2]),
    .count_drop_full    (events[3]),
    .count_framing      (events[4]),
    .count_urgent       (events[5]),
    .count_stray_mark   (events[6]),
    .count_overrun      (events[7]),
    .count_cfg_req      (count_cfg_req),
    .count_cfg_write    (count_cfg_write),
    .count_cfg_service  (count_cfg_service),
    .count_cfg_field    (count_cfg_field),
    .count_cfg_wdata    (count_cfg_wdata),
    .count_cfg_ack      (1'b0),
    .count_cfg_rdata    (24'h0),
    .adjust_cfg_req     (adjust_cfg_req),
    .adjust_cfg_write   (adjust_cfg_write),
    .adjust_cfg_service (adjust_cfg_service),
    .adjust_cfg_field   (adjust_cfg_field),
    .adjust_cfg_wdata   (adjust_cfg_wdata),
    .adjust_cfg_ack     (1'b0),
    .adjust_cfg_rdata   (24'h0),
    .sweep_cfg_req      (sweep_cfg_req),
    .sweep_cfg_service  (sweep_cfg_service),
    .sweep_cfg_field    (sweep_cfg_field),
    .sweep_cfg_ack      (1'b0),
    .sweep_cfg_rdata    (24'h0)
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
    #(1000000.0);
    fail("watchdog: run did not finish within 1 ms");
    finish_run();
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // counters and the held request
  int          m_counter [8];
  bit          m_access = 1'b0;
  bit          m_write  = 1'b0;
  logic [15:0] m_addr   = '0;

  // response registered on the last edge
  bit          e_valid  = 1'b0;
  logic [1:0]  e_status = '0;
  logic [31:0] e_data   = '0;

  // case counts
  int seen_reach_full       = 0;
  int seen_hold_full        = 0;
  int seen_clear_full       = 0;
  int seen_clear_full_event = 0;
  int seen_clear_low_event  = 0;
  int seen_read_full        = 0;
  int seen_not_ready        = 0;

  function automatic bit counter_address(logic [15:0] address);
    return address[15:3] == 13'h0020;
  endfunction

  // One rising edge, with the inputs of the cycle before it
  function automatic void model_edge();
    int  index;
    bit  clear;

    // answer of the access cycle that ends here
    e_valid = m_access;
    if (m_access) begin
      index = m_addr[2:0];
      if (!init_done) begin
        e_status = STATUS_NOT_READY;
        e_data   = '0;
        seen_not_ready++;
      end else if (!counter_address(m_addr)) begin
        e_status = STATUS_BAD_ADDRESS;
        e_data   = '0;
      end else begin
        e_status = STATUS_OK;
        e_data   = 32'(m_counter[index]);
        if (m_counter[index] == FULL && !m_write)
          seen_read_full++;
      end
    end

    // counters: a clear wins, an event in its cycle is kept, and a full
    // counter holds
    for (int i = 0; i < 8; i++) begin
      clear = m_access && m_write && init_done && counter_address(m_addr) && m_addr[2:0] == i;
      if (!rst_n) begin
        m_counter[i] = 0;
      end else if (clear) begin
        if (m_counter[i] == FULL)
          seen_clear_full++;
        if (events[i] && m_counter[i] == FULL)
          seen_clear_full_event++;
        if (events[i] && m_counter[i] > 1 && m_counter[i] < FULL)
          seen_clear_low_event++;
        m_counter[i] = events[i];
      end else if (events[i]) begin
        if (m_counter[i] == FULL - 1)
          seen_reach_full++;
        if (m_counter[i] == FULL)
          seen_hold_full++;
        if (m_counter[i] < FULL)
          m_counter[i]++;
      end
    end

    // request capture
    m_access = rst_n && req_valid;
    if (req_valid) begin
      m_write = req_write;
      m_addr  = req_addr;
    end
  endfunction

  // ==========================================================================
  // Driver and checks
  // ==========================================================================

  bit checking = 1'b0;

  task automatic check_response();
    if (rsp_valid !== e_valid)
      fail($sformatf("rsp_valid %b, expected %b", rsp_valid, e_valid));
    else if (e_valid && (rsp_status !== e_status || rsp_rdata !== e_data))
      fail($sformatf("answer for %04h: status %0d data %08h, expected status %0d data %08h",
                     m_addr, rsp_status, rsp_rdata, e_status, e_data));
  endtask

  // inputs change clear of the edge, and the model follows each edge
  task automatic step();
    @(negedge clk);
    if (checking)
      check_response();
    @(posedge clk);
    model_edge();
    #(PERIOD / 8.0);
  endtask

  task automatic steps(input int count);
    repeat (count) step();
  endtask

  // one request cycle; the access cycle follows it
  task automatic request(input bit write, input logic [15:0] address);
    req_valid = 1'b1;
    req_write = write;
    req_addr  = address;
    req_wdata = $urandom();
    step();
    req_valid = 1'b0;
    req_write = 1'(write ^ $urandom());
    req_addr  = 16'($urandom());
  endtask

  task automatic read_all();
    for (int i = 0; i < 8; i++) begin
      request(1'b0, REG_FRAMES + 16'(i));
      steps(2);
    end
  endtask

  // clearing write with the given events in its access cycle
  task automatic clear_with(input int index, input logic [7:0] during);
    request(1'b1, REG_FRAMES + 16'(index));
    events = during;
    step();
    events = '0;
    step();
  endtask

  task automatic count_all(input int cycles);
    events = '1;
    steps(cycles);
    events = '0;
  endtask

  task automatic expect_seen(input string what, input int count);
    if (count == 0)
      fail($sformatf("bench: %s never happened, so its check did not run", what));
    else
      info($sformatf("%s: %0d times", what, count));
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    foreach (m_counter[i])
      m_counter[i] = 0;

    // reset, then every answer from the model
    steps(4);
    rst_n = 1'b1;
    step();
    checking = 1'b1;
    rst_n = 1'b0;
    steps(3);
    rst_n = 1'b1;
    steps(2);

    // clear refused before initialization
    events = 8'hA5;
    steps(20);
    events = '0;
    clear_with(2, 8'h00);
    read_all();
    init_done = 1'b1;
    steps(2);

    // a different count in each counter
    for (int cycle = 0; cycle < 400; cycle++) begin
      for (int i = 0; i < 8; i++)
        events[i] = $urandom_range(7, 0) <= i;
      step();
    end
    events = '0;
    read_all();
    request(1'b0, 16'h0108);
    request(1'b1, 16'h00FF);
    steps(2);
    read_all();

    // up to 0xFFFE, then one event to 0xFFFF, then held
    for (int i = 0; i < 8; i++)
      clear_with(i, 8'h00);
    count_all(FULL - 1);
    read_all();
    count_all(1);
    read_all();
    count_all(300);
    read_all();

    // clears at 0xFFFF, with and without an event, others counting on
    for (int i = 0; i < 8; i++)
      clear_with(i, (i % 2) ? 8'hFF : ~(8'(1) << i));
    read_all();
    count_all(FULL + 10);
    for (int i = 0; i < 8; i++)
      clear_with(i, (i % 2) ? ~(8'(1) << i) : 8'hFF);
    read_all();

    // clear at 0xFFFE and at lower counts, with an event
    for (int i = 0; i < 8; i++)
      clear_with(i, 8'h00);
    count_all(FULL - 1);
    read_all();
    for (int i = 0; i < 8; i++)
      clear_with(i, 8'(1) << i);
    read_all();
    count_all(1000);
    for (int i = 0; i < 8; i++) begin
      events = '1;
      steps(i * 7);
      clear_with(i, 8'hFF);
    end
    read_all();

    // random events and accesses from a mix of full and low counts
    count_all(FULL + 1);
    for (int i = 0; i < 8; i += 3)
      clear_with(i, 8'h00);
    for (int cycle = 0; cycle < 6000; cycle++) begin
      events = 8'($urandom());
      case ($urandom_range(15, 0))
        0:       request(1'b1, REG_FRAMES + 16'($urandom_range(7, 0)));
        1, 2:    request(1'b0, REG_FRAMES + 16'($urandom_range(7, 0)));
        3:       request(1'($urandom()), 16'($urandom_range(16'h0109, 16'h00FE)));
        default: step();
      endcase
    end
    events = '0;
    steps(2);
    read_all();

    // reset clears every counter
    count_all(50);
    rst_n = 1'b0;
    steps(3);
    rst_n = 1'b1;
    steps(2);
    read_all();
    steps(4);

    expect_seen("event taking a counter from 0xFFFE to 0xFFFF", seen_reach_full);
    expect_seen("event held at 0xFFFF", seen_hold_full);
    expect_seen("read at 0xFFFF", seen_read_full);
    expect_seen("clear at 0xFFFF", seen_clear_full);
    expect_seen("clear at 0xFFFF with an event in its cycle", seen_clear_full_event);
    expect_seen("clear below 0xFFFF with an event in its cycle", seen_clear_low_event);
    expect_seen("access before initialization", seen_not_ready);
    finish_run();
  end

endmodule
