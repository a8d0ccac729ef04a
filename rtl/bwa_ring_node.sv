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

  typedef enum logic [2:0] {
    NODE_IDLE,
    NODE_CAPTURE,
    NODE_ISSUE,
    NODE_WAIT,
    NODE_SEND
  } node_state_t;

  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_REFUSED = 2'd3;

  // pin stage
  logic [7:0]  in_byte;
  logic        in_busy;
  logic [2:0]  in_position;
  logic        in_start;

  // middle stage
  logic [7:0]  mid_byte;
  logic        mid_packet;
  logic        mid_start;
  logic        mid_command;
  logic        hop_pending;
  logic        blank_packet;

  // command and response
  node_state_t state;
  logic        take;
  logic        command_write;
  logic [4:0]  command_tag;
  logic [47:0] command_body;
  logic [1:0]  response_status;
  logic        send_active;
  logic [2:0]  send_position;
  logic        emit;
  logic [7:0]  emit_byte;
  logic [7:0]  out_byte;
  logic        blank;

  // ring-local registers
  logic        core_reset_seen;
  logic        local_address;
  logic        status_clear;
  logic [31:0] local_data;
  logic [1:0]  local_status;

  // --------------------------------------------------------------------------
  // Framing at the pin register
  // --------------------------------------------------------------------------

  assign in_start = !in_busy && in_byte[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_byte     <= '0;
      in_busy     <= 1'b0;
      in_position <= '0;
    end else begin
      in_byte <= ring_in;
      if (in_start) begin
        in_busy     <= 1'b1;
        in_position <= 3'd1;
      end else if (in_busy) begin
        in_busy     <= in_position != 3'd7;
        in_position <= in_position + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Middle stage and packet decision
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_byte   <= '0;
      mid_packet <= 1'b0;
      mid_start  <= 1'b0;
    end else begin
      mid_byte   <= in_byte;
      mid_packet <= in_start || in_busy;
      mid_start  <= in_start;
    end
  end

  // The hop byte sits in the pin register while the start byte is decided.
  // A packet that meets the node's own response at the output is blanked.
  assign mid_command = !mid_byte[6];
  assign take        = mid_start && mid_command && in_byte == 8'h00;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hop_pending  <= 1'b0;
      blank_packet <= 1'b0;
    end else begin
      hop_pending <= mid_start && mid_command && in_byte != 8'h00;
      if (mid_start) begin
        blank_packet <= take || send_active;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  assign blank = mid_start ? take : mid_packet && blank_packet;

  always_comb begin
    case (send_position)
      3'd0:    emit_byte = {3'b110, command_tag};
      3'd1:    emit_byte = {6'b0, response_status};
      default: emit_byte = command_body[47:40];
    endcase
  end

  always_comb begin
    if (emit) begin
      out_byte = emit_byte;
    end else if (blank) begin
      out_byte = 8'h00;
    end else if (hop_pending) begin
      out_byte = mid_byte - 8'd1;
    end else begin
      out_byte = mid_byte;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_out <= '0;
    end else begin
      ring_out <= out_byte;
    end
  end

  // --------------------------------------------------------------------------
  // Command sequence
  // --------------------------------------------------------------------------

  // A response starts only on a byte that is between packets
  assign emit = state == NODE_SEND && (send_active || !mid_packet);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= NODE_IDLE;
      req_valid     <= 1'b0;
      send_active   <= 1'b0;
      send_position <= '0;
    end else begin
      req_valid <= 1'b0;

      // a command taken in any other state is blanked and dropped
      case (state)
        NODE_IDLE: begin
          if (take) begin
            state <= NODE_CAPTURE;
          end
        end
        NODE_CAPTURE: begin
          if (in_position == 3'd7) begin
            state <= NODE_ISSUE;
          end
        end
        NODE_ISSUE: begin
          if (local_address) begin
            state <= NODE_SEND;
          end else begin
            req_valid <= 1'b1;
            state     <= NODE_WAIT;
          end
        end
        NODE_WAIT: begin
          if (rsp_valid) begin
            state <= NODE_SEND;
          end
        end
        // NODE_SEND
        default: begin
          if (emit && send_position == 3'd7) begin
            state <= NODE_IDLE;
          end
        end
      endcase

      if (emit) begin
        send_active   <= send_position != 3'd7;
        send_position <= send_position + 3'd1;
      end
    end
  end

  // Bytes 2 to 7 shift in through the pin register and shift out again
  // behind the response header, so the address is echoed without a mux.
  always_ff @(posedge clk) begin
    if (state == NODE_IDLE && take) begin
      command_write <= mid_byte[5];
      command_tag   <= mid_byte[4:0];
    end

    if (state == NODE_CAPTURE || (emit && send_position[2:1] != 2'b00)) begin
      command_body <= {command_body[39:0], in_byte};
    end else if (state == NODE_ISSUE && local_address && !command_write) begin
      command_body[31:0] <= local_data;
    end else if (state == NODE_WAIT && rsp_valid && !command_write) begin
      command_body[31:0] <= rsp_rdata;
    end

    if (state == NODE_ISSUE && local_address) begin
      response_status <= local_status;
    end else if (state == NODE_WAIT && rsp_valid) begin
      response_status <= rsp_status;
    end
  end

  assign req_write = command_write;
  assign req_addr  = command_body[47:32];
  assign req_wdata = command_body[31:0];

  // --------------------------------------------------------------------------
  // STATUS and SERVICES
  // --------------------------------------------------------------------------

  assign local_address = command_body[47:33] == 15'd0;
  assign status_clear  = state == NODE_ISSUE && local_address && !command_body[32] && command_write && command_body[1];

  always_comb begin
    if (command_body[32]) begin
      local_data = 32'(SERVICES);
    end else begin
      local_data = {30'd0, core_reset_seen, core_ready};
    end
  end

  assign local_status = command_body[32] && command_write ? STATUS_REFUSED : STATUS_OK;

  // Set wins over a clear, so the bit stays up while the core is held in reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else if (core_in_reset) begin
      core_reset_seen <= 1'b1;
    end else if (status_clear) begin
      core_reset_seen <= 1'b0;
    end
  end

endmodule
