module mcs_regs #(
    parameter FETCH_TAGS = 32
) (
    input  wire         clk_core,
    input  wire         rst,
    input  wire         rst_reg_core,
    input  wire         scan_en,

    input  wire         xreq,
    input  wire         xwrite,
    input  wire [11:0]  xaddr,
    input  wire [15:0]  xwdata,
    output reg          xack,
    output reg  [31:0]  xrdata,

    input  wire         ref_accept,
    input  wire         miss,
    input  wire         prim_pulse,
    input  wire         drop_pulse,
    input  wire [6:0]   tags_busy,
    input  wire [7:0]   revision,

    output reg          quiet
);

    // the revision byte comes from tie cells that a change in metal can rewire
    localparam [23:0] ID_NAME = 24'h4D4353;
    localparam [15:0] QUIET_RESET = 16'd512;
    localparam [31:0] TAG_COUNT = FETCH_TAGS;

    wire req_sync;
    wire start;
    wire mapped;
    wire write_quiet;
    wire write_dropped;
    wire read_status;
    wire rdata_clk;

    reg [31:0] read_value;
    reg [15:0] quiet_cycles;
    reg [15:0] quiet_timer;
    reg        reset_seen;
    reg        ref_event;
    reg        miss_event;
    reg        prim_event;
    reg        drop_event;
    reg [31:0] dropped_count;
    reg [31:0] ref_count;
    reg [31:0] prim_count;
    reg [31:0] miss_count;

    // the request synchronizer stays out of reset, so a read in flight finishes across a core reset
    mcs_sync2 u_req_sync (
        .clk (clk_core),
        .rst (1'b0),
        .d   (xreq),
        .q   (req_sync)
    );

    assign start = req_sync & !xack & !rst;
    assign mapped = (xaddr[11:5] == 7'd0) & (xaddr[1:0] == 2'd0);
    assign write_quiet = start & xwrite & mapped & (xaddr[4:2] == 3'd1);
    assign write_dropped = start & xwrite & mapped & (xaddr[4:2] == 3'd2);
    assign read_status = start & !xwrite & mapped & (xaddr[4:2] == 3'd7);

    // acknowledge and read data hold through a core reset
    always @(posedge clk_core) begin
        xack <= req_sync & (xack | !rst);
    end

    always @(*) begin
        read_value = 32'd0;
        if (mapped) begin
            case (xaddr[4:2])
                3'd0: read_value = {ID_NAME, revision};
                3'd1: read_value = {16'd0, quiet_cycles};
                3'd2: read_value = dropped_count;
                3'd3: read_value = ref_count;
                3'd4: read_value = prim_count;
                3'd5: read_value = miss_count;
                3'd6: read_value = {9'd0, TAG_COUNT[6:0], 9'd0, tags_busy};
                default: read_value = {30'd0, quiet, reset_seen};
            endcase
        end
    end

    mcs_clk_gate u_rdata_gate (
        .clk         (clk_core),
        .enable      (start),
        .test_enable (scan_en),
        .gated_clk   (rdata_clk)
    );

    always @(posedge rdata_clk) begin
        xrdata <= read_value;
    end

    // quiet setting belongs to the register port reset, so a programmed value survives a core reset
    always @(posedge clk_core) begin
        if (rst_reg_core) begin
            quiet_cycles <= QUIET_RESET;
        end else if (write_quiet) begin
            quiet_cycles <= xwdata;
        end
    end

    // quiet time after core reset
    always @(posedge clk_core) begin
        if (rst) begin
            quiet_timer <= quiet_cycles;
            quiet <= quiet_cycles != 16'd0;
        end else begin
            if (quiet_timer != 16'd0) begin
                quiet_timer <= quiet_timer - 16'd1;
            end
            quiet <= quiet_timer > 16'd1;
        end
    end

    always @(posedge clk_core) begin
        if (rst) begin
            reset_seen <= 1'b1;
        end else if (read_status) begin
            reset_seen <= 1'b0;
        end
    end

    // event counters
    always @(posedge clk_core) begin
        if (rst) begin
            ref_event <= 1'b0;
            miss_event <= 1'b0;
            prim_event <= 1'b0;
            drop_event <= 1'b0;
        end else begin
            ref_event <= ref_accept;
            miss_event <= miss;
            prim_event <= prim_pulse;
            drop_event <= drop_pulse;
        end
    end

    always @(posedge clk_core) begin
        if (rst) begin
            ref_count <= 32'd0;
            prim_count <= 32'd0;
            miss_count <= 32'd0;
        end else begin
            ref_count <= ref_count + {31'd0, ref_event};
            prim_count <= prim_count + {31'd0, prim_event};
            miss_count <= miss_count + {31'd0, miss_event};
        end
    end

    // a beat dropped in the cycle of the clearing write is kept
    always @(posedge clk_core) begin
        if (rst) begin
            dropped_count <= 32'd0;
        end else if (write_dropped) begin
            dropped_count <= {31'd0, drop_event};
        end else begin
            dropped_count <= dropped_count + {31'd0, drop_event};
        end
    end

endmodule
