package triangle_source_pkg;

  import setup_reference_pkg::*;

  localparam int KIND_NORMAL = 0;
  localparam int KIND_EXTERNAL = 1;
  localparam int KIND_BEHIND = 2;
  localparam int KIND_DEGENERATE = 3;
  localparam int KIND_NONFINITE = 4;
  localparam int KIND_RANDOM_BITS = 5;
  localparam int KIND_MIXED = 6;

  // binary32 from a real, rounded to nearest even
  function automatic logic [31:0] to_binary32(real value);
    /*verilator no_inline_task*/
    logic [63:0] bits;
    logic [24:0] kept;
    logic [28:0] dropped;
    int exponent;
    bits = $realtobits(value);
    if (bits[62:0] == 0)
      return {bits[63], 31'd0};
    exponent = int'(bits[62:52]) - 1023 + 127;
    kept = {2'b01, bits[51:29]};
    dropped = bits[28:0];
    if (dropped[28] && (dropped[27:0] != 0 || kept[0]))
      kept = kept + 1;
    if (kept[24]) begin
      kept = kept >> 1;
      exponent = exponent + 1;
    end
    if (exponent <= 0)
      return {bits[63], 31'd0};
    if (exponent >= 255)
      return {bits[63], 8'hFF, 23'd0};
    return {bits[63], exponent[7:0], kept[22:0]};
  endfunction

  function automatic logic [127:0] pack_vertex(logic [31:0] x, logic [31:0] y, logic [31:0] z, logic [31:0] w);
    /*verilator no_inline_task*/
    return {w, z, y, x};
  endfunction

  // a vertex at screen position (sx, sy) and depth z/w, in homogeneous form
  function automatic logic [127:0] screen_vertex(real sx, real sy, real depth, real w);
    /*verilator no_inline_task*/
    return pack_vertex(to_binary32(sx * w), to_binary32(sy * w), to_binary32(depth * w), to_binary32(w));
  endfunction

  function automatic logic [31:0] doubled(logic [31:0] value);
    /*verilator no_inline_task*/
    if (value[30:23] == 8'h00 || value[30:23] >= 8'hFE)
      return value;
    return value + 32'h0080_0000;
  endfunction

  class TriangleSource;

    logic [63:0] random_state;

    function new();
      random_state = 64'h9E37_79B9_7F4A_7C15;
    endfunction

    function void seed(int value);
      random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3);
      for (int n = 0; n < 8; n++)
        void'(random32());
    endfunction

    function int unsigned random32();
      random_state = random_state ^ (random_state << 13);
      random_state = random_state ^ (random_state >> 7);
      random_state = random_state ^ (random_state << 17);
      return random_state[63:32] ^ random_state[31:0];
    endfunction

    function int random_below(int bound);
      if (bound <= 1)
        return 0;
      return int'(random32() % bound);
    endfunction

    function bit chance(int percent);
      return random_below(100) < percent;
    endfunction

    function real random_real(real low, real high);
      return low + (high - low) * (real'(random32()) / 4294967296.0);
    endfunction

    function logic [127:0] front_vertex();
      return screen_vertex(random_real(-960.0, 960.0), random_real(-540.0, 540.0), random_real(0.0, 1.0),
                           random_real(0.25, 8.0));
    endfunction

    function logic [127:0] rear_vertex();
      logic [31:0] w;
      case (random_below(6))
        0: w = 32'h0000_0000;
        1: w = 32'h8000_0000;
        2: w = {1'b0, 8'h00, 23'(random32()) | 23'd1};
        default: w = to_binary32(random_real(-8.0, -0.25));
      endcase
      return pack_vertex(to_binary32(random_real(-4000.0, 4000.0)), to_binary32(random_real(-4000.0, 4000.0)),
                         to_binary32(random_real(-8.0, 8.0)), w);
    endfunction

    function logic [31:0] nonfinite_value();
      case (random_below(5))
        0: return 32'h7F80_0000;
        1: return 32'hFF80_0000;
        2: return QUIET_NAN;
        3: return {1'b0, 8'hFF, 23'(random32()) | 23'd1};
        default: return {1'b1, 8'hFF, 23'(random32()) | 23'd1};
      endcase
    endfunction

    function logic [2:0][127:0] make_triangle(int kind);
      logic [2:0][127:0] vertices;
      setup_result_t probe;
      int pick;
      int rear;

      if (kind == KIND_MIXED) begin
        pick = random_below(100);
        if (pick < 70)
          kind = KIND_NORMAL;
        else if (pick < 80)
          kind = KIND_EXTERNAL;
        else if (pick < 85)
          kind = KIND_BEHIND;
        else if (pick < 90)
          kind = KIND_DEGENERATE;
        else if (pick < 95)
          kind = KIND_NONFINITE;
        else
          kind = KIND_RANDOM_BITS;
      end

      case (kind)
        KIND_NORMAL: begin
          for (int attempt = 0; attempt < 8; attempt++) begin
            for (int i = 0; i < 3; i++)
              vertices[i] = front_vertex();
            probe = setup_triangle(vertices, 2'd0, 1'b0);
            if (probe.reason == 3'(REASON_SENT))
              break;
          end
        end
        KIND_EXTERNAL: begin
          rear = 1 + random_below(2);
          for (int i = 0; i < 3; i++)
            vertices[i] = front_vertex();
          for (int i = 0; i < rear; i++)
            vertices[random_below(3)] = rear_vertex();
          vertices[random_below(3)][127:96] = to_binary32(random_real(0.5, 4.0));
        end
        KIND_BEHIND: begin
          for (int i = 0; i < 3; i++)
            vertices[i] = rear_vertex();
        end
        KIND_DEGENERATE: begin
          for (int i = 0; i < 3; i++)
            vertices[i] = front_vertex();
          case (random_below(3))
            0: vertices[2] = vertices[0];
            1: vertices[1] = pack_vertex(doubled(vertices[0][31:0]), doubled(vertices[0][63:32]), vertices[1][95:64],
                                         doubled(vertices[0][127:96]));
            default: begin
              for (int i = 0; i < 3; i++)
                vertices[i] = pack_vertex(to_binary32(random_real(-1.0e-25, 1.0e-25)),
                                          to_binary32(random_real(-1.0e-25, 1.0e-25)),
                                          to_binary32(0.5), to_binary32(random_real(1.0e-20, 2.0e-20)));
            end
          endcase
        end
        KIND_NONFINITE: begin
          for (int i = 0; i < 3; i++)
            vertices[i] = front_vertex();
          vertices[random_below(3)][32 * random_below(4) +: 32] = nonfinite_value();
        end
        default: begin
          for (int i = 0; i < 3; i++)
            vertices[i] = {random32(), random32(), random32(), random32()};
        end
      endcase
      return vertices;
    endfunction

    function logic [2:0][127:0] special_triangle(int n);
      logic [2:0][127:0] vertices;
      logic [31:0] one;
      logic [31:0] half;
      one = 32'h3F80_0000;
      half = 32'h3F00_0000;
      vertices[0] = screen_vertex(-100.0, -50.0, 0.25, 2.0);
      vertices[1] = screen_vertex(120.0, -40.0, 0.5, 1.0);
      vertices[2] = screen_vertex(10.0, 90.0, 0.75, 4.0);
      case (n)
        // 1 / det underflows: det near 1.3e38 is finite, its reciprocal flushes to zero
        0: vertices = {pack_vertex(32'd0, 32'd0, half, one), pack_vertex(32'd0, 32'h5F40_0000, half, one),
                       pack_vertex(32'h5F00_0000, 32'd0, half, one)};
        1: vertices = {pack_vertex(32'd0, 32'h5F40_0000, half, one), pack_vertex(32'd0, 32'd0, half, one),
                       pack_vertex(32'h5F00_0000, 32'd0, half, one)};
        2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12, 13: begin
          case ((n - 2) % 3)
            0: vertices[(n - 2) / 4][32 * ((n - 2) % 4) +: 32] = 32'h7F80_0000;
            1: vertices[(n - 2) / 4][32 * ((n - 2) % 4) +: 32] = 32'hFF80_0000;
            default: vertices[(n - 2) / 4][32 * ((n - 2) % 4) +: 32] = 32'h7FA0_0001;
          endcase
        end
        14: begin
          for (int i = 0; i < 3; i++)
            vertices[i][127:96] = {1'b1, vertices[i][126:96]};
        end
        15: begin
          for (int i = 0; i < 3; i++)
            vertices[i][127:96] = 32'h0000_0000;
        end
        16: vertices = {pack_vertex(one, one, half, 32'h8000_0000), pack_vertex(half, one, half, 32'h0000_0000),
                        pack_vertex(one, half, half, 32'h0000_0001)};
        17: begin
          for (int i = 0; i < 3; i++)
            vertices[i][127:96] = {1'b1, vertices[i][126:96]};
          vertices[1][31:0] = QUIET_NAN;
        end
        18: begin
          for (int i = 0; i < 3; i++)
            vertices[i][127:96] = {1'b1, vertices[i][126:96]};
          vertices[2] = vertices[0];
        end
        19: vertices[2] = vertices[0];
        20: vertices[1] = pack_vertex(doubled(vertices[0][31:0]), doubled(vertices[0][63:32]), vertices[1][95:64],
                                      doubled(vertices[0][127:96]));
        // products flush to zero, so det is zero
        21: vertices = {pack_vertex(32'h1A00_0000, 32'h1A80_0000, half, 32'h1A40_0000),
                        pack_vertex(32'h9A00_0000, 32'h1A00_0000, half, 32'h1A40_0000),
                        pack_vertex(32'h1A80_0000, 32'h9A80_0000, half, 32'h1A40_0000)};
        // products overflow, so cofactors are infinite or NaN
        22: vertices = {pack_vertex(32'h7E00_0000, 32'h7E80_0000, half, 32'h7E40_0000),
                        pack_vertex(32'hFE00_0000, 32'h7E00_0000, half, 32'h7E40_0000),
                        pack_vertex(32'h7E80_0000, 32'hFE80_0000, half, 32'h7E40_0000)};
        // a tiny triangle with a huge depth overflows only the z/w plane
        23: vertices = {pack_vertex(32'd0, 32'h3C23_D70A, 32'h7F61_B1E6, one),
                        pack_vertex(32'h3C23_D70A, 32'd0, 32'h7F61_B1E6, one),
                        pack_vertex(32'd0, 32'd0, 32'h7F61_B1E6, one)};
        // subnormal and negative zero inputs read as zeros
        24: begin
          vertices[0][31:0] = 32'h0000_0100;
          vertices[1][63:32] = 32'h8040_0000;
          vertices[2][95:64] = 32'h0000_0001;
        end
        25: begin
          vertices[0][31:0] = 32'h8000_0000;
          vertices[1][95:64] = 32'h8000_0000;
        end
        // external triangles, both windings
        26: vertices[1][127:96] = to_binary32(-1.5);
        27: begin
          vertices[1][127:96] = to_binary32(-1.5);
          vertices[2:1] = {vertices[1], vertices[2]};
        end
        28: begin
          vertices[0][127:96] = to_binary32(-0.5);
          vertices[2][127:96] = 32'h8000_0000;
        end
        29: vertices[2][127:96] = 32'h0000_0010;
        // det so small that it flushes, though the cofactors do not
        30: vertices = {pack_vertex(32'h1F80_0000, 32'd0, half, one), pack_vertex(32'd0, 32'h1F80_0000, half, one),
                        pack_vertex(32'd0, 32'd0, half, one)};
        // planes that underflow but leave the triangle sent
        31: vertices = {pack_vertex(32'd0, 32'h6000_0000, half, one), pack_vertex(32'h6000_0000, 32'd0, half, one),
                        pack_vertex(32'd0, 32'd0, half, 32'h0080_0000)};
        // pa_0 + pa_1 overflows, so only the 1/w plane's wa is infinite and the triangle is culled
        32: vertices = {pack_vertex(32'd0, 32'h4480_0000, 32'd0, one),
                        pack_vertex(32'h8AC0_0000, 32'd0, 32'd0, 32'hBF80_0000),
                        pack_vertex(32'h0AC0_0003, 32'd0, 32'd0, one)};
        // unit triangles of det -1 and +1, whose edge planes are +1/3 at the centroid
        33, 34: begin
          vertices[0] = pack_vertex(32'd0, 32'd0, half, one);
          vertices[1] = pack_vertex(32'd0, one, half, one);
          vertices[2] = pack_vertex(one, 32'd0, half, one);
          if (n == 34)
            vertices[2:1] = {vertices[1], vertices[2]};
        end
        // external triangles of det +6 and -6, with a positive sum of w
        35, 36: begin
          vertices[0] = pack_vertex(32'd0, 32'd0, half, one);
          vertices[1] = pack_vertex(32'd0, 32'h4000_0000, half, 32'h4000_0000);
          vertices[2] = pack_vertex(32'hC040_0000, one, half, 32'hBF80_0000);
          if (n == 36)
            vertices[2:1] = {vertices[1], vertices[2]};
        end
        default: ;
      endcase
      return vertices;
    endfunction

  endclass

endpackage
