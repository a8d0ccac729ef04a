// ============================================================================
// bwa_picker.sv : per-service read state and 256-way grant
// ============================================================================

module bwa_picker #(
  parameter int SERVICES = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic [7:0] check_service,
  output logic check_slot,
  output logic check_busy,
  input  logic accept_valid,
  input  logic [7:0] accept_service,
  input  logic complete_valid,
  input  logic [7:0] complete_service,
  input  logic complete_slot,
  input  logic [3:0] complete_count,
  input  logic write_valid,
  input  logic [3:0] write_bank,
  input  logic credit_valid,
  input  logic [7:0] credit_service,
  input  logic [8:0] credit_add,
  input  logic [7:0] fill_service,
  output logic [4:0] fill_beats,
  output logic grant_valid,
  output logic [7:0] grant_service,
  output logic [3:0] grant_bank,
  output logic grant_half,
  output logic count_urgent
);

  assign check_busy = '0;
  assign check_slot = '0;
  assign count_urgent = '0;
  assign fill_beats = '0;
  assign grant_bank = '0;
  assign grant_half = '0;
  assign grant_service = '0;
  assign grant_valid = '0;

endmodule
