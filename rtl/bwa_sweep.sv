// ============================================================================
// bwa_sweep.sv : phase sweep, credits and sweep register files
// ============================================================================

module bwa_sweep #(
  parameter int SERVICES = 256
) (
  input  logic clk,
  input  logic rst_n,
  output logic init_done,
  output logic credit_valid,
  output logic [7:0] credit_service,
  output logic [8:0] credit_add,
  input  logic active_write_valid,
  input  logic [7:0] active_write_service,
  input  logic [23:0] active_write_rate,
  input  logic pending_write_valid,
  input  logic [7:0] pending_write_service,
  input  logic [23:0] pending_write_rate,
  input  logic pending_read_valid,
  input  logic [7:0] pending_read_service,
  output logic [23:0] pending_read_rate,
  input  logic cfg_req,
  input  logic [7:0] cfg_service,
  input  logic cfg_field,
  output logic cfg_ack,
  output logic [23:0] cfg_rdata
);

  assign cfg_ack = '0;
  assign cfg_rdata = '0;
  assign credit_add = '0;
  assign credit_service = '0;
  assign credit_valid = '0;
  assign init_done = '0;
  assign pending_read_rate = '0;

endmodule
