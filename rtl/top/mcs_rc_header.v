module mcs_rc_header (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         hdr_valid,
    input  wire [7:0]   hdr_entry,
    input  wire [11:0]  hdr_widths,

    output wire         pending,
    output wire         backlog,
    output wire [7:0]   pending_entry,
    output wire [11:0]  pending_widths,
    input  wire         take,

    input  wire [7:0]   query_entry,
    output wire         query_match
);

    reg  [79:0]  slots;
    reg  [3:0]   filled;
    reg  [1:0]   head;
    reg  [2:0]   count;

    wire         push;
    wire [1:0]   tail;
    wire [19:0]  first;
    wire [3:0]   loaded;
    wire [3:0]   taken;
    reg  [3:0]   same;

    integer i;

    // one header per cluster, so the queue never fills in use
    assign push = hdr_valid & (count != 3'd4);
    assign tail = head + count[1:0];
    assign loaded = push ? (4'b0001 << tail) : 4'b0000;
    assign taken = take ? (4'b0001 << head) : 4'b0000;

    // constant offsets only, because Yosys turns a variable one into a negative-offset select that Verilator
    // simulates wrongly
    always @(posedge clk_core) begin
        for (i = 0; i < 4; i = i + 1) begin
            if (loaded[i]) begin
                slots[20 * i +: 20] <= {hdr_widths, hdr_entry};
            end
        end
    end

    assign first = slots[20 * head +: 20];
    assign pending = (count != 3'd0);
    assign backlog = count[2] | count[1];
    assign pending_entry = first[7:0];
    assign pending_widths = first[19:8];

    // queued write to the entry of the next release
    always @(*) begin
        for (i = 0; i < 4; i = i + 1) begin
            same[i] = (slots[20 * i +: 8] == query_entry);
        end
    end

    assign query_match = |(filled & same);

    always @(posedge clk_core) begin
        if (rst) begin
            head <= 2'd0;
            count <= 3'd0;
            filled <= 4'd0;
        end else begin
            head <= head + {1'b0, take};
            count <= count + {2'b00, push} - {2'b00, take};
            filled <= (filled & ~taken) | loaded;
        end
    end

endmodule
