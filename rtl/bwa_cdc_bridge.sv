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

  localparam logic [1:0] STATUS_NOT_READY = 2'd1;

  // ring side
  logic        ring_request;
  logic        ring_pending;
  logic        ring_held_write;
  logic [15:0] ring_held_addr;
  logic [31:0] ring_held_wdata;
  logic        ring_ack;
  logic        ring_launch;
  logic        ring_answer;
  logic        ring_refuse;

  // core side
  logic        core_request;
  logic        core_ring_released;
  logic        core_ring_run;
  logic        core_take;
  logic        core_hold;
  logic        core_outstanding;
  logic        core_live;
  logic        core_ack;
  logic        core_ready_level;
  logic        core_reset_level;
  logic [1:0]  core_held_status;
  logic [31:0] core_held_rdata;

  // --------------------------------------------------------------------------
  // Level synchronizers
  // --------------------------------------------------------------------------

  bwa_sync u_ack_sync (
    .clk (clk_ring),
    .d   (core_ack),
    .q   (ring_ack)
  );

  bwa_sync u_ready_sync (
    .clk (clk_ring),
    .d   (core_ready_level),
    .q   (ring_core_ready)
  );

  bwa_sync u_core_reset_sync (
    .clk (clk_ring),
    .d   (core_reset_level),
    .q   (ring_core_in_reset)
  );

  bwa_sync u_request_sync (
    .clk (clk_core),
    .d   (ring_request),
    .q   (core_request)
  );

  bwa_sync u_ring_reset_sync (
    .clk (clk_core),
    .d   (ring_rst_in_n),
    .q   (core_ring_released)
  );

  assign core_ring_run = core_ring_released || test_mode;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  // A new request waits for the acknowledge of the previous one to fall.
  // Without a ready core it is answered at once and never raised.
  assign ring_launch = (ring_req_valid || ring_pending) && ring_core_ready && !ring_ack;
  assign ring_answer = ring_request && ring_ack;
  assign ring_refuse = !ring_core_ready && !ring_answer && (ring_req_valid || ring_pending || ring_request);

  always_ff @(posedge clk_ring) begin
    if (!rst_ring_n) begin
      ring_request   <= 1'b0;
      ring_pending   <= 1'b0;
      ring_rsp_valid <= 1'b0;
    end else begin
      ring_rsp_valid <= ring_answer || ring_refuse;

      if (ring_answer || ring_refuse) begin
        ring_request <= 1'b0;
        ring_pending <= 1'b0;
      end else if (ring_launch) begin
        ring_request <= 1'b1;
        ring_pending <= 1'b0;
      end else if (ring_req_valid) begin
        ring_pending <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk_ring) begin
    if (ring_req_valid) begin
      ring_held_write <= ring_req_write;
      ring_held_addr  <= ring_req_addr;
      ring_held_wdata <= ring_req_wdata;
    end
  end

  // The core holds its response while the acknowledge is high
  always_ff @(posedge clk_ring) begin
    if (ring_answer) begin
      ring_rsp_status <= core_held_status;
      ring_rsp_rdata  <= core_held_rdata;
    end else if (ring_refuse) begin
      ring_rsp_status <= STATUS_NOT_READY;
      ring_rsp_rdata  <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  // core_hold marks a request level that was taken or may be stale. It is
  // set by either reset and cleared only when the level is seen low, so a
  // request raised before a reset is never acted on after it.
  assign core_take = core_request && !core_hold && !core_outstanding;

  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_req_valid   <= 1'b0;
      core_hold        <= 1'b1;
      core_outstanding <= 1'b0;
      core_live        <= 1'b0;
      core_ack         <= 1'b0;
    end else begin
      core_req_valid <= core_take;

      if (core_take) begin
        core_hold        <= 1'b1;
        core_outstanding <= 1'b1;
        core_live        <= 1'b1;
      end

      // a response with no live request is dropped
      if (core_rsp_valid) begin
        core_outstanding <= 1'b0;
        core_live        <= 1'b0;
        core_ack         <= core_live;
      end

      if (!core_ring_run) begin
        core_hold <= 1'b1;
        core_live <= 1'b0;
        core_ack  <= 1'b0;
      end else if (!core_request) begin
        core_hold <= 1'b0;
        core_live <= 1'b0;
        core_ack  <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_take) begin
      core_req_write <= ring_held_write;
      core_req_addr  <= ring_held_addr;
      core_req_wdata <= ring_held_wdata;
    end
  end

  always_ff @(posedge clk_core) begin
    if (core_rsp_valid && core_live) begin
      core_held_status <= core_rsp_status;
      core_held_rdata  <= core_rsp_rdata;
    end
  end

  // core state levels toward the ring
  always_ff @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_ready_level <= 1'b0;
      core_reset_level <= 1'b1;
    end else begin
      core_ready_level <= core_init_done;
      core_reset_level <= 1'b0;
    end
  end

endmodule
