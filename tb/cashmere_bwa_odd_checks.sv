// ============================================================================
// cashmere_bwa_odd_checks.sv : sweep announce, add and stall checks
// ============================================================================

module bwa_odd_checks #(
  parameter int SERVICES = 256
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         init_done,
  input  logic         sweep_read,
  input  logic         sweep_stall,
  input  logic [7:0]   sweep_service,
  input  logic         pending_read_valid,
  input  logic [7:0]   pending_read_service,
  input  logic [23:0]  pending_read_rate,
  input  logic         pending_wait_valid,
  input  logic [7:0]   pending_service,
  input  logic [1:0]   write_enable,
  input  logic [6:0]   write_addr_even,
  input  logic [6:0]   write_addr_odd,
  input  logic [63:0]  write_data,
  input  logic [63:0]  write_mask_even,
  input  logic [63:0]  write_mask_odd,
  input  logic         credit_next_valid,
  input  logic [7:0]   credit_next_service,
  input  logic [8:0]   credit_add,
  input  logic [255:0] credit_hits
);

  typedef struct {
    int        service;
    longint    at_edge;
    bit [8:0]  add;
    bit [15:0] phase;
  } visit_t;

  typedef struct {
    int          service;
    longint      at_edge;
    logic [23:0] rate;
  } request_t;

  // ==========================================================================
  // State
  // ==========================================================================

  logic [63:0] shadow [2][128];
  visit_t      reads [$];
  visit_t      announced [$];
  request_t    requests [$];

  longint edge_count       = 0;
  int     add_edges        = 1;
  int     last_read        = -1;
  longint last_read_edge   = 0;
  int     last_announce    = -1;
  longint last_announce_at = 0;
  longint last_stall_at    = -10;

  longint read_count       = 0;
  longint announce_count   = 0;
  longint add_count        = 0;
  longint wrap_count       = 0;
  longint stall_count      = 0;
  longint wrap_stall_count = 0;
  longint gap_count        = 0;
  longint request_count    = 0;
  longint late_count       = 0;
  longint error_count      = 0;

  initial begin
    void'($value$plusargs("odd_add_edges=%d", add_edges));
    if (add_edges != 1)
      $display("ODD CHECK expecting the add %0d edges after its announce", add_edges);
  end

  function automatic void failure(string text);
    error_count++;
    if (error_count <= 20)
      $display("%12.3f ns  ODD CHECK ERROR  edge %0d: %s", $realtime, edge_count, text);
  endfunction

  // ==========================================================================
  // Add of each announce
  // ==========================================================================

  // Values sampled here were registered on the edge before, so an announce
  // taken at edge C must show its select and add at C + add_edges.
  task automatic check_add();
    visit_t       due;
    logic [255:0] expected_hits;
    if (announced.size() > 0 && announced[0].at_edge + add_edges == edge_count) begin
      due = announced.pop_front();
      expected_hits = 256'd1 << due.service;
      add_count++;
      assert (credit_hits === expected_hits)
      else failure($sformatf("select of service %0d not registered %0d edge(s) after its announce", due.service, add_edges));
      assert (credit_add === due.add)
      else failure($sformatf("add of service %0d is %0d, its visit gives %0d", due.service, credit_add, due.add));
    end else begin
      assert (credit_hits === 256'd0)
      else failure($sformatf("credit select %0d edge(s) after no announce", add_edges));
    end
  endtask

  // ==========================================================================
  // Announces
  // ==========================================================================

  task automatic check_announce();
    visit_t      visit;
    int          file;
    logic [6:0]  address;
    logic [63:0] mask;
    announce_count++;

    // announce order and gaps
    if (last_announce >= 0) begin
      assert (credit_next_service == 8'((last_announce + 1) % SERVICES))
      else failure($sformatf("service %0d announced after %0d", credit_next_service, last_announce));
      if (edge_count - last_announce_at == 2) begin
        gap_count++;
        assert (last_stall_at == edge_count - 3)
        else failure($sformatf("cycle without an announce before service %0d and no stall", credit_next_service));
      end else begin
        assert (edge_count - last_announce_at == 1)
        else failure($sformatf("%0d cycles without an announce before service %0d",
                               edge_count - last_announce_at - 1, credit_next_service));
      end
    end
    last_announce    = credit_next_service;
    last_announce_at = edge_count;

    // the visit behind it
    if (reads.size() == 0) begin
      failure($sformatf("service %0d announced without a sweep read", credit_next_service));
      return;
    end
    visit = reads.pop_front();
    assert (visit.service == credit_next_service && edge_count - visit.at_edge == 2)
    else failure($sformatf("service %0d announced %0d edges after the read of service %0d",
                           credit_next_service, edge_count - visit.at_edge, visit.service));

    // phase write-back in the cycle of the announce
    file    = credit_next_service[0];
    address = (file == 1) ? write_addr_odd : write_addr_even;
    mask    = (file == 1) ? write_mask_odd : write_mask_even;
    assert (write_enable[file] && address == credit_next_service[7:1] && mask[15:0] == 16'hFFFF
            && write_data[15:0] === visit.phase)
    else failure($sformatf("phase of service %0d not written back with its announce", credit_next_service));

    visit.at_edge = edge_count;
    announced.push_back(visit);
  endtask

  // ==========================================================================
  // Sweep reads and stalls
  // ==========================================================================

  task automatic check_stall();
    stall_count++;
    if (sweep_service == 8'd0 && last_read == SERVICES - 1 && last_read_edge == edge_count - 1)
      wrap_stall_count++;
    assert (SERVICES % 2 == 1 && sweep_service == 8'd0 && last_read == SERVICES - 1
            && last_read_edge == edge_count - 1)
    else failure($sformatf("sweep stalled at service %0d after reading %0d", sweep_service, last_read));
    assert (last_stall_at != edge_count - 1)
    else failure("sweep stalled on two cycles in a row");
    assert (pending_wait_valid && pending_service[0] == 1'b0)
    else failure("sweep stalled without a waiting pending read of an even service");
    last_stall_at = edge_count;
  endtask

  task automatic take_read();
    visit_t      visit;
    logic [63:0] word;
    logic [24:0] sum;
    int          service;
    service = sweep_service;
    read_count++;
    if (last_read < 0) begin
      assert (service == 0)
      else failure($sformatf("first sweep read after reset is service %0d", service));
    end else begin
      assert (service == (last_read + 1) % SERVICES)
      else failure($sformatf("sweep read service %0d after %0d", service, last_read));
      if (service == 0 && last_read == SERVICES - 1)
        wrap_count++;
      assert (edge_count - last_read_edge == 1 || (edge_count - last_read_edge == 2 && last_stall_at == edge_count - 1))
      else failure($sformatf("sweep read of service %0d after %0d idle cycles", service,
                             edge_count - last_read_edge - 1));
    end

    // A read returns the word before any write of the same edge, and the
    // add is the carry out of phase plus rate.
    word = shadow[service % 2][service / 2];
    assert (!$isunknown(word[39:0]))
    else failure($sformatf("sweep word of service %0d unknown in the shadow", service));
    sum = {9'd0, word[15:0]} + {1'b0, word[39:16]};
    visit.service = service;
    visit.at_edge = edge_count;
    visit.add     = sum[24:16];
    visit.phase   = sum[15:0];
    reads.push_back(visit);
    last_read      = service;
    last_read_edge = edge_count;
  endtask

  // ==========================================================================
  // Pending rate reads
  // ==========================================================================

  // A request sampled at edge P reads its file at P, or at P + 1 when the
  // file was busy, and the rate is sampled at P + 3 either way.
  task automatic check_requests();
    if (requests.size() > 0 && requests[0].at_edge + 3 == edge_count) begin
      assert (pending_read_rate === requests[0].rate)
      else failure($sformatf("pending rate of service %0d reads %06h, the file holds %06h",
                             requests[0].service, pending_read_rate, requests[0].rate));
      void'(requests.pop_front());
    end
    foreach (requests[index])
      if (requests[index].at_edge + 1 == edge_count && pending_wait_valid) begin
        late_count++;
        requests[index].rate = shadow[requests[index].service % 2][requests[index].service / 2][63:40];
      end
    if (pending_read_valid) begin
      request_t request;
      request_count++;
      request.service = pending_read_service;
      request.at_edge = edge_count;
      request.rate    = shadow[pending_read_service[0]][pending_read_service[7:1]][63:40];
      requests.push_back(request);
    end
  endtask

  // ==========================================================================
  // Edge
  // ==========================================================================

  always @(posedge clk) begin
    edge_count++;
    if (!rst_n) begin
      reads.delete();
      announced.delete();
      requests.delete();
      last_read     = -1;
      last_announce = -1;
      last_stall_at = -10;
    end else begin
      check_add();
      check_requests();
      if (credit_next_valid)
        check_announce();
      if (init_done && sweep_stall)
        check_stall();
      if (sweep_read)
        take_read();
    end

    // shadow of both register files, same mask rule as the macro
    if (write_enable[0])
      shadow[0][write_addr_even] = (shadow[0][write_addr_even] & ~write_mask_even) | (write_data & write_mask_even);
    if (write_enable[1])
      shadow[1][write_addr_odd] = (shadow[1][write_addr_odd] & ~write_mask_odd) | (write_data & write_mask_odd);
  end

  // ==========================================================================
  // Summary
  // ==========================================================================

  final
    $display("ODD CHECK SERVICES %0d reads %0d announces %0d adds %0d wraps %0d stalls %0d at_wrap %0d gaps %0d requests %0d late %0d errors %0d",
             SERVICES, read_count, announce_count, add_count, wrap_count, stall_count, wrap_stall_count,
             gap_count, request_count, late_count, error_count);

endmodule

// ----------------------------------------------------------------------------
// Binding
// ----------------------------------------------------------------------------

bind cashmere_bwa bwa_odd_checks #(.SERVICES(SERVICES)) u_odd_checks (
  .clk                  (clk_core),
  .rst_n                (rst_core_n),
  .init_done            (sweep_init_done),
  .sweep_read           (u_sweep.sweep_read),
  .sweep_stall          (u_sweep.sweep_stall),
  .sweep_service        (u_sweep.sweep_service),
  .pending_read_valid   (pending_read_valid),
  .pending_read_service (pending_read_service),
  .pending_read_rate    (pending_read_rate),
  .pending_wait_valid   (u_sweep.pending_wait_valid),
  .pending_service      (u_sweep.pending_service),
  .write_enable         (u_sweep.write_enable),
  .write_addr_even      (u_sweep.write_addr[0]),
  .write_addr_odd       (u_sweep.write_addr[1]),
  .write_data           (u_sweep.write_data),
  .write_mask_even      (u_sweep.write_mask[0]),
  .write_mask_odd       (u_sweep.write_mask[1]),
  .credit_next_valid    (credit_next_valid),
  .credit_next_service  (credit_next_service),
  .credit_add           (credit_add),
  .credit_hits          (u_picker.credit_hits)
);
