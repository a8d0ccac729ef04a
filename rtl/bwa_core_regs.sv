// ============================================================================
// bwa_core_regs.sv : core register decode, enables and counters
// ============================================================================

module bwa_core_regs #(
  parameter int SERVICES = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic req_valid,
  input  logic req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic rsp_valid,
  output logic [1:0] rsp_status,
  output logic [31:0] rsp_rdata,
  output logic [SERVICES-1:0] service_enable,
  input  logic count_frames,
  input  logic count_drop_bad,
  input  logic count_drop_off,
  input  logic count_drop_full,
  input  logic count_framing,
  input  logic count_urgent,
  input  logic count_stray_mark,
  input  logic count_overrun,
  output logic count_cfg_req,
  output logic count_cfg_write,
  output logic [7:0] count_cfg_service,
  output logic count_cfg_field,
  output logic [23:0] count_cfg_wdata,
  input  logic count_cfg_ack,
  input  logic [23:0] count_cfg_rdata,
  output logic adjust_cfg_req,
  output logic adjust_cfg_write,
  output logic [7:0] adjust_cfg_service,
  output logic [1:0] adjust_cfg_field,
  output logic [23:0] adjust_cfg_wdata,
  input  logic adjust_cfg_ack,
  input  logic [23:0] adjust_cfg_rdata,
  output logic sweep_cfg_req,
  output logic [7:0] sweep_cfg_service,
  output logic sweep_cfg_field,
  input  logic sweep_cfg_ack,
  input  logic [23:0] sweep_cfg_rdata
);

  assign adjust_cfg_field = '0;
  assign adjust_cfg_req = '0;
  assign adjust_cfg_service = '0;
  assign adjust_cfg_wdata = '0;
  assign adjust_cfg_write = '0;
  assign count_cfg_field = '0;
  assign count_cfg_req = '0;
  assign count_cfg_service = '0;
  assign count_cfg_wdata = '0;
  assign count_cfg_write = '0;
  assign rsp_rdata = '0;
  assign rsp_status = '0;
  assign rsp_valid = '0;
  assign service_enable = '0;
  assign sweep_cfg_field = '0;
  assign sweep_cfg_req = '0;
  assign sweep_cfg_service = '0;

endmodule
