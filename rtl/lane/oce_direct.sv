module oce_direct (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        step,
  input  logic [3:0]  depth,
  input  logic        dup,
  input  logic [13:0] point_x,
  input  logic [13:0] point_y,
  input  logic [13:0] point_z,
  output logic        bin_value,
  output logic [8:0]  bin_context,
  output logic        bin_equiprobable,
  output logic        bin_final
);

  logic       position_phase;
  logic [3:0] bit_index;
  logic [1:0] axis;

  // dup bin first, then x, y, z at each bit from bit 13-d down to bit 0
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      position_phase <= 1'b0;
    end else if (step) begin
      position_phase <= ~bin_final;
    end
  end

  always_ff @(posedge core_clk) begin
    if (step) begin
      if (!position_phase) begin
        bit_index <= 4'd13 - depth;
        axis <= 2'd0;
      end else if (axis == 2'd2) begin
        bit_index <= bit_index - 4'd1;
        axis <= 2'd0;
      end else begin
        axis <= axis + 2'd1;
      end
    end
  end

  assign bin_final = position_phase & (bit_index == 4'd0) & (axis == 2'd2);

  always_comb begin
    if (!position_phase) begin
      bin_value = dup;
    end else if (axis == 2'd0) begin
      bin_value = point_x[bit_index];
    end else if (axis == 2'd1) begin
      bin_value = point_y[bit_index];
    end else begin
      bin_value = point_z[bit_index];
    end
  end

  assign bin_context = position_phase ? 9'd0 : 9'd208;
  assign bin_equiprobable = position_phase;

endmodule
