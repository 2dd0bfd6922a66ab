module mcs_up_extract (
    input  wire        clk,
    input  wire        rst,
    input  wire        field_valid,
    input  wire [63:0] field_window,
    input  wire [3:0]  field_x_at,
    input  wire [4:0]  field_y_at,
    input  wire [5:0]  field_z_at,
    input  wire [5:0]  sign_x_at,
    input  wire [5:0]  sign_y_at,
    input  wire [5:0]  sign_z_at,
    input  wire [11:0] field_widths,
    input  wire [11:0] field_tag,
    output reg         delta_valid,
    output reg  [16:0] delta_x,
    output reg  [16:0] delta_y,
    output reg  [16:0] delta_z,
    output reg  [11:0] delta_tag
);

    // fine shift, sign bits picked in parallel
    wire [15:0] field_x = field_window[{2'd0, field_x_at} +: 16];
    wire [15:0] field_y = field_window[{1'b0, field_y_at} +: 16];
    // the z field never starts above bit 47, the padding only keeps the select in range
    wire [79:0] padded = {16'd0, field_window};
    wire [15:0] field_z = padded[{1'b0, field_z_at} +: 16];

    wire sign_x = field_window[sign_x_at];
    wire sign_y = field_window[sign_y_at];
    wire sign_z = field_window[sign_z_at];

    // bits above the width take the sign
    wire [15:0] mask_x = 16'hffff >> (4'd15 - field_widths[3:0]);
    wire [15:0] mask_y = 16'hffff >> (4'd15 - field_widths[7:4]);
    wire [15:0] mask_z = 16'hffff >> (4'd15 - field_widths[11:8]);

    wire [15:0] signed_x = (field_x & mask_x) | ({16{sign_x}} & ~mask_x);
    wire [15:0] signed_y = (field_y & mask_y) | ({16{sign_y}} & ~mask_y);
    wire [15:0] signed_z = (field_z & mask_z) | ({16{sign_z}} & ~mask_z);

    always @(posedge clk) begin
        if (rst) begin
            delta_valid <= 1'b0;
        end else begin
            delta_valid <= field_valid;
        end
    end

    always @(posedge clk) begin
        if (field_valid) begin
            delta_x <= {sign_x, signed_x};
            delta_y <= {sign_y, signed_y};
            delta_z <= {sign_z, signed_z};
            delta_tag <= field_tag;
        end
    end

endmodule
