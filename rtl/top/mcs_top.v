module mcs_top #(
    parameter FETCH_TAGS = 64
) (
    input  wire         clk_core,
    input  wire         rst_core_n,

    input  wire         tl_valid,
    output wire         tl_ready,
    input  wire [63:0]  tl_data,

    output wire         fetch_valid,
    input  wire         fetch_ready,
    output wire [63:0]  fetch_data,

    input  wire         fill_valid,
    input  wire [5:0]   fill_tag,
    input  wire [255:0] fill_data,

    output wire         prim_valid,
    input  wire         prim_ready,
    output wire [255:0] prim_data,

    input  wire         clk_reg,
    input  wire         rst_reg_n,
    input  wire         reg_req,
    output wire         reg_ack,
    input  wire         reg_write,
    input  wire [11:0]  reg_addr,
    input  wire [31:0]  reg_wdata,
    output wire [31:0]  reg_rdata,

    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [20:0]  scan_in,
    output wire [20:0]  scan_out
);

    // resets
    wire rst_core;
    wire rst_reg;
    wire rst_reg_core;
    wire core_running;
    wire reg_running;
    wire unused_running;
    reg  unpack_rst_n;

    // residency banks and lookahead queue
    wire        resid0_ren;
    wire [6:0]  resid0_raddr;
    wire [63:0] resid0_rdata;
    wire        resid0_wen;
    wire [6:0]  resid0_waddr;
    wire [63:0] resid0_wdata;
    wire        resid1_ren;
    wire [6:0]  resid1_raddr;
    wire [63:0] resid1_rdata;
    wire        resid1_wen;
    wire [6:0]  resid1_waddr;
    wire [63:0] resid1_wdata;
    wire        laq_ren;
    wire [6:0]  laq_raddr;
    wire [63:0] laq_rdata;
    wire        laq_wen;
    wire [6:0]  laq_waddr;
    wire [63:0] laq_wdata;

    // allocations, header writes, page valid
    wire        tl_ready_core;
    wire        fq_ready;
    wire        fq_push;
    wire [31:0] fq_page;
    wire [1:0]  fq_part;
    wire [6:0]  fq_base;
    wire [4:0]  fq_count_m1;
    wire [7:0]  fq_entry;
    wire        hdr_valid;
    wire [7:0]  hdr_entry;
    wire [11:0] hdr_widths;
    wire        pv_set;
    wire [1:0]  pv_part;
    wire [6:0]  pv_page;
    wire        ref_accept;
    wire        miss;

    // partition interfaces
    wire [3:0]    cmd_valid;
    wire [255:0]  cmd_data;
    wire [3:0]    cmd_ready;
    wire          ord_push;
    wire [1:0]    ord_part;
    wire          ord_ready;
    wire [3:0]    rel_valid;
    wire [31:0]   rel_entry;
    wire [3:0]    rel_ready;
    wire          cluster_freed;
    wire [7:0]    cluster_freed_entry;
    wire [3:0]    free_valid;
    wire [6:0]    free_base;
    wire [6:0]    free_last;
    wire [3:0]    po_valid;
    wire [3:0]    po_ready;
    wire [3:0]    po_last;
    wire [1023:0] po_data;
    wire [3:0]    fw_valid;
    wire [8:0]    fw_line;
    wire [255:0]  fw_data;

    // fetch and fill
    wire         fetch_valid_core;
    wire         quiet;
    wire         lookup_valid;
    wire [5:0]   lookup_tag;
    wire         lookup_hit;
    wire [1:0]   lookup_part;
    wire [8:0]   lookup_line;
    wire [7:0]   lookup_entry;
    wire         lookup_first;
    wire         lookup_known;
    wire [6:0]   tags_busy;
    wire [7:0]   revision;
    wire         drop_pulse;

    // merge and register port
    wire         prim_valid_core;
    wire         prim_pulse;
    wire         reg_ack_port;
    wire         xreq;
    wire         xwrite;
    wire [11:0]  xaddr;
    wire [15:0]  xwdata;
    wire         xack;
    wire [31:0]  xrdata;

    // reset synchronizers
    mcs_rst_sync u_rst_core (
        .clk       (clk_core),
        .rst_n_in  (rst_core_n),
        .test_mode (test_mode),
        .rst_out   (rst_core),
        .running   (core_running)
    );

    mcs_rst_sync u_rst_reg (
        .clk       (clk_reg),
        .rst_n_in  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out   (rst_reg),
        .running   (reg_running)
    );

    mcs_rst_sync u_rst_reg_core (
        .clk       (clk_core),
        .rst_n_in  (rst_reg_n),
        .test_mode (test_mode),
        .rst_out   (rst_reg_core),
        .running   (unused_running)
    );

    always @(posedge clk_core) begin
        unpack_rst_n <= !rst_core;
    end

    // handshake outputs closed while their domain is in reset
    assign tl_ready = tl_ready_core & core_running;
    assign fetch_valid = fetch_valid_core & core_running;
    assign prim_valid = prim_valid_core & core_running;
    assign reg_ack = reg_ack_port & reg_running;

    // residency core
    mcs_resid_core u_resid_core (
        .clk_core     (clk_core),
        .rst          (rst_core),
        .tl_valid     (tl_valid),
        .tl_data      (tl_data),
        .tl_ready     (tl_ready_core),
        .resid0_ren   (resid0_ren),
        .resid0_raddr (resid0_raddr),
        .resid0_rdata (resid0_rdata),
        .resid0_wen   (resid0_wen),
        .resid0_waddr (resid0_waddr),
        .resid0_wdata (resid0_wdata),
        .resid1_ren   (resid1_ren),
        .resid1_raddr (resid1_raddr),
        .resid1_rdata (resid1_rdata),
        .resid1_wen   (resid1_wen),
        .resid1_waddr (resid1_waddr),
        .resid1_wdata (resid1_wdata),
        .laq_ren      (laq_ren),
        .laq_raddr    (laq_raddr),
        .laq_rdata    (laq_rdata),
        .laq_wen      (laq_wen),
        .laq_waddr    (laq_waddr),
        .laq_wdata    (laq_wdata),
        .fq_ready     (fq_ready),
        .fq_push      (fq_push),
        .fq_page      (fq_page),
        .fq_part      (fq_part),
        .fq_base      (fq_base),
        .fq_count_m1  (fq_count_m1),
        .fq_entry     (fq_entry),
        .hdr_valid    (hdr_valid),
        .hdr_entry    (hdr_entry),
        .hdr_widths   (hdr_widths),
        .pv_set       (pv_set),
        .pv_part      (pv_part),
        .pv_page      (pv_page),
        .cmd_valid    (cmd_valid),
        .cmd_data     (cmd_data),
        .cmd_ready    (cmd_ready),
        .ord_push     (ord_push),
        .ord_part     (ord_part),
        .ord_ready    (ord_ready),
        .rel_valid    (rel_valid),
        .rel_entry    (rel_entry),
        .rel_ready    (rel_ready),
        .cluster_freed       (cluster_freed),
        .cluster_freed_entry (cluster_freed_entry),
        .part_free_valid (free_valid),
        .part_free_base  (free_base),
        .part_free_last  (free_last),
        .ref_accept   (ref_accept),
        .miss         (miss)
    );

    mcs_rf_128x64 u_resid0 (
        .clk   (clk_core),
        .ren   (resid0_ren),
        .raddr (resid0_raddr),
        .rdata (resid0_rdata),
        .wen   (resid0_wen),
        .waddr (resid0_waddr),
        .wdata (resid0_wdata)
    );

    mcs_rf_128x64 u_resid1 (
        .clk   (clk_core),
        .ren   (resid1_ren),
        .raddr (resid1_raddr),
        .rdata (resid1_rdata),
        .wen   (resid1_wen),
        .waddr (resid1_waddr),
        .wdata (resid1_wdata)
    );

    mcs_rf_128x64 u_laq (
        .clk   (clk_core),
        .ren   (laq_ren),
        .raddr (laq_raddr),
        .rdata (laq_rdata),
        .wen   (laq_wen),
        .waddr (laq_waddr),
        .wdata (laq_wdata)
    );

    // prefetcher and fill router
    mcs_prefetch #(
        .FETCH_TAGS (FETCH_TAGS)
    ) u_prefetch (
        .clk_core     (clk_core),
        .rst          (rst_core),
        .scan_en      (scan_en),
        .quiet        (quiet),
        .fq_ready     (fq_ready),
        .fq_push      (fq_push),
        .fq_page      (fq_page),
        .fq_part      (fq_part),
        .fq_base      (fq_base),
        .fq_count_m1  (fq_count_m1),
        .fq_entry     (fq_entry),
        .fetch_valid  (fetch_valid_core),
        .fetch_ready  (fetch_ready),
        .fetch_data   (fetch_data),
        .lookup_valid (lookup_valid),
        .lookup_tag   (lookup_tag),
        .lookup_hit   (lookup_hit),
        .lookup_part  (lookup_part),
        .lookup_line  (lookup_line),
        .lookup_entry (lookup_entry),
        .lookup_first (lookup_first),
        .lookup_known (lookup_known),
        .cluster_freed       (cluster_freed),
        .cluster_freed_entry (cluster_freed_entry),
        .tags_busy    (tags_busy)
    );

    mcs_fill u_fill (
        .clk_core     (clk_core),
        .rst          (rst_core),
        .scan_en      (scan_en),
        .quiet        (quiet),
        .fill_valid   (fill_valid),
        .fill_tag     (fill_tag),
        .fill_data    (fill_data),
        .lookup_valid (lookup_valid),
        .lookup_tag   (lookup_tag),
        .lookup_hit   (lookup_hit),
        .lookup_part  (lookup_part),
        .lookup_line  (lookup_line),
        .lookup_entry (lookup_entry),
        .lookup_first (lookup_first),
        .lookup_known (lookup_known),
        .fw_valid     (fw_valid),
        .fw_line      (fw_line),
        .fw_data      (fw_data),
        .hdr_valid    (hdr_valid),
        .hdr_entry    (hdr_entry),
        .hdr_widths   (hdr_widths),
        .pv_set       (pv_set),
        .pv_part      (pv_part),
        .pv_page      (pv_page),
        .drop_pulse   (drop_pulse)
    );

    // primitive merge
    mcs_merge u_merge (
        .clk_core   (clk_core),
        .rst        (rst_core),
        .scan_en    (scan_en),
        .ord_push   (ord_push),
        .ord_part   (ord_part),
        .ord_ready  (ord_ready),
        .po_valid   (po_valid),
        .po_last    (po_last),
        .po_data    (po_data),
        .po_ready   (po_ready),
        .prim_valid (prim_valid_core),
        .prim_ready (prim_ready),
        .prim_data  (prim_data),
        .prim_pulse (prim_pulse)
    );

    // register port
    mcs_reg_if u_reg_if (
        .clk_reg   (clk_reg),
        .rst       (rst_reg),
        .scan_en   (scan_en),
        .reg_req   (reg_req),
        .reg_write (reg_write),
        .reg_addr  (reg_addr),
        .reg_wdata (reg_wdata[15:0]),
        .reg_ack   (reg_ack_port),
        .reg_rdata (reg_rdata),
        .xreq      (xreq),
        .xwrite    (xwrite),
        .xaddr     (xaddr),
        .xwdata    (xwdata),
        .xack      (xack),
        .xrdata    (xrdata)
    );

    mcs_regs #(
        .FETCH_TAGS (FETCH_TAGS)
    ) u_regs (
        .clk_core     (clk_core),
        .rst          (rst_core),
        .rst_reg_core (rst_reg_core),
        .scan_en      (scan_en),
        .xreq         (xreq),
        .xwrite       (xwrite),
        .xaddr        (xaddr),
        .xwdata       (xwdata),
        .xack         (xack),
        .xrdata       (xrdata),
        .ref_accept   (ref_accept),
        .miss         (miss),
        .prim_pulse   (prim_pulse),
        .drop_pulse   (drop_pulse),
        .tags_busy    (tags_busy),
        .revision     (revision),
        .quiet        (quiet)
    );

    // revision byte of ID, in tie cells
    mcs_rev_tie #(
        .VALUE (8'h01)
    ) u_rev (
        .revision (revision)
    );

    // partitions
    mcs_unpack u_unpack0 (
        .clk_core   (clk_core),
        .rst_core_n (unpack_rst_n),
        .fw_valid   (fw_valid[0]),
        .fw_line    (fw_line),
        .fw_data    (fw_data),
        .cmd_valid  (cmd_valid[0]),
        .cmd_ready  (cmd_ready[0]),
        .cmd_data   (cmd_data[63:0]),
        .free_valid (free_valid[0]),
        .free_base  (free_base),
        .free_last  (free_last),
        .po_valid   (po_valid[0]),
        .po_ready   (po_ready[0]),
        .po_last    (po_last[0]),
        .po_data    (po_data[255:0]),
        .rel_valid  (rel_valid[0]),
        .rel_ready  (rel_ready[0]),
        .rel_entry  (rel_entry[7:0]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[3:0]),
        .scan_out   (scan_out[3:0])
    );

    mcs_unpack u_unpack1 (
        .clk_core   (clk_core),
        .rst_core_n (unpack_rst_n),
        .fw_valid   (fw_valid[1]),
        .fw_line    (fw_line),
        .fw_data    (fw_data),
        .cmd_valid  (cmd_valid[1]),
        .cmd_ready  (cmd_ready[1]),
        .cmd_data   (cmd_data[127:64]),
        .free_valid (free_valid[1]),
        .free_base  (free_base),
        .free_last  (free_last),
        .po_valid   (po_valid[1]),
        .po_ready   (po_ready[1]),
        .po_last    (po_last[1]),
        .po_data    (po_data[511:256]),
        .rel_valid  (rel_valid[1]),
        .rel_ready  (rel_ready[1]),
        .rel_entry  (rel_entry[15:8]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[7:4]),
        .scan_out   (scan_out[7:4])
    );

    mcs_unpack u_unpack2 (
        .clk_core   (clk_core),
        .rst_core_n (unpack_rst_n),
        .fw_valid   (fw_valid[2]),
        .fw_line    (fw_line),
        .fw_data    (fw_data),
        .cmd_valid  (cmd_valid[2]),
        .cmd_ready  (cmd_ready[2]),
        .cmd_data   (cmd_data[191:128]),
        .free_valid (free_valid[2]),
        .free_base  (free_base),
        .free_last  (free_last),
        .po_valid   (po_valid[2]),
        .po_ready   (po_ready[2]),
        .po_last    (po_last[2]),
        .po_data    (po_data[767:512]),
        .rel_valid  (rel_valid[2]),
        .rel_ready  (rel_ready[2]),
        .rel_entry  (rel_entry[23:16]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[11:8]),
        .scan_out   (scan_out[11:8])
    );

    mcs_unpack u_unpack3 (
        .clk_core   (clk_core),
        .rst_core_n (unpack_rst_n),
        .fw_valid   (fw_valid[3]),
        .fw_line    (fw_line),
        .fw_data    (fw_data),
        .cmd_valid  (cmd_valid[3]),
        .cmd_ready  (cmd_ready[3]),
        .cmd_data   (cmd_data[255:192]),
        .free_valid (free_valid[3]),
        .free_base  (free_base),
        .free_last  (free_last),
        .po_valid   (po_valid[3]),
        .po_ready   (po_ready[3]),
        .po_last    (po_last[3]),
        .po_data    (po_data[1023:768]),
        .rel_valid  (rel_valid[3]),
        .rel_ready  (rel_ready[3]),
        .rel_entry  (rel_entry[31:24]),
        .scan_en    (scan_en),
        .scan_in    (scan_in[15:12]),
        .scan_out   (scan_out[15:12])
    );

    // simulation check: no page of a free run receives its last beat
    // it is gated by the reset pin, because from an arbitrary start state the synchronized reset
    // reaches the logic only a few edges after the pin falls
    always @(posedge clk_core) begin
        if (rst_core_n & !rst_core & pv_set) begin
            assert (!u_resid_core.u_alloc.free_map[{pv_part, pv_page}]);
        end
    end

    // simulation checks of dispatch: a held command is never overwritten, a credit is spent only
    // while one is held, a head never both passes and waits in its register, and the order queue
    // never holds more than its stated 39 entries. They start after the first edge with the
    // synchronized reset high, since the sign-off's netlist runs begin from all-ones and arbitrary
    // states in which dispatch is not yet reset while the reset pin is already high, and they hold
    // in func mode only, since a shift loads the flops with scan data.
    bit dispatch_reset_seen = 1'b0;

    always @(posedge clk_core) begin
        if (rst_core) begin
            dispatch_reset_seen <= 1'b1;
        end
    end

    always @(posedge clk_core) begin
        if (dispatch_reset_seen & rst_core_n & !rst_core & !scan_en & !test_mode) begin
            assert ((u_resid_core.u_dispatch.held & u_resid_core.u_dispatch.load) == 4'd0);
            assert ((u_resid_core.u_dispatch.spent & ~u_resid_core.u_dispatch.credit) == 4'd0);
            assert (!(u_resid_core.u_dispatch.pass & u_resid_core.u_dispatch.hold));
            assert (u_merge.order_used <= 6'd39);
        end
    end

    // top chains are stitched after placement
    assign scan_out[20:16] = 5'd0;

    // no register takes write data above bit 15
    wire unused_inputs = &{1'b0, scan_in[20:16], reg_wdata[31:16]};

endmodule
