module oce_planar (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,

  input  logic        sweep,
  input  logic [7:0]  sweep_addr,
  input  logic [7:0]  pth,

  input  logic        pf_valid,
  output logic        pf_ready,
  input  logic [7:0]  pf_occupancy,
  input  logic [3:0]  pf_depth,
  input  logic        pf_last,
  input  logic        pf_direct,
  input  logic        pf_direct_eligible,
  input  logic        pf_dup,
  input  logic [13:0] pf_point_x,
  input  logic [13:0] pf_point_y,
  input  logic [13:0] pf_point_z,
  input  logic [13:0] pf_origin_x,
  input  logic [13:0] pf_origin_y,
  input  logic [13:0] pf_origin_z,
  input  logic [8:0]  pf_index_x,
  input  logic [8:0]  pf_index_y,
  input  logic [8:0]  pf_index_z,
  input  logic [1:0]  pf_angular,

  output logic        nd_valid,
  input  logic        nd_ready,
  output logic [16:0] nd_bins,
  output logic [7:0]  nd_occupancy,
  output logic [2:0]  nd_planar,
  output logic [2:0]  nd_position,
  output logic [3:0]  nd_depth,
  output logic [1:0]  nd_angular,
  output logic [5:0]  nd_tracker,
  output logic [8:0]  nd_plane,
  output logic        nd_dup,
  output logic [13:0] nd_point_x,
  output logic [13:0] nd_point_y,
  output logic [13:0] nd_point_z
);

  localparam int DESCRIPTOR_WIDTH = 95;

  logic [2:0][13:0] pf_point;
  logic [2:0][13:0] pf_origin;
  logic [2:0][8:0]  pf_index;
  logic [2:0]       pf_planar;
  logic [2:0]       pf_position;

  logic             issue;
  logic             loop_busy;
  logic             queue_room;
  logic             read_valid;
  logic             compare_valid;

  logic [7:0]       node_occupancy;
  logic [3:0]       node_depth;
  logic             node_last;
  logic             node_direct;
  logic             node_direct_eligible;
  logic             node_dup;
  logic [1:0]       node_angular;
  logic [2:0]       node_planar;
  logic [2:0]       node_plane_position;
  logic [2:0][13:0] node_position;
  logic [2:0][7:0]  node_word;
  logic [2:0]       node_half;

  logic [2:0]       sram_ce;
  logic [2:0]       sram_we;
  logic [2:0][7:0]  sram_addr;
  logic [2:0][31:0] sram_wdata;
  logic [2:0][31:0] sram_rdata;
  logic [2:0]       bypass_hit;
  logic [2:0][31:0] read_word;
  logic [2:0][15:0] entry;
  logic [2:0][15:0] other_entry;

  logic [2:0][31:0] writeback_word;
  logic [2:0][7:0]  writeback_addr;
  logic [2:0]       writeback_valid;
  logic [2:0]       writeback_pending;

  logic [2:0][7:0]  tracker;
  logic [2:0][7:0]  tracker_next;
  logic [2:0]       eligible;

  logic [2:0][31:0] merged_word;
  logic [2:0]       write;
  logic [14:0]      size_bit;
  logic [14:0]      below_size;
  logic [14:0]      above_size;
  logic [2:0][14:0] difference;
  logic [2:0]       far;
  logic [2:0][2:0]  plane;
  logic [7:0]       excluded;
  logic [7:0]       last_child;
  logic             last_inferred;
  logic [7:0]       child_coded;
  logic [16:0]      node_bins;

  logic [DESCRIPTOR_WIDTH-1:0] descriptor;
  logic [DESCRIPTOR_WIDTH-1:0] head_descriptor;
  logic                        queue_full;

  assign pf_point[0] = pf_point_x;
  assign pf_point[1] = pf_point_y;
  assign pf_point[2] = pf_point_z;
  assign pf_origin[0] = pf_origin_x;
  assign pf_origin[1] = pf_origin_y;
  assign pf_origin[2] = pf_origin_z;
  assign pf_index[0] = pf_index_x;
  assign pf_index[1] = pf_index_y;
  assign pf_index[2] = pf_index_z;

  // planarity from the occupancy byte
  assign pf_planar[0] = (pf_occupancy & 8'hF0) == 8'h00 || (pf_occupancy & 8'h0F) == 8'h00;
  assign pf_planar[1] = (pf_occupancy & 8'hCC) == 8'h00 || (pf_occupancy & 8'h33) == 8'h00;
  assign pf_planar[2] = (pf_occupancy & 8'hAA) == 8'h00 || (pf_occupancy & 8'h55) == 8'h00;
  assign pf_position[0] = (pf_occupancy & 8'h0F) == 8'h00;
  assign pf_position[1] = (pf_occupancy & 8'h33) == 8'h00;
  assign pf_position[2] = (pf_occupancy & 8'h55) == 8'h00;

  // node issue
  // Reads are at least two cycles apart, so the write-back register cannot
  // change between a node's read-data and compare cycles, and a read never
  // meets a write-back on the port.
  assign loop_busy = read_valid | (|writeback_pending);

  // A read is issued only when the node queue will take the node, counting
  // the node in its compare cycle, so the loop never stops inside a node.
  assign queue_room = ~queue_full & ~(nd_valid & compare_valid);
  assign pf_ready = ~sweep & queue_room & ~loop_busy;
  assign issue = pf_valid & pf_ready;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      read_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      read_valid <= issue;
      compare_valid <= read_valid;
    end
  end

  // A direct-coded node needs its point and no origin, and every other node
  // the reverse, so one field carries both.
  always_ff @(posedge core_clk) begin
    if (issue) begin
      node_occupancy <= pf_occupancy;
      node_depth <= pf_depth;
      node_last <= pf_last;
      node_direct <= pf_direct;
      node_direct_eligible <= pf_direct_eligible;
      node_dup <= pf_dup;
      node_angular <= pf_angular;
      node_planar <= pf_planar;
      node_plane_position <= pf_position;
      node_position <= pf_direct ? pf_point : pf_origin;
    end
  end

  // Distance above the node size, |origin - coordinate| > S with S = 2**k,
  // taken from one subtraction and masks of k. A negative difference is
  // tested through its complement, which equals |difference| - 1.
  assign size_bit = 15'd1 << (4'd14 - node_depth);
  assign below_size = size_bit - 15'd1;
  assign above_size = ~(below_size | size_bit);

  // planar buffers
  for (genvar a = 0; a < 3; a++) begin : buffer

    always_ff @(posedge core_clk) begin
      if (issue) begin
        node_word[a] <= pf_index[a][8:1];
        node_half[a] <= pf_index[a][0];
      end
    end

    assign sram_ce[a] = sweep | writeback_pending[a] | issue;
    assign sram_we[a] = sweep | writeback_pending[a];
    assign sram_addr[a] = sweep ? sweep_addr : (writeback_pending[a] ? writeback_addr[a] : pf_index[a][8:1]);
    assign sram_wdata[a] = sweep ? 32'd0 : writeback_word[a];

    oce_sram_256x32 u_sram (
      .core_clk (core_clk),
      .scan_en  (scan_en),
      .ce       (sram_ce[a]),
      .we       (sram_we[a]),
      .addr     (sram_addr[a]),
      .wdata    (sram_wdata[a]),
      .rdata    (sram_rdata[a])
    );

    // read data with bypass
    // The match and the half are decided from registers while the macro is
    // read, so only two 2:1 multiplexers follow its output.
    assign bypass_hit[a] = writeback_valid[a] & (writeback_addr[a] == node_word[a]);
    assign read_word[a] = bypass_hit[a] ? writeback_word[a] : sram_rdata[a];

    always_ff @(posedge core_clk) begin
      entry[a] <= node_half[a] ? read_word[a][31:16] : read_word[a][15:0];
      other_entry[a] <= node_half[a] ? read_word[a][15:0] : read_word[a][31:16];
    end

    // compare
    assign difference[a] = {1'b0, node_position[a]} - {1'b0, entry[a][13:0]};
    assign far[a] = difference[a][14] ?
      (~difference[a] & (above_size | size_bit)) != 15'd0 :
      (difference[a] & above_size) != 15'd0 || ((difference[a] & size_bit) != 15'd0 && (difference[a] & below_size) != 15'd0);
    assign plane[a] = entry[a][15] ? 3'd1 + {1'b0, far[a], entry[a][14]} : 3'd0;

    // entry and tracker updates
    assign write[a] = compare_valid & ~node_direct & node_planar[a];
    assign merged_word[a] = node_half[a] ?
      {1'b1, node_plane_position[a], node_position[a], other_entry[a]} :
      {other_entry[a], 1'b1, node_plane_position[a], node_position[a]};
    assign tracker_next[a] = node_planar[a] ?
      tracker[a] + 8'((9'd256 - {1'b0, tracker[a]}) >> 4) :
      tracker[a] - 8'(({1'b0, tracker[a]} + 9'd15) >> 4);

    // write-back register
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || sweep) begin
        writeback_valid[a] <= 1'b0;
        writeback_pending[a] <= 1'b0;
      end else begin
        writeback_valid[a] <= writeback_valid[a] | write[a];
        writeback_pending[a] <= write[a];
      end
    end

    always_ff @(posedge core_clk) begin
      if (write[a]) begin
        writeback_word[a] <= merged_word[a];
        writeback_addr[a] <= node_word[a];
      end
    end

    // tracker
    always_ff @(posedge core_clk) begin
      if (!core_rst_n || sweep) begin
        tracker[a] <= 8'd128;
      end else if (compare_valid && !node_direct) begin
        tracker[a] <= tracker_next[a];
      end
    end

    // Eligibility is registered from the tracker. A tracker changes at the end
    // of a compare cycle and the next compare is at least two cycles later.
    always_ff @(posedge core_clk) begin
      eligible[a] <= tracker[a] >= pth;
    end

    // the compare sees the last write to its word
    latest_word: assert property (@(posedge core_clk) disable iff (!core_rst_n)
      !compare_valid || !writeback_valid[a] || writeback_addr[a] != node_word[a] ||
      (node_half[a] ? {entry[a], other_entry[a]} : {other_entry[a], entry[a]}) == writeback_word[a]);

  end

  // children left to code
  always_comb begin
    for (int c = 0; c < 8; c++) begin
      excluded[c] = 1'b0;
      for (int a = 0; a < 3; a++) begin
        if (eligible[a] && node_planar[a] && (c[2 - a] != node_plane_position[a])) begin
          excluded[c] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    last_child = 8'd0;
    for (int c = 0; c < 8; c++) begin
      if (!excluded[c]) begin
        last_child = 8'd1 << c;
      end
    end
  end

  assign last_inferred = (node_occupancy & ~excluded & ~last_child) == 8'd0;
  assign child_coded = ~excluded & ~(last_inferred ? last_child : 8'd0);

  // bins of the node, in coding order
  always_comb begin
    node_bins[0] = node_direct_eligible;
    node_bins[1] = node_direct;
    for (int a = 0; a < 3; a++) begin
      node_bins[2 + 2 * a] = ~node_direct & eligible[a];
      node_bins[3 + 2 * a] = ~node_direct & eligible[a] & node_planar[a];
    end
    node_bins[15:8] = node_direct ? 8'd0 : child_coded;
    node_bins[16] = node_last;
  end

  // node queue
  assign descriptor = {
    node_bins,
    node_occupancy,
    node_planar,
    node_plane_position,
    node_depth,
    node_angular,
    tracker[2][7:6],
    tracker[1][7:6],
    tracker[0][7:6],
    plane[2],
    plane[1],
    plane[0],
    node_dup,
    node_position[2],
    node_position[1],
    node_position[0]
  };

  oce_queue #(
    .WIDTH (DESCRIPTOR_WIDTH)
  ) u_node_queue (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .push       (compare_valid),
    .push_data  (descriptor),
    .pop        (nd_ready),
    .head_valid (nd_valid),
    .head_data  (head_descriptor),
    .full       (queue_full)
  );

  assign {
    nd_bins,
    nd_occupancy,
    nd_planar,
    nd_position,
    nd_depth,
    nd_angular,
    nd_tracker,
    nd_plane,
    nd_dup,
    nd_point_z,
    nd_point_y,
    nd_point_x
  } = head_descriptor;

  // A waiting node with room in the node queue is held by the loop only
  // within 4 cycles of the previous read, so the turnaround is at most 5.
  turnaround: assert property (@(posedge core_clk) disable iff (!core_rst_n)
    !(pf_valid && !sweep && queue_room && !issue) ||
    $past(issue, 1) || $past(issue, 2) || $past(issue, 3) || $past(issue, 4));

endmodule
