// ============================================================================
// zt_tb_pkg.sv  Reference functions of the slice testbench
// ============================================================================
package zt_tb_pkg;

  // Every function carries a no_inline_task pragma, because inlined at each
  // call they made the compiled bench about 100 MB of C++.

  // ==========================================================================
  // Records
  // ==========================================================================

  // Field order follows the quad record, most significant field first
  typedef struct packed {
    logic [1:0]   mode;
    logic         we;
    logic [2:0]   func;
    logic [3:0]   cov;
    logic [3:0]   pos;
    logic [19:0]  qid;
    logic [29:0]  tile;
    logic [127:0] depth;
  } quad_t;

  localparam logic [1:0] CHECK_NONE      = 2'd0;
  localparam logic [1:0] CHECK_REJECT    = 2'd1;
  localparam logic [1:0] CHECK_NO_REJECT = 2'd2;

  // One offered quad with what the shader model will return for it. A fixed
  // return comes a given number of cycles after the notice, and a stale copy
  // of it may follow.
  typedef struct packed {
    quad_t        quad;
    logic [127:0] exported;
    logic [3:0]   live;
    logic         hold;
    logic [1:0]   check;
    logic         fixed_return;
    logic [15:0]  return_delay;
    logic         stale_return;
    logic [15:0]  stale_delay;
  } stim_t;

  // ==========================================================================
  // D32F values
  // ==========================================================================

  localparam logic [31:0] F_POS_ZERO = 32'h0000_0000;
  localparam logic [31:0] F_NEG_ZERO = 32'h8000_0000;
  localparam logic [31:0] F_POS_INF  = 32'h7f80_0000;
  localparam logic [31:0] F_NEG_INF  = 32'hff80_0000;
  localparam logic [31:0] F_QNAN     = 32'h7fc0_0000;
  localparam logic [31:0] F_SNAN     = 32'h7f80_0001;
  localparam logic [31:0] F_NEG_NAN  = 32'hffc0_0000;
  localparam logic [31:0] F_DENORM   = 32'h0000_0001;
  localparam logic [31:0] F_DENORM_H = 32'h007f_ffff;
  localparam logic [31:0] F_NDENORM  = 32'h8000_0003;
  localparam logic [31:0] F_NORM_MIN = 32'h0080_0000;
  localparam logic [31:0] F_MAX      = 32'h7f7f_ffff;
  localparam logic [31:0] F_NEG_MAX  = 32'hff7f_ffff;
  localparam logic [31:0] F_0_25     = 32'h3e80_0000;
  localparam logic [31:0] F_0_3      = 32'h3e99_999a;
  localparam logic [31:0] F_0_5      = 32'h3f00_0000;
  localparam logic [31:0] F_0_75     = 32'h3f40_0000;
  localparam logic [31:0] F_0_9      = 32'h3f66_6666;
  localparam logic [31:0] F_1_0      = 32'h3f80_0000;
  localparam logic [31:0] F_NEG_1_0  = 32'hbf80_0000;

  function automatic logic d32_is_nan(logic [31:0] x);
    /* verilator no_inline_task */
    return x[30:23] == 8'hff && x[22:0] != 23'd0;
  endfunction

  // Unsigned key in value order, one key for both zeros
  function automatic logic [31:0] d32_key(logic [31:0] x);
    /* verilator no_inline_task */
    if (x[30:0] == 31'd0)
      return 32'h8000_0000;
    return x[31] ? ~x : {1'b1, x[30:0]};
  endfunction

  function automatic logic [31:0] d32_from_key(logic [31:0] key);
    /* verilator no_inline_task */
    return key[31] ? {1'b0, key[30:0]} : ~key;
  endfunction

  // Moves a value by a number of representable steps, stopping at the infinities
  function automatic logic [31:0] d32_step(logic [31:0] x, int steps);
    /* verilator no_inline_task */
    longint key;
    key = longint'(d32_key(x)) + longint'(steps);
    if (key > longint'(d32_key(F_POS_INF)))
      key = longint'(d32_key(F_POS_INF));
    if (key < longint'(d32_key(F_NEG_INF)))
      key = longint'(d32_key(F_NEG_INF));
    return d32_from_key(key[31:0]);
  endfunction

  // Depth test of one pixel
  function automatic logic d32_pass(logic [2:0] func, logic [31:0] source, logic [31:0] stored);
    /* verilator no_inline_task */
    logic less;
    logic equal;
    if (d32_is_nan(source) || d32_is_nan(stored))
      return func == 3'd5 || func == 3'd7;
    less  = d32_key(source) < d32_key(stored);
    equal = d32_key(source) == d32_key(stored);
    case (func)
      3'd0:    return 1'b0;
      3'd1:    return less;
      3'd2:    return equal;
      3'd3:    return less || equal;
      3'd4:    return !less && !equal;
      3'd5:    return !equal;
      3'd6:    return !less;
      default: return 1'b1;
    endcase
  endfunction

  // True when every source value that the export mode allows fails the test
  function automatic logic d32_all_fail(logic [2:0] func, logic [1:0] mode,
                                        logic [31:0] z, logic [31:0] stored);
    /* verilator no_inline_task */
    logic [31:0] low;
    logic [31:0] high;
    if (mode == 2'd0)
      return !d32_pass(func, z, stored);
    if (func == 3'd0)
      return 1'b1;

    // No value can keep a bound that is set by a NaN
    if (mode != 2'd3 && d32_is_nan(z))
      return 1'b1;
    if (func == 3'd7)
      return 1'b0;

    low  = (mode == 2'd1) ? z : F_NEG_INF;
    high = (mode == 2'd2) ? z : F_POS_INF;
    if (d32_is_nan(stored))
      return func != 3'd5;
    case (func)
      3'd1:    return !d32_pass(3'd1, low, stored);
      3'd3:    return !d32_pass(3'd3, low, stored);
      3'd4:    return !d32_pass(3'd4, high, stored);
      3'd6:    return !d32_pass(3'd6, high, stored);
      3'd2:    return d32_pass(3'd4, low, stored) || d32_pass(3'd1, high, stored);
      default: return mode != 2'd3 && d32_pass(3'd2, low, stored) && d32_pass(3'd2, high, stored);
    endcase
  endfunction

  // True when an exported value keeps the declared bound
  function automatic logic d32_in_bound(logic [1:0] mode, logic [31:0] z, logic [31:0] value);
    /* verilator no_inline_task */
    case (mode)
      2'd1:    return d32_pass(3'd6, value, z);
      2'd2:    return d32_pass(3'd3, value, z);
      default: return 1'b1;
    endcase
  endfunction

  // ==========================================================================
  // Hashes and deterministic contents
  // ==========================================================================

  function automatic logic [31:0] mix32(logic [31:0] x);
    /* verilator no_inline_task */
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [31:0] xorshift(inout logic [31:0] state);
    /* verilator no_inline_task */
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic logic [1:0] pipe_of(logic [29:0] tile);
    /* verilator no_inline_task */
    return tile[1:0] ^ tile[3:2] ^ tile[5:4];
  endfunction

  // L2 contents before any write: every pixel in [0.5, 0.75)
  function automatic logic [31:0] init_pixel(logic [39:0] quad_addr, int pixel);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = mix32(quad_addr[39:8] ^ mix32({24'd0, quad_addr[7:4], pixel[3:0]} ^ 32'h5a54_0100));
    return {1'b0, 8'd126, 1'b0, h[21:0]};
  endfunction

  function automatic logic [127:0] init_quad(logic [39:0] quad_addr);
    /* verilator no_inline_task */
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = init_pixel(quad_addr, i);
    return word;
  endfunction

  // Value that the shader model returns for one pixel
  function automatic logic [31:0] export_pixel(logic [1:0] mode, logic [31:0] z,
                                               logic [19:0] qid, int pixel, logic specials);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = mix32({qid, pixel[3:0], 8'h3c});
    case (mode)
      2'd1: begin
        if (h[3:0] < 4'd4)  return z;
        if (h[3:0] == 4'd4) return F_POS_INF;
        return d32_step(z, int'(h[31:14]));
      end
      2'd2: begin
        if (h[3:0] < 4'd4)  return z;
        if (h[3:0] == 4'd4) return F_NEG_INF;
        return d32_step(z, -int'(h[31:14]));
      end
      2'd3: begin
        if (specials) begin
          case (h[3:0])
            4'd0:    return F_QNAN;
            4'd1:    return F_POS_INF;
            4'd2:    return F_NEG_INF;
            4'd3:    return F_POS_ZERO;
            4'd4:    return F_NEG_ZERO;
            4'd5:    return F_DENORM;
            4'd6:    return F_NEG_NAN;
            default: ;
          endcase
        end
        if (h[3:0] < 4'd10 && !d32_is_nan(z))
          return d32_step(z, int'(h[31:14]) - 131072);
        return {1'b0, 7'b0111111, h[31:8]};
      end
      default: return z;
    endcase
  endfunction

  function automatic logic [127:0] export_quad(quad_t quad, logic specials);
    /* verilator no_inline_task */
    logic [127:0] word;
    for (int i = 0; i < 4; i++)
      word[32*i +: 32] = export_pixel(quad.mode, quad.depth[32*i +: 32], quad.qid, i, specials);
    return word;
  endfunction

  // Shader live mask, mostly full
  function automatic logic [3:0] live_mask(logic [19:0] qid, int partial_pct);
    /* verilator no_inline_task */
    logic [31:0] h;
    h = mix32({qid, 12'h9e3});
    if (int'(h[31:25]) % 100 >= partial_pct)
      return 4'hf;
    return h[3:0];
  endfunction

endpackage
