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

  logic data_clk;
  logic data_enable;

  // Service and data hold while no beat is sent. A beat still in the read
  // pipeline when reset arrives is not loaded, because client_valid is
  // cleared on that edge.
  assign data_enable = read_valid & rst_n;

  bwa_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      client_valid <= 1'b0;
    end else begin
      client_valid <= read_valid;
    end
  end

  always_ff @(posedge data_clk) begin
    client_service <= read_service;
    client_data    <= read_data;
  end

endmodule
