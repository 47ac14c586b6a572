module oce_sram_256x32 (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic ram_ce;
  logic ram_we;

  // macro is outside the chains, so it must not be written by shift patterns
  assign ram_ce = ce & ~scan_en;
  assign ram_we = we & ~scan_en;

  fakeram7_256x32 u_ram (
    .clk     (core_clk),
    .ce_in   (ram_ce),
    .we_in   (ram_we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
