// ============================================================================
// bwa_count_loop.sv : sigma-delta drain rate per block
// ============================================================================

module bwa_count_loop (
  input  logic clk,
  input  logic rst_n,
  output logic init_done,
  input  logic header_valid,
  input  logic [7:0] header_service,
  input  logic [3:0] header_count,
  input  logic [4:0] fill_beats,
  input  logic limit_valid,
  input  logic [23:0] limit_min,
  input  logic [23:0] limit_max,
  input  logic limit_use_pending,
  input  logic [23:0] limit_pending_rate,
  output logic active_write_valid,
  output logic [7:0] active_write_service,
  output logic [23:0] active_write_rate,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_service,
  input  logic cfg_field,
  input  logic [23:0] cfg_wdata,
  output logic cfg_ack,
  output logic [23:0] cfg_rdata
);

  assign active_write_rate = '0;
  assign active_write_service = '0;
  assign active_write_valid = '0;
  assign cfg_ack = '0;
  assign cfg_rdata = '0;
  assign init_done = '0;

endmodule
