module mcs_merge (
    input  wire          clk_core,
    input  wire          rst,
    input  wire          scan_en,

    input  wire          ord_push,
    input  wire [1:0]    ord_part,
    output reg           ord_ready,

    input  wire [3:0]    po_valid,
    input  wire [3:0]    po_last,
    input  wire [1023:0] po_data,
    output reg  [3:0]    po_ready,

    output reg           prim_valid,
    input  wire          prim_ready,
    output reg  [255:0]  prim_data,

    output reg           prim_pulse
);

    // order queue, 40 entries: each partition has at most ten commands that have entered it and not
    // yet become current (one held in its command register, four in its command queue, two in its
    // slots and three whose last triangle waits between the vertex read and the output pins)
    localparam ORDER_DEPTH = 40;
    reg [1:0] order_part [0:ORDER_DEPTH-1];
    reg [5:0] order_wr;
    reg [5:0] order_rd;
    reg [5:0] order_used;

    // partition at the head of the list
    reg       cur_valid;
    reg [1:0] cur_part;

    // second entry of the output buffer
    reg         skid_valid;
    reg [255:0] skid_data;

    wire         order_any;
    wire         order_pop;
    wire [5:0]   order_used_next;
    wire         push;
    wire         switch_part;
    wire         cur_free;
    wire         cur_valid_next;
    wire [1:0]   cur_part_next;
    wire         pop;
    wire         out_open;
    wire         out_load;
    wire         skid_load;
    wire         prim_valid_next;
    wire         skid_valid_next;
    wire         room_next;
    reg  [255:0] in_data;
    wire         out_clk;
    wire         skid_clk;

    // order queue control
    assign order_any = order_used != 6'd0;
    assign order_pop = cur_free & order_any;
    assign order_used_next = order_used + {5'd0, ord_push} - {5'd0, order_pop};

    // dispatch samples ord_ready a cycle before its push, so two pushes may follow a high ord_ready
    always @(posedge clk_core) begin
        if (rst) begin
            order_wr <= 6'd0;
            order_rd <= 6'd0;
            order_used <= 6'd0;
            ord_ready <= 1'b0;
        end else begin
            if (ord_push) begin
                order_wr <= (order_wr == ORDER_DEPTH - 1) ? 6'd0 : order_wr + 6'd1;
            end
            if (order_pop) begin
                order_rd <= (order_rd == ORDER_DEPTH - 1) ? 6'd0 : order_rd + 6'd1;
            end
            order_used <= order_used_next;
            ord_ready <= order_used_next <= ORDER_DEPTH - 2;
        end
    end

    always @(posedge clk_core) begin
        if (ord_push) begin
            order_part[order_wr] <= ord_part;
        end
    end

    // current partition
    assign push = |(po_valid & po_ready);
    assign switch_part = |(po_valid & po_ready & po_last);
    assign cur_free = !cur_valid | switch_part;
    assign cur_valid_next = cur_free ? order_any : 1'b1;
    assign cur_part_next = order_pop ? order_part[order_rd] : cur_part;

    always @(posedge clk_core) begin
        if (rst) begin
            cur_valid <= 1'b0;
            cur_part <= 2'd0;
        end else begin
            cur_valid <= cur_valid_next;
            cur_part <= cur_part_next;
        end
    end

    // output buffer
    assign pop = prim_valid & prim_ready;
    assign out_open = !prim_valid | pop;
    assign out_load = out_open & (skid_valid | push);
    assign skid_load = push & prim_valid & (!pop | skid_valid);
    assign prim_valid_next = out_open ? (skid_valid | push) : 1'b1;
    assign skid_valid_next = skid_valid ? (!pop | push) : (push & prim_valid & !pop);
    assign room_next = !(prim_valid_next & skid_valid_next);

    always @(*) begin
        case (cur_part)
            2'd0: in_data = po_data[255:0];
            2'd1: in_data = po_data[511:256];
            2'd2: in_data = po_data[767:512];
            default: in_data = po_data[1023:768];
        endcase
    end

    always @(posedge clk_core) begin
        if (rst) begin
            prim_valid <= 1'b0;
            skid_valid <= 1'b0;
            prim_pulse <= 1'b0;
        end else begin
            prim_valid <= prim_valid_next;
            skid_valid <= skid_valid_next;
            prim_pulse <= pop;
        end
    end

    mcs_clk_gate u_out_gate (
        .clk         (clk_core),
        .enable      (out_load),
        .test_enable (scan_en),
        .gated_clk   (out_clk)
    );

    always @(posedge out_clk) begin
        prim_data <= skid_valid ? skid_data : in_data;
    end

    mcs_clk_gate u_skid_gate (
        .clk         (clk_core),
        .enable      (skid_load),
        .test_enable (scan_en),
        .gated_clk   (skid_clk)
    );

    always @(posedge skid_clk) begin
        skid_data <= in_data;
    end

    // partition ready, kept off while the buffer could overflow
    always @(posedge clk_core) begin
        if (rst) begin
            po_ready <= 4'd0;
        end else begin
            po_ready[0] <= cur_valid_next & room_next & (cur_part_next == 2'd0);
            po_ready[1] <= cur_valid_next & room_next & (cur_part_next == 2'd1);
            po_ready[2] <= cur_valid_next & room_next & (cur_part_next == 2'd2);
            po_ready[3] <= cur_valid_next & room_next & (cur_part_next == 2'd3);
        end
    end

endmodule
