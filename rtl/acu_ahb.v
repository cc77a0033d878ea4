// AHB-Lite register slave and its clock-domain crossings. The registers live
// on clk_fab and are sent to clk_sm in a request/acknowledge loop that never
// stops, so either side picks the values up again after its own reset. The
// event counts live on clk_sm and come back the same way as a held snapshot,
// which every read returns without waiting for clk_sm.
module acu_ahb #(
    parameter TAGS = 256
) (
    input  wire        clk_fab,
    input  wire        rst_fab,
    input  wire        clk_sm,
    input  wire        rst_sm,
    input  wire        scan_en,

    // AHB-Lite slave
    input  wire        hsel,
    input  wire [11:0] haddr,
    input  wire [1:0]  htrans,
    input  wire        hwrite,
    input  wire [2:0]  hsize,
    input  wire [31:0] hwdata,
    input  wire        hready,
    output wire        hreadyout,
    output wire [31:0] hrdata,
    output wire        hresp,

    // settings in clk_sm
    output reg         set_copy_en,
    output reg         set_count_en,
    output reg  [8:0]  set_req_limit,

    // events in clk_sm
    input  wire        ev_copy,
    input  wire        ev_request,
    input  wire        ev_beat,
    input  wire [7:0]  ev_retire,
    input  wire [47:0] ev_release,
    input  wire [8:0]  inflight
);

    // snapshot: STATUS in-flight figure, then COPIES to RELEASES
    localparam SNAP_W = 9 + 5 * 32;

    // handshake state seen from both sides
    reg  set_seen;
    reg  snap_seen;
    reg  [SNAP_W-1:0] hold;

    // ------------------------------------------------------------------
    // clk_fab half
    // ------------------------------------------------------------------

    wire sm_ack_sync;
    wire snap_ack_sync;
    wire sm_in_reset;

    acu_sync u_set_ack_sync (
        .clk (clk_fab),
        .rst (rst_fab),
        .d   (set_seen),
        .q   (sm_ack_sync)
    );

    acu_sync u_snap_ack_sync (
        .clk (clk_fab),
        .rst (rst_fab),
        .d   (snap_seen),
        .q   (snap_ack_sync)
    );

    acu_sync u_sm_reset_sync (
        .clk (clk_fab),
        .rst (rst_fab),
        .d   (rst_sm),
        .q   (sm_in_reset)
    );

    // address phase
    wire       sample    = hready;
    wire       transfer  = hsel & htrans[1];
    wire       legal     = (hsize == 3'd2) & (haddr[11:5] == 7'd0) & (haddr[1:0] == 2'd0);

    reg        data_write;
    reg        data_read;
    reg  [2:0] data_index;
    reg        ready_q;
    reg        error_q;
    reg  [31:0] rdata_q;

    // registers, with the write of the current data phase forwarded to a
    // read in the next address phase
    reg  [1:0] ctrl;
    reg  [8:0] req_limit;

    wire       write_now  = data_write & hready & ~rst_fab;
    wire [1:0] ctrl_next  = (write_now & data_index == 3'd0) ? hwdata[1:0] : ctrl;
    wire [8:0] limit_next = (write_now & data_index == 3'd1) ? hwdata[8:0] : req_limit;

    reg  [SNAP_W-1:0] snapshot;

    // A read whose data phase is held is read again every cycle, so that it
    // returns the values after a reset that it waited for.
    wire [2:0] read_index = sample ? haddr[4:2] : data_index;
    wire       read_load  = sample ? (transfer & ~hwrite) : data_read;

    reg [31:0] read_value;

    always @(*) begin
        case (read_index)
            3'd0:    read_value = {30'd0, ctrl_next};
            3'd1:    read_value = {23'd0, limit_next};
            3'd2:    read_value = {15'd0, sm_in_reset, 7'd0, snapshot[8:0]};
            3'd3:    read_value = snapshot[9 +: 32];
            3'd4:    read_value = snapshot[41 +: 32];
            3'd5:    read_value = snapshot[73 +: 32];
            3'd6:    read_value = snapshot[105 +: 32];
            default: read_value = snapshot[137 +: 32];
        endcase
    end

    // The bus samples an address phase whenever hready is high, even in
    // reset. A data phase held by hready low keeps its transfer through the
    // reset, and hreadyout stays low until the first cycle after it, so the
    // transfer is then performed.
    always @(posedge clk_fab) begin
        if (sample & transfer) begin
            data_write <= hwrite & legal;
            data_read  <= ~hwrite & legal;
            data_index <= haddr[4:2];
            ready_q    <= legal & ~rst_fab;
            error_q    <= ~legal;
        end else if (sample) begin
            data_write <= 1'b0;
            data_read  <= 1'b0;
            ready_q    <= ~rst_fab;
            error_q    <= 1'b0;
        end else if (rst_fab) begin
            ready_q    <= 1'b0;
        end else if (~ready_q) begin
            // second cycle of an ERROR response, or the first after reset
            ready_q    <= 1'b1;
        end
    end

    always @(posedge clk_fab) begin
        if (read_load) begin
            rdata_q <= read_value;
        end else if (rst_fab) begin
            rdata_q <= 32'd0;
        end
    end

    always @(posedge clk_fab) begin
        if (rst_fab) begin
            ctrl      <= 2'b11;
            req_limit <= TAGS[8:0];
        end else begin
            ctrl      <= ctrl_next;
            req_limit <= limit_next;
        end
    end

    assign hreadyout = ready_q;
    assign hresp     = error_q;
    assign hrdata    = rdata_q;

    // settings to clk_sm: the data word changes only with the request toggle
    reg        set_req;
    reg [10:0] set_data;

    always @(posedge clk_fab) begin
        if (rst_fab) begin
            set_req <= 1'b0;
        end else if (sm_ack_sync == set_req) begin
            set_req <= ~set_req;
        end
    end

    always @(posedge clk_fab) begin
        if (~rst_fab & (sm_ack_sync == set_req)) begin
            set_data <= {limit_next, ctrl_next};
        end
    end

    // snapshot of the counts: toggle a request, take the held copy once
    // clk_sm has answered it
    reg  snap_req;
    reg  snap_pending;
    wire snap_answered = ~sm_in_reset & (snap_ack_sync == snap_req);
    wire snap_take     = snap_answered & snap_pending;

    always @(posedge clk_fab) begin
        if (rst_fab) begin
            snap_req     <= 1'b0;
            snap_pending <= 1'b0;
        end else if (sm_in_reset) begin
            snap_pending <= 1'b0;
        end else if (snap_answered) begin
            snap_req     <= ~snap_req;
            snap_pending <= 1'b1;
        end
    end

    wire snap_clk;

    acu_clock_gate u_snap_gate (
        .clk     (clk_fab),
        .en      (snap_take | rst_fab),
        .test_en (scan_en),
        .gclk    (snap_clk)
    );

    always @(posedge snap_clk) begin
        if (rst_fab) begin
            snapshot <= {SNAP_W{1'b0}};
        end else begin
            snapshot <= hold;
        end
    end

    // ------------------------------------------------------------------
    // clk_sm half
    // ------------------------------------------------------------------

    wire set_req_sync;
    wire snap_req_sync;

    acu_sync u_set_req_sync (
        .clk (clk_sm),
        .rst (rst_sm),
        .d   (set_req),
        .q   (set_req_sync)
    );

    acu_sync u_snap_req_sync (
        .clk (clk_sm),
        .rst (rst_sm),
        .d   (snap_req),
        .q   (snap_req_sync)
    );

    // settings
    wire set_load = set_req_sync ^ set_seen;

    always @(posedge clk_sm) begin
        if (rst_sm) begin
            set_seen      <= 1'b0;
            set_copy_en   <= 1'b1;
            set_count_en  <= 1'b1;
            set_req_limit <= TAGS[8:0];
        end else if (set_load) begin
            set_seen      <= set_req_sync;
            set_copy_en   <= set_data[0];
            set_count_en  <= set_data[1];
            set_req_limit <= set_data[10:2];
        end
    end

    // event registers and sums
    reg        copy_q;
    reg        request_q;
    reg        beat_q;
    reg [7:0]  retire_q;
    reg [23:0] release_part;
    reg [3:0]  retire_sum;
    reg [5:0]  release_sum;

    // The 48 releases are counted in two steps: six sums of eight, then
    // their total, a cycle apart.
    integer n;
    integer k;
    reg [3:0]  retire_add;
    reg [23:0] release_part_add;
    reg [5:0]  release_add;

    always @(*) begin
        retire_add = 4'd0;
        for (n = 0; n < 8; n = n + 1) begin
            retire_add = retire_add + {3'd0, retire_q[n]};
        end
        for (k = 0; k < 6; k = k + 1) begin
            release_part_add[k*4 +: 4] = 4'd0;
            for (n = 0; n < 8; n = n + 1) begin
                release_part_add[k*4 +: 4] = release_part_add[k*4 +: 4] + {3'd0, ev_release[k*8 + n]};
            end
        end
        release_add = 6'd0;
        for (k = 0; k < 6; k = k + 1) begin
            release_add = release_add + {2'd0, release_part[k*4 +: 4]};
        end
    end

    always @(posedge clk_sm) begin
        if (rst_sm) begin
            copy_q       <= 1'b0;
            request_q    <= 1'b0;
            beat_q       <= 1'b0;
            retire_q     <= 8'd0;
            release_part <= 24'd0;
            retire_sum   <= 4'd0;
            release_sum  <= 6'd0;
        end else begin
            copy_q       <= ev_copy;
            request_q    <= ev_request;
            beat_q       <= ev_beat;
            retire_q     <= ev_retire;
            release_part <= release_part_add;
            retire_sum   <= retire_add;
            release_sum  <= release_add;
        end
    end

    // counts
    reg [31:0] copies;
    reg [31:0] requests;
    reg [31:0] beats;

    always @(posedge clk_sm) begin
        if (rst_sm) begin
            copies   <= 32'd0;
            requests <= 32'd0;
            beats    <= 32'd0;
        end else if (set_count_en) begin
            copies   <= copies + {31'd0, copy_q};
            requests <= requests + {31'd0, request_q};
            beats    <= beats + {31'd0, beat_q};
        end
    end

    // WRITES and RELEASES add several at a time, so their low byte carries
    // into the upper bits a cycle later. The held copy adds a carry still in
    // flight, which keeps every snapshot exact.
    reg [7:0]  writes_low;
    reg [23:0] writes_high;
    reg        writes_carry;
    reg [7:0]  releases_low;
    reg [23:0] releases_high;
    reg        releases_carry;

    // The upper bits plus one are prepared a byte at a time from the values
    // of the cycle before. That is exact whenever a carry comes, because the
    // low byte overflows at most once in five cycles (48 releases a cycle).
    reg [23:0] writes_byte_plus;
    reg [1:0]  writes_byte_full;
    reg [23:0] releases_byte_plus;
    reg [1:0]  releases_byte_full;

    always @(posedge clk_sm) begin
        writes_byte_plus   <= {writes_high[23:16] + 8'd1, writes_high[15:8] + 8'd1, writes_high[7:0] + 8'd1};
        releases_byte_plus <= {releases_high[23:16] + 8'd1, releases_high[15:8] + 8'd1, releases_high[7:0] + 8'd1};
        writes_byte_full   <= {&writes_high[15:8], &writes_high[7:0]};
        releases_byte_full <= {&releases_high[15:8], &releases_high[7:0]};
    end

    wire [23:0] writes_high_plus   = {(&writes_byte_full) ? writes_byte_plus[23:16] : writes_high[23:16],
                                      writes_byte_full[0] ? writes_byte_plus[15:8] : writes_high[15:8],
                                      writes_byte_plus[7:0]};
    wire [23:0] releases_high_plus = {(&releases_byte_full) ? releases_byte_plus[23:16] : releases_high[23:16],
                                      releases_byte_full[0] ? releases_byte_plus[15:8] : releases_high[15:8],
                                      releases_byte_plus[7:0]};
    wire [23:0] writes_high_next   = writes_carry ? writes_high_plus : writes_high;
    wire [23:0] releases_high_next = releases_carry ? releases_high_plus : releases_high;

    wire [8:0] writes_low_next   = {1'b0, writes_low} + {5'd0, retire_sum};
    wire [8:0] releases_low_next = {1'b0, releases_low} + {3'd0, release_sum};

    always @(posedge clk_sm) begin
        if (rst_sm) begin
            writes_low     <= 8'd0;
            writes_high    <= 24'd0;
            writes_carry   <= 1'b0;
            releases_low   <= 8'd0;
            releases_high  <= 24'd0;
            releases_carry <= 1'b0;
        end else begin
            writes_high    <= writes_high_next;
            releases_high  <= releases_high_next;
            writes_carry   <= set_count_en & writes_low_next[8];
            releases_carry <= set_count_en & releases_low_next[8];
            if (set_count_en) begin
                writes_low   <= writes_low_next[7:0];
                releases_low <= releases_low_next[7:0];
            end
        end
    end

    wire [31:0] writes   = {writes_high_next, writes_low};
    wire [31:0] releases = {releases_high_next, releases_low};

    // held copy for the snapshot
    wire snap_capture = snap_req_sync ^ snap_seen;
    wire hold_clk;

    always @(posedge clk_sm) begin
        if (rst_sm) begin
            snap_seen <= 1'b0;
        end else if (snap_capture) begin
            snap_seen <= snap_req_sync;
        end
    end

    // The held copy has no reset and its gate stays shut in reset, so that a
    // snapshot already answered keeps the counts from before a clk_sm reset.
    acu_clock_gate u_hold_gate (
        .clk     (clk_sm),
        .en      (snap_capture),
        .test_en (scan_en),
        .gclk    (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold <= {releases, writes, beats, requests, copies, inflight};
    end

endmodule
