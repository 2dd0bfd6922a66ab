module mcs_up_fill (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         fw_valid,
    input  wire [8:0]   fw_line,
    input  wire [255:0] fw_data,
    input  wire [2:0]   req_valid,
    input  wire [26:0]  req_line,
    output wire [2:0]   grant,
    output reg  [2:0]   ret_valid,
    output reg  [2:0]   ret_pair,
    output wire         write_valid,
    output wire [8:0]   write_line,
    output wire [1:0]   pair_ce,
    output wire [1:0]   pair_we,
    output wire [15:0]  pair_addr,
    output wire [255:0] pair_wdata
);

    reg         fw_valid_q;
    reg  [8:0]  fw_line_q;
    reg  [255:0] fw_data_q;
    wire        fw_clk;

    // fill input register
    mcs_clk_gate u_fw_gate (
        .clk         (clk),
        .enable      (fw_valid),
        .test_enable (scan_en),
        .gated_clk   (fw_clk)
    );

    always @(posedge fw_clk) begin
        fw_data_q <= fw_data;
    end

    always @(posedge clk) begin
        fw_line_q <= fw_line;
    end

    always @(posedge clk) begin
        if (rst) begin
            fw_valid_q <= 1'b0;
        end else begin
            fw_valid_q <= fw_valid;
        end
    end

    // pair of every line
    wire [8:0] line0 = req_line[8:0];
    wire [8:0] line1 = req_line[17:9];
    wire [8:0] line2 = req_line[26:18];

    wire fill_pair = fw_line_q[0] ^ fw_line_q[2];
    wire pair0 = line0[0] ^ line0[2];
    wire pair1 = line1[0] ^ line1[2];
    wire pair2 = line2[0] ^ line2[2];

    wire [1:0] fill_on = {fw_valid_q & fill_pair, fw_valid_q & !fill_pair};

    // fill wins, then descriptor, index, delta
    wire grant0 = req_valid[0] & !fill_on[pair0];
    wire grant1 = req_valid[1] & !fill_on[pair1] & !(grant0 & (pair0 == pair1));
    wire grant2 = req_valid[2] & !fill_on[pair2] & !(grant0 & (pair0 == pair2)) & !(grant1 & (pair1 == pair2));

    assign grant = {grant2, grant1, grant0};

    // macro pins per pair
    genvar p;
    generate
        for (p = 0; p < 2; p = p + 1) begin : g_pair
            wire read0 = grant0 & (pair0 == p);
            wire read1 = grant1 & (pair1 == p);
            wire read2 = grant2 & (pair2 == p);
            wire [7:0] read_addr = read0 ? line0[8:1] : (read1 ? line1[8:1] : line2[8:1]);

            assign pair_ce[p] = fill_on[p] | read0 | read1 | read2;
            assign pair_we[p] = fill_on[p];
            assign pair_addr[8*p +: 8] = fill_on[p] ? fw_line_q[8:1] : read_addr;
        end
    endgenerate

    assign pair_wdata = fw_data_q;
    assign write_valid = fw_valid_q;
    assign write_line = fw_line_q;

    // read data returns one cycle later
    always @(posedge clk) begin
        if (rst) begin
            ret_valid <= 3'd0;
        end else begin
            ret_valid <= grant;
        end
    end

    always @(posedge clk) begin
        ret_pair <= {pair2, pair1, pair0};
    end

endmodule
