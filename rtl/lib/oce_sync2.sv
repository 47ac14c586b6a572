module oce_sync2 (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  logic meta;

  always_ff @(posedge clock) begin
    meta <= data_in;
    data_out <= meta;
  end

endmodule
