module oce_lane (
  input  logic        core_clk,
  input  logic        array_clk,
  input  logic        core_rst_n,
  input  logic        node_valid,
  output logic        node_ready,
  input  logic [63:0] node_data,
  output logic        code_valid,
  input  logic        code_ready,
  output logic [31:0] code_data,
  output logic        code_last,
  output logic [1:0]  code_bytes,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        sts_valid,
  output logic        sts_error,
  output logic [31:0] sts_rdata,
  input  logic        scan_en,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  // slice control
  logic        enable;
  logic        slice_done;
  logic        sweep;
  logic [7:0]  sweep_addr;
  logic        node_accepted;
  logic [3:0]  lane_status;

  // node input to prefetch
  logic        word_valid;
  logic        word_ready;
  logic [57:0] word_data;

  // prefetch and angular
  logic        pipe_advance;
  logic [13:0] centre_x;
  logic [13:0] centre_y;
  logic [13:0] centre_z;
  logic [3:0]  node_depth;

  // node records
  logic        pf_valid;
  logic        pf_ready;
  logic [7:0]  pf_occupancy;
  logic [3:0]  pf_depth;
  logic        pf_last;
  logic        pf_direct;
  logic        pf_direct_eligible;
  logic        pf_dup;
  logic [13:0] pf_point_x;
  logic [13:0] pf_point_y;
  logic [13:0] pf_point_z;
  logic [13:0] pf_origin_x;
  logic [13:0] pf_origin_y;
  logic [13:0] pf_origin_z;
  logic [8:0]  pf_index_x;
  logic [8:0]  pf_index_y;
  logic [8:0]  pf_index_z;
  logic [1:0]  pf_angular;

  // planar to bin sequencer
  logic        nd_valid;
  logic        nd_ready;
  logic [16:0] nd_bins;
  logic [7:0]  nd_occupancy;
  logic [2:0]  nd_planar;
  logic [2:0]  nd_position;
  logic [3:0]  nd_depth;
  logic [1:0]  nd_angular;
  logic [5:0]  nd_tracker;
  logic [8:0]  nd_plane;
  logic        nd_dup;
  logic [13:0] nd_point_x;
  logic [13:0] nd_point_y;
  logic [13:0] nd_point_z;

  // bins
  logic        bin_valid;
  logic        bin_ready;
  logic        bin_value;
  logic [8:0]  bin_context;
  logic        bin_equiprobable;
  logic        bin_flush;
  logic        bin_coded;

  // shift events
  logic        ev_valid;
  logic [1:0]  ev_count;
  logic        ev_carry;
  logic [7:0]  ev_byte0;
  logic [7:0]  ev_byte1;
  logic        ev_end;
  logic        pk_almost_full;

  // output port and parameters
  logic        packer_valid;
  logic        word_moved;
  logic [13:0] x0;
  logic [13:0] y0;
  logic [13:0] z0;
  logic [6:0]  nl;
  logic [3:0]  dmin;
  logic [7:0]  pth;
  logic        table_we;
  logic [5:0]  table_addr;
  logic [15:0] table_wdata;
  logic        table_read;
  logic [5:0]  table_raddr;
  logic [15:0] table_rdata;
  logic [11:0] unused_scan;

  // chains are stitched in the netlist
  assign scan_out = 12'd0;
  assign unused_scan = scan_in;

  oce_node_input u_node_input (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .node_valid    (node_valid),
    .node_ready    (node_ready),
    .node_data     (node_data),
    .enable        (enable),
    .slice_done    (slice_done),
    .word_valid    (word_valid),
    .word_ready    (word_ready),
    .word_data     (word_data),
    .sweep         (sweep),
    .sweep_addr    (sweep_addr),
    .node_accepted (node_accepted),
    .lane_status   (lane_status)
  );

  oce_prefetch u_prefetch (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .dmin               (dmin),
    .table_read         (table_read),
    .pipe_advance       (pipe_advance),
    .centre_x           (centre_x),
    .centre_y           (centre_y),
    .centre_z           (centre_z),
    .node_depth         (node_depth),
    .pf_valid           (pf_valid),
    .pf_ready           (pf_ready),
    .pf_occupancy       (pf_occupancy),
    .pf_depth           (pf_depth),
    .pf_last            (pf_last),
    .pf_direct          (pf_direct),
    .pf_direct_eligible (pf_direct_eligible),
    .pf_dup             (pf_dup),
    .pf_point_x         (pf_point_x),
    .pf_point_y         (pf_point_y),
    .pf_point_z         (pf_point_z),
    .pf_origin_x        (pf_origin_x),
    .pf_origin_y        (pf_origin_y),
    .pf_origin_z        (pf_origin_z),
    .pf_index_x         (pf_index_x),
    .pf_index_y         (pf_index_y),
    .pf_index_z         (pf_index_z)
  );

  oce_angular u_angular (
    .core_clk    (core_clk),
    .array_clk   (array_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .pipe_advance (pipe_advance),
    .centre_x    (centre_x),
    .centre_y    (centre_y),
    .centre_z    (centre_z),
    .node_depth  (node_depth),
    .x0          (x0),
    .y0          (y0),
    .z0          (z0),
    .nl          (nl),
    .angular     (pf_angular),
    .table_we    (table_we),
    .table_addr  (table_addr),
    .table_wdata (table_wdata),
    .table_read  (table_read),
    .table_raddr (table_raddr),
    .table_rdata (table_rdata)
  );

  oce_planar u_planar (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .scan_en            (scan_en),
    .sweep              (sweep),
    .sweep_addr         (sweep_addr),
    .pth                (pth),
    .pf_valid           (pf_valid),
    .pf_ready           (pf_ready),
    .pf_occupancy       (pf_occupancy),
    .pf_depth           (pf_depth),
    .pf_last            (pf_last),
    .pf_direct          (pf_direct),
    .pf_direct_eligible (pf_direct_eligible),
    .pf_dup             (pf_dup),
    .pf_point_x         (pf_point_x),
    .pf_point_y         (pf_point_y),
    .pf_point_z         (pf_point_z),
    .pf_origin_x        (pf_origin_x),
    .pf_origin_y        (pf_origin_y),
    .pf_origin_z        (pf_origin_z),
    .pf_index_x         (pf_index_x),
    .pf_index_y         (pf_index_y),
    .pf_index_z         (pf_index_z),
    .pf_angular         (pf_angular),
    .nd_valid           (nd_valid),
    .nd_ready           (nd_ready),
    .nd_bins            (nd_bins),
    .nd_occupancy       (nd_occupancy),
    .nd_planar          (nd_planar),
    .nd_position        (nd_position),
    .nd_depth           (nd_depth),
    .nd_angular         (nd_angular),
    .nd_tracker         (nd_tracker),
    .nd_plane           (nd_plane),
    .nd_dup             (nd_dup),
    .nd_point_x         (nd_point_x),
    .nd_point_y         (nd_point_y),
    .nd_point_z         (nd_point_z)
  );

  oce_bin_sequencer u_bin_sequencer (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .nd_valid         (nd_valid),
    .nd_ready         (nd_ready),
    .nd_bins          (nd_bins),
    .nd_occupancy     (nd_occupancy),
    .nd_planar        (nd_planar),
    .nd_position      (nd_position),
    .nd_depth         (nd_depth),
    .nd_angular       (nd_angular),
    .nd_tracker       (nd_tracker),
    .nd_plane         (nd_plane),
    .nd_dup           (nd_dup),
    .nd_point_x       (nd_point_x),
    .nd_point_y       (nd_point_y),
    .nd_point_z       (nd_point_z),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_value        (bin_value),
    .bin_context      (bin_context),
    .bin_equiprobable (bin_equiprobable),
    .bin_flush        (bin_flush)
  );

  oce_coder u_coder (
    .core_clk         (core_clk),
    .core_rst_n       (core_rst_n),
    .scan_en          (scan_en),
    .sweep            (sweep),
    .sweep_addr       (sweep_addr[6:0]),
    .bin_valid        (bin_valid),
    .bin_ready        (bin_ready),
    .bin_value        (bin_value),
    .bin_context      (bin_context),
    .bin_equiprobable (bin_equiprobable),
    .bin_flush        (bin_flush),
    .bin_coded        (bin_coded),
    .ev_valid         (ev_valid),
    .ev_count         (ev_count),
    .ev_carry         (ev_carry),
    .ev_byte0         (ev_byte0),
    .ev_byte1         (ev_byte1),
    .ev_end           (ev_end),
    .pk_almost_full   (pk_almost_full)
  );

  oce_packer u_packer (
    .core_clk       (core_clk),
    .array_clk      (array_clk),
    .core_rst_n     (core_rst_n),
    .scan_en        (scan_en),
    .sweep          (sweep),
    .ev_valid       (ev_valid),
    .ev_count       (ev_count),
    .ev_carry       (ev_carry),
    .ev_byte0       (ev_byte0),
    .ev_byte1       (ev_byte1),
    .ev_end         (ev_end),
    .pk_almost_full (pk_almost_full),
    .code_valid     (packer_valid),
    .code_ready     (code_ready),
    .code_data      (code_data),
    .code_last      (code_last),
    .code_bytes     (code_bytes),
    .slice_done     (slice_done)
  );

  assign code_valid = packer_valid;
  assign word_moved = code_valid & code_ready;

  oce_lane_regs u_lane_regs (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .sts_valid     (sts_valid),
    .sts_error     (sts_error),
    .sts_rdata     (sts_rdata),
    .lane_status   (lane_status),
    .node_accepted (node_accepted),
    .bin_coded     (bin_coded),
    .word_moved    (word_moved),
    .slice_done    (slice_done),
    .enable        (enable),
    .x0            (x0),
    .y0            (y0),
    .z0            (z0),
    .nl            (nl),
    .dmin          (dmin),
    .pth           (pth),
    .table_we      (table_we),
    .table_addr    (table_addr),
    .table_wdata   (table_wdata),
    .table_read    (table_read),
    .table_raddr   (table_raddr),
    .table_rdata   (table_rdata)
  );

endmodule
