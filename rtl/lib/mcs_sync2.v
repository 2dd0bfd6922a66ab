module mcs_sync2 (
    input  wire clk,
    input  wire rst,
    input  wire d,
    output wire q
);

    reg meta_q;
    reg sync_q;

    always @(posedge clk) begin
        if (rst) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= d;
            sync_q <= meta_q;
        end
    end

    assign q = sync_q;

endmodule
