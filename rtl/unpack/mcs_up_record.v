module mcs_up_record (
    input  wire         clk,
    input  wire         rst,
    input  wire         free_valid,
    input  wire [6:0]   free_base,
    input  wire [6:0]   free_last,
    input  wire         write_valid,
    input  wire [8:0]   write_line,
    output reg  [511:0] written
);

    reg         free_valid_q;
    reg  [6:0]  free_base_q;
    reg  [6:0]  free_last_q;

    // free pin registers
    always @(posedge clk) begin
        if (rst) begin
            free_valid_q <= 1'b0;
        end else begin
            free_valid_q <= free_valid;
        end
    end

    always @(posedge clk) begin
        if (free_valid) begin
            free_base_q <= free_base;
            free_last_q <= free_last;
        end
    end

    // one bit per staging line, set by its fill write and cleared by the free of its run
    // a clear wins over a write of the same line, which can only be a last beat of the freed run
    reg [511:0] set_bits;
    reg [511:0] clear_bits;

    integer line;

    always @(*) begin
        for (line = 0; line < 512; line = line + 1) begin
            set_bits[line] = write_valid & (write_line == line[8:0]);
            clear_bits[line] = free_valid_q & (line[8:2] >= free_base_q) & (line[8:2] <= free_last_q);
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            written <= 512'd0;
        end else begin
            written <= (written | set_bits) & ~clear_bits;
        end
    end

endmodule
