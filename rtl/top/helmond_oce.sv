module helmond_oce #(
  parameter int LANES = 2
) (
  input  logic [LANES-1:0]    node_valid,
  output logic [LANES-1:0]    node_ready,
  input  logic [64*LANES-1:0] node_data,
  output logic [LANES-1:0]    code_valid,
  input  logic [LANES-1:0]    code_ready,
  output logic [32*LANES-1:0] code_data,
  output logic [LANES-1:0]    code_last,
  output logic [2*LANES-1:0]  code_bytes,
  input  logic                core_clk,
  input  logic                core_rst_n,
  input  logic                hclk,
  input  logic                hresetn,
  input  logic                hsel,
  input  logic [15:0]         haddr,
  input  logic [1:0]          htrans,
  input  logic                hwrite,
  input  logic [2:0]          hsize,
  input  logic [31:0]         hwdata,
  input  logic                hready,
  output logic [31:0]         hrdata,
  output logic                hreadyout,
  output logic                hresp,
  input  logic                scan_clk_0,
  input  logic                scan_clk_1,
  input  logic                scan_clk_2,
  input  logic                test_mode,
  input  logic                scan_en,
  input  logic [23:0]         scan_in,
  output logic [23:0]         scan_out
);

  logic shift;
  logic [2:0] scan_clock;
  logic shared_clock;
  logic shared_reset_n;
  logic bus_test_clock;
  logic bus_clock;

  logic [LANES-1:0] lane_node_ready;
  logic [LANES-1:0] lane_code_valid;
  logic [23:0] chain_end;

  logic lane_request;
  logic [1:0] lane_index;
  logic [7:0] lane_offset;
  logic lane_write;
  logic lane_response;
  logic lane_error;
  logic [31:0] lane_rdata;

  logic [LANES-1:0] cfg_valid;
  logic cfg_write;
  logic [7:0] cfg_addr;
  logic [31:0] cfg_wdata;
  logic [LANES-1:0] sts_valid;
  logic [LANES-1:0] sts_error;
  logic [32*LANES-1:0] sts_rdata;

  assign shift = test_mode & scan_en;
  assign scan_clock = {scan_clk_2, scan_clk_1, scan_clk_0};

  // shared registers in the core_clk domain
  oce_clock_mux u_shared_clock_mux (
    .clock_0(core_clk),
    .clock_1(scan_clk_0),
    .select(shift),
    .clock_out(shared_clock)
  );

  oce_reset_sync u_shared_reset_sync (
    .clock(shared_clock),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(shared_reset_n)
  );

  // hclk domain: hclk in func, scan_clk_0 in shift, core_clk in capture
  oce_clock_mux u_bus_test_clock_mux (
    .clock_0(core_clk),
    .clock_1(scan_clk_0),
    .select(shift),
    .clock_out(bus_test_clock)
  );

  oce_clock_mux u_bus_clock_mux (
    .clock_0(hclk),
    .clock_1(bus_test_clock),
    .select(test_mode),
    .clock_out(bus_clock)
  );

  // lanes
  // With two lanes, chains 8 to 11 of each lane run on its array_clk pin and
  // shift in group 2, so every group has eight chains of equal length.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;
    logic array_clock;
    logic lane_reset_n;
    logic [11:0] lane_scan_in;
    logic [11:0] lane_scan_out;

    oce_clock_mux u_clock_mux (
      .clock_0(core_clk),
      .clock_1(scan_clock[lane]),
      .select(shift),
      .clock_out(lane_clock)
    );

    oce_clock_mux u_array_clock_mux (
      .clock_0(core_clk),
      .clock_1(scan_clock[LANES == 2 ? 2 : lane]),
      .select(shift),
      .clock_out(array_clock)
    );

    assign lane_scan_in[7:0] = scan_in[8*lane +: 8];
    assign chain_end[8*lane +: 8] = lane_scan_out[7:0];

    if (LANES == 2) begin : g_group_2
      assign lane_scan_in[11:8] = scan_in[16 + 4*lane +: 4];
      assign chain_end[16 + 4*lane +: 4] = lane_scan_out[11:8];
    end else begin : g_own_group
      assign lane_scan_in[11:8] = 4'b0000;
    end

    oce_reset_sync u_reset_sync (
      .clock(lane_clock),
      .reset_in_n(core_rst_n),
      .test_mode(test_mode),
      .reset_out_n(lane_reset_n)
    );

    oce_lane u_lane (
      .core_clk(lane_clock),
      .array_clk(array_clock),
      .core_rst_n(lane_reset_n),
      .node_valid(node_valid[lane]),
      .node_ready(lane_node_ready[lane]),
      .node_data(node_data[64*lane +: 64]),
      .code_valid(lane_code_valid[lane]),
      .code_ready(code_ready[lane]),
      .code_data(code_data[32*lane +: 32]),
      .code_last(code_last[lane]),
      .code_bytes(code_bytes[2*lane +: 2]),
      .cfg_valid(cfg_valid[lane]),
      .cfg_write(cfg_write),
      .cfg_addr(cfg_addr),
      .cfg_wdata(cfg_wdata),
      .sts_valid(sts_valid[lane]),
      .sts_error(sts_error[lane]),
      .sts_rdata(sts_rdata[32*lane +: 32]),
      .scan_en(scan_en),
      .scan_in(lane_scan_in),
      .scan_out(lane_scan_out)
    );
  end

  // the raw reset closes the handshakes at once, ahead of the lanes' own reset
  assign node_ready = lane_node_ready & {LANES{core_rst_n}};
  assign code_valid = lane_code_valid & {LANES{core_rst_n}};

  // the shared segments and lockup latches are stitched in after synthesis
  assign scan_out = chain_end & {24{test_mode}};

  // register access
  oce_ahb_slave #(
    .LANES(LANES)
  ) u_ahb_slave (
    .hclk(bus_clock),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .lane_request(lane_request),
    .lane_index(lane_index),
    .lane_offset(lane_offset),
    .lane_write(lane_write),
    .lane_response(lane_response),
    .lane_error(lane_error),
    .lane_rdata(lane_rdata)
  );

  oce_bridge #(
    .LANES(LANES)
  ) u_bridge (
    .hclk(bus_clock),
    .hresetn(hresetn),
    .request(lane_request),
    .request_lane(lane_index),
    .request_offset(lane_offset),
    .request_write(lane_write),
    .request_wdata(hwdata),
    .response(lane_response),
    .response_error(lane_error),
    .response_rdata(lane_rdata),
    .core_clk(shared_clock),
    .core_rst_n(shared_reset_n),
    .cfg_valid(cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .sts_valid(sts_valid),
    .sts_error(sts_error),
    .sts_rdata(sts_rdata)
  );

endmodule
