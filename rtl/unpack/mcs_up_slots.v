module mcs_up_slots (
    input  wire         clk,
    input  wire         rst,
    input  wire         start,
    input  wire         start_slot,
    input  wire [31:0]  head,
    input  wire [6:0]   start_last,
    input  wire         desc_load,
    input  wire         desc_slot,
    input  wire [14:0]  desc_fields,
    input  wire         read_done,
    input  wire         read_done_slot,
    input  wire         vtx_wen,
    input  wire         vtx_wslot,
    input  wire [6:0]   vtx_wcount,
    input  wire         vtx_wlast,
    input  wire         index_done,
    input  wire         index_done_slot,
    input  wire         last_read,
    input  wire         last_read_slot,
    output wire [1:0]   busy,
    output wire [1:0]   desc_ok,
    output wire [1:0]   index_ok,
    output wire [1:0]   all_written,
    output wire [13:0]  slot_base,
    output wire [13:0]  slot_last,
    output wire [13:0]  slot_index_line,
    output wire [15:0]  slot_nt_m1,
    output wire [31:0]  slot_tile,
    output wire [1:0]   slot_eot,
    output wire [13:0]  slot_written,
    output reg          rel_valid,
    input  wire         rel_ready,
    output reg  [7:0]   rel_entry
);

    wire [1:0]  reads_ok;
    wire [1:0]  released;
    wire [15:0] slot_entry;
    reg         rel_slot;

    // release register, in command order
    wire pending = busy[rel_slot] & reads_ok[rel_slot] & index_ok[rel_slot] & !released[rel_slot];
    wire rel_open = rel_ready | !rel_valid;
    wire rel_load = rel_open & pending;

    always @(posedge clk) begin
        if (rst) begin
            rel_valid <= 1'b0;
            rel_slot <= 1'b0;
        end else begin
            if (rel_open) begin
                rel_valid <= pending;
            end
            if (rel_load) begin
                rel_slot <= !rel_slot;
            end
        end
    end

    always @(posedge clk) begin
        if (rel_load) begin
            rel_entry <= rel_slot ? slot_entry[15:8] : slot_entry[7:0];
        end
    end

    // per-slot state
    genvar s;
    generate
        for (s = 0; s < 2; s = s + 1) begin : g_slot
            localparam [0:0] SLOT = s;

            reg  [6:0]  base;
            reg  [6:0]  last;
            reg  [6:0]  index_line;
            reg  [7:0]  nt_m1;
            reg  [15:0] tile;
            reg         eot;
            reg  [7:0]  entry;
            reg  [6:0]  written;
            reg         is_busy;
            reg         is_desc;
            reg         is_index;
            reg         is_read;
            reg         is_written;
            reg         is_released;
            reg         is_last_read;

            wire here_start = start & (start_slot == SLOT);
            wire here_desc = desc_load & (desc_slot == SLOT);
            wire here_write = vtx_wen & (vtx_wslot == SLOT);
            wire here_last_read = last_read & (last_read_slot == SLOT);

            // free the slot when its last triangle reads the vertices, not when that triangle leaves the
            // partition, because the command that takes the slot writes its first vertex five cycles later
            wire here_free = is_busy & (is_last_read | here_last_read) & is_released & is_written;

            always @(posedge clk) begin
                if (here_start) begin
                    base <= head[6:0];
                    last <= start_last;
                    tile <= head[22:7];
                    eot <= head[23];
                    entry <= head[31:24];
                end
            end

            always @(posedge clk) begin
                if (here_desc) begin
                    nt_m1 <= desc_fields[7:0];
                    index_line <= desc_fields[14:8];
                end
            end

            always @(posedge clk) begin
                if (here_start) begin
                    written <= 7'd0;
                end else if (here_write) begin
                    written <= vtx_wcount;
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    is_busy <= 1'b0;
                    is_desc <= 1'b0;
                    is_index <= 1'b0;
                    is_read <= 1'b0;
                    is_written <= 1'b0;
                    is_released <= 1'b0;
                    is_last_read <= 1'b0;
                end else if (here_start) begin
                    is_busy <= 1'b1;
                    is_desc <= 1'b0;
                    is_index <= 1'b0;
                    is_read <= 1'b0;
                    is_written <= 1'b0;
                    is_released <= 1'b0;
                    is_last_read <= 1'b0;
                end else begin
                    if (here_free) begin
                        is_busy <= 1'b0;
                    end
                    if (here_desc) begin
                        is_desc <= 1'b1;
                    end
                    if (index_done & (index_done_slot == SLOT)) begin
                        is_index <= 1'b1;
                    end
                    if (read_done & (read_done_slot == SLOT)) begin
                        is_read <= 1'b1;
                    end
                    if (here_write & vtx_wlast) begin
                        is_written <= 1'b1;
                    end
                    if (rel_load & (rel_slot == SLOT)) begin
                        is_released <= 1'b1;
                    end
                    if (here_last_read) begin
                        is_last_read <= 1'b1;
                    end
                end
            end

            assign busy[s] = is_busy;
            assign desc_ok[s] = is_desc;
            assign index_ok[s] = is_index;
            assign reads_ok[s] = is_read;
            assign all_written[s] = is_written;
            assign released[s] = is_released;
            assign slot_base[7*s +: 7] = base;
            assign slot_last[7*s +: 7] = last;
            assign slot_index_line[7*s +: 7] = index_line;
            assign slot_nt_m1[8*s +: 8] = nt_m1;
            assign slot_tile[16*s +: 16] = tile;
            assign slot_eot[s] = eot;
            assign slot_entry[8*s +: 8] = entry;
            assign slot_written[7*s +: 7] = written;
        end
    endgenerate

endmodule
