module oce_carry_save_multiplier #(
  parameter int WIDTH = 26,
  parameter int SHIFT = 0
) (
  input  logic [15:0]      multiplicand,
  input  logic [9:0]       multiplier,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum_row,
  output logic [WIDTH-1:0] carry_row
);

  logic [WIDTH-1:0] rows [0:10];

  logic [WIDTH-1:0] level1 [0:7];
  logic [WIDTH-1:0] level2 [0:5];
  logic [WIDTH-1:0] level3 [0:3];
  logic [WIDTH-1:0] level4 [0:2];

  function automatic logic [WIDTH-1:0] save_sum(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                input logic [WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [WIDTH-1:0] save_carry(input logic [WIDTH-1:0] x, input logic [WIDTH-1:0] y,
                                                  input logic [WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // partial products, every row wraps at WIDTH bits
  for (genvar row = 0; row < 10; row++) begin : partial
    assign rows[row] = (WIDTH'(multiplicand) << (row + SHIFT)) & {WIDTH{multiplier[row]}};
  end

  assign rows[10] = addend;

  // wallace tree, eleven rows to two
  for (genvar group = 0; group < 3; group++) begin : reduce1
    assign level1[2 * group] = save_sum(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
    assign level1[2 * group + 1] = save_carry(rows[3 * group], rows[3 * group + 1], rows[3 * group + 2]);
  end

  assign level1[6] = rows[9];
  assign level1[7] = rows[10];

  for (genvar group = 0; group < 2; group++) begin : reduce2
    assign level2[2 * group] = save_sum(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
    assign level2[2 * group + 1] = save_carry(level1[3 * group], level1[3 * group + 1], level1[3 * group + 2]);
  end

  assign level2[4] = level1[6];
  assign level2[5] = level1[7];

  for (genvar group = 0; group < 2; group++) begin : reduce3
    assign level3[2 * group] = save_sum(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
    assign level3[2 * group + 1] = save_carry(level2[3 * group], level2[3 * group + 1], level2[3 * group + 2]);
  end

  assign level4[0] = save_sum(level3[0], level3[1], level3[2]);
  assign level4[1] = save_carry(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  assign sum_row = save_sum(level4[0], level4[1], level4[2]);
  assign carry_row = save_carry(level4[0], level4[1], level4[2]);

endmodule
