`timescale 1ns/1fs

`ifndef OCE_LANES
`define OCE_LANES 2
`endif
`ifndef OCE_TOP
`define OCE_TOP helmond_oce
`endif

module four_state_tb;

  localparam int LANES = `OCE_LANES;
  localparam int NODE_MAX = 1024;
  localparam int FAIL_LIMIT = 20;
  localparam int TRANSFER_LIMIT = 200;

  localparam realtime CORE_PERIOD = 1.1765;
  localparam realtime HCLK_PERIOD = 2.5;
  localparam realtime HCLK_OFFSET = 0.7371;
  localparam realtime DRIVE_DELAY = 0.1;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_STATUS = 16'h0004;
  localparam logic [15:0] ADDR_PARAMS = 16'h0010;
  localparam logic [15:0] ADDR_LASER_FIRST = 16'h0100;
  localparam logic [15:0] ADDR_LASER_LAST = 16'h01FC;
  localparam logic [15:0] ADDR_ID = 16'h1000;
  localparam logic [31:0] ID_VALUE = 32'h0CE0_0100;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] PARAMS_ALL_LASERS = 32'h00C0_0F40;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;

  initial begin
    #(HCLK_OFFSET);
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  // functional mode, every lane idle on the input and ready on the output
  logic [LANES-1:0]    node_valid = '0;
  logic [64*LANES-1:0] node_data = '0;
  logic [LANES-1:0]    code_ready = '1;
  logic                scan_clk_0 = 1'b0;
  logic                scan_clk_1 = 1'b0;
  logic                scan_clk_2 = 1'b0;
  logic                test_mode = 1'b0;
  logic                scan_en = 1'b0;
  logic [23:0]         scan_in = '0;

  logic        hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0]  htrans = 2'b00;
  logic        hwrite = 1'b0;
  logic [2:0]  hsize = 3'b010;
  logic [31:0] hwdata = '0;
  logic        bus_active = 1'b0;
  wire         hready;

  wire [LANES-1:0]    node_ready;
  wire [LANES-1:0]    code_valid;
  wire [32*LANES-1:0] code_data;
  wire [LANES-1:0]    code_last;
  wire [2*LANES-1:0]  code_bytes;
  wire [31:0]         hrdata;
  wire                hreadyout;
  wire                hresp;
  wire [23:0]         scan_out;

  // single slave, so the bus ready is the slave's own while a transfer is open
  assign hready = bus_active ? hreadyout : 1'b1;

  `OCE_TOP dut (
    .node_valid(node_valid),
    .node_ready(node_ready),
    .node_data(node_data),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_data(code_data),
    .code_last(code_last),
    .code_bytes(code_bytes),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .scan_clk_0(scan_clk_0),
    .scan_clk_1(scan_clk_1),
    .scan_clk_2(scan_clk_2),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // failure log
  int failures = 0;
  int edges_checked = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= FAIL_LIMIT) begin
      $display("FOUR_STATE FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // checks at every clock edge
  // The edge blocks read the values that stood before the edge, because the
  // design's registers are clocked a few delta cycles later through the clock mux.
  logic checking = 1'b0;

  // hreadyout and hresp come from registers, so they are held to their reset values
  // only after the first rising hclk edge in reset. The flag is set by a nonblocking
  // assignment, so checks at that edge itself still read it as 0.
  logic hclk_reset_clocked = 1'b0;

  always @(posedge hclk or posedge hresetn) begin
    hclk_reset_clocked <= !hresetn;
  end

  task automatic check_edge(string clock_name);
    edges_checked++;

    if (hclk_reset_clocked && !hresetn && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
      fail($sformatf("%s edge in hclk reset: hreadyout %b hresp %b", clock_name, hreadyout, hresp));
    end

    if (!core_rst_n && (node_ready !== '0 || code_valid !== '0)) begin
      fail($sformatf("%s edge in core reset: node_ready %b code_valid %b", clock_name, node_ready, code_valid));
    end

    if (checking) begin
      if ($isunknown(node_ready)) fail($sformatf("%s edge: node_ready %b", clock_name, node_ready));
      if ($isunknown(code_valid)) fail($sformatf("%s edge: code_valid %b", clock_name, code_valid));
      if ($isunknown(code_last)) fail($sformatf("%s edge: code_last %b", clock_name, code_last));
      if ($isunknown(hreadyout)) fail($sformatf("%s edge: hreadyout %b", clock_name, hreadyout));
      if ($isunknown(hresp)) fail($sformatf("%s edge: hresp %b", clock_name, hresp));
      if ($isunknown(scan_out)) fail($sformatf("%s edge: scan_out %h", clock_name, scan_out));
      for (int lane = 0; lane < LANES; lane++) begin
        if (code_valid[lane] === 1'b1 && $isunknown(code_bytes[2*lane +: 2])) begin
          fail($sformatf("%s edge: lane %0d code_bytes %b with code_valid 1", clock_name, lane, code_bytes[2*lane +: 2]));
        end
        if (code_valid[lane] === 1'b1 && $isunknown(code_data[32*lane +: 32])) begin
          fail($sformatf("%s edge: lane %0d code_data %h with code_valid 1", clock_name, lane, code_data[32*lane +: 32]));
        end
      end
    end
  endtask

  always @(posedge core_clk or negedge core_clk) check_edge("core_clk");
  always @(posedge hclk or negedge hclk) check_edge("hclk");

  // node source on lane 0
  logic [63:0] nodes [NODE_MAX];
  int node_count = 0;
  int node_index = 0;
  bit stream_on = 1'b0;
  int words = 0;
  int last_words = 0;

  always @(posedge core_clk) begin
    if (node_valid[0] === 1'b1 && node_ready[0] === 1'b1) begin
      node_index++;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (code_valid[lane] === 1'b1 && code_ready[lane] === 1'b1) begin
        words++;
        if (code_last[lane] === 1'b1) begin
          last_words++;
        end
      end
    end
    #(DRIVE_DELAY);
    node_valid[0] = stream_on && node_index < node_count;
    node_data[63:0] = (stream_on && node_index < node_count) ? nodes[node_index] : 64'd0;
  end

  // AHB-Lite master, driving just after hclk edges
  task automatic transfer(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output logic response);
    int waited;

    @(posedge hclk);
    #(DRIVE_DELAY);
    bus_active = 1'b1;
    hsel = 1'b1;
    haddr = address;
    htrans = 2'b10;
    hwrite = write;
    hsize = 3'b010;

    waited = 0;
    do begin
      @(posedge hclk);
      waited++;
    end while (hready !== 1'b1 && waited < TRANSFER_LIMIT);
    #(DRIVE_DELAY);
    hsel = 1'b0;
    htrans = 2'b00;
    hwdata = write ? wdata : 32'd0;

    do begin
      @(posedge hclk);
      waited++;
    end while (hreadyout !== 1'b1 && waited < TRANSFER_LIMIT);
    rdata = hrdata;
    response = hresp;
    if (!write && response === 1'b0 && $isunknown(rdata)) begin
      fail($sformatf("read of %h: hrdata %h with OKAY", address, rdata));
    end
    if (waited >= TRANSFER_LIMIT) begin
      fail($sformatf("transfer at %h not completed in %0d hclk cycles", address, TRANSFER_LIMIT));
    end
    #(DRIVE_DELAY);
    bus_active = 1'b0;
    hwdata = 32'd0;
  endtask

  // sequence
  int cycles = 800;
  string node_file = "tests/cases/small/nodes_0.hex";
  int node_fd;
  logic [31:0] id_data;
  logic [31:0] status_data;
  logic [31:0] unused_data;
  logic id_response;
  logic status_response;
  logic params_response;
  logic [31:0] laser_data [2];
  logic laser_response [2];
  logic ctrl_response;

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("nodes=%s", node_file));
    node_fd = $fopen(node_file, "r");
    if (node_fd == 0) begin
      fail($sformatf("cannot open %s", node_file));
    end else begin
      while (node_count < NODE_MAX && $fscanf(node_fd, "%h", nodes[node_count]) == 1) begin
        node_count++;
      end
      $fclose(node_fd);
    end
    if (node_count == 0) begin
      fail($sformatf("no node words in %s", node_file));
    end

    // both resets from time 0, released apart, hresetn just after an hclk edge
    repeat (16) @(posedge core_clk);
    #(0.3);
    core_rst_n = 1'b1;
    checking = 1'b1;
    @(posedge hclk);
    #(DRIVE_DELAY);
    hresetn = 1'b1;

    repeat (20) @(posedge hclk);
    transfer(1'b0, ADDR_ID, 32'd0, id_data, id_response);
    transfer(1'b0, ADDR_STATUS, 32'd0, status_data, status_response);

    // The laser table is read back and then searched at its reset values. An entry
    // that missed its reset shows only on hrdata, because the search picks the
    // angular context in if statements, which turn an unknown entry into a known one.
    transfer(1'b0, ADDR_LASER_FIRST, 32'd0, laser_data[0], laser_response[0]);
    transfer(1'b0, ADDR_LASER_LAST, 32'd0, laser_data[1], laser_response[1]);
    transfer(1'b1, ADDR_PARAMS, PARAMS_ALL_LASERS, unused_data, params_response);
    transfer(1'b1, ADDR_CTRL, 32'd1, unused_data, ctrl_response);
    stream_on = 1'b1;
  end

  initial begin
    wait (core_rst_n === 1'b1);
    repeat (cycles) @(posedge core_clk);

    if (id_response !== 1'b0 || id_data !== ID_VALUE) begin
      fail($sformatf("ID read: response %b data %h", id_response, id_data));
    end
    if (status_response !== 1'b0 || status_data !== STATUS_IDLE) begin
      fail($sformatf("lane 0 STATUS read: response %b data %h", status_response, status_data));
    end
    for (int i = 0; i < 2; i++) begin
      if (laser_response[i] !== 1'b0 || laser_data[i] !== 32'd0) begin
        fail($sformatf("lane 0 LASER[%0d] read: response %b data %h", 63 * i, laser_response[i], laser_data[i]));
      end
    end
    if (params_response !== 1'b0) begin
      fail($sformatf("lane 0 PARAMS write: response %b", params_response));
    end
    if (ctrl_response !== 1'b0) begin
      fail($sformatf("lane 0 CTRL write: response %b", ctrl_response));
    end

    // the stream must reach the output, so that code_last and code_bytes are seen with code_valid 1
    if (node_index == 0 || words == 0 || last_words == 0) begin
      fail($sformatf("stream incomplete: %0d nodes accepted, %0d words, %0d last words", node_index, words, last_words));
    end

    $display("FOUR_STATE SUMMARY edges %0d cycles %0d nodes %0d/%0d words %0d last %0d failures %0d",
             edges_checked, cycles, node_index, node_count, words, last_words, failures);
    if (failures == 0) begin
      $display("FOUR_STATE PASS");
    end else begin
      $display("FOUR_STATE FAIL %0d failed checks", failures);
    end
    $finish;
  end

endmodule
