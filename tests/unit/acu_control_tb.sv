// Unit testbench of the intake, coalescer and tracker, with a behavioural L1,
// return unit and bank retire model
`timescale 1ns/1ps

module acu_control_tb;

    parameter LANES = 8;

    localparam TAGS  = 1024 / LANES;
    localparam TAG_W = $clog2(TAGS);

    reg clk = 1'b0;
    reg rst = 1'b1;

    always #0.5 clk = ~clk;

    // ------------------------------------------------------------------
    // design under test
    // ------------------------------------------------------------------

    reg                cp_valid = 1'b0;
    reg  [1:0]         cp_op = 2'd0;
    reg  [5:0]         cp_warp = 6'd0;
    reg  [1:0]         cp_beat = 2'd0;
    reg  [1:0]         cp_wait_count = 2'd0;
    reg  [7:0]         cp_lane_valid = 8'd0;
    reg  [8*48-1:0]    cp_gaddr = '0;
    reg  [8*16-1:0]    cp_saddr = '0;
    reg  [8*2-1:0]     cp_size = '0;
    reg  [8*5-1:0]     cp_srcsize = '0;
    wire               cp_ready;
    reg                copy_en = 1'b1;
    reg  [8:0]         req_limit = TAGS;

    wire [1:0]         ib_full;
    wire               ib_first;
    wire [11:0]        ib_warp;
    wire [3:0]         ib_group;
    wire [63:0]        ib_lane_valid;
    wire [2*32*48-1:0] ib_gaddr;
    wire [2*32*16-1:0] ib_saddr;
    wire [2*32*2-1:0]  ib_size;
    wire [2*32*5-1:0]  ib_srcsize;
    wire [1:0]         ib_release;

    wire               token_valid;
    wire [5:0]         token_warp;
    wire [1:0]         token_group;
    wire               commit_valid;
    wire [5:0]         commit_warp;
    wire               wait_valid;
    wire [5:0]         wait_warp;
    wire [1:0]         wait_count;
    wire [95:0]        open_group;
    wire [95:0]        oldest_group;
    wire               ev_copy;

    wire               l1_req_valid;
    reg                l1_req_ready = 1'b1;
    wire [40:0]        l1_req_line;
    wire [TAG_W-1:0]   l1_req_tag;
    wire [1:0]         l1_req_sector;
    wire               pt_wr_valid;
    wire [TAG_W-1:0]   pt_wr_tag;
    wire [LANES*32-1:0] pt_wr_data;
    wire               rt_issue_valid;
    wire [TAG_W-1:0]   rt_issue_tag;
    wire [1:0]         rt_issue_halves;
    reg                tag_free_valid = 1'b0;
    reg  [TAG_W-1:0]   tag_free_tag = '0;
    wire               issue_valid;
    wire [5:0]         issue_warp;
    wire [1:0]         issue_group;
    wire               done_valid;
    wire [5:0]         done_warp;
    wire [1:0]         done_group;
    wire [8:0]         inflight;
    wire               ev_request;

    reg                beat_valid = 1'b0;
    reg  [5:0]         beat_warp = '0;
    reg  [1:0]         beat_group = '0;
    reg  [3:0]         beat_writes = '0;
    reg                beat_final = 1'b0;
    reg  [7:0]         retire_valid = '0;
    reg  [47:0]        retire_warp = '0;
    reg  [15:0]        retire_group = '0;
    wire [47:0]        rel_valid;

    acu_intake u_intake (
        .clk (clk), .rst (rst), .scan_en (1'b0), .copy_en (copy_en),
        .cp_valid (cp_valid), .cp_op (cp_op), .cp_warp (cp_warp), .cp_beat (cp_beat),
        .cp_wait_count (cp_wait_count), .cp_lane_valid (cp_lane_valid), .cp_gaddr (cp_gaddr),
        .cp_saddr (cp_saddr), .cp_size (cp_size), .cp_srcsize (cp_srcsize), .cp_ready (cp_ready),
        .ib_full (ib_full), .ib_first (ib_first), .ib_warp (ib_warp), .ib_group (ib_group),
        .ib_lane_valid (ib_lane_valid), .ib_gaddr (ib_gaddr), .ib_saddr (ib_saddr),
        .ib_size (ib_size), .ib_srcsize (ib_srcsize), .ib_release (ib_release),
        .token_valid (token_valid), .token_warp (token_warp), .token_group (token_group),
        .commit_valid (commit_valid), .commit_warp (commit_warp),
        .wait_valid (wait_valid), .wait_warp (wait_warp), .wait_count (wait_count),
        .open_group (open_group), .oldest_group (oldest_group), .ev_copy (ev_copy)
    );

    acu_coalescer #(.LANES (LANES)) u_coalescer (
        .clk (clk), .rst (rst), .scan_en (1'b0), .req_limit (req_limit),
        .ib_full (ib_full), .ib_first (ib_first), .ib_warp (ib_warp), .ib_group (ib_group),
        .ib_lane_valid (ib_lane_valid), .ib_gaddr (ib_gaddr), .ib_saddr (ib_saddr),
        .ib_size (ib_size), .ib_srcsize (ib_srcsize), .ib_release (ib_release),
        .l1_req_valid (l1_req_valid), .l1_req_ready (l1_req_ready), .l1_req_line (l1_req_line),
        .l1_req_tag (l1_req_tag), .l1_req_sector (l1_req_sector),
        .pt_wr_valid (pt_wr_valid), .pt_wr_tag (pt_wr_tag), .pt_wr_data (pt_wr_data),
        .rt_issue_valid (rt_issue_valid), .rt_issue_tag (rt_issue_tag),
        .rt_issue_halves (rt_issue_halves),
        .tag_free_valid (tag_free_valid), .tag_free_tag (tag_free_tag),
        .issue_valid (issue_valid), .issue_warp (issue_warp), .issue_group (issue_group),
        .done_valid (done_valid), .done_warp (done_warp), .done_group (done_group),
        .inflight (inflight), .ev_request (ev_request)
    );

    acu_tracker u_tracker (
        .clk (clk), .rst (rst), .scan_en (1'b0),
        .token_valid (token_valid), .token_warp (token_warp), .token_group (token_group),
        .commit_valid (commit_valid), .commit_warp (commit_warp),
        .wait_valid (wait_valid), .wait_warp (wait_warp), .wait_count (wait_count),
        .open_group (open_group), .oldest_group (oldest_group),
        .issue_valid (issue_valid), .issue_warp (issue_warp), .issue_group (issue_group),
        .done_valid (done_valid), .done_warp (done_warp), .done_group (done_group),
        .beat_valid (beat_valid), .beat_warp (beat_warp), .beat_group (beat_group),
        .beat_writes (beat_writes), .beat_final (beat_final),
        .retire_valid (retire_valid), .retire_warp (retire_warp), .retire_group (retire_group),
        .rel_valid (rel_valid)
    );

    // ------------------------------------------------------------------
    // bookkeeping
    // ------------------------------------------------------------------

    int cycle = 0;
    int errors = 0;

    task automatic fail(input string what);
        errors++;
        $display("ERROR cycle %0d: %s", cycle, what);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // one lane as the copy port carries it
    typedef struct packed {
        logic        valid;
        logic [47:0] gaddr;
        logic [15:0] saddr;
        logic [1:0]  size;
        logic [4:0]  srcsize;
    } lane_t;

    typedef struct {
        int    warp;
        int    group_number;
        lane_t lanes [32];
        int    valid_lanes;
        int    issued_lanes;
        int    retired;
        bit    issued [32];
        int    line_lanes [longint];
        int    line_requests [longint];
        bit    landed;
    } copy_t;

    copy_t copies [int];
    int    copy_count = 0;

    // transfers waiting for the port
    typedef struct {
        int    op;
        int    warp;
        int    beat;
        int    count;
        int    copy_id;
    } transfer_t;

    transfer_t port_queue [$];

    // groups per warp, numbered without wrap
    int open_sequence [48];
    int oldest_sequence [48];
    int unlanded [48][int];

    // waits
    bit wait_pending [48];
    int wait_limit [48];
    int wait_accepted [48];
    int wait_ready_at [48];
    int releases = 0;

    function automatic int incomplete(input int w);
        int s;
        s = oldest_sequence[w];
        while (s < open_sequence[w] && (!unlanded[w].exists(s) || unlanded[w][s] == 0)) begin
            s++;
        end
        oldest_sequence[w] = s;
        return open_sequence[w] - s;
    endfunction

    // ------------------------------------------------------------------
    // stimulus helpers
    // ------------------------------------------------------------------

    int id_bits = 0;

    // lanes: pattern 0 coalesced 16 bytes, 1 random lines, 2 empty,
    // 3 source size 0, 4 coalesced 4 bytes, 5 scattered with few lines
    task automatic add_copy(input int warp, input int pattern);
        copy_t c;
        int    id;
        longint base;
        id = copy_count++;
        c.warp = warp;
        c.group_number = -1;
        c.valid_lanes = 0;
        c.issued_lanes = 0;
        c.retired = 0;
        c.landed = 0;
        base = {$urandom, $urandom} & 48'hffff_ffff_ff80;
        for (int i = 0; i < 32; i++) begin
            lane_t l;
            l.valid = 1'b1;
            l.size = 2'd2;
            l.srcsize = 5'd16;
            l.gaddr = base + 16 * i;
            case (pattern)
                1: begin
                    l.valid = $urandom_range(0, 3) != 0;
                    l.size = $urandom_range(0, 3);
                    l.srcsize = $urandom_range(0, 17);
                    l.gaddr = base + 128 * $urandom_range(0, 3) + $urandom_range(0, 127);
                end
                2: l.valid = 1'b0;
                3: l.srcsize = 5'd0;
                4: begin
                    l.size = 2'd0;
                    l.srcsize = 5'd4;
                    l.gaddr = base + 4 * i;
                end
                5: begin
                    l.valid = $urandom_range(0, 1);
                    l.srcsize = $urandom_range(0, 1) ? 5'd0 : 5'd3;
                    l.gaddr = base + 128 * (i % 3) + 16 * (i / 3);
                end
                default: ;
            endcase
            // the shared address names the copy and the lane
            l.saddr = {id[8:0], i[4:0], 2'b00};
            c.lanes[i] = l;
            c.issued[i] = 1'b0;
            if (l.valid) begin
                c.valid_lanes++;
                c.line_lanes[l.gaddr[47:7]] = c.line_lanes.exists(l.gaddr[47:7])
                                            ? c.line_lanes[l.gaddr[47:7]] + 1 : 1;
            end
        end
        copies[id] = c;
        for (int b = 0; b < 4; b++) begin
            port_queue.push_back('{op: 0, warp: warp, beat: b, count: 0, copy_id: id});
        end
    endtask

    task automatic add_commit(input int warp);
        port_queue.push_back('{op: 1, warp: warp, beat: 0, count: 0, copy_id: -1});
    endtask

    task automatic add_wait(input int warp, input int count);
        port_queue.push_back('{op: 2, warp: warp, beat: 0, count: count, copy_id: -1});
    endtask

    task automatic add_reserved(input int warp);
        port_queue.push_back('{op: 3, warp: warp, beat: 0, count: 0, copy_id: -1});
    endtask

    task automatic idle(input int n);
        repeat (n) @(posedge clk);
    endtask

    task automatic drain(input int limit);
        int start;
        start = cycle;
        while ((port_queue.size() != 0 || busy()) && cycle - start < limit) begin
            @(posedge clk);
        end
        if (port_queue.size() != 0 || busy()) begin
            fail("drain timed out");
        end
    endtask

    // ------------------------------------------------------------------
    // behavioural L1, return unit and banks
    // ------------------------------------------------------------------

    typedef struct {
        int    copy_id [LANES];
        int    lane [LANES];
        bit    valid [LANES];
        int    warp;
        int    group;
        int    halves;
        int    halves_left;
        bit    accepted;
        bit    written;
    } request_t;

    request_t requests [int];
    bit       tag_busy [TAGS];

    typedef struct {
        int tag;
        int half;
        int at;
    } beat_t;

    beat_t beats [$];

    typedef struct {
        int copy_id;
        int warp;
        int group;
        int at;
    } write_t;

    write_t bank_queue [8][$];
    int     free_queue [$];

    int  l1_ready_percent = 100;
    int  return_latency_min = 3;
    int  return_latency_max = 30;
    int  retire_latency_max = 4;
    int  retire_percent = 100;
    bit  hold_l1 = 1'b0;
    bit  hold_retire = 1'b0;
    int  port_gap_percent = 0;
    int  formed = 0;
    int  l1_accepted = 0;
    int  model_inflight = 0;
    int  max_inflight = 0;

    function automatic bit busy();
        if (beats.size() != 0 || free_queue.size() != 0) return 1;
        for (int b = 0; b < 8; b++) if (bank_queue[b].size() != 0) return 1;
        foreach (wait_pending[w]) if (wait_pending[w]) return 1;
        return (ib_full != 2'b00) || l1_req_valid || pt_wr_valid || (model_inflight != 0) || cp_valid;
    endfunction

    // held request fields
    reg        held_valid = 1'b0;
    reg [40:0] held_line;
    reg [TAG_W-1:0] held_tag;
    reg [1:0]  held_sector;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    always @(posedge clk) begin : monitor
        int w;
        if (!rst) begin
            // the tag is counted from formation, the figure from the L1's acceptance
            if (inflight != model_inflight + (pt_wr_valid ? 1 : 0) - (l1_req_valid ? 1 : 0)
                            - (u_coalescer.spare_valid ? 1 : 0)) begin
                fail($sformatf("in-flight figure %0d, model %0d", inflight, model_inflight));
            end

            // ---------------- releases, judged before this edge's events ----------------
            for (w = 0; w < 48; w++) begin
                if (rel_valid[w]) begin
                    releases++;
                    if (!wait_pending[w]) begin
                        fail($sformatf("release of warp %0d without a wait", w));
                    end else if (wait_ready_at[w] < 0) begin
                        fail($sformatf("release of warp %0d before its groups landed", w));
                    end else if (cycle - wait_accepted[w] < 2) begin
                        fail($sformatf("release of warp %0d less than 2 cycles after the wait", w));
                    end
                    wait_pending[w] = 1'b0;
                end
            end

            // ---------------- copy port ----------------
            if (cp_valid && cp_ready) begin
                transfer_t t;
                t = port_queue.pop_front();
                w = t.warp;
                case (t.op)
                    0: begin
                        if (t.beat == 0) begin
                            copies[t.copy_id].group_number = open_sequence[w];
                            unlanded[w][open_sequence[w]] = unlanded[w].exists(open_sequence[w])
                                                          ? unlanded[w][open_sequence[w]] + 1 : 1;
                        end
                        if (t.beat == 3 && copies[t.copy_id].valid_lanes == 0) begin
                            copies[t.copy_id].landed = 1'b1;
                            unlanded[w][copies[t.copy_id].group_number]--;
                        end
                    end
                    1: open_sequence[w]++;
                    2: begin
                        wait_pending[w] = 1'b1;
                        wait_limit[w] = t.count;
                        wait_accepted[w] = cycle;
                        wait_ready_at[w] = -1;
                    end
                    default: ;
                endcase
            end

            // ---------------- requests ----------------
            if (pt_wr_valid) begin
                request_t r;
                int    tag;
                int    halves;
                bit    any_data;
                longint line;
                tag = pt_wr_tag;
                formed++;
                if (tag_busy[tag]) fail($sformatf("tag %0d reused while busy", tag));
                tag_busy[tag] = 1'b1;
                model_inflight++;
                if (model_inflight > max_inflight) max_inflight = model_inflight;
                if (!rt_issue_valid || rt_issue_tag != pt_wr_tag) fail("issue not with the row write");
                halves = 0;
                any_data = 0;
                line = -1;
                r.warp = {pt_wr_data[32], pt_wr_data[4:0]};
                r.group = pt_wr_data[34:33];
                for (int s = 0; s < LANES; s++) begin
                    logic [31:0] rec;
                    int id;
                    int i;
                    rec = pt_wr_data[s*32 +: 32];
                    r.valid[s] = rec[31];
                    r.copy_id[s] = -1;
                    if (rec[31]) begin
                        lane_t l;
                        id = -1;
                        // the copy is the one of this warp whose id matches
                        foreach (copies[k]) begin
                            if (k[8:0] == rec[18:10] && !copies[k].landed && copies[k].group_number >= 0
                                && copies[k].issued_lanes < copies[k].valid_lanes) begin
                                id = k;
                            end
                        end
                        i = rec[9:5];
                        if (id < 0) begin
                            fail("request lane of no copy");
                        end else begin
                            l = copies[id].lanes[i];
                            r.copy_id[s] = id;
                            r.lane[s] = i;
                            if (!l.valid) fail("invalid lane sent");
                            if (copies[id].issued[i]) fail("lane sent twice");
                            copies[id].issued[i] = 1'b1;
                            copies[id].issued_lanes++;
                            if (rec[30:26] != l.gaddr[6:2]) fail("word offset");
                            if (rec[25:21] != l.srcsize) fail("source size");
                            if (rec[20:19] != l.size) fail("size");
                            if (rec[18:5] != l.saddr[15:2]) fail("shared address");
                            if (copies[id].warp != r.warp) fail("warp in record");
                            if ((copies[id].group_number % 4) != r.group) fail("group in record");
                            if (line >= 0 && line != l.gaddr[47:7]) fail("lanes of two lines");
                            line = l.gaddr[47:7];
                            halves |= 1 << l.gaddr[6];
                            if (l.srcsize != 0) any_data = 1;
                        end
                    end
                end
                if (line < 0) fail("request without lanes");
                // one request more for this line
                for (int s = 0; s < LANES; s++) begin
                    if (r.valid[s] && r.copy_id[s] >= 0) begin
                        int id;
                        id = r.copy_id[s];
                        copies[id].line_requests[line] = copies[id].line_requests.exists(line)
                                                       ? copies[id].line_requests[line] + 1 : 1;
                        break;
                    end
                end
                if (any_data) begin
                    if (rt_issue_halves != halves[1:0]) fail("halves");
                end else begin
                    if (rt_issue_halves != 2'b00) fail("local request sent to the L1");
                end
                r.halves = any_data ? halves : 0;
                r.halves_left = r.halves;
                r.accepted = !any_data;
                r.written = 1'b1;
                requests[tag] = r;
                if (!any_data) beats.push_back('{tag: tag, half: -1, at: cycle + 1});
            end

            // ---------------- L1 request port ----------------
            // a reset drops the request, as it does at the L1
            if (held_valid && !rst) begin
                if (!l1_req_valid || l1_req_line != held_line || l1_req_tag != held_tag
                    || l1_req_sector != held_sector) begin
                    fail("request changed before it was accepted");
                end
            end
            held_valid <= l1_req_valid && !l1_req_ready;
            held_line <= l1_req_line;
            held_tag <= l1_req_tag;
            held_sector <= l1_req_sector;
            if (l1_req_valid && l1_req_ready) begin
                int tag;
                tag = l1_req_tag;
                l1_accepted++;
                if (!requests.exists(tag) || !requests[tag].written || requests[tag].accepted) begin
                    fail("accepted request has no row");
                end else begin
                    requests[tag].accepted = 1'b1;
                    if (l1_req_sector != requests[tag].halves) fail("sector");
                    for (int h = 0; h < 2; h++) begin
                        if (l1_req_sector[h]) begin
                            beats.push_back('{tag: tag, half: h,
                                at: cycle + $urandom_range(return_latency_min, return_latency_max)});
                        end
                    end
                end
            end

            // ---------------- tracker events from the model ----------------
            for (int b = 0; b < 8; b++) begin
                if (retire_valid[b]) begin
                    write_t x;
                    int id;
                    x = bank_queue[b].pop_front();
                    id = x.copy_id;
                    copies[id].retired++;
                    if (copies[id].retired == copies[id].valid_lanes) begin
                        copies[id].landed = 1'b1;
                        unlanded[copies[id].warp][copies[id].group_number]--;
                    end
                end
            end
            if (tag_free_valid) begin
                tag_busy[tag_free_tag] = 1'b0;
                model_inflight--;
            end

            // ---------------- waits ----------------
            for (w = 0; w < 48; w++) begin
                if (wait_pending[w] && wait_ready_at[w] < 0 && incomplete(w) <= wait_limit[w]) begin
                    wait_ready_at[w] = cycle;
                end
                if (wait_pending[w] && wait_ready_at[w] >= 0) begin
                    int from;
                    from = wait_ready_at[w] > wait_accepted[w] ? wait_ready_at[w] : wait_accepted[w];
                    if (cycle - from >= 4) begin
                        fail($sformatf("release of warp %0d late (ready at %0d, wait at %0d)",
                                       w, wait_ready_at[w], wait_accepted[w]));
                        wait_pending[w] = 1'b0;
                    end
                end
            end

        end

        // ---------------- model outputs for the next cycle ----------------
        if (rst) begin
            held_valid <= 1'b0;
            beat_valid <= 1'b0;
            retire_valid <= 8'd0;
            tag_free_valid <= 1'b0;
        end else begin
            // one beat a cycle, the oldest ready one
            beat_valid <= 1'b0;
            for (int k = 0; k < beats.size(); k++) begin
                if (beats[k].at <= cycle) begin
                    beat_t    x;
                    int       writes;
                    request_t r;
                    x = beats[k];
                    beats.delete(k);
                    r = requests[x.tag];
                    writes = 0;
                    for (int s = 0; s < LANES; s++) begin
                        if (r.valid[s]) begin
                            lane_t l;
                            l = copies[r.copy_id[s]].lanes[r.lane[s]];
                            if (x.half < 0 || l.gaddr[6] == x.half) begin
                                int b;
                                b = l.saddr[7:5];
                                writes++;
                                bank_queue[b].push_back('{copy_id: r.copy_id[s], warp: r.warp,
                                    group: r.group, at: cycle + 1 + $urandom_range(0, retire_latency_max)});
                            end
                        end
                    end
                    if (x.half < 0) begin
                        r.halves_left = 0;
                    end else begin
                        r.halves_left &= ~(1 << x.half);
                    end
                    requests[x.tag] = r;
                    beat_valid <= 1'b1;
                    beat_warp <= r.warp;
                    beat_group <= r.group;
                    beat_writes <= writes;
                    beat_final <= (r.halves_left == 0);
                    if (r.halves_left == 0) free_queue.push_back(x.tag);
                    break;
                end
            end

            // each bank retires its oldest ready write
            for (int b = 0; b < 8; b++) begin
                retire_valid[b] <= 1'b0;
                if (bank_queue[b].size() != 0 && bank_queue[b][0].at <= cycle + 1
                    && !hold_retire && $urandom_range(1, 100) <= retire_percent) begin
                    retire_valid[b] <= 1'b1;
                    retire_warp[b*6 +: 6] <= bank_queue[b][0].warp;
                    retire_group[b*2 +: 2] <= bank_queue[b][0].group;
                end
            end

            // one tag back a cycle
            tag_free_valid <= 1'b0;
            if (free_queue.size() != 0) begin
                tag_free_valid <= 1'b1;
                tag_free_tag <= free_queue.pop_front();
            end

            l1_req_ready <= !hold_l1 && ($urandom_range(1, 100) <= l1_ready_percent);
        end

        // ---------------- copy port driver ----------------
        begin : drive
            int head;
            head = 0;
            if (rst || port_queue.size() <= head || $urandom_range(1, 100) <= port_gap_percent) begin
                cp_valid <= 1'b0;
            end else begin
                transfer_t t;
                t = port_queue[head];
                cp_valid <= 1'b1;
                cp_op <= t.op;
                cp_warp <= t.warp;
                cp_beat <= t.beat;
                cp_wait_count <= t.count;
                if (t.op == 0) begin
                    for (int i = 0; i < 8; i++) begin
                        lane_t l;
                        l = copies[t.copy_id].lanes[t.beat * 8 + i];
                        cp_lane_valid[i] <= l.valid;
                        cp_gaddr[i*48 +: 48] <= l.gaddr;
                        cp_saddr[i*16 +: 16] <= l.saddr;
                        cp_size[i*2 +: 2] <= l.size;
                        cp_srcsize[i*5 +: 5] <= l.srcsize;
                    end
                end else begin
                    cp_lane_valid <= $urandom;
                    cp_gaddr <= {12{$urandom}};
                end
            end
        end
    end

    // everything the reset drops
    task automatic forget();
        copies.delete();
        port_queue.delete();
        requests.delete();
        beats.delete();
        free_queue.delete();
        for (int b = 0; b < 8; b++) bank_queue[b].delete();
        for (int t = 0; t < TAGS; t++) tag_busy[t] = 1'b0;
        for (int w = 0; w < 48; w++) begin
            open_sequence[w] = 0;
            oldest_sequence[w] = 0;
            unlanded[w].delete();
            wait_pending[w] = 1'b0;
        end
        model_inflight = 0;
    endtask

    // gathering: the lanes of a line take as few requests as the width allows
    task automatic check_copies();
        foreach (copies[k]) begin
            if (!copies[k].landed) fail($sformatf("copy %0d never landed", k));
            if (copies[k].issued_lanes != copies[k].valid_lanes) fail($sformatf("copy %0d lanes lost", k));
            foreach (copies[k].line_lanes[line]) begin
                int need;
                need = (copies[k].line_lanes[line] + LANES - 1) / LANES;
                if (!copies[k].line_requests.exists(line) || copies[k].line_requests[line] != need) begin
                    fail($sformatf("copy %0d line %0h: %0d requests, %0d needed", k, line,
                        copies[k].line_requests.exists(line) ? copies[k].line_requests[line] : 0, need));
                end
            end
        end
        copies.delete();
    endtask

    // ------------------------------------------------------------------
    // tests
    // ------------------------------------------------------------------

    initial begin : watchdog
        #2000000;
        $display("BENCH FAIL: watchdog");
        $finish;
    end

    int held_seen;

    initial begin : tests
        int start;
        int count;
        repeat (5) @(posedge clk);
        rst <= 1'b0;
        @(posedge clk);
        #0.1;
        if (!cp_ready) fail("cp_ready low after reset");

        // copy, commit, wait 0 with the L1 stopped for 20 cycles
        hold_l1 = 1'b1;
        add_copy(9, 0);
        add_commit(9);
        add_wait(9, 0);
        idle(20);
        hold_l1 = 1'b0;
        drain(2000);
        check_copies();
        $display("directed: copy, commit, wait: %0d releases", releases);

        // empty copy, local copy, reserved op, wait with nothing outstanding
        add_copy(4, 2);
        add_commit(4);
        add_wait(4, 0);
        add_copy(5, 3);
        add_commit(5);
        add_wait(5, 0);
        add_reserved(5);
        add_wait(6, 0);
        drain(2000);
        check_copies();
        $display("directed: empty and local copies: %0d releases", releases);

        // fifth group: cp_ready must fall in the cycle after the held commit
        hold_retire = 1'b1;
        for (int g = 0; g < 4; g++) begin
            add_copy(3, 0);
            add_commit(3);
        end
        add_copy(7, 0);
        add_wait(3, 1);
        held_seen = 0;
        count = 0;
        start = cycle;
        while (cycle - start < 400 && !held_seen) begin
            @(posedge clk);
            if (cp_valid && cp_ready && cp_op == 1 && cp_warp == 3) begin
                count++;
                if (count == 4) begin
                    @(posedge clk);
                    if (cp_ready) fail("cp_ready high after the fifth-group commit");
                    held_seen = 1;
                end
            end
        end
        if (!held_seen) fail("fifth-group commit not seen");
        idle(100);
        if (cp_ready) fail("cp_ready high while the commit is held");
        hold_retire = 1'b0;
        drain(4000);
        check_copies();
        $display("directed: fifth group held: %0d releases", releases);

        // random traffic
        l1_ready_percent = 70;
        port_gap_percent = 20;
        retire_percent = 60;
        for (int n = 0; n < 300; n++) begin
            int w;
            int pick;
            w = $urandom_range(0, 5);
            pick = $urandom_range(0, 9);
            if (pick < 6) begin
                add_copy(w, $urandom_range(0, 5));
            end else if (pick < 8) begin
                add_commit(w);
            end else begin
                bit waiting;
                waiting = 0;
                foreach (port_queue[q]) if (port_queue[q].op == 2 && port_queue[q].warp == w) waiting = 1;
                if (!wait_pending[w] && !waiting) add_wait(w, $urandom_range(0, 3));
            end
            if (n % 40 == 39) begin
                req_limit <= (n % 80 == 39) ? 9'd0 : $urandom_range(1, 6);
                drain(20000);
                check_copies();
                req_limit <= (n % 120 == 119) ? 9'd511 : TAGS;
            end
        end
        drain(20000);
        check_copies();
        if (max_inflight > TAGS) fail("more requests in flight than tags");
        $display("random: %0d releases, %0d requests, at most %0d in flight", releases, formed, max_inflight);

        // limit of one request in flight
        req_limit <= 9'd1;
        max_inflight = 0;
        for (int n = 0; n < 4; n++) add_copy(n, 0);
        drain(20000);
        check_copies();
        if (max_inflight != 1) fail($sformatf("limit 1 gave %0d in flight", max_inflight));
        req_limit <= TAGS;

        // COPY_EN low stops the port, even in the middle of a copy
        add_copy(1, 0);
        add_copy(2, 0);
        start = cycle;
        while (!(cp_valid && cp_ready && cp_op == 0 && cp_beat == 1) && cycle - start < 100) @(posedge clk);
        copy_en <= 1'b0;
        @(posedge clk);
        @(posedge clk);
        count = 0;
        repeat (20) begin
            @(posedge clk);
            if (cp_ready) count++;
        end
        if (count != 0) fail("cp_ready high while COPY_EN is low");
        copy_en <= 1'b1;
        drain(4000);
        check_copies();

        // a second wait replaces the first, with one release
        hold_retire = 1'b1;
        add_copy(8, 0);
        add_commit(8);
        add_wait(8, 0);
        idle(40);
        count = releases;
        add_wait(8, 3);
        idle(20);
        if (releases != count + 1) fail("replaced wait not released once");
        hold_retire = 1'b0;
        drain(4000);
        check_copies();
        if (releases != count + 1) fail("replaced wait released twice");

        // reset in the middle of traffic, then a clean run
        l1_ready_percent = 80;
        for (int n = 0; n < 12; n++) begin
            add_copy(n % 3, $urandom_range(0, 5));
            add_commit(n % 3);
        end
        idle(60);
        rst <= 1'b1;
        idle(3);
        forget();
        rst <= 1'b0;
        @(posedge clk);
        #0.1;
        if (!cp_ready) fail("cp_ready low after the reset");
        for (int n = 0; n < 6; n++) begin
            add_copy(n % 3, 0);
            add_commit(n % 3);
        end
        add_wait(0, 0);
        add_wait(1, 0);
        drain(4000);
        check_copies();
        $display("reset in traffic: %0d releases", releases);

        // sustained 16-byte coalesced copies
        max_inflight = 0;
        l1_ready_percent = 100;
        port_gap_percent = 0;
        retire_percent = 100;
        return_latency_min = 20;
        return_latency_max = 20;
        for (int n = 0; n < 160; n++) add_copy(n % 48, 0);
        idle(200);
        start = cycle;
        count = formed;
        idle(500);
        count = formed - count;
        $display("FIGURE requests_per_kcycle %0d", count * 1000 / (cycle - start));
        $display("at most %0d requests in flight", max_inflight);
        if (LANES == 4 && count * 1000 / (cycle - start) < 990) fail("below one request a cycle");
        if (LANES == 8 && count * 1000 / (cycle - start) < 495) fail("below one request every two cycles");
        drain(20000);
        check_copies();

        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL: %0d errors", errors);
        end
        $finish;
    end

endmodule
