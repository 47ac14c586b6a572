module oce_prefix_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  function automatic int prefix_levels(input int width);
    int count;
    count = 0;
    while ((1 << count) < width) begin
      count = count + 1;
    end
    return count;
  endfunction

  localparam int Levels = prefix_levels(WIDTH);

  logic [WIDTH-1:0] half_sum;
  logic [WIDTH-1:0] carry_generate [0:Levels];
  logic [WIDTH-1:0] carry_propagate [0:Levels];

  // bit 0 takes the carry in, so every group generate is a carry out
  assign half_sum = a ^ b;
  assign carry_generate[0] = (a & b) | {{(WIDTH - 1){1'b0}}, half_sum[0] & carry_in};
  assign carry_propagate[0] = half_sum;

  // kogge-stone prefix tree
  for (genvar level = 0; level < Levels; level++) begin : tree
    for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : node
      if (bit_index >= (1 << level)) begin : combine
        assign carry_generate[level + 1][bit_index] = carry_generate[level][bit_index]
            | (carry_propagate[level][bit_index] & carry_generate[level][bit_index - (1 << level)]);
        assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index]
            & carry_propagate[level][bit_index - (1 << level)];
      end else begin : pass
        assign carry_generate[level + 1][bit_index] = carry_generate[level][bit_index];
        assign carry_propagate[level + 1][bit_index] = carry_propagate[level][bit_index];
      end
    end
  end

  assign sum = half_sum ^ {carry_generate[Levels][WIDTH-2:0], carry_in};

endmodule
