// ============================================================================
// bwa_line_rx.sv : line port, header check and word pairing
// ============================================================================

module bwa_line_rx #(
  parameter int SERVICES = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic rst_early_n,
  input  logic init_done,
  input  logic line_valid,
  input  logic line_start,
  input  logic [127:0] line_data,
  output logic line_ready,
  input  logic [SERVICES-1:0] service_enable,
  output logic [7:0] check_service,
  input  logic check_slot,
  input  logic check_busy,
  output logic accept_valid,
  output logic [7:0] accept_service,
  output logic complete_valid,
  output logic [7:0] complete_service,
  output logic complete_slot,
  output logic [3:0] complete_count,
  output logic write_valid,
  output logic [3:0] write_bank,
  output logic [7:0] write_row,
  output logic [255:0] write_data,
  output logic header_valid,
  output logic [7:0] header_service,
  output logic [3:0] header_count,
  output logic header_mark,
  output logic header_request,
  output logic [7:0] header_tag,
  output logic [23:0] header_rate,
  output logic count_frames,
  output logic count_drop_bad,
  output logic count_drop_off,
  output logic count_drop_full,
  output logic count_framing
);

  assign accept_service = '0;
  assign accept_valid = '0;
  assign check_service = '0;
  assign complete_count = '0;
  assign complete_service = '0;
  assign complete_slot = '0;
  assign complete_valid = '0;
  assign count_drop_bad = '0;
  assign count_drop_full = '0;
  assign count_drop_off = '0;
  assign count_frames = '0;
  assign count_framing = '0;
  assign header_count = '0;
  assign header_mark = '0;
  assign header_rate = '0;
  assign header_request = '0;
  assign header_service = '0;
  assign header_tag = '0;
  assign header_valid = '0;
  assign line_ready = '0;
  assign write_bank = '0;
  assign write_data = '0;
  assign write_row = '0;
  assign write_valid = '0;

endmodule
