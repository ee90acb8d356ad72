// Wrapper of one bank's SRAM macro.
module mrc_bank (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [10:0] addr,
  input  logic [38:0] wdata,
  output logic [38:0] rdata,
  input  logic        scan_en
);

  logic chip_enable;

  // Shifting scrambles the request registers, so the macro is disabled to keep its contents.
  assign chip_enable = ce & ~scan_en;

  fakeram7_2048x39 u_ram (
    .clk    (clk),
    .ce_in  (chip_enable),
    .we_in  (we),
    .addr_in(addr),
    .wd_in  (wdata),
    .rd_out (rdata)
  );

endmodule
