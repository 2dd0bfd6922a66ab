module mcs_reg_if (
    input  wire         clk_reg,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         reg_req,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [15:0]  reg_wdata,
    output reg          reg_ack,
    output reg  [31:0]  reg_rdata,

    output reg          xreq,
    output reg          xwrite,
    output reg  [11:0]  xaddr,
    output reg  [15:0]  xwdata,
    input  wire         xack,
    input  wire [31:0]  xrdata
);

    reg req_q;
    reg captured;

    wire ack_sync;
    wire start;
    wire capture;
    wire request_clk;
    wire rdata_clk;

    // not reset, so a new request after a port reset waits for the core to drop its acknowledge
    mcs_sync2 u_ack_sync (
        .clk (clk_reg),
        .rst (1'b0),
        .d   (xack),
        .q   (ack_sync)
    );

    assign start = req_q & !xreq & !reg_ack & !ack_sync & !rst;
    assign capture = xreq & ack_sync & !captured & !rst;

    // handshake
    always @(posedge clk_reg) begin
        if (rst) begin
            req_q <= 1'b0;
            xreq <= 1'b0;
            captured <= 1'b0;
            reg_ack <= 1'b0;
        end else begin
            req_q <= reg_req;
            if (start) begin
                xreq <= 1'b1;
            end else if (reg_ack & !req_q) begin
                xreq <= 1'b0;
            end
            if (capture) begin
                captured <= 1'b1;
            end else if (!xreq & !ack_sync) begin
                captured <= 1'b0;
            end
            if (captured & xreq) begin
                reg_ack <= 1'b1;
            end else if (!xreq & !ack_sync) begin
                reg_ack <= 1'b0;
            end
        end
    end

    // address and data stay put while the core reads them
    mcs_clk_gate u_request_gate (
        .clk         (clk_reg),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (request_clk)
    );

    always @(posedge request_clk) begin
        xwrite <= reg_write;
        xaddr <= reg_addr;
        xwdata <= reg_wdata;
    end

    mcs_clk_gate u_rdata_gate (
        .clk         (clk_reg),
        .enable      (capture),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        reg_rdata <= xrdata;
    end

endmodule
