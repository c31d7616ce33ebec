// ============================================================================
// reset_check_monitor.sv  Unknown values on control outputs after reset
// ============================================================================

module reset_check_monitor #(
  parameter int    OUTPUTS = 1,
  parameter string NAMES [OUTPUTS] = '{default: ""}
) (
  input logic               clk,
  input logic               sample,
  input wire  [OUTPUTS-1:0] control
);

  timeunit 1ns;
  timeprecision 1ps;

  int unsigned samples;
  int unsigned unknown [OUTPUTS];
  realtime     first   [OUTPUTS];

  initial $timeformat(-9, 1, " ns", 0);

  // Sampled mid-cycle, away from every clock edge
  always @(negedge clk) begin
    if (sample) begin
      samples++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown[index] == 0) first[index] = $realtime;
          unknown[index]++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Results
  // --------------------------------------------------------------------------
  task automatic finish(string level);
    int failed;

    failed = 0;
    $display("reset check of %s: %0d control outputs, %0d samples each", level, OUTPUTS, samples);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) failed++;
      $display("  %s  unknown %4d  %s", pad(NAMES[index]), unknown[index],
               unknown[index] == 0 ? "pass" : $sformatf("FAIL, first at %t", first[index]));
    end
    if (samples == 0) begin
      $display("reset check of %s: FAIL, nothing sampled", level);
      $fatal(1, "reset check: nothing sampled");
    end
    if (failed != 0) begin
      $display("reset check of %s: FAIL, %0d of %0d outputs unknown", level, failed, OUTPUTS);
      $fatal(1, "reset check: %0d of %0d outputs unknown", failed, OUTPUTS);
    end
    $display("reset check of %s: PASS", level);
  endtask

  function automatic string pad(string name);
    string padded = name;
    while (padded.len() < 16) padded = {padded, " "};
    return padded;
  endfunction

endmodule
