module mcs_rc_release (
    input  wire         clk_core,
    input  wire         rst,

    input  wire [3:0]   rel_valid,
    input  wire [31:0]  rel_entry,
    output wire [3:0]   rel_ready,

    output wire         pending,
    output wire [7:0]   pending_entry,
    input  wire         take
);

    reg  [3:0]   held;
    reg  [31:0]  held_entry;
    reg  [3:0]   ready_q;
    reg  [1:0]   turn;
    reg          next_valid;
    reg  [7:0]   next_entry;

    wire [1:0]   turn1;
    wire [1:0]   turn2;
    wire [1:0]   turn3;
    wire [1:0]   choice;
    wire         refill;
    wire [3:0]   arrival;
    wire [3:0]   moved;
    wire [3:0]   held_next;

    integer p;

    assign rel_ready = ready_q;

    // offered release, registered to keep the pick off the issue path
    assign pending = next_valid;
    assign pending_entry = next_entry;

    // round robin pick
    assign turn1 = turn + 2'd1;
    assign turn2 = turn + 2'd2;
    assign turn3 = turn + 2'd3;
    assign choice = held[turn] ? turn : (held[turn1] ? turn1 : (held[turn2] ? turn2 : turn3));
    assign refill = (!next_valid | take) & (|held);

    // one holding register per partition
    assign arrival = rel_valid & ready_q;
    assign moved = refill ? (4'b0001 << choice) : 4'b0000;
    assign held_next = (held & ~moved) | arrival;

    always @(posedge clk_core) begin
        if (rst) begin
            held <= 4'd0;
            ready_q <= 4'd0;
            turn <= 2'd0;
            next_valid <= 1'b0;
        end else begin
            held <= held_next;
            ready_q <= ~held_next;
            if (refill) begin
                turn <= choice + 2'd1;
            end
            next_valid <= refill | (next_valid & !take);
        end
    end

    always @(posedge clk_core) begin
        if (refill) begin
            next_entry <= held_entry[8 * choice +: 8];
        end
        for (p = 0; p < 4; p = p + 1) begin
            if (arrival[p]) begin
                held_entry[8 * p +: 8] <= rel_entry[8 * p +: 8];
            end
        end
    end

endmodule
