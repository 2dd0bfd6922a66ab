module mcs_prefetch #(
    parameter FETCH_TAGS = 32
) (
    input  wire         clk_core,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         quiet,

    output reg          fq_ready,
    input  wire         fq_push,
    input  wire [31:0]  fq_page,
    input  wire [1:0]   fq_part,
    input  wire [6:0]   fq_base,
    input  wire [4:0]   fq_count_m1,
    input  wire [7:0]   fq_entry,

    output reg          fetch_valid,
    input  wire         fetch_ready,
    output wire [63:0]  fetch_data,

    input  wire         lookup_valid,
    input  wire [5:0]   lookup_tag,
    output wire         lookup_hit,
    output wire [1:0]   lookup_part,
    output wire [8:0]   lookup_line,
    output wire [7:0]   lookup_entry,
    output wire         lookup_first,
    output wire         lookup_known,

    input  wire         cluster_freed,
    input  wire [7:0]   cluster_freed_entry,

    output reg  [6:0]   tags_busy
);

    integer i;

    // allocation queue
    wire [215:0] queue_word;
    reg  [1:0]   queue_wr;
    reg  [1:0]   queue_rd;
    reg  [2:0]   queue_used;
    reg  [53:0]  queue_head;
    reg  [3:0]   queue_cancel;

    // allocation being issued
    reg        cur_valid;
    reg [31:0] cur_addr;
    reg [1:0]  cur_part;
    reg [6:0]  cur_page;
    reg [4:0]  cur_left;
    reg [7:0]  cur_entry;
    reg        cur_first;
    reg        cur_cancel;

    // cluster freed in the previous cycle
    reg        freed_q;
    reg [7:0]  freed_entry_q;

    // tag table
    reg  [FETCH_TAGS-1:0]    tag_busy;
    reg  [FETCH_TAGS-1:0]    tag_live;
    reg  [FETCH_TAGS-1:0]    tag_orphan;
    reg  [FETCH_TAGS-1:0]    orphan_now;
    reg  [1:0]               tag_beat [0:FETCH_TAGS-1];
    wire [FETCH_TAGS*18-1:0] tag_word;

    // request register
    reg [31:0] request_addr;
    reg [5:0]  request_tag;

    wire                  queue_push;
    wire                  queue_pop;
    wire                  queue_any;
    wire [2:0]            queue_used_next;
    wire [FETCH_TAGS-1:0] free_vec;
    wire [FETCH_TAGS-1:0] free_low;
    wire                  free_any;
    reg  [5:0]            free_tag;
    wire                  can_issue;
    wire                  out_free;
    wire                  issue;
    wire                  cur_done;
    wire                  cur_load;
    wire                  cur_drop;
    wire                  head_freed;
    wire                  hit_drop;
    reg  [FETCH_TAGS-1:0] hit_vec;
    reg  [17:0]           hit_word;
    reg  [1:0]            hit_beat;
    wire                  hit_last;
    wire                  release_tag;
    wire                  request_clk;

    // a cluster freed with pages still to come keeps its tags until their beats return, and those
    // beats are dropped, so that none lands in a run that is free or given to the next cluster
    always @(posedge clk_core) begin
        if (rst) begin
            freed_q <= 1'b0;
        end else begin
            freed_q <= cluster_freed;
        end
    end

    always @(posedge clk_core) begin
        if (cluster_freed) begin
            freed_entry_q <= cluster_freed_entry;
        end
    end

    // queue control
    assign queue_push = fq_push & fq_ready;
    assign queue_any = queue_used != 3'd0;
    assign queue_pop = cur_load;
    assign queue_used_next = queue_used + {2'd0, queue_push} - {2'd0, queue_pop};

    always @(posedge clk_core) begin
        if (rst) begin
            queue_wr <= 2'd0;
            queue_rd <= 2'd0;
            queue_used <= 3'd0;
            fq_ready <= 1'b0;
        end else begin
            if (queue_push) begin
                queue_wr <= queue_wr + 2'd1;
            end
            if (queue_pop) begin
                queue_rd <= queue_rd + 2'd1;
            end
            queue_used <= queue_used_next;
            fq_ready <= !queue_used_next[2];
        end
    end

    genvar g;

    generate
        for (g = 0; g < 4; g = g + 1) begin : queue
            wire       entry_clk;
            reg [53:0] word;

            mcs_clk_gate u_gate (
                .clk         (clk_core),
                .enable      (queue_push & (queue_wr == g)),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {fq_page, fq_part, fq_base, fq_count_m1, fq_entry};
            end

            assign queue_word[g*54 +: 54] = word;

            // an allocation of a freed cluster that is still queued is dropped when it is reached
            always @(posedge clk_core) begin
                if (queue_push & (queue_wr == g)) begin
                    queue_cancel[g] <= 1'b0;
                end else if (freed_q & (word[7:0] == freed_entry_q)) begin
                    queue_cancel[g] <= 1'b1;
                end
            end
        end
    endgenerate

    always @(*) begin
        case (queue_rd)
            2'd0: queue_head = queue_word[53:0];
            2'd1: queue_head = queue_word[107:54];
            2'd2: queue_head = queue_word[161:108];
            default: queue_head = queue_word[215:162];
        endcase
    end

    // lowest free tag
    assign free_vec = ~tag_busy;
    assign free_low = free_vec & (~free_vec + 1'b1);
    assign free_any = |free_vec;

    always @(*) begin
        free_tag = 6'd0;
        for (i = 0; i < FETCH_TAGS; i = i + 1) begin
            if (free_low[i]) begin
                free_tag = free_tag | i[5:0];
            end
        end
    end

    // issue decision
    // the rest of a freed cluster's allocation is dropped without a request
    assign cur_drop = cur_valid & (cur_cancel | (freed_q & (cur_entry == freed_entry_q)));
    assign can_issue = cur_valid & !cur_drop & free_any & !quiet;
    assign out_free = !fetch_valid | fetch_ready;
    assign issue = can_issue & out_free;
    assign cur_done = (issue & (cur_left == 5'd0)) | cur_drop;
    assign cur_load = (!cur_valid | cur_done) & queue_any;
    assign head_freed = queue_cancel[queue_rd] | (freed_q & (queue_head[7:0] == freed_entry_q));

    always @(posedge clk_core) begin
        if (rst) begin
            cur_valid <= 1'b0;
            cur_left <= 5'd0;
        end else if (cur_load) begin
            cur_valid <= 1'b1;
            cur_left <= queue_head[12:8];
        end else if (cur_done) begin
            cur_valid <= 1'b0;
        end else if (issue) begin
            cur_left <= cur_left - 5'd1;
        end
    end

    always @(posedge clk_core) begin
        if (cur_load) begin
            cur_addr <= queue_head[53:22];
            cur_part <= queue_head[21:20];
            cur_page <= queue_head[19:13];
            cur_entry <= queue_head[7:0];
            cur_first <= 1'b1;
            cur_cancel <= head_freed;
        end else if (issue) begin
            cur_addr <= cur_addr + 32'd1;
            cur_page <= cur_page + 7'd1;
            cur_first <= 1'b0;
        end
    end

    // request register
    always @(posedge clk_core) begin
        if (rst) begin
            fetch_valid <= 1'b0;
        end else if (out_free) begin
            fetch_valid <= can_issue;
        end
    end

    mcs_clk_gate u_request_gate (
        .clk         (clk_core),
        .enable      (issue),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        request_addr <= cur_addr;
        request_tag <= free_tag;
    end

    assign fetch_data = {26'd0, request_tag, request_addr};

    // tag lookup for the fill router
    always @(*) begin
        hit_vec = {FETCH_TAGS{1'b0}};
        hit_word = 18'd0;
        hit_beat = 2'd0;
        for (i = 0; i < FETCH_TAGS; i = i + 1) begin
            hit_vec[i] = lookup_valid & tag_live[i] & (lookup_tag == i[5:0]);
            if (hit_vec[i]) begin
                hit_word = hit_word | tag_word[i*18 +: 18];
                hit_beat = hit_beat | tag_beat[i];
            end
        end
    end

    // beats of a freed cluster's tags are dropped, and only beats of no outstanding tag are counted
    always @(*) begin
        for (i = 0; i < FETCH_TAGS; i = i + 1) begin
            orphan_now[i] = freed_q & tag_busy[i] & (tag_word[i*18+1 +: 8] == freed_entry_q);
        end
    end

    assign hit_drop = |(hit_vec & (tag_orphan | orphan_now));
    assign lookup_known = |hit_vec;
    assign lookup_hit = lookup_known & !hit_drop;
    assign lookup_part = hit_word[17:16];
    assign lookup_line = {hit_word[15:9], hit_beat};
    assign lookup_entry = hit_word[8:1];
    assign lookup_first = hit_word[0];
    assign hit_last = hit_beat == 2'd3;
    assign release_tag = lookup_known & hit_last;

    // tag state
    always @(posedge clk_core) begin
        if (rst) begin
            tag_busy <= {FETCH_TAGS{1'b0}};
        end else begin
            tag_busy <= (tag_busy & ~(hit_vec & {FETCH_TAGS{hit_last}})) | (free_low & {FETCH_TAGS{issue}});
        end
    end

    // a tag matches beats from the cycle after it is taken, the first in which its request is offered, so
    // that a beat registered at the issue edge is dropped and leaves the tag's beat count alone
    always @(posedge clk_core) begin
        if (rst) begin
            tag_live <= {FETCH_TAGS{1'b0}};
        end else begin
            tag_live <= tag_busy & ~(hit_vec & {FETCH_TAGS{hit_last}});
        end
    end

    always @(posedge clk_core) begin
        if (rst) begin
            tag_orphan <= {FETCH_TAGS{1'b0}};
        end else begin
            tag_orphan <= (tag_orphan | orphan_now) & ~(free_low & {FETCH_TAGS{issue}});
        end
    end

    always @(posedge clk_core) begin
        for (i = 0; i < FETCH_TAGS; i = i + 1) begin
            if (can_issue & free_low[i]) begin
                tag_beat[i] <= 2'd0;
            end else if (hit_vec[i]) begin
                tag_beat[i] <= tag_beat[i] + 2'd1;
            end
        end
    end

    // a free tag's fields are rewritten while its request waits for fetch_ready, which keeps the pin off their enables
    generate
        for (g = 0; g < FETCH_TAGS; g = g + 1) begin : tag
            wire       entry_clk;
            reg [17:0] word;

            mcs_clk_gate u_gate (
                .clk         (clk_core),
                .enable      (can_issue & free_low[g]),
                .test_enable (scan_en),
                .gated_clk   (entry_clk)
            );

            always @(posedge entry_clk) begin
                word <= {cur_part, cur_page, cur_entry, cur_first};
            end

            assign tag_word[g*18 +: 18] = word;
        end
    endgenerate

    // outstanding tags
    always @(posedge clk_core) begin
        if (rst) begin
            tags_busy <= 7'd0;
        end else begin
            tags_busy <= tags_busy + {6'd0, issue} - {6'd0, release_tag};
        end
    end

endmodule
