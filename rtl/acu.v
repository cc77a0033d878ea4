// Asynchronous global-to-shared copy unit of one SM, with the SM's 64 KB of
// shared memory. Copies enter at the intake, are grouped by 128-byte line in
// the coalescer and sent to the L1; returned beats are extracted by the return
// unit and written into the eight banks, which the LSU shares with priority.
// The tracker counts each warp's commit groups and releases waits in order.
module acu #(
    parameter LANES_PER_REQ = 4
) (
    // clocks and resets
    input  wire                               clk_sm,
    input  wire                               clk_fab,
    input  wire                               sm_rst_n,
    input  wire                               fab_rst_n,

    // test
    input  wire                               tclk0,
    input  wire                               tclk1,
    input  wire                               tclk2,
    input  wire                               test_mode,
    input  wire                               scan_en,
    input  wire [47:0]                        scan_in,
    output wire [47:0]                        scan_out,

    // copy issue
    input  wire                               cp_valid,
    input  wire [1:0]                         cp_op,
    input  wire [5:0]                         cp_warp,
    input  wire [1:0]                         cp_beat,
    input  wire [1:0]                         cp_wait_count,
    input  wire [7:0]                         cp_lane_valid,
    input  wire [8*48-1:0]                    cp_gaddr,
    input  wire [8*16-1:0]                    cp_saddr,
    input  wire [8*2-1:0]                     cp_size,
    input  wire [8*5-1:0]                     cp_srcsize,
    output wire                               cp_ready,

    // LSU, one slot a bank
    input  wire [7:0]                         lsu_valid,
    input  wire [7:0]                         lsu_write,
    input  wire [8*8-1:0]                     lsu_row,
    input  wire [7:0]                         lsu_half,
    input  wire [8*128-1:0]                   lsu_wdata,
    input  wire [8*16-1:0]                    lsu_wmask,
    output wire [7:0]                         lsu_ready,
    output wire [7:0]                         lsu_rvalid,
    output wire [8*128-1:0]                   lsu_rdata,

    // L1 request and return
    output wire                               l1_req_valid,
    input  wire                               l1_req_ready,
    output wire [40:0]                        l1_req_line,
    output wire [$clog2(1024/LANES_PER_REQ)-1:0] l1_req_tag,
    output wire [1:0]                         l1_req_sector,
    input  wire                               l1_ret_valid,
    output wire                               l1_ret_ready,
    input  wire [$clog2(1024/LANES_PER_REQ)-1:0] l1_ret_tag,
    input  wire                               l1_ret_half,
    input  wire [511:0]                       l1_ret_data,

    // wait release
    output wire [47:0]                        rel_valid,

    // AHB-Lite slave on clk_fab
    input  wire                               ahb_hsel,
    input  wire [11:0]                        ahb_haddr,
    input  wire [1:0]                         ahb_htrans,
    input  wire                               ahb_hwrite,
    input  wire [2:0]                         ahb_hsize,
    input  wire [31:0]                        ahb_hwdata,
    input  wire                               ahb_hready,
    output wire                               ahb_hreadyout,
    output wire [31:0]                        ahb_hrdata,
    output wire                               ahb_hresp
);

    localparam LANES = LANES_PER_REQ;
    localparam TAGS  = 1024 / LANES;
    localparam TAG_W = $clog2(TAGS);
    localparam ROW_W = LANES * 32;

    // scan chains are stitched after placement
    assign scan_out = 48'd0;

    // resets
    wire rst_sm;
    wire rst_fab;
    wire rst_sm_port;
    wire rst_fab_port;

    acu_reset_sync u_sm_reset (
        .clk       (clk_sm),
        .rst_n     (sm_rst_n),
        .test_mode (test_mode),
        .rst       (rst_sm),
        .rst_port  (rst_sm_port)
    );

    acu_reset_sync u_fab_reset (
        .clk       (clk_fab),
        .rst_n     (fab_rst_n),
        .test_mode (test_mode),
        .rst       (rst_fab),
        .rst_port  (rst_fab_port)
    );

    // Ready and valid ports are low in every cycle of their domain's reset,
    // from the moment it asserts, before the units' registers are cleared.
    wire        unit_cp_ready;
    wire [7:0]  unit_lsu_ready;
    wire [7:0]  unit_lsu_rvalid;
    wire        unit_l1_req_valid;
    wire        unit_l1_ret_ready;
    wire [47:0] unit_rel_valid;
    wire        unit_hreadyout;

    assign cp_ready      = unit_cp_ready & ~rst_sm_port;
    assign lsu_ready     = unit_lsu_ready & {8{~rst_sm_port}};
    assign lsu_rvalid    = unit_lsu_rvalid & {8{~rst_sm_port}};
    assign l1_req_valid  = unit_l1_req_valid & ~rst_sm_port;
    assign l1_ret_ready  = unit_l1_ret_ready & ~rst_sm_port;
    assign rel_valid     = unit_rel_valid & {48{~rst_sm_port}};
    assign ahb_hreadyout = unit_hreadyout & ~rst_fab_port;

    // requests taken by the L1, as the port sees them
    wire        l1_req_taken;

    assign l1_req_taken = l1_req_valid & l1_req_ready;

    // settings in clk_sm and event counts
    wire             set_copy_en;
    wire [8:0]       set_req_limit;
    wire             ev_copy;
    wire             ev_request;
    wire             ev_beat;
    wire [8:0]       inflight;

    // intake to coalescer
    wire [1:0]       ib_full;
    wire             ib_first;
    wire [2*6-1:0]   ib_warp;
    wire [2*2-1:0]   ib_group;
    wire [2*32-1:0]  ib_lane_valid;
    wire [2*32*48-1:0] ib_gaddr;
    wire [2*32*16-1:0] ib_saddr;
    wire [2*32*2-1:0]  ib_size;
    wire [2*32*5-1:0]  ib_srcsize;
    wire [1:0]       ib_release;

    // intake and tracker
    wire             trk_token_valid;
    wire [5:0]       trk_token_warp;
    wire [1:0]       trk_token_group;
    wire             trk_commit_valid;
    wire [5:0]       trk_commit_warp;
    wire             trk_wait_valid;
    wire [5:0]       trk_wait_warp;
    wire [1:0]       trk_wait_count;
    wire [48*2-1:0]  open_group;
    wire [48*2-1:0]  oldest_group;

    // coalescer to tracker, pending table and return unit
    wire             trk_issue_valid;
    wire [5:0]       trk_issue_warp;
    wire [1:0]       trk_issue_group;
    wire             trk_done_valid;
    wire [5:0]       trk_done_warp;
    wire [1:0]       trk_done_group;
    wire             pt_wr_valid;
    wire [TAG_W-1:0] pt_wr_tag;
    wire [ROW_W-1:0] pt_wr_data;
    wire             rt_issue_valid;
    wire [TAG_W-1:0] rt_issue_tag;
    wire [1:0]       rt_issue_halves;
    wire             tag_free_valid;
    wire [TAG_W-1:0] tag_free_tag;

    // return unit to pending table, banks and tracker
    wire             pt_rd_valid;
    wire [TAG_W-1:0] pt_rd_tag;
    wire [ROW_W-1:0] pt_rd_data;
    wire [7:0]       cw_valid;
    wire [7:0]       cw_ready;
    wire [8*8-1:0]   cw_row;
    wire [8*256-1:0] cw_data;
    wire [8*32-1:0]  cw_mask;
    wire [8*6-1:0]   cw_warp;
    wire [8*2-1:0]   cw_group;
    wire             trk_beat_valid;
    wire [5:0]       trk_beat_warp;
    wire [1:0]       trk_beat_group;
    wire [3:0]       trk_beat_writes;
    wire             trk_beat_final;

    // bank slices to tracker
    wire [7:0]       trk_retire_valid;
    wire [8*6-1:0]   trk_retire_warp;
    wire [8*2-1:0]   trk_retire_group;

    // LSU port and bank slices
    wire [7:0]       lp_valid;
    wire [7:0]       lp_write;
    wire [8*8-1:0]   lp_row;
    wire [7:0]       lp_half;
    wire [8*128-1:0] lp_wdata;
    wire [8*16-1:0]  lp_wmask;
    wire [7:0]       sl_rvalid;
    wire [8*128-1:0] sl_rdata;
    wire [7:0]       sl_block;

    acu_intake u_intake (
        .clk             (clk_sm),
        .rst             (rst_sm),
        .scan_en         (scan_en),
        .copy_en         (set_copy_en),
        .cp_valid        (cp_valid),
        .cp_op           (cp_op),
        .cp_warp         (cp_warp),
        .cp_beat         (cp_beat),
        .cp_wait_count   (cp_wait_count),
        .cp_lane_valid   (cp_lane_valid),
        .cp_gaddr        (cp_gaddr),
        .cp_saddr        (cp_saddr),
        .cp_size         (cp_size),
        .cp_srcsize      (cp_srcsize),
        .cp_ready        (unit_cp_ready),
        .ib_full         (ib_full),
        .ib_first        (ib_first),
        .ib_warp         (ib_warp),
        .ib_group        (ib_group),
        .ib_lane_valid   (ib_lane_valid),
        .ib_gaddr        (ib_gaddr),
        .ib_saddr        (ib_saddr),
        .ib_size         (ib_size),
        .ib_srcsize      (ib_srcsize),
        .ib_release      (ib_release),
        .token_valid     (trk_token_valid),
        .token_warp      (trk_token_warp),
        .token_group     (trk_token_group),
        .commit_valid    (trk_commit_valid),
        .commit_warp     (trk_commit_warp),
        .wait_valid      (trk_wait_valid),
        .wait_warp       (trk_wait_warp),
        .wait_count      (trk_wait_count),
        .open_group      (open_group),
        .oldest_group    (oldest_group),
        .ev_copy         (ev_copy)
    );

    acu_coalescer #(
        .LANES (LANES)
    ) u_coalescer (
        .clk             (clk_sm),
        .rst             (rst_sm),
        .scan_en         (scan_en),
        .req_limit       (set_req_limit),
        .ib_full         (ib_full),
        .ib_first        (ib_first),
        .ib_warp         (ib_warp),
        .ib_group        (ib_group),
        .ib_lane_valid   (ib_lane_valid),
        .ib_gaddr        (ib_gaddr),
        .ib_saddr        (ib_saddr),
        .ib_size         (ib_size),
        .ib_srcsize      (ib_srcsize),
        .ib_release      (ib_release),
        .l1_req_valid    (unit_l1_req_valid),
        .l1_req_ready    (l1_req_ready),
        .l1_req_line     (l1_req_line),
        .l1_req_tag      (l1_req_tag),
        .l1_req_sector   (l1_req_sector),
        .pt_wr_valid     (pt_wr_valid),
        .pt_wr_tag       (pt_wr_tag),
        .pt_wr_data      (pt_wr_data),
        .rt_issue_valid  (rt_issue_valid),
        .rt_issue_tag    (rt_issue_tag),
        .rt_issue_halves (rt_issue_halves),
        .tag_free_valid  (tag_free_valid),
        .tag_free_tag    (tag_free_tag),
        .issue_valid     (trk_issue_valid),
        .issue_warp      (trk_issue_warp),
        .issue_group     (trk_issue_group),
        .done_valid      (trk_done_valid),
        .done_warp       (trk_done_warp),
        .done_group      (trk_done_group),
        .inflight        (inflight),
        .ev_request      (ev_request)
    );

    acu_pending_table #(
        .LANES (LANES)
    ) u_pending (
        .clk             (clk_sm),
        .test_mode       (test_mode),
        .wr_valid        (pt_wr_valid),
        .wr_tag          (pt_wr_tag),
        .wr_data         (pt_wr_data),
        .rd_valid        (pt_rd_valid),
        .rd_tag          (pt_rd_tag),
        .rd_data         (pt_rd_data)
    );

    acu_return #(
        .LANES (LANES)
    ) u_return (
        .clk             (clk_sm),
        .rst             (rst_sm),
        .scan_en         (scan_en),
        .l1_ret_valid    (l1_ret_valid),
        .l1_ret_ready    (unit_l1_ret_ready),
        .l1_ret_tag      (l1_ret_tag),
        .l1_ret_half     (l1_ret_half),
        .l1_ret_data     (l1_ret_data),
        .issue_valid     (rt_issue_valid),
        .issue_tag       (rt_issue_tag),
        .issue_halves    (rt_issue_halves),
        .l1_req_taken    (l1_req_taken),
        .l1_req_tag      (l1_req_tag),
        .l1_req_sector   (l1_req_sector),
        .tag_free_valid  (tag_free_valid),
        .tag_free_tag    (tag_free_tag),
        .pt_rd_valid     (pt_rd_valid),
        .pt_rd_tag       (pt_rd_tag),
        .pt_rd_data      (pt_rd_data),
        .cw_valid        (cw_valid),
        .cw_ready        (cw_ready),
        .cw_row          (cw_row),
        .cw_data         (cw_data),
        .cw_mask         (cw_mask),
        .cw_warp         (cw_warp),
        .cw_group        (cw_group),
        .beat_valid      (trk_beat_valid),
        .beat_warp       (trk_beat_warp),
        .beat_group      (trk_beat_group),
        .beat_writes     (trk_beat_writes),
        .beat_final      (trk_beat_final),
        .ev_beat         (ev_beat)
    );

    acu_lsu_port u_lsu_port (
        .clk             (clk_sm),
        .rst             (rst_sm),
        .scan_en         (scan_en),
        .lsu_valid       (lsu_valid),
        .lsu_write       (lsu_write),
        .lsu_row         (lsu_row),
        .lsu_half        (lsu_half),
        .lsu_wdata       (lsu_wdata),
        .lsu_wmask       (lsu_wmask),
        .lsu_ready       (unit_lsu_ready),
        .lsu_rvalid      (unit_lsu_rvalid),
        .lsu_rdata       (lsu_rdata),
        .lp_valid        (lp_valid),
        .lp_write        (lp_write),
        .lp_row          (lp_row),
        .lp_half         (lp_half),
        .lp_wdata        (lp_wdata),
        .lp_wmask        (lp_wmask),
        .sl_rvalid       (sl_rvalid),
        .sl_rdata        (sl_rdata),
        .sl_block        (sl_block)
    );

    // bank slices
    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            acu_bank_slice u_slice (
                .clk          (clk_sm),
                .rst          (rst_sm),
                .scan_en      (scan_en),
                .test_mode    (test_mode),
                .lp_valid     (lp_valid[bank]),
                .lp_write     (lp_write[bank]),
                .lp_row       (lp_row[bank*8 +: 8]),
                .lp_half      (lp_half[bank]),
                .lp_wdata     (lp_wdata[bank*128 +: 128]),
                .lp_wmask     (lp_wmask[bank*16 +: 16]),
                .sl_rvalid    (sl_rvalid[bank]),
                .sl_rdata     (sl_rdata[bank*128 +: 128]),
                .sl_block     (sl_block[bank]),
                .cw_valid     (cw_valid[bank]),
                .cw_ready     (cw_ready[bank]),
                .cw_row       (cw_row[bank*8 +: 8]),
                .cw_data      (cw_data[bank*256 +: 256]),
                .cw_mask      (cw_mask[bank*32 +: 32]),
                .cw_warp      (cw_warp[bank*6 +: 6]),
                .cw_group     (cw_group[bank*2 +: 2]),
                .retire_valid (trk_retire_valid[bank]),
                .retire_warp  (trk_retire_warp[bank*6 +: 6]),
                .retire_group (trk_retire_group[bank*2 +: 2])
            );
        end
    endgenerate

    acu_tracker u_tracker (
        .clk             (clk_sm),
        .rst             (rst_sm),
        .scan_en         (scan_en),
        .token_valid     (trk_token_valid),
        .token_warp      (trk_token_warp),
        .token_group     (trk_token_group),
        .commit_valid    (trk_commit_valid),
        .commit_warp     (trk_commit_warp),
        .wait_valid      (trk_wait_valid),
        .wait_warp       (trk_wait_warp),
        .wait_count      (trk_wait_count),
        .open_group      (open_group),
        .oldest_group    (oldest_group),
        .issue_valid     (trk_issue_valid),
        .issue_warp      (trk_issue_warp),
        .issue_group     (trk_issue_group),
        .done_valid      (trk_done_valid),
        .done_warp       (trk_done_warp),
        .done_group      (trk_done_group),
        .beat_valid      (trk_beat_valid),
        .beat_warp       (trk_beat_warp),
        .beat_group      (trk_beat_group),
        .beat_writes     (trk_beat_writes),
        .beat_final      (trk_beat_final),
        .retire_valid    (trk_retire_valid),
        .retire_warp     (trk_retire_warp),
        .retire_group    (trk_retire_group),
        .rel_valid       (unit_rel_valid)
    );

    acu_ahb #(
        .TAGS (TAGS)
    ) u_ahb (
        .clk_fab         (clk_fab),
        .rst_fab         (rst_fab),
        .clk_sm          (clk_sm),
        .rst_sm          (rst_sm),
        .scan_en         (scan_en),
        .hsel            (ahb_hsel),
        .haddr           (ahb_haddr),
        .htrans          (ahb_htrans),
        .hwrite          (ahb_hwrite),
        .hsize           (ahb_hsize),
        .hwdata          (ahb_hwdata),
        .hready          (ahb_hready),
        .hreadyout       (unit_hreadyout),
        .hrdata          (ahb_hrdata),
        .hresp           (ahb_hresp),
        .set_copy_en     (set_copy_en),
        .set_req_limit   (set_req_limit),
        .set_count_en    (),
        .ev_copy         (ev_copy),
        .ev_request      (ev_request),
        .ev_beat         (ev_beat),
        .ev_retire       (trk_retire_valid),
        .ev_release      (unit_rel_valid),
        .inflight        (inflight)
    );

endmodule
