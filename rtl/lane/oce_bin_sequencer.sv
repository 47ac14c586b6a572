module oce_bin_sequencer (
  input  logic        core_clk,
  input  logic        core_rst_n,

  input  logic        nd_valid,
  output logic        nd_ready,
  input  logic [16:0] nd_bins,
  input  logic [7:0]  nd_occupancy,
  input  logic [2:0]  nd_planar,
  input  logic [2:0]  nd_position,
  input  logic [3:0]  nd_depth,
  input  logic [1:0]  nd_angular,
  input  logic [5:0]  nd_tracker,
  input  logic [8:0]  nd_plane,
  input  logic        nd_dup,
  input  logic [13:0] nd_point_x,
  input  logic [13:0] nd_point_y,
  input  logic [13:0] nd_point_z,

  output logic        bin_valid,
  input  logic        bin_ready,
  output logic        bin_value,
  output logic [8:0]  bin_context,
  output logic        bin_equiprobable,
  output logic        bin_flush
);

  // Each bit of nd_bins marks one bin of the node in coding order: the direct
  // flag, the direct-coded bins, flag and position for x, y and z, children 0
  // to 7 and the flush item. The direct-coded bits stay pending until the
  // direct unit gives its last bin.
  localparam int DIRECT_FLAG = 0;
  localparam int DIRECT_BINS = 1;
  localparam int FIRST_AXIS = 2;
  localparam int FIRST_CHILD = 8;
  localparam int FLUSH = 16;

  logic [16:0] coded;
  logic [16:0] pending;
  logic [16:0] select;
  logic [1:0]  ones;
  logic        advance;
  logic        direct_continues;
  logic        node_end;
  logic        queue_full;

  logic        direct_value;
  logic [8:0]  direct_context;
  logic        direct_equiprobable;
  logic        direct_final;

  logic        selected_value;
  logic [8:0]  selected_context;
  logic        selected_equiprobable;
  logic        selected_flush;

  // next bin of the node at the head of the node queue
  assign pending = nd_bins & ~coded;

  always_comb begin
    select = 17'd0;
    for (int k = 16; k >= 0; k--) begin
      if (pending[k]) begin
        select = 17'd1 << k;
      end
    end
  end

  assign advance = nd_valid & ~queue_full;
  assign direct_continues = select[DIRECT_BINS] & ~direct_final;
  assign node_end = advance & ((pending & ~select) == 17'd0) & ~direct_continues;
  assign nd_ready = node_end;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      coded <= 17'd0;
    end else if (node_end) begin
      coded <= 17'd0;
    end else if (advance && !direct_continues) begin
      coded <= coded | select;
    end
  end

  // occupied children coded so far, saturated at 3
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ones <= 2'd0;
    end else if (node_end) begin
      ones <= 2'd0;
    end else if (advance && (|(select[FIRST_CHILD +: 8] & nd_occupancy)) && ones != 2'd3) begin
      ones <= ones + 2'd1;
    end
  end

  oce_direct u_direct (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .step             (advance & select[DIRECT_BINS]),
    .depth            (nd_depth),
    .dup              (nd_dup),
    .point_x          (nd_point_x),
    .point_y          (nd_point_y),
    .point_z          (nd_point_z),
    .bin_value        (direct_value),
    .bin_context      (direct_context),
    .bin_equiprobable (direct_equiprobable),
    .bin_final        (direct_final)
  );

  // value and context of the selected bin
  always_comb begin
    selected_value = 1'b0;
    selected_context = 9'd0;
    selected_equiprobable = 1'b0;
    selected_flush = 1'b0;

    if (select[DIRECT_FLAG]) begin
      selected_value = nd_bins[DIRECT_BINS];
      selected_context = 9'd192 + {5'd0, nd_depth};
    end

    if (select[DIRECT_BINS]) begin
      selected_value = direct_value;
      selected_context = direct_context;
      selected_equiprobable = direct_equiprobable;
    end

    for (int a = 0; a < 3; a++) begin
      if (select[FIRST_AXIS + 2 * a]) begin
        selected_value = nd_planar[a];
        selected_context = 9'(32 + 4 * a) + {7'd0, nd_tracker[2 * a +: 2]};
      end
      if (select[FIRST_AXIS + 1 + 2 * a]) begin
        selected_value = nd_position[a];
        selected_context = 9'(64 + 32 * a) + {6'd0, nd_plane[3 * a +: 3]};
        if (a == 2) begin
          selected_context = selected_context + {4'd0, nd_angular, 3'd0};
        end
      end
    end

    for (int c = 0; c < 8; c++) begin
      if (select[FIRST_CHILD + c]) begin
        selected_value = nd_occupancy[c];
        selected_context = {4'd0, ones, nd_angular, 1'(c)};
      end
    end

    if (select[FLUSH]) begin
      selected_flush = 1'b1;
    end
  end

  // bin queue
  oce_queue #(
    .WIDTH (12)
  ) u_bin_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (advance),
    .push_data  ({selected_flush, selected_equiprobable, selected_context, selected_value}),
    .pop        (bin_valid & bin_ready),
    .head_valid (bin_valid),
    .head_data  ({bin_flush, bin_equiprobable, bin_context, bin_value}),
    .full       (queue_full)
  );

endmodule
