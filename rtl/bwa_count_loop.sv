// ============================================================================
// bwa_count_loop.sv : sigma-delta drain rate per block
// ============================================================================

module bwa_count_loop (
  input  logic clk,
  input  logic rst_n,
  output logic init_done,
  input  logic header_valid,
  input  logic [7:0] header_service,
  input  logic [3:0] header_count,
  input  logic [4:0] fill_beats,
  input  logic limit_valid,
  input  logic [23:0] limit_min,
  input  logic [23:0] limit_max,
  input  logic limit_use_pending,
  input  logic [23:0] limit_pending_rate,
  output logic active_write_valid,
  output logic [7:0] active_write_service,
  output logic [23:0] active_write_rate,
  input  logic cfg_req,
  input  logic cfg_write,
  input  logic [7:0] cfg_service,
  input  logic cfg_field,
  input  logic [23:0] cfg_wdata,
  output logic cfg_ack,
  output logic [23:0] cfg_rdata
);

  localparam logic [7:0] FILL_TARGET = 8'd11;

  logic        init_active;
  logic [6:0]  init_row;

  logic        word_valid;
  logic        step_valid;
  logic [7:0]  step_service;
  logic [3:0]  step_count;
  logic [47:0] step_word;
  logic [23:0] step_nominal;
  logic [8:0]  step_residue_offset;
  logic [15:0] step_frames;
  logic [9:0]  residue_sum;
  logic [9:0]  residue_next;
  logic        step_up;
  logic [7:0]  step_residue;

  logic [23:0] base_rate;
  logic [13:0] corrected_high;
  logic        clamp_valid;
  logic [25:0] clamp_rate;
  logic [23:0] clamp_lower;
  logic [23:0] clamp_upper;
  logic        below_lower;
  logic        above_upper;
  logic [23:0] limited_rate;

  logic        cfg_start;
  logic        cfg_read_go;
  logic        cfg_write_go;
  logic        cfg_wait;
  logic        cfg_wait_read;
  logic [39:0] cfg_word;

  logic        read_enable;
  logic [7:0]  read_service;
  logic [63:0] read_data [2];
  logic        write_enable;
  logic [7:0]  write_service;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [23:0] nominal_field;

  // --------------------------------------------------------------------------
  // Initialization
  // --------------------------------------------------------------------------

  assign init_active = ~init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_row <= '0;
      init_done <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 7'd1;
      init_done <= (init_row == 7'd127);
    end
  end

  // --------------------------------------------------------------------------
  // Header step, read at H+1
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      word_valid <= header_valid;
      step_valid <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (header_valid) begin
      step_service <= header_service;
      step_count <= header_count;
    end
  end

  // H+2: stored word
  assign step_word = read_data[step_service[0]][47:0];

  always_ff @(posedge clk) begin
    if (word_valid) begin
      step_nominal <= step_word[23:0];
      step_residue_offset <= {step_word[31], step_word[31:24]} - {1'b0, FILL_TARGET};
    end
  end

  // Cleared by reset because the residue and frame count feed the zero
  // fill of the initialization writes.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_frames <= '0;
    end else if (word_valid) begin
      step_frames <= step_word[47:32] + 16'd1;
    end
  end

  // H+3: fill from the picker, residue step. v = r - 11 + f lies within
  // -139 to 147 and is kept in 10 bits, so its sign is exact. The new
  // residue saturates at -128 and 127, the limits of its field.
  assign residue_sum  = {step_residue_offset[8], step_residue_offset} + {5'd0, fill_beats};
  assign residue_next = residue_sum[9] ? residue_sum + 10'd8 : residue_sum - 10'd8;

  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_up <= ~residue_sum[9];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_residue <= '0;
    end else if (step_valid) begin
      if ($signed(residue_next) < -10'sd128) begin
        step_residue <= 8'h80;
      end else if ($signed(residue_next) > 10'sd127) begin
        step_residue <= 8'h7F;
      end else begin
        step_residue <= residue_next[7:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Rate correction, H+4 to H+5
  // --------------------------------------------------------------------------

  assign base_rate = limit_use_pending ? limit_pending_rate : step_nominal;

  // The count correction is a multiple of 4096, so only the upper twelve
  // bits of the rate take part in the add. The result is 26 bits signed.
  assign corrected_high = step_up ? {2'b00, base_rate[23:12]} + {10'd0, step_count}
                                  : {2'b00, base_rate[23:12]} - {10'd0, step_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_valid <= 1'b0;
    end else begin
      clamp_valid <= limit_valid;
    end
  end

  // A minimum above the maximum always yields the maximum, so the lower
  // bound is replaced by the maximum in that case and the clamp below sees
  // an ordered pair.
  always_ff @(posedge clk) begin
    if (limit_valid) begin
      clamp_rate <= {corrected_high, base_rate[11:0]};
      clamp_lower <= (limit_min > limit_max) ? limit_max : limit_min;
      clamp_upper <= limit_max;
    end
  end

  // --------------------------------------------------------------------------
  // Allowed range, H+5 to H+6
  // --------------------------------------------------------------------------

  assign below_lower = $signed(clamp_rate) < $signed({2'b00, clamp_lower});
  assign above_upper = $signed(clamp_rate) > $signed({2'b00, clamp_upper});

  always_comb begin
    if (below_lower) begin
      limited_rate = clamp_lower;
    end else if (above_upper) begin
      limited_rate = clamp_upper;
    end else begin
      limited_rate = clamp_rate[23:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_write_valid <= 1'b0;
    end else begin
      active_write_valid <= clamp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (clamp_valid) begin
      active_write_service <= step_service;
      active_write_rate <= limited_rate;
    end
  end

  // --------------------------------------------------------------------------
  // Register access
  // --------------------------------------------------------------------------

  // Reads take the read port when no header reads, writes take the write
  // port when no header writes. A write touches the nominal field only.
  assign cfg_start = cfg_req & ~cfg_wait & ~cfg_ack;
  assign cfg_read_go = cfg_start & ~cfg_write & ~header_valid;
  assign cfg_write_go = cfg_start & cfg_write & ~limit_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_wait <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      cfg_wait <= cfg_read_go | cfg_write_go;
      cfg_ack <= cfg_wait;
    end
  end

  always_ff @(posedge clk) begin
    cfg_wait_read <= cfg_read_go;
  end

  assign cfg_word = {read_data[cfg_service[0]][47:32], read_data[cfg_service[0]][23:0]};

  // A write returns the value written
  always_ff @(posedge clk) begin
    if (cfg_wait_read) begin
      cfg_rdata <= cfg_field ? {8'd0, cfg_word[39:24]} : cfg_word[23:0];
    end else if (cfg_wait) begin
      cfg_rdata <= cfg_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Register files
  // --------------------------------------------------------------------------

  assign read_enable = header_valid | cfg_read_go;
  assign read_service = header_valid ? header_service : cfg_service;

  // The header write and the register write are never on one edge, and both
  // are low during the initialization, which writes zeros.
  assign write_enable = init_active | limit_valid | cfg_write_go;
  assign nominal_field = ({24{limit_valid}} & base_rate) | ({24{cfg_write_go}} & cfg_wdata);
  assign write_data = {16'd0, step_frames, step_residue, nominal_field};
  assign write_mask = {{40{init_active | limit_valid}}, 24'hFFFFFF};

  always_comb begin
    if (init_active) begin
      write_service = {init_row, 1'b0};
    end else if (limit_valid) begin
      write_service = step_service;
    end else begin
      write_service = cfg_service;
    end
  end

  for (genvar file = 0; file < 2; file++) begin : g_file
    bwa_regfile u_regfile (
      .clk          (clk),
      .read_enable  (read_enable & (read_service[0] == file[0])),
      .read_addr    (read_service[7:1]),
      .read_data    (read_data[file]),
      .write_enable (write_enable & (init_active | (write_service[0] == file[0]))),
      .write_addr   (write_service[7:1]),
      .write_data   (write_data),
      .write_mask   (write_mask)
    );
  end

endmodule
