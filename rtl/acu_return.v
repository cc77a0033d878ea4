// Return unit. Beats from the L1 wait in a two-entry skid buffer, whose head
// reads the request's lane records from the pending table; in the next cycle
// the beat stage extracts each lane's chunk, zero-fills it past the source
// size, places it in its 32-byte shared row and merges the chunks that share
// a row. Each bank takes at most one row a cycle into its copy-write entry, and
// lanes that cannot go yet keep the beat for another pass. Requests whose
// lanes all have source size zero are completed here with a pseudo-beat.
module acu_return #(
    parameter LANES = 8
) (
    input  wire                               clk,
    input  wire                               rst,
    input  wire                               scan_en,

    // L1 return
    input  wire                               l1_ret_valid,
    output wire                               l1_ret_ready,
    input  wire [$clog2(1024/LANES)-1:0]      l1_ret_tag,
    input  wire                               l1_ret_half,
    input  wire [511:0]                       l1_ret_data,

    // requests issued by the coalescer
    input  wire                               issue_valid,
    input  wire [$clog2(1024/LANES)-1:0]      issue_tag,
    input  wire [1:0]                         issue_halves,
    output reg                                tag_free_valid,
    output reg  [$clog2(1024/LANES)-1:0]      tag_free_tag,

    // pending table
    output wire                               pt_rd_valid,
    output wire [$clog2(1024/LANES)-1:0]      pt_rd_tag,
    input  wire [LANES*32-1:0]                pt_rd_data,

    // copy-write entries
    output wire [7:0]                         cw_valid,
    input  wire [7:0]                         cw_ready,
    output wire [8*8-1:0]                     cw_row,
    output wire [8*256-1:0]                   cw_data,
    output wire [8*32-1:0]                    cw_mask,
    output wire [8*6-1:0]                     cw_warp,
    output wire [8*2-1:0]                     cw_group,

    // tracker and event count
    output reg                                beat_valid,
    output reg  [5:0]                         beat_warp,
    output reg  [1:0]                         beat_group,
    output reg  [3:0]                         beat_writes,
    output reg                                beat_final,
    output reg                                ev_beat
);

    localparam TAGS  = 1024 / LANES;
    localparam TAG_W = $clog2(TAGS);
    localparam GROUPS = TAGS / 16;
    localparam GROUP_W = $clog2(GROUPS);

    genvar lane;
    genvar bank;
    genvar tag;
    genvar index;
    integer i;
    integer j;
    integer k;

    // skid buffer

    reg              ready;
    reg              head_valid;
    reg [TAG_W-1:0]  head_tag;
    reg              head_half;
    reg [511:0]      head_data;
    reg              spare_valid;
    reg [TAG_W-1:0]  spare_tag;
    reg              spare_half;
    reg [511:0]      spare_data;
    wire             accept;
    wire             head_pop;
    wire             head_from_spare;
    wire             head_from_port;
    wire             spare_from_port;
    wire             spare_valid_next;
    wire             head_clk;
    wire             spare_clk;

    // beat stage handshake and local pick, defined below
    wire             beat_advance;
    reg              local_picked;

    assign l1_ret_ready = ready & ~rst;
    assign accept = l1_ret_valid & l1_ret_ready;

    assign head_pop = beat_advance & ~local_picked & head_valid;
    assign head_from_spare = head_pop & spare_valid;
    assign head_from_port = accept & (~head_valid | (head_pop & ~spare_valid));
    assign spare_from_port = accept & head_valid & ~(head_pop & ~spare_valid);
    assign spare_valid_next = spare_from_port | (spare_valid & ~head_pop);

    // Ready drops when both entries will be full after this edge, so a beat
    // taken while the beat stage is held always finds an entry.
    always @(posedge clk) begin
        if (rst) begin
            ready <= 1'b0;
            head_valid <= 1'b0;
            spare_valid <= 1'b0;
        end else begin
            ready <= ~spare_valid_next;
            head_valid <= head_from_spare | head_from_port | (head_valid & ~head_pop);
            spare_valid <= spare_valid_next;
        end
    end

    acu_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_from_spare | head_from_port | rst),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_tag <= head_from_spare ? spare_tag : l1_ret_tag;
        head_half <= head_from_spare ? spare_half : l1_ret_half;
        head_data <= head_from_spare ? spare_data : l1_ret_data;
    end

    acu_clock_gate u_spare_gate (
        .clk     (clk),
        .en      (spare_from_port | rst),
        .test_en (scan_en),
        .gclk    (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_tag <= l1_ret_tag;
        spare_half <= l1_ret_half;
        spare_data <= l1_ret_data;
    end

    // halves outstanding and local requests, one set a tag

    reg  [TAGS-1:0]  outstanding_low;
    reg  [TAGS-1:0]  outstanding_high;
    reg  [TAGS-1:0]  local_pending;
    reg  [TAG_W-1:0] local_tag;
    wire             local_take;
    wire             beat_clear;

    // beat stage state, defined below
    reg              beat_busy;
    reg              beat_local;
    reg              beat_drop;
    reg [TAG_W-1:0]  beat_tag;
    reg              beat_half;

    generate
        for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_tag
            wire issue_hit;
            wire clear_hit;
            wire take_hit;

            assign issue_hit = issue_valid & (issue_tag == tag);
            assign clear_hit = beat_clear & (beat_tag == tag);
            assign take_hit = local_take & (local_tag == tag);

            always @(posedge clk) begin
                if (rst) begin
                    outstanding_low[tag] <= 1'b0;
                    outstanding_high[tag] <= 1'b0;
                    local_pending[tag] <= 1'b0;
                end else if (issue_hit) begin
                    outstanding_low[tag] <= issue_halves[0];
                    outstanding_high[tag] <= issue_halves[1];
                    local_pending[tag] <= ~|issue_halves;
                end else begin
                    if (clear_hit & ~beat_half) begin
                        outstanding_low[tag] <= 1'b0;
                    end
                    if (clear_hit & beat_half) begin
                        outstanding_high[tag] <= 1'b0;
                    end
                    if (take_hit) begin
                        local_pending[tag] <= 1'b0;
                    end
                end
            end
        end
    endgenerate

    // head lookup
    // The beat in the beat stage clears its half on the same edge at which the
    // head moves up, so a head of the same tag is judged as after that clear.
    wire head_own;
    wire head_other;
    wire head_same_tag;
    wire head_drop;
    wire head_other_left;

    assign head_own = head_half ? outstanding_high[head_tag] : outstanding_low[head_tag];
    assign head_other = head_half ? outstanding_low[head_tag] : outstanding_high[head_tag];
    assign head_same_tag = beat_busy & ~beat_local & ~beat_drop & (beat_tag == head_tag);
    assign head_drop = ~head_own | (head_same_tag & (beat_half == head_half));
    assign head_other_left = head_other & ~(head_same_tag & (beat_half != head_half));

    // local pick: lowest tag with a local request, found in two steps of 16
    reg  [GROUPS-1:0]  group_any;
    reg  [GROUP_W-1:0] group_first;
    reg  [15:0]        group_bits;
    reg  [3:0]         bit_first;

    always @(*) begin
        for (i = 0; i < GROUPS; i = i + 1) begin
            group_any[i] = |local_pending[i*16 +: 16];
        end
        group_first = {GROUP_W{1'b0}};
        for (i = GROUPS - 1; i >= 0; i = i - 1) begin
            if (group_any[i]) begin
                group_first = i[GROUP_W-1:0];
            end
        end
        group_bits = local_pending[group_first*16 +: 16];
        bit_first = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (group_bits[i]) begin
                bit_first = i[3:0];
            end
        end
    end

    // A picked tag leaves the set when the beat stage takes it, and the next
    // pick is made a cycle later, which is plenty for these rare requests.
    assign local_take = beat_advance & local_picked;

    always @(posedge clk) begin
        if (rst) begin
            local_picked <= 1'b0;
        end else if (local_take) begin
            local_picked <= 1'b0;
        end else if (!local_picked) begin
            local_picked <= |group_any;
        end
    end

    always @(posedge clk) begin
        if (!local_picked) begin
            local_tag <= {group_first, bit_first};
        end
    end

    // beat stage

    // The pending-table read for the next beat is made while the current one
    // is processed. When the current beat needs another pass, that read was
    // for the wrong tag, so its own row is read again and the beat stage
    // waits a cycle for it.
    reg              beat_first;
    reg              beat_live;
    reg              beat_other;
    reg [LANES-1:0]  beat_remaining;
    reg [511:0]      beat_data;
    wire [LANES-1:0] remaining_next;
    wire             beat_done;
    wire             beat_load;
    wire             source_valid;
    wire             reread;
    wire             final_now;
    wire             beat_clk;

    assign source_valid = local_picked | head_valid;
    assign beat_done = beat_busy & (beat_drop | (beat_live & ~|remaining_next));
    assign beat_advance = ~beat_busy | beat_done;
    assign beat_load = beat_advance & source_valid;
    assign reread = beat_busy & ~beat_live;

    assign pt_rd_valid = reread | source_valid;
    assign pt_rd_tag = reread ? beat_tag : (local_picked ? local_tag : head_tag);

    assign final_now = beat_done & ~beat_drop & (beat_local | ~beat_other);
    assign beat_clear = beat_done & ~beat_drop & ~beat_local;

    always @(posedge clk) begin
        if (rst) begin
            beat_busy <= 1'b0;
            beat_live <= 1'b0;
            beat_first <= 1'b0;
            beat_local <= 1'b0;
            beat_drop <= 1'b0;
            beat_other <= 1'b0;
            beat_remaining <= {LANES{1'b0}};
        end else if (beat_advance) begin
            beat_busy <= source_valid;
            beat_live <= source_valid;
            beat_first <= source_valid;
            beat_local <= local_picked;
            beat_drop <= ~local_picked & head_drop;
            beat_other <= ~local_picked & head_other_left;
        end else begin
            beat_live <= ~beat_live;
            beat_first <= 1'b0;
            if (beat_live) begin
                beat_remaining <= remaining_next;
            end
        end
    end

    always @(posedge clk) begin
        if (beat_advance) begin
            beat_tag <= local_picked ? local_tag : head_tag;
            beat_half <= head_half;
        end
    end

    // Local requests need no data: their lanes have source size zero and are
    // zero-filled whatever the beat register holds.
    acu_clock_gate u_beat_gate (
        .clk     (clk),
        .en      ((beat_load & ~local_picked) | rst),
        .test_en (scan_en),
        .gclk    (beat_clk)
    );

    always @(posedge beat_clk) begin
        beat_data <= head_data;
    end

    // extraction and placement, one lane at a time

    // Lane record: [31] valid, [30:26] word offset in the line, [25:21]
    // source size, [20:19] size code, [18:5] shared address [15:2], [4:0]
    // spare. The spare bits of lanes 0 and 1 carry the request's warp and
    // group.
    wire [LANES-1:0]    lane_pending;
    wire [LANES*3-1:0]  lane_bank;
    wire [LANES*8-1:0]  lane_row;
    wire [LANES*8-1:0]  lane_covers;
    wire [LANES*128-1:0] lane_placed;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [31:0]  record;
            wire         record_valid;
            wire [4:0]   word_offset;
            wire [4:0]   source_size;
            wire [1:0]   size;
            wire [2:0]   row_word;
            wire         in_half;
            wire         size16;
            wire         size8;
            wire         size4;
            wire [127:0] granule;
            wire [1:0]   first_word;
            wire [31:0]  chunk0;
            wire [31:0]  chunk1;
            wire [31:0]  chunk2;
            wire [31:0]  chunk3;
            wire [15:0]  keep;
            wire [127:0] keep_bits;
            wire [127:0] filled;
            reg  [7:0]   covers;
            integer      word;

            assign record = pt_rd_data[lane*32 +: 32];
            assign record_valid = record[31];
            assign word_offset = record[30:26];
            assign source_size = record[25:21];
            assign size = record[20:19];
            assign lane_row[lane*8 +: 8] = record[18:11];
            assign lane_bank[lane*3 +: 3] = record[10:8];
            assign row_word = record[7:5];

            assign in_half = beat_local | (word_offset[4] == beat_half);
            assign lane_pending[lane] = beat_live & ~beat_drop & (beat_first ? (record_valid & in_half) : beat_remaining[lane]);

            // chunk from the beat: a 16-byte granule, then the words in it
            assign size16 = size[1];
            assign size8 = ~size[1] & size[0];
            assign size4 = ~size[1] & ~size[0];
            assign granule = beat_data[word_offset[3:2]*128 +: 128];
            assign first_word = size16 ? 2'd0 : (size8 ? {word_offset[1], 1'b0} : word_offset[1:0]);
            assign chunk0 = granule[first_word*32 +: 32];
            assign chunk1 = (~size16 & word_offset[1]) ? granule[127:96] : granule[63:32];
            assign chunk2 = granule[95:64];
            assign chunk3 = granule[127:96];

            // zero fill past the source size
            for (index = 0; index < 16; index = index + 1) begin : g_keep
                assign keep[index] = (source_size > index);
                assign keep_bits[index*8 +: 8] = {8{keep[index]}};
            end

            assign filled = {chunk3, chunk2, chunk1, chunk0} & keep_bits;

            // Placed word p goes to row words p and p + 4; the covered words
            // say which of them the chunk writes.
            assign lane_placed[lane*128 +: 32] = filled[31:0];
            assign lane_placed[lane*128 + 32 +: 32] = size4 ? filled[31:0] : filled[63:32];
            assign lane_placed[lane*128 + 64 +: 32] = size16 ? filled[95:64] : filled[31:0];
            assign lane_placed[lane*128 + 96 +: 32] = size16 ? filled[127:96] : (size8 ? filled[63:32] : filled[31:0]);

            always @(*) begin
                for (word = 0; word < 8; word = word + 1) begin
                    if (size16) begin
                        covers[word] = (word[2] == row_word[2]);
                    end else if (size8) begin
                        covers[word] = (word[2:1] == row_word[2:1]);
                    end else begin
                        covers[word] = (word[2:0] == row_word);
                    end
                end
            end

            assign lane_covers[lane*8 +: 8] = covers;
        end
    endgenerate

    // one row a bank
    // The lowest pending lane of a bank picks the row, and lanes of that bank
    // with another row wait for the next pass.

    reg [LANES-1:0] lane_first;
    reg [LANES-1:0] lane_selected;
    reg [LANES-1:0] lane_taken;
    reg             same_bank;
    reg             blocked;
    wire [7:0]      bank_full;

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            lane_first[i] = lane_pending[i];
            lane_selected[i] = lane_pending[i];
            for (j = 0; j < i; j = j + 1) begin
                same_bank = (lane_bank[j*3 +: 3] == lane_bank[i*3 +: 3]);
                if (lane_pending[j] & same_bank) begin
                    lane_first[i] = 1'b0;
                end
            end
        end
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = 0; j < i; j = j + 1) begin
                same_bank = (lane_bank[j*3 +: 3] == lane_bank[i*3 +: 3]);
                blocked = lane_first[j] & same_bank & (lane_row[j*8 +: 8] != lane_row[i*8 +: 8]);
                if (blocked) begin
                    lane_selected[i] = 1'b0;
                end
            end
            lane_taken[i] = lane_selected[i] & ~bank_full[lane_bank[i*3 +: 3]];
        end
    end

    assign remaining_next = lane_pending & ~lane_taken;

    // merge of the chunks of each bank's row
    // Where two lanes write the same word, the lower lane wins.
    reg [8*256-1:0] merge_data;
    reg [8*8-1:0]   merge_words;
    reg [8*8-1:0]   merge_row;
    reg [7:0]       bank_selected;
    reg             candidate;
    reg             claimed;

    always @(*) begin
        merge_data = {8*256{1'b0}};
        merge_words = {8*8{1'b0}};
        merge_row = {8*8{1'b0}};
        bank_selected = 8'd0;
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < LANES; j = j + 1) begin
                if (lane_selected[j] & (lane_bank[j*3 +: 3] == i[2:0])) begin
                    bank_selected[i] = 1'b1;
                end
                if (lane_first[j] & (lane_bank[j*3 +: 3] == i[2:0])) begin
                    merge_row[i*8 +: 8] = merge_row[i*8 +: 8] | lane_row[j*8 +: 8];
                end
            end
            for (k = 0; k < 8; k = k + 1) begin
                claimed = 1'b0;
                for (j = 0; j < LANES; j = j + 1) begin
                    candidate = lane_selected[j] & (lane_bank[j*3 +: 3] == i[2:0]) & lane_covers[j*8 + k];
                    if (candidate & ~claimed) begin
                        merge_data[i*256 + k*32 +: 32] = merge_data[i*256 + k*32 +: 32] | lane_placed[j*128 + (k % 4)*32 +: 32];
                    end
                    claimed = claimed | candidate;
                end
                merge_words[i*8 + k] = claimed;
            end
        end
    end

    // request's warp and group

    wire [5:0] request_warp;
    wire [1:0] request_group;

    assign request_warp = {pt_rd_data[32], pt_rd_data[4:0]};
    assign request_group = pt_rd_data[34:33];

    // copy-write entries, one a bank

    // A row may replace the one that the bank takes on the same edge, so one
    // entry keeps a bank writing every cycle. The bank decides from registers
    // on both sides, which keeps the loop back here short.
    wire [7:0] push;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_entry
            reg         entry_valid;
            reg [255:0] entry_data;
            reg [7:0]   entry_words;
            reg [7:0]   entry_row;
            reg [5:0]   entry_warp;
            reg [1:0]   entry_group;
            wire        entry_clk;

            assign bank_full[bank] = entry_valid & ~cw_ready[bank];
            assign push[bank] = bank_selected[bank] & ~bank_full[bank];

            always @(posedge clk) begin
                if (rst) begin
                    entry_valid <= 1'b0;
                end else begin
                    entry_valid <= push[bank] | bank_full[bank];
                end
            end

            acu_clock_gate u_entry_gate (
                .clk     (clk),
                .en      (push[bank] | rst),
                .test_en (scan_en),
                .gclk    (entry_clk)
            );

            always @(posedge entry_clk) begin
                entry_data <= merge_data[bank*256 +: 256];
                entry_words <= merge_words[bank*8 +: 8];
                entry_row <= merge_row[bank*8 +: 8];
                entry_warp <= request_warp;
                entry_group <= request_group;
            end

            assign cw_valid[bank] = entry_valid;
            assign cw_row[bank*8 +: 8] = entry_row;
            assign cw_data[bank*256 +: 256] = entry_data;
            assign cw_warp[bank*6 +: 6] = entry_warp;
            assign cw_group[bank*2 +: 2] = entry_group;

            for (index = 0; index < 8; index = index + 1) begin : g_mask
                assign cw_mask[bank*32 + index*4 +: 4] = {4{entry_words[index]}};
            end
        end
    endgenerate

    // tracker reports, tag release and beat count

    reg [3:0] push_count;

    always @(*) begin
        push_count = 4'd0;
        for (i = 0; i < 8; i = i + 1) begin
            push_count = push_count + {3'd0, push[i]};
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            beat_valid <= 1'b0;
            beat_writes <= 4'd0;
            beat_final <= 1'b0;
            tag_free_valid <= 1'b0;
            ev_beat <= 1'b0;
        end else begin
            beat_valid <= (|push) | final_now;
            beat_writes <= push_count;
            beat_final <= final_now;
            tag_free_valid <= final_now;
            ev_beat <= accept;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            beat_warp <= 6'd0;
            beat_group <= 2'd0;
        end else if ((|push) | final_now) begin
            beat_warp <= request_warp;
            beat_group <= request_group;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tag_free_tag <= {TAG_W{1'b0}};
        end else if (final_now) begin
            tag_free_tag <= beat_tag;
        end
    end

endmodule
