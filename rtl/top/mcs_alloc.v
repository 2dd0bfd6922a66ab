module mcs_alloc (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         search_start,
    input  wire [4:0]   search_count_m1,
    output reg          search_done,
    output reg          search_found,
    output reg  [1:0]   search_part,
    output reg  [6:0]   search_base,
    input  wire         commit,

    input  wire         free_valid,
    input  wire [1:0]   free_part,
    input  wire [6:0]   free_base,
    input  wire [4:0]   free_count_m1,

    output wire [3:0]   part_free_valid,
    output wire [6:0]   part_free_base,
    output wire [6:0]   part_free_last,

    input  wire         pv_set,
    input  wire [1:0]   pv_part,
    input  wire [6:0]   pv_page,

    input  wire [1:0]   run_part,
    input  wire [6:0]   run_base,
    input  wire [6:0]   run_end,
    output wire         run_valid,

    input  wire [3:0]   held_valid,
    input  wire [27:0]  held_base,
    input  wire [27:0]  held_end,
    output wire [3:0]   held_filled
);

    reg  [511:0] free_map;
    reg  [511:0] page_valid;
    reg  [1:0]   last_part;

    reg          busy;
    reg  [2:0]   step;
    reg  [1:0]   first_part;
    reg  [4:0]   want_m1;
    reg          probe_valid;
    reg          probe_last;
    reg  [1:0]   probe_part;
    reg  [127:0] probe_starts;

    reg          release_pending;
    reg  [1:0]   release_part;
    reg  [6:0]   release_first;
    reg  [6:0]   release_last;

    reg  [15:0]  group_any;
    reg  [47:0]  group_low;
    reg  [3:0]   quad_any;
    reg  [7:0]   quad_low;
    reg  [1:0]   top_quad;
    reg  [3:0]   top_group;
    reg  [6:0]   found_base;
    reg          found_any;

    reg  [511:0] commit_bits;
    reg  [511:0] release_bits;
    reg  [511:0] fill_bits;

    wire [1:0]   scan_part;
    wire         scan_go;
    wire         finish;
    reg  [6:0]   commit_last;
    wire [127:0] commit_mask;
    wire [127:0] release_mask;
    reg  [6:0]   check_base;
    reg  [6:0]   check_end;
    reg  [3:0]   run_filled;

    integer g;
    integer p;

    // bit i set for first <= i <= last
    function [127:0] page_range;
        input [6:0] first;
        input [6:0] last;
        reg [7:0] i;
        begin
            for (i = 8'd0; i < 8'd128; i = i + 8'd1) begin
                page_range[i[6:0]] = (i[6:0] >= first) & (i[6:0] <= last);
            end
        end
    endfunction

    // bit i set when a free run of count_m1+1 pages starts at page i
    function [127:0] run_starts;
        input [127:0] map;
        input [4:0] count_m1;
        reg [127:0] span2;
        reg [127:0] span4;
        reg [127:0] span8;
        reg [127:0] span16;
        reg [127:0] run;
        begin
            span2 = map & (map >> 1);
            span4 = span2 & (span2 >> 2);
            span8 = span4 & (span4 >> 4);
            span16 = span8 & (span8 >> 8);
            run = map;
            if (count_m1[0]) begin
                run = map & (run >> 1);
            end
            if (count_m1[1]) begin
                run = span2 & (run >> 2);
            end
            if (count_m1[2]) begin
                run = span4 & (run >> 4);
            end
            if (count_m1[3]) begin
                run = span8 & (run >> 8);
            end
            if (count_m1[4]) begin
                run = span16 & (run >> 16);
            end
            run_starts = run;
        end
    endfunction

    function [2:0] lowest_of_eight;
        input [6:0] bits;
        begin
            if (bits[0]) begin
                lowest_of_eight = 3'd0;
            end else if (bits[1]) begin
                lowest_of_eight = 3'd1;
            end else if (bits[2]) begin
                lowest_of_eight = 3'd2;
            end else if (bits[3]) begin
                lowest_of_eight = 3'd3;
            end else if (bits[4]) begin
                lowest_of_eight = 3'd4;
            end else if (bits[5]) begin
                lowest_of_eight = 3'd5;
            end else if (bits[6]) begin
                lowest_of_eight = 3'd6;
            end else begin
                lowest_of_eight = 3'd7;
            end
        end
    endfunction

    function [1:0] lowest_of_four;
        input [2:0] bits;
        begin
            if (bits[0]) begin
                lowest_of_four = 2'd0;
            end else if (bits[1]) begin
                lowest_of_four = 2'd1;
            end else if (bits[2]) begin
                lowest_of_four = 2'd2;
            end else begin
                lowest_of_four = 2'd3;
            end
        end
    endfunction

    // search, one partition per cycle in round-robin order
    assign scan_part = first_part + step[1:0];
    assign scan_go = busy & !step[2];

    always @(posedge clk_core) begin
        if (rst) begin
            busy <= 1'b0;
            step <= 3'd0;
            probe_valid <= 1'b0;
        end else if (search_start) begin
            busy <= 1'b1;
            step <= 3'd0;
            probe_valid <= 1'b0;
        end else if (finish) begin
            busy <= 1'b0;
            probe_valid <= 1'b0;
        end else begin
            step <= step + {2'b00, scan_go};
            probe_valid <= scan_go;
        end
    end

    always @(posedge clk_core) begin
        if (search_start) begin
            first_part <= last_part + 2'd1;
            want_m1 <= search_count_m1;
        end
        probe_last <= (step[1:0] == 2'd3);
        probe_part <= scan_part;
        probe_starts <= run_starts(free_map[128 * scan_part +: 128], want_m1);
    end

    // lowest start in the probed partition
    always @(*) begin
        for (g = 0; g < 16; g = g + 1) begin
            group_any[g] = |probe_starts[8 * g +: 8];
            group_low[3 * g +: 3] = lowest_of_eight(probe_starts[8 * g +: 7]);
        end
        for (g = 0; g < 4; g = g + 1) begin
            quad_any[g] = |group_any[4 * g +: 4];
            quad_low[2 * g +: 2] = lowest_of_four(group_any[4 * g +: 3]);
        end
        top_quad = lowest_of_four(quad_any[2:0]);
        top_group = {top_quad, quad_low[2 * top_quad +: 2]};
        found_base = {top_group, group_low[3 * top_group +: 3]};
        found_any = |quad_any;
    end

    assign finish = probe_valid & (found_any | probe_last);

    always @(posedge clk_core) begin
        if (rst) begin
            search_done <= 1'b0;
            search_found <= 1'b0;
        end else begin
            search_done <= finish;
            if (finish) begin
                search_found <= found_any;
            end
        end
    end

    always @(posedge clk_core) begin
        if (finish) begin
            search_part <= probe_part;
            search_base <= found_base;
        end
    end

    always @(posedge clk_core) begin
        if (rst) begin
            last_part <= 2'd3;
        end else if (commit) begin
            last_part <= search_part;
        end
    end

    // runs freed by a release, applied a cycle later
    // the release registers also drive the partitions' free pins
    always @(posedge clk_core) begin
        if (rst) begin
            release_pending <= 1'b0;
        end else begin
            release_pending <= free_valid;
        end
    end

    always @(posedge clk_core) begin
        if (free_valid) begin
            release_part <= free_part;
            release_first <= free_base;
            release_last <= free_base + {2'b00, free_count_m1};
        end
    end

    // bitmap updates
    // registered, since the placement comes three cycles after the result at the earliest
    always @(posedge clk_core) begin
        commit_last <= search_base + {2'b00, want_m1};
    end

    assign commit_mask = page_range(search_base, commit_last);
    assign release_mask = page_range(release_first, release_last);

    assign part_free_valid = {4{release_pending}} & (4'b0001 << release_part);
    assign part_free_base = release_first;
    assign part_free_last = release_last;

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            commit_bits[128 * p +: 128] = (commit & (search_part == p[1:0])) ? commit_mask : 128'd0;
            release_bits[128 * p +: 128] = (release_pending & (release_part == p[1:0])) ? release_mask : 128'd0;
        end
        fill_bits = 512'd0;
        fill_bits[{pv_part, pv_page}] = pv_set;
    end

    always @(posedge clk_core) begin
        if (rst) begin
            free_map <= {512{1'b1}};
            page_valid <= 512'd0;
        end else begin
            free_map <= (free_map | release_bits) & ~commit_bits;
            page_valid <= (page_valid | fill_bits) & ~release_bits;
        end
    end

    // every page of a run filled, one check per partition against its own pages: the run held in its
    // command register, else the head's run, which can enter only a free register
    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            check_base = held_valid[p] ? held_base[7 * p +: 7] : run_base;
            check_end = held_valid[p] ? held_end[7 * p +: 7] : run_end;
            run_filled[p] = &(page_valid[128 * p +: 128] | ~page_range(check_base, check_end));
        end
    end

    assign run_valid = run_filled[run_part];
    assign held_filled = run_filled;

endmodule
