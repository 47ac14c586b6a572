`timescale 1ns/1ps

// lane count and top module of the configuration under test
`ifndef OCE_LANES
`define OCE_LANES 2
`endif
`ifndef OCE_TOP
`define OCE_TOP helmond_oce
`endif

module helmond_oce_tb;

  localparam int LANES = `OCE_LANES;
  localparam int LAST_LANE = LANES - 1;
  localparam int NODE_MAX = 16384;
  localparam int WORD_MAX = 4096;
  localparam int CFG_MAX = 128;
  localparam int META_MAX = 64;
  localparam int SLICE_MAX = META_MAX - 4;
  localparam int FAIL_LIMIT = 40;
  localparam int SWEEP_CYCLES = 256;
  localparam int SWEEP_MARGIN = 32;
  localparam longint STALL_CYCLES = 30000;
  localparam int WORKLOAD_NODES_MIN = 2500;
  localparam real CORE_MHZ = 850.0;

  // register map
  localparam logic [15:0] REG_CTRL = 16'h000;
  localparam logic [15:0] REG_STATUS = 16'h004;
  localparam logic [15:0] REG_ORIGIN_XY = 16'h008;
  localparam logic [15:0] REG_ORIGIN_Z = 16'h00C;
  localparam logic [15:0] REG_PARAMS = 16'h010;
  localparam logic [15:0] REG_NODES = 16'h020;
  localparam logic [15:0] REG_BINS = 16'h024;
  localparam logic [15:0] REG_WORDS = 16'h028;
  localparam logic [15:0] REG_SLICES = 16'h02C;
  localparam logic [15:0] REG_LASER = 16'h100;
  localparam logic [15:0] ADDR_ID = 16'h1000;
  localparam logic [15:0] ADDR_LANES = 16'h1004;

  localparam logic [31:0] ID_VALUE = 32'h0CE0_0100;
  localparam logic [31:0] PARAMS_RESET = 32'h00C0_0F00;
  localparam logic [31:0] STATUS_IDLE = 32'h1;
  localparam logic [31:0] STATUS_SWEEP = 32'h2;
  localparam logic [31:0] STATUS_RUN = 32'h4;
  localparam logic [31:0] STATUS_DRAIN = 32'h8;

  // bus transfers
  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;

  localparam int AHB_SINGLE = 0;
  localparam int AHB_NOW = 1;
  localparam int AHB_AFTER_RESET = 2;
  localparam int AHB_HELD = 3;
  localparam int AHB_PIPE = 4;
  localparam int PIPE_MAX = 8;

  // stream patterns
  localparam int SOURCE_ALWAYS = 0;
  localparam int SOURCE_RANDOM = 1;
  localparam int SOURCE_SPARSE = 2;
  localparam int SINK_ALWAYS = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTY = 2;
  localparam int SINK_SPARSE = 3;
  localparam int SINK_SLOW = 4;
  localparam int SINK_STALL = 5;

  // clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b0;
  logic hresetn = 1'b0;
  real core_period = 1.1765;
  real core_drive = 0.12;
  real hclk_period = 2.5;
  real hclk_drive = 0.2;
  longint cycle = 0;

  // capture mode clocks every register, the bus side included, from core_clk at 100 MHz
  bit capture_mode = $test$plusargs("test=capture");

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.1765;
    if (capture_mode)
      core_period = 10.0;
    core_drive = core_period * 0.1;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // hclk starts at an odd offset, so its edges walk across the core_clk phases
  initial begin
    if (!capture_mode) begin
      #(0.7371);
      forever #(hclk_period / 2.0) hclk = ~hclk;
    end
  end

  // the AHB-Lite master and its checks follow the clock of the slave's registers
  task automatic bus_edge();
    if (capture_mode)
      @(posedge core_clk);
    else
      @(posedge hclk);
  endtask

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // design under test
  logic scan_clk_0 = 1'b0;
  logic scan_clk_1 = 1'b0;
  logic scan_clk_2 = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;
  wire [LANES-1:0] node_valid;
  wire [LANES-1:0] node_ready;
  wire [64*LANES-1:0] node_data;
  wire [LANES-1:0] code_valid;
  wire [LANES-1:0] code_ready;
  wire [32*LANES-1:0] code_data;
  wire [LANES-1:0] code_last;
  wire [2*LANES-1:0] code_bytes;
  logic hsel = 1'b0;
  logic [15:0] haddr = '0;
  logic [1:0] htrans = IDLE;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;

  // hready comes from another slave while hready_forced is set
  logic hready_forced = 1'b0;
  logic hready_other = 1'b1;
  assign hready = hready_forced ? hready_other : hreadyout;

  `OCE_TOP dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .hclk(hclk),
    .hresetn(hresetn),
    .scan_clk_0(scan_clk_0),
    .scan_clk_1(scan_clk_1),
    .scan_clk_2(scan_clk_2),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .node_valid(node_valid),
    .node_ready(node_ready),
    .node_data(node_data),
    .code_valid(code_valid),
    .code_ready(code_ready),
    .code_data(code_data),
    .code_last(code_last),
    .code_bytes(code_bytes),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hrdata(hrdata),
    .hreadyout(hreadyout),
    .hresp(hresp)
  );

  // results
  string test_name = "none";
  int fails = 0;

  function automatic void finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d checks failed", test_name, fails);
    $finish;
  endfunction

  function automatic void fail(string text);
    fails++;
    if (fails <= FAIL_LIMIT)
      $display("BENCH FAIL %s: %s (at %0.3f ns, core cycle %0d)", test_name, text, $realtime, cycle);
    if (fails == FAIL_LIMIT) begin
      $display("stopping after %0d failures", fails);
      finish_run();
    end
  endfunction

  function automatic string response(bit aborted, bit error);
    if (aborted)
      return "no response";
    if (error)
      return "ERROR";
    return "OKAY";
  endfunction

  function automatic string direction(bit write);
    if (write)
      return "write";
    return "read";
  endfunction

  function automatic int unsigned random_next(inout int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // case data
  logic [63:0] node_mem [LANES][NODE_MAX];
  logic [35:0] word_mem [LANES][WORD_MAX];
  logic [63:0] cfg_mem [LANES][2][CFG_MAX];
  int cfg_lines [LANES][2];
  int node_count [LANES];
  int word_count [LANES];
  int slice_count [LANES];
  int unsigned bin_total [LANES];
  int unsigned count_base [LANES][4];
  int unsigned slice_bins [LANES][SLICE_MAX];
  int slice_first_node [LANES][SLICE_MAX+1];
  int slice_last_word [LANES][SLICE_MAX];
  string lane_case [LANES];

  logic [63:0] load_wide [NODE_MAX];
  logic [35:0] load_word [WORD_MAX];
  logic [31:0] load_meta [META_MAX];

  function automatic bit file_exists(string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  task automatic load_config(int lane, int table_index, string path);
    cfg_lines[lane][table_index] = 0;
    if (!file_exists(path))
      return;
    foreach (load_wide[i])
      load_wide[i] = '1;
    $readmemh(path, load_wide);
    for (int i = 0; i < CFG_MAX; i++) begin
      if (load_wide[i][63:32] == 32'hFFFF_FFFF)
        break;
      if (load_wide[i][63:32] >= 32'h1000)
        fail($sformatf("case %s lane %0d: %s line %0d addresses %08x, outside the lane registers", lane_case[lane], lane, path, i, load_wide[i][63:32]));
      cfg_mem[lane][table_index][i] = load_wide[i];
      cfg_lines[lane][table_index] = i + 1;
    end
  endtask

  // each lane count has its own case folder, tests/cases for two lanes
  function automatic string case_root();
    if (LANES == 2)
      return "tests/cases";
    return $sformatf("tests/cases_%0dl", LANES);
  endfunction

  task automatic load_case(int lane, string name, int index);
    string folder;
    string path;
    int lasts;

    folder = $sformatf("%s/%s/", case_root(), name);
    lane_case[lane] = name;
    node_count[lane] = 0;
    word_count[lane] = 0;
    slice_count[lane] = 0;
    bin_total[lane] = 0;
    foreach (count_base[lane][i])
      count_base[lane][i] = 0;

    // counts
    path = $sformatf("%smeta_%0d.hex", folder, index);
    if (!file_exists(path)) begin
      fail($sformatf("case %s lane %0d: %s is missing", name, lane, path));
      return;
    end
    foreach (load_meta[i])
      load_meta[i] = '1;
    $readmemh(path, load_meta);
    if (load_meta[0] > NODE_MAX || load_meta[1] > WORD_MAX || load_meta[2] > SLICE_MAX || load_meta[2] == 0) begin
      fail($sformatf("case %s lane %0d: %0d nodes, %0d words, %0d slices exceed the bench arrays", name, lane, load_meta[0], load_meta[1], load_meta[2]));
      return;
    end
    node_count[lane] = load_meta[0];
    word_count[lane] = load_meta[1];
    slice_count[lane] = load_meta[2];
    bin_total[lane] = load_meta[3];
    for (int s = 0; s < slice_count[lane]; s++)
      slice_bins[lane][s] = load_meta[4+s];

    // nodes and slice starts
    path = $sformatf("%snodes_%0d.hex", folder, index);
    if (!file_exists(path)) begin
      fail($sformatf("case %s lane %0d: %s is missing", name, lane, path));
      return;
    end
    foreach (load_wide[i])
      load_wide[i] = '1;
    $readmemh(path, load_wide);
    lasts = 0;
    slice_first_node[lane][0] = 0;
    for (int i = 0; i < node_count[lane]; i++) begin
      node_mem[lane][i] = load_wide[i];
      if (load_wide[i][63:58] != 0)
        fail($sformatf("case %s lane %0d: node %0d reads %016x, the file is shorter than its count", name, lane, i, load_wide[i]));
      if (load_wide[i][57]) begin
        lasts++;
        if (lasts <= SLICE_MAX)
          slice_first_node[lane][lasts] = i + 1;
      end
    end
    if (lasts != slice_count[lane] || !node_mem[lane][node_count[lane]-1][57])
      fail($sformatf("case %s lane %0d: %0d nodes carry last, meta gives %0d slices", name, lane, lasts, slice_count[lane]));

    // expected words and slice ends
    path = $sformatf("%swords_%0d.hex", folder, index);
    if (!file_exists(path)) begin
      fail($sformatf("case %s lane %0d: %s is missing", name, lane, path));
      return;
    end
    foreach (load_word[i])
      load_word[i] = '1;
    $readmemh(path, load_word);
    lasts = 0;
    for (int i = 0; i < word_count[lane]; i++) begin
      word_mem[lane][i] = load_word[i];
      if (load_word[i][35])
        fail($sformatf("case %s lane %0d: word %0d reads %09x, the file is shorter than its count", name, lane, i, load_word[i]));
      if (load_word[i][34]) begin
        if (lasts < SLICE_MAX)
          slice_last_word[lane][lasts] = i;
        lasts++;
      end
    end
    if (lasts != slice_count[lane] || !word_mem[lane][word_count[lane]-1][34])
      fail($sformatf("case %s lane %0d: %0d words carry code_last, meta gives %0d slices", name, lane, lasts, slice_count[lane]));

    // register writes
    load_config(lane, 0, $sformatf("%scfg_%0d.hex", folder, index));
    load_config(lane, 1, $sformatf("%scfg2_%0d.hex", folder, index));
    if (cfg_lines[lane][0] == 0)
      fail($sformatf("case %s lane %0d: cfg_%0d.hex is missing or empty", name, lane, index));
  endtask

  // lane streams
  int source_next [LANES];
  int source_limit [LANES];
  int source_mode [LANES];
  bit source_pause [LANES];
  bit source_drop [LANES];
  int unsigned source_random [LANES];
  int sink_next [LANES];
  bit sink_armed [LANES];
  int sink_mode [LANES];
  bit sink_hold [LANES];
  int unsigned sink_random [LANES];
  int sink_stall_word [LANES];
  int sink_stall_left [LANES];
  longint enable_cycle [LANES];
  longint accept_cycle [LANES][NODE_MAX];
  realtime accept_time [LANES][NODE_MAX];
  longint word_cycle [LANES][WORD_MAX];
  longint last_activity = 0;

  initial begin
    for (int k = 0; k < LANES; k++) begin
      source_next[k] = 0;
      source_limit[k] = 0;
      source_mode[k] = SOURCE_ALWAYS;
      source_pause[k] = 0;
      source_drop[k] = 0;
      source_random[k] = 32'h1234_5678 + k;
      sink_next[k] = 0;
      sink_armed[k] = 0;
      sink_mode[k] = SINK_ALWAYS;
      sink_hold[k] = 0;
      sink_random[k] = 32'h8765_4321 + k;
      sink_stall_word[k] = 0;
      sink_stall_left[k] = 0;
      enable_cycle[k] = 0;
      node_count[k] = 0;
      word_count[k] = 0;
      slice_count[k] = 0;
      lane_case[k] = "none";
    end
  end

  function automatic int slice_of_node(int k, int index);
    for (int s = slice_count[k] - 1; s > 0; s--)
      if (index >= slice_first_node[k][s])
        return s;
    return 0;
  endfunction

  function automatic void node_accepted(int k);
    int index;
    int slice;
    longint start;

    index = source_next[k];
    accept_cycle[k][index] = cycle;
    accept_time[k][index] = $realtime;
    last_activity = cycle;
    slice = slice_of_node(k, index);

    // only a slice's first word may be taken before the previous slice has left
    if (slice > 0 && index != slice_first_node[k][slice] && sink_next[k] <= slice_last_word[k][slice-1])
      fail($sformatf("case %s lane %0d: node %0d of slice %0d accepted before word %0d, the last of slice %0d, left",
                     lane_case[k], k, index, slice, slice_last_word[k][slice-1], slice - 1));

    // the second node of a slice waits for the sweep
    if (index == slice_first_node[k][slice] + 1 && index < slice_first_node[k][slice+1]) begin
      start = enable_cycle[k];
      if (slice > 0 && sink_next[k] > slice_last_word[k][slice-1] && word_cycle[k][slice_last_word[k][slice-1]] > start)
        start = word_cycle[k][slice_last_word[k][slice-1]];
      if (cycle - start < longint'(SWEEP_CYCLES))
        fail($sformatf("case %s lane %0d: node %0d (second of slice %0d) accepted %0d cycles after the slice could start, within the %0d-cycle sweep",
                       lane_case[k], k, index, slice, cycle - start, SWEEP_CYCLES));
      if (source_mode[k] == SOURCE_ALWAYS && cycle - start > longint'(SWEEP_CYCLES + SWEEP_MARGIN))
        fail($sformatf("case %s lane %0d: node %0d (second of slice %0d) accepted %0d cycles after the slice could start, more than the %0d-cycle sweep and %0d cycles",
                       lane_case[k], k, index, slice, cycle - start, SWEEP_CYCLES, SWEEP_MARGIN));
    end
    source_next[k] = index + 1;
  endfunction

  function automatic void word_delivered(int k, logic [35:0] word);
    int index;
    logic [35:0] expected;

    index = sink_next[k];
    last_activity = cycle;
    if (!sink_armed[k]) begin
      fail($sformatf("lane %0d: word %09x delivered while the lane has no slice to send", k, word));
      return;
    end
    if (index >= word_count[k]) begin
      fail($sformatf("case %s lane %0d word %0d: extra word %09x after the model's %0d words", lane_case[k], k, index, word, word_count[k]));
      sink_next[k] = index + 1;
      return;
    end
    expected = word_mem[k][index];
    if (word[34] !== expected[34] || word[33:32] !== expected[33:32] || word[31:0] !== expected[31:0])
      fail($sformatf("case %s lane %0d word %0d: got last %0d bytes %0d data %08x, expected last %0d bytes %0d data %08x",
                     lane_case[k], k, index, word[34], word[33:32], word[31:0], expected[34], expected[33:32], expected[31:0]));
    word_cycle[k][index] = cycle;
    sink_next[k] = index + 1;
  endfunction

  for (genvar k = 0; k < LANES; k++) begin : stream
    logic valid_q = 1'b0;
    logic [63:0] data_q = '0;
    logic ready_q = 1'b0;
    logic held = 1'b0;
    logic [35:0] held_word = '0;
    int stretch = 0;
    bit stretch_ready = 1'b0;

    assign node_valid[k] = valid_q;
    assign node_data[64*k +: 64] = data_q;
    assign code_ready[k] = ready_q;

    // node source, data driven just after the edge
    always begin : source
      bit next_valid;
      logic [63:0] next_data;
      @(posedge core_clk);
      if (valid_q && node_ready[k])
        node_accepted(k);
      if (source_drop[k])
        next_valid = 1'b0;
      else if (valid_q && !node_ready[k])
        next_valid = 1'b1;
      else if (source_next[k] >= source_limit[k] || source_pause[k])
        next_valid = 1'b0;
      else if (source_mode[k] == SOURCE_RANDOM)
        next_valid = random_next(source_random[k]) % 8 < 5;
      else if (source_mode[k] == SOURCE_SPARSE)
        next_valid = random_next(source_random[k]) % 16 == 0;
      else
        next_valid = 1'b1;
      if (next_valid)
        next_data = node_mem[k][source_next[k]];
      else
        next_data = {random_next(source_random[k]), random_next(source_random[k])};
      #(core_drive);
      valid_q = next_valid;
      data_q = next_data;
    end

    // word sink with the model check
    always begin : sink
      bit next_ready;
      logic [35:0] word;
      @(posedge core_clk);
      word = {1'b0, code_last[k], code_bytes[2*k +: 2], code_data[32*k +: 32]};
      if (!core_rst_n) begin
        held = 1'b0;
      end else begin
        if (held && (!code_valid[k] || word !== held_word))
          fail($sformatf("case %s lane %0d word %0d: a valid word changed or fell before it moved (held %09x, now valid %0d word %09x)",
                         lane_case[k], k, sink_next[k], held_word, code_valid[k], word));
        if (code_valid[k] && ready_q)
          word_delivered(k, word);
        held = code_valid[k] && !ready_q;
        held_word = word;
      end
      case (sink_mode[k])
        SINK_RANDOM: next_ready = random_next(sink_random[k]) % 2 == 0;
        SINK_SPARSE: next_ready = random_next(sink_random[k]) % 8 == 0;
        SINK_SLOW: next_ready = random_next(sink_random[k]) % 128 == 0;
        SINK_BURSTY: begin
          if (stretch == 0) begin
            stretch_ready = !stretch_ready;
            if (stretch_ready)
              stretch = 1 + random_next(sink_random[k]) % 16;
            else
              stretch = 64 + random_next(sink_random[k]) % 512;
          end
          stretch--;
          next_ready = stretch_ready;
        end
        SINK_STALL: begin
          next_ready = 1'b1;
          if (sink_next[k] > sink_stall_word[k] && sink_stall_left[k] > 0) begin
            sink_stall_left[k]--;
            next_ready = 1'b0;
          end
        end
        default: next_ready = 1'b1;
      endcase
      #(core_drive);
      ready_q = next_ready && !sink_hold[k];
    end
  end

  // core reset at the ports
  // The count starts at two because the bench starts in reset, with no fall of core_rst_n to set it.
  int core_reset_edges = 2;

  always @(negedge core_rst_n) begin
    core_reset_edges = 2;
    #(0.01);
    if (!core_rst_n && (node_ready !== '0 || code_valid !== '0))
      fail($sformatf("node_ready %b code_valid %b did not fall at once with core_rst_n", node_ready, code_valid));
  end

  always @(node_ready or code_valid)
    if (!core_rst_n && (node_ready !== '0 || code_valid !== '0))
      fail($sformatf("node_ready %b code_valid %b between edges while core_rst_n is asserted", node_ready, code_valid));

  always @(posedge core_clk) begin
    if (!core_rst_n || core_reset_edges > 0) begin
      if (node_ready !== '0)
        fail($sformatf("node_ready %b while the lanes are in core reset", node_ready));
      if (code_valid !== '0)
        fail($sformatf("code_valid %b while the lanes are in core reset", code_valid));
    end
    if (core_rst_n && core_reset_edges > 0)
      core_reset_edges--;
  end

  // hreadyout and hresp from the first bus clock edge in reset on
  bit hreset_edge_seen = 1'b0;

  always begin
    bus_edge();
    if (!hresetn && hreset_edge_seen) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout low while hresetn is asserted");
      if (hresp !== 1'b0)
        fail("hresp high while hresetn is asserted");
    end
    hreset_edge_seen = !hresetn;
  end

  // scan outputs are gated off outside test mode
  always @(posedge core_clk)
    if (core_rst_n && !test_mode && scan_out !== '0)
      fail($sformatf("scan_out %06x with test_mode 0", scan_out));

  // stalls and run time
  always @(posedge core_clk) begin
    bit busy;
    busy = 0;
    for (int k = 0; k < LANES; k++)
      if (sink_armed[k] && sink_next[k] < word_count[k])
        busy = 1;
    if (busy && cycle - last_activity > STALL_CYCLES) begin
      for (int k = 0; k < LANES; k++)
        if (sink_armed[k] && sink_next[k] < word_count[k])
          fail($sformatf("case %s lane %0d: no node accepted and no word delivered for %0d cycles, %0d of %0d nodes accepted, %0d of %0d words delivered",
                         lane_case[k], k, STALL_CYCLES, source_next[k], node_count[k], sink_next[k], word_count[k]));
      finish_run();
    end
  end

  initial begin : watchdog
    real limit_us;
    limit_us = 400.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run did not end within %0.0f us", limit_us));
    finish_run();
  end

  // AHB-Lite master: one process serves every request
  int ahb_request = 0;
  int ahb_done = 0;
  int ahb_kind = AHB_SINGLE;
  bit ahb_write = 1'b0;
  bit ahb_select = 1'b1;
  logic [15:0] ahb_addr = '0;
  logic [31:0] ahb_wdata = '0;
  logic [2:0] ahb_size = 3'd2;
  logic [1:0] ahb_trans = NONSEQ;
  int ahb_hold_cycles = 0;
  logic [31:0] ahb_rdata = '0;
  bit ahb_error = 1'b0;
  bit ahb_aborted = 1'b0;
  int ahb_waits = 0;
  int ahb_drive_count = 0;
  int ahb_address_count = 0;
  longint ahb_address_cycle = 0;
  int unsigned ahb_random = 32'h2468_ACE1;
  bit ahb_data_phase = 1'b0;
  bit ahb_data_phase_ended = 1'b0;
  int pipe_count = 0;
  bit pipe_write [PIPE_MAX];
  logic [15:0] pipe_addr [PIPE_MAX];
  logic [31:0] pipe_wdata [PIPE_MAX];
  logic [31:0] pipe_rdata [PIPE_MAX];
  bit pipe_error [PIPE_MAX];

  initial begin : ahb_master
    bit error_first;
    int issued;
    int active;
    forever begin
      wait (ahb_request != ahb_done);
      ahb_aborted = 1'b0;
      ahb_error = 1'b0;
      ahb_waits = 0;
      ahb_rdata = '0;

      // back-to-back transfers, each address phase in the previous data phase
      if (ahb_kind == AHB_PIPE) begin
        bus_edge();
        #(hclk_drive);
        issued = 0;
        active = -1;
        error_first = 1'b0;
        hsel = 1'b1;
        haddr = pipe_addr[0];
        htrans = NONSEQ;
        hwrite = pipe_write[0];
        hsize = 3'd2;
        forever begin
          bus_edge();
          if (!hresetn) begin
            ahb_aborted = 1'b1;
            break;
          end
          if (!hready) begin
            if (active >= 0 && hresp) begin
              if (error_first)
                fail($sformatf("AHB pipelined transfer %0d at %04x: ERROR response held low on hreadyout for more than one cycle", active, pipe_addr[active]));
              error_first = 1'b1;
            end else if (hresp) begin
              fail("AHB pipelined transfers: hresp high with no data phase");
            end
            continue;
          end
          if (active >= 0) begin
            pipe_rdata[active] = hrdata;
            pipe_error[active] = hresp;
            if (error_first != hresp)
              fail($sformatf("AHB pipelined transfer %0d at %04x: ERROR response not of two cycles", active, pipe_addr[active]));
          end
          error_first = 1'b0;
          active = issued < pipe_count ? issued : -1;
          if (issued < pipe_count)
            issued++;
          if (active < 0)
            break;
          #(hclk_drive);
          hwdata = pipe_write[active] ? pipe_wdata[active] : random_next(ahb_random);
          if (issued < pipe_count) begin
            haddr = pipe_addr[issued];
            hwrite = pipe_write[issued];
          end else begin
            hsel = 1'b0;
            htrans = IDLE;
            hwrite = 1'b0;
            haddr = 16'(random_next(ahb_random));
          end
        end
        #(hclk_drive);
        hsel = 1'b0;
        htrans = IDLE;
        hwrite = 1'b0;
        ahb_kind = AHB_SINGLE;
        ahb_done = ahb_request;
        #(0.5);
        continue;
      end
      if (ahb_kind != AHB_NOW) begin
        bus_edge();
        #(hclk_drive);
      end
      if (ahb_kind == AHB_AFTER_RESET) begin
        hresetn = 1'b1;
        hready_forced = 1'b1;
        hready_other = 1'b1;
      end
      if (ahb_kind == AHB_HELD) begin
        hready_forced = 1'b1;
        hready_other = 1'b0;
        hwdata = random_next(ahb_random);
      end

      // address phase
      hsel = ahb_select;
      haddr = ahb_addr;
      htrans = ahb_trans;
      hwrite = ahb_write;
      hsize = ahb_size;
      ahb_drive_count++;
      forever begin
        bus_edge();
        if (!hresetn) begin
          ahb_aborted = 1'b1;
          break;
        end
        if (hready)
          break;
        if (ahb_kind == AHB_HELD) begin
          #(hclk_drive);
          hwdata = random_next(ahb_random);
          if (ahb_hold_cycles > 0)
            ahb_hold_cycles--;
          if (ahb_hold_cycles == 0)
            hready_other = 1'b1;
        end
      end

      // data phase
      if (!ahb_aborted) begin
        ahb_data_phase = ahb_select && ahb_trans[1];
        ahb_address_count++;
        ahb_address_cycle = cycle;
        #(hclk_drive);
        hready_forced = 1'b0;
        hsel = 1'b0;
        htrans = IDLE;
        haddr = 16'(random_next(ahb_random));
        hwrite = 1'b0;
        hwdata = ahb_write ? ahb_wdata : random_next(ahb_random);
        error_first = 1'b0;
        forever begin
          bus_edge();
          if (!hresetn) begin
            ahb_aborted = 1'b1;
            break;
          end
          if (hready) begin
            ahb_rdata = hrdata;
            ahb_error = hresp;
            if (error_first && !hresp)
              fail($sformatf("AHB %s at %04x: hresp fell in the second cycle of an ERROR response", direction(ahb_write), ahb_addr));
            if (!error_first && hresp)
              fail($sformatf("AHB %s at %04x: ERROR response without its first cycle (hresp high, hreadyout low)", direction(ahb_write), ahb_addr));
            break;
          end
          if (hresp) begin
            if (error_first)
              fail($sformatf("AHB %s at %04x: ERROR response held low on hreadyout for more than one cycle", direction(ahb_write), ahb_addr));
            error_first = 1'b1;
          end else if (error_first) begin
            fail($sformatf("AHB %s at %04x: hresp fell after the first cycle of an ERROR response", direction(ahb_write), ahb_addr));
            error_first = 1'b0;
          end
          ahb_waits++;
          if (ahb_waits > 400) begin
            fail($sformatf("AHB %s at %04x: no response within 400 hclk cycles", direction(ahb_write), ahb_addr));
            ahb_aborted = 1'b1;
            break;
          end
        end
      end

      // idle bus
      ahb_data_phase_ended = ahb_data_phase;
      ahb_data_phase = 1'b0;
      if (ahb_aborted)
        #(hclk_drive);
      hready_forced = 1'b0;
      hsel = 1'b0;
      htrans = IDLE;
      hwrite = 1'b0;
      ahb_kind = AHB_SINGLE;
      ahb_select = 1'b1;
      ahb_done = ahb_request;
      #(0.5);
      ahb_data_phase_ended = 1'b0;
    end
  end

  // callers in parallel processes take turns
  bit ahb_busy = 1'b0;

  // no data phase of this slave in the cycle before an edge: ready and OKAY
  always begin
    bus_edge();
    if (hresetn && !ahb_data_phase && !ahb_data_phase_ended && !(ahb_busy && ahb_kind == AHB_PIPE)) begin
      if (hreadyout !== 1'b1)
        fail("hreadyout low in a cycle with no data phase for this slave");
      if (hresp !== 1'b0)
        fail("hresp high in a cycle with no data phase for this slave");
    end
  end

  task automatic ahb_access(int kind, bit write, logic [15:0] addr, logic [31:0] wdata, logic [2:0] size, logic [1:0] trans);
    wait (!ahb_busy);
    ahb_busy = 1'b1;
    ahb_kind = kind;
    ahb_write = write;
    ahb_addr = addr;
    ahb_wdata = wdata;
    ahb_size = size;
    ahb_trans = trans;
    ahb_request++;
    wait (ahb_done == ahb_request);
    ahb_busy = 1'b0;
  endtask

  task automatic pipe_add(bit write, logic [15:0] addr, logic [31:0] wdata);
    pipe_write[pipe_count] = write;
    pipe_addr[pipe_count] = addr;
    pipe_wdata[pipe_count] = wdata;
    pipe_rdata[pipe_count] = '0;
    pipe_error[pipe_count] = 1'b0;
    pipe_count++;
  endtask

  task automatic pipe_check(int index, bit error, logic [31:0] rdata, string what);
    if (pipe_error[index] != error)
      fail($sformatf("%s: pipelined %s at %04x got %s, expected %s", what, direction(pipe_write[index]), pipe_addr[index],
                     response(1'b0, pipe_error[index]), response(1'b0, error)));
    else if (!error && !pipe_write[index] && pipe_rdata[index] !== rdata)
      fail($sformatf("%s: pipelined read of %04x returned %08x, expected %08x", what, pipe_addr[index], pipe_rdata[index], rdata));
  endtask

  task automatic reg_write(logic [15:0] addr, logic [31:0] data, string what);
    ahb_access(AHB_SINGLE, 1'b1, addr, data, 3'd2, NONSEQ);
    if (ahb_aborted || ahb_error)
      fail($sformatf("%s: write %08x to %04x got %s, expected OKAY", what, data, addr, response(ahb_aborted, ahb_error)));
  endtask

  task automatic reg_read(logic [15:0] addr, output logic [31:0] data, input string what);
    ahb_access(AHB_SINGLE, 1'b0, addr, '0, 3'd2, NONSEQ);
    data = ahb_rdata;
    if (ahb_aborted || ahb_error)
      fail($sformatf("%s: read of %04x got %s, expected OKAY", what, addr, response(ahb_aborted, ahb_error)));
  endtask

  task automatic reg_check(logic [15:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read(addr, data, what);
    if (!ahb_aborted && !ahb_error && data !== expected)
      fail($sformatf("%s: read %08x from %04x, expected %08x", what, data, addr, expected));
  endtask

  task automatic reg_error(bit write, logic [15:0] addr, logic [31:0] data, logic [2:0] size, string what);
    ahb_access(AHB_SINGLE, write, addr, data, size, NONSEQ);
    if (ahb_aborted || !ahb_error)
      fail($sformatf("%s: %s at %04x with hsize %0d got %s, expected ERROR", what, direction(write), addr, size, response(ahb_aborted, ahb_error)));
  endtask

  function automatic logic [15:0] lane_reg(int lane, logic [15:0] offset);
    return 16'(lane * 16'h400) + offset;
  endfunction

  // lane control
  task automatic wait_bridge(string what);
    int tries;
    tries = 0;
    forever begin
      ahb_access(AHB_SINGLE, 1'b0, lane_reg(LANES - 1, REG_STATUS), '0, 3'd2, NONSEQ);
      if (!ahb_aborted && !ahb_error)
        break;
      tries++;
      if (tries > 40) begin
        fail($sformatf("%s: lane registers still answer ERROR 40 accesses after core reset ended", what));
        break;
      end
    end
  endtask

  task automatic reset_all();
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (6) bus_edge();
    #(hclk_drive);
    hresetn = 1'b1;
    repeat (3) @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    wait_bridge("start");
  endtask

  task automatic program_lane(int lane, int table_index);
    logic [15:0] offset;
    for (int i = 0; i < cfg_lines[lane][table_index]; i++) begin
      offset = {6'h0, cfg_mem[lane][table_index][i][41:32]};
      if (offset != REG_CTRL)
        reg_write(lane_reg(lane, offset), cfg_mem[lane][table_index][i][31:0], $sformatf("case %s lane %0d configuration line %0d", lane_case[lane], lane, i));
    end
  endtask

  function automatic logic [31:0] config_value(int lane, int table_index, logic [15:0] offset, logic [31:0] otherwise);
    logic [31:0] value;
    value = otherwise;
    for (int i = 0; i < cfg_lines[lane][table_index]; i++)
      if (cfg_mem[lane][table_index][i][41:32] == offset[9:0])
        value = cfg_mem[lane][table_index][i][31:0];
    return value;
  endfunction

  // a full table coded with NL above 64, which acts as 64
  task automatic widen_laser_count(int lane, logic [6:0] count);
    logic [31:0] params;
    params = config_value(lane, 0, REG_PARAMS, PARAMS_RESET);
    if (params[6:0] != 7'd64)
      return;
    params[6:0] = count;
    $display("case %s lane %0d: NL %0d over a 64-entry table", lane_case[lane], lane, count);
    reg_write(lane_reg(lane, REG_PARAMS), params, $sformatf("case %s lane %0d PARAMS with NL %0d", lane_case[lane], lane, count));
    reg_check(lane_reg(lane, REG_PARAMS), params, $sformatf("case %s lane %0d PARAMS with NL %0d", lane_case[lane], lane, count));
  endtask

  task automatic enable_lane(int lane);
    enable_cycle[lane] = cycle;
    reg_write(lane_reg(lane, REG_CTRL), 32'h1, $sformatf("lane %0d enable", lane));
    enable_cycle[lane] = ahb_address_cycle;
  endtask

  task automatic present_lane(int lane, int source_mode_value, int sink_mode_value);
    source_next[lane] = 0;
    source_limit[lane] = node_count[lane];
    source_mode[lane] = source_mode_value;
    source_pause[lane] = 0;
    source_drop[lane] = 0;
    sink_next[lane] = 0;
    sink_mode[lane] = sink_mode_value;
    sink_hold[lane] = 0;
    sink_armed[lane] = 1;
  endtask

  task automatic start_lane(int lane, int source_mode_value, int sink_mode_value);
    present_lane(lane, source_mode_value, sink_mode_value);
    enable_lane(lane);
  endtask

  // clear the enable once the last slice is surely in flight, so the lane goes idle at its end
  task automatic disable_in_flight(int lane);
    int second;
    second = slice_first_node[lane][slice_count[lane]-1] + 1;
    if (second >= node_count[lane])
      second = node_count[lane] - 1;
    wait (source_next[lane] > second);
    sink_hold[lane] = 1;
    if (sink_next[lane] >= word_count[lane])
      fail($sformatf("bench: case %s lane %0d sent its last word before the disable could be written", lane_case[lane], lane));
    reg_write(lane_reg(lane, REG_CTRL), 32'h0, $sformatf("case %s lane %0d disable in its last slice", lane_case[lane], lane));
    sink_hold[lane] = 0;
  endtask

  task automatic disable_lanes(bit [LANES-1:0] lanes);
    fork
      if (lanes[0])
        disable_in_flight(0);
      if (lanes[1])
        disable_in_flight(1);
      if (LANES > 2 && lanes[LAST_LANE])
        disable_in_flight(LAST_LANE);
    join
  endtask

  task automatic wait_idle(int lane);
    logic [31:0] status;
    for (int tries = 0; tries < 20; tries++) begin
      reg_read(lane_reg(lane, REG_STATUS), status, $sformatf("lane %0d STATUS", lane));
      if (status == STATUS_IDLE)
        return;
      if (status != STATUS_DRAIN) begin
        fail($sformatf("case %s lane %0d: STATUS %08x after its last word, expected drain (8) or idle (1)", lane_case[lane], lane, status));
        return;
      end
    end
    fail($sformatf("case %s lane %0d: STATUS never reached idle after its last word", lane_case[lane], lane));
  endtask

  task automatic wait_words(int lane);
    wait (sink_next[lane] >= word_count[lane]);
    repeat (4) @(posedge core_clk);
  endtask

  task automatic check_counters(int lane);
    string what;
    what = $sformatf("case %s lane %0d", lane_case[lane], lane);
    reg_check(lane_reg(lane, REG_NODES), count_base[lane][0] + node_count[lane], {what, " NODES"});
    reg_check(lane_reg(lane, REG_BINS), count_base[lane][1] + bin_total[lane], {what, " BINS"});
    reg_check(lane_reg(lane, REG_WORDS), count_base[lane][2] + word_count[lane], {what, " WORDS"});
    reg_check(lane_reg(lane, REG_SLICES), count_base[lane][3] + slice_count[lane], {what, " SLICES"});
  endtask

  // the same case again on an idle lane, with the counters running on from the last pass
  task automatic code_again(int lane, int source_mode_value, int sink_mode_value);
    count_base[lane][0] += node_count[lane];
    count_base[lane][1] += bin_total[lane];
    count_base[lane][2] += word_count[lane];
    count_base[lane][3] += slice_count[lane];
    start_lane(lane, source_mode_value, sink_mode_value);
  endtask

  task automatic finish_lane(int lane);
    wait_words(lane);
    wait_idle(lane);
    check_counters(lane);
    reg_check(lane_reg(lane, REG_CTRL), 32'h0, $sformatf("case %s lane %0d CTRL at the end", lane_case[lane], lane));
  endtask

  task automatic check_reset_values(int lane, string what);
    reg_check(lane_reg(lane, REG_CTRL), 32'h0, $sformatf("%s lane %0d CTRL", what, lane));
    reg_check(lane_reg(lane, REG_STATUS), STATUS_IDLE, $sformatf("%s lane %0d STATUS", what, lane));
    reg_check(lane_reg(lane, REG_ORIGIN_Z), 32'h0, $sformatf("%s lane %0d ORIGIN_Z", what, lane));
    reg_check(lane_reg(lane, REG_PARAMS), PARAMS_RESET, $sformatf("%s lane %0d PARAMS", what, lane));
    reg_check(lane_reg(lane, REG_NODES), 32'h0, $sformatf("%s lane %0d NODES", what, lane));
    reg_check(lane_reg(lane, REG_BINS), 32'h0, $sformatf("%s lane %0d BINS", what, lane));
    reg_check(lane_reg(lane, REG_WORDS), 32'h0, $sformatf("%s lane %0d WORDS", what, lane));
    reg_check(lane_reg(lane, REG_SLICES), 32'h0, $sformatf("%s lane %0d SLICES", what, lane));
  endtask

  task automatic core_reset_assert();
    @(posedge core_clk);
    #(core_period * 0.43);
    core_rst_n = 1'b0;
    for (int k = 0; k < LANES; k++) begin
      source_drop[k] = 1;
      sink_armed[k] = 0;
    end
    #(0.02);
    if (node_ready !== '0)
      fail($sformatf("node_ready %b did not fall at once when core_rst_n was asserted", node_ready));
    if (code_valid !== '0)
      fail($sformatf("code_valid %b did not fall at once when core_rst_n was asserted", code_valid));
  endtask

  // runs
  task automatic run_workload();
    longint window;
    longint sweep;
    longint flush;
    real rate;
    real slowest;
    longint sweep_max;
    longint flush_max;
    realtime start_ns;
    realtime end_ns;
    longint node_sum;
    longint bin_sum;
    longint block_first;
    longint block_last;
    longint block_window;
    longint block_latest;
    real block_rate;
    int unsigned fewest_bins;
    int unsigned most_bins;

    for (int k = 0; k < LANES; k++)
      load_case(k, "workload", k);
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    for (int k = 0; k < LANES; k++)
      start_lane(k, SOURCE_ALWAYS, SINK_ALWAYS);
    reg_check(lane_reg(LANES - 1, REG_STATUS), STATUS_SWEEP, $sformatf("workload lane %0d STATUS just after its enable", LANES - 1));

    wait (source_next[0] >= 100);
    reg_check(lane_reg(0, REG_STATUS), STATUS_RUN, "workload lane 0 STATUS in mid-slice");
    for (int k = 0; k < LANES; k++)
      reg_write(lane_reg(k, REG_CTRL), 32'h0, $sformatf("workload lane %0d disable in mid-slice", k));
    for (int k = 0; k < LANES; k++)
      wait_words(k);

    // figures
    slowest = 1.0e9;
    sweep_max = 0;
    flush_max = 0;
    start_ns = 0.0;
    end_ns = 1.0e12;
    node_sum = 0;
    bin_sum = 0;
    for (int k = 0; k < LANES; k++) begin
      sweep = accept_cycle[k][0] - enable_cycle[k];
      flush = word_cycle[k][word_count[k]-1] - accept_cycle[k][node_count[k]-1];

      // The window runs from the first node taken to the last word delivered, so it holds every bin of
      // the slice as well as the pipeline latency and the flush.
      window = word_cycle[k][word_count[k]-1] - accept_cycle[k][0];
      rate = 1000.0 * slice_bins[k][0] / window;
      if (rate > 1000.0)
        fail($sformatf("workload lane %0d: %0d bins in a window of %0d cycles, more than one bin a cycle", k, slice_bins[k][0], window));
      $display("workload lane %0d: %0d nodes, %0d bins, %0.3f bins per node, %0d words, window %0d cycles, %0.1f bins per 1000 cycles, sweep %0d, flush %0d",
               k, node_count[k], slice_bins[k][0], real'(slice_bins[k][0]) / node_count[k], word_count[k], window, rate, sweep, flush);
      node_sum += node_count[k];
      bin_sum += slice_bins[k][0];
      if (rate < slowest)
        slowest = rate;
      if (sweep > sweep_max)
        sweep_max = sweep;
      if (flush > flush_max)
        flush_max = flush;
      if (accept_time[k][0] > start_ns)
        start_ns = accept_time[k][0];
      if (accept_time[k][node_count[k]-1] < end_ns)
        end_ns = accept_time[k][node_count[k]-1];
    end
    $display("FIGURE lane_bins_per_kcycle %0.1f", slowest);

    // all lanes together, from the first lane's first node taken to the last lane's last word
    if (LANES > 2) begin
      block_first = accept_cycle[0][0];
      block_latest = accept_cycle[0][0];
      block_last = word_cycle[0][word_count[0]-1];
      fewest_bins = slice_bins[0][0];
      most_bins = slice_bins[0][0];
      for (int k = 0; k < LANES; k++) begin
        if (accept_cycle[k][0] < block_first)
          block_first = accept_cycle[k][0];
        if (accept_cycle[k][0] > block_latest)
          block_latest = accept_cycle[k][0];
        if (word_cycle[k][word_count[k]-1] > block_last)
          block_last = word_cycle[k][word_count[k]-1];
        if (slice_bins[k][0] < fewest_bins)
          fewest_bins = slice_bins[k][0];
        if (slice_bins[k][0] > most_bins)
          most_bins = slice_bins[k][0];
        if (node_count[k] < WORKLOAD_NODES_MIN)
          fail($sformatf("workload lane %0d: %0d nodes, fewer than the %0d that the block figure needs", k, node_count[k], WORKLOAD_NODES_MIN));
      end
      if (100 * (most_bins - fewest_bins) > fewest_bins)
        fail($sformatf("workload: slice bin counts from %0d to %0d differ by more than 1%%", fewest_bins, most_bins));
      block_window = block_last - block_first;
      block_rate = 1000.0 * bin_sum / block_window;
      if (block_rate > 1000.0 * LANES)
        fail($sformatf("workload: %0d bins in a block window of %0d cycles, more than one bin a cycle per lane", bin_sum, block_window));
      $display("workload block: %0d bins, %0d nodes, window %0d cycles, first nodes taken over %0d cycles, slices of %0d to %0d bins",
               bin_sum, node_sum, block_window, block_latest - block_first, fewest_bins, most_bins);
      $display("FIGURE block_bins_per_kcycle %0.1f", block_rate);
      $display("workload at %0.0f MHz: %0.3f Gbins/s, %0.1f Mnodes/s", CORE_MHZ, block_rate * CORE_MHZ * 1.0e-6, CORE_MHZ * node_sum / block_window);
    end
    $display("FIGURE bins_per_node %0.3f", real'(bin_sum) / node_sum);
    $display("FIGURE sweep_cycles %0d", sweep_max);
    $display("FIGURE flush_cycles %0d", flush_max);
    $display("FIGURE workload_start_ns %0.3f", start_ns);
    $display("FIGURE workload_end_ns %0.3f", end_ns);

    for (int k = 0; k < LANES; k++) begin
      wait_idle(k);
      check_counters(k);
    end
  endtask

  task automatic run_core_reset();
    int count;
    bit first_okay;

    // traffic on every lane
    load_case(0, "ctx_reuse", 0);
    load_case(1, "back_to_back", 1);
    if (LANES > 2)
      load_case(LAST_LANE, "back_to_back", LAST_LANE);
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    start_lane(0, SOURCE_ALWAYS, SINK_ALWAYS);
    start_lane(1, SOURCE_RANDOM, SINK_RANDOM);
    if (LANES > 2)
      start_lane(LAST_LANE, SOURCE_ALWAYS, SINK_BURSTY);
    wait (source_next[0] >= 150 && sink_next[0] >= 4 && sink_next[1] >= 2 && sink_next[LAST_LANE] >= 2);

    // reset while a lane write is in flight
    // The reset lands within two core_clk edges of the address phase, before the request can have
    // crossed the synchronizer and been answered, so OKAY is not allowed here.
    count = ahb_address_count;
    fork
      ahb_access(AHB_SINGLE, 1'b1, lane_reg(1, REG_CTRL), 32'h1, 3'd2, NONSEQ);
      begin
        wait (ahb_address_count != count);
        core_reset_assert();
      end
    join
    if (ahb_aborted || !ahb_error)
      fail($sformatf("lane 1 CTRL write in flight when core_rst_n was asserted got %s, expected ERROR", response(ahb_aborted, ahb_error)));

    // accesses during the reset
    reg_error(1'b0, lane_reg(0, REG_STATUS), '0, 3'd2, "lane 0 STATUS read during core reset");
    reg_error(1'b1, lane_reg(1, REG_ORIGIN_XY), 32'h0055_0066, 3'd2, "lane 1 ORIGIN_XY write during core reset");
    reg_error(1'b0, lane_reg(1, REG_LASER + 16'h10), '0, 3'd2, "lane 1 LASER read during core reset");
    reg_error(1'b1, lane_reg(LANES, REG_ORIGIN_XY), 32'h0055_0066, 3'd2, $sformatf("lane %0d ORIGIN_XY write during core reset", LANES));
    reg_check(ADDR_ID, ID_VALUE, "ID during core reset");
    reg_check(ADDR_LANES, LANES, "LANES during core reset");
    repeat (10) @(posedge core_clk);

    // release, with a lane write in the first hclk cycle after it
    bus_edge();
    #(hclk_drive);
    core_rst_n = 1'b1;
    ahb_access(AHB_NOW, 1'b1, lane_reg(0, REG_ORIGIN_XY), 32'h1234_0567, 3'd2, NONSEQ);
    if (ahb_aborted)
      fail("lane 0 ORIGIN_XY write in the first hclk cycle after core reset got no response");
    first_okay = !ahb_error;
    $display("core_reset: the lane write in the first hclk cycle after the release got %s", response(1'b0, !first_okay));
    reg_check(ADDR_ID, ID_VALUE, "ID just after core reset");
    wait_bridge("core_reset");

    // lanes are back at their reset values, and no phantom write followed
    reg_check(lane_reg(0, REG_ORIGIN_XY), first_okay ? 32'h1234_0567 : 32'h0, "lane 0 ORIGIN_XY written in the first cycle after core reset");
    for (int k = 0; k < LANES; k++)
      check_reset_values(k, "after core reset");
    for (int k = 1; k < LANES; k++)
      reg_check(lane_reg(k, REG_ORIGIN_XY), 32'h0, $sformatf("after core reset lane %0d ORIGIN_XY", k));
    for (int i = 0; i < 64; i++)
      reg_check(lane_reg(0, REG_LASER + 16'(4 * i)), 32'h0, $sformatf("after core reset lane 0 LASER[%0d]", i));
    for (int k = 1; k < LANES; k++) begin
      reg_check(lane_reg(k, REG_LASER), 32'h0, $sformatf("after core reset lane %0d LASER[0]", k));
      reg_check(lane_reg(k, REG_LASER + 16'd84), 32'h0, $sformatf("after core reset lane %0d LASER[21]", k));
      reg_check(lane_reg(k, REG_LASER + 16'd252), 32'h0, $sformatf("after core reset lane %0d LASER[63]", k));
    end
    repeat (200) @(posedge core_clk);
    reg_check(lane_reg(1, REG_CTRL), 32'h0, "lane 1 CTRL 200 cycles after core reset");
    reg_check(lane_reg(1, REG_STATUS), STATUS_IDLE, "lane 1 STATUS 200 cycles after core reset");

    // a fresh small slice on every lane
    for (int k = 0; k < LANES; k++)
      load_case(k, "small", k);
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    start_lane(0, SOURCE_ALWAYS, SINK_SPARSE);
    start_lane(1, SOURCE_RANDOM, SINK_RANDOM);
    if (LANES > 2)
      start_lane(LAST_LANE, SOURCE_RANDOM, SINK_BURSTY);
    disable_lanes('1);
    for (int k = 0; k < LANES; k++)
      finish_lane(k);
  endtask

  // LASER[i] of every lane, written as 0x1000 + i or at its reset value
  task automatic check_tables(bit written, string what);
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 64; i++)
        reg_check(lane_reg(k, REG_LASER + 16'(4 * i)), written ? 32'h1000 + 32'(i) : 32'h0, $sformatf("lane %0d LASER[%0d] %s", k, i, what));
  endtask

  task automatic run_laser_reset();
    repeat (150) bus_edge();
    check_tables(1'b0, "after power-up");

    // every table filled and read back
    for (int k = 0; k < LANES; k++)
      for (int i = 0; i < 64; i++)
        reg_write(lane_reg(k, REG_LASER + 16'(4 * i)), 32'h1000 + 32'(i), $sformatf("lane %0d LASER[%0d]", k, i));
    check_tables(1'b1, "written");

    // The last transfer before the reset is a table write, so the write data that the lanes hold is
    // 0x103F, and an entry that takes it in reset instead of 0 is seen.
    for (int k = 0; k < LANES; k++)
      reg_write(lane_reg(k, REG_LASER + 16'd252), 32'h103F, $sformatf("lane %0d LASER[63] again", k));

    // core reset for ten cycles
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    repeat (150) bus_edge();
    check_tables(1'b0, "after core reset");
    for (int k = 0; k < LANES; k++) begin
      check_reset_values(k, "laser_reset after core reset");
      reg_check(lane_reg(k, REG_ORIGIN_XY), 32'h0, $sformatf("laser_reset after core reset lane %0d ORIGIN_XY", k));
    end
  endtask

  // every lane codes the case from its first node, with code_ready always 1
  task automatic restart_lanes();
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    start_lane(0, SOURCE_ALWAYS, SINK_ALWAYS);
    for (int k = 1; k < LANES; k++)
      start_lane(k, SOURCE_RANDOM, SINK_ALWAYS);
  endtask

  bit pulse_window = 1'b0;

  always @(node_ready or code_valid)
    if (pulse_window && (node_ready !== '0 || code_valid !== '0))
      fail($sformatf("node_ready %b code_valid %b after a core_rst_n pulse, before the second core_clk edge after it", node_ready, code_valid));

  // core_rst_n low for 100 ps, from 50 ps after the edge at which lane 0 presents the word
  task automatic reset_pulse(int word);
    forever begin
      @(posedge core_clk);
      #(0.05);
      if (sink_next[0] >= word && code_valid[0] === 1'b1)
        break;
    end
    $display("reset_pulse: core_rst_n pulse at %0.3f ns with lane 0 word %0d of %0d valid", $realtime, sink_next[0], word_count[0]);
    core_rst_n = 1'b0;
    pulse_window = 1'b1;
    for (int k = 0; k < LANES; k++) begin
      source_drop[k] = 1;
      sink_armed[k] = 0;
    end
    #(0.1);
    core_rst_n = 1'b1;

    // the lanes' registers leave reset at the second edge, and nothing moves up to it
    for (int count = 1; count <= 2; count++) begin
      @(posedge core_clk);
      if ((code_valid & code_ready) !== '0)
        fail($sformatf("code_valid %b with code_ready %b at edge %0d after a core_rst_n pulse", code_valid, code_ready, count));
      if ((node_valid & node_ready) !== '0)
        fail($sformatf("node_ready %b with node_valid %b at edge %0d after a core_rst_n pulse", node_ready, node_valid, count));
    end
    pulse_window = 1'b0;
  endtask

  task automatic run_reset_pulse();
    int words [6];

    for (int k = 0; k < LANES; k++)
      load_case(k, "siblings", 0);
    words = '{0, 1, word_count[0] / 8, word_count[0] / 2, word_count[0] * 7 / 8, word_count[0] - 1};
    foreach (words[i]) begin
      restart_lanes();
      reset_pulse(words[i]);
      wait_bridge("reset_pulse");
      for (int k = 0; k < LANES; k++) begin
        check_reset_values(k, $sformatf("after pulse %0d", i));
        reg_check(lane_reg(k, REG_ORIGIN_XY), 32'h0, $sformatf("after pulse %0d lane %0d ORIGIN_XY", i, k));
        reg_check(lane_reg(k, REG_LASER), 32'h0, $sformatf("after pulse %0d lane %0d LASER[0]", i, k));
        reg_check(lane_reg(k, REG_LASER + 16'd252), 32'h0, $sformatf("after pulse %0d lane %0d LASER[63]", i, k));
      end
    end

    // a long core reset, then the whole slice on every lane
    core_reset_assert();
    repeat (10) @(posedge core_clk);
    #(core_period * 0.37);
    core_rst_n = 1'b1;
    wait_bridge("reset_pulse");
    restart_lanes();
    disable_lanes('1);
    for (int k = 0; k < LANES; k++)
      finish_lane(k);
  endtask

  task automatic run_hclk_reset();
    int count;
    logic [15:0] target;
    logic [31:0] write_value;
    logic [31:0] new_value;
    logic [31:0] old_value;
    logic [31:0] data;
    logic [31:0] origin_z;
    logic [31:0] params;
    logic [31:0] laser [64];
    logic [31:0] origin_xy;
    real offset;
    bit read_phase;

    // lane 0 codes, lane 1 is idle and takes the writes
    load_case(0, "ctx_reuse", 0);
    load_case(1, "small", 1);
    program_lane(0, 0);
    start_lane(0, SOURCE_ALWAYS, SINK_RANDOM);

    // a third lane codes its long workload slice through every phase
    if (LANES > 2) begin
      load_case(LAST_LANE, "workload", LAST_LANE);
      program_lane(LAST_LANE, 0);
      start_lane(LAST_LANE, SOURCE_RANDOM, SINK_RANDOM);
    end
    origin_z = 32'h0000_1A2B;
    params = 32'h0050_0A20;
    origin_xy = 32'h0;
    foreach (laser[i])
      laser[i] = 32'h0;
    reg_write(lane_reg(1, REG_ORIGIN_Z), origin_z, "lane 1 ORIGIN_Z");
    reg_write(lane_reg(1, REG_PARAMS), params, "lane 1 PARAMS");

    for (int phase = 0; phase < 14; phase++) begin
      read_phase = phase >= 12;
      if (read_phase)
        target = REG_PARAMS;
      else if (phase % 3 == 2)
        target = REG_LASER + 16'(4 * phase);
      else
        target = REG_ORIGIN_XY;
      write_value = {4'(phase), 12'hA5C, 4'(phase), 12'h3C5} ^ 32'h5A5A_0000;
      if (read_phase) begin
        new_value = params;
        old_value = params;
        offset = phase == 12 ? 4.24 : 7.58;
      end else begin
        new_value = target == REG_ORIGIN_XY ? write_value & 32'h3FFF_3FFF : write_value & 32'h0000_FFFF;
        old_value = target == REG_ORIGIN_XY ? origin_xy : laser[phase];
        offset = 0.9 + 1.67 * phase;
      end

      // hresetn lands at a different point of the transfer each time
      count = ahb_drive_count;
      fork
        ahb_access(AHB_SINGLE, !read_phase, lane_reg(1, target), write_value, 3'd2, NONSEQ);
        begin
          wait (ahb_drive_count != count);
          #(offset);
          hresetn = 1'b0;

          // hreadyout and hresp come from registers, which take their reset values at the first hclk edge
          @(posedge hclk);
          #(0.02);
          if (hreadyout !== 1'b1 || hresp !== 1'b0)
            fail($sformatf("phase %0d: hreadyout %b hresp %b after the first hclk edge with hresetn asserted, expected 1 and 0", phase, hreadyout, hresp));
        end
      join
      repeat (3) bus_edge();

      // an access in the first cycle after the release, with hready from another slave
      if (phase % 2 == 0 && !read_phase) begin
        ahb_access(AHB_AFTER_RESET, 1'b0, ADDR_ID, '0, 3'd2, NONSEQ);
        if (ahb_aborted || ahb_error || ahb_rdata !== ID_VALUE)
          fail($sformatf("phase %0d: ID read in the first cycle after hresetn rose got %s data %08x, expected OKAY %08x",
                         phase, response(ahb_aborted, ahb_error), ahb_rdata, ID_VALUE));
      end else begin
        origin_z = 32'h0000_2000 + 32'(phase);
        ahb_access(AHB_AFTER_RESET, 1'b1, lane_reg(1, REG_ORIGIN_Z), origin_z, 3'd2, NONSEQ);
        if (ahb_aborted || ahb_error)
          fail($sformatf("phase %0d: lane 1 ORIGIN_Z write in the first cycle after hresetn rose got %s after %0d wait states, expected OKAY",
                         phase, response(ahb_aborted, ahb_error), ahb_waits));
        $display("hclk_reset phase %0d: lane write in the first cycle after hresetn rose took %0d wait states", phase, ahb_waits);
      end

      // the interrupted write took effect whole or not at all
      reg_read(lane_reg(1, target), data, $sformatf("phase %0d read back", phase));
      if (data !== old_value && data !== new_value)
        fail($sformatf("phase %0d (hresetn %0.2f ns after the address phase was driven): lane 1 register %03x reads %08x, neither the old %08x nor the new %08x",
                       phase, offset, target, data, old_value, new_value));
      if (!read_phase)
        $display("hclk_reset phase %0d: hresetn %0.2f ns into the write of %03x, register reads the %s value",
                 phase, offset, target, data === new_value ? "new" : "old");
      if (target == REG_ORIGIN_XY)
        origin_xy = data;
      else if (!read_phase)
        laser[phase] = data;
      reg_check(lane_reg(1, REG_ORIGIN_Z), origin_z, $sformatf("phase %0d lane 1 ORIGIN_Z", phase));
      reg_check(lane_reg(1, REG_PARAMS), params, $sformatf("phase %0d lane 1 PARAMS", phase));
      reg_check(lane_reg(0, REG_CTRL), 32'h1, $sformatf("phase %0d lane 0 CTRL", phase));
      if (LANES > 2)
        reg_check(lane_reg(LAST_LANE, REG_CTRL), 32'h1, $sformatf("phase %0d lane %0d CTRL", phase, LAST_LANE));
      reg_check(lane_reg(1, REG_CTRL), 32'h0, $sformatf("phase %0d lane 1 CTRL", phase));
      reg_check(lane_reg(1, REG_STATUS), STATUS_IDLE, $sformatf("phase %0d lane 1 STATUS", phase));
    end

    // lanes at or above LANES
    reg_error(1'b1, lane_reg(LANES, REG_ORIGIN_XY), 32'h0AAA_0555, 3'd2, $sformatf("lane %0d ORIGIN_XY write after the hresetn phases", LANES));
    reg_error(1'b0, lane_reg(LANES, REG_CTRL), '0, 3'd2, $sformatf("lane %0d CTRL read after the hresetn phases", LANES));
    // with three lanes the next block is the shared registers, not a lane
    if (LANES + 1 < 4)
      reg_error(1'b1, lane_reg(LANES + 1, REG_ORIGIN_XY), 32'h0AAA_0555, 3'd2, $sformatf("lane %0d ORIGIN_XY write after the hresetn phases", LANES + 1));

    reg_check(lane_reg(1, REG_ORIGIN_XY), origin_xy, "after the hresetn phases lane 1 ORIGIN_XY");
    for (int i = 0; i < 12; i++)
      reg_check(lane_reg(1, REG_LASER + 16'(4 * i)), laser[i], $sformatf("after the hresetn phases lane 1 LASER[%0d]", i));
    if (source_next[0] >= node_count[0] - 1)
      fail("bench: lane 0 finished its slice before the hresetn phases ended, so they did not all fall in mid-traffic");
    sink_hold[0] = 1;
    reg_write(lane_reg(0, REG_CTRL), 32'h0, "lane 0 disable in mid-slice");
    sink_hold[0] = 0;
    if (LANES > 2) begin
      if (source_next[LAST_LANE] >= node_count[LAST_LANE] - 1)
        fail($sformatf("bench: lane %0d finished its slice before the hresetn phases ended, so they did not all fall in mid-traffic", LAST_LANE));
      sink_hold[LAST_LANE] = 1;
      reg_write(lane_reg(LAST_LANE, REG_CTRL), 32'h0, $sformatf("lane %0d disable in mid-slice", LAST_LANE));
      sink_hold[LAST_LANE] = 0;
    end

    // lane 1 still takes a full configuration and codes
    program_lane(1, 0);
    start_lane(1, SOURCE_RANDOM, SINK_RANDOM);
    disable_in_flight(1);
    for (int k = 0; k < LANES; k++)
      finish_lane(k);
  endtask

  task automatic run_case(string name, int sink_first, int sink_second, bit starved = 1'b0);
    for (int k = 0; k < LANES; k++)
      load_case(k, name, 0);
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    fork
      begin
        start_lane(0, SOURCE_ALWAYS, sink_first);
        disable_in_flight(0);
        finish_lane(0);

        // lane 0 again, with another sink and NL above its full table
        widen_laser_count(0, 7'd100);
        code_again(0, SOURCE_ALWAYS, sink_second);
        disable_in_flight(0);
        finish_lane(0);
      end
      begin
        start_lane(1, SOURCE_RANDOM, SINK_RANDOM);
        disable_in_flight(1);
        finish_lane(1);

        // One node in about 16 cycles against one word in about 128 brings backpressure while the
        // lane waits for its next node, so the coder also stops on the last bin that it holds.
        if (starved) begin
          code_again(1, SOURCE_SPARSE, SINK_SLOW);
          disable_in_flight(1);
          finish_lane(1);
        end
      end
      if (LANES > 2) begin
        start_lane(LAST_LANE, SOURCE_RANDOM, SINK_BURSTY);
        disable_in_flight(LAST_LANE);
        finish_lane(LAST_LANE);
      end
    join
  endtask

  // code_ready falls after each word in turn, and the packer then stops on the last byte two words
  // on. One of these passes leaves the FIFO at its almost-full limit while the last node is coded.
  task automatic reserve_passes(int lane);
    for (int word = 0; word < word_count[lane] - 1; word++) begin
      sink_stall_word[lane] = word;
      sink_stall_left[lane] = slice_bins[lane][0] + 64;
      if (word == 0)
        start_lane(lane, SOURCE_ALWAYS, SINK_STALL);
      else
        code_again(lane, SOURCE_ALWAYS, SINK_STALL);
      disable_in_flight(lane);
      finish_lane(lane);
    end
  endtask

  task automatic run_reserve();
    for (int k = 0; k < LANES; k++)
      load_case(k, "reserve", 0);
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    fork
      reserve_passes(0);
      reserve_passes(1);
      if (LANES > 2)
        reserve_passes(LAST_LANE);
    join
  endtask

  task automatic run_back_to_back();
    longint gap;
    longint gap_max;

    load_case(0, "back_to_back", 0);
    load_case(1, "back_to_back", 1);
    if (LANES > 2)
      load_case(LAST_LANE, "back_to_back", LAST_LANE);
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    widen_laser_count(1, 7'd127);
    fork
      begin
        start_lane(0, SOURCE_ALWAYS, SINK_ALWAYS);
        disable_in_flight(0);
        finish_lane(0);

        // last word of one slice to the second node of the next
        gap_max = 0;
        for (int s = 1; s < slice_count[0]; s++) begin
          gap = accept_cycle[0][slice_first_node[0][s] + 1] - word_cycle[0][slice_last_word[0][s-1]];
          $display("back_to_back lane 0 slice %0d: %0d cycles from the previous slice's last word to its second node", s, gap);
          if (gap > gap_max)
            gap_max = gap;
        end
        $display("FIGURE slice_gap_cycles %0d", gap_max);

        // the same slices again with random gaps on both sides
        code_again(0, SOURCE_RANDOM, SINK_RANDOM);
        disable_in_flight(0);
        finish_lane(0);
      end
      begin
        start_lane(1, SOURCE_ALWAYS, SINK_RANDOM);

        // enable cleared and set again while lane 1 drains its first slice
        wait (source_next[1] >= slice_first_node[1][1]);
        sink_hold[1] = 1;
        repeat (4) @(posedge core_clk);
        reg_write(lane_reg(1, REG_CTRL), 32'h0, "back_to_back lane 1 disable while draining");
        reg_check(lane_reg(1, REG_STATUS), STATUS_DRAIN, "back_to_back lane 1 STATUS while draining with the enable cleared");
        reg_write(lane_reg(1, REG_CTRL), 32'h1, "back_to_back lane 1 enable while draining");
        reg_check(lane_reg(1, REG_STATUS), STATUS_DRAIN, "back_to_back lane 1 STATUS while draining, enabled again");
        sink_hold[1] = 0;

        disable_in_flight(1);
        finish_lane(1);
      end
      if (LANES > 2) begin
        start_lane(LAST_LANE, SOURCE_ALWAYS, SINK_BURSTY);
        disable_in_flight(LAST_LANE);
        finish_lane(LAST_LANE);
      end
    join
  endtask

  task automatic run_reload();
    logic [31:0] laser_three;
    int first_two;

    load_case(0, "reload", 0);
    load_case(1, "small", 1);
    if (LANES > 2)
      load_case(LAST_LANE, "small", LAST_LANE);
    if (cfg_lines[0][1] == 0)
      fail("case reload lane 0: cfg2_0.hex is missing or empty");
    for (int k = 0; k < LANES; k++)
      program_lane(k, 0);
    first_two = slice_first_node[0][1];
    start_lane(0, SOURCE_ALWAYS, SINK_RANDOM);
    start_lane(1, SOURCE_RANDOM, SINK_ALWAYS);
    if (LANES > 2) begin
      start_lane(LAST_LANE, SOURCE_ALWAYS, SINK_RANDOM);
      fork
        disable_in_flight(1);
        disable_in_flight(LAST_LANE);
      join
    end else begin
      disable_in_flight(1);
    end

    // table writes refused while the lane codes
    wait (source_next[0] >= 40);
    source_pause[0] = 1;
    wait (node_valid[0] == 1'b0);
    repeat (20) @(posedge core_clk);
    reg_check(lane_reg(0, REG_STATUS), STATUS_RUN, "reload lane 0 STATUS in mid-slice");
    laser_three = config_value(0, 0, REG_LASER + 16'd12, 32'h0);
    reg_error(1'b1, lane_reg(0, REG_LASER + 16'd12), laser_three ^ 32'h0000_4321, 3'd2, "reload lane 0 LASER[3] write while coding");
    reg_error(1'b1, lane_reg(0, REG_PARAMS), 32'h0040_0205, 3'd2, "reload lane 0 PARAMS write while coding");
    reg_error(1'b1, lane_reg(0, REG_ORIGIN_XY), 32'h0001_0001, 3'd2, "reload lane 0 ORIGIN_XY write while coding");
    reg_error(1'b1, lane_reg(0, REG_ORIGIN_Z), 32'h0000_0001, 3'd2, "reload lane 0 ORIGIN_Z write while coding");
    reg_check(lane_reg(0, REG_LASER + 16'd12), laser_three, "reload lane 0 LASER[3] after the refused write");
    reg_check(lane_reg(0, REG_PARAMS), config_value(0, 0, REG_PARAMS, PARAMS_RESET), "reload lane 0 PARAMS after the refused write");

    // disable in mid-slice, the slice still completes
    reg_write(lane_reg(0, REG_CTRL), 32'h0, "reload lane 0 disable in mid-slice");
    reg_check(lane_reg(0, REG_CTRL), 32'h0, "reload lane 0 CTRL after the disable");
    reg_check(lane_reg(0, REG_STATUS), STATUS_RUN, "reload lane 0 STATUS after the disable, slice in flight");
    source_pause[0] = 0;

    // drain held by backpressure
    wait (source_next[0] >= first_two);
    sink_hold[0] = 1;

    // the last node reaches the slice control a cycle or two after the port takes it
    repeat (4) @(posedge core_clk);
    reg_check(lane_reg(0, REG_STATUS), STATUS_DRAIN, "reload lane 0 STATUS with the last node taken and code_ready low");
    reg_error(1'b1, lane_reg(0, REG_LASER + 16'd12), 32'h0000_1111, 3'd2, "reload lane 0 LASER[3] write while draining");
    sink_hold[0] = 0;
    wait (sink_next[0] > slice_last_word[0][0]);
    wait_idle(0);

    // second table while idle
    program_lane(0, 1);
    reg_check(lane_reg(0, REG_LASER), config_value(0, 1, REG_LASER, 32'h0), "reload lane 0 LASER[0] after the reload");
    reg_check(lane_reg(0, REG_LASER + 16'd60), config_value(0, 1, REG_LASER + 16'd60, 32'h0), "reload lane 0 LASER[15] after the reload");
    reg_check(lane_reg(0, REG_LASER + 16'd252), config_value(0, 1, REG_LASER + 16'd252, 32'h0), "reload lane 0 LASER[63] after the reload");
    reg_check(lane_reg(0, REG_PARAMS), config_value(0, 1, REG_PARAMS, PARAMS_RESET), "reload lane 0 PARAMS after the reload");
    reg_check(lane_reg(0, REG_ORIGIN_XY), config_value(0, 1, REG_ORIGIN_XY, 32'h0), "reload lane 0 ORIGIN_XY after the reload");
    reg_check(lane_reg(0, REG_ORIGIN_Z), config_value(0, 1, REG_ORIGIN_Z, 32'h0), "reload lane 0 ORIGIN_Z after the reload");

    // re-enable
    if (source_next[0] > first_two + 1)
      fail($sformatf("case reload lane 0: %0d nodes of the next slice accepted while the lane was idle, at most its first may wait", source_next[0] - first_two));
    enable_lane(0);
    reg_check(lane_reg(0, REG_STATUS), STATUS_SWEEP, "reload lane 0 STATUS just after the re-enable");
    disable_in_flight(0);
    for (int k = 0; k < LANES; k++)
      finish_lane(k);
  endtask

  task automatic run_ahb_errors();
    logic [15:0] unmapped [12];
    logic [31:0] status;

    // reset values
    reg_check(ADDR_ID, ID_VALUE, "ID");
    if (ahb_waits != 1)
      fail($sformatf("ID read took %0d wait states, expected 1", ahb_waits));
    reg_check(ADDR_LANES, LANES, "LANES");
    if (ahb_waits != 1)
      fail($sformatf("LANES read took %0d wait states, expected 1", ahb_waits));
    for (int k = 0; k < LANES; k++) begin
      check_reset_values(k, "reset value");
      reg_check(lane_reg(k, REG_ORIGIN_XY), 32'h0, $sformatf("reset value lane %0d ORIGIN_XY", k));
    end
    for (int i = 0; i < 64; i++)
      reg_check(lane_reg(0, REG_LASER + 16'(4 * i)), 32'h0, $sformatf("reset value lane 0 LASER[%0d]", i));
    for (int k = 1; k < LANES; k++) begin
      reg_check(lane_reg(k, REG_LASER), 32'h0, $sformatf("reset value lane %0d LASER[0]", k));
      reg_check(lane_reg(k, REG_LASER + 16'd252), 32'h0, $sformatf("reset value lane %0d LASER[63]", k));
    end

    // IDLE and BUSY, and a transfer for another slave
    ahb_access(AHB_SINGLE, 1'b1, lane_reg(0, REG_ORIGIN_XY), 32'hFFFF_FFFF, 3'd2, IDLE);
    if (ahb_waits != 0 || ahb_error)
      fail($sformatf("IDLE write to lane 0 ORIGIN_XY: %0d wait states, hresp %0d, expected a zero-wait OKAY", ahb_waits, ahb_error));
    ahb_access(AHB_SINGLE, 1'b0, ADDR_ID, '0, 3'd2, IDLE);
    if (ahb_waits != 0 || ahb_error)
      fail($sformatf("IDLE read of ID: %0d wait states, hresp %0d, expected a zero-wait OKAY", ahb_waits, ahb_error));
    ahb_access(AHB_SINGLE, 1'b1, lane_reg(1, REG_ORIGIN_Z), 32'h0000_0FFF, 3'd2, BUSY);
    if (ahb_waits != 0 || ahb_error)
      fail($sformatf("BUSY write to lane 1 ORIGIN_Z: %0d wait states, hresp %0d, expected a zero-wait OKAY", ahb_waits, ahb_error));
    ahb_access(AHB_SINGLE, 1'b0, 16'h1008, '0, 3'd2, BUSY);
    if (ahb_waits != 0 || ahb_error)
      fail($sformatf("BUSY read of 1008: %0d wait states, hresp %0d, expected a zero-wait OKAY", ahb_waits, ahb_error));
    ahb_select = 1'b0;
    ahb_access(AHB_SINGLE, 1'b1, lane_reg(1, REG_ORIGIN_XY), 32'h0123_0456, 3'd2, NONSEQ);
    if (ahb_waits != 0 || ahb_error)
      fail($sformatf("write with hsel low: %0d wait states, hresp %0d, expected no response from this slave", ahb_waits, ahb_error));
    ahb_select = 1'b0;
    ahb_access(AHB_SINGLE, 1'b1, 16'h2000, 32'h0, 3'd2, NONSEQ);
    if (ahb_waits != 0 || ahb_error)
      fail($sformatf("unmapped write with hsel low: %0d wait states, hresp %0d, expected no response from this slave", ahb_waits, ahb_error));
    reg_check(lane_reg(0, REG_ORIGIN_XY), 32'h0, "lane 0 ORIGIN_XY after an IDLE write");
    reg_check(lane_reg(1, REG_ORIGIN_Z), 32'h0, "lane 1 ORIGIN_Z after a BUSY write");
    reg_check(lane_reg(1, REG_ORIGIN_XY), 32'h0, "lane 1 ORIGIN_XY after a write with hsel low");

    // unmapped addresses
    unmapped = '{16'h1008, 16'h100C, 16'h1FFC, 16'h2000, 16'h4000, 16'hFFFC,
                 16'h0014, 16'h0018, 16'h0030, 16'h00FC, 16'h0200, 16'h03FC};
    foreach (unmapped[i]) begin
      reg_error(1'b0, unmapped[i], '0, 3'd2, "unmapped read");
      reg_error(1'b1, unmapped[i], 32'hFFFF_FFFF, 3'd2, "unmapped write");
    end
    reg_error(1'b0, lane_reg(1, 16'h01C), '0, 3'd2, "unmapped lane 1 read");
    reg_error(1'b1, lane_reg(1, 16'h030), 32'h1, 3'd2, "unmapped lane 1 write");
    reg_error(1'b1, lane_reg(1, 16'h2FC), 32'h1, 3'd2, "unmapped lane 1 write");

    // lanes at or above LANES
    if (LANES < 3) begin
      reg_error(1'b0, 16'h0800, '0, 3'd2, "lane 2 CTRL read");
      reg_error(1'b1, 16'h0800, 32'h1, 3'd2, "lane 2 CTRL write");
      reg_error(1'b0, 16'h0804, '0, 3'd2, "lane 2 STATUS read");
      reg_error(1'b1, 16'h0808, 32'h1234_5678, 3'd2, "lane 2 ORIGIN_XY write");
      reg_error(1'b1, 16'h0810, 32'h0040_0205, 3'd2, "lane 2 PARAMS write");
      reg_error(1'b0, 16'h0820, '0, 3'd2, "lane 2 NODES read");
      reg_error(1'b0, 16'h0900, '0, 3'd2, "lane 2 LASER[0] read");
      reg_error(1'b1, 16'h0BFC, 32'h1, 3'd2, "lane 2 LASER[63] write");
    end else begin
      reg_error(1'b0, 16'h0C04, '0, 3'd2, "lane 3 STATUS read");
      reg_error(1'b1, 16'h0C10, 32'h0040_0205, 3'd2, "lane 3 PARAMS write");
      reg_error(1'b0, 16'h0C20, '0, 3'd2, "lane 3 NODES read");
    end
    reg_error(1'b0, 16'h0C00, '0, 3'd2, "lane 3 CTRL read");
    reg_error(1'b1, 16'h0C00, 32'h1, 3'd2, "lane 3 CTRL write");
    reg_error(1'b1, 16'h0C08, 32'h1234_5678, 3'd2, "lane 3 ORIGIN_XY write");
    reg_error(1'b0, 16'h0D00, '0, 3'd2, "lane 3 LASER[0] read");
    reg_error(1'b1, 16'h0FFC, 32'h1, 3'd2, "lane 3 LASER[63] write");

    // sizes other than a word
    reg_error(1'b0, ADDR_ID, '0, 3'd0, "byte read of ID");
    reg_error(1'b0, ADDR_LANES, '0, 3'd1, "halfword read of LANES");
    reg_error(1'b1, lane_reg(0, REG_CTRL), 32'h1, 3'd0, "byte write of lane 0 CTRL");
    reg_error(1'b1, lane_reg(1, REG_ORIGIN_XY), 32'hFFFF_FFFF, 3'd1, "halfword write of lane 1 ORIGIN_XY");
    reg_error(1'b0, lane_reg(1, REG_LASER + 16'd4), '0, 3'd1, "halfword read of lane 1 LASER[1]");
    reg_error(1'b1, lane_reg(0, REG_ORIGIN_Z), 32'h0000_0FFF, 3'd3, "doubleword write of lane 0 ORIGIN_Z");

    // misaligned words
    reg_error(1'b0, 16'h1002, '0, 3'd2, "misaligned read of ID");
    reg_error(1'b0, 16'h1001, '0, 3'd2, "misaligned read of ID");
    reg_error(1'b1, lane_reg(0, REG_ORIGIN_XY + 16'd1), 32'h1234_5678, 3'd2, "misaligned write of lane 0 ORIGIN_XY");
    reg_error(1'b1, lane_reg(1, REG_PARAMS + 16'd2), 32'h0000_0040, 3'd2, "misaligned write of lane 1 PARAMS");
    reg_error(1'b1, lane_reg(1, REG_LASER + 16'd3), 32'h0000_7FFF, 3'd2, "misaligned write of lane 1 LASER[0]");
    reg_error(1'b0, lane_reg(0, REG_CTRL + 16'd2), '0, 3'd2, "misaligned read of lane 0 CTRL");

    // writes to read-only registers
    reg_error(1'b1, ADDR_ID, 32'h0, 3'd2, "write to ID");
    reg_error(1'b1, ADDR_LANES, 32'h7, 3'd2, "write to LANES");
    for (int k = 0; k < LANES; k++) begin
      reg_error(1'b1, lane_reg(k, REG_STATUS), 32'h0, 3'd2, $sformatf("write to lane %0d STATUS", k));
      reg_error(1'b1, lane_reg(k, REG_NODES), 32'h5, 3'd2, $sformatf("write to lane %0d NODES", k));
      reg_error(1'b1, lane_reg(k, REG_BINS), 32'h5, 3'd2, $sformatf("write to lane %0d BINS", k));
      reg_error(1'b1, lane_reg(k, REG_WORDS), 32'h5, 3'd2, $sformatf("write to lane %0d WORDS", k));
      reg_error(1'b1, lane_reg(k, REG_SLICES), 32'h5, 3'd2, $sformatf("write to lane %0d SLICES", k));
    end

    // nothing changed
    reg_check(ADDR_ID, ID_VALUE, "ID after the errors");
    reg_check(ADDR_LANES, LANES, "LANES after the errors");
    for (int k = 0; k < LANES; k++) begin
      check_reset_values(k, "after the errors");
      reg_check(lane_reg(k, REG_ORIGIN_XY), 32'h0, $sformatf("after the errors lane %0d ORIGIN_XY", k));
      reg_check(lane_reg(k, REG_LASER), 32'h0, $sformatf("after the errors lane %0d LASER[0]", k));
      reg_check(lane_reg(k, REG_LASER + 16'd252), 32'h0, $sformatf("after the errors lane %0d LASER[63]", k));
    end

    // field masks and lane decode
    for (int k = 0; k < LANES; k++) begin
      reg_write(lane_reg(k, REG_ORIGIN_XY), 32'hFFFF_FFFF, $sformatf("lane %0d ORIGIN_XY", k));
      reg_check(lane_reg(k, REG_ORIGIN_XY), 32'h3FFF_3FFF, $sformatf("lane %0d ORIGIN_XY written with ones", k));
      reg_write(lane_reg(k, REG_ORIGIN_Z), 32'hFFFF_FFFF, $sformatf("lane %0d ORIGIN_Z", k));
      reg_check(lane_reg(k, REG_ORIGIN_Z), 32'h0000_3FFF, $sformatf("lane %0d ORIGIN_Z written with ones", k));
      reg_write(lane_reg(k, REG_PARAMS), 32'hFFFF_FFFF, $sformatf("lane %0d PARAMS", k));
      reg_check(lane_reg(k, REG_PARAMS), 32'h00FF_0F7F, $sformatf("lane %0d PARAMS written with ones", k));
      reg_write(lane_reg(k, REG_CTRL), 32'hFFFF_FFFE, $sformatf("lane %0d CTRL", k));
      reg_check(lane_reg(k, REG_CTRL), 32'h0, $sformatf("lane %0d CTRL written with ones but enable", k));
      reg_write(lane_reg(k, REG_LASER + 16'd252), 32'hFFFF_FFFF, $sformatf("lane %0d LASER[63]", k));
      reg_check(lane_reg(k, REG_LASER + 16'd252), 32'h0000_FFFF, $sformatf("lane %0d LASER[63] written with ones", k));
    end
    for (int k = 0; k < LANES; k++) begin
      reg_write(lane_reg(k, REG_ORIGIN_XY), 32'h0123_0456 + 32'(k * 32'h0101_0101), $sformatf("lane %0d ORIGIN_XY", k));
      reg_write(lane_reg(k, REG_ORIGIN_Z), 32'h0000_2345 + 32'(k * 32'h111), $sformatf("lane %0d ORIGIN_Z", k));
      reg_write(lane_reg(k, REG_PARAMS), 32'h0064_0964 - 32'(k * 32'h0001_0101), $sformatf("lane %0d PARAMS", k));
    end
    for (int i = 0; i < 64; i++)
      reg_write(lane_reg(0, REG_LASER + 16'(4 * i)), 32'hABCD_0000 | 32'(16'h8000 + 16'(i * 515)), $sformatf("lane 0 LASER[%0d]", i));
    reg_write(lane_reg(1, REG_LASER + 16'd40), 32'h0000_1357, "lane 1 LASER[10]");

    // writes to lanes 2 and 3 must not reach lanes 0 and 1
    for (int k = LANES; k < 4; k++) begin
      reg_error(1'b1, lane_reg(k, REG_ORIGIN_XY), 32'h0777_0888, 3'd2, $sformatf("lane %0d ORIGIN_XY write", k));
      reg_error(1'b1, lane_reg(k, REG_ORIGIN_Z), 32'h0000_0999, 3'd2, $sformatf("lane %0d ORIGIN_Z write", k));
      reg_error(1'b1, lane_reg(k, REG_PARAMS), 32'h0011_0311, 3'd2, $sformatf("lane %0d PARAMS write", k));
      reg_error(1'b1, lane_reg(k, REG_LASER + 16'd40), 32'h0000_2468, 3'd2, $sformatf("lane %0d LASER[10] write", k));
      reg_error(1'b1, lane_reg(k, REG_CTRL), 32'h1, 3'd2, $sformatf("lane %0d CTRL write", k));
    end
    for (int k = 0; k < LANES; k++) begin
      reg_check(lane_reg(k, REG_ORIGIN_XY), (32'h0123_0456 + 32'(k * 32'h0101_0101)) & 32'h3FFF_3FFF, $sformatf("lane %0d ORIGIN_XY", k));
      reg_check(lane_reg(k, REG_ORIGIN_Z), 32'h0000_2345 + 32'(k * 32'h111), $sformatf("lane %0d ORIGIN_Z", k));
      reg_check(lane_reg(k, REG_PARAMS), (32'h0064_0964 - 32'(k * 32'h0001_0101)) & 32'h00FF_0F7F, $sformatf("lane %0d PARAMS, NL above 64", k));
    end
    for (int i = 0; i < 64; i++)
      reg_check(lane_reg(0, REG_LASER + 16'(4 * i)), 32'(16'h8000 + 16'(i * 515)), $sformatf("lane 0 LASER[%0d]", i));
    reg_check(lane_reg(1, REG_LASER + 16'd40), 32'h0000_1357, "lane 1 LASER[10]");
    for (int k = 0; k < LANES; k++)
      reg_check(lane_reg(k, REG_CTRL), 32'h0, $sformatf("lane %0d CTRL after the writes to lanes above", k));
    reg_check(lane_reg(1, REG_LASER + 16'd36), 32'h0, "lane 1 LASER[9]");

    // pipelined transfers, with an ERROR among them
    pipe_count = 0;
    pipe_add(1'b1, lane_reg(0, REG_ORIGIN_Z), 32'h0000_0111);
    pipe_add(1'b0, lane_reg(0, REG_ORIGIN_Z), '0);
    pipe_add(1'b0, ADDR_ID, '0);
    pipe_add(1'b1, lane_reg(1, REG_ORIGIN_XY), 32'h0022_0033);
    pipe_add(1'b0, 16'h1008, '0);
    pipe_add(1'b0, lane_reg(1, REG_ORIGIN_XY), '0);
    pipe_add(1'b1, ADDR_LANES, 32'h0);
    pipe_add(1'b0, ADDR_LANES, '0);
    ahb_access(AHB_PIPE, 1'b0, '0, '0, 3'd2, NONSEQ);
    if (ahb_aborted)
      fail("pipelined transfers did not complete");
    pipe_check(0, 1'b0, '0, "write of lane 0 ORIGIN_Z");
    pipe_check(1, 1'b0, 32'h0000_0111, "read of lane 0 ORIGIN_Z after its write");
    pipe_check(2, 1'b0, ID_VALUE, "read of ID after a lane read");
    pipe_check(3, 1'b0, '0, "write of lane 1 ORIGIN_XY after an ID read");
    pipe_check(4, 1'b1, '0, "read of an unmapped address after a lane write");
    pipe_check(5, 1'b0, 32'h0022_0033, "read of lane 1 ORIGIN_XY after an ERROR");
    pipe_check(6, 1'b1, '0, "write to LANES");
    pipe_check(7, 1'b0, LANES, "read of LANES after a refused write");
    reg_check(lane_reg(0, REG_ORIGIN_Z), 32'h0000_0111, "lane 0 ORIGIN_Z after the pipelined write");

    // an address phase held by another slave's wait states
    ahb_hold_cycles = 3;
    ahb_access(AHB_HELD, 1'b1, lane_reg(1, REG_ORIGIN_Z), 32'h0000_0ACE, 3'd2, NONSEQ);
    if (ahb_aborted || ahb_error)
      fail("lane 1 ORIGIN_Z write held three cycles by another slave's hready got no OKAY");
    reg_check(lane_reg(1, REG_ORIGIN_Z), 32'h0000_0ACE, "lane 1 ORIGIN_Z written after three cycles of low hready");
    ahb_hold_cycles = 2;
    ahb_access(AHB_HELD, 1'b0, ADDR_ID, '0, 3'd2, NONSEQ);
    if (ahb_aborted || ahb_error || ahb_rdata !== ID_VALUE)
      fail($sformatf("ID read held two cycles by another slave's hready read %08x", ahb_rdata));

    // parameter writes to an enabled lane are refused even with no slice
    reg_write(lane_reg(1, REG_CTRL), 32'h1, "lane 1 enable");
    reg_check(lane_reg(1, REG_STATUS), STATUS_SWEEP, "lane 1 STATUS just after its enable");
    reg_error(1'b1, lane_reg(1, REG_ORIGIN_Z), 32'h0000_0001, 3'd2, "lane 1 ORIGIN_Z write while enabled");
    reg_error(1'b1, lane_reg(1, REG_LASER + 16'd40), 32'h0000_0001, 3'd2, "lane 1 LASER[10] write while enabled");
    repeat (300) @(posedge core_clk);
    reg_check(lane_reg(1, REG_STATUS), STATUS_RUN, "lane 1 STATUS after its sweep, waiting for nodes");
    reg_check(lane_reg(1, REG_LASER + 16'd40), 32'h0000_1357, "lane 1 LASER[10] after the refused write");
    reg_check(lane_reg(1, REG_ORIGIN_Z), 32'h0000_0ACE, "lane 1 ORIGIN_Z after the refused write");
    reg_write(lane_reg(0, REG_CTRL), 32'h1, "lane 0 enable");
    if (LANES > 2)
      reg_write(lane_reg(LAST_LANE, REG_CTRL), 32'h1, $sformatf("lane %0d enable", LAST_LANE));
    repeat (300) @(posedge core_clk);
    reg_check(lane_reg(0, REG_STATUS), STATUS_RUN, "lane 0 STATUS after its sweep, waiting for nodes");
    if (LANES > 2)
      reg_check(lane_reg(LAST_LANE, REG_STATUS), STATUS_RUN, $sformatf("lane %0d STATUS after its sweep, waiting for nodes", LAST_LANE));

    // enable cleared before any node of a slice
    for (int k = 0; k < LANES; k++) begin
      reg_write(lane_reg(k, REG_CTRL), 32'h0, $sformatf("lane %0d disable after its sweep with no node taken", k));
      reg_check(lane_reg(k, REG_STATUS), STATUS_IDLE, $sformatf("lane %0d STATUS at the first read after its enable was cleared with no node taken", k));
      reg_write(lane_reg(k, REG_ORIGIN_Z), 32'h0000_0BEE + 32'(k), $sformatf("lane %0d ORIGIN_Z write once idle again", k));
      reg_check(lane_reg(k, REG_ORIGIN_Z), 32'h0000_0BEE + 32'(k), $sformatf("lane %0d ORIGIN_Z written once idle again", k));
    end

    // a table survives every other lane access, then codes
    for (int k = 0; k < LANES; k++) begin
      load_case(k, "small", k);
      program_lane(k, 0);
    end
    for (int k = 0; k < LANES; k++)
      laser_guard(k);
    present_lane(0, SOURCE_ALWAYS, SINK_ALWAYS);
    present_lane(1, SOURCE_RANDOM, SINK_RANDOM);
    if (LANES > 2)
      present_lane(LAST_LANE, SOURCE_SPARSE, SINK_RANDOM);
    repeat (40) @(posedge core_clk);
    for (int k = 0; k < LANES; k++)
      if (source_next[k] > 1)
        fail($sformatf("case small lane %0d: %0d nodes accepted while the lane was idle, at most the first may wait", k, source_next[k]));
    for (int k = 0; k < LANES; k++)
      enable_lane(k);
    disable_lanes('1);
    for (int k = 0; k < LANES; k++)
      finish_lane(k);

    // enable cleared in the sweep, after a slice has used the buffers
    for (int k = 0; k < LANES; k++) begin
      enable_lane(k);
      status = STATUS_IDLE;
      for (int tries = 0; tries < 4 && status != STATUS_SWEEP; tries++) begin
        reg_read(lane_reg(k, REG_STATUS), status, $sformatf("lane %0d STATUS after its enable", k));
        if (status != STATUS_SWEEP && status != STATUS_IDLE)
          fail($sformatf("lane %0d: STATUS %08x after its enable with no node presented, expected idle (1) or sweep (2)", k, status));
      end
      if (status != STATUS_SWEEP)
        fail($sformatf("lane %0d: STATUS never read sweep after its enable", k));
      reg_write(lane_reg(k, REG_CTRL), 32'h0, $sformatf("lane %0d disable in its sweep", k));

      // The write must have reached the lane before its sweep could have ended, or the check proves nothing.
      if (cycle - enable_cycle[k] >= longint'(SWEEP_CYCLES))
        fail($sformatf("bench: lane %0d disable completed %0d cycles after the enable, when the sweep may have ended", k, cycle - enable_cycle[k]));
      $display("ahb_errors: lane %0d enable cleared by %0d cycles after its enable write", k, cycle - enable_cycle[k]);
      reg_check(lane_reg(k, REG_STATUS), STATUS_IDLE, $sformatf("lane %0d STATUS at the first read after its enable was cleared in the sweep", k));
      reg_write(lane_reg(k, REG_ORIGIN_Z), 32'h0000_1ACE + 32'(k), $sformatf("lane %0d ORIGIN_Z write after its sweep was cut short", k));
      reg_check(lane_reg(k, REG_ORIGIN_Z), 32'h0000_1ACE + 32'(k), $sformatf("lane %0d ORIGIN_Z written after its sweep was cut short", k));
      program_lane(k, 0);
    end

    // the next enable sweeps in full and codes the slice again
    code_again(0, SOURCE_ALWAYS, SINK_ALWAYS);
    code_again(1, SOURCE_RANDOM, SINK_RANDOM);
    if (LANES > 2)
      code_again(LAST_LANE, SOURCE_ALWAYS, SINK_BURSTY);
    disable_lanes('1);
    for (int k = 0; k < LANES; k++)
      finish_lane(k);
  endtask

  // writes and reads of other lane registers, with data unlike the entry that shares their low six word-offset bits
  task automatic laser_guard(int lane);
    logic [15:0] entry [64];
    logic [15:0] offsets [14];
    logic [15:0] offset;
    logic [31:0] value;
    logic [31:0] mask;
    logic [31:0] data;
    int index;
    string what;

    what = $sformatf("case %s lane %0d", lane_case[lane], lane);
    for (int i = 0; i < 64; i++)
      entry[i] = config_value(lane, 0, REG_LASER + 16'(4 * i), 32'h0) & 32'hFFFF;
    offsets = '{REG_CTRL, REG_STATUS, REG_ORIGIN_XY, REG_ORIGIN_Z, REG_PARAMS, 16'h014, 16'h01C, REG_NODES,
                REG_BINS, REG_WORDS, REG_SLICES, 16'h0FC, 16'h200, 16'h2FC};
    foreach (offsets[i]) begin
      offset = offsets[i];
      index = offset[7:2];
      value = {16'h3C96 ^ 16'(i * 16'h0111), entry[index] ^ 16'hA55A};

      // the entry is read with random hwdata first
      reg_check(lane_reg(lane, REG_LASER + 16'(4 * index)), 32'(entry[index]), $sformatf("%s LASER[%0d] before the access to %03x", what, index, offset));
      case (offset)
        REG_CTRL: begin
          reg_write(lane_reg(lane, offset), value & 32'hFFFF_FFFE, $sformatf("%s CTRL write with enable 0", what));
          reg_check(lane_reg(lane, offset), 32'h0, $sformatf("%s CTRL written with enable 0", what));
        end
        REG_ORIGIN_XY, REG_ORIGIN_Z, REG_PARAMS: begin
          case (offset)
            REG_ORIGIN_XY: mask = 32'h3FFF_3FFF;
            REG_ORIGIN_Z: mask = 32'h0000_3FFF;
            default: mask = 32'h00FF_0F7F;
          endcase
          reg_write(lane_reg(lane, offset), value, $sformatf("%s write of %03x", what, offset));
          reg_check(lane_reg(lane, offset), value & mask, $sformatf("%s write of %03x", what, offset));
          reg_write(lane_reg(lane, offset), config_value(lane, 0, offset, offset == REG_PARAMS ? PARAMS_RESET : 32'h0), $sformatf("%s write of %03x back to the case's value", what, offset));
        end
        REG_STATUS, REG_NODES, REG_BINS, REG_WORDS, REG_SLICES: begin
          reg_error(1'b1, lane_reg(lane, offset), value, 3'd2, $sformatf("%s write to read-only %03x", what, offset));
          reg_read(lane_reg(lane, offset), data, $sformatf("%s read of %03x", what, offset));
        end
        default: begin
          reg_error(1'b1, lane_reg(lane, offset), value, 3'd2, $sformatf("%s write to unmapped %03x", what, offset));
          reg_error(1'b0, lane_reg(lane, offset), '0, 3'd2, $sformatf("%s read of unmapped %03x", what, offset));
        end
      endcase
      reg_check(lane_reg(lane, REG_LASER + 16'(4 * index)), 32'(entry[index]), $sformatf("%s LASER[%0d] after the accesses to %03x", what, index, offset));
    end

    // whole table, and the parameters the slice will use
    for (int i = 0; i < 64; i++)
      reg_check(lane_reg(lane, REG_LASER + 16'(4 * i)), 32'(entry[i]), $sformatf("%s LASER[%0d] after the accesses to other registers", what, i));
    reg_check(lane_reg(lane, REG_ORIGIN_XY), config_value(lane, 0, REG_ORIGIN_XY, 32'h0), {what, " ORIGIN_XY written back"});
    reg_check(lane_reg(lane, REG_ORIGIN_Z), config_value(lane, 0, REG_ORIGIN_Z, 32'h0), {what, " ORIGIN_Z written back"});
    reg_check(lane_reg(lane, REG_PARAMS), config_value(lane, 0, REG_PARAMS, PARAMS_RESET), {what, " PARAMS written back"});
  endtask

  // test_mode 1 and scan_en 0 with hclk stopped, so core_clk clocks the slave as well
  task automatic run_capture();
    logic [31:0] origin_xy;
    logic [31:0] origin_z;
    logic [31:0] params;
    logic [31:0] laser;

    reg_check(ADDR_ID, ID_VALUE, "capture ID");
    if (ahb_waits != 1)
      fail($sformatf("capture ID read took %0d wait states, expected 1", ahb_waits));
    reg_check(ADDR_LANES, LANES, "capture LANES");
    for (int k = 0; k < LANES; k++)
      check_reset_values(k, "capture reset value");

    // lane registers written and read back
    for (int k = 0; k < LANES; k++) begin
      origin_xy = 32'h5A5A_A5A5 ^ 32'(k * 32'h1111_1111);
      origin_z = 32'hC3C3_3C3C ^ 32'(k * 32'h0101_0101);
      params = 32'h96A5_5A69 ^ 32'(k * 32'h1010_1010);
      reg_write(lane_reg(k, REG_ORIGIN_XY), origin_xy, $sformatf("capture lane %0d ORIGIN_XY", k));
      reg_write(lane_reg(k, REG_ORIGIN_Z), origin_z, $sformatf("capture lane %0d ORIGIN_Z", k));
      reg_write(lane_reg(k, REG_PARAMS), params, $sformatf("capture lane %0d PARAMS", k));
      reg_write(lane_reg(k, REG_CTRL), 32'hFFFF_FFFE, $sformatf("capture lane %0d CTRL", k));
      for (int i = 0; i < 64; i += 21) begin
        laser = 32'h1234_8765 ^ 32'(i * 32'h0001_0203) ^ 32'(k << 12);
        reg_write(lane_reg(k, REG_LASER + 16'(4 * i)), laser, $sformatf("capture lane %0d LASER[%0d]", k, i));
      end
      reg_check(lane_reg(k, REG_ORIGIN_XY), origin_xy & 32'h3FFF_3FFF, $sformatf("capture lane %0d ORIGIN_XY", k));
      reg_check(lane_reg(k, REG_ORIGIN_Z), origin_z & 32'h0000_3FFF, $sformatf("capture lane %0d ORIGIN_Z", k));
      reg_check(lane_reg(k, REG_PARAMS), params & 32'h00FF_0F7F, $sformatf("capture lane %0d PARAMS", k));
      reg_check(lane_reg(k, REG_CTRL), 32'h0, $sformatf("capture lane %0d CTRL", k));
      for (int i = 0; i < 64; i += 21) begin
        laser = 32'h1234_8765 ^ 32'(i * 32'h0001_0203) ^ 32'(k << 12);
        reg_check(lane_reg(k, REG_LASER + 16'(4 * i)), laser & 32'h0000_FFFF, $sformatf("capture lane %0d LASER[%0d]", k, i));
      end
      reg_check(lane_reg(k, REG_STATUS), STATUS_IDLE, $sformatf("capture lane %0d STATUS", k));
    end
    reg_error(1'b1, lane_reg(LANES, REG_ORIGIN_XY), 32'h0123_4567, 3'd2, $sformatf("capture lane %0d ORIGIN_XY write", LANES));
    reg_check(ADDR_ID, ID_VALUE, "capture ID after the lane registers");

    // the small case on every lane
    for (int k = 0; k < LANES; k++) begin
      load_case(k, "small", k);
      program_lane(k, 0);
    end
    start_lane(0, SOURCE_ALWAYS, SINK_ALWAYS);
    start_lane(1, SOURCE_RANDOM, SINK_RANDOM);
    if (LANES > 2)
      start_lane(LAST_LANE, SOURCE_RANDOM, SINK_SPARSE);
    disable_lanes('1);
    for (int k = 0; k < LANES; k++)
      finish_lane(k);
  endtask

  initial begin : main
    string test;
    int unsigned seed;

    #(0.01);
    test = "workload";
    void'($value$plusargs("test=%s", test));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    test_name = test;
    for (int k = 0; k < LANES; k++) begin
      source_random[k] = 32'h1234_5678 ^ (seed * 32'h9E37_79B9) ^ k;
      sink_random[k] = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B) ^ (k << 8);
    end
    if (capture_mode) begin
      test_mode = 1'b1;
      $display("test %s seed %0d, test_mode 1, scan_en 0, core_clk %0.4f ns, hclk stopped", test, seed, core_period);
    end else begin
      $display("test %s seed %0d, core_clk %0.4f ns, hclk %0.4f ns", test, seed, core_period, hclk_period);
    end
    if (LANES != 2)
      $display("%0d lanes, cases from %s", LANES, case_root());
    if (LANES < 2 || LANES > 3)
      fail($sformatf("bench: %0d lanes, the bench drives 2 or 3", LANES));

    reset_all();
    case (test)
      "workload": run_workload();
      "core_reset": begin
        run_laser_reset();
        run_core_reset();
        run_reset_pulse();
      end
      "hclk_reset": run_hclk_reset();
      "carry": run_case("carry", SINK_BURSTY, SINK_SPARSE);
      "back_to_back": run_back_to_back();
      "siblings": run_case("siblings", SINK_ALWAYS, SINK_RANDOM, 1'b1);
      "ctx_reuse": run_case("ctx_reuse", SINK_ALWAYS, SINK_RANDOM);
      "reload": run_reload();
      "ahb_errors": run_ahb_errors();
      "direct_shallow": run_case("direct_shallow", SINK_ALWAYS, SINK_BURSTY);
      "capture": run_capture();
      "reserve": run_reserve();
      default: fail($sformatf("unknown test %s", test));
    endcase
    repeat (20) @(posedge core_clk);
    finish_run();
  end

endmodule
