// ============================================================================
// bwa_core_regs.sv : core register decode, enables and counters
// ============================================================================

module bwa_core_regs #(
  parameter int SERVICES = 256
) (
  input  logic clk,
  input  logic rst_n,
  input  logic init_done,
  input  logic req_valid,
  input  logic req_write,
  input  logic [15:0] req_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] req_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic rsp_valid,
  output logic [1:0] rsp_status,
  output logic [31:0] rsp_rdata,
  output logic [SERVICES-1:0] service_enable,
  input  logic count_frames,
  input  logic count_drop_bad,
  input  logic count_drop_off,
  input  logic count_drop_full,
  input  logic count_framing,
  input  logic count_urgent,
  input  logic count_stray_mark,
  input  logic count_overrun,
  output logic count_cfg_req,
  output logic count_cfg_write,
  output logic [7:0] count_cfg_service,
  output logic count_cfg_field,
  output logic [23:0] count_cfg_wdata,
  input  logic count_cfg_ack,
  input  logic [23:0] count_cfg_rdata,
  output logic adjust_cfg_req,
  output logic adjust_cfg_write,
  output logic [7:0] adjust_cfg_service,
  output logic [1:0] adjust_cfg_field,
  output logic [23:0] adjust_cfg_wdata,
  input  logic adjust_cfg_ack,
  input  logic [23:0] adjust_cfg_rdata,
  output logic sweep_cfg_req,
  output logic [7:0] sweep_cfg_service,
  output logic sweep_cfg_field,
  input  logic sweep_cfg_ack,
  input  logic [23:0] sweep_cfg_rdata
);

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_NOT_READY   = 2'd1;
  localparam logic [1:0] STATUS_BAD_ADDRESS = 2'd2;
  localparam logic [1:0] STATUS_REFUSED     = 2'd3;

  // held request, also the cfg port fields
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [23:0] access_wdata;

  // decode
  logic [7:0]       service;
  logic [2:0]       field;
  logic             counter_hit;
  logic             service_hit;
  logic [255:0]     enable_table;
  logic             service_enabled;
  logic             rate_field;
  logic [1:0]       status;
  logic             status_ok;
  logic             to_count;
  logic             to_adjust;
  logic             to_sweep;
  logic             remote;
  logic             enable_write;
  logic             enable_clear;
  logic [7:0]       counter_clear;
  logic [23:0]      local_data;

  // counters
  logic [7:0]       counter_event;
  logic [7:0][15:0] counter;

  // answer
  logic             unit_ack;
  logic [23:0]      unit_rdata;
  logic [23:0]      answer_data;

  // --------------------------------------------------------------------------
  // Request capture
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (req_valid) begin
      access_write <= req_write;
      access_addr  <= req_addr;
      access_wdata <= req_wdata[23:0];
    end
  end

  // --------------------------------------------------------------------------
  // Decode and status
  // --------------------------------------------------------------------------

  // 0x0100 + i counters, 0x1000 + 16n + f service fields 0 to 7
  assign service     = access_addr[11:4];
  assign field       = access_addr[2:0];
  assign counter_hit = access_addr[15:3] == 13'h0020;
  assign service_hit = access_addr[15:12] == 4'h1 && !access_addr[3] && {1'b0, service} < 9'(SERVICES);

  always_comb begin
    enable_table               = '0;
    enable_table[SERVICES-1:0] = service_enable;
  end

  assign service_enabled = enable_table[service];

  // NOMINAL, ALLOWED_MIN and ALLOWED_MAX; fields 4 to 7 are read only
  assign rate_field = field != 3'd0 && !field[2];

  always_comb begin
    if (!init_done) begin
      status = STATUS_NOT_READY;
    end else if (!counter_hit && !service_hit) begin
      status = STATUS_BAD_ADDRESS;
    end else if (access_write && service_hit && (field[2] || (rate_field && service_enabled))) begin
      status = STATUS_REFUSED;
    end else begin
      status = STATUS_OK;
    end
  end

  assign status_ok = status == STATUS_OK;

  // field owners: 1, 6 count loop; 2, 3, 7 adjustment; 4, 5 sweep. A write
  // of 0 to ENABLE also goes to the adjustment unit, which clears the
  // service's pending flag.
  assign enable_clear = service_hit && field == 3'd0 && access_write && !access_wdata[0];
  assign to_count  = service_hit && (field == 3'd1 || field == 3'd6);
  assign to_adjust = service_hit && (field == 3'd2 || field == 3'd3 || field == 3'd7) || enable_clear;
  assign to_sweep  = service_hit && (field == 3'd4 || field == 3'd5);
  assign remote    = to_count || to_adjust || to_sweep;

  // ENABLE and counter writes are never refused, which keeps the enable
  // lookup off the 256 enable loads and the counter clears
  assign enable_write = access_valid && init_done && access_write && service_hit && field == 3'd0;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      counter_clear[i] = access_valid && init_done && access_write && counter_hit && field == i[2:0];
    end
  end

  // error answers carry zero data
  always_comb begin
    if (!status_ok) begin
      local_data = '0;
    end else if (counter_hit) begin
      local_data = {8'd0, counter[field]};
    end else begin
      local_data = {23'd0, service_enabled};
    end
  end

  // --------------------------------------------------------------------------
  // Service enables
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    for (int n = 0; n < SERVICES; n++) begin
      if (!rst_n) begin
        service_enable[n] <= 1'b0;
      end else if (enable_write && service == n[7:0]) begin
        service_enable[n] <= access_wdata[0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event counters
  // --------------------------------------------------------------------------

  assign counter_event = {count_overrun, count_stray_mark, count_urgent, count_framing,
                          count_drop_full, count_drop_off, count_drop_bad, count_frames};

  // An event in the cycle of a clear is kept. A counter holds at 0xFFFF,
  // so that a count between two reads is never lost by a wrap.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      if (!rst_n) begin
        counter[i] <= '0;
      end else if (counter_clear[i]) begin
        counter[i] <= {15'd0, counter_event[i]};
      end else if (counter[i] != 16'hFFFF) begin
        counter[i] <= counter[i] + {15'd0, counter_event[i]};
      end
    end
  end

  // --------------------------------------------------------------------------
  // Unit cfg ports
  // --------------------------------------------------------------------------

  assign count_cfg_write    = access_write;
  assign count_cfg_service  = service;
  assign count_cfg_field    = field[2];
  assign count_cfg_wdata    = access_wdata;

  assign adjust_cfg_write   = access_write;
  assign adjust_cfg_service = service;
  assign adjust_cfg_field   = (field == 3'd0) ? 2'd3 : {field[2], field[0] && !field[2]};
  assign adjust_cfg_wdata   = access_wdata;

  assign sweep_cfg_service  = service;
  assign sweep_cfg_field    = field[0];

  assign unit_ack = (count_cfg_req && count_cfg_ack) || (adjust_cfg_req && adjust_cfg_ack) || (sweep_cfg_req && sweep_cfg_ack);

  always_comb begin
    if (count_cfg_req) begin
      unit_rdata = count_cfg_rdata;
    end else if (adjust_cfg_req) begin
      unit_rdata = adjust_cfg_rdata;
    end else begin
      unit_rdata = sweep_cfg_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_cfg_req  <= 1'b0;
      adjust_cfg_req <= 1'b0;
      sweep_cfg_req  <= 1'b0;
    end else if (unit_ack) begin
      count_cfg_req  <= 1'b0;
      adjust_cfg_req <= 1'b0;
      sweep_cfg_req  <= 1'b0;
    end else if (access_valid && status_ok) begin
      count_cfg_req  <= to_count;
      adjust_cfg_req <= to_adjust;
      sweep_cfg_req  <= to_sweep;
    end
  end

  // --------------------------------------------------------------------------
  // Response
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= unit_ack || (access_valid && !(status_ok && remote));
    end
  end

  always_ff @(posedge clk) begin
    if (unit_ack) begin
      rsp_status  <= STATUS_OK;
      answer_data <= unit_rdata;
    end else if (access_valid) begin
      rsp_status  <= status;
      answer_data <= local_data;
    end
  end

  assign rsp_rdata = {8'd0, answer_data};

endmodule
