module oce_coder (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       scan_en,
  input  logic       sweep,
  input  logic [6:0] sweep_addr,
  input  logic       bin_valid,
  output logic       bin_ready,
  input  logic       bin_value,
  input  logic [8:0] bin_context,
  input  logic       bin_equiprobable,
  input  logic       bin_flush,
  output logic       bin_coded,
  output logic       ev_valid,
  output logic [1:0] ev_count,
  output logic       ev_carry,
  output logic [7:0] ev_byte0,
  output logic [7:0] ev_byte1,
  output logic       ev_end,
  input  logic       pk_almost_full
);

  logic        accept;
  logic        flushing;
  logic [1:0]  flush_step;

  logic        read_enable;
  logic [63:0] read_data;
  logic        write_enable;
  logic [6:0]  write_address;
  logic [15:0] write_probability;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  logic        stage1_valid;
  logic        stage1_value;
  logic [8:0]  stage1_context;
  logic        stage1_equiprobable;
  logic        stage1_flush;

  logic [15:0] stored_probability;
  logic        hit_stage2;
  logic        hit_written;
  logic [15:0] probability;
  logic [8:0]  range_factor;
  logic [9:0]  low_factor;

  logic        stage2_bin;
  logic        stage2_update;
  logic        stage2_flush;
  logic        stage2_value;
  logic [8:0]  stage2_context;
  logic [15:0] stage2_probability;
  logic [8:0]  stage2_range_factor;
  logic [9:0]  stage2_low_factor;

  logic [15:0] probability_step;
  logic        probability_carry;
  logic [15:0] next_probability;

  logic        written_valid;
  logic [8:0]  written_context;
  logic [15:0] written_probability;

  logic [31:0] range;
  logic [1:0]  range_shift;
  logic [31:0] range_normal;
  logic [9:0]  range_remainder;
  logic [25:0] range_sum_row;
  logic [25:0] range_carry_row;
  logic [25:0] range_product;
  logic [31:0] coded_range;
  logic [1:0]  coded_shift;

  logic [32:0] low;
  logic [1:0]  low_shift;
  logic [32:0] low_normal;
  logic [32:0] low_sum_row;
  logic [32:0] low_carry_row;
  logic [32:0] coded_low;
  logic [1:0]  next_low_shift;

  // bin acceptance
  assign bin_ready = ~pk_almost_full & ~flushing & ~sweep;
  assign accept = bin_valid & bin_ready;

  // context store, read two cycles ahead of coding
  assign read_enable = accept & ~bin_equiprobable & ~bin_flush;

  assign write_enable = sweep | stage2_update;

  always_comb begin
    if (sweep) begin
      write_address = sweep_addr;
      write_probability = 16'h8000;
      write_mask = {64{1'b1}};
    end else begin
      write_address = stage2_context[8:2];
      write_probability = next_probability;
      write_mask = {{16{stage2_context[1:0] == 2'd3}},
                    {16{stage2_context[1:0] == 2'd2}},
                    {16{stage2_context[1:0] == 2'd1}},
                    {16{stage2_context[1:0] == 2'd0}}};
    end
  end

  assign write_data = {4{write_probability}};

  oce_regfile_128x64 context_store (
    .core_clk      (core_clk),
    .scan_en       (scan_en),
    .read_enable   (read_enable),
    .read_address  (bin_context[8:2]),
    .read_data     (read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // stage 1: read in flight
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= accept;
    end
  end

  always_ff @(posedge core_clk) begin
    stage1_value <= bin_value;
    stage1_context <= bin_context;
    stage1_equiprobable <= bin_equiprobable;
    stage1_flush <= bin_flush;
  end

  // probability select and bypass
  always_comb begin
    case (stage1_context[1:0])
      2'd0: stored_probability = read_data[15:0];
      2'd1: stored_probability = read_data[31:16];
      2'd2: stored_probability = read_data[47:32];
      default: stored_probability = read_data[63:48];
    endcase
  end

  // the word read misses two updates: the bin coding now writes at the next
  // edge, and the bin before it wrote at the edge of this read
  assign hit_stage2 = stage2_update & (stage2_context == stage1_context);
  assign hit_written = written_valid & (written_context == stage1_context);

  always_comb begin
    if (stage1_equiprobable) begin
      probability = 16'h8000;
    end else if (hit_stage2) begin
      probability = next_probability;
    end else if (hit_written) begin
      probability = written_probability;
    end else begin
      probability = stored_probability;
    end
  end

  // multiplier factors for m = (q >> 6) | 1
  // a 1 codes range - bound, which is ((range >> 16) * (1024 - m) << 6) + (range & 0xFFFF),
  // so the range needs one product for either value; 1024 - m of an odd m is m
  // with bits 9:1 inverted, and bit 0 of the range factor is always 1
  assign range_factor = probability[15:7] ^ {9{stage1_value}};
  assign low_factor = (stage1_valid & stage1_value & ~stage1_flush) ? {probability[15:7], 1'b1} : 10'd0;

  // stage 2: coding
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      stage2_bin <= 1'b0;
      stage2_update <= 1'b0;
      stage2_flush <= 1'b0;
    end else begin
      stage2_bin <= stage1_valid & ~stage1_flush;
      stage2_update <= stage1_valid & ~stage1_flush & ~stage1_equiprobable;
      stage2_flush <= stage1_valid & stage1_flush;
    end
  end

  always_ff @(posedge core_clk) begin
    stage2_value <= stage1_value;
    stage2_context <= stage1_context;
    stage2_probability <= probability;
    stage2_range_factor <= range_factor;
    stage2_low_factor <= low_factor;
  end

  // probability update as one addition
  // a 1 takes q + ~(q >> 4) + 1, a 0 takes q + ~q[15:4] plus 1 when q[3:0] is zero,
  // which equals q + ((65536 - q) >> 4)
  assign probability_step = {{4{stage2_value}}, ~stage2_probability[15:4]};
  assign probability_carry = stage2_value | (stage2_probability[3:0] == 4'd0);

  oce_prefix_adder #(
    .WIDTH (16)
  ) probability_adder (
    .a        (stage2_probability),
    .b        (probability_step),
    .carry_in (probability_carry),
    .sum      (next_probability)
  );

  // last write, for the read that meets it at the same edge
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= stage2_update;
    end
  end

  always_ff @(posedge core_clk) begin
    written_context <= stage2_context;
    written_probability <= next_probability;
  end

  // range and low hold the coded values, and the shift that renormalizes them
  // is applied when they are next read, so that it stays out of the adders
  always_comb begin
    case (range_shift)
      2'd1: range_normal = {range[23:0], 8'd0};
      2'd2: range_normal = {range[15:0], 16'd0};
      default: range_normal = range;
    endcase
  end

  always_comb begin
    case (low_shift)
      2'd1: low_normal = {1'b0, low[23:0], 8'd0};
      2'd2: low_normal = {1'b0, low[15:0], 16'd0};
      default: low_normal = low;
    endcase
  end

  // range update
  assign range_remainder = stage2_value ? range_normal[15:6] : 10'd0;

  oce_carry_save_multiplier #(
    .WIDTH (26),
    .SHIFT (0)
  ) range_multiplier (
    .multiplicand (range_normal[31:16]),
    .multiplier   ({stage2_range_factor, 1'b1}),
    .addend       ({16'd0, range_remainder}),
    .sum_row      (range_sum_row),
    .carry_row    (range_carry_row)
  );

  oce_prefix_adder #(
    .WIDTH (26)
  ) range_adder (
    .a        (range_sum_row),
    .b        (range_carry_row),
    .carry_in (1'b0),
    .sum      (range_product)
  );

  assign coded_range = {range_product, stage2_value ? range_normal[5:0] : 6'd0};

  always_comb begin
    if (coded_range[31:16] == 16'd0) begin
      coded_shift = 2'd2;
    end else if (coded_range[31:24] == 8'd0) begin
      coded_shift = 2'd1;
    end else begin
      coded_shift = 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep) begin
      range <= 32'hFFFF_FFFF;
      range_shift <= 2'd0;
    end else if (stage2_bin) begin
      range <= coded_range;
      range_shift <= coded_shift;
    end
  end

  // low update, the factor is zero for a 0, a flush and an empty stage
  oce_carry_save_multiplier #(
    .WIDTH (33),
    .SHIFT (6)
  ) low_multiplier (
    .multiplicand (range_normal[31:16]),
    .multiplier   (stage2_low_factor),
    .addend       (low_normal),
    .sum_row      (low_sum_row),
    .carry_row    (low_carry_row)
  );

  oce_prefix_adder #(
    .WIDTH (33)
  ) low_adder (
    .a        (low_sum_row),
    .b        (low_carry_row),
    .carry_in (1'b0),
    .sum      (coded_low)
  );

  // flush: two shifts, two shifts, then the fifth shift with the end mark
  always_comb begin
    if (stage2_bin) begin
      next_low_shift = coded_shift;
    end else if (stage2_flush || flush_step == 2'd1) begin
      next_low_shift = 2'd2;
    end else if (flush_step == 2'd2) begin
      next_low_shift = 2'd1;
    end else begin
      next_low_shift = 2'd0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (sweep) begin
      low <= 33'd0;
    end else begin
      low <= coded_low;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      low_shift <= 2'd0;
      ev_end <= 1'b0;
    end else begin
      low_shift <= next_low_shift;
      ev_end <= flush_step == 2'd2;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      flushing <= 1'b0;
      flush_step <= 2'd0;
    end else begin
      if (accept & bin_flush) begin
        flushing <= 1'b1;
      end else if (flush_step == 2'd2) begin
        flushing <= 1'b0;
      end
      if (stage2_flush) begin
        flush_step <= 2'd1;
      end else if (flush_step == 2'd1) begin
        flush_step <= 2'd2;
      end else begin
        flush_step <= 2'd0;
      end
    end
  end

  // shift events, read from the registers that hold the pending shifts
  assign ev_valid = low_shift != 2'd0;
  assign ev_count = low_shift;
  assign ev_carry = low[32];
  assign ev_byte0 = low[31:24];
  assign ev_byte1 = low[23:16];

  assign bin_coded = stage2_bin;

endmodule
