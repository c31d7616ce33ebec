// ============================================================================
// zt_sram_256x64.sv  ROB depth macro wrapper with scan protection
// ============================================================================

module zt_sram_256x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic chip_enable;
  logic write_enable;

  // Shifting must never write the macro
  assign chip_enable = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
