module mcs_dispatch (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         head_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  head_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         pop,

    output wire [1:0]   run_part,
    output wire [6:0]   run_base,
    output wire [6:0]   run_end,
    input  wire         run_valid,

    output reg  [3:0]   cmd_valid,
    output reg  [63:0]  cmd_data,
    input  wire [3:0]   cmd_ready,

    output reg          ord_push,
    output reg  [1:0]   ord_part,
    input  wire         ord_ready
);

    reg  [15:0]  credits;

    wire [1:0]   part;
    wire         part_credit;
    wire         part_idle;
    wire         go;
    wire [3:0]   spent;

    integer p;

    // lookahead entry: [49:0] as the command, [51:50] partition, [58:52] last page
    assign part = head_data[51:50];
    assign run_part = part;
    assign run_base = head_data[6:0];
    assign run_end = head_data[58:52];

    // a command whose run is still being filled goes only to a partition that has every credit back,
    // so that it starts next; the partition reads each staging line only once it is written
    assign part_credit = credits[4 * part];
    assign part_idle = credits[4 * part + 3];
    assign go = head_valid & part_credit & ord_ready & (run_valid | part_idle);
    assign pop = go;
    assign spent = go ? (4'b0001 << part) : 4'b0000;

    always @(posedge clk_core) begin
        if (rst) begin
            cmd_valid <= 4'd0;
            ord_push <= 1'b0;
        end else begin
            cmd_valid <= spent;
            ord_push <= go;
        end
    end

    always @(posedge clk_core) begin
        if (go) begin
            cmd_data <= {14'd0, head_data[49:0]};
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
