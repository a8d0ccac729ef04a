// ============================================================================
// bwa_adjust.sv : resize protocol and reverse-overhead answers
// ============================================================================

module bwa_adjust (
  input  logic clk,
  input  logic rst_n,
  output logic init_done,
  input  logic header_valid,
  input  logic header_disabled,
  input  logic [7:0] header_service,
  input  logic header_mark,
  input  logic header_request,
  input  logic [7:0] header_tag,
  input  logic [23:0] header_rate,
  output logic pending_read_valid,
  output logic [7:0] pending_read_service,
  input  logic [23:0] pending_read_rate,
  output logic pending_write_valid,
  output logic [7:0] pending_write_service,
  output logic [23:0] pending_write_rate,
  output logic limit_valid,
  output logic [23:0] limit_min,
  output logic [23:0] limit_max,
  output logic limit_use_pending,
  output logic [23:0] limit_pending_rate,
  output logic rovh_valid,
  output logic [63:0] rovh_data,
  input  logic rovh_ready,
  output logic count_stray_mark,
  output logic count_overrun,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_service,
  input  logic [1:0] cfg_field,
  input  logic [23:0] cfg_wdata,
  output logic cfg_ack,
  output logic [23:0] cfg_rdata
);

  localparam logic [1:0] STATUS_ACCEPTED = 2'd1;
  localparam logic [1:0] STATUS_REJECTED = 2'd2;
  localparam logic [1:0] STATUS_BUSY     = 2'd3;

  logic        init_active;
  logic [7:0]  init_row;

  logic        step_valid;
  logic        step_disabled;
  logic [7:0]  step_service;
  logic        step_mark;
  logic        step_request;
  logic [7:0]  step_tag;
  logic [23:0] step_rate;

  logic        step_waiting;
  logic [63:0] word;
  logic        word_pending;
  logic        pending_live;
  logic        pending_kept;
  logic        step_answer;
  logic        out_of_range;
  logic [1:0]  step_status;
  logic        step_accepted;

  logic        decide_valid;
  logic        answer_valid;
  logic        answer_accepted;
  logic [7:0]  answer_tag;
  logic [1:0]  answer_status;
  logic        decide_pending;
  logic        limit_stage;

  logic        answer_offer;
  logic        answer_to_staging;
  logic        flag_set;
  logic [255:0] waiting;
  logic [7:0]  flag_select;
  logic        flag_selected;

  logic        rovh_load;
  logic        staging_valid;
  logic [7:0]  staging_service;
  logic [7:0]  staging_tag;
  logic [1:0]  staging_status;
  logic [17:0] rovh_answer;

  logic        search_go;
  logic        search_reading;
  logic [7:0]  search_service;
  logic [7:0]  search_last;
  logic [255:0] search_upper;
  logic [511:0] search_vector;
  logic        search_found;
  logic [7:0]  search_pick;

  logic        port_free;
  logic        cfg_start;
  logic        cfg_read_go;
  logic        cfg_wait;
  logic        cfg_write_now;
  logic        cfg_waiting;
  logic [63:0] cfg_word;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------

  assign init_active = ~init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 8'd1;
      init_done <= (init_row == 8'd255);
    end
  end

  // --------------------------------------------------------------------------
  // Header step, word read at H+1
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      pending_read_valid <= 1'b0;
    end else begin
      step_valid <= header_valid;
      pending_read_valid <= header_valid & header_mark & ~header_disabled;
    end
  end

  // The waiting flag for the overrun test is taken at H+1. It equals the
  // flag at H+2, because the header read holds the port at H+1, so no search
  // clears a flag there, and only the write-back of the same service sets it.
  // The register port reads the flag through the same multiplexer in a cycle
  // without a header.
  assign flag_select = header_valid ? header_service : cfg_service;
  assign flag_selected = waiting[flag_select];

  always_ff @(posedge clk) begin
    if (header_valid) begin
      step_service <= header_service;
      step_disabled <= header_disabled;
      step_mark <= header_mark;
      step_request <= header_request;
      step_tag <= header_tag;
      step_rate <= header_rate;
      step_waiting <= flag_selected;
    end
  end

  assign pending_read_service = step_service;

  // --------------------------------------------------------------------------
  // Mark and request decision, H+2
  // --------------------------------------------------------------------------

  // A disabled service takes no resize: its pending flag is cleared, its
  // mark is a stray mark and its request is answered rejected.
  assign word_pending = word[58];
  assign pending_live = word_pending & ~step_disabled;

  assign pending_kept = pending_live & ~step_mark;
  assign step_answer = step_request & ~step_waiting;
  assign out_of_range = (step_rate < word[23:0]) | (step_rate > word[47:24]) | step_disabled;

  always_comb begin
    if (pending_kept) begin
      step_status = STATUS_BUSY;
    end else if (out_of_range) begin
      step_status = STATUS_REJECTED;
    end else begin
      step_status = STATUS_ACCEPTED;
    end
  end

  assign step_accepted = step_answer & ~pending_kept & ~out_of_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
      limit_stage <= 1'b0;
      limit_valid <= 1'b0;
      pending_write_valid <= 1'b0;
      count_stray_mark <= 1'b0;
      count_overrun <= 1'b0;
    end else begin
      decide_valid <= step_valid;
      limit_stage <= decide_valid & ~step_disabled;
      limit_valid <= limit_stage;
      pending_write_valid <= limit_stage & answer_accepted;
      count_stray_mark <= step_valid & step_mark & ~pending_live;
      count_overrun <= step_valid & step_request & step_waiting;
    end
  end

  // Tag and status are kept in the word when no answer is made
  always_ff @(posedge clk) begin
    if (step_valid) begin
      answer_valid <= step_answer;
      answer_accepted <= step_accepted;
      answer_tag <= step_answer ? step_tag : word[55:48];
      answer_status <= step_answer ? step_status : word[57:56];
      decide_pending <= pending_kept | step_accepted;
      limit_min <= word[23:0];
      limit_max <= word[47:24];
      limit_use_pending <= step_mark & pending_live;
    end
  end

  assign limit_pending_rate = pending_read_rate;
  assign pending_write_service = step_service;
  assign pending_write_rate = step_rate;

  // --------------------------------------------------------------------------
  // Answer offer and waiting flags, H+3
  // --------------------------------------------------------------------------

  // rovh_ready reaches the output register enable with nothing in between
  assign rovh_load = rovh_ready | ~rovh_valid;

  assign answer_offer = decide_valid & answer_valid;
  assign answer_to_staging = answer_offer & (~staging_valid | rovh_load) & ~search_reading;

  // The flag is set on the edge that writes the answer into the word, so the
  // search never reads an older answer.
  assign flag_set = answer_offer & ~answer_to_staging;

  always_ff @(posedge clk) begin
    for (int service = 0; service < 256; service++) begin
      if (!rst_n) begin
        waiting[service] <= 1'b0;
      end else if (flag_set & (step_service == service[7:0])) begin
        waiting[service] <= 1'b1;
      end else if (search_go & (search_pick == service[7:0])) begin
        waiting[service] <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Staging and output registers
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_valid <= 1'b0;
    end else begin
      staging_valid <= answer_to_staging | search_reading | (staging_valid & ~rovh_load);
    end
  end

  // Cleared by reset so that rovh_data is defined from the first edge after
  // reset, when the output register loads the empty staging register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staging_service <= '0;
      staging_tag <= '0;
      staging_status <= '0;
    end else if (search_reading) begin
      staging_service <= search_service;
      staging_tag <= word[55:48];
      staging_status <= word[57:56];
    end else if (answer_to_staging) begin
      staging_service <= step_service;
      staging_tag <= answer_tag;
      staging_status <= answer_status;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rovh_valid <= 1'b0;
    end else if (rovh_load) begin
      rovh_valid <= staging_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rovh_load) begin
      rovh_answer <= {staging_status, staging_tag, staging_service};
    end
  end

  assign rovh_data = {46'd0, rovh_answer};

  // --------------------------------------------------------------------------
  // Round-robin search
  // --------------------------------------------------------------------------

  // The flags above the last pick form the low half of a 512-bit vector, so
  // the lowest set bit is the next flag in round-robin order.
  assign search_upper[0] = 1'b0;

  for (genvar service = 1; service < 256; service++) begin : g_upper
    assign search_upper[service] = (search_last < 8'(service));
  end

  assign search_vector = {waiting, waiting & search_upper};

  // The 512-way search is cut after six of its nine levels, so a pick is two
  // cycles old when it is used. A search read holds the search off for two
  // cycles (the read, then a full staging register), so a pick never names a
  // flag that the search has already cleared.
  for (genvar level = 0; level < 9; level++) begin : g_find
    localparam int NODES = 256 >> level;
    logic [NODES-1:0] found;
    logic [level:0]   index [NODES];
    for (genvar node = 0; node < NODES; node++) begin : g_node
      if (level == 0) begin : g_leaf
        assign found[node] = search_vector[2 * node] | search_vector[2 * node + 1];
        assign index[node] = ~search_vector[2 * node];
      end else if (level == 6) begin : g_cut
        logic [1:0] found_cut;
        logic [5:0] index_cut [2];
        always_ff @(posedge clk) begin
          if (!rst_n) begin
            found_cut <= '0;
          end else begin
            found_cut <= g_find[5].found[2 * node +: 2];
          end
        end
        always_ff @(posedge clk) begin
          index_cut[0] <= g_find[5].index[2 * node];
          index_cut[1] <= g_find[5].index[2 * node + 1];
        end
        assign found[node] = found_cut[0] | found_cut[1];
        assign index[node] = found_cut[0] ? {1'b0, index_cut[0]} : {1'b1, index_cut[1]};
      end else begin : g_join
        assign found[node] = g_find[level - 1].found[2 * node] | g_find[level - 1].found[2 * node + 1];
        assign index[node] = g_find[level - 1].found[2 * node] ? {1'b0, g_find[level - 1].index[2 * node]}
                                                               : {1'b1, g_find[level - 1].index[2 * node + 1]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_found <= 1'b0;
    end else begin
      search_found <= g_find[8].found[0];
    end
  end

  always_ff @(posedge clk) begin
    search_pick <= g_find[8].index[0][7:0];
  end

  // The search reads only into an empty staging register. The write-back of
  // a header holds the port on the edge that offers its answer, so a new
  // answer never meets the search data.
  assign search_go = search_found & ~staging_valid & ~search_reading & port_free & ~cfg_read_go & ~cfg_write_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_reading <= 1'b0;
      search_last <= 8'd255;
    end else begin
      search_reading <= search_go;
      if (search_go) begin
        search_last <= search_pick;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (search_go) begin
      search_service <= search_pick;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // A field write reads the word and writes it back on the next edge. It
  // starts only when no header write-back can fall on that edge, and a header
  // read on that edge cancels it, so the access starts again later.
  assign port_free = init_done & ~header_valid & ~decide_valid;
  assign cfg_start = cfg_req & ~cfg_wait & ~cfg_ack;
  assign cfg_read_go = cfg_start & port_free & ~(cfg_write & step_valid);
  assign cfg_write_now = cfg_wait & cfg_write & ~header_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wait <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_wait <= cfg_read_go;
      cfg_ack <= cfg_wait & (~cfg_write | ~header_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_go) begin
      cfg_waiting <= flag_selected;
    end
  end

  // A write returns the value written
  always_ff @(posedge clk) begin
    if (cfg_write_now) begin
      cfg_rdata <= cfg_wdata;
    end else if (cfg_wait & ~cfg_write) begin
      case (cfg_field)
        2'd0:    cfg_rdata <= word[23:0];
        2'd1:    cfg_rdata <= word[47:24];
        default: cfg_rdata <= {12'd0, cfg_waiting, word[58:48]};
      endcase
    end
  end

  // Field 3 is the ENABLE write of 0, which clears the pending flag: a
  // reconfigured service starts with no resize.
  always_comb begin
    case (cfg_field)
      2'd0:    cfg_word = {word[63:24], cfg_wdata};
      2'd1:    cfg_word = {word[63:48], cfg_wdata, word[23:0]};
      default: cfg_word = {word[63:59], 1'b0, word[57:0]};
    endcase
  end

  // --------------------------------------------------------------------------
  // Adjustment memory
  // --------------------------------------------------------------------------

  // Port order: initialization, header read, header write-back, register
  // access, search
  assign ram_ce = init_active | header_valid | decide_valid | cfg_read_go | cfg_write_now | search_go;
  assign ram_we = init_active | decide_valid | cfg_write_now;

  always_comb begin
    if (init_active) begin
      ram_addr = init_row;
      ram_wdata = '0;
    end else if (header_valid) begin
      ram_addr = header_service;
      ram_wdata = '0;
    end else if (decide_valid) begin
      ram_addr = step_service;
      ram_wdata = {5'd0, decide_pending, answer_status, answer_tag, limit_max, limit_min};
    end else if (cfg_read_go | cfg_write_now) begin
      ram_addr = cfg_service;
      ram_wdata = cfg_word;
    end else begin
      ram_addr = search_pick;
      ram_wdata = '0;
    end
  end

  bwa_ram_adjust u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (word)
  );

endmodule
