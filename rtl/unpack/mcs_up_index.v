module mcs_up_index (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire [1:0]   busy,
    input  wire [1:0]   desc_ok,
    input  wire [1:0]   index_ok,
    input  wire [13:0]  slot_base,
    input  wire [13:0]  slot_last,
    input  wire [511:0] written,
    input  wire [13:0]  slot_index_line,
    input  wire [15:0]  slot_nt_m1,
    output wire         req,
    output wire [8:0]   req_line,
    input  wire         grant,
    input  wire         ret,
    input  wire         ret_pair,
    input  wire [251:0] pair0_rdata,
    input  wire [251:0] pair1_rdata,
    output wire         index_done,
    output reg          index_slot,
    output wire         head_valid,
    output wire [251:0] head_line,
    input  wire         pop
);

    reg         active;
    reg         last_out;
    reg  [8:0]  covered;
    reg  [8:0]  next_line;

    reg  [251:0] line0;
    reg  [251:0] line1;
    reg  [251:0] line2;
    reg  [1:0]  wr_ptr;
    reg  [1:0]  rd_ptr;
    reg  [1:0]  count;

    wire [6:0] base = index_slot ? slot_base[13:7] : slot_base[6:0];
    wire [6:0] last = index_slot ? slot_last[13:7] : slot_last[6:0];
    wire [6:0] first_line = index_slot ? slot_index_line[13:7] : slot_index_line[6:0];
    wire [7:0] nt_m1 = index_slot ? slot_nt_m1[15:8] : slot_nt_m1[7:0];

    // one reference at a time, in command order
    wire begin_slot = !active & !last_out & busy[index_slot] & desc_ok[index_slot] & !index_ok[index_slot];
    // a line popped in this cycle makes room for the line that a request now returns next cycle, and the
    // third line lets the next reference's first line be read while two lines of this one wait, so a
    // read refused for a fill write at a reference boundary costs no primitive
    wire [2:0] used = {1'b0, count} + {2'd0, ret} - {2'd0, pop};
    wire issued = req & grant;

    // the first line is asked for in the cycle the slot begins, which saves a cycle before its first triangle
    wire [8:0] first_addr = {base, 2'b00} + {2'd0, first_line};
    wire [8:0] covered_now = active ? covered : 9'd13;
    wire final_line = (covered_now >= {1'b0, nt_m1});

    // an index line outside the run, from a malformed image, is read without waiting
    assign req_line = active ? next_line : first_addr;
    wire in_run = (req_line[8:2] >= base) & (req_line[8:2] <= last);
    wire line_written = written[req_line] | !in_run;

    assign req = (active | begin_slot) & (used < 3'd3) & line_written;
    assign index_done = ret & last_out;

    always @(posedge clk) begin
        if (rst) begin
            active <= 1'b0;
            last_out <= 1'b0;
            index_slot <= 1'b0;
        end else begin
            if (issued & final_line) begin
                active <= 1'b0;
            end else if (begin_slot) begin
                active <= 1'b1;
            end
            if (issued & final_line) begin
                last_out <= 1'b1;
            end else if (index_done) begin
                last_out <= 1'b0;
            end
            if (index_done) begin
                index_slot <= !index_slot;
            end
        end
    end

    // 14 triangles per line
    always @(posedge clk) begin
        if (issued) begin
            next_line <= req_line + 9'd1;
            covered <= covered_now + 9'd14;
        end else if (begin_slot) begin
            next_line <= first_addr;
            covered <= 9'd13;
        end
    end

    // three-line buffer
    wire [251:0] ret_data = ret_pair ? pair1_rdata : pair0_rdata;
    wire line0_clk;
    wire line1_clk;
    wire line2_clk;

    mcs_clk_gate u_line0_gate (
        .clk         (clk),
        .enable      (ret & (wr_ptr == 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (line0_clk)
    );

    mcs_clk_gate u_line1_gate (
        .clk         (clk),
        .enable      (ret & (wr_ptr == 2'd1)),
        .test_enable (scan_en),
        .gated_clk   (line1_clk)
    );

    mcs_clk_gate u_line2_gate (
        .clk         (clk),
        .enable      (ret & (wr_ptr == 2'd2)),
        .test_enable (scan_en),
        .gated_clk   (line2_clk)
    );

    always @(posedge line0_clk) begin
        line0 <= ret_data;
    end

    always @(posedge line1_clk) begin
        line1 <= ret_data;
    end

    always @(posedge line2_clk) begin
        line2 <= ret_data;
    end

    always @(posedge clk) begin
        if (rst) begin
            wr_ptr <= 2'd0;
            rd_ptr <= 2'd0;
            count <= 2'd0;
        end else begin
            if (ret) begin
                wr_ptr <= (wr_ptr == 2'd2) ? 2'd0 : wr_ptr + 2'd1;
            end
            if (pop) begin
                rd_ptr <= (rd_ptr == 2'd2) ? 2'd0 : rd_ptr + 2'd1;
            end
            count <= count + {1'b0, ret} - {1'b0, pop};
        end
    end

    assign head_valid = (count != 2'd0);
    assign head_line = (rd_ptr == 2'd2) ? line2 : ((rd_ptr == 2'd1) ? line1 : line0);

endmodule
