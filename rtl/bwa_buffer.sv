// ============================================================================
// bwa_buffer.sv : twelve banks, address multiplexers and bank select
// ============================================================================

module bwa_buffer (
  input  logic clk,
  input  logic rst_n,
  input  logic test_enable,
  input  logic write_valid,
  input  logic [3:0] write_bank,
  input  logic [7:0] write_row,
  input  logic [255:0] write_data,
  input  logic grant_valid,
  input  logic [7:0] grant_service,
  input  logic [3:0] grant_bank,
  input  logic grant_half,
  output logic read_valid,
  output logic [7:0] read_service,
  output logic [127:0] read_data
);

  // --------------------------------------------------------------------------
  // Write path (W2, W3)
  // --------------------------------------------------------------------------

  logic         write2_clk;
  logic         write2_valid;
  logic [3:0]   write2_bank;
  logic [7:0]   write2_row;
  logic [255:0] write2_data;
  logic         write3_clk;
  logic [11:0]  write3_select;
  logic [7:0]   write3_row;
  logic [255:0] write3_data;

  bwa_clock_gate u_write2_gate (
    .clk         (clk),
    .enable      (write_valid),
    .test_enable (test_enable),
    .gated_clk   (write2_clk)
  );

  bwa_clock_gate u_write3_gate (
    .clk         (clk),
    .enable      (write2_valid),
    .test_enable (test_enable),
    .gated_clk   (write3_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write2_valid <= 1'b0;
    end else begin
      write2_valid <= write_valid;
    end
  end

  always_ff @(posedge write2_clk) begin
    write2_bank <= write_bank;
    write2_row  <= write_row;
    write2_data <= write_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write3_select <= 12'd0;
    end else begin
      for (int b = 0; b < 12; b++) begin
        write3_select[b] <= write2_valid & (write2_bank == 4'(b));
      end
    end
  end

  always_ff @(posedge write3_clk) begin
    write3_row  <= write2_row;
    write3_data <= write2_data;
  end

  // --------------------------------------------------------------------------
  // Read request (R1)
  // --------------------------------------------------------------------------

  logic        read1_valid;
  logic [11:0] read1_select;
  logic [7:0]  read1_row;
  logic        read1_half;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid  <= 1'b0;
      read1_select <= 12'd0;
    end else begin
      read1_valid <= grant_valid;
      for (int b = 0; b < 12; b++) begin
        read1_select[b] <= grant_valid & (grant_bank == 4'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    read1_row  <= grant_service;
    read1_half <= grant_half;
  end

  // --------------------------------------------------------------------------
  // Banks (R2, W4)
  // --------------------------------------------------------------------------

  // The picker never reads the bank that is written on the same edge, so the
  // write simply takes the address when both ask for one bank.
  logic [11:0]  bank_enable;
  logic [7:0]   bank_address [12];
  logic [255:0] bank_data [12];

  // A read and a write on one bank and edge would lose the read address.
  one_access_per_bank: assert property (
    @(posedge clk) disable iff (!rst_n)
    (write3_select & read1_select) == 12'd0
  );

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      bank_enable[b]  = write3_select[b] | read1_select[b];
      bank_address[b] = write3_select[b] ? write3_row : read1_row;
    end
  end

  bwa_ram_bank u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (write3_select[0]),
    .addr  (bank_address[0]),
    .wdata (write3_data),
    .rdata (bank_data[0])
  );

  bwa_ram_bank u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (write3_select[1]),
    .addr  (bank_address[1]),
    .wdata (write3_data),
    .rdata (bank_data[1])
  );

  bwa_ram_bank u_bank2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (write3_select[2]),
    .addr  (bank_address[2]),
    .wdata (write3_data),
    .rdata (bank_data[2])
  );

  bwa_ram_bank u_bank3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (write3_select[3]),
    .addr  (bank_address[3]),
    .wdata (write3_data),
    .rdata (bank_data[3])
  );

  bwa_ram_bank u_bank4 (
    .clk   (clk),
    .ce    (bank_enable[4]),
    .we    (write3_select[4]),
    .addr  (bank_address[4]),
    .wdata (write3_data),
    .rdata (bank_data[4])
  );

  bwa_ram_bank u_bank5 (
    .clk   (clk),
    .ce    (bank_enable[5]),
    .we    (write3_select[5]),
    .addr  (bank_address[5]),
    .wdata (write3_data),
    .rdata (bank_data[5])
  );

  bwa_ram_bank u_bank6 (
    .clk   (clk),
    .ce    (bank_enable[6]),
    .we    (write3_select[6]),
    .addr  (bank_address[6]),
    .wdata (write3_data),
    .rdata (bank_data[6])
  );

  bwa_ram_bank u_bank7 (
    .clk   (clk),
    .ce    (bank_enable[7]),
    .we    (write3_select[7]),
    .addr  (bank_address[7]),
    .wdata (write3_data),
    .rdata (bank_data[7])
  );

  bwa_ram_bank u_bank8 (
    .clk   (clk),
    .ce    (bank_enable[8]),
    .we    (write3_select[8]),
    .addr  (bank_address[8]),
    .wdata (write3_data),
    .rdata (bank_data[8])
  );

  bwa_ram_bank u_bank9 (
    .clk   (clk),
    .ce    (bank_enable[9]),
    .we    (write3_select[9]),
    .addr  (bank_address[9]),
    .wdata (write3_data),
    .rdata (bank_data[9])
  );

  bwa_ram_bank u_bank10 (
    .clk   (clk),
    .ce    (bank_enable[10]),
    .we    (write3_select[10]),
    .addr  (bank_address[10]),
    .wdata (write3_data),
    .rdata (bank_data[10])
  );

  bwa_ram_bank u_bank11 (
    .clk   (clk),
    .ce    (bank_enable[11]),
    .we    (write3_select[11]),
    .addr  (bank_address[11]),
    .wdata (write3_data),
    .rdata (bank_data[11])
  );

  // --------------------------------------------------------------------------
  // Half and bank select (R3)
  // --------------------------------------------------------------------------

  logic [11:0] select_low;
  logic [11:0] select_high;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      select_low  <= 12'd0;
      select_high <= 12'd0;
    end else begin
      read_valid  <= read1_valid;
      select_low  <= read1_select & ~{12{read1_half}};
      select_high <= read1_select & {12{read1_half}};
    end
  end

  always_ff @(posedge clk) begin
    read_service <= read1_row;
  end

  // Only the bank read on the last edge has a select bit set, so the output
  // of a bank that was only written is never passed on.
  //
  // The select is built in the shape of the bank row (record R7): each pair
  // of banks reduces its two 256-bit words to one 128-bit word in its own pin
  // channel, and the pair words are joined in two chains that run from the
  // ends of the row toward the centre gap, so that one 128-bit word crosses
  // each bank. The keep attribute makes each pair word and each chain link a
  // boundary of logic optimization, so that synthesis cannot merge the terms
  // of banks that stand far apart into one gate.
  for (genvar p = 0; p < 6; p++) begin : g_pair
    (* keep *) logic [127:0] data;
    assign data = ({128{select_low[2*p]}}    & bank_data[2*p][127:0])
                | ({128{select_high[2*p]}}   & bank_data[2*p][255:128])
                | ({128{select_low[2*p+1]}}  & bank_data[2*p+1][127:0])
                | ({128{select_high[2*p+1]}} & bank_data[2*p+1][255:128]);
  end

  (* keep *) logic [127:0] west_chain;
  (* keep *) logic [127:0] west_data;
  (* keep *) logic [127:0] east_chain;
  (* keep *) logic [127:0] east_data;

  assign west_chain = g_pair[0].data | g_pair[1].data;
  assign west_data  = west_chain | g_pair[2].data;
  assign east_chain = g_pair[5].data | g_pair[4].data;
  assign east_data  = east_chain | g_pair[3].data;
  assign read_data  = west_data | east_data;

endmodule
