// ============================================================================
// zt_sram_256x32.sv  ROB header macro wrapper with scan protection
// ============================================================================

module zt_sram_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic chip_enable;
  logic write_enable;

  // Shifting must never write the macro
  assign chip_enable = ce & ~scan_en;
  assign write_enable = we & ~scan_en;

  fakeram7_256x32 u_macro (
    .rd_out  (rdata),
    .addr_in (addr),
    .we_in   (write_enable),
    .wd_in   (wdata),
    .clk     (clk),
    .ce_in   (chip_enable)
  );

endmodule
