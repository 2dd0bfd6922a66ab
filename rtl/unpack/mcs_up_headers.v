module mcs_up_headers (
    input  wire         clk,
    input  wire         rst,
    input  wire         fill_valid,
    input  wire [8:0]   fill_line,
    input  wire [11:0]  fill_widths,
    input  wire [6:0]   page,
    input  wire         page_written,
    output wire         hit,
    output wire [11:0]  widths
);

    reg  [3:0]  valid;
    reg  [6:0]  page0;
    reg  [6:0]  page1;
    reg  [6:0]  page2;
    reg  [6:0]  page3;
    reg  [11:0] widths0;
    reg  [11:0] widths1;
    reg  [11:0] widths2;
    reg  [11:0] widths3;
    reg  [1:0]  victim;

    // every first line of a page may be a run's header
    wire first_line = fill_valid & (fill_line[1:0] == 2'd0);
    wire [6:0] fill_page = fill_line[8:2];

    // a page keeps one entry, so a refill of the page replaces its old line
    wire [3:0] same;

    assign same[0] = valid[0] & (page0 == fill_page);
    assign same[1] = valid[1] & (page1 == fill_page);
    assign same[2] = valid[2] & (page2 == fill_page);
    assign same[3] = valid[3] & (page3 == fill_page);

    wire [3:0] victim_bit = 4'b0001 << victim;
    wire [3:0] load = {4{first_line}} & ((same != 4'd0) ? same : victim_bit);

    always @(posedge clk) begin
        if (rst) begin
            valid <= 4'd0;
            victim <= 2'd0;
        end else begin
            valid <= valid | load;
            if (first_line & (same == 4'd0)) begin
                victim <= victim + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (load[0]) begin
            page0 <= fill_page;
            widths0 <= fill_widths;
        end
        if (load[1]) begin
            page1 <= fill_page;
            widths1 <= fill_widths;
        end
        if (load[2]) begin
            page2 <= fill_page;
            widths2 <= fill_widths;
        end
        if (load[3]) begin
            page3 <= fill_page;
            widths3 <= fill_widths;
        end
    end

    // lookup of a command's base page
    wire [3:0] found;

    assign found[0] = valid[0] & (page0 == page);
    assign found[1] = valid[1] & (page1 == page);
    assign found[2] = valid[2] & (page2 == page);
    assign found[3] = valid[3] & (page3 == page);

    // a copy serves only once the page's header line is written in its current run, because the free
    // of the run clears that mark and a copy can outlive its run
    assign hit = (found != 4'd0) & page_written;
    assign widths = ({12{found[0]}} & widths0) | ({12{found[1]}} & widths1) | ({12{found[2]}} & widths2) | ({12{found[3]}} & widths3);

endmodule
