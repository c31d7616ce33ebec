// ============================================================================
// fakeram7_128x64.sv  Behavioural model of the 128x64 single-port macro
// ============================================================================

module fakeram7_128x64 (
  output reg [63:0] rd_out,
  input      [6:0]  addr_in,
  input             we_in,
  input      [63:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [63:0] mem [0:127];

  // Read data is undefined after a cycle without an access
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 64'bx;
    end
  end

endmodule
