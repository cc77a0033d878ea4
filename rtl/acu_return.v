// Return unit. Beats from the L1 wait in a two-entry skid buffer, whose head
// reads the request's lane records from the pending table. In the next cycle
// the beat stage extracts each lane's chunk, zero-fills it and places it in
// its 32-byte row; the lane stage then merges the chunks of each bank's row
// and sends one row a bank per cycle, in as many passes as the lanes need. A
// row goes to a bank only in a cycle that its slice has granted, so the
// slice can always take it. Requests whose lanes all have source size zero
// are completed here with a pseudo-beat.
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

    // requests issued by the coalescer, and those the L1 accepts
    input  wire                               issue_valid,
    input  wire [$clog2(1024/LANES)-1:0]      issue_tag,
    input  wire [1:0]                         issue_halves,
    input  wire                               l1_req_taken,
    input  wire [$clog2(1024/LANES)-1:0]      l1_req_tag,
    input  wire [1:0]                         l1_req_sector,
    output reg                                tag_free_valid,
    output reg  [$clog2(1024/LANES)-1:0]      tag_free_tag,

    // pending table
    output wire                               pt_rd_valid,
    output wire [$clog2(1024/LANES)-1:0]      pt_rd_tag,
    input  wire [LANES*32-1:0]                pt_rd_data,

    // copy-write rows, one a bank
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
    genvar position;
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

    // beat stage handshake, local pick and the check of each beat, defined
    // below
    wire             beat_advance;
    reg              local_picked;
    wire             new_keep;
    wire             new_final;
    reg              new_in_head;
    reg              new_in_spare;
    reg              head_keep;
    reg              head_last;
    reg              spare_keep;
    reg              spare_last;
    wire             head_keep_now;
    wire             head_last_now;
    wire             spare_keep_now;
    wire             spare_last_now;

    // The port sees ready gated with the domain reset at the top level, so
    // nothing is taken in reset.
    assign l1_ret_ready = ready;
    assign accept = l1_ret_valid & ready & ~rst;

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
            new_in_head <= 1'b0;
            new_in_spare <= 1'b0;
        end else begin
            ready <= ~spare_valid_next;
            head_valid <= head_from_spare | head_from_port | (head_valid & ~head_pop);
            spare_valid <= spare_valid_next;
            new_in_head <= head_from_port;
            new_in_spare <= spare_from_port;
        end
    end

    // Each entry carries the check of its beat: whether it is kept, and
    // whether it is the request's last half. A beat is checked in the cycle
    // after it is accepted, and its entry keeps the result from then on.
    assign head_keep_now = new_in_head ? new_keep : head_keep;
    assign head_last_now = new_in_head ? new_final : head_last;
    assign spare_keep_now = new_in_spare ? new_keep : spare_keep;
    assign spare_last_now = new_in_spare ? new_final : spare_last;

    always @(posedge clk) begin
        head_keep <= head_from_spare ? spare_keep_now : head_keep_now;
        head_last <= head_from_spare ? spare_last_now : head_last_now;
        spare_keep <= spare_keep_now;
        spare_last <= spare_last_now;
    end

    // The head loads from the spare whenever it holds a beat, else from the
    // port; a load with nothing behind it leaves the head empty anyway.
    acu_clock_gate u_head_gate (
        .clk     (clk),
        .en      (head_pop | (accept & ~head_valid) | rst),
        .test_en (scan_en),
        .gclk    (head_clk)
    );

    always @(posedge head_clk) begin
        head_tag <= spare_valid ? spare_tag : l1_ret_tag;
        head_half <= spare_valid ? spare_half : l1_ret_half;
        head_data <= spare_valid ? spare_data : l1_ret_data;
    end

    // The spare is empty whenever a beat is accepted, so it can take a copy
    // of every accepted beat.
    acu_clock_gate u_spare_gate (
        .clk     (clk),
        .en      (accept | rst),
        .test_en (scan_en),
        .gclk    (spare_clk)
    );

    always @(posedge spare_clk) begin
        spare_tag <= l1_ret_tag;
        spare_half <= l1_ret_half;
        spare_data <= l1_ret_data;
    end

    // halves outstanding and local requests, one set a tag
    // A request's halves become outstanding when the L1 accepts it, not when
    // it is formed, because it can wait in the coalescer's queue while beats
    // with its tag still arrive. The acceptance is registered first, so the
    // halves are set one edge later. A beat is checked in the cycle after it
    // is taken, so a beat taken one cycle after its request still finds
    // them, and one taken with its request does not. An accepted beat claims
    // its half in that cycle, so a repeated half finds it gone, and the
    // later of two halves finds the other one gone and is the request's
    // last. A tag is formed again only after its last half has been through
    // the lane stage, so a late copy of a beat cannot be taken for the new
    // request.

    reg              taken_valid;
    reg  [TAG_W-1:0] taken_tag;
    reg  [1:0]       taken_sector;

    always @(posedge clk) begin
        if (rst) begin
            taken_valid <= 1'b0;
        end else begin
            taken_valid <= l1_req_taken;
        end
        taken_tag <= l1_req_tag;
        taken_sector <= l1_req_sector;
    end

    reg  [TAGS-1:0]  outstanding_low;
    reg  [TAGS-1:0]  outstanding_high;
    reg  [TAGS-1:0]  local_pending;
    reg  [TAG_W-1:0] local_tag;
    reg              new_valid;
    reg [GROUPS-1:0] new_group;
    reg  [15:0]      new_index;
    reg              new_half;
    reg              found_low;
    reg              found_high;
    wire             local_take;

    always @(posedge clk) begin
        if (rst) begin
            new_valid <= 1'b0;
        end else begin
            new_valid <= accept;
        end
    end

    // The tag is held as a group of 16 and an index in it, each one hot,
    // which makes the lookup a shallow and-or and the claim a local and.
    always @(posedge clk) begin
        for (i = 0; i < GROUPS; i = i + 1) begin
            new_group[i] <= (l1_ret_tag[TAG_W-1:4] == i[GROUP_W-1:0]);
        end
        for (i = 0; i < 16; i = i + 1) begin
            new_index[i] <= (l1_ret_tag[3:0] == i[3:0]);
        end
        new_half <= l1_ret_half;
    end

    always @(*) begin
        found_low = 1'b0;
        found_high = 1'b0;
        for (i = 0; i < GROUPS; i = i + 1) begin
            found_low = found_low | (new_group[i] & |(new_index & outstanding_low[i*16 +: 16]));
            found_high = found_high | (new_group[i] & |(new_index & outstanding_high[i*16 +: 16]));
        end
    end

    assign new_keep = new_half ? found_high : found_low;
    assign new_final = ~(new_half ? found_low : found_high);

    // beat stage state, defined below
    reg              beat_busy;
    reg              beat_local;
    reg [TAG_W-1:0]  beat_tag;
    reg              beat_half;

    generate
        for (tag = 0; tag < TAGS; tag = tag + 1) begin : g_tag
            wire issue_hit;
            wire taken_hit;
            wire clear_hit;
            wire take_hit;

            assign issue_hit = issue_valid & (issue_tag == tag);
            assign taken_hit = taken_valid & (taken_tag == tag);
            assign clear_hit = new_valid & new_group[tag / 16] & new_index[tag % 16];
            assign take_hit = local_take & (local_tag == tag);

            always @(posedge clk) begin
                if (rst) begin
                    outstanding_low[tag] <= 1'b0;
                    outstanding_high[tag] <= 1'b0;
                end else if (taken_hit) begin
                    outstanding_low[tag] <= taken_sector[0];
                    outstanding_high[tag] <= taken_sector[1];
                end else begin
                    if (clear_hit & ~new_half) begin
                        outstanding_low[tag] <= 1'b0;
                    end
                    if (clear_hit & new_half) begin
                        outstanding_high[tag] <= 1'b0;
                    end
                end
            end

            always @(posedge clk) begin
                if (rst) begin
                    local_pending[tag] <= 1'b0;
                end else if (issue_hit) begin
                    local_pending[tag] <= ~|issue_halves;
                end else if (take_hit) begin
                    local_pending[tag] <= 1'b0;
                end
            end
        end
    endgenerate

    // local pick
    // The lowest group of 16 tags with a local request is found in one cycle
    // and the lowest tag in it in the next. A picked tag leaves the set when the beat stage takes it, and
    // the next pick is made two cycles later, which is plenty for these rare
    // requests.
    reg  [GROUPS-1:0]  group_any;
    reg  [GROUP_W-1:0] group_first;
    reg  [GROUP_W-1:0] group_found;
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
        group_bits = local_pending[group_found*16 +: 16];
        bit_first = 4'd0;
        for (i = 15; i >= 0; i = i - 1) begin
            if (group_bits[i]) begin
                bit_first = i[3:0];
            end
        end
    end

    assign local_take = beat_advance & local_picked;

    always @(posedge clk) begin
        if (rst) begin
            group_found <= {GROUP_W{1'b0}};
            local_picked <= 1'b0;
        end else begin
            group_found <= group_first;
            if (local_take) begin
                local_picked <= 1'b0;
            end else if (!local_picked) begin
                local_picked <= |group_bits;
            end
        end
    end

    always @(posedge clk) begin
        if (!local_picked) begin
            local_tag <= {group_found, bit_first};
        end
    end

    // beat stage

    // The pending-table read for the next beat is made while the current one
    // is processed. When the lane stage cannot take the current beat, that
    // read was for the wrong tag, so its own row is read again and the beat
    // waits a cycle for it.
    reg              beat_live;
    reg              beat_drop;
    reg              beat_last;
    reg [511:0]      beat_data;
    wire             lane_accept;
    wire             beat_done;
    wire             source_valid;
    wire             reread;
    wire             lane_load;
    wire             beat_clk;

    assign source_valid = local_picked | head_valid;
    assign beat_done = beat_busy & (beat_drop | (beat_live & lane_accept));
    assign beat_advance = ~beat_busy | beat_done;
    assign reread = beat_busy & ~beat_live;
    assign lane_load = beat_busy & beat_live & ~beat_drop & lane_accept;

    assign pt_rd_valid = reread | source_valid;
    assign pt_rd_tag = reread ? beat_tag : (local_picked ? local_tag : head_tag);


    always @(posedge clk) begin
        if (rst) begin
            beat_busy <= 1'b0;
            beat_live <= 1'b0;
            beat_local <= 1'b0;
            beat_drop <= 1'b0;
            beat_last <= 1'b0;
        end else if (beat_advance) begin
            beat_busy <= source_valid;
            beat_live <= source_valid;
            beat_local <= local_picked;
            beat_drop <= ~local_picked & ~head_keep_now;
            beat_last <= local_picked | head_last_now;
        end else begin
            beat_live <= ~beat_live;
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
        .en      ((beat_advance & head_valid) | rst),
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
    wire [LANES-1:0]     extract_pending;
    wire [LANES*3-1:0]   extract_bank;
    wire [LANES*8-1:0]   extract_row;
    wire [LANES*8-1:0]   extract_covers;
    wire [LANES*128-1:0] extract_placed;

    generate
        for (lane = 0; lane < LANES; lane = lane + 1) begin : g_lane
            wire [31:5]  record;
            wire [4:0]   word_offset;
            wire [4:0]   source_size;
            wire [1:0]   size;
            wire [2:0]   row_word;
            wire         in_half;
            wire         size16;
            wire         size8;
            wire [1:0]   first_word;
            wire [1:0]   second_word;
            wire [2:0]   second_byte;
            reg  [7:0]   covers;
            integer      word;

            assign record = pt_rd_data[lane*32 + 5 +: 27];
            assign word_offset = record[30:26];
            assign source_size = record[25:21];
            assign size = record[20:19];
            assign extract_row[lane*8 +: 8] = record[18:11];
            assign extract_bank[lane*3 +: 3] = record[10:8];
            assign row_word = record[7:5];

            assign in_half = beat_local | (word_offset[4] == beat_half);
            assign extract_pending[lane] = record[31] & in_half;

            // Placed word p goes to row words p and p + 4, and the covered
            // words say which of them the chunk writes. It is one of the
            // beat's 16 words: a 16-byte chunk places its words in order, an
            // 8-byte chunk its two words twice, a 4-byte chunk its word four
            // times. Bytes past the source size are zero.
            assign size16 = size[1];
            assign size8 = ~size[1] & size[0];
            assign first_word = size16 ? 2'd0 : (size8 ? {word_offset[1], 1'b0} : word_offset[1:0]);
            assign second_word = size16 ? 2'd1 : (size8 ? {word_offset[1], 1'b1} : word_offset[1:0]);
            assign second_byte = (size16 | size8) ? 3'd4 : 3'd0;

            for (index = 0; index < 4; index = index + 1) begin : g_word
                wire [1:0]  sub_word;
                wire [3:0]  chunk_byte;
                wire [31:0] keep_bits;

                assign sub_word = (index == 0) ? first_word
                                : (index == 1) ? second_word
                                : (index == 2) ? (size16 ? 2'd2 : first_word)
                                : (size16 ? 2'd3 : second_word);
                assign chunk_byte = (index == 0) ? 4'd0
                                  : (index == 1) ? {1'b0, second_byte}
                                  : (index == 2) ? (size16 ? 4'd8 : 4'd0)
                                  : (size16 ? 4'd12 : {1'b0, second_byte});

                for (position = 0; position < 4; position = position + 1) begin : g_keep
                    assign keep_bits[position*8 +: 8] = {8{source_size > ({1'b0, chunk_byte} + position[4:0])}};
                end

                assign extract_placed[lane*128 + index*32 +: 32] = beat_data[{word_offset[3:2], sub_word}*32 +: 32] & keep_bits;
            end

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

            assign extract_covers[lane*8 +: 8] = covers;
        end
    endgenerate

    // first pass of the lane stage
    // The lowest pending lane of a bank picks the row, and lanes of that bank
    // with another row wait for a later pass. Where two lanes of one row
    // write the same word, the lower lane wins it; lanes of one row always go
    // in the same pass, so the winners hold for every pass. The choice for
    // the first pass is made here and registered with the lanes.
    reg [LANES-1:0]   extract_first;
    reg [LANES-1:0]   extract_selected;
    reg [LANES*8-1:0] extract_banks;
    reg [LANES*8-1:0] extract_going;
    reg [LANES*8-1:0] extract_wins;

    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            for (k = 0; k < 8; k = k + 1) begin
                extract_banks[i*8 + k] = (extract_bank[i*3 +: 3] == k[2:0]);
            end
        end
        for (i = 0; i < LANES; i = i + 1) begin
            extract_first[i] = extract_pending[i];
            extract_selected[i] = extract_pending[i];
            for (j = 0; j < i; j = j + 1) begin
                if (extract_pending[j] & (extract_bank[j*3 +: 3] == extract_bank[i*3 +: 3])) begin
                    extract_first[i] = 1'b0;
                end
            end
        end
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = 0; j < i; j = j + 1) begin
                if (extract_first[j] & (extract_bank[j*3 +: 3] == extract_bank[i*3 +: 3])
                    & (extract_row[j*8 +: 8] != extract_row[i*8 +: 8])) begin
                    extract_selected[i] = 1'b0;
                end
            end
            extract_going[i*8 +: 8] = {8{extract_selected[i]}} & extract_banks[i*8 +: 8];
        end
        for (i = 0; i < LANES; i = i + 1) begin
            extract_wins[i*8 +: 8] = extract_covers[i*8 +: 8];
            for (j = 0; j < i; j = j + 1) begin
                if (extract_pending[j] & (extract_bank[j*3 +: 3] == extract_bank[i*3 +: 3])
                    & (extract_row[j*8 +: 8] == extract_row[i*8 +: 8])) begin
                    extract_wins[i*8 +: 8] = extract_wins[i*8 +: 8] & ~extract_covers[j*8 +: 8];
                end
            end
        end
    end

    // lane stage
    // Each lane holds its bank as one hot bit, and the bank again while it is
    // selected for the current pass; a copy of the banks that have a row in
    // this pass keeps the send decision off the wide merge.

    reg                  lane_busy;
    reg                  lane_final;
    reg [TAG_W-1:0]      lane_tag;
    reg [5:0]            lane_warp;
    reg [1:0]            lane_group;
    reg [LANES-1:0]      lane_pending;
    reg [LANES*8-1:0]    lane_going;
    reg [7:0]            lane_bank_going;
    reg [LANES*8-1:0]    lane_wins;
    reg [LANES*8-1:0]    lane_banks;
    reg [LANES*8-1:0]    lane_row;
    reg [LANES*8-1:0]    lane_covers;
    reg [LANES*128-1:0]  lane_placed;
    reg [LANES-1:0]      lane_taken;
    reg [LANES-1:0]      next_first;
    reg [LANES-1:0]      next_selected;
    reg [LANES*8-1:0]    next_going;
    reg                  same_bank;
    wire [LANES-1:0]     remaining_next;
    wire [7:0]           bank_open;
    wire                 lane_done;
    wire                 final_now;
    wire                 lane_clk;

    assign lane_done = lane_busy & ~|remaining_next;
    assign lane_accept = ~lane_busy | lane_done;
    assign final_now = lane_done & lane_final;

    // choice for the next pass, among the lanes left by this one
    always @(*) begin
        for (i = 0; i < LANES; i = i + 1) begin
            lane_taken[i] = |(lane_going[i*8 +: 8] & bank_open);
        end
        for (i = 0; i < LANES; i = i + 1) begin
            next_first[i] = remaining_next[i];
            next_selected[i] = remaining_next[i];
            for (j = 0; j < i; j = j + 1) begin
                same_bank = |(lane_banks[j*8 +: 8] & lane_banks[i*8 +: 8]);
                if (remaining_next[j] & same_bank) begin
                    next_first[i] = 1'b0;
                end
            end
        end
        for (i = 0; i < LANES; i = i + 1) begin
            for (j = 0; j < i; j = j + 1) begin
                same_bank = |(lane_banks[j*8 +: 8] & lane_banks[i*8 +: 8]);
                if (next_first[j] & same_bank & (lane_row[j*8 +: 8] != lane_row[i*8 +: 8])) begin
                    next_selected[i] = 1'b0;
                end
            end
            next_going[i*8 +: 8] = {8{next_selected[i]}} & lane_banks[i*8 +: 8];
        end
    end

    assign remaining_next = lane_pending & ~lane_taken;

    function [7:0] bank_any;
        input [LANES*8-1:0] going;
        integer lane_index;
        begin
            bank_any = 8'd0;
            for (lane_index = 0; lane_index < LANES; lane_index = lane_index + 1) begin
                bank_any = bank_any | going[lane_index*8 +: 8];
            end
        end
    endfunction

    always @(posedge clk) begin
        if (rst) begin
            lane_busy <= 1'b0;
            lane_pending <= {LANES{1'b0}};
            lane_going <= {LANES*8{1'b0}};
            lane_bank_going <= 8'd0;
        end else if (lane_load) begin
            lane_busy <= 1'b1;
            lane_pending <= extract_pending;
            lane_going <= extract_going;
            lane_bank_going <= bank_any(extract_going);
        end else begin
            lane_busy <= lane_busy & ~lane_done;
            lane_pending <= remaining_next;
            lane_going <= next_going;
            lane_bank_going <= bank_any(next_going);
        end
    end

    acu_clock_gate u_lane_gate (
        .clk     (clk),
        .en      (lane_load | rst),
        .test_en (scan_en),
        .gclk    (lane_clk)
    );

    always @(posedge lane_clk) begin
        lane_final <= beat_last;
        lane_tag <= beat_tag;
        lane_warp <= {pt_rd_data[32], pt_rd_data[4:0]};
        lane_group <= pt_rd_data[34:33];
        lane_wins <= extract_wins;
        lane_banks <= extract_banks;
        lane_row <= extract_row;
        lane_covers <= extract_covers;
        lane_placed <= extract_placed;
    end

    // merge of the chunks of each bank's row
    // The selected lanes of a bank share its row, and each word of it has at
    // most one winning lane among them. Whether the row is whole is found
    // from the covered words, which is quicker than from the merged ones.
    reg [8*256-1:0] merge_data;
    reg [8*8-1:0]   merge_words;
    reg [8*8-1:0]   merge_row;
    reg [8*8-1:0]   bank_covers;
    reg             winner;

    always @(*) begin
        merge_data = {8*256{1'b0}};
        merge_words = {8*8{1'b0}};
        merge_row = {8*8{1'b0}};
        bank_covers = {8*8{1'b0}};
        for (i = 0; i < 8; i = i + 1) begin
            for (j = 0; j < LANES; j = j + 1) begin
                if (lane_going[j*8 + i]) begin
                    merge_row[i*8 +: 8] = merge_row[i*8 +: 8] | lane_row[j*8 +: 8];
                    bank_covers[i*8 +: 8] = bank_covers[i*8 +: 8] | lane_covers[j*8 +: 8];
                end
                for (k = 0; k < 8; k = k + 1) begin
                    winner = lane_going[j*8 + i] & lane_wins[j*8 + k];
                    merge_words[i*8 + k] = merge_words[i*8 + k] | winner;
                    merge_data[i*256 + k*32 +: 32] = merge_data[i*256 + k*32 +: 32]
                                                   | ({32{winner}} & lane_placed[j*128 + (k % 4)*32 +: 32]);
                end
            end
        end
    end

    // copy-write rows, one register a bank

    // A row goes only on a grant from its slice, registered once more here,
    // so it lands three cycles after the slice granted it. A partial row
    // closes its bank for the next two cycles, since the slice cannot write
    // it at once and has not yet counted it when it grants those cycles.
    wire [7:0] push;

    generate
        for (bank = 0; bank < 8; bank = bank + 1) begin : g_entry
            reg         grant;
            reg [1:0]   partial_hold;
            reg         entry_valid;
            reg [255:0] entry_data;
            reg [7:0]   entry_words;
            reg [7:0]   entry_row;
            reg [5:0]   entry_warp;
            reg [1:0]   entry_group;
            wire        entry_clk;

            assign bank_open[bank] = grant & ~|partial_hold;
            assign push[bank] = lane_bank_going[bank] & bank_open[bank];

            always @(posedge clk) begin
                if (rst) begin
                    grant <= 1'b0;
                    partial_hold <= 2'd0;
                    entry_valid <= 1'b0;
                end else begin
                    grant <= cw_ready[bank];
                    partial_hold <= {partial_hold[0], push[bank] & ~&bank_covers[bank*8 +: 8]};
                    entry_valid <= push[bank];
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
                entry_warp <= lane_warp;
                entry_group <= lane_group;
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
            beat_warp <= lane_warp;
            beat_group <= lane_group;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            tag_free_tag <= {TAG_W{1'b0}};
        end else if (final_now) begin
            tag_free_tag <= lane_tag;
        end
    end

endmodule
