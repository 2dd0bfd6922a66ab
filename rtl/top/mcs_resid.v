module mcs_resid (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         cand_valid,
    input  wire         cand_head,
    input  wire [24:0]  cand_tag,
    input  wire [6:0]   cand_set,
    input  wire [15:0]  cand_tile,
    input  wire [4:0]   cand_count_m1,
    input  wire         cand_eot,
    output wire         ref_request,
    output wire         ref_pop,
    output wire         ref_rewind,

    input  wire         rel_pending,
    input  wire [7:0]   rel_pending_entry,
    output wire         rel_take,

    input  wire         hdr_pending,
    input  wire         hdr_backlog,
    input  wire         hdr_conflict,
    input  wire [7:0]   hdr_pending_entry,
    input  wire [11:0]  hdr_pending_widths,
    output wire         hdr_take,

    output wire         resid0_ren,
    output wire [6:0]   resid0_raddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  resid0_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         resid0_wen,
    output wire [6:0]   resid0_waddr,
    output wire [63:0]  resid0_wdata,

    output wire         resid1_ren,
    output wire [6:0]   resid1_raddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  resid1_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         resid1_wen,
    output wire [6:0]   resid1_waddr,
    output wire [63:0]  resid1_wdata,

    output wire         search_start,
    output wire [4:0]   search_count_m1,
    input  wire         search_done,
    input  wire         search_found,
    input  wire [1:0]   search_part,
    input  wire [6:0]   search_base,
    output wire         commit,
    output wire         free_valid,
    output wire [1:0]   free_part,
    output wire [6:0]   free_base,
    output wire [4:0]   free_count_m1,
    output wire [7:0]   free_entry,

    input  wire         laq_room,
    output wire         laq_push,
    output wire [63:0]  laq_push_data,

    input  wire         fq_ready,
    output wire         fq_push,
    output wire [31:0]  fq_page,
    output wire [1:0]   fq_part,
    output wire [6:0]   fq_base,
    output wire [4:0]   fq_count_m1,
    output wire [7:0]   fq_entry,

    output wire         miss
);

    localparam OP_RELEASE = 2'd0;
    localparam OP_HEADER = 2'd1;
    localparam OP_LOOKUP = 2'd2;
    localparam OP_PLACE = 2'd3;

    localparam HEAD_NORMAL = 2'd0;
    localparam HEAD_WAIT = 2'd1;
    localparam HEAD_SEARCH = 2'd2;
    localparam HEAD_PLACE = 2'd3;

    // entry: [24:0] tag, [26:25] partition, [33:27] base page, [38:34] count-1,
    // [50:39] field widths, [51] widths valid, [59:52] references

    reg  [127:0] valid_way0;
    reg  [127:0] valid_way1;

    reg  [1:0]   head_state;
    reg          wait_wake;
    reg          wait_count;
    reg          wait_laq;
    reg          wait_fq;
    reg          wake;

    reg          s1_valid;
    reg  [1:0]   s1_op;
    reg  [6:0]   s1_set;
    reg          s1_way;
    reg  [24:0]  s1_tag;
    reg  [15:0]  s1_tile;
    reg  [4:0]   s1_count_m1;
    reg          s1_eot;
    reg  [11:0]  s1_widths;

    reg          s2_valid;
    reg  [1:0]   s2_op;
    reg  [6:0]   s2_set;
    reg          s2_way;
    reg  [24:0]  s2_tag;
    reg  [15:0]  s2_tile;
    reg  [4:0]   s2_count_m1;
    reg          s2_eot;
    reg  [11:0]  s2_widths;
    reg          s2_bypass;
    reg          s2_valid0;
    reg          s2_valid1;

    reg  [59:0]  bypass_write0;
    reg  [59:0]  bypass_write1;
    reg  [7:0]   bypass_count0;
    reg  [7:0]   bypass_count1;
    reg          bypass_wen0;
    reg          bypass_wen1;
    reg          bypass_valid0;
    reg          bypass_valid1;

    wire         ref_issue;
    wire         retry_ok;
    wire         lookup_allowed;
    wire         issue_place;
    wire         pick_release;
    wire         pick_header;
    wire         pick_lookup;
    wire         s1_bypass;
    wire         s1_lookup;

    wire [59:0]  bypass_entry0;
    wire [59:0]  bypass_entry1;
    wire [59:0]  entry0;
    wire [59:0]  entry1;
    wire         way0_valid;
    wire         way1_valid;
    wire         is_release;
    wire         is_header;
    wire         is_lookup;
    wire         is_place;
    wire         is_new;
    wire         op_lookup;
    wire         op_release;
    wire         op_header;
    wire         op_place;
    wire         header0;
    wire         header1;
    wire         hit0;
    wire         hit1;
    wire         hit;
    wire [26:0]  hit_fields;
    wire [6:0]   hit_end;
    wire [6:0]   end0;
    wire [6:0]   end1;
    wire         hit_count_full;
    wire         free_way_any;
    wire         free_way;
    wire         lookup_take;
    wire         lookup_miss;
    wire         lookup_refuse;
    wire         place_take;
    wire         place_refuse;
    wire         refuse;
    wire         squash;
    wire         refuse_count;
    wire         refuse_way;
    wire         refuse_fq;
    wire [13:0]  target_run;
    wire         target_valid;
    wire [7:0]   target_count;
    wire         release_go;
    wire         release_last;
    wire         header_go;
    wire [7:0]   count_next0;
    wire [7:0]   count_next1;
    wire [59:0]  placed_entry;
    wire [59:0]  write_entry0;
    wire [59:0]  write_entry1;
    wire         mark0;
    wire         mark1;
    wire         clear0;
    wire         clear1;
    wire         way0_valid_next;
    wire         way1_valid_next;
    wire [1:0]   push_part;
    wire [6:0]   push_base;
    wire [4:0]   push_count_m1;
    wire         push_widths_valid;
    wire [11:0]  push_widths;
    wire         push_way;
    wire [6:0]   place_end;
    wire [6:0]   push_end;
    wire         wake_set;
    wire         wake_clear;

    // issue arbitration
    assign retry_ok = (!wait_wake | wake) & (!wait_laq | laq_room) & (!wait_fq | fq_ready);
    assign lookup_allowed = cand_valid & ((head_state == HEAD_NORMAL) | (head_state == HEAD_PLACE) | ((head_state == HEAD_WAIT) & cand_head & retry_ok));
    assign issue_place = (head_state == HEAD_PLACE) & cand_head;

    // priority: release, header write, reference, with header writes first once two are queued
    // a release also waits for a queued header write to its entry, which must not land on the entry's next owner
    assign pick_release = rel_pending & !hdr_backlog & !hdr_conflict;
    assign pick_header = hdr_pending & !pick_release;
    assign pick_lookup = lookup_allowed & !rel_pending & !hdr_pending;

    assign rel_take = pick_release;
    assign hdr_take = pick_header;
    assign ref_issue = pick_lookup & !squash;
    assign ref_request = pick_lookup;

    // stage 1, read
    always @(posedge clk_core) begin
        if (rst) begin
            s1_valid <= 1'b0;
        end else begin
            s1_valid <= pick_release | pick_header | ref_issue;
        end
    end

    always @(posedge clk_core) begin
        if (pick_release) begin
            s1_op <= OP_RELEASE;
            s1_set <= rel_pending_entry[6:0];
            s1_way <= rel_pending_entry[7];
        end else if (pick_header) begin
            s1_op <= OP_HEADER;
            s1_set <= hdr_pending_entry[6:0];
            s1_way <= hdr_pending_entry[7];
            s1_widths <= hdr_pending_widths;
        end else if (pick_lookup) begin
            s1_op <= issue_place ? OP_PLACE : OP_LOOKUP;
            s1_set <= cand_set;
            s1_tag <= cand_tag;
            s1_tile <= cand_tile;
            s1_count_m1 <= cand_count_m1;
            s1_eot <= cand_eot;
        end
    end

    // the set in stage 2 is written at the edge that latches this read, so take its result instead
    assign s1_bypass = s2_valid & (s2_set == s1_set);
    assign s1_lookup = s1_op[1];

    assign resid0_ren = s1_valid & !s1_bypass;
    assign resid0_raddr = s1_set;
    assign resid1_ren = s1_valid & !s1_bypass;
    assign resid1_raddr = s1_set;

    always @(posedge clk_core) begin
        if (rst) begin
            s2_valid <= 1'b0;
        end else begin
            s2_valid <= s1_valid & !(squash & s1_lookup);
        end
    end

    always @(posedge clk_core) begin
        s2_op <= s1_op;
        s2_set <= s1_set;
        s2_way <= s1_way;
        s2_tag <= s1_tag;
        s2_tile <= s1_tile;
        s2_count_m1 <= s1_count_m1;
        s2_eot <= s1_eot;
        s2_widths <= s1_widths;
        s2_bypass <= s1_bypass;
        s2_valid0 <= valid_way0[s1_set];
        s2_valid1 <= valid_way1[s1_set];
    end

    // stage 2, compare and update
    assign bypass_entry0 = {bypass_wen0 ? bypass_write0[59:52] : bypass_count0, bypass_write0[51:0]};
    assign bypass_entry1 = {bypass_wen1 ? bypass_write1[59:52] : bypass_count1, bypass_write1[51:0]};
    assign entry0 = s2_bypass ? bypass_entry0 : resid0_rdata[59:0];
    assign entry1 = s2_bypass ? bypass_entry1 : resid1_rdata[59:0];
    assign way0_valid = s2_bypass ? bypass_valid0 : s2_valid0;
    assign way1_valid = s2_bypass ? bypass_valid1 : s2_valid1;

    assign is_release = s2_valid & (s2_op == OP_RELEASE);
    assign is_header = s2_valid & (s2_op == OP_HEADER);
    assign is_lookup = s2_valid & (s2_op == OP_LOOKUP);
    assign is_place = s2_valid & (s2_op == OP_PLACE);
    assign is_new = (is_lookup & !hit) | is_place;
    assign op_lookup = (s2_op == OP_LOOKUP);
    assign op_release = (s2_op == OP_RELEASE);
    assign op_header = (s2_op == OP_HEADER);
    assign op_place = (s2_op == OP_PLACE);

    assign hit0 = way0_valid & (entry0[24:0] == s2_tag);
    assign hit1 = way1_valid & (entry1[24:0] == s2_tag);
    assign hit = hit0 | hit1;
    assign hit_fields = hit1 ? entry1[51:25] : entry0[51:25];
    assign hit_count_full = hit1 ? (&entry1[59:52]) : (&entry0[59:52]);
    assign end0 = entry0[33:27] + {2'b00, entry0[38:34]};
    assign end1 = entry1[33:27] + {2'b00, entry1[38:34]};
    assign hit_end = hit1 ? end1 : end0;
    assign free_way_any = !way0_valid | !way1_valid;
    assign free_way = way0_valid;

    // outcome of a reference
    assign lookup_take = is_lookup & hit & !hit_count_full & laq_room;
    assign lookup_miss = is_lookup & !hit & free_way_any & laq_room & fq_ready;
    assign lookup_refuse = is_lookup & !lookup_take & !lookup_miss;
    assign place_take = is_place & free_way_any & laq_room & fq_ready;
    assign place_refuse = is_place & !place_take;
    assign refuse = lookup_refuse | place_refuse;

    // a reference that does not leave the queue takes the younger one in stage 1 back with it
    assign squash = refuse | lookup_miss;

    assign refuse_count = is_lookup & hit & hit_count_full;
    assign refuse_way = is_new & !free_way_any;
    assign refuse_fq = is_new & !fq_ready;

    // release and header write
    assign target_run = s2_way ? entry1[38:25] : entry0[38:25];
    assign target_valid = s2_way ? way1_valid : way0_valid;
    assign target_count = s2_way ? entry1[59:52] : entry0[59:52];
    assign release_go = is_release & target_valid & (target_count != 8'd0);
    assign release_last = release_go & (target_count == 8'd1);
    assign header_go = is_header & target_valid;

    // write back, each bank from its own word
    assign count_next0 = op_lookup ? (entry0[59:52] + 8'd1) : (op_release ? (entry0[59:52] - 8'd1) : entry0[59:52]);
    assign count_next1 = op_lookup ? (entry1[59:52] + 8'd1) : (op_release ? (entry1[59:52] - 8'd1) : entry1[59:52]);
    assign placed_entry = {8'd1, 1'b0, 12'd0, s2_count_m1, search_base, search_part, s2_tag};
    assign header0 = op_header & !s2_way;
    assign header1 = op_header & s2_way;
    assign write_entry0 = (op_place & !free_way) ? placed_entry : {count_next0, header0 | entry0[51], header0 ? s2_widths : entry0[50:39], entry0[38:0]};
    assign write_entry1 = (op_place & free_way) ? placed_entry : {count_next1, header1 | entry1[51], header1 ? s2_widths : entry1[50:39], entry1[38:0]};

    assign resid0_wen = (lookup_take & hit0) | (place_take & !free_way) | ((release_go | header_go) & !s2_way);
    assign resid0_waddr = s2_set;
    assign resid0_wdata = {4'd0, write_entry0};
    assign resid1_wen = (lookup_take & hit1) | (place_take & free_way) | ((release_go | header_go) & s2_way);
    assign resid1_waddr = s2_set;
    assign resid1_wdata = {4'd0, write_entry1};

    // valid flops
    assign mark0 = place_take & !free_way;
    assign mark1 = place_take & free_way;
    assign clear0 = release_last & !s2_way;
    assign clear1 = release_last & s2_way;
    assign way0_valid_next = (way0_valid | mark0) & !clear0;
    assign way1_valid_next = (way1_valid | mark1) & !clear1;

    always @(posedge clk_core) begin
        if (rst) begin
            valid_way0 <= 128'd0;
            valid_way1 <= 128'd0;
        end else begin
            if (mark0 | clear0) begin
                valid_way0[s2_set] <= mark0;
            end
            if (mark1 | clear1) begin
                valid_way1[s2_set] <= mark1;
            end
        end
    end

    // result of stage 2 for the next read of the same set
    // the write enable is late, so the word and the old count are kept and chosen a cycle later
    always @(posedge clk_core) begin
        bypass_write0 <= write_entry0;
        bypass_write1 <= write_entry1;
        bypass_count0 <= entry0[59:52];
        bypass_count1 <= entry1[59:52];
        bypass_wen0 <= resid0_wen;
        bypass_wen1 <= resid1_wen;
        bypass_valid0 <= way0_valid_next;
        bypass_valid1 <= way1_valid_next;
    end

    // lookahead entry
    assign push_part = is_place ? search_part : hit_fields[1:0];
    assign push_base = is_place ? search_base : hit_fields[8:2];
    assign push_count_m1 = is_place ? s2_count_m1 : hit_fields[13:9];
    assign push_widths_valid = !is_place & hit_fields[26];
    assign push_widths = is_place ? 12'd0 : hit_fields[25:14];
    assign push_way = is_place ? free_way : hit1;
    assign place_end = search_base + {2'b00, s2_count_m1};
    assign push_end = is_place ? place_end : hit_end;

    assign laq_push = lookup_take | place_take;
    assign laq_push_data = {5'd0, push_end, push_part, push_way, s2_set, s2_eot, s2_tile, push_widths, push_widths_valid, push_count_m1, push_base};

    // new allocation
    assign fq_push = place_take;
    assign fq_page = {s2_tag, s2_set ^ s2_tag[6:0]};
    assign fq_part = search_part;
    assign fq_base = search_base;
    assign fq_count_m1 = s2_count_m1;
    assign fq_entry = {free_way, s2_set};

    assign miss = place_take;
    assign commit = place_take;
    assign search_start = lookup_miss;
    assign search_count_m1 = s2_count_m1;

    assign free_valid = release_last;
    assign free_part = target_run[1:0];
    assign free_base = target_run[8:2];
    assign free_count_m1 = target_run[13:9];
    assign free_entry = {s2_way, s2_set};

    assign ref_pop = lookup_take | place_take;
    assign ref_rewind = squash;

    // head of the input queue
    always @(posedge clk_core) begin
        if (rst) begin
            head_state <= HEAD_NORMAL;
        end else if (lookup_miss) begin
            head_state <= HEAD_SEARCH;
        end else if (refuse) begin
            head_state <= HEAD_WAIT;
        end else if (place_take) begin
            head_state <= HEAD_NORMAL;
        end else if ((head_state == HEAD_SEARCH) & search_done) begin
            head_state <= search_found ? HEAD_PLACE : HEAD_WAIT;
        end else if ((head_state == HEAD_WAIT) & ref_issue) begin
            head_state <= HEAD_NORMAL;
        end
    end

    always @(posedge clk_core) begin
        if (rst) begin
            wait_wake <= 1'b0;
            wait_count <= 1'b0;
            wait_laq <= 1'b0;
            wait_fq <= 1'b0;
        end else if (refuse) begin
            wait_wake <= refuse_count | refuse_way;
            wait_count <= refuse_count;
            wait_laq <= !laq_room;
            wait_fq <= refuse_fq;
        end else if ((head_state == HEAD_SEARCH) & search_done & !search_found) begin
            wait_wake <= 1'b1;
            wait_count <= 1'b0;
            wait_laq <= 1'b0;
            wait_fq <= 1'b0;
        end
    end

    // wake flag
    // a reference refused at count 255 waits for any release, since only a decrement lets it in
    assign wake_set = release_go & (release_last | wait_count);
    assign wake_clear = ref_issue & cand_head;

    always @(posedge clk_core) begin
        if (rst) begin
            wake <= 1'b0;
        end else if (wake_set) begin
            wake <= 1'b1;
        end else if (wake_clear) begin
            wake <= 1'b0;
        end
    end

endmodule
