// ============================================================================
// bwa_client_tx.sv : client port registers
// ============================================================================

module bwa_client_tx (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic read_valid,
  input  logic [7:0] read_service,
  input  logic [127:0] read_data,
  output logic client_valid,
  output logic [7:0] client_service,
  output logic [127:0] client_data
);

  assign client_data = '0;
  assign client_service = '0;
  assign client_valid = '0;

endmodule
