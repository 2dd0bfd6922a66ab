module mcs_cmd_reg (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         load,
    input  wire [49:0]  load_data,
    // a credit is spent: the command is presented in the next cycle
    input  wire         spent,

    output reg          cmd_valid,
    output wire [63:0]  cmd_data
);

    reg [49:0] command;

    always @(posedge clk_core) begin
        if (rst) begin
            cmd_valid <= 1'b0;
        end else begin
            cmd_valid <= spent;
        end
    end

    always @(posedge clk_core) begin
        if (load) begin
            command <= load_data;
        end
    end

    assign cmd_data = {14'd0, command};

endmodule
