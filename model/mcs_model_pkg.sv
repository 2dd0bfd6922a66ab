package mcs_model_pkg;

  typedef bit [255:0] line_t;
  typedef bit [255:0] prim_t;

  localparam int SETS = 128;
  localparam int WAYS = 2;
  localparam int PARTS = 4;
  localparam int PAGES = 128;
  localparam int MAX_RUN = 32;
  localparam int TRIS_PER_LINE = 14;

  // partition searched first after reset
  localparam int FIRST_PART = 0;

  localparam bit [31:0] REG_ID_VALUE = 32'h4D43_5301;
  localparam bit [31:0] QUIET_RESET = 32'd512;

  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_QUIET = 12'h004;
  localparam bit [11:0] REG_DROPPED = 12'h008;
  localparam bit [11:0] REG_REFS = 12'h00C;
  localparam bit [11:0] REG_PRIMS = 12'h010;
  localparam bit [11:0] REG_MISSES = 12'h014;
  localparam bit [11:0] REG_TAGS = 12'h018;
  localparam bit [11:0] REG_STATUS = 12'h01C;

  function automatic bit [6:0] set_of(bit [31:0] cid);
    return cid[6:0] ^ cid[13:7];
  endfunction

  function automatic bit [24:0] tag_of(bit [31:0] cid);
    return cid[31:7];
  endfunction

  // tile-list word
  function automatic bit [63:0] tl_word(bit [31:0] cid, bit [15:0] tile, int pages, bit eot, bit [9:0] spare);
    bit [63:0] word;
    word[31:0] = cid;
    word[47:32] = tile;
    word[52:48] = 5'(pages - 1);
    word[53] = eot;
    word[63:54] = spare;
    return word;
  endfunction

  // screen-space conversion of one axis
  function automatic bit [31:0] to_screen(bit [31:0] acc, int shift, int bits);
    longint value;
    longint limit;
    value = longint'(signed'(acc)) >>> shift;
    limit = (longint'(1) << bits) - 1;
    if (value < 0) begin
      value = 0;
    end
    if (value > limit) begin
      value = limit;
    end
    return 32'(value);
  endfunction

  class cluster_image;

    line_t lines[$];
    int pages;

    bit [11:0] widths;
    int wx;
    int wy;
    int wz;
    int nv;
    int nt;
    int index_line;
    int shift;
    bit [31:0] base[3];

    bit [63:0] vertex[64];
    bit [5:0] corner[256][3];
    bit fits;

    function new(line_t image_lines[$], int page_count);
      lines = image_lines;
      pages = page_count;
      decode();
    endfunction

    function bit line_bit(int line, int position);
      if (line >= pages * 4 || line >= lines.size()) begin
        return 1'b0;
      end
      return lines[line][position];
    endfunction

    function bit [31:0] stream_field(int start, int width);
      bit [31:0] value;
      value = '0;
      for (int i = 0; i < width; i++) begin
        value[i] = line_bit(2 + (start + i) / 256, (start + i) % 256);
      end
      if (value[width-1]) begin
        for (int i = width; i < 32; i++) begin
          value[i] = 1'b1;
        end
      end
      return value;
    endfunction

    function void decode();
      line_t header;
      line_t descriptor;
      int position;
      int lines_used;
      bit [31:0] acc[3];
      bit [31:0] delta;
      int width[3];

      header = lines.size() > 0 ? lines[0] : '0;
      descriptor = lines.size() > 1 ? lines[1] : '0;

      widths = header[11:0];
      wx = int'(header[3:0]) + 1;
      wy = int'(header[7:4]) + 1;
      wz = int'(header[11:8]) + 1;
      width[0] = wx;
      width[1] = wy;
      width[2] = wz;

      nv = int'(descriptor[5:0]) + 1;
      nt = int'(descriptor[13:6]) + 1;
      index_line = int'(descriptor[20:14]);
      shift = int'(descriptor[24:21]);
      base[0] = descriptor[63:32];
      base[1] = descriptor[95:64];
      base[2] = descriptor[127:96];

      // delta stream and accumulate
      position = 0;
      acc = base;
      for (int i = 0; i < nv; i++) begin
        for (int axis = 0; axis < 3; axis++) begin
          delta = stream_field(position, width[axis]);
          position += width[axis];
          acc[axis] = acc[axis] + delta;
        end
        vertex[i][23:0] = to_screen(acc[0], shift, 24)[23:0];
        vertex[i][47:24] = to_screen(acc[1], shift, 24)[23:0];
        vertex[i][63:48] = to_screen(acc[2], shift, 16)[15:0];
      end

      // index lines
      for (int t = 0; t < nt; t++) begin
        int line;
        int offset;
        line = index_line + t / TRIS_PER_LINE;
        offset = 18 * (t % TRIS_PER_LINE);
        for (int k = 0; k < 3; k++) begin
          for (int b = 0; b < 6; b++) begin
            corner[t][k][b] = line_bit(line, offset + 6 * k + b);
          end
        end
      end

      // an image read past its run or with an index past nv gives no defined output
      lines_used = index_line + (nt + TRIS_PER_LINE - 1) / TRIS_PER_LINE;
      fits = index_line >= 3 && lines_used <= pages * 4 && 2 + (position + 255) / 256 <= pages * 4;
      for (int t = 0; t < nt; t++) begin
        for (int k = 0; k < 3; k++) begin
          if (int'(corner[t][k]) >= nv) begin
            fits = 1'b0;
          end
        end
      end
    endfunction

    function prim_t assemble(int t, bit [15:0] tile, bit eot);
      prim_t prim;
      bit last;
      last = (t == nt - 1);
      prim = '0;
      prim[63:0] = vertex[corner[t][0]];
      prim[127:64] = vertex[corner[t][1]];
      prim[191:128] = vertex[corner[t][2]];
      prim[207:192] = tile;
      prim[208] = eot && last;
      prim[209] = last;
      return prim;
    endfunction

  endclass

  // residency: entries, counts and page allocation
  class residency_model;

    typedef struct {
      bit valid;
      bit [24:0] tag;
      int part;
      int base;
      int length;
      bit [11:0] widths;
      bit widths_valid;
      int count;
    } entry_t;

    entry_t entry[SETS][WAYS];
    bit used[PARTS][PAGES];
    int last_part;

    function new();
      reset();
    endfunction

    function void reset();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          entry[s][w].valid = 1'b0;
          entry[s][w].count = 0;
        end
      end
      for (int p = 0; p < PARTS; p++) begin
        for (int g = 0; g < PAGES; g++) begin
          used[p][g] = 1'b0;
        end
      end
      last_part = (FIRST_PART + PARTS - 1) % PARTS;
    endfunction

    function int lookup(bit [31:0] cid);
      int s;
      s = set_of(cid);
      for (int w = 0; w < WAYS; w++) begin
        if (entry[s][w].valid && entry[s][w].tag == tag_of(cid)) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int free_way(bit [31:0] cid);
      int s;
      s = set_of(cid);
      for (int w = 0; w < WAYS; w++) begin
        if (!entry[s][w].valid) begin
          return w;
        end
      end
      return -1;
    endfunction

    function int lowest_run(int part, int length);
      int run;
      run = 0;
      for (int g = 0; g < PAGES; g++) begin
        run = used[part][g] ? 0 : run + 1;
        if (run == length) begin
          return g - length + 1;
        end
      end
      return -1;
    endfunction

    // partition and base the allocator would choose, or -1
    function int choose(int length, output int base);
      for (int i = 1; i <= PARTS; i++) begin
        int part;
        part = (last_part + i) % PARTS;
        base = lowest_run(part, length);
        if (base >= 0) begin
          return part;
        end
      end
      base = -1;
      return -1;
    endfunction

    function bit placeable(bit [31:0] cid, int length);
      int base;
      return free_way(cid) >= 0 && choose(length, base) >= 0;
    endfunction

    // a miss: entry, partition, run and a count of 1 written together
    function bit place(bit [31:0] cid, int length, output int way, output int part, output int base);
      int s;
      s = set_of(cid);
      way = free_way(cid);
      part = -1;
      base = -1;
      if (way < 0) begin
        return 1'b0;
      end
      part = choose(length, base);
      if (part < 0) begin
        return 1'b0;
      end
      entry[s][way].valid = 1'b1;
      entry[s][way].tag = tag_of(cid);
      entry[s][way].part = part;
      entry[s][way].base = base;
      entry[s][way].length = length;
      entry[s][way].widths_valid = 1'b0;
      entry[s][way].count = 1;
      for (int g = base; g < base + length; g++) begin
        used[part][g] = 1'b1;
      end
      last_part = part;
      return 1'b1;
    endfunction

    function void hit(bit [31:0] cid, int way);
      entry[set_of(cid)][way].count++;
    endfunction

    function void header(bit [31:0] cid, int way, bit [11:0] widths);
      entry[set_of(cid)][way].widths = widths;
      entry[set_of(cid)][way].widths_valid = 1'b1;
    endfunction

    // returns 1 when the count reaches zero and the run is freed
    function bit release_entry(bit [31:0] cid, int way);
      int s;
      s = set_of(cid);
      if (!entry[s][way].valid || entry[s][way].count == 0) begin
        return 1'b0;
      end
      entry[s][way].count--;
      if (entry[s][way].count > 0) begin
        return 1'b0;
      end
      for (int g = entry[s][way].base; g < entry[s][way].base + entry[s][way].length; g++) begin
        used[entry[s][way].part][g] = 1'b0;
      end
      entry[s][way].valid = 1'b0;
      return 1'b1;
    endfunction

    function int free_pages(int part);
      int n;
      n = 0;
      for (int g = 0; g < PAGES; g++) begin
        n += used[part][g] ? 0 : 1;
      end
      return n;
    endfunction

  endclass

  // register file seen from the port
  class register_model;

    bit [31:0] quiet;
    bit [31:0] alternate;
    bit alternate_valid;
    int fetch_tags;

    function new(int tags);
      fetch_tags = tags;
      reg_reset();
    endfunction

    // QUIET belongs to the register-port reset and holds across core resets
    function void reg_reset();
      quiet = QUIET_RESET;
      alternate_valid = 1'b0;
    endfunction

    function bit mapped(bit [11:0] address);
      return address[1:0] == 2'b00 && address <= REG_STATUS;
    endfunction

    function void write(bit [11:0] address, bit [31:0] data);
      if (address == REG_QUIET) begin
        quiet = {16'd0, data[15:0]};
        alternate_valid = 1'b0;
      end
    endfunction

  endclass

endpackage
