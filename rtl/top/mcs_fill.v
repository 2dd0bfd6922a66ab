module mcs_fill (
    input  wire         clk_core,
    input  wire         rst,
    input  wire         scan_en,
    input  wire         quiet,

    input  wire         fill_valid,
    input  wire [5:0]   fill_tag,
    input  wire [255:0] fill_data,

    output wire         lookup_valid,
    output wire [5:0]   lookup_tag,
    input  wire         lookup_hit,
    input  wire [1:0]   lookup_part,
    input  wire [8:0]   lookup_line,
    input  wire [7:0]   lookup_entry,
    input  wire         lookup_first,
    input  wire         lookup_known,

    output reg  [3:0]   fw_valid,
    output reg  [8:0]   fw_line,
    output reg  [255:0] fw_data,

    output reg          hdr_valid,
    output reg  [7:0]   hdr_entry,
    output reg  [11:0]  hdr_widths,

    output reg          pv_set,
    output reg  [1:0]   pv_part,
    output reg  [6:0]   pv_page,

    output reg          drop_pulse
);

    reg         beat_valid;
    reg [5:0]   beat_tag;
    reg [255:0] beat_data;

    wire beat_clk;
    wire line_clk;
    wire header_beat;
    wire last_beat;

    // pin registers
    always @(posedge clk_core) begin
        if (rst) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= fill_valid;
        end
    end

    always @(posedge clk_core) begin
        beat_tag <= fill_tag;
    end

    mcs_clk_gate u_beat_gate (
        .clk         (clk_core),
        .enable      (fill_valid),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= fill_data;
    end

    // tag lookup
    assign lookup_valid = beat_valid & !quiet;
    assign lookup_tag = beat_tag;
    assign header_beat = lookup_first & (lookup_line[1:0] == 2'd0);
    assign last_beat = lookup_line[1:0] == 2'd3;

    // line to the partitions
    always @(posedge clk_core) begin
        if (rst) begin
            fw_valid <= 4'd0;
            fw_line <= 9'd0;
        end else begin
            fw_valid[0] <= lookup_hit & (lookup_part == 2'd0);
            fw_valid[1] <= lookup_hit & (lookup_part == 2'd1);
            fw_valid[2] <= lookup_hit & (lookup_part == 2'd2);
            fw_valid[3] <= lookup_hit & (lookup_part == 2'd3);
            if (lookup_hit) begin
                fw_line <= lookup_line;
            end
        end
    end

    mcs_clk_gate u_line_gate (
        .clk         (clk_core),
        .enable      (beat_valid),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always @(posedge line_clk) begin
        fw_data <= beat_data;
    end

    // header write and page valid
    always @(posedge clk_core) begin
        if (rst) begin
            hdr_valid <= 1'b0;
            pv_set <= 1'b0;
            drop_pulse <= 1'b0;
        end else begin
            hdr_valid <= lookup_hit & header_beat;
            pv_set <= lookup_hit & last_beat;
            drop_pulse <= beat_valid & !lookup_known;
        end
    end

    always @(posedge clk_core) begin
        if (lookup_hit & header_beat) begin
            hdr_entry <= lookup_entry;
            hdr_widths <= beat_data[11:0];
        end
        if (lookup_hit & last_beat) begin
            pv_part <= lookup_part;
            pv_page <= lookup_line[8:2];
        end
    end

endmodule
