module oce_prefetch (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        word_valid,
  output logic        word_ready,
  input  logic [57:0] word_data,
  input  logic [3:0]  dmin,
  input  logic        table_read,
  output logic        pipe_advance,
  output logic [13:0] centre_x,
  output logic [13:0] centre_y,
  output logic [13:0] centre_z,
  output logic [3:0]  node_depth,
  output logic        pf_valid,
  input  logic        pf_ready,
  output logic [7:0]  pf_occupancy,
  output logic [3:0]  pf_depth,
  output logic        pf_last,
  output logic        pf_direct,
  output logic        pf_direct_eligible,
  output logic        pf_dup,
  output logic [13:0] pf_point_x,
  output logic [13:0] pf_point_y,
  output logic [13:0] pf_point_z,
  output logic [13:0] pf_origin_x,
  output logic [13:0] pf_origin_y,
  output logic [13:0] pf_origin_z,
  output logic [8:0]  pf_index_x,
  output logic [8:0]  pf_index_y,
  output logic [8:0]  pf_index_z
);

  localparam int STAGES = 13;

  logic              output_free;
  logic              advance;
  logic [STAGES:0]   valid;
  logic              pipe_clk;
  logic [57:0]       word_rank [1:STAGES-1];
  logic [13:0]       front_mask;
  logic [13:0]       front_half;
  logic [57:0]       word_out;
  logic [3:0]        depth_out;
  logic [13:0]       point_x;
  logic [13:0]       point_y;
  logic [13:0]       point_z;
  logic [13:0]       origin_mask;
  logic [3:0]        low_bits;
  logic [4:0]        unit_x;
  logic [4:0]        unit_y;
  logic [3:0]        unit_z;
  logic              eligible;

  // pipeline control
  // every rank moves together, so bubbles stay in place while the output is held
  // a laser table read borrows the search's group multiplexers, so nothing moves in that cycle
  assign output_free = pf_ready | ~pf_valid;
  assign advance = output_free & ~table_read;
  assign word_ready = advance;
  assign valid[0] = word_valid;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      valid[STAGES:1] <= '0;
    end else if (advance) begin
      valid[STAGES:1] <= valid[STAGES-1:0];
    end else if (pf_ready) begin
      valid[STAGES] <= 1'b0;
    end
  end

  assign pf_valid = valid[STAGES];

  // the data ranks are clocked only while something in the pipeline can move
  assign pipe_advance = advance & (|valid[STAGES-1:0]);

  oce_clock_gate u_gate (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .enable     (pipe_advance),
    .gated_clk  (pipe_clk)
  );

  // node centre for the laser search
  assign node_depth = word_data[53:50];
  assign front_mask = 14'h3FFF << (5'd14 - {1'b0, node_depth});
  assign front_half = 14'h2000 >> node_depth;
  assign centre_x = (word_data[21:8] & front_mask) | front_half;
  assign centre_y = (word_data[35:22] & front_mask) | front_half;
  assign centre_z = (word_data[49:36] & front_mask) | front_half;

  // word delay, matched to the laser search
  always_ff @(posedge pipe_clk) begin
    word_rank[1] <= word_data;
    for (int i = 2; i < STAGES; i++) begin
      word_rank[i] <= word_rank[i-1];
    end
  end

  // node record
  assign word_out = word_rank[STAGES-1];
  assign depth_out = word_out[53:50];
  assign point_x = word_out[21:8];
  assign point_y = word_out[35:22];
  assign point_z = word_out[49:36];
  assign origin_mask = 14'h3FFF << (5'd14 - {1'b0, depth_out});
  assign low_bits = 4'd14 - depth_out;
  assign unit_x = 5'(point_x >> low_bits);
  assign unit_y = 5'(point_y >> low_bits);
  assign unit_z = 4'(point_z >> low_bits);
  assign eligible = word_out[56] && depth_out >= dmin;

  always_ff @(posedge pipe_clk) begin
    pf_occupancy <= word_out[7:0];
    pf_depth <= depth_out;
    pf_last <= word_out[57];
    pf_direct <= eligible & word_out[54];
    pf_direct_eligible <= eligible;
    pf_dup <= word_out[55];
    pf_point_x <= point_x;
    pf_point_y <= point_y;
    pf_point_z <= point_z;
    pf_origin_x <= point_x & origin_mask;
    pf_origin_y <= point_y & origin_mask;
    pf_origin_z <= point_z & origin_mask;
    pf_index_x <= {unit_y[4:0], unit_z[3:0]};
    pf_index_y <= {unit_x[4:0], unit_z[3:0]};
    pf_index_z <= {unit_x[4:0], unit_y[3:0]};
  end

endmodule
