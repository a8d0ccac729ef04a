// ============================================================================
// bwa_ring_node.sv : ring framing, hop count and local registers
// ============================================================================

module bwa_ring_node #(
  parameter int SERVICES = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output logic req_valid,
  output logic req_write,
  output logic [15:0] req_addr,
  output logic [31:0] req_wdata,
  input  logic rsp_valid,
  input  logic [1:0] rsp_status,
  input  logic [31:0] rsp_rdata,
  input  logic core_ready,
  input  logic core_in_reset
);

  assign req_addr = '0;
  assign req_valid = '0;
  assign req_wdata = '0;
  assign req_write = '0;
  assign ring_out = '0;

endmodule
