// ============================================================================
// scan_shift_checker.sv  Shift clock, patterns and compare of scan chains
// ============================================================================

module scan_shift_checker #(
  parameter int CHAINS = 4
) (
  output logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // Shift mode clock of the constraints
  localparam realtime PERIOD = 10ns;

  // At most this many failures of a chain are printed
  localparam int SHOWN = 4;

  int unsigned length        [CHAINS];
  bit          inverted      [CHAINS];
  bit          listed        [CHAINS];
  int unsigned compared      [CHAINS];
  int unsigned wrong         [CHAINS];
  int unsigned unknown       [CHAINS];
  int          first_failure [CHAINS];

  logic [CHAINS-1:0] sent [];

  // --------------------------------------------------------------------------
  // Chain table
  // --------------------------------------------------------------------------
  task automatic read_chains(output bit ok);
    string  path;
    string  line;
    int     file;
    int     chain;
    int     flops;
    int     polarity;

    ok = 1'b0;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("scan shift: no +chains=FILE");
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("scan shift: cannot open %s", path);
      return;
    end
    while ($fgets(line, file)) begin
      if (line.len() == 0 || line[0] == "#") continue;
      if ($sscanf(line, "%d %d %d", chain, flops, polarity) != 3) continue;
      if (chain < 0 || chain >= CHAINS || flops <= 0) begin
        $display("scan shift: bad row in %s: %s", path, line);
        $fclose(file);
        return;
      end
      length[chain]   = flops;
      inverted[chain] = polarity[0];
      listed[chain]   = 1'b1;
    end
    $fclose(file);
    ok = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------
  // A bit driven in cycle n is taken by the first flop at the rising edge
  // that ends cycle n, and is seen on scan_out from cycle n + length on.
  initial begin
    bit          ok;
    int unsigned longest;
    int unsigned observe;
    int unsigned cycles;
    int unsigned failed;
    logic        expected;

    clk     = 1'b0;
    scan_in = '0;

    read_chains(ok);
    if (!ok) begin
      $display("scan shift: FAIL, no chain table");
      $fatal(1, "scan shift: no chain table");
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (listed[chain] && length[chain] > longest) longest = length[chain];
      first_failure[chain] = -1;
    end

    // By default each chain is compared for as many cycles as the longest
    // chain has flops.
    observe = longest;
    void'($value$plusargs("observe=%d", observe));
    cycles = longest + observe;
    sent = new[cycles];

    for (int unsigned cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!listed[chain]) continue;
        if (cycle < length[chain] || cycle >= length[chain] + observe) continue;
        expected = sent[cycle - length[chain]][chain] ^ inverted[chain];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain])) unknown[chain]++;
          else wrong[chain]++;
          if (first_failure[chain] < 0) first_failure[chain] = cycle;
          if (wrong[chain] + unknown[chain] <= SHOWN) begin
            $display("scan shift: chain %0d cycle %0d: scan_out %b, expected %b",
                     chain, cycle, scan_out[chain], expected);
          end
        end
      end

      sent[cycle] = CHAINS'({$urandom, $urandom});
      scan_in     = sent[cycle];

      #(PERIOD / 4) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("chain %2d: not in the chain table  FAIL", chain);
        failed++;
        continue;
      end
      if (first_failure[chain] >= 0) failed++;
      $display("chain %2d: length %5d  %s  compared %5d  wrong %5d  unknown %5d  %s",
               chain, length[chain], inverted[chain] ? "inverted" : "true    ", compared[chain],
               wrong[chain], unknown[chain],
               first_failure[chain] < 0 ? "pass" : $sformatf("FAIL from cycle %0d", first_failure[chain]));
    end

    if (failed != 0) begin
      $display("scan shift: FAIL, %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    end
    $display("scan shift: PASS, %0d chains, %0d cycles", CHAINS, cycles);
    $finish;
  end

endmodule
