// Four-state check that no output of the control units is unknown after reset
`timescale 1ns/1ps

module acu_control_x_tb;

    localparam LANES = 8;
    localparam TAG_W = 7;

    reg clk_sm = 1'b0;
    reg clk_fab = 1'b0;
    reg sm_rst_n = 1'b0;
    reg fab_rst_n = 1'b0;

    always #0.5 clk_sm = ~clk_sm;
    always #1.0 clk_fab = ~clk_fab;

    wire rst_sm;
    wire rst_fab;

    acu_reset_sync u_sm_reset (.clk (clk_sm), .rst_n (sm_rst_n), .test_mode (1'b0), .rst (rst_sm));
    acu_reset_sync u_fab_reset (.clk (clk_fab), .rst_n (fab_rst_n), .test_mode (1'b0), .rst (rst_fab));

    wire             cp_ready;
    wire [1:0]       ib_full;
    wire             ib_first;
    wire [11:0]      ib_warp;
    wire [3:0]       ib_group;
    wire [63:0]      ib_lane_valid;
    wire [3071:0]    ib_gaddr;
    wire [1023:0]    ib_saddr;
    wire [127:0]     ib_size;
    wire [319:0]     ib_srcsize;
    wire [1:0]       ib_release;
    wire             token_valid;
    wire [5:0]       token_warp;
    wire [1:0]       token_group;
    wire             commit_valid;
    wire [5:0]       commit_warp;
    wire             wait_valid;
    wire [5:0]       wait_warp;
    wire [1:0]       wait_count;
    wire [95:0]      open_group;
    wire [95:0]      oldest_group;
    wire             ev_copy;
    wire             l1_req_valid;
    wire [40:0]      l1_req_line;
    wire [TAG_W-1:0] l1_req_tag;
    wire [1:0]       l1_req_sector;
    wire             pt_wr_valid;
    wire [TAG_W-1:0] pt_wr_tag;
    wire [255:0]     pt_wr_data;
    wire             rt_issue_valid;
    wire [TAG_W-1:0] rt_issue_tag;
    wire [1:0]       rt_issue_halves;
    wire             issue_valid;
    wire [5:0]       issue_warp;
    wire [1:0]       issue_group;
    wire             done_valid;
    wire [5:0]       done_warp;
    wire [1:0]       done_group;
    wire [8:0]       inflight;
    wire             ev_request;
    wire [47:0]      rel_valid;
    wire             hreadyout;
    wire [31:0]      hrdata;
    wire             hresp;
    wire             set_copy_en;
    wire             set_count_en;
    wire [8:0]       set_req_limit;

    acu_intake u_intake (
        .clk (clk_sm), .rst (rst_sm), .scan_en (1'b0), .copy_en (set_copy_en),
        .cp_valid (1'b0), .cp_op (2'd0), .cp_warp (6'd0), .cp_beat (2'd0), .cp_wait_count (2'd0),
        .cp_lane_valid (8'd0), .cp_gaddr (384'd0), .cp_saddr (128'd0), .cp_size (16'd0),
        .cp_srcsize (40'd0), .cp_ready (cp_ready),
        .ib_full (ib_full), .ib_first (ib_first), .ib_warp (ib_warp), .ib_group (ib_group),
        .ib_lane_valid (ib_lane_valid), .ib_gaddr (ib_gaddr), .ib_saddr (ib_saddr),
        .ib_size (ib_size), .ib_srcsize (ib_srcsize), .ib_release (ib_release),
        .token_valid (token_valid), .token_warp (token_warp), .token_group (token_group),
        .commit_valid (commit_valid), .commit_warp (commit_warp),
        .wait_valid (wait_valid), .wait_warp (wait_warp), .wait_count (wait_count),
        .open_group (open_group), .oldest_group (oldest_group), .ev_copy (ev_copy)
    );

    acu_coalescer #(.LANES (LANES)) u_coalescer (
        .clk (clk_sm), .rst (rst_sm), .scan_en (1'b0), .req_limit (set_req_limit),
        .ib_full (ib_full), .ib_first (ib_first), .ib_warp (ib_warp), .ib_group (ib_group),
        .ib_lane_valid (ib_lane_valid), .ib_gaddr (ib_gaddr), .ib_saddr (ib_saddr),
        .ib_size (ib_size), .ib_srcsize (ib_srcsize), .ib_release (ib_release),
        .l1_req_valid (l1_req_valid), .l1_req_ready (1'b1), .l1_req_line (l1_req_line),
        .l1_req_tag (l1_req_tag), .l1_req_sector (l1_req_sector),
        .pt_wr_valid (pt_wr_valid), .pt_wr_tag (pt_wr_tag), .pt_wr_data (pt_wr_data),
        .rt_issue_valid (rt_issue_valid), .rt_issue_tag (rt_issue_tag),
        .rt_issue_halves (rt_issue_halves),
        .tag_free_valid (1'b0), .tag_free_tag ({TAG_W{1'b0}}),
        .issue_valid (issue_valid), .issue_warp (issue_warp), .issue_group (issue_group),
        .done_valid (done_valid), .done_warp (done_warp), .done_group (done_group),
        .inflight (inflight), .ev_request (ev_request)
    );

    acu_tracker u_tracker (
        .clk (clk_sm), .rst (rst_sm), .scan_en (1'b0),
        .token_valid (token_valid), .token_warp (token_warp), .token_group (token_group),
        .commit_valid (commit_valid), .commit_warp (commit_warp),
        .wait_valid (wait_valid), .wait_warp (wait_warp), .wait_count (wait_count),
        .open_group (open_group), .oldest_group (oldest_group),
        .issue_valid (issue_valid), .issue_warp (issue_warp), .issue_group (issue_group),
        .done_valid (done_valid), .done_warp (done_warp), .done_group (done_group),
        .beat_valid (1'b0), .beat_warp (6'd0), .beat_group (2'd0), .beat_writes (4'd0),
        .beat_final (1'b0), .retire_valid (8'd0), .retire_warp (48'd0), .retire_group (16'd0),
        .rel_valid (rel_valid)
    );

    acu_ahb u_ahb (
        .clk_fab (clk_fab), .rst_fab (rst_fab), .clk_sm (clk_sm), .rst_sm (rst_sm), .scan_en (1'b0),
        .hsel (1'b0), .haddr (12'd0), .htrans (2'd0), .hwrite (1'b0), .hsize (3'd2),
        .hwdata (32'd0), .hready (1'b1), .hreadyout (hreadyout), .hrdata (hrdata), .hresp (hresp),
        .set_copy_en (set_copy_en), .set_count_en (set_count_en), .set_req_limit (set_req_limit),
        .ev_copy (ev_copy), .ev_request (ev_request), .ev_beat (1'b0), .ev_retire (8'd0),
        .ev_release (rel_valid), .inflight (inflight)
    );

    wire [127:0] control = {cp_ready, ib_full, ib_release, token_valid, commit_valid, wait_valid,
                            open_group, ev_copy};
    wire [127:0] control2 = {l1_req_valid, pt_wr_valid, rt_issue_valid, issue_valid, done_valid,
                             inflight, ev_request, oldest_group};
    wire [95:0]  control3 = {rel_valid, hreadyout, hrdata, hresp, set_copy_en, set_count_en,
                             set_req_limit};

    initial begin
        #10.2;
        sm_rst_n = 1'b1;
        fab_rst_n = 1'b1;
        #40;
        if ($isunknown(control) || $isunknown(control2) || $isunknown(control3)) begin
            $display("unknown: %b %b %b", control, control2, control3);
            $display("BENCH FAIL");
        end else begin
            $display("BENCH PASS");
        end
        $finish;
    end

endmodule
