module mcs_dispatch (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         head_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  head_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         pop,

    // the head's run, checked against its partition's page-valid bits
    output wire [1:0]   run_part,
    output wire [6:0]   run_base,
    output wire [6:0]   run_end,
    input  wire         run_valid,

    // the run of each command register, checked against that partition's page-valid bits
    output wire [3:0]   held_valid,
    output wire [27:0]  held_base,
    output wire [27:0]  held_end,
    input  wire [3:0]   held_filled,

    output wire [3:0]   cmd_valid,
    output wire [255:0] cmd_data,
    input  wire [3:0]   cmd_ready,

    output reg          ord_push,
    output reg  [1:0]   ord_part,
    input  wire         ord_ready
);

    reg  [15:0]  credits;

    wire [1:0]   part;
    wire [3:0]   part_bit;
    reg  [3:0]   credit;
    reg  [3:0]   idle;
    wire [3:0]   held;
    wire [3:0]   free;
    wire [3:0]   send;
    wire         pass;
    wire         hold;
    wire [3:0]   load;
    wire [3:0]   spent;

    integer p;

    // lookahead entry: [49:0] as the command, [51:50] partition, [58:52] last page
    assign part = head_data[51:50];
    assign part_bit = 4'b0001 << part;
    assign run_part = part;
    assign run_base = head_data[6:0];
    assign run_end = head_data[58:52];

    always @(*) begin
        for (p = 0; p < 4; p = p + 1) begin
            credit[p] = credits[4 * p];
            idle[p] = credits[4 * p + 3];
        end
    end

    // a register is free when it is empty or presents its command in this cycle (cmd_valid high),
    // never in the cycle in which its held command is sent, so a waiting command is never overwritten
    assign free = ~held;

    // the release 1.1 rule: a credit, and either every page of the run valid or every credit back, so
    // that an unfilled command starts next in its partition; such a head passes its register in one cycle
    assign pass = head_valid & ord_ready & free[part] & credit[part] & (run_valid | idle[part]);

    // a head whose run still has a page without its valid bit waits in its register when the rule
    // holds it back, and the heads behind it for other partitions go on; a filled head without a
    // credit waits at the head of the lookahead queue
    assign hold = head_valid & ord_ready & free[part] & !run_valid & !(credit[part] & idle[part]);

    assign pop = pass | hold;
    assign load = pop ? part_bit : 4'b0000;

    // a held command goes under the same rule, with its run checked in every cycle
    assign send = held & credit & (held_filled | idle);
    assign spent = (pass ? part_bit : 4'b0000) | send;

    // command registers, placed at their partitions' command pins
    genvar g;
    generate
        for (g = 0; g < 4; g = g + 1) begin : g_part
            mcs_cmd_reg u_cmd (
                .clk_core   (clk_core),
                .rst        (rst),
                .load       (load[g]),
                .load_data  (head_data[49:0]),
                .spent      (spent[g]),
                .cmd_valid  (cmd_valid[g]),
                .cmd_data   (cmd_data[64 * g +: 64])
            );
        end
    endgenerate

    // held flags and a copy of each register's run beside the page-valid bits, so that only the
    // range check's result crosses the strip to the register
    reg [3:0]  held_q;
    reg [6:0]  run_base_copy [0:3];
    reg [6:0]  run_end_copy [0:3];

    assign held = held_q;
    assign held_valid = held_q;

    always @(posedge clk_core) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (rst) begin
                held_q[p] <= 1'b0;
            end else begin
                held_q[p] <= load[p] ? hold : (held_q[p] & !send[p]);
            end
        end
    end

    always @(posedge clk_core) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (load[p]) begin
                run_base_copy[p] <= head_data[6:0];
                run_end_copy[p] <= head_data[58:52];
            end
        end
    end

    assign held_base = {run_base_copy[3], run_base_copy[2], run_base_copy[1], run_base_copy[0]};
    assign held_end = {run_end_copy[3], run_end_copy[2], run_end_copy[1], run_end_copy[0]};

    // the partition number enters the order queue when the head enters a register
    always @(posedge clk_core) begin
        if (rst) begin
            ord_push <= 1'b0;
        end else begin
            ord_push <= pop;
        end
    end

    always @(posedge clk_core) begin
        if (pop) begin
            ord_part <= part;
        end
    end

    // four credits per partition, as a thermometer
    always @(posedge clk_core) begin
        for (p = 0; p < 4; p = p + 1) begin
            if (rst) begin
                credits[4 * p +: 4] <= 4'b1111;
            end else if (spent[p] & !cmd_ready[p]) begin
                credits[4 * p +: 4] <= {1'b0, credits[4 * p + 1 +: 3]};
            end else if (cmd_ready[p] & !spent[p]) begin
                credits[4 * p +: 4] <= {credits[4 * p +: 3], 1'b1};
            end
        end
    end

endmodule
