// ============================================================================
// bwa_buffer.sv : twelve banks, address multiplexers and bank select
// ============================================================================

module bwa_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic write_valid,
  input  logic [3:0] write_bank,
  input  logic [7:0] write_row,
  input  logic [255:0] write_data,
  input  logic grant_valid,
  input  logic [7:0] grant_service,
  input  logic [3:0] grant_bank,
  input  logic grant_half,
  output logic read_valid,
  output logic [7:0] read_service,
  output logic [127:0] read_data
);

  assign read_data = '0;
  assign read_service = '0;
  assign read_valid = '0;

endmodule
