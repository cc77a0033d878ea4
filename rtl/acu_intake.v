// Copy intake. Copy beats go from the port straight into one of two 32-lane
// warp buffers, one clock-gated slot per beat, so a buffer is full at the edge
// that accepts beat 3. The control fields pass through an input register and
// are handled there in arrival order (group stamp at beat 0, commits, waits);
// a commit that would open a fifth group waits in that register until the
// tracker frees a group.
module acu_intake (
    input  wire            clk,
    input  wire            rst,
    input  wire            scan_en,
    input  wire            copy_en,

    // copy issue port
    input  wire            cp_valid,
    input  wire [1:0]      cp_op,
    input  wire [5:0]      cp_warp,
    input  wire [1:0]      cp_beat,
    input  wire [1:0]      cp_wait_count,
    input  wire [7:0]      cp_lane_valid,
    input  wire [8*48-1:0] cp_gaddr,
    input  wire [8*16-1:0] cp_saddr,
    input  wire [8*2-1:0]  cp_size,
    input  wire [8*5-1:0]  cp_srcsize,
    output wire            cp_ready,

    // warp buffers to the coalescer
    output wire [1:0]          ib_full,
    output wire                ib_first,
    output wire [2*6-1:0]      ib_warp,
    output wire [2*2-1:0]      ib_group,
    output wire [2*32-1:0]     ib_lane_valid,
    output wire [2*32*48-1:0]  ib_gaddr,
    output wire [2*32*16-1:0]  ib_saddr,
    output wire [2*32*2-1:0]   ib_size,
    output wire [2*32*5-1:0]   ib_srcsize,
    input  wire [1:0]          ib_release,

    // tracker
    output wire            token_valid,
    output wire [5:0]      token_warp,
    output wire [1:0]      token_group,
    output wire            commit_valid,
    output wire [5:0]      commit_warp,
    output wire            wait_valid,
    output wire [5:0]      wait_warp,
    output wire [1:0]      wait_count,
    output wire [48*2-1:0] open_group,
    input  wire [48*2-1:0] oldest_group,

    output wire            ev_copy
);

    // lane: valid, source size, size, saddr[15:2], gaddr[47:2]
    localparam LANE_W = 68;

    localparam OP_COPY   = 2'd0;
    localparam OP_COMMIT = 2'd1;
    localparam OP_WAIT   = 2'd2;

    reg  ready_q;
    wire accept = cp_valid & cp_ready;

    assign cp_ready = ready_q;

    // warp buffer state, kept as the port sees it
    reg  [1:0] busy;
    reg  [1:0] full;
    reg        fill_buffer;
    reg        first;

    wire       accept_copy  = accept & (cp_op == OP_COPY);
    wire       accept_beat0 = accept_copy & (cp_beat == 2'd0);
    wire       accept_beat3 = accept_copy & (cp_beat == 2'd3);
    wire       target       = (cp_beat == 2'd0) ? busy[0] : fill_buffer;
    wire [1:0] target_hit   = {target, ~target};
    wire [1:0] busy_next    = (busy & ~ib_release) | ({2{accept_beat0}} & target_hit);
    wire [1:0] full_next    = (full & ~ib_release) | ({2{accept_beat3}} & target_hit);

    reg first_next;

    always @(*) begin
        if (full_next == 2'b01) begin
            first_next = 1'b0;
        end else if (full_next == 2'b10) begin
            first_next = 1'b1;
        end else if (full_next == 2'b11 && full == 2'b01) begin
            first_next = 1'b0;
        end else if (full_next == 2'b11 && full == 2'b10) begin
            first_next = 1'b1;
        end else begin
            first_next = first;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            busy        <= 2'b00;
            full        <= 2'b00;
            fill_buffer <= 1'b0;
            first       <= 1'b0;
        end else begin
            busy        <= busy_next;
            full        <= full_next;
            fill_buffer <= accept_beat0 ? target : fill_buffer;
            first       <= first_next;
        end
    end

    // warp buffers, one clock gate per beat slot
    wire [8*LANE_W-1:0] cp_lanes;

    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_cp_lane
            assign cp_lanes[i*LANE_W +: LANE_W] = {cp_lane_valid[i],
                                                   cp_srcsize[i*5 +: 5],
                                                   cp_size[i*2 +: 2],
                                                   cp_saddr[i*16+2 +: 14],
                                                   cp_gaddr[i*48+2 +: 46]};
        end
    endgenerate

    genvar b;
    genvar k;
    generate
        for (b = 0; b < 2; b = b + 1) begin : g_buffer
            for (k = 0; k < 4; k = k + 1) begin : g_slot
                wire                slot_clk;
                reg  [8*LANE_W-1:0] slot;

                acu_clock_gate u_gate (
                    .clk     (clk),
                    .en      ((accept_copy & cp_beat == k & target == b) | rst),
                    .test_en (scan_en),
                    .gclk    (slot_clk)
                );

                always @(posedge slot_clk) begin
                    slot <= cp_lanes;
                end

                for (i = 0; i < 8; i = i + 1) begin : g_lane
                    localparam LANE = b*32 + k*8 + i;
                    wire [LANE_W-1:0] lane = slot[i*LANE_W +: LANE_W];

                    assign ib_gaddr[LANE*48 +: 48]  = {lane[45:0], 2'b00};
                    assign ib_saddr[LANE*16 +: 16]  = {lane[59:46], 2'b00};
                    assign ib_size[LANE*2 +: 2]     = lane[61:60];
                    assign ib_srcsize[LANE*5 +: 5]  = lane[66:62];
                    assign ib_lane_valid[LANE]      = lane[67];
                end
            end
        end
    endgenerate

    assign ib_full  = full;
    assign ib_first = first;

    // input register of the control fields
    reg        in_valid;
    reg  [1:0] in_op;
    reg  [5:0] in_warp;
    reg  [1:0] in_beat;
    reg  [1:0] in_wait_count;

    always @(posedge clk) begin
        if (accept) begin
            in_op         <= cp_op;
            in_warp       <= cp_warp;
            in_beat       <= cp_beat;
            in_wait_count <= cp_wait_count;
        end
    end

    // open groups and the fifth-group check
    reg  [48*2-1:0] open_q;
    wire [48*2-1:0] open_next;
    wire [47:0]     groups_used;
    wire [63:0]     commit_full;
    wire [47:0]     in_warp_hit;
    wire [48*2-1:0] in_open_bits;
    reg  [1:0]      in_open;

    wire in_copy     = in_valid & (in_op == OP_COPY);
    wire in_commit   = in_valid & (in_op == OP_COMMIT);
    wire in_used     = |(in_warp_hit & groups_used);
    wire commit_held = in_commit & in_used;
    wire commit_now  = in_commit & ~in_used;
    wire beat0       = in_copy & (in_beat == 2'd0);
    wire beat3       = in_copy & (in_beat == 2'd3);

    genvar w;
    generate
        for (w = 0; w < 48; w = w + 1) begin : g_warp
            wire [1:0] open_w = open_q[w*2 +: 2];

            assign in_warp_hit[w]         = (in_warp == w);
            assign in_open_bits[w*2 +: 2] = in_warp_hit[w] ? open_w : 2'd0;
            assign open_next[w*2 +: 2]    = (commit_now & in_warp_hit[w]) ? open_w + 2'd1 : open_w;
            assign groups_used[w]         = (open_w + 2'd1) == oldest_group[w*2 +: 2];

            // A commit of this warp on the port would be held, counting the
            // commit in the command slot. A held one leaves groups_used set,
            // which keeps the 48-way in_used off this flag.
            assign commit_full[w] = groups_used[w]
                                  | (in_commit & in_warp_hit[w] & ((open_w + 2'd2) == oldest_group[w*2 +: 2]));
        end
    endgenerate

    assign commit_full[63:48] = 16'd0;

    integer n;

    always @(*) begin
        in_open = 2'd0;
        for (n = 0; n < 48; n = n + 1) begin
            in_open = in_open | in_open_bits[n*2 +: 2];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            open_q <= {48*2{1'b0}};
        end else begin
            open_q <= open_next;
        end
    end

    // group stamp of the copy being filled
    reg [11:0] buffer_warp;
    reg [3:0]  buffer_group;

    always @(posedge clk) begin
        if (beat0 & ~fill_buffer) begin
            buffer_warp[5:0]  <= in_warp;
            buffer_group[1:0] <= in_open;
        end

        if (beat0 & fill_buffer) begin
            buffer_warp[11:6] <= in_warp;
            buffer_group[3:2] <= in_open;
        end
    end

    assign ib_warp  = buffer_warp;
    assign ib_group = buffer_group;

    // The ready register takes the transfer accepted at the same edge into
    // account, so that a copy whose beat 0 is accepted can always finish and
    // a held commit stops the port from the next cycle.
    reg copy_open;

    // The late port warp only selects one flag of the state-only vector.
    wire cp_used = commit_full[cp_warp];

    wire copy_open_next = accept_copy ? (cp_beat != 2'd3) : copy_open;
    wire hold_next      = commit_held | (accept & cp_op == OP_COMMIT & cp_used);
    wire buffer_ok      = copy_open_next | ~busy_next[0] | ~busy_next[1];

    always @(posedge clk) begin
        if (rst) begin
            in_valid  <= 1'b0;
            copy_open <= 1'b0;
            ready_q   <= 1'b0;
        end else begin
            in_valid  <= accept | commit_held;
            copy_open <= copy_open_next;
            ready_q   <= copy_en & ~hold_next & buffer_ok;
        end
    end

    // tracker events
    assign token_valid  = beat0;
    assign token_warp   = in_warp;
    assign token_group  = in_open;
    assign commit_valid = commit_now;
    assign commit_warp  = in_warp;
    assign wait_valid   = in_valid & (in_op == OP_WAIT);
    assign wait_warp    = in_warp;
    assign wait_count   = in_wait_count;
    assign open_group   = open_q;
    assign ev_copy      = beat3;

endmodule
