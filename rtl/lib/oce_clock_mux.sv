module oce_clock_mux (
  input  logic clock_0,
  input  logic clock_1,
  input  logic select,
  output logic clock_out
);

  logic select_n;

  // Kit cells keep the mux one cell deep on the clock path. It is not
  // glitch-free, so select may change only while both clocks are low.
  INVx2_ASAP7_75t_R u_select_inverter (
    .A(select),
    .Y(select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1(clock_0),
    .A2(select_n),
    .B1(clock_1),
    .B2(select),
    .Y(clock_out)
  );

endmodule
