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
  output logic write_next_valid,
  output logic [3:0] write_next_bank,
  output logic write_valid,
  output logic [3:0] write_bank,
  output logic [7:0] write_row,
  output logic [255:0] write_data,
  output logic header_valid,
  output logic header_disabled,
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

  // --------------------------------------------------------------------------
  // Pin registers (W0)
  // --------------------------------------------------------------------------

  logic         pin_valid;
  logic         pin_start;
  logic [127:0] pin_data;
  logic         pin_ready;

  // pin_ready is line_ready as the demapper saw it at the capture edge
  always_ff @(posedge clk) begin
    pin_valid <= line_valid;
    pin_start <= line_start;
    pin_data  <= line_data;
    pin_ready <= line_ready;
  end

  // The early reset drops line_ready one edge before the rest of the core
  // enters reset, so no beat reaches logic that is being reset.
  always_ff @(posedge clk) begin
    line_ready <= rst_early_n & rst_n & init_done;
  end

  // --------------------------------------------------------------------------
  // Beat position
  // --------------------------------------------------------------------------

  logic [3:0] position;
  logic       beat_valid;
  logic       block_beat;
  logic       header_beat;
  logic       even_beat;
  logic       odd_beat;

  assign beat_valid  = pin_valid & pin_ready;
  assign block_beat  = beat_valid & ((position != 4'd0) | pin_start);
  assign header_beat = beat_valid & (position == 4'd0) & pin_start;
  assign even_beat   = beat_valid & ~position[0];
  assign odd_beat    = beat_valid & position[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 4'd0;
    end else if (block_beat) begin
      position <= (position == 4'd11) ? 4'd0 : position + 4'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Header check
  // --------------------------------------------------------------------------

  logic [7:0]   field_service;
  logic [3:0]   field_count;
  logic [255:0] enable_all;
  logic         malformed;
  logic         disabled;
  logic         slot_full;
  logic         accept;
  logic         slot_drop;
  logic         header_pass;

  assign field_service = pin_data[7:0];
  assign field_count   = pin_data[11:8];
  assign enable_all    = 256'(service_enable);
  assign check_service = field_service;

  assign malformed = (9'(field_service) >= 9'(SERVICES)) | (field_count > 4'd11);
  assign disabled  = ~enable_all[field_service];
  assign slot_full = (field_count != 4'd0) & check_busy;
  assign accept    = header_beat & ~malformed & ~disabled & ~slot_full;

  // A block dropped for a full slot loses only its payload. Its header still
  // passes the count loop and the adjustment unit as a header of count 0, so
  // that a mark or a request in it is not lost. The header of a disabled
  // service passes too, flagged, so that its request is answered; the count
  // loop does not take it (bwa_adjust).
  assign slot_drop   = header_beat & ~malformed & ~disabled & slot_full;
  assign header_pass = header_beat & ~malformed;

  // --------------------------------------------------------------------------
  // Header registers (W1)
  // --------------------------------------------------------------------------

  // block_write and block_slot describe the block in progress for the
  // pairing below; the header fields hold until the next header that passes
  logic block_write;
  logic block_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid    <= 1'b0;
      accept_valid    <= 1'b0;
      block_write     <= 1'b0;
      count_frames    <= 1'b0;
      count_drop_bad  <= 1'b0;
      count_drop_off  <= 1'b0;
      count_drop_full <= 1'b0;
      count_framing   <= 1'b0;
    end else begin
      header_valid    <= header_pass;
      accept_valid    <= accept & (field_count != 4'd0);
      count_frames    <= accept;
      count_drop_bad  <= header_beat & malformed;
      count_drop_off  <= header_beat & ~malformed & disabled;
      count_drop_full <= slot_drop;
      count_framing   <= beat_valid & ((position == 4'd0) ^ pin_start);
      if (header_beat) begin
        block_write <= accept & (field_count != 4'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (header_pass) begin
      header_service <= field_service;
      header_disabled <= disabled;
      header_count   <= accept ? field_count : 4'd0;
      header_mark    <= pin_data[12];
      header_request <= pin_data[13];
      header_tag     <= pin_data[23:16];
      header_rate    <= pin_data[47:24];
      block_slot     <= check_slot;
    end
  end

  assign accept_service   = header_service;
  assign complete_service = header_service;
  assign complete_slot    = block_slot;
  assign complete_count   = header_count;
  assign write_row        = header_service;

  // --------------------------------------------------------------------------
  // Word pairing and write request (W1)
  // --------------------------------------------------------------------------

  logic [2:0] word;
  logic       write_word;

  assign word       = position[3:1];
  assign write_word = odd_beat & block_write & (word <= header_count[3:1]);

  // The picker registers its own copies of the write request from these.
  assign write_next_valid = rst_n & write_word;
  assign write_next_bank  = {1'b0, word} + (block_slot ? 4'd6 : 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else begin
      complete_valid <= write_word & (word == header_count[3:1]);
    end
  end

  always_ff @(posedge clk) begin
    write_valid <= write_next_valid;
  end

  // The even beat is held until its odd partner arrives. The odd half and
  // the bank load on every edge, because they are used only with write_valid.
  always_ff @(posedge clk) begin
    if (even_beat) begin
      write_data[127:0] <= pin_data;
    end
    write_data[255:128] <= pin_data;
    write_bank          <= write_next_bank;
  end

endmodule
