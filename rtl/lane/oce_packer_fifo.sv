module oce_packer_fifo (
  input  logic        core_clk,
  input  logic        array_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        push,
  input  logic [43:0] push_item,
  input  logic        pop,
  output logic [43:0] head_item,
  output logic        head_valid,
  output logic        almost_full
);

  // six entries stay free for the items already on their way: the coder has
  // up to four bins past this registered flag, and a flush makes three items
  localparam logic [3:0] Depth = 4'd8;
  localparam logic [3:0] Reserve = 4'd6;

  logic [7:0][43:0] entries;
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;
  logic [3:0]  count;
  logic [3:0]  next_count;

  // one clock gate per entry instead of a load enable on every bit
  for (genvar entry = 0; entry < 8; entry++) begin : storage
    logic        entry_write;
    logic        entry_clock;
    logic [43:0] item;

    assign entry_write = push & (write_pointer == 3'(entry));

    oce_clock_gate gate (
      .clk        (array_clk),
      .core_rst_n (core_rst_n),
      .scan_en    (scan_en),
      .enable     (entry_write),
      .gated_clk  (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      item <= push_item;
    end

    assign entries[entry] = item;
  end

  assign head_item = entries[read_pointer];
  assign head_valid = count != 4'd0;

  assign next_count = count + {3'd0, push} - {3'd0, pop};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      count <= 4'd0;
      almost_full <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= next_count;
      almost_full <= next_count > Depth - Reserve;
    end
  end

endmodule
