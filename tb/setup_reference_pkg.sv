package setup_reference_pkg;

  localparam logic [31:0] QUIET_NAN = 32'h7FC0_0000;

  localparam int REASON_SENT = 0;
  localparam int REASON_NONFINITE = 1;
  localparam int REASON_BEHIND = 2;
  localparam int REASON_DEGENERATE = 3;
  localparam int REASON_FACING = 4;

  typedef struct packed {
    logic [2:0][255:0] beats;
    logic [31:0] det;
    logic [31:0] r;
    logic external;
    logic [2:0] reason;
  } setup_result_t;

  function automatic logic [7:0] exponent_of(logic [31:0] value);
    return value[30:23];
  endfunction

  function automatic logic is_nan(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] != 0;
  endfunction

  function automatic logic is_infinite(logic [31:0] value);
    return value[30:23] == 8'hFF && value[22:0] == 0;
  endfunction

  function automatic logic reads_as_zero(logic [31:0] value);
    return value[30:23] == 8'h00;
  endfunction

  function automatic logic is_positive(logic [31:0] value);
    return !value[31] && value[30:23] != 8'h00;
  endfunction

  // value = significand * 2^exponent, rounded with an unbounded exponent
  function automatic logic [31:0] round_pack(logic sign, logic [99:0] significand, int exponent);
    /*verilator no_inline_task*/
    int length;
    int excess;
    int biased;
    logic [99:0] kept;
    logic [99:0] remainder;
    logic [99:0] half;

    length = 0;
    for (int i = 0; i < 100; i++)
      if (significand[i])
        length = i + 1;
    excess = length - 24;

    if (excess > 0) begin
      kept = significand >> excess;
      remainder = significand - (kept << excess);
      half = 100'd1 << (excess - 1);
      if (remainder > half || (remainder == half && kept[0]))
        kept = kept + 1;
      if (kept[24]) begin
        kept = kept >> 1;
        excess = excess + 1;
      end
    end else begin
      kept = significand << (-excess);
    end

    biased = exponent + excess + 150;
    if (biased <= 0)
      return {sign, 31'd0};
    if (biased >= 255)
      return {sign, 8'hFF, 23'd0};
    return {sign, biased[7:0], kept[22:0]};
  endfunction

  function automatic logic [31:0] fp_multiply(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic sign;
    logic [47:0] product;

    sign = a[31] ^ b[31];
    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_infinite(a) || is_infinite(b)) begin
      if (reads_as_zero(a) || reads_as_zero(b))
        return QUIET_NAN;
      return {sign, 8'hFF, 23'd0};
    end
    if (reads_as_zero(a) || reads_as_zero(b))
      return {sign, 31'd0};

    product = {24'd1, a[22:0]} * {24'd1, b[22:0]};
    return round_pack(sign, 100'(product), int'(a[30:23]) + int'(b[30:23]) - 300);
  endfunction

  function automatic logic [31:0] fp_add(logic [31:0] a, logic [31:0] b);
    /*verilator no_inline_task*/
    logic [31:0] bigger;
    logic [31:0] smaller;
    int shift;
    logic [99:0] bigger_part;
    logic [99:0] smaller_part;
    logic [99:0] total;
    logic sign;

    if (is_nan(a) || is_nan(b))
      return QUIET_NAN;
    if (is_infinite(a) && is_infinite(b))
      return (a[31] != b[31]) ? QUIET_NAN : {a[31], 8'hFF, 23'd0};
    if (is_infinite(a))
      return {a[31], 8'hFF, 23'd0};
    if (is_infinite(b))
      return {b[31], 8'hFF, 23'd0};
    if (reads_as_zero(a) && reads_as_zero(b))
      return {a[31] & b[31], 31'd0};
    if (reads_as_zero(a))
      return b;
    if (reads_as_zero(b))
      return a;

    if (a[30:0] >= b[30:0]) begin
      bigger = a;
      smaller = b;
    end else begin
      bigger = b;
      smaller = a;
    end

    // a smaller operand this far down cannot move the rounded sum
    shift = int'(bigger[30:23]) - int'(smaller[30:23]);
    if (shift > 60)
      return bigger;

    bigger_part = 100'({1'b1, bigger[22:0]}) << shift;
    smaller_part = 100'({1'b1, smaller[22:0]});
    if (bigger[31] == smaller[31]) begin
      total = bigger_part + smaller_part;
      sign = bigger[31];
    end else begin
      total = bigger_part - smaller_part;
      sign = bigger[31];
    end
    if (total == 0)
      return 32'd0;
    return round_pack(sign, total, int'(smaller[30:23]) - 150);
  endfunction

  function automatic logic [31:0] fp_subtract(logic [31:0] a, logic [31:0] b);
    return fp_add(a, {~b[31], b[30:0]});
  endfunction

  function automatic logic [31:0] reciprocal(logic [31:0] divisor);
    /*verilator no_inline_task*/
    logic sign;
    int exponent;
    logic [63:0] significand;
    logic [63:0] estimate;
    logic [63:0] product;
    logic [63:0] error;
    logic [63:0] seed;
    logic [22:0] fraction;
    logic [23:0] rounded;
    logic guard;
    logic sticky;
    int biased;

    sign = divisor[31];
    exponent = int'(divisor[30:23]);
    if (exponent == 255)
      return QUIET_NAN;
    if (exponent == 0)
      return {sign, 8'hFF, 23'd0};

    significand = 64'({1'b1, divisor[22:0]});
    seed = ((64'd1 << 18) / (64'd129 + 64'd2 * 64'(divisor[22:17])) + 64'd1) >> 1;
    estimate = seed << 18;
    for (int step = 0; step < 2; step++) begin
      product = (significand * estimate) >> 23;
      error = (64'd1 << 29) - product;
      estimate = (estimate * error) >> 28;
    end

    if (estimate[27]) begin
      fraction = estimate[26:4];
      guard = estimate[3];
      sticky = |estimate[2:0];
      biased = 253 - exponent;
    end else begin
      fraction = estimate[25:3];
      guard = estimate[2];
      sticky = |estimate[1:0];
      biased = 252 - exponent;
    end

    rounded = {1'b0, fraction};
    if (guard && (sticky || fraction[0]))
      rounded = rounded + 1;
    if (rounded[23]) begin
      rounded = 0;
      biased = biased + 1;
    end
    if (biased <= 0)
      return {sign, 31'd0};
    return {sign, biased[7:0], rounded[22:0]};
  endfunction

  function automatic logic facing_culled(logic [31:0] det, logic [1:0] cull_mode, logic winding);
    logic front;
    front = (det[31] == 1'b0) != winding;
    return (cull_mode[0] && !front) || (cull_mode[1] && front);
  endfunction

  // vertices: x in 31:0, y in 63:32, z in 95:64, w in 127:96
  function automatic setup_result_t setup_triangle(logic [2:0][127:0] vertices, logic [1:0] cull_mode, logic winding);
    /*verilator no_inline_task*/
    setup_result_t result;
    logic [31:0] x [3];
    logic [31:0] y [3];
    logic [31:0] z [3];
    logic [31:0] w [3];
    logic [31:0] coefficient [24];
    logic [31:0] det;
    logic [31:0] r;
    logic positive [3];
    logic nonfinite;
    int j;
    int k;

    for (int i = 0; i < 3; i++) begin
      x[i] = vertices[i][31:0];
      y[i] = vertices[i][63:32];
      z[i] = vertices[i][95:64];
      w[i] = vertices[i][127:96];
      positive[i] = is_positive(w[i]);
    end

    // adjugate rows (edge planes)
    for (int i = 0; i < 3; i++) begin
      j = (i + 1) % 3;
      k = (i + 2) % 3;
      coefficient[3 * i] = fp_subtract(fp_multiply(y[j], w[k]), fp_multiply(w[j], y[k]));
      coefficient[3 * i + 1] = fp_subtract(fp_multiply(w[j], x[k]), fp_multiply(x[j], w[k]));
      coefficient[3 * i + 2] = fp_subtract(fp_multiply(x[j], y[k]), fp_multiply(y[j], x[k]));
    end

    det = fp_add(fp_add(fp_multiply(x[0], coefficient[0]), fp_multiply(x[1], coefficient[3])),
                 fp_multiply(x[2], coefficient[6]));
    r = reciprocal(det);

    // barycentric, 1/w and z/w planes
    for (int n = 0; n < 9; n++)
      coefficient[9 + n] = fp_multiply(coefficient[n], r);
    for (int column = 0; column < 3; column++) begin
      coefficient[18 + column] = fp_add(fp_add(coefficient[9 + column], coefficient[12 + column]),
                                        coefficient[15 + column]);
      coefficient[21 + column] = fp_add(fp_add(fp_multiply(z[0], coefficient[9 + column]),
                                               fp_multiply(z[1], coefficient[12 + column])),
                                        fp_multiply(z[2], coefficient[15 + column]));
    end

    // edge planes with the sign of det taken out, zeros included
    for (int n = 0; n < 24; n++)
      result.beats[n / 8][32 * (n % 8) +: 32] = (n < 9 && det[31]) ? {~coefficient[n][31], coefficient[n][30:0]}
                                                                    : coefficient[n];
    result.det = det;
    result.r = r;
    result.external = (positive[0] || positive[1] || positive[2]) && !(positive[0] && positive[1] && positive[2]);

    // classification, first rule that applies
    nonfinite = 1'b0;
    for (int i = 0; i < 3; i++)
      for (int c = 0; c < 4; c++)
        if (vertices[i][32 * c + 23 +: 8] == 8'hFF)
          nonfinite = 1'b1;
    if (nonfinite) begin
      result.reason = 3'(REASON_NONFINITE);
      return result;
    end
    if (!positive[0] && !positive[1] && !positive[2]) begin
      result.reason = 3'(REASON_BEHIND);
      return result;
    end
    if (reads_as_zero(det)) begin
      result.reason = 3'(REASON_DEGENERATE);
      return result;
    end
    nonfinite = exponent_of(det) == 8'hFF || r[30:0] == 0;
    for (int n = 0; n < 24; n++)
      if (exponent_of(coefficient[n]) == 8'hFF)
        nonfinite = 1'b1;
    if (nonfinite) begin
      result.reason = 3'(REASON_NONFINITE);
      return result;
    end
    if (facing_culled(det, cull_mode, winding)) begin
      result.reason = 3'(REASON_FACING);
      return result;
    end
    result.reason = 3'(REASON_SENT);
    return result;
  endfunction

  function automatic string reason_name(int reason);
    case (reason)
      REASON_SENT: return "sent";
      REASON_NONFINITE: return "non-finite";
      REASON_BEHIND: return "behind";
      REASON_DEGENERATE: return "degenerate";
      REASON_FACING: return "facing";
      default: return "unknown";
    endcase
  endfunction

endpackage
