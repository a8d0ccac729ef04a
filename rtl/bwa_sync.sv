// ============================================================================
// bwa_sync.sv : two-flop level synchronizer
// ============================================================================

module bwa_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic sync_stage1;
  logic sync_stage2;

  // No reset: the source is reset itself, and the stages flush in two cycles
  always_ff @(posedge clk) begin
    sync_stage1 <= d;
    sync_stage2 <= sync_stage1;
  end

  assign q = sync_stage2;

endmodule
