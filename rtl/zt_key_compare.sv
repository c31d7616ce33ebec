// ============================================================================
// zt_key_compare.sv  Unsigned compare of two depth keys
// ============================================================================

module zt_key_compare (
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic        below,
  output logic        equal
);

  logic [3:0] byte_below;
  logic [3:0] byte_equal;

  // Bytes side by side, then one priority level
  // The split keeps synthesis from building one long ripple comparator.
  for (genvar k = 0; k < 4; k++) begin : g_byte
    assign byte_below[k] = a[8*k +: 8] < b[8*k +: 8];
    assign byte_equal[k] = a[8*k +: 8] == b[8*k +: 8];
  end

  assign below = byte_below[3] || (byte_equal[3] && byte_below[2]) || (byte_equal[3] && byte_equal[2] && byte_below[1]) || (byte_equal[3] && byte_equal[2] && byte_equal[1] && byte_below[0]);
  assign equal = &byte_equal;

endmodule
