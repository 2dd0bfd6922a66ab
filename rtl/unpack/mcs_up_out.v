module mcs_up_out (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         issue,
    input  wire [2:0]   bypass,
    input  wire [2:0]   late,
    input  wire         vtx_wen,
    input  wire [63:0]  vtx_wdata,
    input  wire         issue_last,
    input  wire         issue_eot,
    input  wire [15:0]  issue_tile,
    input  wire [63:0]  vtx0_rdata,
    input  wire [63:0]  vtx1_rdata,
    input  wire [63:0]  vtx2_rdata,
    output wire         can_issue,
    output reg          po_valid,
    input  wire         po_ready,
    output wire         po_last,
    output wire [255:0] po_data
);

    reg         arrive;
    reg         arrive_last;
    reg         arrive_eot;
    reg  [15:0] arrive_tile;
    reg  [2:0]  arrive_bypass;
    reg  [2:0]  arrive_late;
    reg  [63:0] written_word;

    reg  [209:0] skid0;
    reg  [209:0] skid1;
    reg         wr_ptr;
    reg         rd_ptr;
    reg  [1:0]  count;

    reg  [209:0] prim;
    reg  [1:0]  in_flight;

    // vertex words arrive one cycle after the read
    always @(posedge clk) begin
        if (rst) begin
            arrive <= 1'b0;
        end else begin
            arrive <= issue;
        end
    end

    always @(posedge clk) begin
        if (issue) begin
            arrive_last <= issue_last;
            arrive_eot <= issue_eot;
            arrive_tile <= issue_tile;
            arrive_bypass <= bypass;
            arrive_late <= late;
        end
    end

    // the vertex written in the issue cycle, or the one written now
    always @(posedge clk) begin
        if (vtx_wen) begin
            written_word <= vtx_wdata;
        end
    end

    wire [63:0] settled0 = arrive_bypass[0] ? written_word : vtx0_rdata;
    wire [63:0] settled1 = arrive_bypass[1] ? written_word : vtx1_rdata;
    wire [63:0] settled2 = arrive_bypass[2] ? written_word : vtx2_rdata;
    wire [63:0] corner0 = arrive_late[0] ? vtx_wdata : settled0;
    wire [63:0] corner1 = arrive_late[1] ? vtx_wdata : settled1;
    wire [63:0] corner2 = arrive_late[2] ? vtx_wdata : settled2;

    wire [209:0] item = {arrive_last, arrive_eot, arrive_tile, corner2, corner1, corner0};

    // skid entries cover the read latency behind po_ready
    wire skid0_clk;
    wire skid1_clk;

    mcs_clk_gate u_skid0_gate (
        .clk         (clk),
        .enable      (arrive & !wr_ptr),
        .test_enable (scan_en),
        .gated_clk   (skid0_clk)
    );

    mcs_clk_gate u_skid1_gate (
        .clk         (clk),
        .enable      (arrive & wr_ptr),
        .test_enable (scan_en),
        .gated_clk   (skid1_clk)
    );

    always @(posedge skid0_clk) begin
        skid0 <= item;
    end

    always @(posedge skid1_clk) begin
        skid1 <= item;
    end

    // output register, po_ready only opens it
    wire held = (count != 2'd0);
    wire have = held | arrive;
    wire open = po_ready | !po_valid;
    wire load = open & have;
    wire take = po_valid & po_ready;
    wire pop = load & held;
    wire push = arrive & !(load & !held);
    wire [209:0] next = held ? (rd_ptr ? skid1 : skid0) : item;

    wire prim_clk;

    mcs_clk_gate u_prim_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (prim_clk)
    );

    always @(posedge prim_clk) begin
        prim <= next;
    end

    always @(posedge clk) begin
        if (rst) begin
            po_valid <= 1'b0;
            wr_ptr <= 1'b0;
            rd_ptr <= 1'b0;
            count <= 2'd0;
            in_flight <= 2'd0;
        end else begin
            if (open) begin
                po_valid <= have;
            end
            if (push) begin
                wr_ptr <= !wr_ptr;
            end
            if (pop) begin
                rd_ptr <= !rd_ptr;
            end
            count <= count + {1'b0, push} - {1'b0, pop};
            in_flight <= in_flight + {1'b0, issue} - {1'b0, take};
        end
    end

    // at most three triangles between the read and the output pins
    assign can_issue = (in_flight != 2'd3);

    assign po_last = prim[209];
    assign po_data = {46'd0, prim[209:0]};

endmodule
