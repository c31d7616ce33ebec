// ============================================================================
// zt_depth_store.sv  Depth banks, access select and read multiplexer
// ============================================================================

module zt_depth_store #(
  parameter int TILES = 32,
  localparam int BANKS = TILES / 8,
  localparam int BANK_W = $clog2(BANKS)
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Final test read, from the grant
  input  logic [BANKS-1:0]     read_direct,
  input  logic [BANKS-1:0]     read_commit,
  input  logic [6:0]           direct_addr,
  input  logic [6:0]           commit_addr,
  input  logic [BANK_W-1:0]    read_data_bank,
  output logic [127:0]         read_data,

  // Final test write
  input  logic                 write_valid,
  input  logic [BANK_W-1:0]    write_bank,
  input  logic [6:0]           write_addr,
  input  logic                 write_low,
  input  logic                 write_high,
  input  logic [127:0]         write_data,

  // Fill and write-back, on banks that the final test leaves idle
  input  logic [BANKS-1:0]     l2_ce,
  input  logic [BANKS-1:0]     l2_we,
  input  logic [7*BANKS-1:0]   l2_addr,
  input  logic [128*BANKS-1:0] l2_wdata,
  output logic [128*BANKS-1:0] bank_rdata
);

  logic [BANKS-1:0]  low_ce;
  logic [BANKS-1:0]  high_ce;
  logic [BANKS-1:0]  bank_we;
  logic [6:0]        bank_addr [BANKS];
  logic [127:0]      bank_wdata [BANKS];

  // Access select per bank
  // Write data ignores the read grant, since a read leaves it unused.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic reading;
      logic writing;

      reading = read_direct[b] || read_commit[b];
      writing = write_valid && (write_bank == BANK_W'(b));
      bank_wdata[b] = writing ? write_data : l2_wdata[128*b +: 128];
      if (reading) begin
        low_ce[b] = 1'b1;
        high_ce[b] = 1'b1;
        bank_we[b] = 1'b0;
        bank_addr[b] = read_commit[b] ? commit_addr : direct_addr;
      end else if (writing) begin
        low_ce[b] = write_low;
        high_ce[b] = write_high;
        bank_we[b] = 1'b1;
        bank_addr[b] = write_addr;
      end else begin
        low_ce[b] = l2_ce[b];
        high_ce[b] = l2_ce[b];
        bank_we[b] = l2_we[b];
        bank_addr[b] = l2_addr[7*b +: 7];
      end
    end
  end

  // Read multiplexer after the macros
  assign read_data = bank_rdata[128*read_data_bank +: 128];

  // ==========================================================================
  // Macros
  // ==========================================================================

  zt_sram_128x64 u_bank0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (low_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0][63:0]),
    .rdata   (bank_rdata[63:0])
  );

  zt_sram_128x64 u_bank0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (high_ce[0]),
    .we      (bank_we[0]),
    .addr    (bank_addr[0]),
    .wdata   (bank_wdata[0][127:64]),
    .rdata   (bank_rdata[127:64])
  );

  zt_sram_128x64 u_bank1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (low_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1][63:0]),
    .rdata   (bank_rdata[191:128])
  );

  zt_sram_128x64 u_bank1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (high_ce[1]),
    .we      (bank_we[1]),
    .addr    (bank_addr[1]),
    .wdata   (bank_wdata[1][127:64]),
    .rdata   (bank_rdata[255:192])
  );

  if (BANKS == 4) begin : g_upper
    zt_sram_128x64 u_bank2_lo (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (low_ce[2]),
      .we      (bank_we[2]),
      .addr    (bank_addr[2]),
      .wdata   (bank_wdata[2][63:0]),
      .rdata   (bank_rdata[319:256])
    );

    zt_sram_128x64 u_bank2_hi (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (high_ce[2]),
      .we      (bank_we[2]),
      .addr    (bank_addr[2]),
      .wdata   (bank_wdata[2][127:64]),
      .rdata   (bank_rdata[383:320])
    );

    zt_sram_128x64 u_bank3_lo (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (low_ce[3]),
      .we      (bank_we[3]),
      .addr    (bank_addr[3]),
      .wdata   (bank_wdata[3][63:0]),
      .rdata   (bank_rdata[447:384])
    );

    zt_sram_128x64 u_bank3_hi (
      .clk     (clk),
      .scan_en (scan_en),
      .ce      (high_ce[3]),
      .we      (bank_we[3]),
      .addr    (bank_addr[3]),
      .wdata   (bank_wdata[3][127:64]),
      .rdata   (bank_rdata[511:448])
    );
  end

  // Checks
`ifndef SYNTHESIS
  // The checks wait for a reset of four cycles. A simulation may start in
  // any state, and the reset registers can then show a short false reset.
  // Shifting leaves every register undefined, so scan_en disarms the checks
  // until the next such reset.
  int unsigned reset_cycles = 0;

  always @(posedge clk) begin
    if (scan_en)
      reset_cycles <= 0;
    else if (reset_cycles < 4)
      reset_cycles <= rst_n ? 0 : reset_cycles + 1;
  end

  always @(posedge clk) begin
    if (rst_n && !scan_en && reset_cycles == 4) begin
      assert ($onehot0(read_direct | read_commit));
      assert (!((read_direct != '0) && (read_commit != '0)));
      for (int b = 0; b < BANKS; b++) begin
        assert (!((read_direct[b] || read_commit[b]) && write_valid && (write_bank == BANK_W'(b))));
        assert (!(l2_ce[b] && (read_direct[b] || read_commit[b])));
        assert (!(l2_ce[b] && write_valid && (write_bank == BANK_W'(b))));
      end
    end
  end
`endif

endmodule
