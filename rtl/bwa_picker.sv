// ============================================================================
// bwa_picker.sv : per-service read state and 256-way grant
// ============================================================================

module bwa_picker #(
  parameter int SERVICES = 256
) (
  input  logic clk,
  input  logic rst_n,
  // No picker register has a clock enable wide enough to pay for a clock
  // gate, so the scan enable of the gates is not needed here.
  // verilator lint_off UNUSEDSIGNAL
  input  logic test_enable,
  // verilator lint_on UNUSEDSIGNAL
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

  // lowest set bit, one-hot; each bit sees a flat OR of the bits below it
  // so that synthesis builds shallow trees rather than a ripple chain
  function automatic logic [15:0] first_one(input logic [15:0] request);
    logic [15:0] pick;
    pick[0] = request[0];
    for (int i = 1; i < 16; i++) begin
      pick[i] = request[i] & ~(|(request & ((16'd1 << i) - 16'd1)));
    end
    return pick;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | ({4{onehot[i]}} & 4'(i));
    end
    return index;
  endfunction

  // --------------------------------------------------------------------------
  // Per-service state
  // --------------------------------------------------------------------------

  logic [255:0]        wr_slot;
  logic [SERVICES-1:0] incoming;
  logic [255:0]        full_slot0;
  logic [255:0]        full_slot1;
  logic [3:0]          count_slot0 [256];
  logic [3:0]          count_slot1 [256];
  logic [SERVICES-1:0] rd_slot;
  logic [255:0]        reading;
  logic [3:0]          rd_bank [256];
  logic [255:0]        rd_half;
  logic [3:0]          rd_left [256];
  logic [8:0]          credit_stored [SERVICES];
  logic [SERVICES-1:0] credit_taken;

  logic [255:0]        critical_request;
  logic [255:0]        urgent_request;
  logic [255:0]        credit_request;
  logic [255:0]        slot_busy;

  logic [15:0]         group_win;
  logic [15:0]         group_pick [16];

  // --------------------------------------------------------------------------
  // Sweep credit
  // --------------------------------------------------------------------------

  // The credit of a service is credit_stored minus credit_taken. The take of
  // a grant is only flagged at the grant edge and subtracted one cycle later,
  // which keeps the 9-bit update out of the grant loop.
  logic [8:0]   credit_left [256];
  logic [255:0] credit_hits;
  logic [8:0]   credit_selected;
  logic [9:0]   credit_sum;
  logic [8:0]   credit_added;

  // AND-OR select on the decoded service, which is already needed per service
  always_comb begin
    credit_selected = 9'd0;
    for (int i = 0; i < 256; i++) begin
      credit_selected = credit_selected | ({9{credit_hits[i]}} & credit_left[i]);
    end
  end

  assign credit_sum   = {1'b0, credit_selected} + {1'b0, credit_add};
  assign credit_added = credit_sum[9] ? 9'd511 : credit_sum[8:0];

  // --------------------------------------------------------------------------
  // Service state and eligibility
  // --------------------------------------------------------------------------

  // rd_beat of the specification is kept as the bank and half of that beat
  // (beat b of slot s is bank 6s + b/2, half b mod 2), so the bank skip is a
  // plain compare with write_bank.
  for (genvar s = 0; s < 256; s++) begin : g_service
    if (s < SERVICES) begin : g_state
      logic       accept_hit;
      logic       complete_hit;
      logic       credit_hit;
      logic       granted;
      logic       has_frame;
      logic       other_full;
      logic       bank_busy;
      logic       credit_nonzero;
      logic [3:0] start_count;
      logic       last_beat;
      logic [3:0] advance_bank;
      logic [3:0] advance_left;
      logic       keep_full0;
      logic       keep_full1;
      logic       hold_full0;
      logic       hold_full1;
      logic       hold_slot;
      logic       hold_reading;
      logic [3:0] hold_bank;
      logic       hold_half;
      logic       next_full0;
      logic       next_full1;
      logic       next_slot;
      logic       next_reading;
      logic [3:0] next_bank;
      logic       next_half;

      assign accept_hit     = accept_valid & (accept_service == 8'(s));
      assign complete_hit   = complete_valid & (complete_service == 8'(s));
      assign credit_hit     = credit_valid & (credit_service == 8'(s));
      assign granted        = group_win[s / 16] & group_pick[s / 16][s % 16];
      assign credit_hits[s] = credit_hit;
      assign credit_left[s] = credit_stored[s] - 9'(credit_taken[s]);

      // eligibility
      assign has_frame      = reading[s] | (rd_slot[s] ? full_slot1[s] : full_slot0[s]);
      assign other_full     = rd_slot[s] ? full_slot0[s] : full_slot1[s];
      assign bank_busy      = write_valid & (rd_bank[s] == write_bank);
      assign credit_nonzero = (|credit_stored[s][8:1]) | (credit_stored[s][0] & ~credit_taken[s]);

      // the incoming frame was given the slot before wr_slot flipped
      assign critical_request[s] = reading[s] & incoming[s] & (rd_slot[s] ^ wr_slot[s]) & ~bank_busy;
      assign urgent_request[s]   = has_frame & (other_full | incoming[s]) & ~bank_busy;
      assign credit_request[s]   = has_frame & credit_nonzero & ~bank_busy;
      assign slot_busy[s]        = wr_slot[s] ? full_slot1[s] : full_slot0[s];

      // state after a grant, ready before the grant is known
      assign start_count  = rd_slot[s] ? count_slot1[s] : count_slot0[s];
      assign last_beat    = reading[s] ? (rd_left[s] == 4'd1) : (start_count == 4'd1);
      assign advance_bank = rd_bank[s] + 4'(rd_half[s]);
      assign advance_left = (reading[s] ? rd_left[s] : start_count) - 4'd1;
      assign keep_full0   = full_slot0[s] & (reading[s] | rd_slot[s]);
      assign keep_full1   = full_slot1[s] & (reading[s] | ~rd_slot[s]);

      // Reset is folded into both inputs of the grant multiplexer, so that
      // the late grant select is the last gate in front of these flops.
      assign hold_full0   = rst_n & ((complete_hit & ~complete_slot) | full_slot0[s]);
      assign hold_full1   = rst_n & ((complete_hit & complete_slot) | full_slot1[s]);
      assign hold_slot    = rst_n & rd_slot[s];
      assign hold_reading = rst_n & reading[s];
      assign hold_bank    = rst_n ? rd_bank[s] : 4'd0;
      assign hold_half    = ~rst_n | rd_half[s];
      assign next_full0   = rst_n & ((complete_hit & ~complete_slot) | keep_full0);
      assign next_full1   = rst_n & ((complete_hit & complete_slot) | keep_full1);
      assign next_slot    = rst_n & (rd_slot[s] ^ last_beat);
      assign next_reading = rst_n & ~last_beat;
      assign next_half    = ~rst_n | last_beat | ~rd_half[s];

      always_comb begin
        if (!rst_n) begin
          next_bank = 4'd0;
        end else if (!last_beat) begin
          next_bank = advance_bank;
        end else if (rd_slot[s]) begin
          next_bank = 4'd0;
        end else begin
          next_bank = 4'd6;
        end
      end

      always_ff @(posedge clk) begin
        full_slot0[s] <= granted ? next_full0 : hold_full0;
        full_slot1[s] <= granted ? next_full1 : hold_full1;
        rd_slot[s]    <= granted ? next_slot : hold_slot;
        reading[s]    <= granted ? next_reading : hold_reading;
        rd_bank[s]    <= granted ? next_bank : hold_bank;
        rd_half[s]    <= granted ? next_half : hold_half;
      end

      // writer side
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wr_slot[s]  <= 1'b0;
          incoming[s] <= 1'b0;
        end else begin
          wr_slot[s]  <= wr_slot[s] ^ accept_hit;
          incoming[s] <= accept_hit | (incoming[s] & ~complete_hit);
        end
      end

      // Counts need no reset because they are read only behind a set full or
      // reading flag. The credit registers clear themselves one cycle after
      // reset, because a service without a frame is neither granted nor
      // credited.
      always_ff @(posedge clk) begin
        credit_taken[s] <= granted & credit_nonzero;
        if (complete_hit & ~complete_slot) begin
          count_slot0[s] <= complete_count;
        end
        if (complete_hit & complete_slot) begin
          count_slot1[s] <= complete_count;
        end
        if (granted) begin
          rd_left[s] <= advance_left;
        end
        if (!has_frame) begin
          credit_stored[s] <= 9'd0;
        end else if (credit_hit) begin
          credit_stored[s] <= credit_added;
        end else begin
          credit_stored[s] <= credit_left[s];
        end
      end
    end else begin : g_absent
      assign wr_slot[s]          = 1'b0;
      assign full_slot0[s]       = 1'b0;
      assign full_slot1[s]       = 1'b0;
      assign count_slot0[s]      = 4'd0;
      assign count_slot1[s]      = 4'd0;
      assign reading[s]          = 1'b0;
      assign rd_bank[s]          = 4'd0;
      assign rd_half[s]          = 1'b1;
      assign rd_left[s]          = 4'd0;
      assign credit_hits[s]      = 1'b0;
      assign credit_left[s]      = 9'd0;
      assign critical_request[s] = 1'b0;
      assign urgent_request[s]   = 1'b0;
      assign credit_request[s]   = 1'b0;
      assign slot_busy[s]        = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Round-robin pointer
  // --------------------------------------------------------------------------

  // The search starts after the last granted service: its own group above
  // that member first, then the groups after it, then the ring again from
  // group 0. This is the order of a flat ring. The pointer is grant_service,
  // decoded here in parallel with the eligibility.
  logic [15:0] last_group;
  logic [15:0] after_group;
  logic [15:0] upper_member;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      last_group[i]   = grant_service[7:4] == 4'(i);
      after_group[i]  = 4'(i) > grant_service[7:4];
      upper_member[i] = 4'(i) > grant_service[3:0];
    end
  end

  // --------------------------------------------------------------------------
  // Group stage
  // --------------------------------------------------------------------------

  logic [15:0] group_critical;
  logic [15:0] group_urgent;
  logic [15:0] group_credit;
  logic [15:0] upper_critical;
  logic [15:0] upper_urgent;
  logic [15:0] upper_credit;
  logic [3:0]  group_index [16];
  logic [3:0]  group_bank [16];
  logic [15:0] group_half;

  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [15:0] critical_member;
    logic [15:0] urgent_member;
    logic [15:0] credit_member;
    logic [15:0] critical_upper;
    logic [15:0] urgent_upper;
    logic [15:0] credit_upper;
    logic [15:0] critical_pick;
    logic [15:0] urgent_pick;
    logic [15:0] credit_pick;

    assign critical_member = critical_request[16*g +: 16];
    assign urgent_member   = urgent_request[16*g +: 16];
    assign credit_member   = credit_request[16*g +: 16];

    assign critical_upper = critical_member & upper_member & {16{last_group[g]}};
    assign urgent_upper   = urgent_member & upper_member & {16{last_group[g]}};
    assign credit_upper   = credit_member & upper_member & {16{last_group[g]}};

    assign group_critical[g] = |critical_member;
    assign group_urgent[g]   = |urgent_member;
    assign group_credit[g]   = |credit_member;
    assign upper_critical[g] = |critical_upper;
    assign upper_urgent[g]   = |urgent_upper;
    assign upper_credit[g]   = |credit_upper;

    // one round-robin pick per class, all in parallel
    assign critical_pick = upper_critical[g] ? first_one(critical_upper) : first_one(critical_member);
    assign urgent_pick   = upper_urgent[g] ? first_one(urgent_upper) : first_one(urgent_member);
    assign credit_pick   = upper_credit[g] ? first_one(credit_upper) : first_one(credit_member);

    // A winning group always holds the class that wins the ring, which is
    // its own best class.
    always_comb begin
      if (group_critical[g]) begin
        group_pick[g] = critical_pick;
      end else if (group_urgent[g]) begin
        group_pick[g] = urgent_pick;
      end else begin
        group_pick[g] = credit_pick;
      end
    end

    assign group_index[g] = encode(group_pick[g]);

    // location of the picked member's next beat
    always_comb begin
      group_bank[g] = 4'd0;
      group_half[g] = 1'b0;
      for (int j = 0; j < 16; j++) begin
        group_bank[g] = group_bank[g] | ({4{group_pick[g][j]}} & rd_bank[16*g+j]);
        group_half[g] = group_half[g] | (group_pick[g][j] & rd_half[16*g+j]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Top stage
  // --------------------------------------------------------------------------

  logic [15:0] critical_win;
  logic [15:0] urgent_win;
  logic [15:0] credit_win;
  logic        any_critical;
  logic        any_urgent;
  logic        any_request;
  logic [3:0]  win_member;
  logic [3:0]  win_bank;
  logic        win_half;

  function automatic logic [15:0] group_round_robin(
    input logic [15:0] request,
    input logic [15:0] upper,
    input logic [15:0] last,
    input logic [15:0] after
  );
    logic [15:0] request_after;
    request_after = request & after;
    if (|upper) begin
      return last;
    end else if (|request_after) begin
      return first_one(request_after);
    end
    return first_one(request);
  endfunction

  assign critical_win = group_round_robin(group_critical, upper_critical, last_group, after_group);
  assign urgent_win   = group_round_robin(group_urgent, upper_urgent, last_group, after_group);
  assign credit_win   = group_round_robin(group_credit, upper_credit, last_group, after_group);

  assign any_critical = |group_critical;
  assign any_urgent   = |group_urgent;
  assign any_request  = any_urgent | (|group_credit);

  always_comb begin
    if (any_critical) begin
      group_win = critical_win;
    end else if (any_urgent) begin
      group_win = urgent_win;
    end else begin
      group_win = credit_win;
    end
  end

  always_comb begin
    win_member = 4'd0;
    win_bank   = 4'd0;
    win_half   = 1'b0;
    for (int i = 0; i < 16; i++) begin
      win_member = win_member | ({4{group_win[i]}} & group_index[i]);
      win_bank   = win_bank | ({4{group_win[i]}} & group_bank[i]);
      win_half   = win_half | (group_win[i] & group_half[i]);
    end
  end

  // --------------------------------------------------------------------------
  // Grant register (R0) and pointer
  // --------------------------------------------------------------------------

  // grant_service doubles as the round-robin pointer, so it holds between
  // grants; its reset value starts the first search at service 0. Critical
  // requests are a subset of urgent ones, so any_urgent marks both.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid   <= 1'b0;
      grant_service <= 8'hff;
      count_urgent  <= 1'b0;
    end else begin
      grant_valid  <= any_request;
      count_urgent <= any_urgent;
      if (any_request) begin
        grant_service <= {encode(group_win), win_member};
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_bank <= win_bank;
    grant_half <= win_half;
  end

  // --------------------------------------------------------------------------
  // Header check query
  // --------------------------------------------------------------------------

  assign check_slot = wr_slot[check_service];
  assign check_busy = slot_busy[check_service];

  // --------------------------------------------------------------------------
  // Fill query
  // --------------------------------------------------------------------------

  // The queried service's state is muxed out on the first edge and summed on
  // the second, so one adder serves all services.
  logic [3:0] fill_left;
  logic [3:0] fill_count0;
  logic [3:0] fill_count1;
  logic [5:0] fill_sum;

  always_ff @(posedge clk) begin
    fill_left   <= rd_left[fill_service] & {4{reading[fill_service]}};
    fill_count0 <= count_slot0[fill_service] & {4{full_slot0[fill_service]}};
    fill_count1 <= count_slot1[fill_service] & {4{full_slot1[fill_service]}};
  end

  // Only a reader that is still busy while both slots hold 11-beat frames
  // exceeds five bits, so the sum saturates there instead of wrapping.
  assign fill_sum = {2'b00, fill_left} + {2'b00, fill_count0} + {2'b00, fill_count1};

  always_ff @(posedge clk) begin
    fill_beats <= fill_sum[5] ? 5'd31 : fill_sum[4:0];
  end

endmodule
