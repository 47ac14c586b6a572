module oce_angular (
  input  logic        core_clk,
  input  logic        array_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        pipe_advance,
  input  logic [13:0] centre_x,
  input  logic [13:0] centre_y,
  input  logic [13:0] centre_z,
  input  logic [3:0]  node_depth,
  input  logic [13:0] x0,
  input  logic [13:0] y0,
  input  logic [13:0] z0,
  input  logic [6:0]  nl,
  output logic [1:0]  angular,
  input  logic        table_we,
  input  logic [5:0]  table_addr,
  input  logic [15:0] table_wdata,
  input  logic        table_read,
  input  logic [5:0]  table_raddr,
  output logic [15:0] table_rdata
);

  // ranks 3 to 10 divide, two quotient bits per rank and one in the last
  localparam int FIRST_DIVIDE = 3;
  localparam int LAST_DIVIDE = 10;

  // the two divisions share one layout, index 0 for the crossing and 1 for the window
  localparam int CROSSING = 0;
  localparam int WINDOW = 1;

  function automatic logic [15:0] divide_step(
    input logic [14:0] remainder,
    input logic        dividend_bit,
    input logic [14:0] divisor
  );
    logic [15:0] shifted;
    logic        borrow;
    logic        unused_top;
    logic [14:0] difference;
    shifted = {remainder, dividend_bit};
    // the remainder stays below the divisor, so the top difference bit is always 0
    {borrow, unused_top, difference} = {1'b0, shifted} - {2'b00, divisor};
    if (borrow) begin
      return {1'b0, shifted[14:0]};
    end
    return {1'b1, difference};
  endfunction

  function automatic logic [16:0] quotient_bound(
    input logic [14:0] quotient,
    input logic        overflow,
    input logic        negative
  );
    if (overflow && negative) begin
      return 17'h17FFF;
    end
    if (overflow) begin
      return 17'h07FFF;
    end
    if (negative) begin
      return {2'b11, ~quotient};
    end
    return {2'b00, quotient};
  endfunction

  function automatic logic at_or_below(
    input logic [15:0] elevation,
    input logic [16:0] bound
  );
    return $signed({elevation[15], elevation}) <= $signed(bound);
  endfunction

  logic              pipe_clk;
  logic [63:0][15:0] elevation;
  logic [15:0]       write_data;
  logic [63:0]       write_select;

  logic [13:0]       distance_x;
  logic [13:0]       distance_y;
  logic [14:0]       height;
  logic [3:0]        depth;

  logic [13:0]       major;
  logic [13:0]       minor;
  logic [14:0]       radius;
  logic [26:0]       crossing_key;
  logic [27:0]       window_key;
  logic [26:0]       magnitude [2];

  logic [14:0]       divisor [2:LAST_DIVIDE-1];
  logic [14:0]       remainder [2:LAST_DIVIDE-1][2];
  logic [14:0]       shift [2:LAST_DIVIDE-1][2];
  logic              negative [2:LAST_DIVIDE-1][2];
  logic              overflow [FIRST_DIVIDE:LAST_DIVIDE-1][2];
  logic [1:0][16:0]  bound [LAST_DIVIDE:12];

  logic [6:0]        fixed_index [7];
  logic              fixed_pass [7];
  logic              pass_32;
  logic              pass_16;
  logic              pass_8;
  logic [2:0]        laser_upper;

  logic [2:0]        group_select;
  logic [15:0]       group [8];
  logic              pass_4;
  logic              pass_2_low;
  logic              pass_2_high;
  logic              pass_2;
  logic [4:0]        laser_middle;

  logic [15:0]       pair_even;
  logic [15:0]       pair_odd;
  logic [5:0]        index_even;
  logic              even_in_range;
  logic              odd_in_range;
  logic              even_below;
  logic              odd_below;
  logic              even_window;
  logic              odd_window;
  logic              pass_1;
  logic [1:0]        angular_next;

  // clock gates
  oce_clock_gate u_pipe_gate (
    .clk        (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .enable     (pipe_advance),
    .gated_clk  (pipe_clk)
  );

  // laser table, on the lane's second clock pin
  // each entry has its own gate, so a write needs no load multiplexer, and reset
  // opens every gate and loads zero through the write data
  assign write_data = {16{core_rst_n}} & table_wdata;

  for (genvar i = 0; i < 64; i++) begin : g_entry
    logic        entry_clk;
    logic [15:0] entry;

    assign write_select[i] = table_we && table_addr == 6'(i);

    oce_clock_gate u_gate (
      .clk        (array_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .enable     (write_select[i]),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_data;
    end

    assign elevation[i] = entry;
  end

  // rank 1: distances from the sensor
  always_ff @(posedge pipe_clk) begin
    distance_x <= (centre_x >= x0) ? centre_x - x0 : x0 - centre_x;
    distance_y <= (centre_y >= y0) ? centre_y - y0 : y0 - centre_y;
    height <= {1'b0, centre_z} - {1'b0, z0};
    depth <= node_depth;
  end

  // rank 2: radius and the two dividends
  // T*r <= X holds exactly when T <= floor(X/r) for r > 0, so the search compares
  // table entries with two quotients instead of forming seven products
  assign major = (distance_x >= distance_y) ? distance_x : distance_y;
  assign minor = (distance_x >= distance_y) ? distance_y : distance_x;
  assign radius = {1'b0, major} + 15'(minor >> 1);
  assign crossing_key = {height, 12'd0};
  assign window_key = {crossing_key[26], crossing_key} + ((28'd1 << (5'd24 - {1'b0, depth})) - 28'd1);

  // floor(X/r) for negative X is the complement of floor(~X/r)
  assign magnitude[CROSSING] = crossing_key[26] ? ~crossing_key : crossing_key;
  assign magnitude[WINDOW] = window_key[27] ? ~window_key[26:0] : window_key[26:0];

  always_ff @(posedge pipe_clk) begin
    divisor[2] <= radius;
    for (int d = 0; d < 2; d++) begin
      remainder[2][d] <= {3'b000, magnitude[d][26:15]};
      shift[2][d] <= magnitude[d][14:0];
    end
    negative[2][CROSSING] <= crossing_key[26];
    negative[2][WINDOW] <= window_key[27];
  end

  // ranks 3 to 10: restoring division, quotient bits shifted in behind the dividend
  for (genvar n = FIRST_DIVIDE; n <= LAST_DIVIDE; n++) begin : g_divide
    localparam int STEPS = (n == LAST_DIVIDE) ? 1 : 2;

    logic [14:0] rank_remainder [2];
    logic [14:0] rank_shift [2];
    logic        rank_overflow [2];

    always_comb begin
      logic [15:0] step;
      for (int d = 0; d < 2; d++) begin
        rank_remainder[d] = remainder[n-1][d];
        rank_shift[d] = shift[n-1][d];
        for (int k = 0; k < STEPS; k++) begin
          step = divide_step(rank_remainder[d], rank_shift[d][14], divisor[n-1]);
          rank_remainder[d] = step[14:0];
          rank_shift[d] = {rank_shift[d][13:0], step[15]};
        end
        // a quotient of 2**15 or more saturates the bound, which also covers r = 0
        if (n == FIRST_DIVIDE) begin
          rank_overflow[d] = remainder[n-1][d] >= divisor[n-1];
        end else begin
          rank_overflow[d] = overflow[n-1][d];
        end
      end
    end

    if (n < LAST_DIVIDE) begin : g_next
      always_ff @(posedge pipe_clk) begin
        divisor[n] <= divisor[n-1];
        for (int d = 0; d < 2; d++) begin
          remainder[n][d] <= rank_remainder[d];
          shift[n][d] <= rank_shift[d];
          negative[n][d] <= negative[n-1][d];
          overflow[n][d] <= rank_overflow[d];
        end
      end
    end else begin : g_last
      always_ff @(posedge pipe_clk) begin
        for (int d = 0; d < 2; d++) begin
          bound[n][d] <= quotient_bound(rank_shift[d], rank_overflow[d], negative[n-1][d]);
        end
      end
    end
  end

  // rank 11: search steps of 32, 16 and 8, which read fixed entries
  for (genvar i = 0; i < 7; i++) begin : g_fixed
    // entries 31; 15, 47; 7, 23, 39, 55 in the order of the search tree
    localparam int LEVEL = (i == 0) ? 0 : ((i < 3) ? 1 : 2);
    localparam int FIRST = (i == 0) ? 0 : ((i < 3) ? 1 : 3);
    localparam int STEP = 32 >> LEVEL;

    assign fixed_index[i] = 7'((i - FIRST) * 2 * STEP + STEP - 1);
    assign fixed_pass[i] = nl > fixed_index[i] && at_or_below(elevation[fixed_index[i][5:0]], bound[10][CROSSING]);
  end

  assign pass_32 = fixed_pass[0];
  assign pass_16 = pass_32 ? fixed_pass[2] : fixed_pass[1];
  assign pass_8 = fixed_pass[3 + {pass_32, pass_16}];

  always_ff @(posedge pipe_clk) begin
    bound[11] <= bound[10];
    laser_upper <= {pass_32, pass_16, pass_8};
  end

  // rank 12: search steps of 4 and 2 within the group of eight entries that steps 32 to 8 chose
  // the group multiplexers also serve register reads, which hold the pipeline for that cycle
  assign group_select = table_read ? table_raddr[5:3] : laser_upper;

  for (genvar j = 0; j < 8; j++) begin : g_group
    assign group[j] = elevation[{group_select, 3'(j)}];
  end

  assign table_rdata = group[table_raddr[2:0]];

  assign pass_4 = nl > {1'b0, laser_upper, 3'b011} && at_or_below(group[3], bound[11][CROSSING]);
  assign pass_2_low = nl > {1'b0, laser_upper, 3'b001} && at_or_below(group[1], bound[11][CROSSING]);
  assign pass_2_high = nl > {1'b0, laser_upper, 3'b101} && at_or_below(group[5], bound[11][CROSSING]);
  assign pass_2 = pass_4 ? pass_2_high : pass_2_low;

  // both entries of the last step's pair go on, so the final entry needs no further table read
  always_ff @(posedge pipe_clk) begin
    bound[12] <= bound[11];
    laser_middle <= {laser_upper, pass_4, pass_2};
    pair_even <= group[{pass_4, pass_2, 1'b0}];
    pair_odd <= group[{pass_4, pass_2, 1'b1}];
  end

  // rank 13: search step of 1, then the gap against the window
  assign index_even = {laser_middle, 1'b0};
  assign even_in_range = nl > {1'b0, index_even};
  assign odd_in_range = nl > {1'b0, index_even} + 7'd1;
  assign even_below = at_or_below(pair_even, bound[12][CROSSING]);
  assign odd_below = at_or_below(pair_odd, bound[12][CROSSING]);
  assign even_window = at_or_below(pair_even, bound[12][WINDOW]);
  assign odd_window = at_or_below(pair_odd, bound[12][WINDOW]);
  assign pass_1 = even_in_range && even_below;

  always_comb begin
    if (pass_1) begin
      if (!odd_in_range || odd_below) begin
        angular_next = 2'd0;
      end else if (odd_window) begin
        angular_next = 2'd1;
      end else begin
        angular_next = 2'd2;
      end
    end else begin
      if (!even_in_range) begin
        angular_next = 2'd0;
      end else if (even_window) begin
        angular_next = 2'd1;
      end else begin
        angular_next = 2'd2;
      end
    end
  end

  always_ff @(posedge pipe_clk) begin
    angular <= angular_next;
  end

endmodule
