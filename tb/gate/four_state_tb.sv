// ============================================================================
// four_state_tb.sv : unknown-free control outputs after each reset
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

  localparam int CORE_PERIOD = 1176;
  localparam int RING_PERIOD = 10000;

  // A reset is held for twelve cycles of the slower clock, above the ten
  // cycles that the block needs.
  localparam int RESET_RING_CYCLES = 12;

  // The checks start this many cycles after the power-up release and run to
  // the end, through the core and ring resets that follow. Core: synchronizer
  // depth (3), the 256-row initialization sweep and margin. Ring:
  // synchronizer depth, the three-cycle forwarding delay and margin.
  localparam int CORE_CHECK_START = 3 + 256 + 61;
  localparam int RING_CHECK_START = 3 + 3 + 2;
  localparam int CORE_WINDOW = 128;
  localparam int RING_WINDOW = 16;
  localparam longint TIME_LIMIT = 64'd20_000_000;

  logic         core_clk   = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_clk   = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         line_ready;
  logic         rovh_valid;
  logic [63:0]  rovh_data;
  logic         client_valid;
  logic [7:0]   client_service;
  logic [127:0] client_data;
  logic [7:0]   ring_out;
  logic [7:0]   scan_out;

  // Functional mode with idle traffic: no line beats, answers always taken,
  // 0x00 between ring packets, test_clk held low
  cashmere_bwa dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .line_valid     (1'b0),
    .line_start     (1'b0),
    .line_data      (128'd0),
    .line_ready     (line_ready),
    .rovh_valid     (rovh_valid),
    .rovh_data      (rovh_data),
    .rovh_ready     (1'b1),
    .client_valid   (client_valid),
    .client_service (client_service),
    .client_data    (client_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (8'h00),
    .ring_out       (ring_out),
    .test_clk       (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;

  // asynchronous to core_clk, so started at an unrelated phase
  initial begin
    #1300;
    forever #(RING_PERIOD / 2) ring_clk = ~ring_clk;
  end

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // control outputs: line_ready, rovh_valid, client_valid and scan_out by
  // core_clk, ring_out and scan_out by ring_clk
  logic core_check = 1'b0;
  logic ring_check = 1'b0;
  int   core_samples = 0;
  int   ring_samples = 0;
  int   failures = 0;
  int   reported = 0;

  task automatic unknown(input string name, input string value);
    failures++;
    if (reported < 10) begin
      reported++;
      $display("ERROR: %s is %s at %0t ps", name, value, $time);
    end
  endtask

  always @(negedge core_clk) begin
    if (core_check) begin
      core_samples++;
      if ($isunknown(line_ready))
        unknown("line_ready", $sformatf("%b", line_ready));
      if ($isunknown(rovh_valid))
        unknown("rovh_valid", $sformatf("%b", rovh_valid));
      if ($isunknown(client_valid))
        unknown("client_valid", $sformatf("%b", client_valid));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  always @(negedge ring_clk) begin
    if (ring_check) begin
      ring_samples++;
      if ($isunknown(ring_out))
        unknown("ring_out", $sformatf("%b", ring_out));
      if ($isunknown(scan_out))
        unknown("scan_out", $sformatf("%b", scan_out));
    end
  end

  initial begin
    #(TIME_LIMIT);
    $display("FAIL: time-out at %0t ps", $time);
    $finish;
  end

  // ==========================================================================
  // Steps
  // ==========================================================================

  int phase_failures;
  int core_before;
  int ring_before;
  int ready_cycles;
  int phases_failed = 0;

  // line_ready must rise before the core check starts, counted in core
  // cycles from the release
  task automatic wait_ready(output int cycles);
    cycles = 0;
    while (line_ready !== 1'b1 && cycles < CORE_CHECK_START) begin
      @(negedge core_clk);
      cycles++;
    end
  endtask

  task automatic begin_phase;
    phase_failures = failures;
    core_before = core_samples;
    ring_before = ring_samples;
  endtask

  task automatic end_phase(input string name, input logic extra_ok, input string extra);
    string verdict;
    verdict = "pass";
    if (failures != phase_failures || !extra_ok) begin
      verdict = "FAIL";
      phases_failed++;
    end
    $display("%s %s: %0d core edges, %0d ring edges checked, %0d unknown, %s", name,
             verdict, core_samples - core_before, ring_samples - ring_before,
             failures - phase_failures, extra);
  endtask

  logic  first_ready;
  logic  reset_ready;

  initial begin

    // ------------------------------------------------------------------------
    // Power-up: both resets from time 0
    // ------------------------------------------------------------------------

    $display("core_clk check of line_ready, rovh_valid, client_valid, scan_out from cycle %0d after release",
             CORE_CHECK_START);
    $display("ring_clk check of ring_out, scan_out from cycle %0d after release", RING_CHECK_START);

    // Flops must start unknown, or this run shows nothing
    begin_phase();
    @(negedge core_clk);
    first_ready = line_ready;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    #(RING_PERIOD / 4);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    fork
      begin
        repeat (RING_CHECK_START) @(posedge ring_clk);
        ring_check = 1'b1;
      end
      begin
        wait_ready(ready_cycles);
        repeat (CORE_CHECK_START - ready_cycles) @(posedge core_clk);
        core_check = 1'b1;
        repeat (CORE_WINDOW) @(posedge core_clk);
      end
    join
    end_phase("power-up  ", first_ready === 1'bx && line_ready === 1'b1,
              $sformatf("line_ready %b at the first edge, %b after %0d core cycles",
                        first_ready, line_ready, ready_cycles));

    // ------------------------------------------------------------------------
    // Core reset alone, both domains checked throughout
    // ------------------------------------------------------------------------

    begin_phase();
    core_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    reset_ready = line_ready;
    #(RING_PERIOD / 4);
    core_rst_n = 1'b1;
    wait_ready(ready_cycles);
    repeat (CORE_CHECK_START - ready_cycles + CORE_WINDOW) @(posedge core_clk);
    end_phase("core reset", reset_ready === 1'b0 && line_ready === 1'b1,
              $sformatf("line_ready %b in reset, %b after %0d core cycles",
                        reset_ready, line_ready, ready_cycles));

    // ------------------------------------------------------------------------
    // Ring reset alone, both domains checked throughout
    // ------------------------------------------------------------------------

    begin_phase();
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(negedge ring_clk);
    #(RING_PERIOD / 4);
    ring_rst_n = 1'b1;
    repeat (RING_CHECK_START + RING_WINDOW) @(posedge ring_clk);
    end_phase("ring reset", line_ready === 1'b1,
              $sformatf("line_ready %b after the ring reset", line_ready));

    if (phases_failed == 0)
      $display("PASS: 3 resets, %0d core edges and %0d ring edges without an unknown control output",
               core_samples, ring_samples);
    else
      $display("FAIL: %0d of 3 resets failed, %0d unknown control output samples",
               phases_failed, failures);
    $finish;
  end

endmodule
