module mcs_unpack (
    input  wire         clk_core,
    input  wire         rst_core_n,
    input  wire         fw_valid,
    input  wire [8:0]   fw_line,
    input  wire [255:0] fw_data,
    input  wire         cmd_valid,
    output wire         cmd_ready,
    input  wire [63:0]  cmd_data,
    input  wire         free_valid,
    input  wire [6:0]   free_base,
    input  wire [6:0]   free_last,
    output wire         po_valid,
    input  wire         po_ready,
    output wire         po_last,
    output wire [255:0] po_data,
    output wire         rel_valid,
    input  wire         rel_ready,
    output wire [7:0]   rel_entry,
    input  wire         scan_en,
    input  wire [3:0]   scan_in,
    output wire [3:0]   scan_out
);

    // the reset arrives from a top flop and is used synchronously
    reg rst;

    always @(posedge clk_core) begin
        rst <= !rst_core_n;
    end

    // chains are stitched after placement
    assign scan_out = 4'd0;

    // scan inputs and reserved command bits are not used here
    wire unused_inputs = &{1'b0, scan_in, cmd_data[63:50]};

    wire         head_valid;
    wire [49:0]  head;
    wire         start;
    wire         start_slot;
    wire         desc_load;
    wire         cur_slot;
    wire [14:0]  desc_fields;
    wire         read_done;
    wire         read_done_slot;

    wire         desc_req;
    wire [8:0]   desc_req_line;
    wire         delta_req;
    wire [8:0]   delta_req_line;
    wire         index_req;
    wire [8:0]   index_req_line;
    wire [2:0]   grant;
    wire [2:0]   ret_valid;
    wire [2:0]   ret_pair;

    wire         write_valid;
    wire [8:0]   write_line;
    wire         copy_hit;
    wire [11:0]  copy_widths;
    wire [511:0] written;
    wire         head_header_written;
    wire [6:0]   start_last;

    wire [1:0]   pair_ce;
    wire [1:0]   pair_we;
    wire [15:0]  pair_addr;
    wire [255:0] pair_wdata;
    wire [255:0] pair0_rdata;
    wire [255:0] pair1_rdata;

    wire         field_valid;
    wire [63:0]  field_window;
    wire [3:0]   field_x_at;
    wire [4:0]   field_y_at;
    wire [5:0]   field_z_at;
    wire [5:0]   sign_x_at;
    wire [5:0]   sign_y_at;
    wire [5:0]   sign_z_at;
    wire [11:0]  field_widths;
    wire [12:0]  field_tag;
    wire [95:0]  base_xyz;

    wire         delta_valid;
    wire [16:0]  delta_x;
    wire [16:0]  delta_y;
    wire [16:0]  delta_z;
    wire [11:0]  delta_tag;

    wire         vtx_wen;
    wire [6:0]   vtx_waddr;
    wire [63:0]  vtx_wdata;
    wire         vtx_wslot;
    wire [6:0]   vtx_wcount;
    wire         vtx_wlast;

    wire [1:0]   busy;
    wire [1:0]   desc_ok;
    wire [1:0]   index_ok;
    wire [1:0]   all_written;
    wire [13:0]  slot_base;
    wire [13:0]  slot_last;
    wire [13:0]  slot_index_line;
    wire [15:0]  slot_nt_m1;
    wire [31:0]  slot_tile;
    wire [1:0]   slot_eot;
    wire [13:0]  slot_written;

    wire         index_done;
    wire         index_slot;
    wire         index_head_valid;
    wire [251:0] index_head;
    wire         index_pop;

    wire         can_issue;
    wire         issue;
    wire [2:0]   ren;
    wire [2:0]   bypass;
    wire [2:0]   late;
    wire [6:0]   raddr0;
    wire [6:0]   raddr1;
    wire [6:0]   raddr2;
    wire         issue_slot;
    wire         issue_last;
    wire         issue_eot;
    wire [15:0]  issue_tile;
    wire [63:0]  vtx0_rdata;
    wire [63:0]  vtx1_rdata;
    wire [63:0]  vtx2_rdata;

    // commands
    mcs_up_cmdq u_cmdq (
        .clk        (clk_core),
        .rst        (rst),
        .scan_en    (scan_en),
        .cmd_valid  (cmd_valid),
        .cmd_fields ({cmd_data[11:7], cmd_data[49:12], cmd_data[6:0]}),
        .cmd_ready  (cmd_ready),
        .pop        (start),
        .head_valid (head_valid),
        .head       (head)
    );

    // staging pool port
    mcs_up_fill u_fill (
        .clk        (clk_core),
        .rst        (rst),
        .scan_en    (scan_en),
        .fw_valid   (fw_valid),
        .fw_line    (fw_line),
        .fw_data    (fw_data),
        .req_valid  ({delta_req, index_req, desc_req}),
        .req_line   ({delta_req_line, index_req_line, desc_req_line}),
        .grant      (grant),
        .ret_valid  (ret_valid),
        .ret_pair   (ret_pair),
        .write_valid (write_valid),
        .write_line (write_line),
        .pair_ce    (pair_ce),
        .pair_we    (pair_we),
        .pair_addr  (pair_addr),
        .pair_wdata (pair_wdata)
    );

    mcs_ram_256x128 u_stage0 (
        .clk   (clk_core),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .addr  (pair_addr[7:0]),
        .wdata (pair_wdata[127:0]),
        .rdata (pair0_rdata[127:0])
    );

    mcs_ram_256x128 u_stage1 (
        .clk   (clk_core),
        .ce    (pair_ce[0]),
        .we    (pair_we[0]),
        .addr  (pair_addr[7:0]),
        .wdata (pair_wdata[255:128]),
        .rdata (pair0_rdata[255:128])
    );

    mcs_ram_256x128 u_stage2 (
        .clk   (clk_core),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .addr  (pair_addr[15:8]),
        .wdata (pair_wdata[127:0]),
        .rdata (pair1_rdata[127:0])
    );

    mcs_ram_256x128 u_stage3 (
        .clk   (clk_core),
        .ce    (pair_ce[1]),
        .we    (pair_we[1]),
        .addr  (pair_addr[15:8]),
        .wdata (pair_wdata[255:128]),
        .rdata (pair1_rdata[255:128])
    );

    // staging lines written in each run
    mcs_up_record u_record (
        .clk         (clk_core),
        .rst         (rst),
        .free_valid  (free_valid),
        .free_base   (free_base),
        .free_last   (free_last),
        .write_valid (write_valid),
        .write_line  (write_line),
        .written     (written)
    );

    // header lines as they are filled
    mcs_up_headers u_headers (
        .clk         (clk_core),
        .rst         (rst),
        .fill_valid  (write_valid),
        .fill_line   (write_line),
        .fill_widths (pair_wdata[11:0]),
        .page        (head[6:0]),
        .page_written (head_header_written),
        .hit         (copy_hit),
        .widths      (copy_widths)
    );

    // vertex decode
    mcs_up_decode u_decode (
        .clk            (clk_core),
        .rst            (rst),
        .scan_en        (scan_en),
        .head_valid     (head_valid),
        .head           (head[19:0]),
        .head_count_m1  (head[49:45]),
        .written        (written),
        .head_header_written (head_header_written),
        .start_last     (start_last),
        .copy_hit       (copy_hit),
        .copy_widths    (copy_widths),
        .slot_busy      (busy),
        .start          (start),
        .start_slot     (start_slot),
        .desc_load      (desc_load),
        .cur_slot       (cur_slot),
        .desc_fields    (desc_fields),
        .read_done      (read_done),
        .read_done_slot (read_done_slot),
        .desc_req       (desc_req),
        .desc_req_line  (desc_req_line),
        .desc_grant     (grant[0]),
        .desc_ret       (ret_valid[0]),
        .desc_ret_pair  (ret_pair[0]),
        .delta_req      (delta_req),
        .delta_req_line (delta_req_line),
        .delta_grant    (grant[2]),
        .delta_ret      (ret_valid[2]),
        .delta_ret_pair (ret_pair[2]),
        .pair0_rdata    (pair0_rdata),
        .pair1_rdata    (pair1_rdata),
        .field_valid        (field_valid),
        .field_window       (field_window),
        .field_x_at           (field_x_at),
        .field_y_at           (field_y_at),
        .field_z_at           (field_z_at),
        .sign_x_at           (sign_x_at),
        .sign_y_at           (sign_y_at),
        .sign_z_at           (sign_z_at),
        .field_widths       (field_widths),
        .field_tag          (field_tag),
        .base_xyz       (base_xyz)
    );

    mcs_up_extract u_extract (
        .clk      (clk_core),
        .rst      (rst),
        .field_valid  (field_valid),
        .field_window (field_window),
        .field_x_at     (field_x_at),
        .field_y_at     (field_y_at),
        .field_z_at     (field_z_at),
        .sign_x_at     (sign_x_at),
        .sign_y_at     (sign_y_at),
        .sign_z_at     (sign_z_at),
        .field_widths (field_widths),
        .field_tag    ({field_tag[12:6], field_tag[4:0]}),
        .delta_valid  (delta_valid),
        .delta_x     (delta_x),
        .delta_y     (delta_y),
        .delta_z     (delta_z),
        .delta_tag    (delta_tag)
    );

    mcs_up_convert u_convert (
        .clk        (clk_core),
        .rst        (rst),
        .field_valid    (field_valid),
        .field_first    (field_tag[5]),
        .delta_valid    (delta_valid),
        .delta_x       (delta_x),
        .delta_y       (delta_y),
        .delta_z       (delta_z),
        .delta_tag      (delta_tag),
        .base_xyz   (base_xyz),
        .vtx_wen    (vtx_wen),
        .vtx_waddr  (vtx_waddr),
        .vtx_wdata  (vtx_wdata),
        .vtx_wslot  (vtx_wslot),
        .vtx_wcount (vtx_wcount),
        .vtx_wlast  (vtx_wlast)
    );

    // slots and release
    mcs_up_slots u_slots (
        .clk             (clk_core),
        .rst             (rst),
        .start           (start),
        .start_slot      (start_slot),
        .head            ({head[44:20], head[6:0]}),
        .start_last      (start_last),
        .desc_load       (desc_load),
        .desc_slot       (cur_slot),
        .desc_fields     (desc_fields),
        .read_done       (read_done),
        .read_done_slot  (read_done_slot),
        .vtx_wen         (vtx_wen),
        .vtx_wslot       (vtx_wslot),
        .vtx_wcount      (vtx_wcount),
        .vtx_wlast       (vtx_wlast),
        .index_done      (index_done),
        .index_done_slot (index_slot),
        .last_read       (issue & issue_last),
        .last_read_slot  (issue_slot),
        .busy            (busy),
        .desc_ok         (desc_ok),
        .index_ok        (index_ok),
        .all_written     (all_written),
        .slot_base       (slot_base),
        .slot_last       (slot_last),
        .slot_index_line (slot_index_line),
        .slot_nt_m1      (slot_nt_m1),
        .slot_tile       (slot_tile),
        .slot_eot        (slot_eot),
        .slot_written    (slot_written),
        .rel_valid       (rel_valid),
        .rel_ready       (rel_ready),
        .rel_entry       (rel_entry)
    );

    // index lines
    mcs_up_index u_index (
        .clk             (clk_core),
        .rst             (rst),
        .scan_en         (scan_en),
        .busy            (busy),
        .desc_ok         (desc_ok),
        .index_ok        (index_ok),
        .slot_base       (slot_base),
        .slot_last       (slot_last),
        .written         (written),
        .slot_index_line (slot_index_line),
        .slot_nt_m1      (slot_nt_m1),
        .req             (index_req),
        .req_line        (index_req_line),
        .grant           (grant[1]),
        .ret             (ret_valid[1]),
        .ret_pair        (ret_pair[1]),
        .pair0_rdata     (pair0_rdata[251:0]),
        .pair1_rdata     (pair1_rdata[251:0]),
        .index_done      (index_done),
        .index_slot      (index_slot),
        .head_valid      (index_head_valid),
        .head_line       (index_head),
        .pop             (index_pop)
    );

    // triangle assembly
    mcs_up_tri u_tri (
        .clk          (clk_core),
        .rst          (rst),
        .head_valid   (index_head_valid),
        .head_line    (index_head),
        .index_pop    (index_pop),
        .slot_nt_m1   (slot_nt_m1),
        .slot_tile    (slot_tile),
        .slot_eot     (slot_eot),
        .slot_written (slot_written),
        .all_written  (all_written),
        .vtx_wen      (vtx_wen),
        .vtx_wslot    (vtx_wslot),
        .vtx_wlast    (vtx_wlast),
        .field_valid  (field_valid),
        .field_waddr  (field_tag[12:6]),
        .field_last   (field_tag[4]),
        .delta_valid      (delta_valid),
        .next_waddr      (delta_tag[11:5]),
        .next_last    (delta_tag[4]),
        .can_issue    (can_issue),
        .issue        (issue),
        .ren          (ren),
        .bypass       (bypass),
        .late         (late),
        .raddr0       (raddr0),
        .raddr1       (raddr1),
        .raddr2       (raddr2),
        .issue_slot   (issue_slot),
        .issue_last   (issue_last),
        .issue_eot    (issue_eot),
        .issue_tile   (issue_tile)
    );

    mcs_rf_128x64 u_vtx0 (
        .clk   (clk_core),
        .ren   (ren[0]),
        .raddr (raddr0),
        .rdata (vtx0_rdata),
        .wen   (vtx_wen),
        .waddr (vtx_waddr),
        .wdata (vtx_wdata)
    );

    mcs_rf_128x64 u_vtx1 (
        .clk   (clk_core),
        .ren   (ren[1]),
        .raddr (raddr1),
        .rdata (vtx1_rdata),
        .wen   (vtx_wen),
        .waddr (vtx_waddr),
        .wdata (vtx_wdata)
    );

    mcs_rf_128x64 u_vtx2 (
        .clk   (clk_core),
        .ren   (ren[2]),
        .raddr (raddr2),
        .rdata (vtx2_rdata),
        .wen   (vtx_wen),
        .waddr (vtx_waddr),
        .wdata (vtx_wdata)
    );

    // primitive output
    mcs_up_out u_out (
        .clk        (clk_core),
        .rst        (rst),
        .scan_en    (scan_en),
        .issue      (issue),
        .bypass     (bypass),
        .late       (late),
        .vtx_wen    (vtx_wen),
        .vtx_wdata  (vtx_wdata),
        .issue_last (issue_last),
        .issue_eot  (issue_eot),
        .issue_tile (issue_tile),
        .vtx0_rdata (vtx0_rdata),
        .vtx1_rdata (vtx1_rdata),
        .vtx2_rdata (vtx2_rdata),
        .can_issue  (can_issue),
        .po_valid   (po_valid),
        .po_ready   (po_ready),
        .po_last    (po_last),
        .po_data    (po_data)
    );

endmodule
