// Unit testbench of the datapath: LSU port, bank slices, return unit and pending table
`timescale 1ns/1ps

module acu_datapath_tb;

    parameter LANES = 8;

    localparam TAGS  = 1024 / LANES;
    localparam TAG_W = $clog2(TAGS);
    localparam JUNK_TAGS = 8;

    // clock, reset and test mode
    reg clk = 1'b0;
    reg rst = 1'b1;
    reg scan_en = 1'b0;
    reg test_mode = 1'b0;

    always #0.5 clk = ~clk;

    // LSU
    reg  [7:0]        lsu_valid = 8'd0;
    reg  [7:0]        lsu_write = 8'd0;
    reg  [8*8-1:0]    lsu_row = '0;
    reg  [7:0]        lsu_half = 8'd0;
    reg  [8*128-1:0]  lsu_wdata = '0;
    reg  [8*16-1:0]   lsu_wmask = '0;
    wire [7:0]        lsu_ready;
    wire [7:0]        lsu_rvalid;
    wire [7:0]        lsu_ready_reg;
    wire [7:0]        lsu_rvalid_reg;
    wire [8*128-1:0]  lsu_rdata;

    // L1 return and the coalescer side
    reg                l1_ret_valid = 1'b0;
    wire               l1_ret_ready;
    wire               l1_ret_ready_reg;
    reg  [TAG_W-1:0]   l1_ret_tag = '0;
    reg                l1_ret_half = 1'b0;
    reg  [511:0]       l1_ret_data = '0;
    reg                pt_wr_valid = 1'b0;
    reg  [TAG_W-1:0]   pt_wr_tag = '0;
    reg  [LANES*32-1:0] pt_wr_data = '0;
    reg                issue_valid = 1'b0;
    reg  [TAG_W-1:0]   issue_tag = '0;
    reg  [1:0]         issue_halves = 2'd0;
    wire               tag_free_valid;
    wire [TAG_W-1:0]   tag_free_tag;
    wire               pt_rd_valid;
    wire [TAG_W-1:0]   pt_rd_tag;
    wire [LANES*32-1:0] pt_rd_data;
    wire               beat_valid;
    wire [5:0]         beat_warp;
    wire [1:0]         beat_group;
    wire [3:0]         beat_writes;
    wire               beat_final;
    wire               ev_beat;

    // between the units
    wire [7:0]       cw_valid;
    wire [7:0]       cw_ready;
    wire [8*8-1:0]   cw_row;
    wire [8*256-1:0] cw_data;
    wire [8*32-1:0]  cw_mask;
    wire [8*6-1:0]   cw_warp;
    wire [8*2-1:0]   cw_group;
    wire [7:0]       retire_valid;
    wire [8*6-1:0]   retire_warp;
    wire [8*2-1:0]   retire_group;
    wire [7:0]       lp_valid;
    wire [7:0]       lp_write;
    wire [8*8-1:0]   lp_row;
    wire [7:0]       lp_half;
    wire [8*128-1:0] lp_wdata;
    wire [8*16-1:0]  lp_wmask;
    wire [7:0]       sl_rvalid;
    wire [8*128-1:0] sl_rdata;
    wire [7:0]       sl_block;

    acu_lsu_port u_lsu_port (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .lsu_valid (lsu_valid), .lsu_write (lsu_write), .lsu_row (lsu_row), .lsu_half (lsu_half),
        .lsu_wdata (lsu_wdata), .lsu_wmask (lsu_wmask), .lsu_ready (lsu_ready_reg),
        .lsu_rvalid (lsu_rvalid_reg), .lsu_rdata (lsu_rdata),
        .lp_valid (lp_valid), .lp_write (lp_write), .lp_row (lp_row), .lp_half (lp_half),
        .lp_wdata (lp_wdata), .lp_wmask (lp_wmask),
        .sl_rvalid (sl_rvalid), .sl_rdata (sl_rdata), .sl_block (sl_block)
    );

    genvar bank;
    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_bank
            acu_bank_slice u_slice (
                .clk (clk), .rst (rst), .scan_en (scan_en), .test_mode (test_mode),
                .lp_valid (lp_valid[bank]), .lp_write (lp_write[bank]), .lp_row (lp_row[bank*8 +: 8]),
                .lp_half (lp_half[bank]), .lp_wdata (lp_wdata[bank*128 +: 128]), .lp_wmask (lp_wmask[bank*16 +: 16]),
                .sl_rvalid (sl_rvalid[bank]), .sl_rdata (sl_rdata[bank*128 +: 128]), .sl_block (sl_block[bank]),
                .cw_valid (cw_valid[bank]), .cw_ready (cw_ready[bank]), .cw_row (cw_row[bank*8 +: 8]),
                .cw_data (cw_data[bank*256 +: 256]), .cw_mask (cw_mask[bank*32 +: 32]),
                .cw_warp (cw_warp[bank*6 +: 6]), .cw_group (cw_group[bank*2 +: 2]),
                .retire_valid (retire_valid[bank]), .retire_warp (retire_warp[bank*6 +: 6]),
                .retire_group (retire_group[bank*2 +: 2])
            );
        end
    endgenerate

    acu_return #(.LANES (LANES)) u_return (
        .clk (clk), .rst (rst), .scan_en (scan_en),
        .l1_ret_valid (l1_ret_valid), .l1_ret_ready (l1_ret_ready_reg), .l1_ret_tag (l1_ret_tag),
        .l1_ret_half (l1_ret_half), .l1_ret_data (l1_ret_data),
        .issue_valid (issue_valid), .issue_tag (issue_tag), .issue_halves (issue_halves),
        .tag_free_valid (tag_free_valid), .tag_free_tag (tag_free_tag),
        .pt_rd_valid (pt_rd_valid), .pt_rd_tag (pt_rd_tag), .pt_rd_data (pt_rd_data),
        .cw_valid (cw_valid), .cw_ready (cw_ready), .cw_row (cw_row), .cw_data (cw_data),
        .cw_mask (cw_mask), .cw_warp (cw_warp), .cw_group (cw_group),
        .beat_valid (beat_valid), .beat_warp (beat_warp), .beat_group (beat_group),
        .beat_writes (beat_writes), .beat_final (beat_final), .ev_beat (ev_beat)
    );

    // The top level gates the ready and read-valid registers with the reset.
    assign lsu_ready = lsu_ready_reg & ~{8{rst}};
    assign lsu_rvalid = lsu_rvalid_reg & ~{8{rst}};
    assign l1_ret_ready = l1_ret_ready_reg & ~rst;

    acu_pending_table #(.LANES (LANES)) u_pending (
        .clk (clk), .test_mode (test_mode),
        .wr_valid (pt_wr_valid), .wr_tag (pt_wr_tag), .wr_data (pt_wr_data),
        .rd_valid (pt_rd_valid), .rd_tag (pt_rd_tag), .rd_data (pt_rd_data)
    );

    // -----------------------------------------------------------------
    // test state
    // -----------------------------------------------------------------

    integer trace_bank = -1;
    integer trace_row = -1;
    string  test_name;
    integer seed;
    integer cycle = 0;
    integer errors = 0;

    task automatic fail(input string message);
        errors = errors + 1;
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
        if (errors > 20) begin
            $display("BENCH FAIL too many errors");
            $finish;
        end
    endtask

    // global memory: a fixed function of the byte address
    function automatic [7:0] global_byte(input [47:0] address);
        reg [31:0] h;
        h = address[31:0] ^ {address[47:32], 16'h5a3c};
        h = h * 32'h9e3779b1;
        h = h ^ (h >> 15);
        return h[7:0] ^ h[23:16];
    endfunction

    // shared memory as the testbench expects it
    reg [255:0] shadow [0:7][0:255];
    // bytes that copies of this phase write, and their values
    reg [31:0]  copy_owned [0:7][0:255];
    reg [255:0] copy_image [0:7][0:255];
    // bytes left undefined by a reset in the middle of a copy
    reg [31:0]  unknown [0:7][0:255];

    // tags and requests
    reg [TAG_W-1:0] free_tags [$];
    reg             tag_busy [0:TAGS-1];
    reg [1:0]       tag_halves [0:TAGS-1];
    reg [40:0]      tag_line [0:TAGS-1];
    reg [5:0]       tag_warp [0:TAGS-1];
    reg [1:0]       tag_group [0:TAGS-1];
    reg [TAG_W:0]   beats_to_send [$];
    integer         requests_open = 0;
    reg [TAG_W:0]   stale_beats [$];
    reg             stale_sent = 1'b0;
    reg             hold_issue = 1'b0;
    integer         finals_seen = 0;
    integer         requests_issued = 0;

    // each slice's queue head and its write, for the progress figure
    wire [7:0] queue_head;
    wire [7:0] retire_next;

    // group charges as the tracker would count them
    integer group_count [0:47][0:3];
    integer writes_charged = 0;
    integer writes_retired = 0;

    // LSU reads in flight: expected data, care mask and the cycle due
    reg [127:0] read_expect [$];
    reg [127:0] read_care [$];
    integer     read_due [$];
    integer     read_bank [$];
    integer     read_row [$];
    integer     reads_checked = 0;

    // settings of the running test
    integer lsu_rate = 0;
    integer lsu_write_rate = 0;
    reg [7:0] lsu_banks = 8'd0;
    integer l1_gap_rate = 0;
    integer junk_rate = 0;
    reg     lsu_avoid_copies = 1'b1;

    // beats accepted, for the throughput figure
    integer beats_accepted = 0;

    // retire gaps, for the progress figure
    integer head_wait [0:7];
    integer worst_head_wait = 0;

    // -----------------------------------------------------------------
    // request generation
    // -----------------------------------------------------------------

    // A chunk of size bytes at shared byte address base, not yet owned
    function automatic bit region_free(input integer base, input integer size);
        integer b;
        integer bank_index;
        integer row;
        bank_index = (base >> 5) & 7;
        row = (base >> 8) & 255;
        for (b = 0; b < size; b = b + 1) begin
            if (copy_owned[bank_index][row][(base & 31) + b]) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Build and issue one request. Lane l takes chunk words from the line as
    // given; the caller has chosen addresses.
    reg [47:0] lane_gaddr [0:7];
    reg [15:0] lane_saddr [0:7];
    reg [1:0]  lane_size [0:7];
    reg [4:0]  lane_source [0:7];
    reg        lane_valid [0:7];

    task automatic issue_request(input [40:0] line, input [5:0] warp, input [1:0] group);
        reg [LANES*32-1:0] row_data;
        reg [1:0]          halves;
        reg                any_source;
        reg [TAG_W-1:0]    tag;
        integer            l;
        integer            size;
        integer            take;
        integer            k;
        reg [47:0]         g_base;
        integer            s_base;
        integer            bank_index;
        integer            row;
        reg [7:0]          value;

        while (free_tags.size() == 0 || hold_issue) begin
            @(negedge clk);
        end
        tag = free_tags.pop_front();

        row_data = '0;
        halves = 2'd0;
        any_source = 1'b0;
        for (l = 0; l < LANES; l = l + 1) begin
            if (lane_valid[l]) begin
                row_data[l*32 + 31] = 1'b1;
                row_data[l*32 + 26 +: 5] = lane_gaddr[l][6:2];
                row_data[l*32 + 21 +: 5] = lane_source[l];
                row_data[l*32 + 19 +: 2] = lane_size[l];
                row_data[l*32 + 5 +: 14] = lane_saddr[l][15:2];
                halves[lane_gaddr[l][6]] = 1'b1;
                if (lane_source[l] != 0) begin
                    any_source = 1'b1;
                end

                // expected bytes
                size = (lane_size[l] == 0) ? 4 : (lane_size[l] == 1) ? 8 : 16;
                take = (lane_source[l] < size) ? lane_source[l] : size;
                g_base = {line, 7'd0} + (lane_gaddr[l][6:0] & ~(7'(size - 1)));
                s_base = lane_saddr[l] & ~(size - 1);
                bank_index = (s_base >> 5) & 7;
                row = (s_base >> 8) & 255;
                for (k = 0; k < size; k = k + 1) begin
                    value = (k < take) ? global_byte(g_base + k) : 8'd0;
                    copy_image[bank_index][row][((s_base & 31) + k)*8 +: 8] = value;
                    copy_owned[bank_index][row][(s_base & 31) + k] = 1'b1;
                end
            end
        end
        if (!any_source) begin
            halves = 2'd0;
        end
        row_data[4:0] = warp[4:0];
        if (LANES > 1) begin
            row_data[32] = warp[5];
            row_data[33 +: 2] = group;
        end

        if (trace_bank >= 0) begin
            for (l = 0; l < LANES; l = l + 1) begin
                if (lane_valid[l] && ((lane_saddr[l] >> 5) & 7) == trace_bank && ((lane_saddr[l] >> 8) & 255) == trace_row) begin
                    $display("trace %0d tag %0d lane %0d saddr %h size %0d source %0d gaddr %h", cycle, tag, l,
                             lane_saddr[l], lane_size[l], lane_source[l], lane_gaddr[l]);
                end
            end
        end
        tag_busy[tag] = 1'b1;
        tag_halves[tag] = halves;
        tag_line[tag] = line;
        tag_warp[tag] = warp;
        tag_group[tag] = group;
        requests_open = requests_open + 1;
        requests_issued = requests_issued + 1;

        // pending-table row and issue on the same edge
        pt_wr_valid = 1'b1;
        pt_wr_tag = tag;
        pt_wr_data = row_data;
        issue_valid = 1'b1;
        issue_tag = tag;
        issue_halves = halves;
        @(negedge clk);
        pt_wr_valid = 1'b0;
        issue_valid = 1'b0;
        if (halves[0]) begin
            beats_to_send.push_back({1'b0, tag});
        end
        if (halves[1]) begin
            beats_to_send.push_back({1'b1, tag});
        end
    endtask

    // A random request: up to LANES lanes in one line, shared chunks not yet owned
    task automatic random_request(input integer zero_rate);
        reg [40:0] line;
        integer    l;
        integer    size;
        integer    tries;
        integer    base;
        bit        found;

        line = {$urandom, $urandom} & ((41'd1 << 41) - 1);
        for (l = 0; l < 8; l = l + 1) begin
            lane_valid[l] = 1'b0;
        end
        for (l = 0; l < LANES; l = l + 1) begin
            if ($urandom_range(0, 9) < 8) begin
                lane_size[l] = $urandom_range(0, 3);
                size = (lane_size[l] == 0) ? 4 : (lane_size[l] == 1) ? 8 : 16;
                lane_gaddr[l] = {line, 7'd0} + ($urandom_range(0, 31) * 4);
                lane_source[l] = ($urandom_range(0, 99) < zero_rate) ? 5'd0 : $urandom_range(0, 20);
                found = 1'b0;
                for (tries = 0; tries < 20 && !found; tries = tries + 1) begin
                    base = $urandom_range(0, 65535) & ~(size - 1);
                    if (region_free(base, size)) begin
                        found = 1'b1;
                    end
                end
                if (found) begin
                    // low address bits are ignored by the design
                    lane_saddr[l] = base | ($urandom_range(0, size - 1) & ~3);
                    lane_valid[l] = 1'b1;
                    for (tries = 0; tries < size; tries = tries + 1) begin
                        copy_owned[(base >> 5) & 7][(base >> 8) & 255][(base & 31) + tries] = 1'b1;
                    end
                end
            end
        end
        // a request has at least one lane
        found = 1'b0;
        for (l = 0; l < LANES; l = l + 1) begin
            found = found | lane_valid[l];
        end
        if (found) begin
            issue_request(line, $urandom_range(0, 47), $urandom_range(0, 3));
        end
    endtask

    // A 16-byte coalesced request: lanes first..first+LANES-1 of a copy
    // whose 16-byte chunks are consecutive in a line and land in banks
    // bank_a and bank_b, two rows at a time.
    integer coalesced_row = 0;

    task automatic coalesced_request(input integer bank_a, input integer bank_b, input integer zero_source);
        reg [40:0] line;
        integer    l;
        integer    chunk;
        integer    base;
        integer    tries;

        // Rows with no byte owned yet; the throughput run rewrites rows in
        // order and needs no search.
        if (test_name != "throughput") begin
            for (tries = 0; tries < 256 && (copy_owned[bank_a][coalesced_row] | copy_owned[bank_b][coalesced_row]
                 | ((LANES == 8) ? (copy_owned[bank_a][(coalesced_row + 1) % 256]
                                  | copy_owned[bank_b][(coalesced_row + 1) % 256]) : 32'd0)) != 0; tries = tries + 1) begin
                coalesced_row = (coalesced_row + 1) % 256;
            end
            if (tries == 256) begin
                return;
            end
        end

        line = {$urandom, $urandom} & ((41'd1 << 41) - 1);
        for (l = 0; l < 8; l = l + 1) begin
            lane_valid[l] = 1'b0;
        end
        for (l = 0; l < LANES; l = l + 1) begin
            chunk = l % 4;
            lane_valid[l] = 1'b1;
            lane_size[l] = 2'd2;
            lane_source[l] = zero_source ? 5'd0 : 5'd16;
            lane_gaddr[l] = {line, 7'd0} + ((l / 4) * 64) + chunk * 16;
            base = (coalesced_row << 8) + (((chunk < 2) ? bank_a : bank_b) << 5) + (chunk % 2) * 16;
            if (l == 3 || l == 7) begin
                coalesced_row = (coalesced_row + 1) % 256;
            end
            lane_saddr[l] = base;
        end
        issue_request(line, $urandom_range(0, 47), $urandom_range(0, 3));
    endtask

    // 4-byte chunks that make partial rows in one bank
    task automatic partial_request(input integer bank_index, input integer row);
        reg [40:0] line;
        integer    l;

        line = {$urandom, $urandom} & ((41'd1 << 41) - 1);
        for (l = 0; l < 8; l = l + 1) begin
            lane_valid[l] = 1'b0;
        end
        for (l = 0; l < LANES && l < 3; l = l + 1) begin
            lane_valid[l] = 1'b1;
            lane_size[l] = 2'd0;
            lane_source[l] = 5'd4;
            lane_gaddr[l] = {line, 7'd0} + l * 4;
            lane_saddr[l] = (row << 8) + (bank_index << 5) + l * 8;
        end
        issue_request(line, $urandom_range(0, 47), $urandom_range(0, 3));
    endtask

    // -----------------------------------------------------------------
    // L1: returns the beats asked for, in random order
    // -----------------------------------------------------------------

    task automatic beat_data(input [TAG_W-1:0] tag, input half, output [511:0] data);
        integer j;
        for (j = 0; j < 64; j = j + 1) begin
            data[j*8 +: 8] = global_byte({tag_line[tag], half, 6'd0} + j);
        end
    endtask

    reg [TAG_W:0] last_sent;
    reg           resend = 1'b0;
    reg           accepted_last = 1'b0;

    always @(negedge clk) begin
        integer pick;
        reg [TAG_W:0] beat;
        reg [511:0] data;
        if (!rst && !(l1_ret_valid && !accepted_last)) begin
            l1_ret_valid = 1'b0;
            if (resend) begin
                // a duplicate of the beat just sent
                l1_ret_valid = 1'b1;
                l1_ret_tag = last_sent[TAG_W-1:0];
                l1_ret_half = last_sent[TAG_W];
                resend = 1'b0;
            end else if ($urandom_range(0, 99) < junk_rate) begin
                // a beat for a tag that is never used
                l1_ret_valid = 1'b1;
                l1_ret_tag = TAGS - 1 - $urandom_range(0, JUNK_TAGS - 1);
                l1_ret_half = $urandom_range(0, 1);
                l1_ret_data = {16{$urandom}};
            end else if (beats_to_send.size() > 0 && $urandom_range(0, 99) >= l1_gap_rate) begin
                pick = $urandom_range(0, beats_to_send.size() - 1);
                if (l1_gap_rate == 0) begin
                    pick = 0;
                end
                beat = beats_to_send[pick];
                beats_to_send.delete(pick);
                beat_data(beat[TAG_W-1:0], beat[TAG_W], data);
                l1_ret_valid = 1'b1;
                l1_ret_tag = beat[TAG_W-1:0];
                l1_ret_half = beat[TAG_W];
                l1_ret_data = data;
                last_sent = beat;
                resend = ($urandom_range(0, 99) < junk_rate);
            end
        end
    end

    always @(posedge clk) begin
        accepted_last <= l1_ret_valid & l1_ret_ready;
        if (l1_ret_valid & l1_ret_ready) begin
            beats_accepted = beats_accepted + 1;
        end
    end

    // -----------------------------------------------------------------
    // LSU: random accesses on the chosen banks, checked five cycles later
    // -----------------------------------------------------------------

    always @(negedge clk) begin
        integer b;
        integer j;
        reg [15:0] mask;
        reg [7:0] row;
        reg half;
        for (b = 0; b < 8; b = b + 1) begin
            lsu_valid[b] = 1'b0;
            if (!rst && lsu_banks[b] && $urandom_range(0, 99) < lsu_rate) begin
                row = $urandom_range(0, 255);
                half = $urandom_range(0, 1);
                mask = $urandom;
                if (lsu_avoid_copies) begin
                    for (j = 0; j < 16; j = j + 1) begin
                        if (copy_owned[b][row][half*16 + j]) begin
                            mask[j] = 1'b0;
                        end
                    end
                end
                lsu_valid[b] = 1'b1;
                lsu_write[b] = ($urandom_range(0, 99) < lsu_write_rate);
                lsu_row[b*8 +: 8] = row;
                lsu_half[b] = half;
                lsu_wmask[b*16 +: 16] = mask;
                for (j = 0; j < 4; j = j + 1) begin
                    lsu_wdata[b*128 + j*32 +: 32] = $urandom;
                end
            end
        end
    end

    always @(posedge clk) begin
        integer b;
        integer j;
        integer n;
        reg [127:0] expect_data;
        reg [127:0] care;
        reg [255:0] row_data;
        if (!rst) begin
            for (b = 0; b < 8; b = b + 1) begin
                if (lsu_valid[b] && lsu_ready[b]) begin
                    row_data = shadow[b][lsu_row[b*8 +: 8]];
                    if (lsu_write[b]) begin
                        for (j = 0; j < 16; j = j + 1) begin
                            if (lsu_wmask[b*16 + j]) begin
                                row_data[(lsu_half[b]*16 + j)*8 +: 8] = lsu_wdata[b*128 + j*8 +: 8];
                                unknown[b][lsu_row[b*8 +: 8]][lsu_half[b]*16 + j] = 1'b0;
                            end
                        end
                        shadow[b][lsu_row[b*8 +: 8]] = row_data;
                    end else begin
                        expect_data = row_data[lsu_half[b]*128 +: 128];
                        care = '1;
                        for (j = 0; j < 16; j = j + 1) begin
                            if (copy_owned[b][lsu_row[b*8 +: 8]][lsu_half[b]*16 + j]
                                || unknown[b][lsu_row[b*8 +: 8]][lsu_half[b]*16 + j]) begin
                                care[j*8 +: 8] = 8'd0;
                            end
                        end
                        read_expect.push_back(expect_data);
                        read_care.push_back(care);
                        read_due.push_back(cycle + 5);
                        read_bank.push_back(b);
                        read_row.push_back(lsu_row[b*8 +: 8] * 2 + lsu_half[b]);
                    end
                end
            end

            // read data must come in cycle t + 5 exactly, in issue order per bank
            for (b = 0; b < 8; b = b + 1) begin
                if (lsu_rvalid[b]) begin
                    n = -1;
                    for (j = 0; j < read_bank.size() && n < 0; j = j + 1) begin
                        if (read_bank[j] == b) begin
                            n = j;
                        end
                    end
                    if (n < 0) begin
                        fail($sformatf("bank %0d read data with no read", b));
                    end else begin
                        if (read_due[n] != cycle) begin
                            fail($sformatf("bank %0d read due %0d came %0d", b, read_due[n], cycle));
                        end
                        if (((lsu_rdata[b*128 +: 128] ^ read_expect[n]) & read_care[n]) != 0) begin
                            fail($sformatf("bank %0d row %0d half %0d read data %h expected %h care %h", b,
                                           read_row[n] / 2, read_row[n] % 2,
                                           lsu_rdata[b*128 +: 128], read_expect[n], read_care[n]));
                        end
                        reads_checked = reads_checked + 1;
                        read_expect.delete(n);
                        read_care.delete(n);
                        read_due.delete(n);
                        read_bank.delete(n);
                        read_row.delete(n);
                    end
                end
            end
            for (j = 0; j < read_due.size(); j = j + 1) begin
                if (read_due[j] < cycle) begin
                    fail($sformatf("bank %0d read due %0d never came", read_bank[j], read_due[j]));
                    read_due[j] = cycle + 1000000;
                end
            end
        end
    end

    // -----------------------------------------------------------------
    // tracker view: charges before retires, one final a request
    // -----------------------------------------------------------------

    always @(posedge clk) begin
        integer b;
        if (!rst) begin
            if (beat_valid) begin
                group_count[beat_warp][beat_group] = group_count[beat_warp][beat_group] + beat_writes;
                writes_charged = writes_charged + beat_writes;
            end
            for (b = 0; b < 8; b = b + 1) begin
                if (retire_valid[b]) begin
                    group_count[retire_warp[b*6 +: 6]][retire_group[b*2 +: 2]] =
                        group_count[retire_warp[b*6 +: 6]][retire_group[b*2 +: 2]] - 1;
                    writes_retired = writes_retired + 1;
                    if (group_count[retire_warp[b*6 +: 6]][retire_group[b*2 +: 2]] < 0) begin
                        fail($sformatf("retire before its charge, warp %0d group %0d",
                                       retire_warp[b*6 +: 6], retire_group[b*2 +: 2]));
                    end
                end
                // cycles that the head of a bank's queue has waited
                if (queue_head[b] && !retire_next[b]) begin
                    head_wait[b] = head_wait[b] + 1;
                    if (head_wait[b] > worst_head_wait) begin
                        worst_head_wait = head_wait[b];
                    end
                end else begin
                    head_wait[b] = 0;
                end
            end
            if (beat_final) begin
                finals_seen = finals_seen + 1;
                if (!tag_free_valid) begin
                    fail("final without tag release");
                end
            end
            if (tag_free_valid) begin
                if (!tag_busy[tag_free_tag]) begin
                    fail($sformatf("release of idle tag %0d", tag_free_tag));
                end else if (beat_warp != tag_warp[tag_free_tag] || beat_group != tag_group[tag_free_tag]) begin
                    fail($sformatf("tag %0d released with warp %0d group %0d", tag_free_tag, beat_warp, beat_group));
                end
                tag_busy[tag_free_tag] = 1'b0;
                requests_open = requests_open - 1;
                free_tags.push_back(tag_free_tag);
            end
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // ready: low after each write, and otherwise only for cycles that a bank
    // reserved, one for each cycle of its request
    reg [7:0] wrote_last = 8'd0;
    integer   reserved_low = 0;
    integer   reserve_asked = 0;

    // The ready registers rise one edge after the reset falls, which the
    // reset synchronizer allows for.
    reg rst_last = 1'b1;

    always @(posedge clk) begin
        rst_last <= rst;
    end

    always @(posedge clk) begin
        integer b;
        if (!rst && !rst_last && cycle > 8) begin
            for (b = 0; b < 8; b = b + 1) begin
                if (wrote_last[b] && lsu_ready[b]) begin
                    fail($sformatf("bank %0d ready after a write", b));
                end
                if (!wrote_last[b] && !lsu_ready[b]) begin
                    reserved_low = reserved_low + 1;
                end
                if (sl_block[b]) begin
                    reserve_asked = reserve_asked + 1;
                end
            end
        end
        wrote_last <= lsu_valid & lsu_ready & lsu_write;
    end

    // no unknown on control outputs once the reset has acted
    always @(posedge clk) begin
        if (!rst && cycle > 8) begin
            if ($isunknown({lsu_ready, lsu_rvalid, l1_ret_ready, cw_valid, cw_ready, sl_block, retire_valid,
                            beat_valid, beat_final, tag_free_valid, ev_beat, pt_rd_valid})) begin
                fail("unknown on a control output");
            end
            if (beat_valid && $isunknown({beat_warp, beat_group, beat_writes})) begin
                fail("unknown beat report");
            end
            if (tag_free_valid && $isunknown(tag_free_tag)) begin
                fail("unknown tag release");
            end
            if (($isunknown(lsu_rdata) || $isunknown(retire_warp) || $isunknown(retire_group)) && cycle > 8) begin
                fail("unknown LSU read data or retire fields");
            end
        end
    end

    // trace of one row's bank accesses: +trace_bank=B +trace_row=R
    initial begin
        void'($value$plusargs("trace_bank=%d", trace_bank));
        void'($value$plusargs("trace_row=%d", trace_row));
    end

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_queue
            assign queue_head[bank] = g_bank[bank].u_slice.head_valid;
            assign retire_next[bank] = g_bank[bank].u_slice.head_write;

            // a row that lands behind a full queue would be lost
            always @(posedge clk) begin
                if (!rst && g_bank[bank].u_slice.arrive_store && g_bank[bank].u_slice.head_stays
                    && g_bank[bank].u_slice.second_valid && !g_bank[bank].u_slice.head_write) begin
                    fail($sformatf("bank %0d copy queue overflow", bank));
                end
            end
        end
    endgenerate

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_trace
            always @(posedge clk) begin
                if (bank == trace_bank && g_bank[bank].u_slice.u_ram.select
                    && g_bank[bank].u_slice.u_ram.address == trace_row) begin
                    $display("trace %0d bank %0d row %0d %s lsu %0d wp %0d copy_w %0d copy_r %0d fetched %0d merged %0d data %h words %h",
                             cycle, bank, trace_row, g_bank[bank].u_slice.u_ram.write_select ? "write" : "read",
                             g_bank[bank].u_slice.access_valid, g_bank[bank].u_slice.write_phase,
                             g_bank[bank].u_slice.copy_write, g_bank[bank].u_slice.copy_read,
                             g_bank[bank].u_slice.copy_fetched, g_bank[bank].u_slice.head_merged,
                             g_bank[bank].u_slice.u_ram.write_data, g_bank[bank].u_slice.head_words);
                end
            end
        end
    endgenerate

    // -----------------------------------------------------------------
    // phases
    // -----------------------------------------------------------------

    // Wait for every request and copy write, then read back every row that a
    // copy wrote and compare it with the expected image.
    // A reset of the datapath in the middle of traffic. Copies in flight are
    // lost or land in part, so their bytes become unknown; LSU reads in
    // flight are dropped, and LSU writes already accepted are performed.
    integer resets_done = 0;

    task automatic reset_in_traffic();
        integer b;
        integer r;
        integer w;
        integer g;
        hold_issue = 1'b1;
        @(negedge clk);
        #0.2;
        rst = 1'b1;
        @(posedge clk);
        #0.1;
        if (lsu_ready_reg != 8'd0 || l1_ret_ready_reg || lsu_rvalid_reg != 8'd0) begin
            fail("ready or read valid register high after the first edge in reset");
        end
        for (b = 0; b < 8; b = b + 1) begin
            for (r = 0; r < 256; r = r + 1) begin
                unknown[b][r] = unknown[b][r] | copy_owned[b][r];
                copy_owned[b][r] = 32'd0;
            end
        end
        read_expect.delete();
        read_care.delete();
        read_due.delete();
        read_bank.delete();
        read_row.delete();
        repeat (3) @(negedge clk);
        #0.2;
        rst = 1'b0;
        for (r = 0; r < TAGS; r = r + 1) begin
            if (tag_busy[r]) begin
                tag_busy[r] = 1'b0;
                free_tags.push_back(r);
                requests_open = requests_open - 1;
                requests_issued = requests_issued - 1;
                // a beat of the dropped request still arrives and is ignored
                if (tag_halves[r] != 0) begin
                    stale_beats.push_back({tag_halves[r][1], r[TAG_W-1:0]});
                end
            end
        end
        beats_to_send.delete();
        for (w = 0; w < 48; w = w + 1) begin
            for (g = 0; g < 4; g = g + 1) begin
                group_count[w][g] = 0;
            end
        end
        writes_charged = 0;
        writes_retired = 0;
        resets_done = resets_done + 1;
        // stale beats go out before any tag is used again
        while (stale_beats.size() > 0) begin
            beats_to_send.push_back(stale_beats.pop_front());
            @(negedge clk);
        end
        stale_sent = 1'b1;
        while (beats_to_send.size() > 0) begin
            @(negedge clk);
        end
        repeat (4) @(negedge clk);
        stale_sent = 1'b0;
        hold_issue = 1'b0;
        if (writes_charged != 0 || writes_retired != 0) begin
            fail("a stale beat wrote after the reset");
        end
    endtask

    task automatic settle_and_check();
        integer timeout;
        integer b;
        integer r;
        integer j;
        reg [7:0] saved_banks;
        saved_banks = lsu_banks;
        timeout = 0;
        while ((requests_open > 0 || writes_charged != writes_retired || beats_to_send.size() > 0) && timeout < 20000) begin
            @(negedge clk);
            timeout = timeout + 1;
        end
        if (timeout >= 20000) begin
            fail($sformatf("no quiescence, %0d requests open, %0d row writes queued", requests_open,
                           writes_charged - writes_retired));
        end
        lsu_banks = 8'd0;
        repeat (10) @(negedge clk);

        // the copies' bytes are now exact
        for (b = 0; b < 8; b = b + 1) begin
            for (r = 0; r < 256; r = r + 1) begin
                for (j = 0; j < 32; j = j + 1) begin
                    if (copy_owned[b][r][j]) begin
                        shadow[b][r][j*8 +: 8] = copy_image[b][r][j*8 +: 8];
                        unknown[b][r][j] = 1'b0;
                    end
                end
                copy_owned[b][r] = 32'd0;
            end
        end

        // read back all rows of all banks
        for (r = 0; r < 256; r = r + 1) begin
            for (j = 0; j < 2; j = j + 1) begin
                @(negedge clk);
                #0.1;
                for (b = 0; b < 8; b = b + 1) begin
                    lsu_valid[b] = 1'b1;
                    lsu_write[b] = 1'b0;
                    lsu_row[b*8 +: 8] = r;
                    lsu_half[b] = j;
                end
                @(posedge clk);
                #0.1;
            end
        end
        @(negedge clk);
        #0.1;
        lsu_valid = 8'd0;
        repeat (10) @(negedge clk);
        lsu_banks = saved_banks;
    endtask

    initial begin
        integer b;
        integer r;
        integer w;
        integer g;
        integer phase;
        integer n;
        integer window_start;
        integer window_beats;

        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "random";
        end
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));

        for (b = 0; b < 8; b = b + 1) begin
            head_wait[b] = 0;
            for (r = 0; r < 256; r = r + 1) begin
                copy_owned[b][r] = 32'd0;
                copy_image[b][r] = '0;
                unknown[b][r] = 32'd0;
            end
        end
        for (w = 0; w < 48; w = w + 1) begin
            for (g = 0; g < 4; g = g + 1) begin
                group_count[w][g] = 0;
            end
        end
        for (r = 0; r < TAGS; r = r + 1) begin
            tag_busy[r] = 1'b0;
            if (r < TAGS - JUNK_TAGS) begin
                free_tags.push_back(r);
            end
        end

        // The banks start unknown: write every row through the LSU first.
        rst = 1'b1;
        repeat (5) @(negedge clk);
        rst = 1'b0;
        @(negedge clk);
        for (r = 0; r < 256; r = r + 1) begin
            for (w = 0; w < 2; w = w + 1) begin
                @(negedge clk);
                #0.1;
                for (b = 0; b < 8; b = b + 1) begin
                    lsu_valid[b] = 1'b1;
                    lsu_write[b] = 1'b1;
                    lsu_row[b*8 +: 8] = r;
                    lsu_half[b] = w;
                    lsu_wmask[b*16 +: 16] = 16'hffff;
                    for (g = 0; g < 4; g = g + 1) begin
                        lsu_wdata[b*128 + g*32 +: 32] = $urandom;
                    end
                end
                @(posedge clk);
                if (lsu_ready != 8'hff) begin
                    fail("ready low while filling");
                end
                @(negedge clk);
                #0.1;
                lsu_valid = 8'd0;
            end
        end
        repeat (10) @(negedge clk);

        if (test_name == "random") begin
            lsu_banks = 8'hff;
            lsu_rate = 40;
            lsu_write_rate = 40;
            l1_gap_rate = 30;
            junk_rate = 3;
            for (phase = 0; phase < 6; phase = phase + 1) begin
                for (n = 0; n < 150; n = n + 1) begin
                    random_request((phase == 2) ? 100 : 10);
                    repeat ($urandom_range(0, 2)) @(negedge clk);
                end
                settle_and_check();
            end
        end else if (test_name == "throughput") begin
            // LSU reads six banks every cycle, copies land on banks 6 and 7
            lsu_banks = 8'h3f;
            lsu_rate = 100;
            lsu_write_rate = 0;
            l1_gap_rate = 0;
            junk_rate = 0;
            fork
                begin
                    for (n = 0; n < 3000 / (LANES / 4); n = n + 1) begin
                        coalesced_request(6, 7, 0);
                    end
                end
                begin
                    repeat (1000) @(negedge clk);
                    window_start = beats_accepted;
                    repeat (1000) @(negedge clk);
                    window_beats = beats_accepted - window_start;
                    $display("FIGURE copy_beats_per_kcycle %0d", window_beats);
                    if (window_beats < 1000) begin
                        fail($sformatf("throughput %0d beats per 1000 cycles", window_beats));
                    end
                end
            join
            settle_and_check();
        end else if (test_name == "progress") begin
            // the LSU writes bank 3 as often as ready allows, copies are partial rows there
            lsu_banks = 8'h08;
            lsu_rate = 100;
            lsu_write_rate = 100;
            l1_gap_rate = 0;
            junk_rate = 0;
            for (n = 0; n < 200; n = n + 1) begin
                partial_request(3, n % 64);
                if (n % 64 == 63) begin
                    settle_and_check();
                end
            end
            settle_and_check();
            $display("longest wait of a copy write at the head of a bank: %0d cycles", worst_head_wait);
            if (worst_head_wait > 40) begin
                fail($sformatf("copy writes starved for %0d cycles", worst_head_wait));
            end
        end else if (test_name == "alternate") begin
            // the LSU on bank 3 every other cycle, partial copies to it
            lsu_banks = 8'h08;
            lsu_rate = 50;
            lsu_write_rate = 50;
            l1_gap_rate = 10;
            junk_rate = 0;
            for (n = 0; n < 200; n = n + 1) begin
                partial_request(3, n % 64);
                if (n % 64 == 63) begin
                    settle_and_check();
                end
            end
            settle_and_check();
        end else if (test_name == "reset") begin
            // resets in the middle of copies and LSU traffic
            lsu_banks = 8'hff;
            lsu_rate = 40;
            lsu_write_rate = 50;
            l1_gap_rate = 30;
            junk_rate = 0;
            for (phase = 0; phase < 4; phase = phase + 1) begin
                fork
                    begin
                        for (n = 0; n < 60; n = n + 1) begin
                            random_request(10);
                        end
                    end
                    begin
                        repeat ($urandom_range(20, 120)) @(negedge clk);
                        reset_in_traffic();
                    end
                join
                for (n = 0; n < 60; n = n + 1) begin
                    random_request(10);
                end
                settle_and_check();
            end
        end else if (test_name == "local") begin
            // requests whose lanes all have source size zero
            lsu_banks = 8'hff;
            lsu_rate = 30;
            lsu_write_rate = 30;
            l1_gap_rate = 20;
            for (n = 0; n < 300; n = n + 1) begin
                if (n % 3 == 0) begin
                    coalesced_request(n % 8, (n + 3) % 8, 1);
                end else begin
                    random_request(50);
                end
                if (n % 100 == 99) begin
                    settle_and_check();
                end
            end
        end else begin
            fail({"unknown test ", test_name});
        end

        if (writes_charged != writes_retired) begin
            fail($sformatf("%0d writes charged, %0d retired", writes_charged, writes_retired));
        end
        for (w = 0; w < 48; w = w + 1) begin
            for (g = 0; g < 4; g = g + 1) begin
                if (group_count[w][g] != 0) begin
                    fail($sformatf("warp %0d group %0d left at %0d", w, g, group_count[w][g]));
                end
            end
        end
        if (reserved_low != reserve_asked) begin
            fail($sformatf("%0d reserved cycles asked, ready low for %0d", reserve_asked, reserved_low));
        end
        if (finals_seen != requests_issued) begin
            fail($sformatf("%0d requests, %0d finals", requests_issued, finals_seen));
        end
        $display("test %s lanes %0d: %0d requests, %0d row writes, %0d reads checked, %0d reserved cycles, %0d cycles",
                 test_name, LANES, requests_issued, writes_retired, reads_checked, reserve_asked, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", errors);
        end
        $finish;
    end

    // watchdog
    initial begin
        #2000000;
        $display("BENCH FAIL watchdog");
        $finish;
    end

endmodule
