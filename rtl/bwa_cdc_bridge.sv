// ============================================================================
// bwa_cdc_bridge.sv : four-phase handshake between ring and core
// ============================================================================

module bwa_cdc_bridge (
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic ring_rst_in_n,
  input  logic ring_req_valid,
  input  logic ring_req_write,
  input  logic [15:0] ring_req_addr,
  input  logic [31:0] ring_req_wdata,
  output logic ring_rsp_valid,
  output logic [1:0] ring_rsp_status,
  output logic [31:0] ring_rsp_rdata,
  output logic ring_core_ready,
  output logic ring_core_in_reset,
  input  logic clk_core,
  input  logic rst_core_n,
  input  logic test_mode,
  input  logic core_init_done,
  output logic core_req_valid,
  output logic core_req_write,
  output logic [15:0] core_req_addr,
  output logic [31:0] core_req_wdata,
  input  logic core_rsp_valid,
  input  logic [1:0] core_rsp_status,
  input  logic [31:0] core_rsp_rdata
);

  assign core_req_addr = '0;
  assign core_req_valid = '0;
  assign core_req_wdata = '0;
  assign core_req_write = '0;
  assign ring_core_in_reset = '0;
  assign ring_core_ready = '0;
  assign ring_rsp_rdata = '0;
  assign ring_rsp_status = '0;
  assign ring_rsp_valid = '0;

endmodule
