// ============================================================================
// bwa_reset_sync.sv : reset synchronizer with early and main outputs
// ============================================================================

module bwa_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_early_n,
  output logic rst_n
);

  logic sync_stage1;
  logic sync_stage2;
  logic sync_stage3;

  // Assertion is synchronous too, so that the port handshakes behind this
  // reset only ever change on a clock edge
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_in_n;
    sync_stage2 <= sync_stage1;
    sync_stage3 <= sync_stage2;
  end

  // held inactive in test mode so that shift is not disturbed
  assign rst_early_n = sync_stage2 | test_mode;
  assign rst_n = sync_stage3 | test_mode;

endmodule
