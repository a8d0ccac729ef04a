// ============================================================================
// bwa_adjust.sv : resize protocol and reverse-overhead answers
// ============================================================================

module bwa_adjust (
  input  logic clk,
  input  logic rst_n,
  output logic init_done,
  input  logic header_valid,
  input  logic [7:0] header_service,
  input  logic header_mark,
  input  logic header_request,
  input  logic [7:0] header_tag,
  input  logic [23:0] header_rate,
  output logic pending_read_valid,
  output logic [7:0] pending_read_service,
  input  logic [23:0] pending_read_rate,
  output logic pending_write_valid,
  output logic [7:0] pending_write_service,
  output logic [23:0] pending_write_rate,
  output logic limit_valid,
  output logic [23:0] limit_min,
  output logic [23:0] limit_max,
  output logic limit_use_pending,
  output logic [23:0] limit_pending_rate,
  output logic rovh_valid,
  output logic [63:0] rovh_data,
  input  logic rovh_ready,
  output logic count_stray_mark,
  output logic count_overrun,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_service,
  input  logic [1:0] cfg_field,
  input  logic [23:0] cfg_wdata,
  output logic cfg_ack,
  output logic [23:0] cfg_rdata
);

  assign cfg_ack = '0;
  assign cfg_rdata = '0;
  assign count_overrun = '0;
  assign count_stray_mark = '0;
  assign init_done = '0;
  assign limit_max = '0;
  assign limit_min = '0;
  assign limit_pending_rate = '0;
  assign limit_use_pending = '0;
  assign limit_valid = '0;
  assign pending_read_service = '0;
  assign pending_read_valid = '0;
  assign pending_write_rate = '0;
  assign pending_write_service = '0;
  assign pending_write_valid = '0;
  assign rovh_data = '0;
  assign rovh_valid = '0;

endmodule
