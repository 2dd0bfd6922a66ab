module mcs_laq (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         push,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  push_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         room,

    output wire         head_valid,
    output wire [63:0]  head_data,
    input  wire         pop,

    output wire         laq_ren,
    output wire [6:0]   laq_raddr,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [63:0]  laq_rdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         laq_wen,
    output wire [6:0]   laq_waddr,
    output wire [63:0]  laq_wdata
);

    reg  [7:0]   write_ptr;
    reg  [7:0]   read_ptr;
    reg          read_pending;
    reg          out0_valid;
    reg          out1_valid;
    reg  [58:0]  out0;
    reg  [58:0]  out1;

    wire         mem_empty;
    wire         mem_full;
    wire [1:0]   kept;
    wire [1:0]   filled;
    wire         direct;
    wire         write_mem;
    wire         read_mem;
    wire [58:0]  arriving;

    // pointers with a wrap bit
    assign mem_empty = (write_ptr == read_ptr);
    assign mem_full = (write_ptr == {!read_ptr[7], read_ptr[6:0]});

    // a full macro refuses the push, so the write never lands on the address being read
    assign room = !mem_full;

    // two output registers in list order: what stays after the pop, then read data, then a direct push
    assign kept = {1'b0, out0_valid} + {1'b0, out1_valid} - {1'b0, pop};
    assign filled = kept + {1'b0, read_pending};
    assign direct = push & mem_empty & (filled != 2'd2);
    assign write_mem = push & !direct;

    // read ahead only while the data will find a free register even without a pop
    assign read_mem = !mem_empty & !filled[1];

    assign arriving = read_pending ? laq_rdata[58:0] : push_data[58:0];

    assign laq_wen = write_mem;
    assign laq_waddr = write_ptr[6:0];
    assign laq_wdata = push_data;
    assign laq_ren = read_mem;
    assign laq_raddr = read_ptr[6:0];

    assign head_valid = out0_valid;
    assign head_data = {5'd0, out0};

    always @(posedge clk_core) begin
        if (rst) begin
            write_ptr <= 8'd0;
            read_ptr <= 8'd0;
            read_pending <= 1'b0;
            out0_valid <= 1'b0;
            out1_valid <= 1'b0;
        end else begin
            if (write_mem) begin
                write_ptr <= write_ptr + 8'd1;
            end
            if (read_mem) begin
                read_ptr <= read_ptr + 8'd1;
            end
            read_pending <= read_mem;
            out0_valid <= (kept != 2'd0) | read_pending | direct;
            out1_valid <= (kept == 2'd2) | ((kept == 2'd1) & (read_pending | direct)) | ((kept == 2'd0) & read_pending & direct);
        end
    end

    // data loads every cycle, and an empty slot holds don't-care data
    always @(posedge clk_core) begin
        if (kept != 2'd0) begin
            out0 <= pop ? out1 : out0;
        end else begin
            out0 <= arriving;
        end
        if (kept == 2'd2) begin
            out1 <= out1;
        end else if (kept == 2'd1) begin
            out1 <= arriving;
        end else begin
            out1 <= push_data[58:0];
        end
    end

endmodule
