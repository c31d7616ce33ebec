// ============================================================================
// zt_key_range4.sv  Minimum and maximum of four depth keys
// ============================================================================

module zt_key_range4 (
  input  logic [127:0] keys,
  input  logic [3:0]   use_key,
  output logic [31:0]  min_key,
  output logic [31:0]  max_key
);

  localparam logic [31:0] KEY_POS_INF = 32'hFF80_0000;
  localparam logic [31:0] KEY_NEG_INF = 32'h007F_FFFF;

  logic [3:0] below [4];
  logic [3:0] equal [4];
  logic [3:0] is_min;
  logic [3:0] is_max;

  // Pairwise compares
  // All compares run side by side, so the select adds only a few levels
  // after one comparator instead of a chain of two.
  for (genvar i = 0; i < 4; i++) begin : g_row
    assign below[i][i] = 1'b0;
    assign equal[i][i] = 1'b1;
    for (genvar j = i + 1; j < 4; j++) begin : g_column
      zt_key_compare u_compare (
        .a     (keys[32*i +: 32]),
        .b     (keys[32*j +: 32]),
        .below (below[i][j]),
        .equal (equal[i][j])
      );

      assign below[j][i] = !below[i][j] && !equal[i][j];
      assign equal[j][i] = equal[i][j];
    end
  end

  // Winner per side, lower index on a tie
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      is_min[i] = use_key[i];
      is_max[i] = use_key[i];
      for (int j = 0; j < 4; j++) begin
        if (j < i) begin
          is_min[i] = is_min[i] && (!use_key[j] || below[i][j]);
          is_max[i] = is_max[i] && (!use_key[j] || below[j][i]);
        end else if (j > i) begin
          is_min[i] = is_min[i] && (!use_key[j] || below[i][j] || equal[i][j]);
          is_max[i] = is_max[i] && (!use_key[j] || below[j][i] || equal[i][j]);
        end
      end
    end
  end

  // Select
  always_comb begin
    min_key = (use_key == 4'b0000) ? KEY_POS_INF : 32'd0;
    max_key = (use_key == 4'b0000) ? KEY_NEG_INF : 32'd0;
    for (int i = 0; i < 4; i++) begin
      min_key = min_key | ({32{is_min[i]}} & keys[32*i +: 32]);
      max_key = max_key | ({32{is_max[i]}} & keys[32*i +: 32]);
    end
  end

endmodule
