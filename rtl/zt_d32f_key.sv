// ============================================================================
// zt_d32f_key.sv  Ordered compare key of a D32F depth
// ============================================================================

module zt_d32f_key (
  input  logic [31:0] depth,
  output logic [31:0] key,
  output logic        nan
);

  logic negative;

  // Negative zero takes the key of positive zero
  assign negative = depth[31] && (depth[30:0] != 31'd0);
  assign key = negative ? ~depth : {1'b1, depth[30:0]};
  assign nan = (&depth[30:23]) && (|depth[22:0]);

endmodule
