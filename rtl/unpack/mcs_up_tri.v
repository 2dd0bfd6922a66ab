module mcs_up_tri (
    input  wire         clk,
    input  wire         rst,
    input  wire         head_valid,
    input  wire [251:0] head_line,
    output wire         index_pop,
    input  wire [15:0]  slot_nt_m1,
    input  wire [31:0]  slot_tile,
    input  wire [1:0]   slot_eot,
    input  wire [13:0]  slot_written,
    input  wire [1:0]   all_written,
    input  wire         vtx_wen,
    input  wire         vtx_wslot,
    input  wire         vtx_wlast,
    input  wire         field_valid,
    input  wire [6:0]   field_waddr,
    input  wire         field_last,
    input  wire         delta_valid,
    input  wire [6:0]   next_waddr,
    input  wire         next_last,
    input  wire         can_issue,
    output wire         issue,
    output wire [2:0]   ren,
    output reg  [2:0]   bypass,
    output reg  [2:0]   late,
    output wire [6:0]   raddr0,
    output wire [6:0]   raddr1,
    output wire [6:0]   raddr2,
    output reg          issue_slot,
    output reg          issue_last,
    output reg          issue_eot,
    output reg  [15:0]  issue_tile
);

    reg         slot;
    reg  [7:0]  number;
    reg  [3:0]  place;

    reg         issue_valid;
    reg  [5:0]  issue_corner0;
    reg  [5:0]  issue_corner1;
    reg  [5:0]  issue_corner2;
    reg         issue_ready;

    assign issue = issue_valid & issue_ready & can_issue;
    assign ren = {3{issue}} & ~bypass & ~late;
    assign raddr0 = {issue_slot, issue_corner0};
    assign raddr1 = {issue_slot, issue_corner1};
    assign raddr2 = {issue_slot, issue_corner2};

    // pick the next triangle from the index line
    wire [7:0] nt_m1 = slot ? slot_nt_m1[15:8] : slot_nt_m1[7:0];
    wire [287:0] padded = {36'd0, head_line};
    wire [17:0] corners = padded[place * 18 +: 18];
    wire last = (number == nt_m1);
    wire line_end = (place == 4'd13);
    wire advance = !issue_valid | issue;
    wire take = head_valid & advance;

    assign index_pop = take & (last | line_end);

    // readiness for the next cycle, so that the read enables come straight from flops
    // a corner is read once it was written in an earlier cycle, or taken from the write of the issue cycle
    // or of the cycle after it
    wire next_slot = advance ? slot : issue_slot;
    wire [17:0] next_corners = advance ? corners : {issue_corner2, issue_corner1, issue_corner0};
    wire write_now = vtx_wen & (vtx_wslot == next_slot);
    wire [6:0] written_now = next_slot ? slot_written[13:7] : slot_written[6:0];
    wire done_next = (next_slot ? all_written[1] : all_written[0]) | (write_now & vtx_wlast);
    wire write_next = delta_valid & (next_waddr[6] == next_slot);

    wire stored0 = ({1'b0, next_corners[5:0]} < written_now) | (write_now & ({1'b0, next_corners[5:0]} == written_now));
    wire stored1 = ({1'b0, next_corners[11:6]} < written_now) | (write_now & ({1'b0, next_corners[11:6]} == written_now));
    wire stored2 = ({1'b0, next_corners[17:12]} < written_now) | (write_now & ({1'b0, next_corners[17:12]} == written_now));
    wire passing0 = write_next & (next_corners[5:0] == next_waddr[5:0]);
    wire passing1 = write_next & (next_corners[11:6] == next_waddr[5:0]);
    wire passing2 = write_next & (next_corners[17:12] == next_waddr[5:0]);
    wire write_later = field_valid & (field_waddr[6] == next_slot);
    wire coming0 = write_later & (next_corners[5:0] == field_waddr[5:0]);
    wire coming1 = write_later & (next_corners[11:6] == field_waddr[5:0]);
    wire coming2 = write_later & (next_corners[17:12] == field_waddr[5:0]);
    wire ready0 = stored0 | passing0 | coming0;
    wire ready1 = stored1 | passing1 | coming1;
    wire ready2 = stored2 | passing2 | coming2;

    // an index past nv is never written, so such a triangle goes once the last vertex is on its way,
    // as the triangle before it may
    wire last_soon = (write_next & next_last) | (write_later & field_last);

    always @(posedge clk) begin
        issue_ready <= done_next | last_soon | (ready0 & ready1 & ready2);
    end

    always @(posedge clk) begin
        if (rst) begin
            bypass <= 3'd0;
            late <= 3'd0;
        end else begin
            bypass <= {!done_next & passing2 & !stored2, !done_next & passing1 & !stored1, !done_next & passing0 & !stored0};
            late <= {!done_next & coming2 & !stored2, !done_next & coming1 & !stored1, !done_next & coming0 & !stored0};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            slot <= 1'b0;
            number <= 8'd0;
            place <= 4'd0;
            issue_valid <= 1'b0;
        end else begin
            if (take) begin
                if (last) begin
                    slot <= !slot;
                    number <= 8'd0;
                    place <= 4'd0;
                end else begin
                    number <= number + 8'd1;
                    place <= line_end ? 4'd0 : place + 4'd1;
                end
            end
            if (advance) begin
                issue_valid <= head_valid;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            issue_corner0 <= corners[5:0];
            issue_corner1 <= corners[11:6];
            issue_corner2 <= corners[17:12];
            issue_slot <= slot;
            issue_last <= last;
            issue_eot <= last & (slot ? slot_eot[1] : slot_eot[0]);
            issue_tile <= slot ? slot_tile[31:16] : slot_tile[15:0];
        end
    end

endmodule
