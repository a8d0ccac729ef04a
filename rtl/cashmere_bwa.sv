// ============================================================================
// cashmere_bwa.sv : Cashmere-BWA top level, wiring only
// ============================================================================

module cashmere_bwa #(
  parameter int SERVICES = 192
) (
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

  // --------------------------------------------------------------------------
  // Clock roots and resets
  // --------------------------------------------------------------------------

  logic clk_core;
  logic clk_ring;
  logic core_rst_early_n;
  logic rst_core_n;
  logic ring_rst_early_n;
  logic rst_ring_n;

  bwa_clock_mux u_core_clk_mux (
    .clk_func  (core_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_core)
  );

  bwa_clock_mux u_ring_clk_mux (
    .clk_func  (ring_clk),
    .clk_test  (test_clk),
    .test_mode (test_mode),
    .clk_out   (clk_ring)
  );

  bwa_reset_sync u_core_rst_sync (
    .clk         (clk_core),
    .rst_in_n    (core_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (core_rst_early_n),
    .rst_n       (rst_core_n)
  );

  bwa_reset_sync u_ring_rst_sync (
    .clk         (clk_ring),
    .rst_in_n    (ring_rst_n),
    .test_mode   (test_mode),
    .rst_early_n (ring_rst_early_n),
    .rst_n       (rst_ring_n)
  );

  // Scan chains are stitched after placement; the gate at each pin is added there too
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Core domain nets
  // --------------------------------------------------------------------------

  logic                init_done;
  logic                sweep_init_done;
  logic                count_init_done;
  logic                adjust_init_done;
  logic [SERVICES-1:0] service_enable;

  // header check, combinational in W1
  logic [7:0]          check_service;
  logic                check_slot;
  logic                check_busy;

  // accepted header with payload, frame completion, write request (W1)
  logic                accept_valid;
  logic [7:0]          accept_service;
  logic                complete_valid;
  logic [7:0]          complete_service;
  logic                complete_slot;
  logic [3:0]          complete_count;
  logic                write_next_valid;
  logic [3:0]          write_next_bank;
  logic                write_valid;
  logic [3:0]          write_bank;
  logic [7:0]          write_row;
  logic [255:0]        write_data;

  // header pipeline start (W1)
  logic                header_valid;
  logic                header_disabled;
  logic                count_header_valid;
  logic [7:0]          header_service;
  logic [3:0]          header_count;
  logic                header_mark;
  logic                header_request;
  logic [7:0]          header_tag;
  logic [23:0]         header_rate;

  // picker
  logic [4:0]          fill_beats;
  logic                grant_valid;
  logic [7:0]          grant_service;
  logic [3:0]          grant_bank;
  logic                grant_half;

  // buffer read data toward the client port
  logic                read_valid;
  logic [7:0]          read_service;
  logic [127:0]        read_data;

  // sweep credits and rate writes
  logic                credit_next_valid;
  logic [7:0]          credit_next_service;
  logic [8:0]          credit_add;
  logic                active_write_valid;
  logic [7:0]          active_write_service;
  logic [23:0]         active_write_rate;
  logic                pending_write_valid;
  logic [7:0]          pending_write_service;
  logic [23:0]         pending_write_rate;
  logic                pending_read_valid;
  logic [7:0]          pending_read_service;
  logic [23:0]         pending_read_rate;

  // allowed range and mark decision for the count loop (H+4)
  logic                limit_valid;
  logic [23:0]         limit_min;
  logic [23:0]         limit_max;
  logic                limit_use_pending;
  logic [23:0]         limit_pending_rate;

  // counter events
  logic                count_frames;
  logic                count_drop_bad;
  logic                count_drop_off;
  logic                count_drop_full;
  logic                count_framing;
  logic                count_urgent;
  logic                count_stray_mark;
  logic                count_overrun;

  // register access ports of the memory owners
  logic                count_cfg_req;
  logic                count_cfg_write;
  logic [7:0]          count_cfg_service;
  logic                count_cfg_field;
  logic [23:0]         count_cfg_wdata;
  logic                count_cfg_ack;
  logic [23:0]         count_cfg_rdata;
  logic                adjust_cfg_req;
  logic                adjust_cfg_write;
  logic [7:0]          adjust_cfg_service;
  logic [1:0]          adjust_cfg_field;
  logic [23:0]         adjust_cfg_wdata;
  logic                adjust_cfg_ack;
  logic [23:0]         adjust_cfg_rdata;
  logic                sweep_cfg_req;
  logic [7:0]          sweep_cfg_service;
  logic                sweep_cfg_field;
  logic                sweep_cfg_ack;
  logic [23:0]         sweep_cfg_rdata;

  // crossing, core side
  logic                core_req_valid;
  logic                core_req_write;
  logic [15:0]         core_req_addr;
  logic [31:0]         core_req_wdata;
  logic                core_rsp_valid;
  logic [1:0]          core_rsp_status;
  logic [31:0]         core_rsp_rdata;

  // crossing, ring side
  logic                ring_req_valid;
  logic                ring_req_write;
  logic [15:0]         ring_req_addr;
  logic [31:0]         ring_req_wdata;
  logic                ring_rsp_valid;
  logic [1:0]          ring_rsp_status;
  logic [31:0]         ring_rsp_rdata;
  logic                ring_core_ready;
  logic                ring_core_in_reset;

  assign init_done = sweep_init_done & count_init_done & adjust_init_done;

  // --------------------------------------------------------------------------
  // Core units
  // --------------------------------------------------------------------------

  bwa_line_rx #(.SERVICES(SERVICES)) u_line_rx (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .rst_early_n      (core_rst_early_n),
    .init_done        (init_done),
    .line_valid       (line_valid),
    .line_start       (line_start),
    .line_data        (line_data),
    .line_ready       (line_ready),
    .service_enable   (service_enable),
    .check_service    (check_service),
    .check_slot       (check_slot),
    .check_busy       (check_busy),
    .accept_valid     (accept_valid),
    .accept_service   (accept_service),
    .complete_valid   (complete_valid),
    .complete_service (complete_service),
    .complete_slot    (complete_slot),
    .complete_count   (complete_count),
    .write_next_valid (write_next_valid),
    .write_next_bank  (write_next_bank),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .header_valid     (header_valid),
    .header_disabled  (header_disabled),
    .header_service   (header_service),
    .header_count     (header_count),
    .header_mark      (header_mark),
    .header_request   (header_request),
    .header_tag       (header_tag),
    .header_rate      (header_rate),
    .count_frames     (count_frames),
    .count_drop_bad   (count_drop_bad),
    .count_drop_off   (count_drop_off),
    .count_drop_full  (count_drop_full),
    .count_framing    (count_framing)
  );

  bwa_picker #(.SERVICES(SERVICES)) u_picker (
    .clk                 (clk_core),
    .rst_n               (rst_core_n),
    .test_enable         (scan_en),
    .check_service       (check_service),
    .check_slot          (check_slot),
    .check_busy          (check_busy),
    .accept_valid        (accept_valid),
    .accept_service      (accept_service),
    .complete_valid      (complete_valid),
    .complete_service    (complete_service),
    .complete_slot       (complete_slot),
    .complete_count      (complete_count),
    .write_next_valid    (write_next_valid),
    .write_next_bank     (write_next_bank),
    .credit_next_valid   (credit_next_valid),
    .credit_next_service (credit_next_service),
    .credit_add          (credit_add),
    .fill_service        (header_service),
    .fill_beats          (fill_beats),
    .grant_valid         (grant_valid),
    .grant_service       (grant_service),
    .grant_bank          (grant_bank),
    .grant_half          (grant_half),
    .count_urgent        (count_urgent)
  );

  bwa_buffer u_buffer (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_enable      (scan_en),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .write_data       (write_data),
    .grant_valid      (grant_valid),
    .grant_service    (grant_service),
    .grant_bank       (grant_bank),
    .grant_half       (grant_half),
    .read_valid       (read_valid),
    .read_service     (read_service),
    .read_data        (read_data)
  );

  bwa_client_tx u_client_tx (
    .clk              (clk_core),
    .rst_n            (rst_core_n),
    .test_enable      (scan_en),
    .read_valid       (read_valid),
    .read_service     (read_service),
    .read_data        (read_data),
    .client_valid     (client_valid),
    .client_service   (client_service),
    .client_data      (client_data)
  );

  bwa_sweep #(.SERVICES(SERVICES)) u_sweep (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .init_done             (sweep_init_done),
    .credit_next_valid     (credit_next_valid),
    .credit_next_service   (credit_next_service),
    .credit_add            (credit_add),
    .active_write_valid    (active_write_valid),
    .active_write_service  (active_write_service),
    .active_write_rate     (active_write_rate),
    .pending_write_valid   (pending_write_valid),
    .pending_write_service (pending_write_service),
    .pending_write_rate    (pending_write_rate),
    .pending_read_valid    (pending_read_valid),
    .pending_read_service  (pending_read_service),
    .pending_read_rate     (pending_read_rate),
    .cfg_req               (sweep_cfg_req),
    .cfg_service           (sweep_cfg_service),
    .cfg_field             (sweep_cfg_field),
    .cfg_ack               (sweep_cfg_ack),
    .cfg_rdata             (sweep_cfg_rdata)
  );

  // The header of a disabled service passes the adjustment unit alone
  assign count_header_valid = header_valid & ~header_disabled;

  bwa_count_loop u_count_loop (
    .clk                  (clk_core),
    .rst_n                (rst_core_n),
    .init_done            (count_init_done),
    .header_valid         (count_header_valid),
    .header_service       (header_service),
    .header_count         (header_count),
    .fill_beats           (fill_beats),
    .limit_valid          (limit_valid),
    .limit_min            (limit_min),
    .limit_max            (limit_max),
    .limit_use_pending    (limit_use_pending),
    .limit_pending_rate   (limit_pending_rate),
    .active_write_valid   (active_write_valid),
    .active_write_service (active_write_service),
    .active_write_rate    (active_write_rate),
    .cfg_req              (count_cfg_req),
    .cfg_write            (count_cfg_write),
    .cfg_service          (count_cfg_service),
    .cfg_field            (count_cfg_field),
    .cfg_wdata            (count_cfg_wdata),
    .cfg_ack              (count_cfg_ack),
    .cfg_rdata            (count_cfg_rdata)
  );

  bwa_adjust u_adjust (
    .clk                   (clk_core),
    .rst_n                 (rst_core_n),
    .init_done             (adjust_init_done),
    .header_valid          (header_valid),
    .header_disabled       (header_disabled),
    .header_service        (header_service),
    .header_mark           (header_mark),
    .header_request        (header_request),
    .header_tag            (header_tag),
    .header_rate           (header_rate),
    .pending_read_valid    (pending_read_valid),
    .pending_read_service  (pending_read_service),
    .pending_read_rate     (pending_read_rate),
    .pending_write_valid   (pending_write_valid),
    .pending_write_service (pending_write_service),
    .pending_write_rate    (pending_write_rate),
    .limit_valid           (limit_valid),
    .limit_min             (limit_min),
    .limit_max             (limit_max),
    .limit_use_pending     (limit_use_pending),
    .limit_pending_rate    (limit_pending_rate),
    .rovh_valid            (rovh_valid),
    .rovh_data             (rovh_data),
    .rovh_ready            (rovh_ready),
    .count_stray_mark      (count_stray_mark),
    .count_overrun         (count_overrun),
    .cfg_req               (adjust_cfg_req),
    .cfg_write             (adjust_cfg_write),
    .cfg_service           (adjust_cfg_service),
    .cfg_field             (adjust_cfg_field),
    .cfg_wdata             (adjust_cfg_wdata),
    .cfg_ack               (adjust_cfg_ack),
    .cfg_rdata             (adjust_cfg_rdata)
  );

  bwa_core_regs #(.SERVICES(SERVICES)) u_core_regs (
    .clk                (clk_core),
    .rst_n              (rst_core_n),
    .init_done          (init_done),
    .req_valid          (core_req_valid),
    .req_write          (core_req_write),
    .req_addr           (core_req_addr),
    .req_wdata          (core_req_wdata),
    .rsp_valid          (core_rsp_valid),
    .rsp_status         (core_rsp_status),
    .rsp_rdata          (core_rsp_rdata),
    .service_enable     (service_enable),
    .count_frames       (count_frames),
    .count_drop_bad     (count_drop_bad),
    .count_drop_off     (count_drop_off),
    .count_drop_full    (count_drop_full),
    .count_framing      (count_framing),
    .count_urgent       (count_urgent),
    .count_stray_mark   (count_stray_mark),
    .count_overrun      (count_overrun),
    .count_cfg_req      (count_cfg_req),
    .count_cfg_write    (count_cfg_write),
    .count_cfg_service  (count_cfg_service),
    .count_cfg_field    (count_cfg_field),
    .count_cfg_wdata    (count_cfg_wdata),
    .count_cfg_ack      (count_cfg_ack),
    .count_cfg_rdata    (count_cfg_rdata),
    .adjust_cfg_req     (adjust_cfg_req),
    .adjust_cfg_write   (adjust_cfg_write),
    .adjust_cfg_service (adjust_cfg_service),
    .adjust_cfg_field   (adjust_cfg_field),
    .adjust_cfg_wdata   (adjust_cfg_wdata),
    .adjust_cfg_ack     (adjust_cfg_ack),
    .adjust_cfg_rdata   (adjust_cfg_rdata),
    .sweep_cfg_req      (sweep_cfg_req),
    .sweep_cfg_service  (sweep_cfg_service),
    .sweep_cfg_field    (sweep_cfg_field),
    .sweep_cfg_ack      (sweep_cfg_ack),
    .sweep_cfg_rdata    (sweep_cfg_rdata)
  );

  // --------------------------------------------------------------------------
  // Crossing and ring node
  // --------------------------------------------------------------------------

  bwa_cdc_bridge u_cdc_bridge (
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_n),
    .ring_rst_in_n      (ring_rst_n),
    .ring_req_valid     (ring_req_valid),
    .ring_req_write     (ring_req_write),
    .ring_req_addr      (ring_req_addr),
    .ring_req_wdata     (ring_req_wdata),
    .ring_rsp_valid     (ring_rsp_valid),
    .ring_rsp_status    (ring_rsp_status),
    .ring_rsp_rdata     (ring_rsp_rdata),
    .ring_core_ready    (ring_core_ready),
    .ring_core_in_reset (ring_core_in_reset),
    .clk_core           (clk_core),
    .rst_core_n         (rst_core_n),
    .test_mode          (test_mode),
    .core_init_done     (init_done),
    .core_req_valid     (core_req_valid),
    .core_req_write     (core_req_write),
    .core_req_addr      (core_req_addr),
    .core_req_wdata     (core_req_wdata),
    .core_rsp_valid     (core_rsp_valid),
    .core_rsp_status    (core_rsp_status),
    .core_rsp_rdata     (core_rsp_rdata)
  );

  bwa_ring_node #(.SERVICES(SERVICES)) u_ring_node (
    .clk            (clk_ring),
    .rst_n          (rst_ring_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .req_valid      (ring_req_valid),
    .req_write      (ring_req_write),
    .req_addr       (ring_req_addr),
    .req_wdata      (ring_req_wdata),
    .rsp_valid      (ring_rsp_valid),
    .rsp_status     (ring_rsp_status),
    .rsp_rdata      (ring_rsp_rdata),
    .core_ready     (ring_core_ready),
    .core_in_reset  (ring_core_in_reset)
  );

endmodule
