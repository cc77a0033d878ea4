// Coalescer. The lanes of each full warp buffer are served in groups that
// share a 128-byte line. A compare stage finds the next group (the first
// unclaimed lane of a buffer, matched against its 32 lanes) while the current
// group is being sent, and the lanes of a group are ranked so that each cycle
// sends the next LANES of them as one request. Every request takes a tag and a
// pending-table row; requests whose lanes have no source bytes are completed by
// the return unit without the L1.
module acu_coalescer #(
    parameter LANES = 8
) (
    input  wire                      clk,
    input  wire                      rst,
    input  wire                      scan_en,
    input  wire [8:0]                req_limit,

    // warp buffers
    input  wire [1:0]                ib_full,
    input  wire                      ib_first,
    input  wire [2*6-1:0]            ib_warp,
    input  wire [2*2-1:0]            ib_group,
    input  wire [2*32-1:0]           ib_lane_valid,
    input  wire [2*32*48-1:0]        ib_gaddr,
    input  wire [2*32*16-1:0]        ib_saddr,
    input  wire [2*32*2-1:0]         ib_size,
    input  wire [2*32*5-1:0]         ib_srcsize,
    output wire [1:0]                ib_release,

    // L1 request
    output wire                      l1_req_valid,
    input  wire                      l1_req_ready,
    output wire [40:0]               l1_req_line,
    output wire [$clog2(1024/LANES)-1:0] l1_req_tag,
    output wire [1:0]                l1_req_sector,

    // pending table and return unit
    output reg                       pt_wr_valid,
    output wire [$clog2(1024/LANES)-1:0] pt_wr_tag,
    output wire [LANES*32-1:0]       pt_wr_data,
    output reg                       rt_issue_valid,
    output wire [$clog2(1024/LANES)-1:0] rt_issue_tag,
    output wire [1:0]                rt_issue_halves,
    input  wire                      tag_free_valid,
    input  wire [$clog2(1024/LANES)-1:0] tag_free_tag,

    // tracker
    output reg                       issue_valid,
    output wire [5:0]                issue_warp,
    output wire [1:0]                issue_group,
    output reg                       done_valid,
    output reg  [5:0]                done_warp,
    output reg  [1:0]                done_group,

    output wire [8:0]                inflight,
    output reg                       ev_request
);

    localparam TAGS    = 1024 / LANES;
    localparam TAG_W   = $clog2(TAGS);
    localparam SLOT_W  = $clog2(LANES);
    localparam ROUND_W = 5 - SLOT_W;

    // lane record: word offset, source size, size, saddr[15:2], half, has data
    localparam REC_W = 28;

    // bit i of the result is the OR of v below i
    function [31:0] lanes_below;
        input [31:0] v;
        reg   [31:0] p;
        integer      s;
        begin
            p = {v[30:0], 1'b0};
            for (s = 1; s < 32; s = s * 2) begin
                p = p | (p << s);
            end
            lanes_below = p;
        end
    endfunction

    // bit i of the result is the OR of v below i, for the 16 tags of a block
    function [15:0] below16;
        input [15:0] v;
        reg   [15:0] p;
        integer      s;
        begin
            p = {v[14:0], 1'b0};
            for (s = 1; s < 16; s = s * 2) begin
                p = p | (p << s);
            end
            below16 = p;
        end
    endfunction

    function [3:0] index16;
        input [15:0] onehot;
        integer      t;
        integer      j;
        begin
            index16 = 4'd0;
            for (j = 0; j < 4; j = j + 1) begin
                for (t = 0; t < 16; t = t + 1) begin
                    if (((t >> j) % 2) == 1) begin
                        index16[j] = index16[j] | onehot[t];
                    end
                end
            end
        end
    endfunction

    // lane fields of both buffers
    wire [64*41-1:0]    lines;
    wire [64*REC_W-1:0] records_all;

    genvar i;
    genvar b;
    generate
        for (i = 0; i < 64; i = i + 1) begin : g_field
            wire [47:2] gaddr   = ib_gaddr[i*48+2 +: 46];
            wire [4:0]  srcsize = ib_srcsize[i*5 +: 5];

            assign lines[i*41 +: 41]             = gaddr[47:7];
            assign records_all[i*REC_W +: REC_W] = {gaddr[6:2], srcsize, ib_size[i*2 +: 2],
                                                    ib_saddr[i*16+2 +: 14], gaddr[6], |srcsize};
        end
    endgenerate

    // lanes already sent, per buffer
    reg  [31:0] served0;
    reg  [31:0] served1;

    // next group and current group
    reg              next_valid;
    reg              next_buffer;
    reg  [31:0]      next_lanes;
    reg  [40:0]      next_line;

    reg              group_valid;
    reg              group_buffer;
    reg  [31:0]      group_lanes;
    reg  [40:0]      group_line;
    reg  [5*32-1:0]  group_rank;
    reg  [ROUND_W-1:0] group_round;
    reg  [ROUND_W-1:0] group_last;

    // formed request and the two-entry L1 request queue
    reg  [TAG_W-1:0]    formed_tag;
    reg  [1:0]          formed_halves;
    reg  [5:0]          formed_warp;
    reg  [1:0]          formed_group;
    reg  [LANES*32-1:0] formed_records;
    reg                 head_valid;
    reg  [40:0]         head_line;
    reg  [TAG_W-1:0]    head_tag;
    reg  [1:0]          head_sector;
    reg                 spare_valid;
    reg  [40:0]         spare_line;
    reg  [TAG_W-1:0]    spare_tag;
    reg  [1:0]          spare_sector;

    // tags and limit
    reg              tag_valid;
    reg  [TAG_W-1:0] tag;
    reg  [TAGS-1:0]  free_tags;
    reg  [8:0]       count;
    reg  [8:0]       limit;
    reg              room;

    // compare stage: the group after the current and the next one
    wire [31:0] claimed0 = ((group_valid & ~group_buffer) ? group_lanes : 32'd0)
                         | ((next_valid & ~next_buffer) ? next_lanes : 32'd0);
    wire [31:0] claimed1 = ((group_valid & group_buffer) ? group_lanes : 32'd0)
                         | ((next_valid & next_buffer) ? next_lanes : 32'd0);
    wire [31:0] remaining0 = ib_full[0] ? (ib_lane_valid[31:0] & ~served0) : 32'd0;
    wire [31:0] remaining1 = ib_full[1] ? (ib_lane_valid[63:32] & ~served1) : 32'd0;
    wire [31:0] open0      = remaining0 & ~claimed0;
    wire [31:0] open1      = remaining1 & ~claimed1;

    // The compare buffer is a register, which keeps the select of the 41-bit
    // line mux off the critical path. Once its own lanes are all claimed it
    // moves to the other buffer, ahead of time if that one is still filling,
    // so that a new copy is compared in the first cycle that it is full.
    reg         compare_buffer;
    wire [31:0] candidates = compare_buffer ? open1 : open0;
    wire        compare_valid = |candidates;
    wire [31:0] leader = candidates & ~lanes_below(candidates);

    wire [32*41-1:0] compare_lines;
    wire [41*32-1:0] leader_bits;
    wire [40:0]      leader_line;
    wire [31:0]      match;

    genvar j;
    generate
        for (i = 0; i < 32; i = i + 1) begin : g_compare
            wire [40:0] compare_line = compare_buffer ? lines[(32+i)*41 +: 41] : lines[i*41 +: 41];

            assign compare_lines[i*41 +: 41] = compare_line;
            assign match[i]                  = candidates[i] & (compare_line == leader_line);
        end

        for (j = 0; j < 41; j = j + 1) begin : g_leader
            for (i = 0; i < 32; i = i + 1) begin : g_lane
                assign leader_bits[j*32 + i] = leader[i] & compare_lines[i*41 + j];
            end

            assign leader_line[j] = |leader_bits[j*32 +: 32];
        end
    endgenerate

    // rank of each lane of the next group, in four blocks of eight
    wire [5*32-1:0] next_rank;
    wire [4*4-1:0]  block_count;
    wire [5:0]      next_count;

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_block
            wire [7:0] bits = next_lanes[b*8 +: 8];

            assign block_count[b*4 +: 4] = {3'd0, bits[0]} + {3'd0, bits[1]} + {3'd0, bits[2]}
                                         + {3'd0, bits[3]} + {3'd0, bits[4]} + {3'd0, bits[5]}
                                         + {3'd0, bits[6]} + {3'd0, bits[7]};
        end
    endgenerate

    wire [4*5-1:0] block_base;

    assign block_base[0 +: 5]  = 5'd0;
    assign block_base[5 +: 5]  = {1'b0, block_count[0 +: 4]};
    assign block_base[10 +: 5] = {1'b0, block_count[0 +: 4]} + {1'b0, block_count[4 +: 4]};
    assign block_base[15 +: 5] = {1'b0, block_count[0 +: 4]} + {1'b0, block_count[4 +: 4]}
                               + {1'b0, block_count[8 +: 4]};
    assign next_count          = {1'b0, block_base[15 +: 5]} + {2'b00, block_count[12 +: 4]};

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_rank
            localparam BLOCK = i / 8;
            localparam FIRST = BLOCK * 8;
            wire [2:0] below_count;

            if (i == FIRST) begin : g_lead
                assign below_count = 3'd0;
            end else begin : g_rest
                wire [6:0] below = next_lanes[FIRST +: 7] & ((7'd1 << (i - FIRST)) - 7'd1);

                assign below_count = {2'd0, below[0]} + {2'd0, below[1]} + {2'd0, below[2]}
                                   + {2'd0, below[3]} + {2'd0, below[4]} + {2'd0, below[5]}
                                   + {2'd0, below[6]};
            end

            assign next_rank[i*5 +: 5] = block_base[BLOCK*5 +: 5] + {2'd0, below_count};
        end
    endgenerate

    wire [5:0]         next_count_less = next_count - 6'd1;
    wire [ROUND_W-1:0] next_last       = next_count_less[4:SLOT_W];

    // lane selection of the current round
    wire [31:0]         pick;
    wire [32*REC_W-1:0] pick_records;
    wire [LANES*32-1:0] records;
    wire [31:0]         half_bits;
    wire [31:0]         data_bits;

    generate
        for (i = 0; i < 32; i = i + 1) begin : g_pick
            wire [ROUND_W-1:0] round = group_rank[i*5+SLOT_W +: ROUND_W];

            assign pick[i]        = group_valid & group_lanes[i] & (round == group_round);
            wire [REC_W-1:0] pick_record = group_buffer ? records_all[(32+i)*REC_W +: REC_W]
                                                        : records_all[i*REC_W +: REC_W];

            assign pick_records[i*REC_W +: REC_W] = pick_record;
            assign half_bits[i]                   = pick[i] & pick_record[1];
            assign data_bits[i]                   = pick[i] & pick_record[0];
        end
    endgenerate

    wire [5:0] group_warp  = group_buffer ? ib_warp[11:6] : ib_warp[5:0];
    wire [1:0] group_group = group_buffer ? ib_group[3:2] : ib_group[1:0];

    genvar s;
    generate
        for (s = 0; s < LANES; s = s + 1) begin : g_slot
            wire [31:0]             chosen;
            wire [(REC_W-2)*32-1:0] field_bits;
            wire [REC_W-3:0]        field;
            wire [4:0]              spare;

            for (i = 0; i < 32; i = i + 1) begin : g_lane
                assign chosen[i] = pick[i] & (group_rank[i*5 +: SLOT_W] == s);

                for (j = 0; j < REC_W - 2; j = j + 1) begin : g_bit
                    assign field_bits[j*32 + i] = chosen[i] & pick_records[i*REC_W + j + 2];
                end
            end

            for (j = 0; j < REC_W - 2; j = j + 1) begin : g_field
                assign field[j] = |field_bits[j*32 +: 32];
            end

            // lanes 0 and 1 carry the request's warp and group
            if (s == 0) begin : g_spare0
                assign spare = group_warp[4:0];
            end else if (s == 1) begin : g_spare1
                assign spare = {2'b00, group_group, group_warp[5]};
            end else begin : g_spare
                assign spare = 5'd0;
            end

            assign records[s*32 +: 32] = {|chosen, field, spare};
        end
    endgenerate

    // request formation; the queue keeps it apart from l1_req_ready
    wire       form       = group_valid & tag_valid & room & ~spare_valid;
    wire       last_round = (group_round == group_last);
    wire       advance    = ~group_valid | (form & last_round);
    wire       no_data    = ~|data_bits;
    wire [1:0] sector     = {|half_bits, |(pick & ~half_bits)};

    // the last round of a group with nothing else left in its buffer
    wire [31:0] outside   = (group_buffer ? remaining1 : remaining0) & ~group_lanes;
    wire        copy_done = form & last_round & ~|outside;

    // A buffer is released in the cycle of its last request, which has read
    // its lanes by then. Empty buffers are released when they are full, one
    // a cycle and the older first, when the done port is free.
    wire [1:0] empty      = {~|ib_lane_valid[63:32], ~|ib_lane_valid[31:0]};
    wire [1:0] empty_wait = ib_full & empty & {2{~copy_done}};
    wire [1:0] empty_done;

    assign empty_done[0] = empty_wait[0] & ~(empty_wait[1] & ib_first);
    assign empty_done[1] = empty_wait[1] & ~empty_done[0];
    assign ib_release    = empty_done | ({group_buffer, ~group_buffer} & {2{copy_done}});

    always @(posedge clk) begin
        if (rst) begin
            served0 <= 32'd0;
            served1 <= 32'd0;
        end else begin
            if (ib_release[0]) begin
                served0 <= 32'd0;
            end else if (form & ~group_buffer) begin
                served0 <= served0 | pick;
            end

            if (ib_release[1]) begin
                served1 <= 32'd0;
            end else if (form & group_buffer) begin
                served1 <= served1 | pick;
            end
        end
    end

    // group registers
    wire load_next  = advance | ~next_valid;
    wire next_clk;
    wire group_clk;

    acu_clock_gate u_next_gate (
        .clk     (clk),
        .en      ((load_next & compare_valid) | rst),
        .test_en (scan_en),
        .gclk    (next_clk)
    );

    acu_clock_gate u_group_gate (
        .clk     (clk),
        .en      ((advance & next_valid) | rst),
        .test_en (scan_en),
        .gclk    (group_clk)
    );

    always @(posedge next_clk) begin
        next_buffer <= compare_buffer;
        next_lanes  <= match;
        next_line   <= leader_line;
    end

    always @(posedge group_clk) begin
        group_buffer <= next_buffer;
        group_lanes  <= next_lanes;
        group_line   <= next_line;
        group_rank   <= next_rank;
        group_last   <= next_last;
    end

    always @(posedge clk) begin
        if (rst) begin
            compare_buffer <= 1'b0;
        end else if (~compare_valid & (compare_buffer ? (|open0 | (ib_full == 2'b10))
                                                        : (|open1 | (ib_full == 2'b01)))) begin
            compare_buffer <= ~compare_buffer;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            next_valid  <= 1'b0;
            group_valid <= 1'b0;
            group_round <= {ROUND_W{1'b0}};
        end else begin
            if (load_next) begin
                next_valid <= compare_valid;
            end

            if (advance) begin
                group_valid <= next_valid;
                group_round <= {ROUND_W{1'b0}};
            end else if (form) begin
                group_round <= group_round + 1'b1;
            end
        end
    end

    // tag free list: the lowest free tag is kept ready in a register, found
    // as the lowest block of 16 with a free tag, then the lowest tag in it
    localparam BLOCKS = TAGS / 16;

    wire [TAGS-1:0]   returned = tag_free_valid ? ({{(TAGS-1){1'b0}}, 1'b1} << tag_free_tag)
                                                : {TAGS{1'b0}};
    wire [TAGS-1:0]   free_now = free_tags | returned;
    wire [15:0]       block_free;
    wire [15:0]       first_block;
    wire [16*16-1:0]  block_bits;
    wire [15:0]       block_tags;
    wire [15:0]       first_tag;
    wire [TAGS-1:0]   lowest;
    wire              take_tag = form | ~tag_valid;

    genvar t;
    generate
        for (t = 0; t < 16; t = t + 1) begin : g_tag_block
            if (t < BLOCKS) begin : g_used
                assign block_free[t] = |free_now[t*16 +: 16];
            end else begin : g_unused
                assign block_free[t] = 1'b0;
            end
            assign block_bits[t*16 +: 16] = first_block[t] ? free_now[(t % BLOCKS)*16 +: 16] : 16'd0;
        end

        for (t = 0; t < 16; t = t + 1) begin : g_tag_bit
            wire [15:0] column;

            for (i = 0; i < 16; i = i + 1) begin : g_block
                assign column[i] = block_bits[i*16 + t];
            end

            assign block_tags[t] = |column;
        end

        for (t = 0; t < TAGS; t = t + 1) begin : g_lowest
            assign lowest[t] = first_block[t / 16] & first_tag[t % 16];
        end
    endgenerate

    assign first_block = block_free & ~below16(block_free);
    assign first_tag   = block_tags & ~below16(block_tags);
    wire [7:0] lowest_index = {index16(first_block), index16(first_tag)};

    always @(posedge clk) begin
        if (rst) begin
            tag_valid <= 1'b0;
            free_tags <= {TAGS{1'b1}};
        end else if (take_tag) begin
            tag_valid <= |free_now;
            free_tags <= free_now & ~lowest;
        end else begin
            free_tags <= free_now;
        end
    end

    always @(posedge clk) begin
        if (take_tag) begin
            tag <= lowest_index[TAG_W-1:0];
        end
    end

    // requests in flight against the limit; zero acts as one
    wire [8:0] count_keep = count - {8'd0, tag_free_valid};
    wire [8:0] count_up   = count + {8'd0, ~tag_free_valid};
    wire [8:0] limit_next = (req_limit == 9'd0) ? 9'd1
                          : (req_limit > TAGS[8:0]) ? TAGS[8:0] : req_limit;

    // The next room flag is picked from three compares of the present count
    // (a tag taken, none or both, a tag returned), so the count's add stays
    // off that path.
    reg  [8:0] limit_less;
    wire       room_keep = count < limit;
    wire       room_up   = count < limit_less;
    wire       room_down = count <= limit;

    always @(posedge clk) begin
        if (rst) begin
            count      <= 9'd0;
            limit      <= TAGS[8:0];
            limit_less <= TAGS[8:0] - 9'd1;
            room       <= 1'b1;
        end else begin
            count      <= form ? count_up : count_keep;
            limit      <= limit_next;
            limit_less <= limit_next - 9'd1;
            room       <= form ? (tag_free_valid ? room_keep : room_up)
                               : (tag_free_valid ? room_down : room_keep);
        end
    end

    assign inflight = count - {8'd0, head_valid} - {8'd0, spare_valid};

    // formed request
    wire out_clk;

    acu_clock_gate u_out_gate (
        .clk     (clk),
        .en      (form | rst),
        .test_en (scan_en),
        .gclk    (out_clk)
    );

    always @(posedge out_clk) begin
        formed_tag     <= tag;
        formed_halves  <= no_data ? 2'b00 : sector;
        formed_warp    <= group_warp;
        formed_group   <= group_group;
        formed_records <= records;
    end

    always @(posedge clk) begin
        if (rst) begin
            pt_wr_valid    <= 1'b0;
            rt_issue_valid <= 1'b0;
            issue_valid    <= 1'b0;
            done_valid     <= 1'b0;
            ev_request     <= 1'b0;
        end else begin
            pt_wr_valid    <= form;
            rt_issue_valid <= form;
            issue_valid    <= form;
            done_valid     <= copy_done | |empty_done;
            ev_request     <= form;
        end
    end

    always @(posedge clk) begin
        if (copy_done) begin
            done_warp  <= group_warp;
            done_group <= group_group;
        end else if (empty_done[0]) begin
            done_warp  <= ib_warp[5:0];
            done_group <= ib_group[1:0];
        end else begin
            done_warp  <= ib_warp[11:6];
            done_group <= ib_group[3:2];
        end
    end

    // L1 request queue: the head drives the port, the spare entry takes a
    // request formed while the head waits
    wire to_l1      = form & ~no_data;
    wire head_free  = ~head_valid | l1_req_ready;
    wire head_load  = head_free & (spare_valid | to_l1);
    wire spare_load = to_l1 & ~head_free;

    always @(posedge clk) begin
        if (rst) begin
            head_valid  <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            head_valid  <= ~head_free | spare_valid | to_l1;
            spare_valid <= (spare_valid & ~head_free) | spare_load;
        end
    end

    always @(posedge clk) begin
        if (head_load) begin
            head_line   <= spare_valid ? spare_line : group_line;
            head_tag    <= spare_valid ? spare_tag : tag;
            head_sector <= spare_valid ? spare_sector : sector;
        end

        if (spare_load) begin
            spare_line   <= group_line;
            spare_tag    <= tag;
            spare_sector <= sector;
        end
    end

    assign l1_req_valid    = head_valid;
    assign l1_req_line     = head_line;
    assign l1_req_tag      = head_tag;
    assign l1_req_sector   = head_sector;
    assign pt_wr_tag       = formed_tag;
    assign pt_wr_data      = formed_records;
    assign rt_issue_tag    = formed_tag;
    assign rt_issue_halves = formed_halves;
    assign issue_warp      = formed_warp;
    assign issue_group     = formed_group;

endmodule
