module oce_lockup_latch (
  input  logic clock,
  input  logic data_in,
  output logic data_out
);

  // transparent while clock is low
  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clock),
    .D(data_in),
    .Q(data_out)
  );

endmodule
