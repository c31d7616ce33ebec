// ============================================================================
// zt_clock_gate.sv  Integrated clock gate wrapper
// ============================================================================

module zt_clock_gate (
  input  logic clk,
  input  logic en,
  input  logic scan_en,
  output logic gclk
);

  ICGx1_ASAP7_75t_R u_icg (
    .GCLK (gclk),
    .ENA  (en),
    .SE   (scan_en),
    .CLK  (clk)
  );

endmodule
