// ============================================================================
// cashmere_bwa_odd.sv : top level at an odd SERVICES
// ============================================================================

`ifndef BWA_ODD_SERVICES
`define BWA_ODD_SERVICES 193
`endif

module cashmere_bwa_odd (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         line_valid,
  input  logic         line_start,
  input  logic [127:0] line_data,
  output logic         line_ready,
  output logic         rovh_valid,
  output logic [63:0]  rovh_data,
  input  logic         rovh_ready,
  output logic         client_valid,
  output logic [7:0]   client_service,
  output logic [127:0] client_data,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         test_clk,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  cashmere_bwa #(.SERVICES(`BWA_ODD_SERVICES)) u_design (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .line_valid     (line_valid),
    .line_start     (line_start),
    .line_data      (line_data),
    .line_ready     (line_ready),
    .rovh_valid     (rovh_valid),
    .rovh_data      (rovh_data),
    .rovh_ready     (rovh_ready),
    .client_valid   (client_valid),
    .client_service (client_service),
    .client_data    (client_data),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .test_clk       (test_clk),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule

// ----------------------------------------------------------------------------
// Bench configuration
// ----------------------------------------------------------------------------

// The bench instantiates cashmere_bwa with its default SERVICES and takes no
// parameter, so the configuration swaps its dut for the wrapper above.
config cashmere_bwa_odd_cfg;
  design work.cashmere_bwa_tb;
  instance cashmere_bwa_tb.dut use work.cashmere_bwa_odd;
endconfig
