package mcs_tb_pkg;

  import mcs_model_pkg::*;

  // own generator, so that a reseeded $urandom cannot change the test
  class xorshift;

    bit [63:0] state;

    function new(longint seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed) * 64'hBF58_476D_1CE4_E5B9;
      if (state == 0) begin
        state = 1;
      end
      void'(next());
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state;
    endfunction

    function bit [31:0] word();
      return next()[47:16];
    endfunction

    // uniform in lo..hi
    function int range(int lo, int hi);
      if (hi <= lo) begin
        return lo;
      end
      return lo + int'(next() % 64'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return range(0, 99) < percent;
    endfunction

    function line_t line();
      line_t value;
      for (int i = 0; i < 4; i++) begin
        value[64*i +: 64] = next();
      end
      return value;
    endfunction

  endclass

  typedef enum int {
    STYLE_STRIP,
    STYLE_RANDOM,
    STYLE_EXTREME
  } style_t;

  typedef struct {
    int pages;
    int nv;
    int nt;
    int wx;
    int wy;
    int wz;
    int shift;
    style_t style;
  } shape_t;

  function automatic void put_bits(ref line_t lines[$], input int line, input int position, input bit [31:0] value, input int width);
    for (int i = 0; i < width; i++) begin
      lines[line + (position + i) / 256][(position + i) % 256] = value[i];
    end
  endfunction

  function automatic int ceil_div(int a, int b);
    return (a + b - 1) / b;
  endfunction

  // shape fitted to its page count
  function automatic shape_t fit_shape(shape_t shape);
    int bits;
    while (1) begin
      bits = shape.nv * (shape.wx + shape.wy + shape.wz);
      if (ceil_div(shape.nt, TRIS_PER_LINE) + (bits > 256 ? 2 + ceil_div(bits, 256) : 3) <= shape.pages * 4) begin
        break;
      end
      if (shape.nt > 1 && ceil_div(shape.nt, TRIS_PER_LINE) >= ceil_div(bits, 256)) begin
        shape.nt = shape.nt / 2;
      end else if (shape.nv > 1) begin
        shape.nv = shape.nv / 2;
      end else if (shape.nt > 1) begin
        shape.nt = shape.nt / 2;
      end else begin
        shape.wx = 1;
        shape.wy = 1;
        shape.wz = 1;
      end
    end
    return shape;
  endfunction

  function automatic void build_image(xorshift rng, shape_t shape, ref line_t lines[$]);
    int bits;
    int delta_lines;
    int first_index;
    int last_index;
    int index_line;
    int fresh;
    int position;
    int width[3];
    bit [31:0] base[3];
    bit [31:0] delta;

    shape = fit_shape(shape);
    if (shape.style == STYLE_STRIP && shape.nv > shape.nt / 2 + 6) begin
      shape.nv = shape.nt / 2 + 6;
    end
    width[0] = shape.wx;
    width[1] = shape.wy;
    width[2] = shape.wz;
    bits = shape.nv * (shape.wx + shape.wy + shape.wz);
    delta_lines = ceil_div(bits, 256);

    lines.delete();
    for (int i = 0; i < shape.pages * 4; i++) begin
      lines.push_back(rng.line());
    end

    first_index = 2 + (delta_lines > 1 ? delta_lines : 1);
    last_index = shape.pages * 4 - ceil_div(shape.nt, TRIS_PER_LINE);
    if (last_index > 127) begin
      last_index = 127;
    end
    index_line = rng.chance(50) ? first_index : rng.range(first_index, last_index);

    // header and descriptor
    lines[0][3:0] = 4'(shape.wx - 1);
    lines[0][7:4] = 4'(shape.wy - 1);
    lines[0][11:8] = 4'(shape.wz - 1);
    lines[1][5:0] = 6'(shape.nv - 1);
    lines[1][13:6] = 8'(shape.nt - 1);
    lines[1][20:14] = 7'(index_line);
    lines[1][24:21] = 4'(shape.shift);
    case (shape.style)
      STYLE_STRIP: begin
        base[0] = rng.range(0, 1 << 20) << shape.shift;
        base[1] = rng.range(0, 1 << 20) << shape.shift;
        base[2] = rng.range(0, 1 << 14) << shape.shift;
      end
      default: begin
        base[0] = rng.word();
        base[1] = rng.word();
        base[2] = rng.word();
      end
    endcase
    lines[1][63:32] = base[0];
    lines[1][95:64] = base[1];
    lines[1][127:96] = base[2];

    // deltas
    position = 0;
    for (int i = 0; i < shape.nv; i++) begin
      for (int axis = 0; axis < 3; axis++) begin
        delta = rng.word();
        if (shape.style == STYLE_EXTREME) begin
          delta = rng.chance(50) ? 32'hFFFF_FFFF : 32'h7FFF_FFFF >> (32 - width[axis]);
        end
        put_bits(lines, 2, position, delta, width[axis]);
        position += width[axis];
      end
    end

    // triangles, vertices in order of first use unless random
    fresh = 0;
    for (int t = 0; t < shape.nt; t++) begin
      bit [17:0] triangle;
      for (int k = 0; k < 3; k++) begin
        int index;
        if (shape.style == STYLE_RANDOM || shape.style == STYLE_EXTREME) begin
          index = rng.range(0, shape.nv - 1);
        end else if (fresh < shape.nv && (fresh < 3 || rng.chance(20))) begin
          index = fresh;
          fresh++;
        end else begin
          index = rng.range(0, fresh - 1);
        end
        triangle[6*k +: 6] = 6'(index);
      end
      put_bits(lines, index_line + t / TRIS_PER_LINE, 18 * (t % TRIS_PER_LINE), 32'(triangle), 18);
    end
  endfunction

  function automatic shape_t random_shape(xorshift rng, int pages, style_t style, int max_nt = 256, int min_nt = 1);
    shape_t shape;
    shape.pages = pages;
    shape.style = style;
    shape.nt = rng.range(min_nt, max_nt);
    shape.nv = style == STYLE_STRIP ? shape.nt / 2 + rng.range(2, 6) : rng.range(1, 64);
    if (shape.nv > 64) begin
      shape.nv = 64;
    end
    shape.wx = rng.range(1, 16);
    shape.wy = rng.range(1, 16);
    shape.wz = rng.range(1, 16);
    shape.shift = rng.range(0, 15);
    if (style == STYLE_STRIP) begin
      shape.wx = rng.range(4, 12);
      shape.wy = rng.range(4, 12);
      shape.wz = rng.range(2, 8);
    end
    return shape;
  endfunction

  function automatic shape_t make_shape(int pages, int nv, int nt, int wx, int wy, int wz, int shift, style_t style);
    shape_t shape;
    shape.pages = pages;
    shape.nv = nv;
    shape.nt = nt;
    shape.wx = wx;
    shape.wy = wy;
    shape.wz = wz;
    shape.shift = shift;
    shape.style = style;
    return shape;
  endfunction

endpackage
