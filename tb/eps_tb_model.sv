// Testbench model of the edge arithmetic and the descriptor format
package eps_tb_model;

  import eps_pkg::*;

  localparam longint PHASE_END = 64'sd1 << 32;

  typedef logic [8*64-1:0] shape_coef_t;
  typedef logic [83:0] shape_bp_t;

  // Descriptor

  function automatic logic [DESC_WIDTH-1:0] pack_descriptor(longint start, int offset, int fraction,
                                                             longint step, int shape, int level);
    logic [DESC_WIDTH-1:0] word;
    word = '0;
    word[127:80] = start[47:0];
    word[79:76] = offset[3:0];
    word[75:66] = fraction[9:0];
    word[65:34] = step[31:0];
    word[33:29] = shape[4:0];
    word[28:15] = level[13:0];
    return word;
  endfunction

  // Edge setup

  function automatic longint clamp_step(longint step);
    if (step > longint'(STEP_MAX)) begin
      return longint'(STEP_MAX);
    end
    return step;
  endfunction

  function automatic longint start_phase(int offset, int fraction, longint step);
    longint position;
    position = longint'(offset) * 1024 + longint'(fraction);
    return -((position * clamp_step(step)) >>> 10);
  endfunction

  function automatic int first_lane(int offset, int fraction);
    return offset + ((fraction != 0) ? 1 : 0);
  endfunction

  // Shape evaluation

  function automatic int segment_of(int x, shape_bp_t breakpoints);
    int segment;
    segment = 0;
    for (int i = 0; i < SEGMENTS - 1; i++) begin
      if (x >= int'(breakpoints[12*i +: 12])) begin
        segment++;
      end
    end
    return segment;
  endfunction

  function automatic longint shape_value(int x, logic [63:0] coefficients);
    longint a3;
    longint a2;
    longint a1;
    longint a0;
    longint h1;
    longint h2;
    a3 = longint'($signed(coefficients[63:48]));
    a2 = longint'($signed(coefficients[47:32]));
    a1 = longint'($signed(coefficients[31:16]));
    a0 = longint'($signed(coefficients[15:0]));
    h1 = ((a3 * x) >>> 12) + a2;
    h2 = ((h1 * x) >>> 12) + a1;
    return ((h2 * x) >>> 12) + a0;
  endfunction

  function automatic int saturate(longint value);
    if (value > 8191) begin
      return 8191;
    end
    if (value < -8192) begin
      return -8192;
    end
    return int'(value);
  endfunction

  // Lane value of an owned lane whose edge has a valid bank
  function automatic int lane_value(longint phase, int old_level, int new_level,
                                    shape_coef_t coefficients, shape_bp_t breakpoints);
    int x;
    int segment;
    longint y;
    longint swing;
    if (phase >= PHASE_END) begin
      return new_level;
    end
    x = int'(phase[31:20]);
    segment = segment_of(x, breakpoints);
    y = shape_value(x, coefficients[64*segment +: 64]);
    swing = longint'(new_level) - longint'(old_level);
    return saturate(longint'(old_level) + ((swing * y + 64'sd8192) >>> 14));
  endfunction

  function automatic int lane_sample(logic [LANES*SAMPLE_WIDTH-1:0] bus, int lane);
    return int'($signed(bus[SAMPLE_WIDTH*lane +: SAMPLE_WIDTH]));
  endfunction

  // Register ring addresses

  function automatic logic [15:0] coef_address(int shape, int segment);
    return REG_COEF_BASE + 16'(8 * shape + segment);
  endfunction

  function automatic logic [15:0] bp_address(int shape, int half);
    return REG_BP_BASE + 16'(2 * shape + half);
  endfunction

endpackage
