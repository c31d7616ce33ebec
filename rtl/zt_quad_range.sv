// ============================================================================
// zt_quad_range.sv  Bound widening range of one quad
// ============================================================================

module zt_quad_range (
  input  logic [127:0] depth,
  input  logic [3:0]   coverage,
  input  logic [2:0]   test_function,
  input  logic         write_enable,
  input  logic [1:0]   export_mode,
  output logic         widen,
  output logic [31:0]  widen_min,
  output logic [31:0]  widen_max,
  output logic         widen_nan
);

  localparam logic [31:0] KEY_POS_INF = 32'hFF80_0000;
  localparam logic [31:0] KEY_NEG_INF = 32'h007F_FFFF;

  localparam logic [2:0] FN_LESS       = 3'd1;
  localparam logic [2:0] FN_LESS_EQUAL = 3'd3;
  localparam logic [2:0] FN_GREATER    = 3'd4;
  localparam logic [2:0] FN_NOT_EQUAL  = 3'd5;
  localparam logic [2:0] FN_GREATER_EQ = 3'd6;
  localparam logic [2:0] FN_ALWAYS     = 3'd7;

  localparam logic [1:0] EXPORT_NONE  = 2'd0;
  localparam logic [1:0] EXPORT_GE    = 2'd1;
  localparam logic [1:0] EXPORT_LE    = 2'd2;

  logic [127:0] keys;
  logic [3:0]   nan;
  logic [31:0]  depth_min;
  logic [31:0]  depth_max;
  logic         can_write;
  logic         lower_side;
  logic         upper_side;
  logic [31:0]  value_low;
  logic [31:0]  value_high;

  // Pixel keys
  for (genvar i = 0; i < 4; i++) begin : g_pixel
    zt_d32f_key u_key (
      .depth (depth[32*i +: 32]),
      .key   (keys[32*i +: 32]),
      .nan   (nan[i])
    );
  end

  // Covered depths, NaN left out
  zt_key_range4 u_range (
    .keys    (keys),
    .use_key (coverage & ~nan),
    .min_key (depth_min),
    .max_key (depth_max)
  );

  // Side by function
  assign can_write = write_enable && (coverage != 4'b0000);
  assign lower_side = (test_function == FN_LESS) || (test_function == FN_LESS_EQUAL) || (test_function == FN_NOT_EQUAL) || (test_function == FN_ALWAYS);
  assign upper_side = (test_function == FN_GREATER) || (test_function == FN_GREATER_EQ) || (test_function == FN_NOT_EQUAL) || (test_function == FN_ALWAYS);

  // Value range by export mode
  assign value_low = ((export_mode == EXPORT_NONE) || (export_mode == EXPORT_GE)) ? depth_min : KEY_NEG_INF;
  assign value_high = ((export_mode == EXPORT_NONE) || (export_mode == EXPORT_LE)) ? depth_max : KEY_POS_INF;

  // Identity values leave the bound unchanged on a side that is not widened
  assign widen = can_write && (lower_side || upper_side);
  assign widen_min = (can_write && lower_side) ? value_low : KEY_POS_INF;
  assign widen_max = (can_write && upper_side) ? value_high : KEY_NEG_INF;
  assign widen_nan = can_write && lower_side && upper_side && ((|(coverage & nan)) || (export_mode != EXPORT_NONE));

endmodule
