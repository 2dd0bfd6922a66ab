module mcs_up_decode (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         head_valid,
    input  wire [19:0]  head,
    input  wire [4:0]   head_count_m1,
    input  wire [511:0] written,
    output wire         head_header_written,
    output wire [6:0]   start_last,
    input  wire         copy_hit,
    input  wire [11:0]  copy_widths,
    input  wire [1:0]   slot_busy,
    output wire         start,
    output reg          start_slot,
    output wire         desc_load,
    output reg          cur_slot,
    output wire [14:0]  desc_fields,
    output reg          read_done,
    output reg          read_done_slot,
    output wire         desc_req,
    output wire [8:0]   desc_req_line,
    input  wire         desc_grant,
    input  wire         desc_ret,
    input  wire         desc_ret_pair,
    output wire         delta_req,
    output wire [8:0]   delta_req_line,
    input  wire         delta_grant,
    input  wire         delta_ret,
    input  wire         delta_ret_pair,
    input  wire [255:0] pair0_rdata,
    input  wire [255:0] pair1_rdata,
    output reg          field_valid,
    output reg  [63:0]  field_window,
    output reg  [3:0]   field_x_at,
    output reg  [4:0]   field_y_at,
    output reg  [5:0]   field_z_at,
    output reg  [5:0]   sign_x_at,
    output reg  [5:0]   sign_y_at,
    output reg  [5:0]   sign_z_at,
    output reg  [11:0]  field_widths,
    output reg  [12:0]  field_tag,
    output reg  [95:0]  base_xyz
);

    wire [6:0]  head_base = head[6:0];

    // lines of the head's base page
    assign head_header_written = written[{head_base, 2'b00}];
    wire head_desc_written = written[{head_base, 2'b01}];
    wire head_delta_written = written[{head_base, 2'b10}];
    assign start_last = head_base + {2'b00, head_count_m1};

    reg         early_ok;
    reg         early_back;
    reg  [11:0] early_widths;

    // widths from the command, from a header line read while the command waited, or from the copy of
    // the header taken as it was filled
    wire        head_wv = head[7] | early_ok | copy_hit;
    wire [11:0] head_known = early_ok ? early_widths : copy_widths;
    wire [11:0] head_widths = head[7] ? head[19:8] : head_known;

    reg         active;
    reg  [6:0]  cur_base;
    reg  [6:0]  cur_last;

    reg         desc_pending;
    reg         desc_header;
    reg  [8:0]  desc_line;
    reg         header_back;

    reg  [11:0] widths;
    reg         widths_ok;
    reg  [5:0]  vertex_bits;
    reg  [4:0]  y_offset;
    reg  [5:0]  z_offset;
    reg  [4:0]  y_sign;
    reg  [5:0]  z_sign;

    reg  [5:0]  nv_m1;
    reg  [3:0]  shift;
    reg         desc_ok;
    reg  [11:0] last_pos;
    reg         last_ok;

    reg         delta_active;
    reg  [3:0]  delta_count;
    reg  [8:0]  delta_line;

    reg  [255:0] line0;
    reg  [255:0] line1;
    reg  [255:0] line2;
    reg  [1:0]  line_count;

    reg  [7:0]  offset;
    reg  [5:0]  vertex_index;

    // command start
    assign start = head_valid & !slot_busy[start_slot] & !active;

    wire [6:0] base_now = start ? head_base : cur_base;

    always @(posedge clk) begin
        if (rst) begin
            start_slot <= 1'b0;
            cur_slot <= 1'b0;
        end else if (start) begin
            start_slot <= !start_slot;
            cur_slot <= start_slot;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            cur_base <= head_base;
            cur_last <= start_last;
        end
    end

    // header and descriptor reads
    // a waiting command without widths has its header read while the decoder is busy, which saves that
    // read when it starts
    wire own_req = start | desc_pending;
    wire early_req = head_valid & !head_wv & !early_back & !own_req;

    // header and descriptor lie on the base page, so they always wait for their fill
    wire desc_written = desc_pending ? written[desc_line] : (head_wv ? head_desc_written : head_header_written);

    assign desc_req = (own_req | early_req) & desc_written;
    assign desc_req_line = desc_pending ? desc_line : {head_base, 1'b0, head_wv};
    wire desc_req_hdr = start ? !head_wv : desc_header;

    always @(posedge clk) begin
        if (rst) begin
            desc_pending <= 1'b0;
        end else if (own_req & desc_grant) begin
            desc_pending <= desc_req_hdr;
        end else if (start) begin
            desc_pending <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (own_req & desc_grant) begin
            desc_line <= {base_now, 2'b01};
            desc_header <= 1'b0;
        end else if (start) begin
            desc_line <= desc_req_line;
            desc_header <= desc_req_hdr;
        end
        header_back <= desc_req_hdr;
    end

    wire [24:0] desc_data = desc_ret_pair ? pair1_rdata[24:0] : pair0_rdata[24:0];
    wire [95:0] desc_base = desc_ret_pair ? pair1_rdata[127:32] : pair0_rdata[127:32];
    wire early_load = desc_ret & early_back;
    wire hdr_load = desc_ret & header_back & !early_back;
    assign desc_load = desc_ret & !header_back & !early_back;
    assign desc_fields = desc_data[20:6];

    // header read ahead
    always @(posedge clk) begin
        if (rst) begin
            early_back <= 1'b0;
            early_ok <= 1'b0;
        end else begin
            early_back <= early_req & desc_grant;
            if (start) begin
                early_ok <= 1'b0;
            end else if (early_load) begin
                early_ok <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (early_load) begin
            early_widths <= desc_data[11:0];
        end
    end

    // field widths and the constants derived from them
    always @(posedge clk) begin
        if (rst) begin
            widths_ok <= 1'b0;
        end else if (start) begin
            widths_ok <= head_wv;
        end else if (hdr_load) begin
            widths_ok <= 1'b1;
        end
    end

    wire [11:0] widths_next = start ? head_widths : desc_data[11:0];
    wire [4:0] wx = {1'b0, widths_next[3:0]} + 5'd1;
    wire [4:0] wy = {1'b0, widths_next[7:4]} + 5'd1;
    wire [4:0] wz = {1'b0, widths_next[11:8]} + 5'd1;

    always @(posedge clk) begin
        if (start | hdr_load) begin
            widths <= widths_next;
            y_offset <= wx;
            z_offset <= {1'b0, wx} + {1'b0, wy};
            y_sign <= wx + {1'b0, widths_next[7:4]};
            vertex_bits <= {1'b0, wx} + {1'b0, wy} + {1'b0, wz};
            z_sign <= {1'b0, wx} + {1'b0, wy} + {2'b0, widths_next[11:8]};
        end
    end

    // descriptor
    wire base_clk;

    mcs_clk_gate u_base_gate (
        .clk         (clk),
        .enable      (desc_load),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always @(posedge base_clk) begin
        base_xyz <= desc_base;
    end

    always @(posedge clk) begin
        if (desc_load) begin
            nv_m1 <= desc_data[5:0];
            shift <= desc_data[24:21];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            desc_ok <= 1'b0;
        end else if (start) begin
            desc_ok <= 1'b0;
        end else if (desc_load) begin
            desc_ok <= 1'b1;
        end
    end

    // last delta bit, counted from line 2
    wire [11:0] last_bit = nv_m1 * vertex_bits + {6'd0, z_sign};

    always @(posedge clk) begin
        if (rst) begin
            last_ok <= 1'b0;
        end else if (start) begin
            last_ok <= 1'b0;
        end else if (desc_ok & widths_ok) begin
            last_ok <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (desc_ok & widths_ok & !last_ok) begin
            last_pos <= last_bit;
        end
    end

    // vertex sequencing
    // vertex 0 may start from the descriptor and delta line as they arrive, which saves a cycle of latency
    wire [5:0] nv_m1_now = desc_ok ? nv_m1 : desc_data[5:0];
    wire [3:0] shift_now = desc_ok ? shift : desc_data[24:21];
    wire first_vertex = (vertex_index == 6'd0);
    wire line_here = (line_count != 2'd0) | (first_vertex & delta_ret);
    wire [8:0] sum = {1'b0, offset} + {3'd0, vertex_bits};
    wire wraps = sum[8];
    wire need_high = wraps & (sum[7:0] != 8'd0);
    wire last_vertex = (vertex_index == nv_m1_now);
    wire go = active & (desc_ok | desc_load) & widths_ok & line_here & (!need_high | (line_count[1] != 1'b0));
    wire finish = go & last_vertex;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
        end else if (start) begin
            active <= 1'b1;
        end else if (finish) begin
            active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            offset <= 8'd0;
            vertex_index <= 6'd0;
        end else if (go) begin
            offset <= sum[7:0];
            vertex_index <= vertex_index + 6'd1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            read_done <= 1'b0;
        end else begin
            read_done <= finish;
        end
    end

    always @(posedge clk) begin
        read_done_slot <= cur_slot;
    end

    // delta line fetch
    wire [2:0] lines_used = {1'b0, line_count} + {2'd0, delta_ret};
    wire delta_allowed = (delta_count == 4'd0) | (last_ok & ({delta_count, 8'd0} <= last_pos));

    // a delta line past the run's last page, from a malformed image, is read without waiting
    wire delta_in_run = (delta_line[8:2] >= cur_base) & (delta_line[8:2] <= cur_last);
    wire delta_written = start ? head_delta_written : (written[delta_line] | !delta_in_run);

    assign delta_req = (start | (delta_active & delta_allowed & (lines_used < 3'd3))) & delta_written;
    assign delta_req_line = start ? {head_base, 2'b10} : delta_line;

    always @(posedge clk) begin
        if (rst) begin
            delta_active <= 1'b0;
        end else if (start) begin
            delta_active <= 1'b1;
        end else if (finish) begin
            delta_active <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            delta_count <= {3'd0, delta_grant};
        end else if (delta_req & delta_grant) begin
            delta_count <= delta_count + 4'd1;
        end
    end

    always @(posedge clk) begin
        if (delta_req & delta_grant) begin
            delta_line <= delta_req_line + 9'd1;
        end else if (start) begin
            delta_line <= delta_req_line;
        end
    end

    // window of three lines, line0 holds the line with the next field
    wire [255:0] delta_data = delta_ret_pair ? pair1_rdata : pair0_rdata;
    wire pop = go & wraps & !last_vertex;
    wire [1:0] level = line_count - {1'b0, pop};

    wire line0_shift = pop & (line_count >= 2'd2);
    wire line1_shift = pop & (line_count == 2'd3);
    wire line0_load = line0_shift | (delta_ret & (level == 2'd0));
    wire line1_load = line1_shift | (delta_ret & (level == 2'd1));
    wire line2_load = delta_ret & (level == 2'd2);

    wire line0_clk;
    wire line1_clk;
    wire line2_clk;

    mcs_clk_gate u_line0_gate (
        .clk         (clk),
        .enable      (line0_load),
        .test_enable (scan_en),
        .gated_clk   (line0_clk)
    );

    mcs_clk_gate u_line1_gate (
        .clk         (clk),
        .enable      (line1_load),
        .test_enable (scan_en),
        .gated_clk   (line1_clk)
    );

    mcs_clk_gate u_line2_gate (
        .clk         (clk),
        .enable      (line2_load),
        .test_enable (scan_en),
        .gated_clk   (line2_clk)
    );

    always @(posedge line0_clk) begin
        line0 <= line0_shift ? line1 : delta_data;
    end

    always @(posedge line1_clk) begin
        line1 <= line1_shift ? line2 : delta_data;
    end

    always @(posedge line2_clk) begin
        line2 <= delta_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            line_count <= 2'd0;
        end else if (finish) begin
            line_count <= 2'd0;
        end else begin
            line_count <= level + {1'b0, delta_ret};
        end
    end

    // coarse field select on 16-bit steps
    wire [511:0] window = {line1, line0};
    wire [3:0] fine = offset[3:0];

    always @(posedge clk) begin
        if (rst) begin
            field_valid <= 1'b0;
        end else begin
            field_valid <= go;
        end
    end

    always @(posedge clk) begin
        if (go) begin
            field_window <= (line_count == 2'd0) ? delta_data[63:0] : window[{1'b0, offset[7:4], 4'd0} +: 64];
            field_x_at <= fine;
            field_y_at <= {1'b0, fine} + y_offset;
            field_z_at <= {2'd0, fine} + z_offset;
            sign_x_at <= {2'd0, fine} + {2'd0, widths[3:0]};
            sign_y_at <= {2'd0, fine} + {1'b0, y_sign};
            sign_z_at <= {2'd0, fine} + z_sign;
            field_widths <= widths;
            field_tag <= {cur_slot, vertex_index, first_vertex, last_vertex, shift_now};
        end
    end

endmodule
