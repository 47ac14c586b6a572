module oce_clock_gate (
  input  logic clk,
  input  logic core_rst_n,
  input  logic scan_en,
  input  logic enable,
  output logic gated_clk
);

  logic gate_enable;

  // open during reset, so the registers behind the gate take their reset values
  assign gate_enable = enable | ~core_rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_enable),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
