module mcs_rst_sync (
    input  wire clk,
    input  wire rst_n_in,
    input  wire test_mode,
    output wire rst_out,
    output wire running
);

    reg meta_q;
    reg sync_q;
    reg hold1_q;
    reg hold2_q;
    reg port_q;

    // release through two flops with asynchronous clear
    always @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta_q <= 1'b0;
            sync_q <= 1'b0;
        end else begin
            meta_q <= 1'b1;
            sync_q <= meta_q;
        end
    end

    // assertion is synchronized as well, so no handshake output drops inside a neighbour's setup window
    always @(posedge clk) begin
        hold1_q <= sync_q;
        hold2_q <= hold1_q;
    end

    // copy of the last stage for the port gates only, so they stay off the reset tree
    always @(posedge clk) begin
        port_q <= hold1_q;
    end

    assign rst_out = test_mode ? !rst_n_in : !hold2_q;
    assign running = test_mode ? rst_n_in : port_q;

endmodule
