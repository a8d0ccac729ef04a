// ============================================================================
// scan_shift_tb.sv : shift-mode flush of all eight scan chains
// ============================================================================

`timescale 1ps/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MARGIN = 512;
  localparam int MAX_CYCLES = 8192;
  localparam int TEST_PERIOD = 10000;

  logic         test_clk   = 1'b0;
  logic         test_mode  = 1'b1;
  logic         scan_en    = 1'b1;
  logic [7:0]   scan_in    = 8'h00;
  logic [7:0]   scan_out;
  logic         line_ready;
  logic         rovh_valid;
  logic [63:0]  rovh_data;
  logic         client_valid;
  logic [7:0]   client_service;
  logic [127:0] client_data;
  logic [7:0]   ring_out;

  // Functional clocks held low and both resets asserted: test_mode must
  // keep the synchronized resets inactive for the whole shift
  cashmere_bwa dut (
    .core_clk       (1'b0),
    .core_rst_n     (1'b0),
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
    .ring_clk       (1'b0),
    .ring_rst_n     (1'b0),
    .ring_in        (8'h00),
    .ring_out       (ring_out),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  always #(TEST_PERIOD / 2) test_clk = ~test_clk;

  // ==========================================================================
  // Chain table and pattern
  // ==========================================================================

  logic [31:0] chain_table [0:2*CHAINS-1];
  int          length   [CHAINS];
  logic        parity   [CHAINS];
  int          compared [CHAINS];
  int          errors   [CHAINS];
  int          unknown  [CHAINS];
  logic        sent     [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr     [CHAINS];
  string       table_file;
  int          cycles;
  int          longest;
  int          failures;
  int          total_compared;
  int          total_errors;

  // one 32-bit Galois LFSR per chain, each from its own seed
  function automatic logic [31:0] lfsr_step(input logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("FAIL: no +chains=FILE given");
      $finish;
    end
    $readmemh(table_file, chain_table);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_table[2 * chain];
      parity[chain] = chain_table[2 * chain + 1][0];
      compared[chain] = 0;
      errors[chain] = 0;
      unknown[chain] = 0;
      lfsr[chain] = 32'h1234_5678 * (chain + 1) + 32'h9e37_79b9;
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL: longest chain %0d exceeds the pattern buffer", longest);
      $finish;
    end

    // ------------------------------------------------------------------------
    // Shift: sample scan_out and drive scan_in at each falling edge
    // ------------------------------------------------------------------------

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] && length[chain] > 0) begin
          compared[chain]++;
          if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
            unknown[chain]++;
            if (unknown[chain] <= 3)
              $display("ERROR: chain %0d cycle %0d scan_out is %b", chain, cycle, scan_out[chain]);
          end else if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ parity[chain])) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("ERROR: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], sent[chain][cycle - length[chain]] ^ parity[chain]);
          end
        end
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // ------------------------------------------------------------------------
    // Report
    // ------------------------------------------------------------------------

    failures = 0;
    total_compared = 0;
    total_errors = 0;
    $display("chain  flops  parity  compared  mismatches  unknown");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d  %5d  %6d  %8d  %10d  %7d", chain, length[chain], parity[chain],
               compared[chain], errors[chain], unknown[chain]);
      if (length[chain] == 0 || compared[chain] == 0 || errors[chain] != 0 || unknown[chain] != 0)
        failures++;
      total_compared += compared[chain];
      total_errors += errors[chain] + unknown[chain];
    end
    if (failures == 0)
      $display("PASS: %0d test_clk cycles, %0d bits compared, 0 mismatches", cycles, total_compared);
    else
      $display("FAIL: %0d of %0d chains, %0d of %0d bits mismatched or unknown after %0d test_clk cycles",
               failures, CHAINS, total_errors, total_compared, cycles);
    $finish;
  end

endmodule
