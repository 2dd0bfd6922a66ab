module mcs_unpack (
    input wire clk_core,
    input wire cmd_valid,
    input wire [1:0] cmd_data,
    output wire cmd_ready,
    output wire [1:0] po_data
);
endmodule
