module oce_reset_sync (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic stage_first;
  logic stage_second;

  // The kit's asynchronous-reset flop has only QN. The first stage is preset
  // and the second cleared, so with the inversion between them the output is
  // low in reset and rises at the second edge after the release.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK(clock),
    .D(1'b1),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .QN(stage_first)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK(clock),
    .D(stage_first),
    .RESETN(1'b1),
    .SETN(reset_in_n),
    .QN(stage_second)
  );

  // test bypass
  assign reset_out_n = test_mode ? reset_in_n : stage_second;

endmodule
