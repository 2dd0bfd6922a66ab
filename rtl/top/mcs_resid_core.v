module mcs_resid_core (
    input  wire         clk_core,
    input  wire         rst,

    input  wire         tl_valid,
    input  wire [63:0]  tl_data,
    output wire         tl_ready,

    output wire         resid0_ren,
    output wire [6:0]   resid0_raddr,
    input  wire [63:0]  resid0_rdata,
    output wire         resid0_wen,
    output wire [6:0]   resid0_waddr,
    output wire [63:0]  resid0_wdata,

    output wire         resid1_ren,
    output wire [6:0]   resid1_raddr,
    input  wire [63:0]  resid1_rdata,
    output wire         resid1_wen,
    output wire [6:0]   resid1_waddr,
    output wire [63:0]  resid1_wdata,

    output wire         laq_ren,
    output wire [6:0]   laq_raddr,
    input  wire [63:0]  laq_rdata,
    output wire         laq_wen,
    output wire [6:0]   laq_waddr,
    output wire [63:0]  laq_wdata,

    input  wire         fq_ready,
    output wire         fq_push,
    output wire [31:0]  fq_page,
    output wire [1:0]   fq_part,
    output wire [6:0]   fq_base,
    output wire [4:0]   fq_count_m1,
    output wire [7:0]   fq_entry,

    input  wire         hdr_valid,
    input  wire [7:0]   hdr_entry,
    input  wire [11:0]  hdr_widths,

    input  wire         pv_set,
    input  wire [1:0]   pv_part,
    input  wire [6:0]   pv_page,

    output wire [3:0]   cmd_valid,
    output wire [255:0] cmd_data,
    input  wire [3:0]   cmd_ready,

    output wire         ord_push,
    output wire [1:0]   ord_part,
    input  wire         ord_ready,

    input  wire [3:0]   rel_valid,
    input  wire [31:0]  rel_entry,
    output wire [3:0]   rel_ready,

    output wire         cluster_freed,
    output wire [7:0]   cluster_freed_entry,
    output wire [3:0]   part_free_valid,
    output wire [6:0]   part_free_base,
    output wire [6:0]   part_free_last,

    output wire         ref_accept,
    output wire         miss
);

    wire         ref_request;
    wire         ref_pop;
    wire         ref_rewind;
    wire         cand_valid;
    wire         cand_head;
    wire [24:0]  cand_tag;
    wire [6:0]   cand_set;
    wire [15:0]  cand_tile;
    wire [4:0]   cand_count_m1;
    wire         cand_eot;

    wire         rel_pending;
    wire [7:0]   rel_pending_entry;
    wire         rel_take;

    wire         hdr_pending;
    wire         hdr_backlog;
    wire         hdr_conflict;
    wire [7:0]   hdr_pending_entry;
    wire [11:0]  hdr_pending_widths;
    wire         hdr_take;

    wire         search_start;
    wire [4:0]   search_count_m1;
    wire         search_done;
    wire         search_found;
    wire [1:0]   search_part;
    wire [6:0]   search_base;
    wire         commit;
    wire         free_valid;
    wire [1:0]   free_part;
    wire [6:0]   free_base;
    wire [4:0]   free_count_m1;

    wire         laq_room;
    wire         laq_push;
    wire [63:0]  laq_push_data;
    wire         head_valid;
    wire [63:0]  head_data;
    wire         head_pop;

    wire [1:0]   run_part;
    wire [6:0]   run_base;
    wire [6:0]   run_end;
    wire         run_valid;
    wire [3:0]   held_valid;
    wire [27:0]  held_base;
    wire [27:0]  held_end;
    wire [3:0]   held_filled;

    mcs_tl_queue u_tl_queue (
        .clk_core      (clk_core),
        .rst           (rst),
        .tl_valid      (tl_valid),
        .tl_data       (tl_data),
        .tl_ready      (tl_ready),
        .accept        (ref_accept),
        .issue         (ref_request),
        .pop           (ref_pop),
        .rewind        (ref_rewind),
        .cand_valid    (cand_valid),
        .cand_head     (cand_head),
        .cand_tag      (cand_tag),
        .cand_set      (cand_set),
        .cand_tile     (cand_tile),
        .cand_count_m1 (cand_count_m1),
        .cand_eot      (cand_eot)
    );

    mcs_rc_release u_release (
        .clk_core      (clk_core),
        .rst           (rst),
        .rel_valid     (rel_valid),
        .rel_entry     (rel_entry),
        .rel_ready     (rel_ready),
        .pending       (rel_pending),
        .pending_entry (rel_pending_entry),
        .take          (rel_take)
    );

    mcs_rc_header u_header (
        .clk_core       (clk_core),
        .rst            (rst),
        .hdr_valid      (hdr_valid),
        .hdr_entry      (hdr_entry),
        .hdr_widths     (hdr_widths),
        .pending        (hdr_pending),
        .backlog        (hdr_backlog),
        .pending_entry  (hdr_pending_entry),
        .pending_widths (hdr_pending_widths),
        .take           (hdr_take),
        .query_entry    (rel_pending_entry),
        .query_match    (hdr_conflict)
    );

    mcs_resid u_lookup (
        .clk_core           (clk_core),
        .rst                (rst),
        .cand_valid         (cand_valid),
        .cand_head          (cand_head),
        .cand_tag           (cand_tag),
        .cand_set           (cand_set),
        .cand_tile          (cand_tile),
        .cand_count_m1      (cand_count_m1),
        .cand_eot           (cand_eot),
        .ref_request        (ref_request),
        .ref_pop            (ref_pop),
        .ref_rewind         (ref_rewind),
        .rel_pending        (rel_pending),
        .rel_pending_entry  (rel_pending_entry),
        .rel_take           (rel_take),
        .hdr_pending        (hdr_pending),
        .hdr_backlog        (hdr_backlog),
        .hdr_conflict       (hdr_conflict),
        .hdr_pending_entry  (hdr_pending_entry),
        .hdr_pending_widths (hdr_pending_widths),
        .hdr_take           (hdr_take),
        .resid0_ren         (resid0_ren),
        .resid0_raddr       (resid0_raddr),
        .resid0_rdata       (resid0_rdata),
        .resid0_wen         (resid0_wen),
        .resid0_waddr       (resid0_waddr),
        .resid0_wdata       (resid0_wdata),
        .resid1_ren         (resid1_ren),
        .resid1_raddr       (resid1_raddr),
        .resid1_rdata       (resid1_rdata),
        .resid1_wen         (resid1_wen),
        .resid1_waddr       (resid1_waddr),
        .resid1_wdata       (resid1_wdata),
        .search_start       (search_start),
        .search_count_m1    (search_count_m1),
        .search_done        (search_done),
        .search_found       (search_found),
        .search_part        (search_part),
        .search_base        (search_base),
        .commit             (commit),
        .free_valid         (free_valid),
        .free_part          (free_part),
        .free_base          (free_base),
        .free_count_m1      (free_count_m1),
        .free_entry         (cluster_freed_entry),
        .laq_room           (laq_room),
        .laq_push           (laq_push),
        .laq_push_data      (laq_push_data),
        .fq_ready           (fq_ready),
        .fq_push            (fq_push),
        .fq_page            (fq_page),
        .fq_part            (fq_part),
        .fq_base            (fq_base),
        .fq_count_m1        (fq_count_m1),
        .fq_entry           (fq_entry),
        .miss               (miss)
    );

    mcs_alloc u_alloc (
        .clk_core        (clk_core),
        .rst             (rst),
        .search_start    (search_start),
        .search_count_m1 (search_count_m1),
        .search_done     (search_done),
        .search_found    (search_found),
        .search_part     (search_part),
        .search_base     (search_base),
        .commit          (commit),
        .free_valid      (free_valid),
        .free_part       (free_part),
        .free_base       (free_base),
        .free_count_m1   (free_count_m1),
        .part_free_valid (part_free_valid),
        .part_free_base  (part_free_base),
        .part_free_last  (part_free_last),
        .pv_set          (pv_set),
        .pv_part         (pv_part),
        .pv_page         (pv_page),
        .run_part        (run_part),
        .run_base        (run_base),
        .run_end         (run_end),
        .run_valid       (run_valid),
        .held_valid      (held_valid),
        .held_base       (held_base),
        .held_end        (held_end),
        .held_filled     (held_filled)
    );

    assign cluster_freed = free_valid;

    mcs_laq u_lookahead (
        .clk_core   (clk_core),
        .rst        (rst),
        .push       (laq_push),
        .push_data  (laq_push_data),
        .room       (laq_room),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (head_pop),
        .laq_ren    (laq_ren),
        .laq_raddr  (laq_raddr),
        .laq_rdata  (laq_rdata),
        .laq_wen    (laq_wen),
        .laq_waddr  (laq_waddr),
        .laq_wdata  (laq_wdata)
    );

    mcs_dispatch u_dispatch (
        .clk_core   (clk_core),
        .rst        (rst),
        .head_valid (head_valid),
        .head_data  (head_data),
        .pop        (head_pop),
        .run_part   (run_part),
        .run_base   (run_base),
        .run_end    (run_end),
        .run_valid  (run_valid),
        .held_valid (held_valid),
        .held_base  (held_base),
        .held_end   (held_end),
        .held_filled (held_filled),
        .cmd_valid  (cmd_valid),
        .cmd_data   (cmd_data),
        .cmd_ready  (cmd_ready),
        .ord_push   (ord_push),
        .ord_part   (ord_part),
        .ord_ready  (ord_ready)
    );

endmodule
