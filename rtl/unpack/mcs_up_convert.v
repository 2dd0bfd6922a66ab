module mcs_up_convert (
    input  wire        clk,
    input  wire        rst,
    input  wire        field_valid,
    input  wire        field_first,
    input  wire        delta_valid,
    input  wire [16:0] delta_x,
    input  wire [16:0] delta_y,
    input  wire [16:0] delta_z,
    input  wire [11:0] delta_tag,
    input  wire [95:0] base_xyz,
    output wire        vtx_wen,
    output wire [6:0]  vtx_waddr,
    output wire [63:0] vtx_wdata,
    output wire        vtx_wslot,
    output wire [6:0]  vtx_wcount,
    output wire        vtx_wlast
);

    reg         acc_valid;
    reg  [11:0] acc_tag;
    reg  [6:0]  acc_count;
    reg  [31:0] acc_x;
    reg  [31:0] acc_y;
    reg  [31:0] acc_z;

    always @(posedge clk) begin
        if (rst) begin
            acc_valid <= 1'b0;
        end else begin
            acc_valid <= delta_valid;
        end
    end

    // accumulate
    // the base is loaded while a command's first vertex is still in extraction, which keeps the mux off the adder
    // the adder is idle in that cycle, because a first vertex trails the last vertex before it by two cycles or more
    always @(posedge clk) begin
        if (delta_valid) begin
            acc_x <= acc_x + {{15{delta_x[16]}}, delta_x};
            acc_y <= acc_y + {{15{delta_y[16]}}, delta_y};
            acc_z <= acc_z + {{15{delta_z[16]}}, delta_z};
        end else if (field_valid & field_first) begin
            acc_x <= base_xyz[31:0];
            acc_y <= base_xyz[63:32];
            acc_z <= base_xyz[95:64];
        end
    end

    always @(posedge clk) begin
        if (delta_valid) begin
            acc_tag <= delta_tag;
            acc_count <= {1'b0, delta_tag[10:5]} + 7'd1;
        end
    end

    // arithmetic shift and clamp to screen space
    wire [3:0] shift = acc_tag[3:0];
    wire acc_last = acc_tag[4];

    // a negative sum clamps to zero, so a logical shift is enough
    wire [31:0] scaled_x = acc_x >> shift;
    wire [31:0] scaled_y = acc_y >> shift;
    wire [31:0] scaled_z = acc_z >> shift;

    wire over_x = (scaled_x[31:24] != 8'd0);
    wire over_y = (scaled_y[31:24] != 8'd0);
    wire over_z = (scaled_z[31:16] != 16'd0);

    wire [23:0] screen_x = acc_x[31] ? 24'd0 : (over_x ? 24'hffffff : scaled_x[23:0]);
    wire [23:0] screen_y = acc_y[31] ? 24'd0 : (over_y ? 24'hffffff : scaled_y[23:0]);
    wire [15:0] screen_z = acc_z[31] ? 16'd0 : (over_z ? 16'hffff : scaled_z[15:0]);

    // vertex write, same word to all three copies
    assign vtx_wen = acc_valid;
    assign vtx_waddr = acc_tag[11:5];
    assign vtx_wdata = {screen_z, screen_y, screen_x};
    assign vtx_wslot = acc_tag[11];
    assign vtx_wcount = acc_count;
    assign vtx_wlast = acc_last;

endmodule
