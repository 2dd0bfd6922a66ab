module mcs_up_cmdq (
    input  wire        clk,
    input  wire        rst,
    input  wire        scan_en,
    input  wire        cmd_valid,
    input  wire [49:0] cmd_fields,
    output reg         cmd_ready,
    input  wire        pop,
    output reg         head_valid,
    output reg  [49:0] head
);

    // head register plus three entries behind it
    reg  [49:0] entry0;
    reg  [49:0] entry1;
    reg  [49:0] entry2;
    reg  [1:0]  wr_ptr;
    reg  [1:0]  rd_ptr;
    reg  [1:0]  count;

    wire behind = (count != 2'd0);
    wire head_open = !head_valid | pop;
    wire head_from_pin = head_open & !behind;
    wire head_from_queue = head_open & behind;
    wire push = cmd_valid & !head_from_pin;

    // the head loads from the pins only while nothing waits behind it
    wire head_load = head_from_queue | (head_from_pin & cmd_valid);
    wire head_clk;

    mcs_clk_gate u_head_gate (
        .clk         (clk),
        .enable      (head_load),
        .test_enable (scan_en),
        .gated_clk   (head_clk)
    );

    wire [49:0] oldest = rd_ptr[1] ? entry2 : (rd_ptr[0] ? entry1 : entry0);

    always @(posedge head_clk) begin
        head <= behind ? oldest : cmd_fields;
    end

    // cmd_valid only reaches clock gate enables and one flop
    wire entry0_clk;
    wire entry1_clk;
    wire entry2_clk;

    mcs_clk_gate u_entry0_gate (
        .clk         (clk),
        .enable      (push & (wr_ptr == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (entry0_clk)
    );

    mcs_clk_gate u_entry1_gate (
        .clk         (clk),
        .enable      (push & (wr_ptr == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (entry1_clk)
    );

    mcs_clk_gate u_entry2_gate (
        .clk         (clk),
        .enable      (push & (wr_ptr == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (entry2_clk)
    );

    always @(posedge entry0_clk) begin
        entry0 <= cmd_fields;
    end

    always @(posedge entry1_clk) begin
        entry1 <= cmd_fields;
    end

    always @(posedge entry2_clk) begin
        entry2 <= cmd_fields;
    end

    always @(posedge clk) begin
        if (rst) begin
            head_valid <= 1'b0;
            wr_ptr <= 2'd0;
            rd_ptr <= 2'd0;
            count <= 2'd0;
            cmd_ready <= 1'b0;
        end else begin
            if (head_open) begin
                head_valid <= behind | cmd_valid;
            end
            if (push) begin
                wr_ptr <= (wr_ptr == 2'd2) ? 2'd0 : wr_ptr + 2'd1;
            end
            if (head_from_queue) begin
                rd_ptr <= (rd_ptr == 2'd2) ? 2'd0 : rd_ptr + 2'd1;
            end
            count <= count + {1'b0, push} - {1'b0, head_from_queue};
            cmd_ready <= pop;
        end
    end

endmodule
