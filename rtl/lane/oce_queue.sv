module oce_queue #(
  parameter int WIDTH = 8
) (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data,
  output logic             full
);

  logic             tail_valid;
  logic [WIDTH-1:0] tail_data;

  assign full = tail_valid;

  // occupancy
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
    end else begin
      head_valid <= tail_valid | push | (head_valid & ~pop);
      tail_valid <= (tail_valid & ~pop) | (push & head_valid & (tail_valid | ~pop));
    end
  end

  // the head is reloaded whenever it is empty or leaves, so it needs no read pointer
  always_ff @(posedge core_clk) begin
    if (pop | ~head_valid) begin
      head_data <= tail_valid ? tail_data : push_data;
    end
  end

  always_ff @(posedge core_clk) begin
    if (push) begin
      tail_data <= push_data;
    end
  end

  no_overflow: assert property (@(posedge core_clk) disable iff (!core_rst_n) !(push & full & ~pop));
  no_underflow: assert property (@(posedge core_clk) disable iff (!core_rst_n) !(pop & ~head_valid));

endmodule
