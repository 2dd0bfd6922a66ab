module mcs_tl_queue (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         tl_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  tl_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         tl_ready,
    output wire         accept,

    input  wire         issue,
    input  wire         pop,
    input  wire         rewind,
    output wire         cand_valid,
    output wire         cand_head,
    output wire [24:0]  cand_tag,
    output wire [6:0]   cand_set,
    output wire [15:0]  cand_tile,
    output wire [4:0]   cand_count_m1,
    output wire         cand_eot
);

    reg  [215:0] slots;
    reg  [1:0]   head;
    reg  [2:0]   count;
    reg  [1:0]   in_flight;
    reg  [1:0]   issue_ptr;
    reg          ready_q;

    wire [1:0]   tail;
    wire [53:0]  word;
    wire [53:0]  cand;
    wire [2:0]   count_next;

    integer i;

    assign tl_ready = ready_q;
    assign accept = tl_valid & ready_q & !rst;

    // slot word {eot, count-1, tile, tag, set}
    assign word = {tl_data[53], tl_data[52:48], tl_data[47:32], tl_data[31:7], tl_data[6:0] ^ tl_data[13:7]};
    assign tail = head + count[1:0];

    // the free tail slot is written whether or not a word arrives, keeping tl_valid off the enables
    // each slot is written at a constant offset, because Yosys turns a variable one into a select with a
    // negative offset, which Verilator simulates wrongly
    always @(posedge clk_core) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (ready_q & (tail == i[1:0])) begin
                slots[54 * i +: 54] <= word;
            end
        end
    end

    // next entry to issue
    assign cand = slots[54 * issue_ptr +: 54];
    assign cand_valid = count > {1'b0, in_flight};
    assign cand_head = (in_flight == 2'd0);
    assign cand_set = cand[6:0];
    assign cand_tag = cand[31:7];
    assign cand_tile = cand[47:32];
    assign cand_count_m1 = cand[52:48];
    assign cand_eot = cand[53];

    // pointers
    assign count_next = count + {2'b00, accept} - {2'b00, pop};

    always @(posedge clk_core) begin
        if (rst) begin
            head <= 2'd0;
            count <= 3'd0;
            in_flight <= 2'd0;
            issue_ptr <= 2'd0;
            ready_q <= 1'b0;
        end else begin
            head <= head + {1'b0, pop};
            count <= count_next;
            ready_q <= (count_next != 3'd4);
            // a rewind cancels the issue of the same cycle
            if (rewind) begin
                in_flight <= 2'd0;
                issue_ptr <= head;
            end else begin
                in_flight <= in_flight + {1'b0, issue} - {1'b0, pop};
                issue_ptr <= issue_ptr + {1'b0, issue};
            end
        end
    end

endmodule
